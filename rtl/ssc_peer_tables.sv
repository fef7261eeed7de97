// Peer tables

module ssc_peer_tables #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES-1:0]    tx_req,
  input  logic [10*LANES-1:0] tx_peer,
  output logic [LANES-1:0]    tx_valid,
  output logic [32*LANES-1:0] tx_phase,
  input  logic [LANES-1:0]    rx_req,
  input  logic [10*LANES-1:0] rx_peer,
  input  logic [32*LANES-1:0] rx_phase,
  input  logic [32*LANES-1:0] rx_latency,
  output logic [LANES-1:0]    rx_done,
  input  logic                apb_req,
  input  logic                apb_write,
  input  logic                apb_latency,
  input  logic [9:0]          apb_peer,
  input  logic [31:0]         apb_wdata,
  output logic                apb_done,
  output logic [31:0]         apb_rdata,
  output logic                ready,
  output logic                clearing
);
  // STUB
  assign tx_valid = '0;
  assign tx_phase = '0;
  assign rx_done = '0;
  assign apb_done = 1'b0;
  assign apb_rdata = '0;
  assign ready = 1'b0;
  assign clearing = 1'b0;
endmodule
