// Two-state sequential cell functions

// Rising-edge flop
module two_state_dff (
  output reg q,
  input      v,
  input      clk,
  input      d,
  input      xcr
);

  always @(posedge clk) q <= d;

endmodule

// Rising-edge flop with asynchronous set and reset, reset first
module two_state_dff_sr_0 (
  output q,
  input  v,
  input  clk,
  input  d,
  input  s,
  input  r,
  input  xcr
);

  reg state;

  always @(posedge clk or posedge s or posedge r) begin
    if (r) state <= 1'b0;
    else if (s) state <= 1'b1;
    else state <= d;
  end

  // Drive the output from set and reset by level, because a set or reset
  // that is already asserted at time 0 gives no edge
  assign q = r ? 1'b0 : s ? 1'b1 : state;

endmodule

// Latch, open while clk is high
module two_state_latch (
  output reg q,
  input      v,
  input      clk,
  input      d
);

  always @(clk or d) begin
    if (clk) q <= d;
  end

endmodule
