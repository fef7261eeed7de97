// TX lane framer

module ssc_tx_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] host_tx_data,
  input  logic [9:0]  host_tx_peer,
  input  logic        host_tx_last,
  input  logic        host_tx_valid,
  output logic        host_tx_ready_q,
  output logic [63:0] sd_tx_data_q,
  output logic        sd_tx_valid_q,
  input  logic        sd_tx_ready,
  input  logic [9:0]  cfg_own_peer,
  input  logic [7:0]  cfg_guard,
  input  logic [7:0]  cfg_lock_idle,
  input  logic [3:0]  cfg_preamble,
  input  logic [7:0]  cfg_payload_max,
  input  logic [63:0] grid_time,
  input  logic        slot_start,
  input  logic        tx_start,
  input  logic        cal_tx_next,
  input  logic        tod_locked,
  output logic        tbl_req,
  output logic [9:0]  tbl_peer,
  input  logic        tbl_valid,
  input  logic [31:0] tbl_phase,
  input  logic        stop,
  output logic        idle,
  output logic        pending,
  output logic        buffer_free,
  output logic        abort_event,
  output logic        clamp_event,
  output logic        overlength_event,
  output logic        sent_event
);
  // STUB
  assign host_tx_ready_q = 1'b0;
  assign sd_tx_data_q = '0;
  assign sd_tx_valid_q = 1'b0;
  assign tbl_req = 1'b0;
  assign tbl_peer = '0;
  assign idle = 1'b1;
  assign pending = 1'b0;
  assign buffer_free = 1'b1;
  assign abort_event = 1'b0;
  assign clamp_event = 1'b0;
  assign overlength_event = 1'b0;
  assign sent_event = 1'b0;
endmodule
