// RX preamble search

module ssc_rx_search (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [126:0] window,
  input  logic         window_valid,
  input  logic [9:0]   window_word,
  input  logic [31:0]  window_time,
  output logic         found_q,
  output logic [5:0]   offset_q,
  output logic [9:0]   word_q,
  output logic [31:0]  time_q
);

  localparam int OFFSETS    = 64;
  localparam int GROUPS     = 4;
  localparam int GROUP_BITS = 16;

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // Compare every preamble group at every offset
  logic [OFFSETS*GROUPS-1:0] group_hit;
  logic [OFFSETS*GROUPS-1:0] group_hit_q;
  logic                      compare_valid_q;
  logic [9:0]                compare_word_q;
  logic [31:0]               compare_time_q;

  for (genvar offset = 0; offset < OFFSETS; offset++) begin : g_offset
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign group_hit[offset*GROUPS+group] =
        window[offset+group*GROUP_BITS +: GROUP_BITS] == ssc_pkg::PREAMBLE_WORD[group*GROUP_BITS +: GROUP_BITS];
    end
  end

  always_ff @(posedge clk) begin
    group_hit_q    <= group_hit;
    compare_word_q <= window_word;
    compare_time_q <= window_time;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid_q <= 1'b0;
    end else begin
      compare_valid_q <= window_valid;
    end
  end

  // Reduce the groups of each offset
  logic [OFFSETS-1:0] offset_hit;

  for (genvar offset = 0; offset < OFFSETS; offset++) begin : g_reduce
    assign offset_hit[offset] = &group_hit_q[offset*GROUPS +: GROUPS];
  end

  // Encode the lowest offset in blocks of eight
  logic [7:0] block_hit;
  logic [2:0] block_first [8];
  logic [2:0] first_block;

  for (genvar block = 0; block < 8; block++) begin : g_block
    assign block_hit[block]   = |offset_hit[block*8 +: 8];
    assign block_first[block] = lowest_of_eight(offset_hit[block*8 +: 8]);
  end

  assign first_block = lowest_of_eight(block_hit);

  always_ff @(posedge clk) begin
    offset_q <= {first_block, block_first[first_block]};
    word_q   <= compare_word_q;
    time_q   <= compare_time_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_q <= 1'b0;
    end else begin
      found_q <= compare_valid_q & (|block_hit);
    end
  end

endmodule
