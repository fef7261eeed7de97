// RX CRC-32

module ssc_rx_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        absorb,
  input  logic [63:0] word,
  output logic [31:0] state_q
);

  // Row i of each matrix lists the bits that feed state bit i
  function automatic logic [63:0] data_row(input logic [4:0] index);
    logic [63:0] row;
    logic [31:0] column;
    for (int j = 0; j < 64; j++) begin
      column = ssc_pkg::crc32_advance(32'h0, 64'(1) << j);
      row[j] = column[index];
    end
    return row;
  endfunction

  function automatic logic [31:0] state_row(input logic [4:0] index);
    logic [31:0] row;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = ssc_pkg::crc32_advance(32'(1) << j, 64'h0);
      row[j] = column[index];
    end
    return row;
  endfunction

  // Compute the data term a stage ahead
  logic [31:0] data_term_q;
  logic        absorb_q;

  for (genvar i = 0; i < 32; i++) begin : g_data
    localparam logic [63:0] DATA_ROW = data_row(5'(i));

    always_ff @(posedge clk) begin
      data_term_q[i] <= ^(word & DATA_ROW);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      absorb_q <= 1'b0;
    end else begin
      absorb_q <= absorb;
    end
  end

  // Advance the state, at most 19 terms and the data term per bit
  logic [31:0] state_term;

  for (genvar i = 0; i < 32; i++) begin : g_state
    localparam logic [31:0] STATE_ROW = state_row(5'(i));

    assign state_term[i] = ^(state_q & STATE_ROW);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      state_q <= 32'hFFFF_FFFF;
    end else if (absorb_q) begin
      state_q <= state_term ^ data_term_q;
    end
  end

endmodule
