// Phase servo

module ssc_servo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_valid,
  input  logic [63:0] rec_time,
  input  logic [63:0] rec_tod_sample,
  input  logic [4:0]  cfg_kp,
  input  logic [4:0]  cfg_ki,
  input  logic        cfg_i_enable,
  input  logic [7:0]  cfg_clamp,
  input  logic [7:0]  cfg_lock_enter,
  input  logic [7:0]  cfg_lock_exit,
  input  logic [3:0]  cfg_lock_count,
  input  logic [31:0] cfg_latency_comp,
  output logic        corr_valid,
  output logic [63:0] corr_value,
  output logic        locked,
  output logic        busy,
  output logic [31:0] last_error
);
  // STUB
  assign corr_valid = 1'b0;
  assign corr_value = '0;
  assign locked = 1'b0;
  assign busy = 1'b0;
  assign last_error = '0;
endmodule
