// Gate control and schedule calendars

module ssc_gate_ctrl #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      grid_time,
  input  logic             slot_start,
  input  logic             cal_we,
  input  logic [1:0]       cal_lane,
  input  logic [5:0]       cal_slot,
  input  logic [1:0]       cal_wdata,
  output logic [1:0]       cal_rdata,
  output logic [LANES-1:0] cal_tx_next,
  output logic [LANES-1:0] cal_rx_now,
  input  logic [LANES-1:0] tx_pending,
  input  logic [LANES-1:0] tx_free,
  input  logic [LANES-1:0] rx_pending,
  input  logic [LANES-1:0] host_tx_valid,
  input  logic [LANES-1:0] lane_idle,
  output logic [LANES-1:0] lane_stop,
  output logic [LANES-1:0] lane_gated,
  output logic [LANES-1:0] gate_lane_en,
  input  logic             bcn_in_progress,
  input  logic             servo_busy,
  input  logic             apb_tbl_req,
  input  logic             tables_clearing,
  output logic             gate_tables_en
);
  // STUB
  assign cal_rdata = '0;
  assign cal_tx_next = '0;
  assign cal_rx_now = '0;
  assign lane_stop = '0;
  assign lane_gated = '0;
  assign gate_lane_en = '1;
  assign gate_tables_en = 1'b1;
endmodule
