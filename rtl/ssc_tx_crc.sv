// TX CRC-32 and insertion

module ssc_tx_crc (
  input  logic        clk,
  input  logic [63:0] word_in,
  input  logic        cover_in,
  input  logic        insert_in,
  output logic [63:0] word_q
);

  // Build the step matrices from unit vectors, column j from bit j
  function automatic logic [31:0] state_row(input logic [4:0] row);
    logic [31:0] mask;
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column  = ssc_pkg::crc32_advance(32'h1 << j, 64'h0);
      mask[j] = column[row];
    end
    return mask;
  endfunction

  function automatic logic [63:0] data_row(input logic [4:0] row);
    logic [63:0] mask;
    logic [31:0] column;
    for (int j = 0; j < 64; j++) begin
      column  = ssc_pkg::crc32_advance(32'h0, 64'h1 << j);
      mask[j] = column[row];
    end
    return mask;
  endfunction

  logic [31:0] data_term;
  logic [31:0] state_term;
  logic [31:0] data_term_q;
  logic [31:0] crc_q;
  logic [63:0] held_q;
  logic        cover_q;
  logic        insert_q;

  // Split each step into a state term and a data term
  for (genvar row = 0; row < 32; row++) begin : g_row
    localparam logic [31:0] STATE_MASK = state_row(5'(row));
    localparam logic [63:0] DATA_MASK  = data_row(5'(row));
    assign data_term[row]  = ^(word_in & DATA_MASK);
    assign state_term[row] = ^(crc_q & STATE_MASK);
  end

  // Register the data term a stage ahead
  always_ff @(posedge clk) begin
    data_term_q <= data_term;
    held_q      <= word_in;
    cover_q     <= cover_in;
    insert_q    <= insert_in;
  end

  // Restart the state on every word outside header and payload
  always_ff @(posedge clk) begin
    if (cover_q) begin
      crc_q <= state_term ^ data_term_q;
    end else begin
      crc_q <= 32'hFFFF_FFFF;
    end
  end

  // Insert the CRC word after the payload
  always_ff @(posedge clk) begin
    if (insert_q) begin
      word_q <= {32'h0, ~crc_q};
    end else begin
      word_q <= held_q;
    end
  end

endmodule
