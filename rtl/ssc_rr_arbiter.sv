// Round-robin arbiter

module ssc_rr_arbiter #(
  parameter int REQUESTERS = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  // Requesters at or above the one after the last grant go first
  logic [REQUESTERS-1:0] priority_mask;
  logic [REQUESTERS-1:0] masked_request;
  logic [REQUESTERS-1:0] masked_below;
  logic [REQUESTERS-1:0] request_below;
  logic [REQUESTERS-1:0] masked_grant;
  logic [REQUESTERS-1:0] plain_grant;
  logic [REQUESTERS-1:0] grant_below;

  assign masked_request = request & priority_mask;

  // Find the first request of each set
  assign masked_below[0]  = 1'b0;
  assign request_below[0] = 1'b0;

  for (genvar i = 1; i < REQUESTERS; i++) begin : g_below
    assign masked_below[i]  = |masked_request[i-1:0];
    assign request_below[i] = |request[i-1:0];
  end

  assign masked_grant = masked_request & ~masked_below;
  assign plain_grant  = request & ~request_below;
  assign grant = (|masked_request) ? masked_grant : plain_grant;

  // Mark every requester above the granted one
  assign grant_below[0] = 1'b0;

  for (genvar i = 1; i < REQUESTERS; i++) begin : g_above
    assign grant_below[i] = |grant[i-1:0];
  end

  // Move the priority past each grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (|request) begin
      priority_mask <= grant_below;
    end
  end

endmodule
