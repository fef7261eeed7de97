// TX peer entry and frame plan

module ssc_tx_entry (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        clear,
  input  logic [31:0] tbl_phase,
  input  logic [7:0]  cfg_guard,
  input  logic [7:0]  cfg_lock_idle,
  input  logic [3:0]  cfg_preamble,
  output logic        ready_q,
  output logic [15:0] returned_skew_q,
  output logic [13:0] advance_q,
  output logic        clamped_q,
  output logic [5:0]  delay_q,
  output logic [8:0]  lock_start_q,
  output logic [8:0]  preamble_start_q,
  output logic [8:0]  header_start_q,
  output logic [8:0]  read_wait_q,
  output logic [2:0]  first_kind_q,
  output logic [9:0]  launch_offset_q
);

  logic [7:0]  guard_q;
  logic [7:0]  lock_idle_q;
  logic [3:0]  preamble_q;
  logic [8:0]  lock_preamble_q;
  logic [8:0]  read_offset_q;
  logic [3:1]  stage_q;
  logic [15:0] requested_q;
  logic [13:0] advance_max;
  logic        negative;
  logic        over;
  logic [7:0]  guard_words_q;

  // Register the frame lengths next to their adders
  always_ff @(posedge clk) begin
    guard_q         <= cfg_guard;
    lock_idle_q     <= cfg_lock_idle;
    preamble_q      <= cfg_preamble;
    lock_preamble_q <= {1'b0, lock_idle_q} + {5'd0, preamble_q};
    read_offset_q   <= lock_preamble_q - 9'd1;
  end

  // Offset the launch time to slot cycle G+L of the next slot, 7 cycles after slot cycle 249
  always_ff @(posedge clk) begin
    launch_offset_q <= {2'b00, guard_q} + {2'b00, lock_idle_q} + 10'd7;
  end

  // Track the entry through the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_q <= '0;
      ready_q <= 1'b0;
    end else if (clear) begin
      stage_q <= '0;
      ready_q <= 1'b0;
    end else begin
      stage_q <= {stage_q[2:1], load};
      if (stage_q[3]) begin
        ready_q <= 1'b1;
      end
    end
  end

  // Capture the entry
  always_ff @(posedge clk) begin
    if (load) begin
      requested_q     <= tbl_phase[31:16];
      returned_skew_q <= tbl_phase[15:0];
    end
  end

  // Clamp the advance to 0 .. 64*G
  assign advance_max = {guard_q, 6'd0};
  assign negative    = requested_q[15];
  assign over        = ~negative & (requested_q[14:0] > {1'b0, advance_max});

  always_ff @(posedge clk) begin
    if (negative) begin
      advance_q <= 14'd0;
    end else if (over) begin
      advance_q <= advance_max;
    end else begin
      advance_q <= requested_q[13:0];
    end
    clamped_q <= negative | over;
  end

  // Shrink the guard by ceil(s/64) words and delay by the rest
  always_ff @(posedge clk) begin
    guard_words_q <= guard_q + ~advance_q[13:6] + {7'd0, advance_q[5:0] == 6'd0};
    delay_q       <= 6'd0 - advance_q[5:0];
  end

  // Place the word boundaries
  always_ff @(posedge clk) begin
    lock_start_q     <= {1'b0, guard_words_q};
    preamble_start_q <= {1'b0, guard_words_q} + {1'b0, lock_idle_q};
    header_start_q   <= {1'b0, guard_words_q} + lock_preamble_q;
    read_wait_q      <= {1'b0, guard_words_q} + read_offset_q;
  end

  // Note which boundaries fall on word 0, header first
  always_ff @(posedge clk) begin
    first_kind_q[2] <= guard_words_q == 8'd0 && lock_preamble_q == 9'd0;
    first_kind_q[1] <= guard_words_q == 8'd0 && lock_idle_q == 8'd0;
    first_kind_q[0] <= guard_words_q == 8'd0;
  end

endmodule
