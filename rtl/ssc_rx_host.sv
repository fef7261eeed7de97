// RX host stream

module ssc_rx_host (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,
  input  logic        burst_ready,
  input  logic        burst_buffer,
  input  logic [7:0]  burst_last,
  input  logic [9:0]  burst_source,
  output logic        read_issue,
  output logic [7:0]  read_address_q,
  output logic        read_last,
  input  logic [63:0] buffer0_rdata,
  input  logic [63:0] buffer1_rdata,
  output logic [63:0] host_rx_data_q,
  output logic [9:0]  host_rx_peer_q,
  output logic        host_rx_last_q,
  output logic        host_rx_valid_q,
  input  logic        host_rx_ready,
  output logic        words_pending
);

  // A read takes four cycles to reach the output register and one more to
  // free its credit, so five credits keep one word a cycle flowing, and the
  // output register plus four skid entries hold them all when the host stalls.
  localparam int CREDITS = 5;
  localparam int DEPTH   = 4;

  logic       take;
  logic [2:0] credits_used_q;

  assign take       = host_rx_valid_q & host_rx_ready;
  assign read_issue = burst_ready & !stop & (credits_used_q < 3'(CREDITS));
  assign read_last  = read_address_q == burst_last;

  // Count words read and not yet taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_used_q <= 3'd0;
    end else if (take) begin
      credits_used_q <= credits_used_q + 3'(read_issue) - 3'd1;
    end else begin
      credits_used_q <= credits_used_q + 3'(read_issue);
    end
  end

  // Step through the burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address_q <= 8'd0;
    end else if (read_issue) begin
      read_address_q <= read_last ? 8'd0 : read_address_q + 8'd1;
    end
  end

  // Tag each read through the macro
  logic [2:0] tag_valid_q;
  logic [2:0] tag_buffer_q;
  logic [2:0] tag_last_q;
  logic [9:0] tag_source_q [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q <= 3'b000;
    end else begin
      tag_valid_q <= {tag_valid_q[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_buffer_q    <= {tag_buffer_q[1:0], burst_buffer};
    tag_last_q      <= {tag_last_q[1:0], read_last};
    tag_source_q[0] <= burst_source;
    tag_source_q[1] <= tag_source_q[0];
    tag_source_q[2] <= tag_source_q[1];
  end

  // Register read data next to the macros
  logic [63:0] read_data0_q;
  logic [63:0] read_data1_q;

  always_ff @(posedge clk) begin
    read_data0_q <= buffer0_rdata;
    read_data1_q <= buffer1_rdata;
  end

  logic        arrive;
  logic [63:0] arrive_data;
  logic        arrive_last;
  logic [9:0]  arrive_source;

  assign arrive        = tag_valid_q[2];
  assign arrive_data   = tag_buffer_q[2] ? read_data1_q : read_data0_q;
  assign arrive_last   = tag_last_q[2];
  assign arrive_source = tag_source_q[2];

  // Write a skid entry on every arrival so that ready only moves pointers
  logic [63:0]      skid_data_q [DEPTH];
  logic [9:0]       skid_source_q [DEPTH];
  logic [DEPTH-1:0] skid_last_q;
  logic [1:0]       write_pointer_q;
  logic [1:0]       read_pointer_q;
  logic [2:0]       skid_count_q;
  logic             skid_empty;
  logic             output_load;

  assign skid_empty  = skid_count_q == 3'd0;
  assign output_load = !host_rx_valid_q | host_rx_ready;

  always_ff @(posedge clk) begin
    if (arrive) begin
      skid_data_q[write_pointer_q]   <= arrive_data;
      skid_source_q[write_pointer_q] <= arrive_source;
      skid_last_q[write_pointer_q]   <= arrive_last;
    end
  end

  // Prepare both outcomes so that ready only selects one
  logic [1:0] write_pointer_load;
  logic [1:0] write_pointer_hold;
  logic [1:0] read_pointer_load;
  logic [2:0] skid_count_load;
  logic [2:0] skid_count_hold;

  assign write_pointer_load = write_pointer_q + 2'(arrive & !skid_empty);
  assign write_pointer_hold = write_pointer_q + 2'(arrive);
  assign read_pointer_load  = read_pointer_q + 2'(!skid_empty);
  assign skid_count_load    = skid_count_q + 3'(arrive & !skid_empty) - 3'(!skid_empty);
  assign skid_count_hold    = skid_count_q + 3'(arrive);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q  <= 2'd0;
      skid_count_q    <= 3'd0;
    end else if (output_load) begin
      write_pointer_q <= write_pointer_load;
      read_pointer_q  <= read_pointer_load;
      skid_count_q    <= skid_count_load;
    end else begin
      write_pointer_q <= write_pointer_hold;
      skid_count_q    <= skid_count_hold;
    end
  end

  // Load the output register when it is empty or taken
  always_ff @(posedge clk) begin
    if (output_load) begin
      host_rx_data_q <= skid_empty ? arrive_data : skid_data_q[read_pointer_q];
      host_rx_peer_q <= skid_empty ? arrive_source : skid_source_q[read_pointer_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rx_valid_q <= 1'b0;
      host_rx_last_q  <= 1'b0;
    end else if (output_load) begin
      host_rx_valid_q <= !skid_empty | arrive;
      host_rx_last_q  <= skid_empty ? arrive & arrive_last : skid_last_q[read_pointer_q];
    end
  end

  assign words_pending = credits_used_q != 3'd0;

endmodule
