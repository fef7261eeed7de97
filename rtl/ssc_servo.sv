// Phase servo

module ssc_servo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rec_valid,
  input  logic [63:0] rec_time,
  input  logic [63:0] rec_tod_sample,
  input  logic [4:0]  cfg_kp,
  input  logic [4:0]  cfg_ki,
  input  logic        cfg_i_enable,
  input  logic [7:0]  cfg_clamp,
  input  logic [7:0]  cfg_lock_enter,
  input  logic [7:0]  cfg_lock_exit,
  input  logic [3:0]  cfg_lock_count,
  input  logic [31:0] cfg_latency_comp,
  output logic        corr_valid,
  output logic [63:0] corr_value,
  output logic        locked,
  output logic        busy,
  output logic [31:0] last_error
);

  // Step the stage flags
  logic [4:1] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage      <= '0;
      corr_valid <= 1'b0;
    end else begin
      stage      <= {stage[3:1], rec_valid};
      corr_valid <= stage[4];
    end
  end

  assign busy = |stage || corr_valid;

  // Form the phase error
  logic [63:0] comp_wide;
  logic [63:0] error_full;

  assign comp_wide = {{32{cfg_latency_comp[31]}}, cfg_latency_comp};

  // Hold the error to the last stage for the unlocked correction. Records
  // arrive a whole handshake apart, far more than five cycles, so none
  // overwrites it early.
  always_ff @(posedge clk) begin
    if (rec_valid) begin
      error_full <= rec_time + comp_wide - rec_tod_sample;
    end
  end

  // Saturate and compare with the thresholds
  logic        high_zero;
  logic        high_ones;
  logic        fits_word;
  logic [31:0] error_sat;
  logic        within_enter;
  logic        within_exit;
  logic        error_small;
  logic        error_large;
  logic        error_zero;

  assign high_zero    = error_full[63:8] == '0;
  assign high_ones    = &error_full[63:8];
  assign fits_word    = error_full[63:31] == '0 || &error_full[63:31];
  assign error_sat    = fits_word ? error_full[31:0] : {error_full[63], {31{!error_full[63]}}};
  assign within_enter = (high_zero && error_full[7:0] <= cfg_lock_enter) || (high_ones && error_full[7:0] > ~cfg_lock_enter);
  assign within_exit  = (high_zero && error_full[7:0] <= cfg_lock_exit) || (high_ones && error_full[7:0] > ~cfg_lock_exit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_error <= '0;
    end else if (stage[1]) begin
      last_error <= error_sat;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      error_small <= within_enter;
      error_large <= !within_exit;
      error_zero  <= high_zero && error_full[7:0] == 8'd0;
    end
  end

  // Update the lock state and integral
  logic        first_beacon;
  logic [3:0]  run;
  logic        small_counted;
  logic [4:0]  run_after;
  logic        lock_next;
  logic [32:0] integral_sum;
  logic [31:0] integral_sat;
  logic [31:0] integral;
  logic        pi_active;
  logic [31:0] prop_term;

  // Count the first beacon after reset as large unless its error is zero
  assign small_counted = first_beacon ? error_zero : error_small;
  assign run_after     = {1'b0, run} + 5'd1;
  assign lock_next     = locked ? !error_large : small_counted && run_after >= {1'b0, cfg_lock_count};
  assign integral_sum  = {integral[31], integral} + {last_error[31], last_error};
  assign integral_sat  = integral_sum[32] == integral_sum[31] ? integral_sum[31:0] : {integral_sum[32], {31{!integral_sum[32]}}};

  // Apply the PI terms only to a beacon that finds and leaves the block
  // locked, so that the beacons that lock and unlock it set the time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beacon <= 1'b1;
      locked       <= 1'b0;
      pi_active    <= 1'b0;
      run          <= '0;
      integral     <= '0;
    end else if (stage[2]) begin
      first_beacon <= 1'b0;
      locked       <= lock_next;
      pi_active    <= locked && lock_next;
      if (lock_next || !small_counted) begin
        run <= '0;
      end else if (run != 4'hF) begin
        run <= run_after[3:0];
      end
      if (locked && lock_next) begin
        integral <= integral_sat;
      end else begin
        integral <= '0;
      end
    end
  end

  // Shift the proportional term
  always_ff @(posedge clk) begin
    if (stage[2]) begin
      prop_term <= $signed(last_error) >>> cfg_kp;
    end
  end

  // Sum the proportional and shifted integral terms
  logic [31:0] integ_shifted;
  logic [31:0] integ_term;
  logic [32:0] term_sum;

  assign integ_shifted = $signed(integral) >>> cfg_ki;
  assign integ_term    = cfg_i_enable ? integ_shifted : '0;

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      term_sum <= {prop_term[31], prop_term} + {integ_term[31], integ_term};
    end
  end

  // Clamp, or pass the whole error while unlocked
  logic        above_clamp;
  logic        below_clamp;
  logic [63:0] clamped;

  assign above_clamp = !term_sum[32] && (term_sum[31:8] != '0 || term_sum[7:0] > cfg_clamp);
  assign below_clamp = term_sum[32] && (!(&term_sum[31:8]) || term_sum[7:0] <= ~cfg_clamp);

  always_comb begin
    if (above_clamp) begin
      clamped = {56'd0, cfg_clamp};
    end else if (below_clamp) begin
      clamped = -{56'd0, cfg_clamp};
    end else begin
      clamped = {{31{term_sum[32]}}, term_sum};
    end
  end

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      if (pi_active) begin
        corr_value <= clamped;
      end else begin
        corr_value <= error_full;
      end
    end
  end

endmodule
