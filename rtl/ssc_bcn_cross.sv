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
  // STUB
  assign rec_ack = 1'b0;
  assign rec_valid = 1'b0;
  assign rec_time = '0;
  assign rec_tod_sample = '0;
  assign in_progress = 1'b0;
  assign bad_event = 1'b0;
  assign overrun_event = 1'b0;
endmodule
