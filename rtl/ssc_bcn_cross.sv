// Beacon record crossing, core side

module ssc_bcn_cross (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bcn_rst_n_async,
  input  logic        rec_req_async,
  input  logic [63:0] rec_time_async,
  output logic        rec_ack,
  input  logic        start_level_async,
  input  logic        bad_toggle_async,
  input  logic        overrun_toggle_async,
  input  logic [63:0] tod_value,
  output logic        rec_valid,
  output logic [63:0] rec_time,
  output logic [63:0] rec_tod_sample,
  output logic        in_progress,
  output logic        bad_event,
  output logic        overrun_event
);

  // Synchronize the beacon side
  logic req_sync;
  logic start_sync;
  logic bcn_alive;

  ssc_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rec_req_async),
    .q     (req_sync)
  );

  ssc_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_level_async),
    .q     (start_sync)
  );

  ssc_sync u_bcn_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bcn_rst_n_async),
    .q     (bcn_alive)
  );

  // Take a record only after its request was seen low since the core
  // reset, because an older one would set the time from a stale sample.
  logic [1:0] settle;
  logic       armed;
  logic       take;
  logic       capture;

  assign take    = req_sync && !rec_ack;
  assign capture = take && armed && bcn_alive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle    <= 2'b00;
      armed     <= 1'b0;
      rec_ack   <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      settle    <= {settle[0], 1'b1};
      rec_valid <= capture;
      if (settle[1] && !req_sync) begin
        armed <= 1'b1;
      end
      if (take) begin
        rec_ack <= 1'b1;
      end else if (!req_sync) begin
        rec_ack <= 1'b0;
      end
    end
  end

  // Capture record and ToD sample
  always_ff @(posedge clk) begin
    if (capture) begin
      rec_time       <= rec_time_async;
      rec_tod_sample <= tod_value;
    end
  end

  // Open the tables gate from the sync word on
  assign in_progress = start_sync || req_sync || rec_ack || rec_valid;

  // Count errors, and drop the fall of the toggles in a beacon reset
  logic bad_pulse;
  logic overrun_pulse;

  ssc_event_sync u_bad_event (
    .clk          (clk),
    .rst_n        (rst_n),
    .toggle_async (bad_toggle_async),
    .event_pulse  (bad_pulse)
  );

  ssc_event_sync u_overrun_event (
    .clk          (clk),
    .rst_n        (rst_n),
    .toggle_async (overrun_toggle_async),
    .event_pulse  (overrun_pulse)
  );

  assign bad_event     = bad_pulse && bcn_alive;
  assign overrun_event = overrun_pulse && bcn_alive;

endmodule
