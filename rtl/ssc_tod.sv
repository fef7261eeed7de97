// Time of day and slot sequencer

module ssc_tod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        corr_valid,
  input  logic [63:0] corr_value,
  input  logic        locked_in,
  input  logic [7:0]  cfg_clamp,
  output logic [63:0] tod_value,
  output logic        tod_locked_q,
  output logic        slot_strobe_q,
  output logic [63:0] grid_time,
  output logic        slot_start,
  output logic        tx_start
);

  localparam logic [7:0] STEP_CYCLE = 8'(ssc_pkg::GRID_STEP_CYCLE);
  localparam logic [7:0] TX_CYCLE   = 8'(ssc_pkg::TX_START_CYCLE);

  // Count the time of day
  logic [63:0] correction;

  assign correction = corr_valid ? corr_value : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tod_value    <= '0;
      tod_locked_q <= 1'b0;
    end else begin
      tod_value    <= tod_value + correction + 64'd1;
      tod_locked_q <= locked_in;
    end
  end

  // Track the grid against the time of day. Pending and held, plus a
  // committed shortening that the grid has not yet taken, add up to
  // tod_value less grid_time.
  logic [7:0]  slot_cycle;
  logic [63:0] pending;
  logic [63:0] held;
  logic        plan_commit;
  logic        plan_active;
  logic [8:0]  plan_negative;
  logic [7:0]  plan_cycle;
  logic [7:0]  hold_count;
  logic        retiming;

  assign slot_cycle = grid_time[7:0];

  // Plan the shortening at the TX start, for the step of the next slot
  logic [7:0] step_limit;
  logic       pending_positive;
  logic [7:0] step_size;
  logic       plan_start;

  assign step_limit       = cfg_clamp > STEP_CYCLE ? STEP_CYCLE : cfg_clamp;
  assign pending_positive = !pending[63] && pending != '0;
  assign step_size        = pending[62:8] != '0 || pending[7:0] > step_limit ? step_limit : pending[7:0];
  assign plan_start       = slot_cycle == TX_CYCLE && tod_locked_q && pending_positive && step_limit != 8'd0;

  // Choose the step of this cycle
  logic at_step;
  logic jump;
  logic hold;
  logic retime;
  logic absorb;

  assign at_step = slot_cycle == STEP_CYCLE;
  assign jump    = plan_active && slot_cycle == plan_cycle;
  assign hold    = at_step && tod_locked_q && !retiming && pending[63] && hold_count < cfg_clamp;
  assign retime  = at_step && (!tod_locked_q || retiming);
  assign absorb  = !plan_commit && !retime;

  // Update the pending difference
  logic [63:0] addend;
  logic [63:0] pending_sum;
  logic [8:0]  retime_rest;
  logic [63:0] pending_next;

  assign addend       = plan_commit ? {{55{plan_negative[8]}}, plan_negative} : held;
  assign pending_sum  = pending + addend + 64'(hold);
  assign retime_rest  = pending[7:0] == 8'd0 ? 9'd0 : {1'b0, pending[7:0]} - 9'd255;
  assign pending_next = retime ? {{55{retime_rest[8]}}, retime_rest} : pending_sum;

  // Hold corrections that arrive while the pending difference is busy
  logic [63:0] held_base;

  assign held_base = absorb ? '0 : held;

  // Move the grid
  logic [55:0] retime_sum;
  logic        retime_carry;
  logic [63:0] grid_next;

  // Take whole slots at once and lengthen the slot by the rest, so that
  // slot cycle 248 follows 247 whatever the unlocked difference. A lock that
  // comes during the lengthening leaves it to finish.
  assign retime_carry = pending[7:0] != 8'd0;
  assign retime_sum   = grid_time[63:8] + pending[63:8] + 56'(retime_carry);

  always_comb begin
    if (jump) begin
      grid_next = {grid_time[63:8], TX_CYCLE};
    end else if (retime) begin
      grid_next = {retime_sum, retime_carry ? STEP_CYCLE : TX_CYCLE};
    end else if (hold) begin
      grid_next = grid_time;
    end else begin
      grid_next = grid_time + 64'd1;
    end
  end

  // Show slot cycle 0 during reset, so that the first cycle after it starts
  // a slot with its events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_time     <= '0;
      pending       <= '0;
      held          <= '0;
      plan_commit   <= 1'b0;
      plan_active   <= 1'b0;
      hold_count    <= '0;
      retiming      <= 1'b0;
      slot_start    <= 1'b1;
      slot_strobe_q <= 1'b1;
      tx_start      <= 1'b0;
    end else begin
      grid_time     <= grid_next;
      pending       <= pending_next;
      held          <= held_base + correction;
      plan_commit   <= plan_start;
      if (plan_commit) begin
        plan_active <= 1'b1;
      end else if (jump) begin
        plan_active <= 1'b0;
      end
      if (hold) begin
        hold_count <= hold_count + 8'd1;
      end else begin
        hold_count <= '0;
      end
      retiming      <= retime && retime_carry;
      slot_start    <= grid_next[7:0] == 8'd0;
      slot_strobe_q <= grid_next[7:0] == 8'd0;
      tx_start      <= grid_next[7:0] == TX_CYCLE;
    end
  end

  // Keep the planned step
  always_ff @(posedge clk) begin
    if (plan_start) begin
      plan_negative <= -{1'b0, step_size};
    end
    if (plan_commit) begin
      plan_cycle <= STEP_CYCLE + plan_negative[7:0];
    end
  end

endmodule
