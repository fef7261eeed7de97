// RX realigner

module ssc_rx_realign (
  input  logic         clk,
  input  logic [126:0] window,
  input  logic [5:0]   offset,
  output logic [63:0]  word_q
);

  // Shift by whole bytes
  logic [94:0] shift32;
  logic [78:0] shift16;
  logic [70:0] shift8;
  logic [70:0] coarse_q;
  logic [2:0]  fine_offset_q;

  assign shift32 = offset[5] ? window[126:32] : window[94:0];
  assign shift16 = offset[4] ? shift32[94:16] : shift32[78:0];
  assign shift8  = offset[3] ? shift16[78:8] : shift16[70:0];

  always_ff @(posedge clk) begin
    coarse_q      <= shift8;
    fine_offset_q <= offset[2:0];
  end

  // Shift by the remaining bits
  logic [66:0] shift4;
  logic [64:0] shift2;
  logic [63:0] shift1;

  assign shift4 = fine_offset_q[2] ? coarse_q[70:4] : coarse_q[66:0];
  assign shift2 = fine_offset_q[1] ? shift4[66:2] : shift4[64:0];
  assign shift1 = fine_offset_q[0] ? shift2[64:1] : shift2[63:0];

  always_ff @(posedge clk) begin
    word_q <= shift1;
  end

endmodule
