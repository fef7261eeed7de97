// Register file

// verilator lint_off UNUSEDSIGNAL
module ssc_regfile #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req_async,
  input  logic             write_async,
  input  logic [15:0]      addr_async,
  input  logic [31:0]      wdata_async,
  output logic             ack,
  output logic [31:0]      rdata,
  output logic             err,
  output logic [9:0]       cfg_own_peer,
  output logic [7:0]       cfg_guard,
  output logic [7:0]       cfg_lock_idle,
  output logic [3:0]       cfg_preamble,
  output logic [7:0]       cfg_payload_max,
  output logic [4:0]       cfg_kp,
  output logic [4:0]       cfg_ki,
  output logic             cfg_i_enable,
  output logic [7:0]       cfg_clamp,
  output logic [7:0]       cfg_lock_enter,
  output logic [7:0]       cfg_lock_exit,
  output logic [3:0]       cfg_lock_count,
  output logic [31:0]      cfg_latency_comp,
  input  logic             locked,
  input  logic             tables_ready,
  input  logic [LANES-1:0] gate_lane_en,
  input  logic [31:0]      servo_error,
  input  logic             bcn_bad_event,
  input  logic             bcn_overrun_event,
  input  logic [LANES-1:0] lane_gated,
  input  logic [LANES-1:0] sd_rx_valid,
  input  logic [LANES-1:0] tx_abort_event,
  input  logic [LANES-1:0] tx_clamp_event,
  input  logic [LANES-1:0] tx_overlength_event,
  input  logic [LANES-1:0] tx_sent_event,
  input  logic [LANES-1:0] rx_crc_event,
  input  logic [LANES-1:0] rx_drop_event,
  input  logic [LANES-1:0] rx_clamp_event,
  input  logic [LANES-1:0] rx_misaddressed_event,
  output logic             cal_we,
  output logic [1:0]       cal_lane,
  output logic [5:0]       cal_slot,
  output logic [1:0]       cal_wdata,
  input  logic [1:0]       cal_rdata,
  output logic             tbl_req,
  output logic             tbl_write,
  output logic             tbl_latency,
  output logic [9:0]       tbl_peer,
  output logic [31:0]      tbl_wdata,
  input  logic             tbl_done,
  input  logic [31:0]      tbl_rdata
);
// verilator lint_on UNUSEDSIGNAL

  import ssc_pkg::*;

  // Synchronize the request
  logic req;

  ssc_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_async),
    .q     (req)
  );

  // Access states
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_RESPOND,
    ACCESS_TABLE,
    ACCESS_TABLE_DROPPED,
    ACCESS_ACK,
    ACCESS_RESET_CHECK
  } access_state_t;

  access_state_t state;

  // Wait for the synchronizer to show the request after reset
  logic [1:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Refuse a request that is already high when the reset ends. The bridge
  // started it during the reset and fails it, so it must not take effect.
  logic stale_request;

  assign stale_request = (state == ACCESS_RESET_CHECK) && settle[1] && req;

  // Capture the access, which the bridge holds while the request is high
  logic        write_q;
  logic [15:2] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge clk) begin
    if ((state == ACCESS_IDLE) && req) begin
      write_q <= write_async;
      addr_q  <= addr_async[15:2];
      wdata_q <= wdata_async;
    end
  end

  // Decode the address
  logic low_hit;
  logic lane_hit;
  logic calendar_hit;
  logic table_hit;
  logic mapped;

  assign low_hit      = (addr_q[15:6] == 10'h000) && (addr_q[5:2] <= 4'd8);
  assign lane_hit     = (addr_q[15:6] == ADDR_LANE_BASE[15:6]) && (32'(addr_q[5:4]) < LANES);
  assign calendar_hit = (addr_q[15:10] == ADDR_CALENDAR_BASE[15:10]) && (32'(addr_q[9:8]) < LANES);
  assign table_hit    = (addr_q[15:13] == ADDR_TABLE_BASE[15:13]);
  assign mapped       = low_hit || lane_hit || calendar_hit || table_hit;

  // Configuration registers
  logic write_config;

  assign write_config = (state == ACCESS_RESPOND) && write_q && low_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_own_peer     <= '0;
      cfg_guard        <= DEFAULT_GUARD;
      cfg_lock_idle    <= DEFAULT_LOCK_IDLE;
      cfg_preamble     <= DEFAULT_PREAMBLE;
      cfg_payload_max  <= DEFAULT_PAYLOAD_MAX;
      cfg_kp           <= DEFAULT_KP;
      cfg_ki           <= DEFAULT_KI;
      cfg_i_enable     <= 1'b1;
      cfg_clamp        <= DEFAULT_CLAMP;
      cfg_lock_enter   <= DEFAULT_LOCK_ENTER;
      cfg_lock_exit    <= DEFAULT_LOCK_EXIT;
      cfg_lock_count   <= DEFAULT_LOCK_COUNT;
      cfg_latency_comp <= '0;
    end else if (write_config) begin
      case ({addr_q[5:2], 2'b00})
        ADDR_CONTROL[5:0]: begin
          cfg_own_peer <= wdata_q[9:0];
        end
        ADDR_FRAME[5:0]: begin
          cfg_guard       <= wdata_q[7:0];
          cfg_lock_idle   <= wdata_q[15:8];
          cfg_preamble    <= wdata_q[19:16];
          cfg_payload_max <= wdata_q[31:24];
        end
        ADDR_SERVO[5:0]: begin
          cfg_kp       <= wdata_q[4:0];
          cfg_ki       <= wdata_q[12:8];
          cfg_i_enable <= wdata_q[15];
          cfg_clamp    <= wdata_q[23:16];
        end
        ADDR_LOCK[5:0]: begin
          cfg_lock_enter <= wdata_q[7:0];
          cfg_lock_exit  <= wdata_q[15:8];
          cfg_lock_count <= wdata_q[19:16];
        end
        ADDR_LATENCY_COMP[5:0]: begin
          cfg_latency_comp <= wdata_q;
        end
        default: begin
        end
      endcase
    end
  end

  // Beacon counters
  logic [15:0] bcn_bad_count;
  logic [15:0] bcn_overrun_count;

  ssc_regfile_counter #(.WIDTH(16)) u_bcn_bad (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (bcn_bad_event),
    .count     (bcn_bad_count)
  );

  ssc_regfile_counter #(.WIDTH(16)) u_bcn_overrun (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (bcn_overrun_event),
    .count     (bcn_overrun_count)
  );

  // Lane counters
  logic [31:0] lane_word [LANES][4];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [15:0] crc_errors;
    logic [15:0] dropped;
    logic [15:0] gated_words;
    logic [7:0]  rx_skew_clamps;
    logic [7:0]  misaddressed;
    logic [15:0] aborts;
    logic [15:0] tx_skew_clamps;
    logic [15:0] sent;
    logic [15:0] overlength;

    // Sample words offered to a closed lane at the port
    logic gated_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gated_word <= 1'b0;
      end else begin
        gated_word <= sd_rx_valid[i] & lane_gated[i];
      end
    end

    ssc_regfile_counter #(.WIDTH(16)) u_crc_errors (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (rx_crc_event[i]),
      .count     (crc_errors)
    );

    ssc_regfile_counter #(.WIDTH(16)) u_dropped (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (rx_drop_event[i]),
      .count     (dropped)
    );

    ssc_regfile_counter #(.WIDTH(16)) u_gated_words (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (gated_word),
      .count     (gated_words)
    );

    ssc_regfile_counter #(.WIDTH(8)) u_rx_skew_clamps (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (rx_clamp_event[i]),
      .count     (rx_skew_clamps)
    );

    ssc_regfile_counter #(.WIDTH(8)) u_misaddressed (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (rx_misaddressed_event[i]),
      .count     (misaddressed)
    );

    ssc_regfile_counter #(.WIDTH(16)) u_aborts (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (tx_abort_event[i]),
      .count     (aborts)
    );

    ssc_regfile_counter #(.WIDTH(16)) u_tx_skew_clamps (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (tx_clamp_event[i]),
      .count     (tx_skew_clamps)
    );

    ssc_regfile_counter #(.WIDTH(16)) u_sent (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (tx_sent_event[i]),
      .count     (sent)
    );

    ssc_regfile_counter #(.WIDTH(16)) u_overlength (
      .clk       (clk),
      .rst_n     (rst_n),
      .increment (tx_overlength_event[i]),
      .count     (overlength)
    );

    assign lane_word[i][0] = {dropped, crc_errors};
    assign lane_word[i][1] = {misaddressed, rx_skew_clamps, gated_words};
    assign lane_word[i][2] = {tx_skew_clamps, aborts};
    assign lane_word[i][3] = {overlength, sent};
  end

  // Select the read value
  logic [31:0] read_value;
  logic [3:0]  gate_open;

  assign gate_open = 4'(gate_lane_en);

  always_comb begin
    read_value = '0;
    if (low_hit) begin
      case ({addr_q[5:2], 2'b00})
        ADDR_ID[5:0]: begin
          read_value = {ID_UPPER, 8'(LANES), ID_VERSION};
        end
        ADDR_CONTROL[5:0]: begin
          read_value = {22'd0, cfg_own_peer};
        end
        ADDR_FRAME[5:0]: begin
          read_value = {cfg_payload_max, 4'd0, cfg_preamble, cfg_lock_idle, cfg_guard};
        end
        ADDR_SERVO[5:0]: begin
          read_value = {8'd0, cfg_clamp, cfg_i_enable, 2'd0, cfg_ki, 3'd0, cfg_kp};
        end
        ADDR_LOCK[5:0]: begin
          read_value = {12'd0, cfg_lock_count, cfg_lock_exit, cfg_lock_enter};
        end
        ADDR_LATENCY_COMP[5:0]: begin
          read_value = cfg_latency_comp;
        end
        ADDR_STATUS[5:0]: begin
          read_value = {20'd0, gate_open, 6'd0, tables_ready, locked};
        end
        ADDR_BEACON_ERRORS[5:0]: begin
          read_value = {bcn_overrun_count, bcn_bad_count};
        end
        ADDR_SERVO_ERROR[5:0]: begin
          read_value = servo_error;
        end
        default: begin
        end
      endcase
    end
    for (int i = 0; i < LANES; i++) begin
      if (lane_hit && (addr_q[5:4] == 2'(i))) begin
        read_value = lane_word[i][addr_q[3:2]];
      end
    end
    if (calendar_hit) begin
      read_value = {30'd0, cal_rdata};
    end
  end

  // Drive the calendars from the held access
  assign cal_we    = (state == ACCESS_RESPOND) && write_q && calendar_hit;
  assign cal_lane  = addr_q[9:8];
  assign cal_slot  = addr_q[7:2];
  assign cal_wdata = wdata_q[1:0];

  // Drive the tables from the held access
  assign tbl_write   = write_q;
  assign tbl_latency = addr_q[2];
  assign tbl_peer    = addr_q[12:3];
  assign tbl_wdata   = wdata_q;

  // Answer the bridge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= ACCESS_RESET_CHECK;
      ack     <= 1'b0;
      tbl_req <= 1'b0;
    end else begin
      case (state)
        ACCESS_RESET_CHECK: begin
          if (stale_request) begin
            ack   <= 1'b1;
            state <= ACCESS_ACK;
          end else if (settle[1]) begin
            state <= ACCESS_IDLE;
          end
        end
        ACCESS_IDLE: begin
          if (req) begin
            state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (table_hit) begin
            tbl_req <= 1'b1;
            state   <= ACCESS_TABLE;
          end else begin
            state <= ACCESS_RESPOND;
          end
        end
        ACCESS_RESPOND: begin
          ack   <= 1'b1;
          state <= ACCESS_ACK;
        end
        ACCESS_TABLE: begin
          if (tbl_done) begin
            tbl_req <= 1'b0;
            if (req) begin
              ack   <= 1'b1;
              state <= ACCESS_ACK;
            end else begin
              state <= ACCESS_IDLE;
            end
          end else if (!req) begin
            state <= ACCESS_TABLE_DROPPED;
          end
        end
        ACCESS_TABLE_DROPPED: begin
          if (tbl_done) begin
            tbl_req <= 1'b0;
            state   <= ACCESS_IDLE;
          end
        end
        default: begin
          if (!req) begin
            ack   <= 1'b0;
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the answer while the acknowledge is high
  always_ff @(posedge clk) begin
    if (stale_request) begin
      rdata <= '0;
      err   <= 1'b1;
    end else if (state == ACCESS_RESPOND) begin
      rdata <= read_value;
      err   <= !mapped;
    end else if ((state == ACCESS_TABLE) && tbl_done) begin
      rdata <= tbl_rdata;
      err   <= 1'b0;
    end
  end

endmodule
