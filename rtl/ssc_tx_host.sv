// TX host port

module ssc_tx_host (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [63:0]     host_tx_data,
  input  logic [9:0]      host_tx_peer,
  input  logic            host_tx_last,
  input  logic            host_tx_valid,
  output logic            host_tx_ready_q,
  input  logic            stop,
  input  logic [7:0]      cfg_payload_max,
  input  logic [1:0]      buffer_free,
  output logic            write_valid_q,
  output logic            write_claim_q,
  output logic            write_close_q,
  output logic            write_buffer_q,
  output logic [7:0]      write_addr_q,
  output logic [63:0]     write_data_q,
  output logic [1:0][9:0] peer_q,
  output logic [1:0][7:0] last_addr_q,
  output logic            overlength_event
);

  logic       open_q;
  logic [7:0] count_q;
  logic [7:0] count_max_q;
  logic       fill_buffer_q;
  logic [9:0] write_peer_q;
  logic       accept;
  logic       at_max;
  logic       closing;
  logic       claim;
  logic       close;
  logic [1:0] free_now;
  logic       ready_next;

  // Keep the last index of a burst close by
  always_ff @(posedge clk) begin
    count_max_q <= cfg_payload_max - 8'd1;
  end

  // Classify the word on the port
  assign accept  = host_tx_valid & host_tx_ready_q;
  assign at_max  = count_q == count_max_q;
  assign closing = host_tx_last | at_max;
  assign claim   = accept & ~open_q;
  assign close   = accept & closing;

  // Count a buffer claimed by the word in the write register as taken
  assign free_now[0] = buffer_free[0] & ~(write_claim_q & ~write_buffer_q);
  assign free_now[1] = buffer_free[1] & ~(write_claim_q & write_buffer_q);

  // Keep ready only where the next word has a place
  always_comb begin
    if (accept) begin
      ready_next = ~closing | free_now[~fill_buffer_q];
    end else begin
      ready_next = open_q | free_now[fill_buffer_q];
    end
  end

  // Count words and close bursts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_tx_ready_q  <= 1'b0;
      open_q           <= 1'b0;
      count_q          <= 8'd0;
      fill_buffer_q    <= 1'b0;
      write_valid_q    <= 1'b0;
      write_claim_q    <= 1'b0;
      write_close_q    <= 1'b0;
      overlength_event <= 1'b0;
    end else begin
      host_tx_ready_q  <= ready_next & ~stop;
      write_valid_q    <= accept;
      write_claim_q    <= claim;
      write_close_q    <= close;
      overlength_event <= accept & at_max & ~host_tx_last;
      if (accept) begin
        open_q  <= ~closing;
        count_q <= closing ? 8'd0 : count_q + 8'd1;
      end
      if (close) begin
        fill_buffer_q <= ~fill_buffer_q;
      end
    end
  end

  // Register the word for the buffer
  always_ff @(posedge clk) begin
    write_buffer_q <= fill_buffer_q;
    write_addr_q   <= count_q;
    write_data_q   <= host_tx_data;
    write_peer_q   <= host_tx_peer;
  end

  // Store each burst's destination and length
  always_ff @(posedge clk) begin
    if (write_claim_q) begin
      peer_q[write_buffer_q] <= write_peer_q;
    end
    if (write_close_q) begin
      last_addr_q[write_buffer_q] <= write_addr_q;
    end
  end

endmodule
