// Toggle event synchronizer

module ssc_event_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle_async,
  output logic event_pulse
);

  logic toggle_sync;
  logic toggle_seen;

  ssc_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle_async),
    .q     (toggle_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign event_pulse = toggle_sync ^ toggle_seen;

endmodule
