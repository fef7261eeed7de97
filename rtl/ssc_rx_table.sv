// RX table update

module ssc_rx_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  cfg_guard,
  input  logic [15:0] arrival,
  input  logic [15:0] advance,
  input  logic [15:0] returned_skew,
  input  logic [9:0]  source,
  input  logic [31:0] arrival_time,
  input  logic [31:0] launch_time,
  input  logic        write,
  output logic        clamp_event,
  output logic        tbl_req,
  output logic [9:0]  tbl_peer,
  output logic [31:0] tbl_phase,
  output logic [31:0] tbl_latency,
  input  logic        tbl_done,
  output logic        busy
);

  // Add the advance that the sender applied
  logic [16:0] skew_sum_q;

  always_ff @(posedge clk) begin
    skew_sum_q <= {arrival[15], arrival} + {advance[15], advance};
  end

  // Clamp to 0 .. 64*G, which fits in 14 bits
  logic [16:0] skew_max;
  logic        skew_below;
  logic        skew_above;
  logic [13:0] skew_q;
  logic        clamped_q;

  assign skew_max   = {3'b000, cfg_guard, 6'b000000};
  assign skew_below = skew_sum_q[16];
  assign skew_above = !skew_sum_q[16] && skew_sum_q > skew_max;

  always_ff @(posedge clk) begin
    if (skew_below) begin
      skew_q <= 14'h0;
    end else if (skew_above) begin
      skew_q <= skew_max[13:0];
    end else begin
      skew_q <= skew_sum_q[13:0];
    end
    clamped_q <= skew_below | skew_above;
  end

  // Subtract the launch time
  logic [31:0] latency_q;

  always_ff @(posedge clk) begin
    latency_q <= arrival_time - launch_time;
  end

  // Hold one write in service and one waiting
  logic        wait_valid_q;
  logic [9:0]  wait_peer_q;
  logic [15:0] wait_returned_q;
  logic [13:0] wait_skew_q;
  logic [31:0] wait_latency_q;
  logic [15:0] tbl_returned;
  logic [13:0] tbl_skew;
  logic        load_wait;
  logic        load_new;
  logic        hold_new;

  assign load_wait = !tbl_req && wait_valid_q;
  assign load_new  = write && !tbl_req && !wait_valid_q;
  assign hold_new  = write && !load_new && (!wait_valid_q || load_wait);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req      <= 1'b0;
      wait_valid_q <= 1'b0;
    end else begin
      if (tbl_req && tbl_done) begin
        tbl_req <= 1'b0;
      end else if (load_wait || load_new) begin
        tbl_req <= 1'b1;
      end
      if (hold_new) begin
        wait_valid_q <= 1'b1;
      end else if (load_wait) begin
        wait_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_wait) begin
      tbl_peer     <= wait_peer_q;
      tbl_returned <= wait_returned_q;
      tbl_skew     <= wait_skew_q;
      tbl_latency  <= wait_latency_q;
    end else if (load_new) begin
      tbl_peer     <= source;
      tbl_returned <= returned_skew;
      tbl_skew     <= skew_q;
      tbl_latency  <= latency_q;
    end
    if (hold_new) begin
      wait_peer_q     <= source;
      wait_returned_q <= returned_skew;
      wait_skew_q     <= skew_q;
      wait_latency_q  <= latency_q;
    end
  end

  assign tbl_phase = {tbl_returned, 2'b00, tbl_skew};

  // Count a clamp with the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_event <= 1'b0;
    end else begin
      clamp_event <= write & clamped_q;
    end
  end

  assign busy = tbl_req | wait_valid_q;

endmodule
