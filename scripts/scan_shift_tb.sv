// Scan shift test

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int LANES = 4;
  localparam int EXTRA = 128;
  localparam int CYCLES = LONGEST + EXTRA;

  logic                     core_clk = 1'b0;
  logic                     core_rst_n = 1'b1;
  logic                     bcn_clk = 1'b0;
  logic                     bcn_rst_n = 1'b1;
  logic                     apb_pclk = 1'b0;
  logic                     apb_presetn = 1'b1;

  logic [64*LANES-1:0]      host_tx_data = '0;
  logic [10*LANES-1:0]      host_tx_peer = '0;
  logic [LANES-1:0]         host_tx_last = '0;
  logic [LANES-1:0]         host_tx_valid = '0;
  logic [LANES-1:0]         host_tx_ready;
  logic [64*LANES-1:0]      host_rx_data;
  logic [10*LANES-1:0]      host_rx_peer;
  logic [LANES-1:0]         host_rx_last;
  logic [LANES-1:0]         host_rx_valid;
  logic [LANES-1:0]         host_rx_ready = '0;
  logic [64*LANES-1:0]      sd_tx_data;
  logic [LANES-1:0]         sd_tx_valid;
  logic [LANES-1:0]         sd_tx_ready = '0;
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
  logic                     test_mode = 1'b1;
  logic                     scan_en = 1'b1;
  logic [CHAINS-1:0]        scan_in = '0;
  logic [CHAINS-1:0]        scan_out;

  finfoot_ssc dut (.*);

  `include "scan_macros.svh"

  // Drive every clock port with the 100 MHz shift clock
  always #5 begin
    core_clk = ~core_clk;
    bcn_clk = ~bcn_clk;
    apb_pclk = ~apb_pclk;
  end

  logic [CHAINS-1:0] pattern [CYCLES];
  int compared [CHAINS];
  int errors [CHAINS];
  int failed_chains = 0;

  // Count rising edges at core_clk and at every SRAM clock pin
  bit counting = 1'b0;
  int shift_edges = 0;
  int macro_edges [MACROS];
  int failed_macros = 0;

  always @(posedge core_clk) begin
    if (counting) begin
      shift_edges++;
    end
  end

  // Count an edge only where the pin reaches 1, so a pin that swings between 0 and X counts none
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    always @(posedge macro_clock[macro]) begin
      if (counting && macro_clock[macro] === 1'b1) begin
        macro_edges[macro]++;
      end
    end
  end

  initial begin
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, LONGEST, CYCLES);
    foreach (pattern[cycle]) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = $urandom_range(1);
      end
    end

    // Sample each scan output, then apply the next bit, on the falling edge
    counting = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTED[chain])) begin
            if (errors[chain] < 4) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTED[chain]);
            end
            errors[chain]++;
          end
        end
      end
      scan_in = pattern[cycle];
      if (cycle % 200 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, CYCLES);
      end
    end
    counting = 1'b0;

    // Report every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %2d length %4d %s: %0d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTED[chain] ? "inverting" : "not inverting", compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < EXTRA) begin
        failed_chains++;
      end
    end

    // Report every SRAM clock pin
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("scan shift: macro %-42s %4d rising edges of %0d%s", MACRO_PIN[macro], macro_edges[macro],
               shift_edges, macro_edges[macro] == shift_edges ? "" : ", wrong");
      if (macro_edges[macro] != shift_edges) begin
        failed_macros++;
      end
    end
    if (shift_edges != CYCLES) begin
      $display("scan shift: %0d core_clk rising edges in %0d shift cycles", shift_edges, CYCLES);
    end

    if (failed_chains == 0 && failed_macros == 0 && shift_edges == CYCLES) begin
      $display("SCAN SHIFT PASS: %0d chains flushed, %0d SRAM clocks at every shift edge", CHAINS, MACROS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d of %0d SRAM clocks", failed_chains, CHAINS, failed_macros,
               MACROS);
      $fatal(1);
    end
    $finish;
  end

endmodule
