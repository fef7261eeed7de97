// TX bit aligner

module ssc_tx_aligner (
  input  logic        clk,
  input  logic [5:0]  delay,
  input  logic [63:0] word_in,
  output logic [63:0] word_q
);

  logic [63:1]  previous_q;
  logic [126:0] pair;
  logic [2:0]   coarse;
  logic [2:0]   fine;
  logic [94:0]  coarse_32;
  logic [78:0]  coarse_16;
  logic [70:0]  coarse_8;
  logic [70:0]  coarse_q;
  logic [66:0]  fine_4;
  logic [64:0]  fine_2;
  logic [63:0]  fine_1;

  // Hold the previous word for the spill
  always_ff @(posedge clk) begin
    previous_q <= word_in[63:1];
  end

  // Take the word pair from bit 64-d up, shifting right by 7-d[5:3] bytes and then 7-d[2:0] bits
  assign pair   = {word_in, previous_q};
  assign coarse = ~delay[5:3];
  assign fine   = ~delay[2:0];

  // Shift by bytes
  assign coarse_32 = coarse[2] ? pair[32 +: 95] : pair[0 +: 95];
  assign coarse_16 = coarse[1] ? coarse_32[16 +: 79] : coarse_32[0 +: 79];
  assign coarse_8  = coarse[0] ? coarse_16[8 +: 71] : coarse_16[0 +: 71];

  always_ff @(posedge clk) begin
    coarse_q <= coarse_8;
  end

  // Shift by bits
  assign fine_4 = fine[2] ? coarse_q[4 +: 67] : coarse_q[0 +: 67];
  assign fine_2 = fine[1] ? fine_4[2 +: 65] : fine_4[0 +: 65];
  assign fine_1 = fine[0] ? fine_2[1 +: 64] : fine_2[0 +: 64];

  always_ff @(posedge clk) begin
    word_q <= fine_1;
  end

endmodule
