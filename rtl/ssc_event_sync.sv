// Toggle event synchronizer

module ssc_event_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle_async,
  output logic event_pulse
);

  logic toggle_sync;

  ssc_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle_async),
    .q     (toggle_sync)
  );

  // Delay the toggle one stage more than a reset mask synchronized beside
  // it, so that a toggle cleared by that reset never arrives first
  logic       toggle_late;
  logic       toggle_seen;
  logic [1:0] settle;
  logic       primed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_late <= 1'b0;
      toggle_seen <= 1'b0;
      settle      <= 2'd0;
      primed      <= 1'b0;
    end else begin
      toggle_late <= toggle_sync;
      toggle_seen <= toggle_late;
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      primed <= settle == 2'd3;
    end
  end

  // Learn the toggle's level after a reset without a pulse
  assign event_pulse = primed && (toggle_late ^ toggle_seen);

endmodule
