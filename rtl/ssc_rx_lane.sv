// RX lane

module ssc_rx_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] sd_rx_data,
  input  logic        sd_rx_valid,
  output logic        sd_rx_ready_q,
  output logic [63:0] host_rx_data_q,
  output logic [9:0]  host_rx_peer_q,
  output logic        host_rx_last_q,
  output logic        host_rx_valid_q,
  input  logic        host_rx_ready,
  input  logic [9:0]  cfg_own_peer,
  input  logic [7:0]  cfg_guard,
  input  logic [7:0]  cfg_lock_idle,
  input  logic [3:0]  cfg_preamble,
  input  logic [7:0]  cfg_payload_max,
  input  logic [63:0] grid_time,
  input  logic        slot_start,
  input  logic        cal_rx_now,
  input  logic        tod_locked,
  output logic        tbl_req,
  output logic [9:0]  tbl_peer,
  output logic [31:0] tbl_phase,
  output logic [31:0] tbl_latency,
  input  logic        tbl_done,
  input  logic        stop,
  output logic        idle,
  output logic        pending,
  output logic        crc_event,
  output logic        drop_event,
  output logic        clamp_event,
  output logic        misaddressed_event
);
  // STUB
  assign sd_rx_ready_q = 1'b0;
  assign host_rx_data_q = '0;
  assign host_rx_peer_q = '0;
  assign host_rx_last_q = 1'b0;
  assign host_rx_valid_q = 1'b0;
  assign tbl_req = 1'b0;
  assign tbl_peer = '0;
  assign tbl_phase = '0;
  assign tbl_latency = '0;
  assign idle = 1'b1;
  assign pending = 1'b0;
  assign crc_event = 1'b0;
  assign drop_event = 1'b0;
  assign clamp_event = 1'b0;
  assign misaddressed_event = 1'b0;
endmodule
