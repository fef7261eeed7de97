// Register file

module ssc_regfile #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req_async,
  input  logic             write_async,
  input  logic [15:0]      addr_async,
  input  logic [31:0]      wdata_async,
  output logic             ack,
  output logic [31:0]      rdata,
  output logic             err,
  output logic [9:0]       cfg_own_peer,
  output logic [7:0]       cfg_guard,
  output logic [7:0]       cfg_lock_idle,
  output logic [3:0]       cfg_preamble,
  output logic [7:0]       cfg_payload_max,
  output logic [4:0]       cfg_kp,
  output logic [4:0]       cfg_ki,
  output logic             cfg_i_enable,
  output logic [7:0]       cfg_clamp,
  output logic [7:0]       cfg_lock_enter,
  output logic [7:0]       cfg_lock_exit,
  output logic [3:0]       cfg_lock_count,
  output logic [31:0]      cfg_latency_comp,
  input  logic             locked,
  input  logic             tables_ready,
  input  logic [LANES-1:0] gate_lane_en,
  input  logic [31:0]      servo_error,
  input  logic             bcn_bad_event,
  input  logic             bcn_overrun_event,
  input  logic [LANES-1:0] lane_gated,
  input  logic [LANES-1:0] sd_rx_valid,
  input  logic [LANES-1:0] tx_abort_event,
  input  logic [LANES-1:0] tx_clamp_event,
  input  logic [LANES-1:0] tx_overlength_event,
  input  logic [LANES-1:0] tx_sent_event,
  input  logic [LANES-1:0] rx_crc_event,
  input  logic [LANES-1:0] rx_drop_event,
  input  logic [LANES-1:0] rx_clamp_event,
  input  logic [LANES-1:0] rx_misaddressed_event,
  output logic             cal_we,
  output logic [1:0]       cal_lane,
  output logic [5:0]       cal_slot,
  output logic [1:0]       cal_wdata,
  input  logic [1:0]       cal_rdata,
  output logic             tbl_req,
  output logic             tbl_write,
  output logic             tbl_latency,
  output logic [9:0]       tbl_peer,
  output logic [31:0]      tbl_wdata,
  input  logic             tbl_done,
  input  logic [31:0]      tbl_rdata
);
  // STUB
  assign ack = 1'b0;
  assign rdata = '0;
  assign err = 1'b0;
  assign cfg_own_peer = '0;
  assign cfg_guard = 8'd16;
  assign cfg_lock_idle = 8'd4;
  assign cfg_preamble = 4'd1;
  assign cfg_payload_max = 8'd227;
  assign cfg_kp = 5'd1;
  assign cfg_ki = 5'd6;
  assign cfg_i_enable = 1'b1;
  assign cfg_clamp = 8'd4;
  assign cfg_lock_enter = 8'd2;
  assign cfg_lock_exit = 8'd32;
  assign cfg_lock_count = 4'd4;
  assign cfg_latency_comp = '0;
  assign cal_we = 1'b0;
  assign cal_lane = '0;
  assign cal_slot = '0;
  assign cal_wdata = '0;
  assign tbl_req = 1'b0;
  assign tbl_write = 1'b0;
  assign tbl_latency = 1'b0;
  assign tbl_peer = '0;
  assign tbl_wdata = '0;
endmodule
