// Time of day and slot sequencer

module ssc_tod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        corr_valid,
  input  logic [63:0] corr_value,
  input  logic        locked_in,
  input  logic [7:0]  cfg_clamp,
  output logic [63:0] tod_value,
  output logic        tod_locked_q,
  output logic        slot_strobe_q,
  output logic [63:0] grid_time,
  output logic        slot_start,
  output logic        tx_start
);
  // STUB
  assign tod_value = '0;
  assign tod_locked_q = 1'b0;
  assign slot_strobe_q = 1'b0;
  assign grid_time = '0;
  assign slot_start = 1'b0;
  assign tx_start = 1'b0;
endmodule
