// APB bridge

// verilator lint_off UNUSEDSIGNAL
module ssc_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata_q,
  output logic        apb_pready_q,
  output logic        apb_pslverr_q,
  input  logic        core_rst_n_async,
  output logic        req,
  output logic        write,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack_async,
  input  logic [31:0] rdata_async,
  input  logic        err_async
);
// verilator lint_on UNUSEDSIGNAL

  // Synchronize the core's reset and acknowledge
  logic core_running;
  logic ack;

  ssc_sync u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n_async),
    .q     (core_running)
  );

  ssc_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_async),
    .q     (ack)
  );

  // Access states
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_FIRST,
    ACCESS_WAIT,
    ACCESS_RELEASE
  } access_state_t;

  access_state_t state;
  logic          finish;
  logic          core_down;

  // Ignore the core's reset view in the first waiting cycle, where it can
  // still show a reset that has just ended
  assign core_down = (state == ACCESS_WAIT) && !core_running;
  assign finish = core_down || ((state == ACCESS_WAIT) && ack);

  // Take an access on the select alone, so that one whose setup phase fell in
  // a release or a reset is still served
  always_ff @(posedge clk) begin
    if ((state == ACCESS_IDLE) && apb_psel) begin
      write <= apb_pwrite;
      addr  <= apb_paddr;
      wdata <= apb_pwdata;
    end
  end

  // Run the four-phase handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= ACCESS_IDLE;
      req           <= 1'b0;
      apb_pready_q  <= 1'b0;
      apb_pslverr_q <= 1'b0;
    end else begin
      apb_pready_q  <= finish;
      apb_pslverr_q <= core_down || (finish && err_async);
      case (state)
        ACCESS_IDLE: begin
          if (apb_psel) begin
            req   <= 1'b1;
            state <= ACCESS_FIRST;
          end
        end
        ACCESS_FIRST: begin
          state <= ACCESS_WAIT;
        end
        ACCESS_WAIT: begin
          if (finish) begin
            req   <= 1'b0;
            state <= ACCESS_RELEASE;
          end
        end
        default: begin
          if (!ack) begin
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Return the read data, zero if the core is in reset
  always_ff @(posedge clk) begin
    if (core_down) begin
      apb_prdata_q <= '0;
    end else if (finish) begin
      apb_prdata_q <= rdata_async;
    end
  end

endmodule
