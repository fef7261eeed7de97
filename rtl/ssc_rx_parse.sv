// RX burst parser

module ssc_rx_parse (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] word,
  input  logic [3:0]  cfg_preamble,
  input  logic [7:0]  cfg_payload_max,
  input  logic [9:0]  cfg_own_peer,
  output logic        receiving,
  output logic        payload_valid,
  output logic [7:0]  payload_address_q,
  output logic        length_error,
  output logic        result_valid,
  output logic        result_good_q,
  output logic        addressed_q,
  output logic [9:0]  source_q,
  output logic [7:0]  last_address_q,
  output logic [15:0] advance_q,
  output logic [15:0] returned_skew_q,
  output logic [31:0] launch_time_q
);

  // The state names the role of the realigned word in this cycle
  typedef enum logic [2:0] {
    IDLE,
    SKIP,
    HEADER0,
    HEADER1,
    PAYLOAD,
    CHECK_WORD,
    COMPARE,
    RESULT
  } parse_state_t;

  parse_state_t state_q;
  logic [4:0]   skip_left_q;
  logic [7:0]   length;
  logic         length_bad;
  logic         payload_done;

  assign length       = word[27:20];
  assign length_bad   = (length == 8'd0) | (length > cfg_payload_max);
  assign payload_done = payload_address_q == last_address_q;

  // Step through the burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= SKIP;
          end
        end
        SKIP: begin
          if (skip_left_q == 5'd1) begin
            state_q <= HEADER0;
          end
        end
        HEADER0: begin
          state_q <= length_bad ? IDLE : HEADER1;
        end
        HEADER1: begin
          state_q <= PAYLOAD;
        end
        PAYLOAD: begin
          if (payload_done) begin
            state_q <= CHECK_WORD;
          end
        end
        CHECK_WORD: begin
          state_q <= COMPARE;
        end
        COMPARE: begin
          state_q <= RESULT;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Skip the realigner latency and the other preamble words
  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      skip_left_q <= {1'b0, cfg_preamble} + 5'd1;
    end else if (state_q == SKIP) begin
      skip_left_q <= skip_left_q - 5'd1;
    end
  end

  // Capture the headers
  always_ff @(posedge clk) begin
    if (state_q == HEADER0) begin
      source_q        <= word[9:0];
      addressed_q     <= word[19:10] == cfg_own_peer;
      last_address_q  <= length - 8'd1;
      advance_q       <= word[47:32];
      returned_skew_q <= word[63:48];
    end
    if (state_q == HEADER1) begin
      launch_time_q <= word[31:0];
    end
  end

  // Count payload addresses from zero
  always_ff @(posedge clk) begin
    if (state_q == HEADER1) begin
      payload_address_q <= 8'd0;
    end else if (state_q == PAYLOAD) begin
      payload_address_q <= payload_address_q + 8'd1;
    end
  end

  // Check the CRC word against the state after the payload
  logic [31:0] crc_state;
  logic [31:0] check_low_q;
  logic        check_high_zero_q;

  ssc_rx_crc u_crc (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (start),
    .absorb  (state_q == HEADER0 || state_q == HEADER1 || state_q == PAYLOAD),
    .word    (word),
    .state_q (crc_state)
  );

  always_ff @(posedge clk) begin
    check_low_q       <= word[31:0];
    check_high_zero_q <= word[63:32] == 32'h0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_good_q <= 1'b0;
    end else if (state_q == COMPARE) begin
      result_good_q <= check_high_zero_q & (check_low_q == ~crc_state);
    end
  end

  assign receiving     = state_q != IDLE;
  assign payload_valid = state_q == PAYLOAD;
  assign length_error  = state_q == HEADER0 && length_bad;
  assign result_valid  = state_q == RESULT;

endmodule
