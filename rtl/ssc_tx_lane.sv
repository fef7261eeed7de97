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

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_FILLING,
    BUFFER_FULL,
    BUFFER_SENDING
  } buffer_state_t;

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_WAIT,
    READ_ACTIVE
  } read_state_t;

  typedef enum logic [3:0] {
    WORD_IDLE,
    WORD_GUARD,
    WORD_LOCK,
    WORD_PREAMBLE,
    WORD_HEADER0,
    WORD_HEADER1,
    WORD_PAYLOAD,
    WORD_CRC,
    WORD_SPILL
  } word_kind_t;

  // Take words from the host
  logic             write_valid_q;
  logic             write_claim_q;
  logic             write_close_q;
  logic             write_buffer_q;
  logic [7:0]       write_addr_q;
  logic [63:0]      write_data_q;
  logic [1:0][9:0]  burst_peer_q;
  logic [1:0][7:0]  burst_last_q;
  logic [1:0]       free_flags;

  ssc_tx_host u_host (
    .clk              (clk),
    .rst_n            (rst_n),
    .host_tx_data     (host_tx_data),
    .host_tx_peer     (host_tx_peer),
    .host_tx_last     (host_tx_last),
    .host_tx_valid    (host_tx_valid),
    .host_tx_ready_q  (host_tx_ready_q),
    .stop             (stop),
    .cfg_payload_max  (cfg_payload_max),
    .buffer_free      (free_flags),
    .write_valid_q    (write_valid_q),
    .write_claim_q    (write_claim_q),
    .write_close_q    (write_close_q),
    .write_buffer_q   (write_buffer_q),
    .write_addr_q     (write_addr_q),
    .write_data_q     (write_data_q),
    .peer_q           (burst_peer_q),
    .last_addr_q      (burst_last_q),
    .overlength_event (overlength_event)
  );

  // Track each buffer
  buffer_state_t [1:0] state_q;
  logic                send_next_q;
  logic                send_buffer_q;
  logic                start;
  logic                release_buffer;

  for (genvar b = 0; b < 2; b++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[b] <= BUFFER_FREE;
      end else begin
        unique case (state_q[b])
          BUFFER_FREE: begin
            if (write_claim_q && write_buffer_q == 1'(b)) begin
              state_q[b] <= write_close_q ? BUFFER_FULL : BUFFER_FILLING;
            end
          end
          BUFFER_FILLING: begin
            if (write_close_q && write_buffer_q == 1'(b)) begin
              state_q[b] <= BUFFER_FULL;
            end
          end
          BUFFER_FULL: begin
            if (start && send_next_q == 1'(b)) begin
              state_q[b] <= BUFFER_SENDING;
            end
          end
          BUFFER_SENDING: begin
            if (release_buffer && send_buffer_q == 1'(b)) begin
              state_q[b] <= BUFFER_FREE;
            end
          end
        endcase
      end
    end
    assign free_flags[b] = state_q[b] == BUFFER_FREE;
  end

  assign buffer_free = free_flags[0] | free_flags[1];

  // Schedule the oldest burst and read its peer entry
  logic scheduled_q;
  logic tbl_req_q;
  logic discard_q;
  logic candidate;
  logic schedule;
  logic entry_load;

  assign candidate  = state_q[send_next_q] == BUFFER_FILLING || state_q[send_next_q] == BUFFER_FULL;
  assign schedule   = slot_start & cal_tx_next & tod_locked & candidate & ~scheduled_q & ~tbl_req_q;
  assign entry_load = tbl_valid & tbl_req_q & ~discard_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scheduled_q <= 1'b0;
      tbl_req_q   <= 1'b0;
      discard_q   <= 1'b0;
    end else begin
      if (schedule) begin
        scheduled_q <= 1'b1;
        tbl_req_q   <= 1'b1;
      end
      if (tbl_valid && tbl_req_q) begin
        tbl_req_q <= 1'b0;
        discard_q <= 1'b0;
      end else if (tx_start && tbl_req_q) begin
        discard_q <= 1'b1;
      end
      if (tx_start) begin
        scheduled_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (schedule) begin
      tbl_peer <= burst_peer_q[send_next_q];
    end
  end

  assign tbl_req = tbl_req_q;

  // Plan the frame from the entry
  logic        entry_ready;
  logic [15:0] returned_skew;
  logic [13:0] advance;
  logic        clamped;
  logic [5:0]  entry_delay;
  logic [8:0]  entry_lock_start;
  logic [8:0]  entry_preamble_start;
  logic [8:0]  entry_header_start;
  logic [8:0]  entry_read_wait;
  logic [2:0]  entry_first_kind;
  logic [9:0]  launch_offset;

  ssc_tx_entry u_entry (
    .clk              (clk),
    .rst_n            (rst_n),
    .load             (entry_load),
    .clear            (tx_start),
    .tbl_phase        (tbl_phase),
    .cfg_guard        (cfg_guard),
    .cfg_lock_idle    (cfg_lock_idle),
    .cfg_preamble     (cfg_preamble),
    .ready_q          (entry_ready),
    .returned_skew_q  (returned_skew),
    .advance_q        (advance),
    .clamped_q        (clamped),
    .delay_q          (entry_delay),
    .lock_start_q     (entry_lock_start),
    .preamble_start_q (entry_preamble_start),
    .header_start_q   (entry_header_start),
    .read_wait_q      (entry_read_wait),
    .first_kind_q     (entry_first_kind),
    .launch_offset_q  (launch_offset)
  );

  // Decide at slot cycle 248 and start the pipeline one cycle later
  logic       start_ok_q;
  logic [6:1] start_q;
  logic [7:0] last_addr;

  assign start     = start_ok_q;
  assign last_addr = burst_last_q[send_next_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ok_q  <= 1'b0;
      send_next_q <= 1'b0;
      start_q     <= '0;
      clamp_event <= 1'b0;
    end else begin
      start_ok_q  <= tx_start & scheduled_q & entry_ready & state_q[send_next_q] == BUFFER_FULL;
      start_q     <= {start_q[5:1], start};
      clamp_event <= start & clamped;
      if (start) begin
        send_next_q <= ~send_next_q;
      end
    end
  end

  // Latch the burst's frame plan and headers
  logic [5:0]  delay_q;
  logic [8:0]  lock_start_q;
  logic [8:0]  preamble_start_q;
  logic [8:0]  header_start_q;
  logic [8:0]  crc_start_q;
  logic [7:0]  read_last_q;
  logic [63:0] header0_q;
  logic [63:0] header1_q;
  logic        launch_carry_q;

  always_ff @(posedge clk) begin
    if (start) begin
      send_buffer_q    <= send_next_q;
      delay_q          <= entry_delay;
      lock_start_q     <= entry_lock_start;
      preamble_start_q <= entry_preamble_start;
      header_start_q   <= entry_header_start;
      crc_start_q      <= entry_header_start + {1'b0, last_addr} + 9'd3;
      read_last_q      <= last_addr;
      header0_q        <= {returned_skew, 2'b00, advance, 4'h0, last_addr + 8'd1, burst_peer_q[send_next_q], cfg_own_peer};
    end
  end

  // Add the launch offset in two halves
  always_ff @(posedge clk) begin
    if (start) begin
      header1_q <= grid_time;
    end else if (start_q[1]) begin
      {launch_carry_q, header1_q[31:0]} <= {1'b0, header1_q[31:0]} + {23'd0, launch_offset};
    end else if (start_q[2]) begin
      header1_q[63:32] <= header1_q[63:32] + {31'd0, launch_carry_q};
    end
  end

  // Read the payload so that it meets its word slot
  read_state_t read_state_q;
  logic [8:0]  read_wait_q;
  logic [7:0]  read_addr_q;
  logic        abort_q;
  logic        abort_reads;

  // Ignore an abort of the previous burst's tail while this burst waits for the line
  assign abort_reads    = abort_q & ~(|start_q);
  assign release_buffer = abort_reads ? read_state_q != READ_IDLE
                                      : read_state_q == READ_ACTIVE && read_addr_q == read_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state_q <= READ_IDLE;
    end else if (start) begin
      read_state_q <= READ_WAIT;
    end else if (abort_reads || release_buffer) begin
      read_state_q <= READ_IDLE;
    end else if (read_state_q == READ_WAIT && read_wait_q == 9'd0) begin
      read_state_q <= READ_ACTIVE;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_wait_q <= entry_read_wait;
    end else begin
      read_wait_q <= read_wait_q - 9'd1;
    end
    if (read_state_q == READ_ACTIVE) begin
      read_addr_q <= read_addr_q + 8'd1;
    end else begin
      read_addr_q <= 8'd0;
    end
  end

  // Share each buffer port between writes and reads
  logic [1:0]       buffer_ce;
  logic [1:0]       buffer_we;
  logic [1:0][7:0]  buffer_addr;
  logic [1:0][63:0] buffer_rdata;
  logic [1:0][63:0] buffer_rdata_q;

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign buffer_we[b]   = write_valid_q && write_buffer_q == 1'(b);
    assign buffer_ce[b]   = buffer_we[b] || (read_state_q == READ_ACTIVE && send_buffer_q == 1'(b));
    assign buffer_addr[b] = buffer_we[b] ? write_addr_q : read_addr_q;

    always_ff @(posedge clk) begin
      buffer_rdata_q[b] <= buffer_rdata[b];
    end
  end

  ssc_sram_256x64 u_buffer0 (
    .clk   (clk),
    .ce    (buffer_ce[0]),
    .we    (buffer_we[0]),
    .addr  (buffer_addr[0]),
    .wdata (write_data_q),
    .rdata (buffer_rdata[0])
  );

  ssc_sram_256x64 u_buffer1 (
    .clk   (clk),
    .ce    (buffer_ce[1]),
    .we    (buffer_we[1]),
    .addr  (buffer_addr[1]),
    .wdata (write_data_q),
    .rdata (buffer_rdata[1])
  );

  // Step through the frame, one word a cycle
  word_kind_t kind_q;
  word_kind_t first_kind;
  logic [8:0] index_q;

  always_comb begin
    if (entry_first_kind[2]) begin
      first_kind = WORD_HEADER0;
    end else if (entry_first_kind[1]) begin
      first_kind = WORD_PREAMBLE;
    end else if (entry_first_kind[0]) begin
      first_kind = WORD_LOCK;
    end else begin
      first_kind = WORD_GUARD;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_q <= WORD_IDLE;
    end else if (start) begin
      kind_q <= first_kind;
    end else begin
      unique case (kind_q)
        WORD_GUARD, WORD_LOCK, WORD_PREAMBLE: begin
          if (index_q == header_start_q) begin
            kind_q <= WORD_HEADER0;
          end else if (index_q == preamble_start_q) begin
            kind_q <= WORD_PREAMBLE;
          end else if (index_q == lock_start_q) begin
            kind_q <= WORD_LOCK;
          end
        end
        WORD_HEADER0: begin
          kind_q <= WORD_HEADER1;
        end
        WORD_HEADER1: begin
          kind_q <= WORD_PAYLOAD;
        end
        WORD_PAYLOAD: begin
          if (index_q == crc_start_q) begin
            kind_q <= WORD_CRC;
          end
        end
        WORD_CRC: begin
          kind_q <= delay_q != 6'd0 ? WORD_SPILL : WORD_IDLE;
        end
        WORD_SPILL: begin
          kind_q <= WORD_IDLE;
        end
        default: begin
          kind_q <= WORD_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      index_q <= 9'd1;
    end else begin
      index_q <= index_q + 9'd1;
    end
  end

  // Select the word
  logic [63:0] word;
  logic [63:0] word_q;
  logic        cover_q;
  logic        insert_q;

  always_comb begin
    unique case (kind_q)
      WORD_LOCK:     word = ssc_pkg::LOCK_IDLE_WORD;
      WORD_PREAMBLE: word = ssc_pkg::PREAMBLE_WORD;
      WORD_HEADER0:  word = header0_q;
      WORD_HEADER1:  word = header1_q;
      WORD_PAYLOAD:  word = buffer_rdata_q[send_buffer_q];
      default:       word = 64'h0;
    endcase
  end

  always_ff @(posedge clk) begin
    word_q   <= word;
    cover_q  <= kind_q == WORD_HEADER0 || kind_q == WORD_HEADER1 || kind_q == WORD_PAYLOAD;
    insert_q <= kind_q == WORD_CRC;
  end

  // Carry each word's valid and last flags along the datapath
  logic [7:3] valid_q;
  logic [7:3] last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      last_q  <= '0;
    end else begin
      valid_q[3] <= kind_q != WORD_IDLE && kind_q != WORD_GUARD;
      last_q[3]  <= kind_q == WORD_SPILL || (kind_q == WORD_CRC && delay_q == 6'd0);
      valid_q[7:4] <= valid_q[6:3];
      last_q[7:4]  <= last_q[6:3];
    end
  end

  // Hand the delay to the aligner once the previous burst's spill has passed
  logic [5:0] align_delay_q;

  always_ff @(posedge clk) begin
    if (start_q[3]) begin
      align_delay_q <= delay_q;
    end
  end

  // Add the CRC and align
  logic [63:0] crc_word;
  logic [63:0] aligned_word;

  ssc_tx_crc u_crc (
    .clk       (clk),
    .word_in   (word_q),
    .cover_in  (cover_q),
    .insert_in (insert_q),
    .word_q    (crc_word)
  );

  ssc_tx_aligner u_aligner (
    .clk     (clk),
    .delay   (align_delay_q),
    .word_in (crc_word),
    .word_q  (aligned_word)
  );

  // Cut the burst at the first word that the SerDes refuses
  logic refused;
  logic keep;
  logic sd_tx_last_q;

  assign refused = sd_tx_valid_q & ~sd_tx_ready;
  assign keep    = valid_q[7] & ~refused & (~abort_q | start_q[6]) & ~stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_tx_valid_q <= 1'b0;
      sd_tx_last_q  <= 1'b0;
      abort_q       <= 1'b0;
      abort_event   <= 1'b0;
      sent_event    <= 1'b0;
    end else begin
      sd_tx_valid_q <= keep;
      sd_tx_last_q  <= keep & last_q[7];
      abort_event   <= refused;
      sent_event    <= sd_tx_valid_q & sd_tx_last_q & sd_tx_ready;
      if (start_q[6]) begin
        abort_q <= 1'b0;
      end else if (refused) begin
        abort_q <= 1'b1;
      end
    end
  end

  // Register the line word
  always_ff @(posedge clk) begin
    sd_tx_data_q <= aligned_word & {64{keep}};
  end

  // Hold pending until the burst's last word has left, so that no stop cuts its tail
  logic sending;

  assign sending = start_ok_q | (|start_q) | kind_q != WORD_IDLE | (|valid_q) | sd_tx_valid_q;
  assign pending = ~free_flags[0] | ~free_flags[1] | write_valid_q | sending;

  // Report idle once nothing is in flight
  logic busy;

  assign busy = write_valid_q | scheduled_q | tbl_req_q | start_ok_q | (|start_q) | kind_q != WORD_IDLE
              | read_state_q != READ_IDLE | (|valid_q) | abort_event | clamp_event
              | overlength_event | sent_event;
  assign idle = ~host_tx_ready_q & ~sd_tx_valid_q & ~busy;

endmodule
