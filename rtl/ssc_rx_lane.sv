// RX lane

module ssc_rx_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] sd_rx_data,
  input  logic        sd_rx_valid,
  output logic        sd_rx_ready_q,
  output logic [63:0] host_rx_data_q,
  output logic [9:0]  host_rx_peer_q,
  output logic        host_rx_last_q,
  output logic        host_rx_valid_q,
  input  logic        host_rx_ready,
  input  logic [9:0]  cfg_own_peer,
  input  logic [7:0]  cfg_guard,
  input  logic [7:0]  cfg_lock_idle,
  input  logic [3:0]  cfg_preamble,
  input  logic [7:0]  cfg_payload_max,
  input  logic [63:0] grid_time,
  input  logic        slot_start,
  input  logic        cal_rx_now,
  input  logic        tod_locked,
  output logic        tbl_req,
  output logic [9:0]  tbl_peer,
  output logic [31:0] tbl_phase,
  output logic [31:0] tbl_latency,
  input  logic        tbl_done,
  input  logic        stop,
  output logic        idle,
  output logic        pending,
  output logic        crc_event,
  output logic        drop_event,
  output logic        clamp_event,
  output logic        misaddressed_event
);

  // Sample the SerDes port
  logic [63:0] rx_data_q;
  logic        rx_taken_q;
  logic [31:0] rx_time_q;
  logic [63:0] rx_word;

  always_ff @(posedge clk) begin
    rx_data_q <= sd_rx_data;
    rx_time_q <= grid_time[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_taken_q    <= 1'b0;
      sd_rx_ready_q <= 1'b0;
    end else begin
      rx_taken_q    <= sd_rx_valid & sd_rx_ready_q;
      sd_rx_ready_q <= !stop;
    end
  end

  assign rx_word = rx_data_q & {64{rx_taken_q}};

  // Delay the stream for the search and the realigner
  logic [63:0] line1_q;
  logic [63:0] line2_q;
  logic [63:0] line3_q;
  logic [31:0] line1_time_q;

  always_ff @(posedge clk) begin
    line1_q      <= rx_word;
    line2_q      <= line1_q;
    line3_q      <= line2_q;
    line1_time_q <= rx_time_q;
  end

  // Register the frame settings
  logic [9:0] own_peer_q;
  logic [7:0] guard_q;
  logic [3:0] preamble_q;
  logic [7:0] payload_max_q;
  logic [9:0] window_last_q;
  logic [8:0] nominal_next_q;

  always_ff @(posedge clk) begin
    own_peer_q     <= cfg_own_peer;
    guard_q        <= cfg_guard;
    preamble_q     <= cfg_preamble;
    payload_max_q  <= cfg_payload_max;
    window_last_q  <= {1'b0, cfg_guard, 1'b0} + {2'b00, cfg_lock_idle} + 10'd2;
    nominal_next_q <= {1'b0, cfg_guard} + {1'b0, cfg_lock_idle} + 9'd1;
  end

  // Arm the search at the start of an RX slot
  logic       arm;
  logic       accept;
  logic       receiving;
  logic       search_armed_q;
  logic [9:0] search_count_q;
  logic       window_valid;
  logic [9:0] window_word;

  assign arm = slot_start & cal_rx_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_armed_q <= 1'b0;
      search_count_q <= 10'd0;
    end else if (arm) begin
      search_armed_q <= 1'b1;
      search_count_q <= 10'd0;
    end else if (search_armed_q) begin
      search_count_q <= search_count_q + 10'd1;
      if (accept || search_count_q == window_last_q) begin
        search_armed_q <= 1'b0;
      end
    end
  end

  // The window starts in the word after the slot's first, and its word
  // offset from the nominal preamble start is count - (G + L + 1).
  assign window_valid = search_armed_q & (search_count_q != 10'd0) & !receiving;
  assign window_word  = search_count_q - {1'b0, nominal_next_q};

  // Search the preamble at every bit offset
  logic        match_found;
  logic [5:0]  match_offset;
  logic [9:0]  match_word;
  logic [31:0] match_time;

  ssc_rx_search u_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .window       ({rx_word[62:0], line1_q}),
    .window_valid (window_valid),
    .window_word  (window_word),
    .window_time  (line1_time_q),
    .found_q      (match_found),
    .offset_q     (match_offset),
    .word_q       (match_word),
    .time_q       (match_time)
  );

  assign accept = match_found & !receiving;

  // Lock to the burst
  logic [5:0]  lock_offset_q;
  logic [15:0] arrival_q;
  logic [31:0] arrival_time_q;
  logic        tod_ok_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      lock_offset_q  <= match_offset;
      arrival_q      <= {match_word, match_offset};
      arrival_time_q <= match_time;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tod_ok_q <= 1'b0;
    end else if (accept) begin
      tod_ok_q <= tod_locked;
    end else if (receiving) begin
      tod_ok_q <= tod_ok_q & tod_locked;
    end
  end

  // Realign the burst to the preamble
  logic [63:0] aligned_word;

  ssc_rx_realign u_realign (
    .clk    (clk),
    .window ({line2_q[62:0], line3_q}),
    .offset (lock_offset_q),
    .word_q (aligned_word)
  );

  // Parse headers, payload and CRC
  logic        payload_valid;
  logic [7:0]  payload_address;
  logic        length_error;
  logic        result_valid;
  logic        result_good;
  logic        addressed;
  logic [9:0]  source;
  logic [7:0]  last_address;
  logic [15:0] advance;
  logic [15:0] returned_skew;
  logic [31:0] launch_time;

  ssc_rx_parse u_parse (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (accept),
    .word              (aligned_word),
    .cfg_preamble      (preamble_q),
    .cfg_payload_max   (payload_max_q),
    .cfg_own_peer      (own_peer_q),
    .receiving         (receiving),
    .payload_valid     (payload_valid),
    .payload_address_q (payload_address),
    .length_error      (length_error),
    .result_valid      (result_valid),
    .result_good_q     (result_good),
    .addressed_q       (addressed),
    .source_q          (source),
    .last_address_q    (last_address),
    .advance_q         (advance),
    .returned_skew_q   (returned_skew),
    .launch_time_q     (launch_time)
  );

  // Claim, release and free the buffers
  logic [1:0] buffer_busy_q;
  logic [1:0] buffer_released_q;
  logic       fill_select_q;
  logic       read_select_q;
  logic       dropping_q;
  logic [7:0] buffer_last_q [2];
  logic [9:0] buffer_source_q [2];
  logic       claim;
  logic       release_burst;
  logic       discard;
  logic       read_issue;
  logic [7:0] read_address;
  logic       read_last;
  logic       read_done;

  assign claim         = accept & !buffer_busy_q[fill_select_q];
  assign release_burst = result_valid & result_good & addressed & !dropping_q;
  assign discard       = !dropping_q & (length_error | (result_valid & !(result_good & addressed)));
  assign read_done     = read_issue & read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy_q     <= 2'b00;
      buffer_released_q <= 2'b00;
      fill_select_q     <= 1'b0;
      read_select_q     <= 1'b0;
      dropping_q        <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (claim && fill_select_q == 1'(b)) begin
          buffer_busy_q[b] <= 1'b1;
        end
        if ((discard && fill_select_q == 1'(b)) || (read_done && read_select_q == 1'(b))) begin
          buffer_busy_q[b] <= 1'b0;
        end
        if (release_burst && fill_select_q == 1'(b)) begin
          buffer_released_q[b] <= 1'b1;
        end
        if (read_done && read_select_q == 1'(b)) begin
          buffer_released_q[b] <= 1'b0;
        end
      end
      fill_select_q <= fill_select_q ^ release_burst;
      read_select_q <= read_select_q ^ read_done;
      if (accept) begin
        dropping_q <= !claim;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_burst) begin
      buffer_last_q[fill_select_q]   <= last_address;
      buffer_source_q[fill_select_q] <= source;
    end
  end

  // Drive the macro ports from registers
  logic [1:0]  memory_ce_q;
  logic [1:0]  memory_we_q;
  logic [7:0]  memory_address_q [2];
  logic [63:0] memory_wdata_q;
  logic [1:0]  write_buffer;
  logic [1:0]  read_buffer;
  logic [63:0] buffer0_rdata;
  logic [63:0] buffer1_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign write_buffer[b] = payload_valid & !dropping_q & (fill_select_q == 1'(b));
    assign read_buffer[b]  = read_issue & (read_select_q == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        memory_ce_q[b] <= 1'b0;
        memory_we_q[b] <= 1'b0;
      end else begin
        memory_ce_q[b] <= write_buffer[b] | read_buffer[b];
        memory_we_q[b] <= write_buffer[b];
      end
    end

    always_ff @(posedge clk) begin
      memory_address_q[b] <= write_buffer[b] ? payload_address : read_address;
    end
  end

  always_ff @(posedge clk) begin
    memory_wdata_q <= aligned_word;
  end

  ssc_sram_256x64 u_buffer0 (
    .clk   (clk),
    .ce    (memory_ce_q[0]),
    .we    (memory_we_q[0]),
    .addr  (memory_address_q[0]),
    .wdata (memory_wdata_q),
    .rdata (buffer0_rdata)
  );

  ssc_sram_256x64 u_buffer1 (
    .clk   (clk),
    .ce    (memory_ce_q[1]),
    .we    (memory_we_q[1]),
    .addr  (memory_address_q[1]),
    .wdata (memory_wdata_q),
    .rdata (buffer1_rdata)
  );

  // Read released bursts out to the host
  logic words_pending;

  ssc_rx_host u_host (
    .clk             (clk),
    .rst_n           (rst_n),
    .stop            (stop),
    .burst_ready     (buffer_released_q[read_select_q]),
    .burst_buffer    (read_select_q),
    .burst_last      (buffer_last_q[read_select_q]),
    .burst_source    (buffer_source_q[read_select_q]),
    .read_issue      (read_issue),
    .read_address_q  (read_address),
    .read_last       (read_last),
    .buffer0_rdata   (buffer0_rdata),
    .buffer1_rdata   (buffer1_rdata),
    .host_rx_data_q  (host_rx_data_q),
    .host_rx_peer_q  (host_rx_peer_q),
    .host_rx_last_q  (host_rx_last_q),
    .host_rx_valid_q (host_rx_valid_q),
    .host_rx_ready   (host_rx_ready),
    .words_pending   (words_pending)
  );

  // Write the source's table entry
  logic table_write;
  logic table_busy;

  assign table_write = release_burst & tod_ok_q & tod_locked;

  ssc_rx_table u_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_guard     (guard_q),
    .arrival       (arrival_q),
    .advance       (advance),
    .returned_skew (returned_skew),
    .source        (source),
    .arrival_time  (arrival_time_q),
    .launch_time   (launch_time),
    .write         (table_write),
    .clamp_event   (clamp_event),
    .tbl_req       (tbl_req),
    .tbl_peer      (tbl_peer),
    .tbl_phase     (tbl_phase),
    .tbl_latency   (tbl_latency),
    .tbl_done      (tbl_done),
    .busy          (table_busy)
  );

  // Report errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_event          <= 1'b0;
      drop_event         <= 1'b0;
      misaddressed_event <= 1'b0;
    end else begin
      crc_event          <= !dropping_q & (length_error | (result_valid & !result_good));
      drop_event         <= accept & !claim;
      misaddressed_event <= !dropping_q & result_valid & result_good & !addressed;
    end
  end

  // Report quiesce state to gate control
  assign idle    = !sd_rx_ready_q & !host_rx_valid_q & !receiving & !table_busy;
  assign pending = (|buffer_released_q) | words_pending | receiving | table_busy;

endmodule
