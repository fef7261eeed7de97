// Beacon receiver

module ssc_bcn_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] bcn_data,
  input  logic        bcn_valid,
  output logic        rec_req,
  output logic [63:0] rec_time,
  input  logic        rec_ack_async,
  output logic        start_level,
  output logic        bad_toggle,
  output logic        overrun_toggle
);

  typedef enum logic [1:0] {
    SEARCH,
    TIME_HIGH,
    TIME_LOW,
    SLOT_CRC
  } frame_state_t;

  // Register the pins
  logic [31:0] word;
  logic        word_valid;

  always_ff @(posedge clk) begin
    word <= bcn_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= bcn_valid;
    end
  end

  // Synchronize the acknowledge
  logic ack_sync;

  ssc_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rec_ack_async),
    .q     (ack_sync)
  );

  // Search for a frame
  frame_state_t state;
  frame_state_t state_next;

  always_comb begin
    state_next = state;
    if (word_valid) begin
      case (state)
        SEARCH: begin
          if (word == ssc_pkg::BEACON_SYNC) begin
            state_next = TIME_HIGH;
          end
        end
        TIME_HIGH: begin
          state_next = TIME_LOW;
        end
        TIME_LOW: begin
          state_next = SLOT_CRC;
        end
        default: begin
          state_next = SEARCH;
        end
      endcase
    end
  end

  // Collect timestamp and CRC-16
  logic [31:0] time_high;
  logic [31:0] time_low;
  logic [15:0] crc;

  always_ff @(posedge clk) begin
    if (word_valid && state == SEARCH) begin
      crc <= 16'hFFFF;
    end else if (word_valid && state != SLOT_CRC) begin
      crc <= ssc_pkg::crc16_advance(crc, word, 32);
    end
    if (word_valid && state == TIME_HIGH) begin
      time_high <= word;
    end
    if (word_valid && state == TIME_LOW) begin
      time_low <= word;
    end
  end

  // Check the last word
  logic [15:0] crc_final;
  logic        beacon_end;
  logic        beacon_good;
  logic        handshake_idle;
  logic        load_record;
  logic        req_next;

  assign crc_final      = ssc_pkg::crc16_advance(crc, word, 16);
  assign beacon_end     = word_valid && state == SLOT_CRC;
  assign beacon_good    = crc_final == word[15:0] && word[31:16] == time_low[23:8];
  assign handshake_idle = !rec_req && !ack_sync;
  assign load_record    = beacon_end && beacon_good && handshake_idle;
  assign req_next       = load_record || (rec_req && !ack_sync);

  // Hold the record
  always_ff @(posedge clk) begin
    if (load_record) begin
      rec_time <= {time_high, time_low};
    end
  end

  // Drive handshake, start level and toggles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= SEARCH;
      rec_req        <= 1'b0;
      start_level    <= 1'b0;
      bad_toggle     <= 1'b0;
      overrun_toggle <= 1'b0;
    end else begin
      state       <= state_next;
      rec_req     <= req_next;
      start_level <= state_next != SEARCH || req_next;
      if (beacon_end && !beacon_good) begin
        bad_toggle <= !bad_toggle;
      end
      if (beacon_end && beacon_good && !handshake_idle) begin
        overrun_toggle <= !overrun_toggle;
      end
    end
  end

endmodule
