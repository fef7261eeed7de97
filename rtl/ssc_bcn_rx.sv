// Beacon receiver

module ssc_bcn_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] bcn_data,
  input  logic        bcn_valid,
  output logic        rec_req,
  output logic [63:0] rec_time,
  input  logic        rec_ack_async,
  output logic        start_level,
  output logic        bad_toggle,
  output logic        overrun_toggle
);
  // STUB
  assign rec_req = 1'b0;
  assign rec_time = '0;
  assign start_level = 1'b0;
  assign bad_toggle = 1'b0;
  assign overrun_toggle = 1'b0;
endmodule
