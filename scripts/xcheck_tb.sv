// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  localparam int LANES = 4;
  localparam int SCAN_CHAINS = 22;

  logic                     core_clk = 1'b0;
  logic                     core_rst_n = 1'b0;
  logic                     bcn_clk = 1'b0;
  logic                     bcn_rst_n = 1'b0;
  logic                     apb_pclk = 1'b0;
  logic                     apb_presetn = 1'b0;

  logic [64*LANES-1:0]      host_tx_data = '0;
  logic [10*LANES-1:0]      host_tx_peer = '0;
  logic [LANES-1:0]         host_tx_last = '0;
  logic [LANES-1:0]         host_tx_valid = '0;
  logic [LANES-1:0]         host_tx_ready;
  logic [64*LANES-1:0]      host_rx_data;
  logic [10*LANES-1:0]      host_rx_peer;
  logic [LANES-1:0]         host_rx_last;
  logic [LANES-1:0]         host_rx_valid;
  logic [LANES-1:0]         host_rx_ready = '1;
  logic [64*LANES-1:0]      sd_tx_data;
  logic [LANES-1:0]         sd_tx_valid;
  logic [LANES-1:0]         sd_tx_ready = '1;
  logic [64*LANES-1:0]      sd_rx_data = '0;
  logic [LANES-1:0]         sd_rx_valid = '0;
  logic [LANES-1:0]         sd_rx_ready;
  logic [31:0]              bcn_data = '0;
  logic                     bcn_valid = 1'b0;
  logic                     apb_psel = 1'b0;
  logic                     apb_penable = 1'b0;
  logic                     apb_pwrite = 1'b0;
  logic [15:0]              apb_paddr = '0;
  logic [31:0]              apb_pwdata = '0;
  logic [31:0]              apb_prdata;
  logic                     apb_pready;
  logic                     apb_pslverr;
  logic [63:0]              tod_time;
  logic                     tod_slot_strobe;
  logic                     tod_locked;
  logic                     test_mode = 1'b0;
  logic                     scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]   scan_in = '0;
  logic [SCAN_CHAINS-1:0]   scan_out;

  finfoot_ssc dut (.*);

  // Clocks at their periods
  always #0.3555 core_clk = ~core_clk;
  always #1.6 bcn_clk = ~bcn_clk;
  always #5.0 apb_pclk = ~apb_pclk;

  int errors = 0;
  int unknown_samples [string];

  // Check one control output, showing its first few unknown samples
  task automatic check_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      if (unknown_samples[name] < 3) begin
        $display("xcheck: %s is unknown (%h) at %0t", name, value, $time);
      end
      unknown_samples[name]++;
      errors++;
    end
  endtask

  initial begin
    $display("xcheck: resets asserted");
    #100;
    core_rst_n = 1'b1;
    bcn_rst_n = 1'b1;
    apb_presetn = 1'b1;
    $display("xcheck: resets released");

    // Sample the control outputs for several slots after reset
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge core_clk);
      if (cycle % 500 == 0) begin
        $display("xcheck: cycle %0d of 2000", cycle);
      end
      check_known("host_tx_ready", 64'(host_tx_ready));
      check_known("host_rx_valid", 64'(host_rx_valid));
      check_known("host_rx_last", 64'(host_rx_last));
      check_known("sd_tx_valid", 64'(sd_tx_valid));
      check_known("sd_rx_ready", 64'(sd_rx_ready));
      check_known("tod_slot_strobe", 64'(tod_slot_strobe));
      check_known("tod_locked", 64'(tod_locked));
      check_known("tod_time", tod_time);
      check_known("apb_pready", 64'(apb_pready));
      check_known("apb_pslverr", 64'(apb_pslverr));
      check_known("scan_out", 64'(scan_out));
    end

    // Count the unknown samples of each output
    foreach (unknown_samples[name]) begin
      $display("xcheck: %s unknown in %0d of 2000 samples", name, unknown_samples[name]);
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d unknown samples", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
