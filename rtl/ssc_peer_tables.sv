// Peer tables

module ssc_peer_tables #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES-1:0]    tx_req,
  input  logic [10*LANES-1:0] tx_peer,
  output logic [LANES-1:0]    tx_valid,
  output logic [32*LANES-1:0] tx_phase,
  input  logic [LANES-1:0]    rx_req,
  input  logic [10*LANES-1:0] rx_peer,
  input  logic [32*LANES-1:0] rx_phase,
  input  logic [32*LANES-1:0] rx_latency,
  output logic [LANES-1:0]    rx_done,
  input  logic                apb_req,
  input  logic                apb_write,
  input  logic                apb_latency,
  input  logic [9:0]          apb_peer,
  input  logic [31:0]         apb_wdata,
  output logic                apb_done,
  output logic [31:0]         apb_rdata,
  output logic                ready,
  output logic                clearing
);

  // Requester order: TX lanes, RX lanes, APB
  localparam int REQUESTERS = 2*LANES + 1;
  localparam int APB = 2*LANES;

  logic [REQUESTERS-1:0] request;
  logic [10*REQUESTERS-1:0] request_peer;

  assign request = {apb_req, rx_req, tx_req};
  assign request_peer = {apb_peer, rx_peer, tx_peer};

  // Clear every entry after reset
  logic [7:0] clear_address;
  logic       clear_active;
  logic       ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_address <= '0;
      clear_active  <= 1'b1;
      ready_q       <= 1'b0;
    end else if (clear_active) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        clear_active <= 1'b0;
        ready_q      <= 1'b1;
      end
    end
  end

  assign ready = ready_q;
  assign clearing = clear_active;

  // Banks
  logic [REQUESTERS-1:0] done_by_bank [4];
  logic [31:0]           phase_read [4];
  logic [31:0]           latency_read [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [REQUESTERS-1:0] bank_request;
    logic [REQUESTERS-1:0] grant;
    logic [REQUESTERS-1:0] owner_issue;
    logic [REQUESTERS-1:0] owner_access;
    logic [REQUESTERS-1:0] owner_done;

    // Take each requester aimed at this bank that has nothing in flight
    for (genvar r = 0; r < REQUESTERS; r++) begin : g_request
      assign bank_request[r] = request[r]
                             & (request_peer[10*r+8 +: 2] == 2'(b))
                             & ~owner_issue[r]
                             & ~owner_access[r]
                             & ~owner_done[r]
                             & ready_q;
    end

    ssc_rr_arbiter #(.REQUESTERS(REQUESTERS)) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (bank_request),
      .grant   (grant)
    );

    // Select the granted address and data
    logic [7:0]  address_next;
    logic [31:0] phase_data_next;
    logic [31:0] latency_data_next;
    logic        phase_enable_next;
    logic        latency_enable_next;
    logic        write_next;

    always_comb begin
      address_next      = '0;
      phase_data_next   = '0;
      latency_data_next = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        address_next = address_next | ({8{grant[r]}} & request_peer[10*r +: 8]);
      end
      for (int i = 0; i < LANES; i++) begin
        phase_data_next   = phase_data_next | ({32{grant[LANES+i]}} & rx_phase[32*i +: 32]);
        latency_data_next = latency_data_next | ({32{grant[LANES+i]}} & rx_latency[32*i +: 32]);
      end
      phase_data_next   = phase_data_next | ({32{grant[APB]}} & apb_wdata);
      latency_data_next = latency_data_next | ({32{grant[APB]}} & apb_wdata);
    end

    assign phase_enable_next   = (|grant[APB-1:0]) | (grant[APB] & ~apb_latency);
    assign latency_enable_next = (|grant[APB-1:LANES]) | (grant[APB] & apb_latency);
    assign write_next          = (|grant[APB-1:LANES]) | (grant[APB] & apb_write);

    // Register the macro inputs
    logic        phase_ce;
    logic        latency_ce;
    logic        write_enable;
    logic [7:0]  address;
    logic [31:0] phase_wdata;
    logic [31:0] latency_wdata;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase_ce   <= 1'b0;
        latency_ce <= 1'b0;
      end else begin
        phase_ce   <= clear_active | phase_enable_next;
        latency_ce <= clear_active | latency_enable_next;
      end
    end

    always_ff @(posedge clk) begin
      if (clear_active) begin
        write_enable  <= 1'b1;
        address       <= clear_address;
        phase_wdata   <= '0;
        latency_wdata <= '0;
      end else begin
        write_enable  <= write_next;
        address       <= address_next;
        phase_wdata   <= phase_data_next;
        latency_wdata <= latency_data_next;
      end
    end

    // Follow each granted requester to its completion
    logic phase_read_pending;
    logic latency_read_pending;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owner_issue          <= '0;
        owner_access         <= '0;
        owner_done           <= '0;
        phase_read_pending   <= 1'b0;
        latency_read_pending <= 1'b0;
      end else begin
        owner_issue          <= grant;
        owner_access         <= owner_issue;
        owner_done           <= owner_access;
        phase_read_pending   <= phase_ce & ~write_enable;
        latency_read_pending <= latency_ce & ~write_enable;
      end
    end

    // Macros
    logic [31:0] phase_rdata;
    logic [31:0] latency_rdata;

    ssc_sram_256x32 u_phase (
      .clk   (clk),
      .ce    (phase_ce),
      .we    (write_enable),
      .addr  (address),
      .wdata (phase_wdata),
      .rdata (phase_rdata)
    );

    ssc_sram_256x32 u_latency (
      .clk   (clk),
      .ce    (latency_ce),
      .we    (write_enable),
      .addr  (address),
      .wdata (latency_wdata),
      .rdata (latency_rdata)
    );

    // Register the read data beside the macros
    logic [31:0] phase_rdata_q;
    logic [31:0] latency_rdata_q;

    always_ff @(posedge clk) begin
      if (phase_read_pending) begin
        phase_rdata_q <= phase_rdata;
      end
      if (latency_read_pending) begin
        latency_rdata_q <= latency_rdata;
      end
    end

    assign done_by_bank[b] = owner_done;
    assign phase_read[b]   = phase_rdata_q;
    assign latency_read[b] = latency_rdata_q;
  end

  // Return completions and read data
  logic [REQUESTERS-1:0] done;

  assign done = done_by_bank[0] | done_by_bank[1] | done_by_bank[2] | done_by_bank[3];

  assign tx_valid = done[LANES-1:0];
  assign rx_done  = done[APB-1:LANES];
  assign apb_done = done[APB];

  for (genvar i = 0; i < LANES; i++) begin : g_tx_phase
    assign tx_phase[32*i +: 32] = phase_read[tx_peer[10*i+8 +: 2]];
  end

  assign apb_rdata = apb_latency ? latency_read[apb_peer[9:8]] : phase_read[apb_peer[9:8]];

endmodule
