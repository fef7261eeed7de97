// Finfoot-SSC top

module finfoot_ssc #(
  parameter int LANES = 4,
  parameter int SCAN_CHAINS = 22
) (
  // Core clock and reset
  input  logic                     core_clk,
  input  logic                     core_rst_n,

  // Host TX streams
  input  logic [64*LANES-1:0]      host_tx_data,
  input  logic [10*LANES-1:0]      host_tx_peer,
  input  logic [LANES-1:0]         host_tx_last,
  input  logic [LANES-1:0]         host_tx_valid,
  output logic [LANES-1:0]         host_tx_ready,

  // Host RX streams
  output logic [64*LANES-1:0]      host_rx_data,
  output logic [10*LANES-1:0]      host_rx_peer,
  output logic [LANES-1:0]         host_rx_last,
  output logic [LANES-1:0]         host_rx_valid,
  input  logic [LANES-1:0]         host_rx_ready,

  // SerDes TX
  output logic [64*LANES-1:0]      sd_tx_data,
  output logic [LANES-1:0]         sd_tx_valid,
  input  logic [LANES-1:0]         sd_tx_ready,

  // SerDes RX
  input  logic [64*LANES-1:0]      sd_rx_data,
  input  logic [LANES-1:0]         sd_rx_valid,
  output logic [LANES-1:0]         sd_rx_ready,

  // Beacon
  input  logic                     bcn_clk,
  input  logic                     bcn_rst_n,
  input  logic [31:0]              bcn_data,
  input  logic                     bcn_valid,

  // Configuration
  input  logic                     apb_pclk,
  input  logic                     apb_presetn,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [15:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // Time of day
  output logic [63:0]              tod_time,
  output logic                     tod_slot_strobe,
  output logic                     tod_locked,

  // Test
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // Clock tree taps
  logic             clk_free;
  logic [LANES-1:0] clk_lane;
  logic             clk_tables;

  logic [LANES-1:0] gate_lane_en;
  logic             gate_tables_en;

  ssc_clock_buffer u_free_stage (
    .clk_in  (core_clk),
    .clk_out (clk_free)
  );

  ssc_clock_gate u_tables_gate (
    .clk_in      (core_clk),
    .enable      (gate_tables_en),
    .test_enable (test_mode),
    .clk_out     (clk_tables)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    ssc_clock_gate u_gate (
      .clk_in      (core_clk),
      .enable      (gate_lane_en[lane]),
      .test_enable (test_mode),
      .clk_out     (clk_lane[lane])
    );
  end

  // Reset synchronizers
  logic core_rst_sync_n;
  logic bcn_rst_sync_n;
  logic apb_rst_sync_n;

  ssc_reset_sync u_core_reset (
    .clk       (clk_free),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  ssc_reset_sync u_bcn_reset (
    .clk       (bcn_clk),
    .rst_in_n  (bcn_rst_n),
    .test_mode (test_mode),
    .rst_out_n (bcn_rst_sync_n)
  );

  ssc_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // Configuration from the register file
  logic [9:0]  cfg_own_peer;
  logic [7:0]  cfg_guard;
  logic [7:0]  cfg_lock_idle;
  logic [3:0]  cfg_preamble;
  logic [7:0]  cfg_payload_max;
  logic [4:0]  cfg_kp;
  logic [4:0]  cfg_ki;
  logic        cfg_i_enable;
  logic [7:0]  cfg_clamp;
  logic [7:0]  cfg_lock_enter;
  logic [7:0]  cfg_lock_exit;
  logic [3:0]  cfg_lock_count;
  logic [31:0] cfg_latency_comp;

  // Beacon crossing
  logic        bcn_rec_req;
  logic [63:0] bcn_rec_time;
  logic        bcn_rec_ack;
  logic        bcn_start_level;
  logic        bcn_bad_toggle;
  logic        bcn_overrun_toggle;

  logic        rec_valid;
  logic [63:0] rec_time;
  logic [63:0] rec_tod_sample;
  logic        bcn_in_progress;
  logic        bcn_bad_event;
  logic        bcn_overrun_event;

  // Time of day and servo
  logic        corr_valid;
  logic [63:0] corr_value;
  logic        servo_locked;
  logic        servo_busy;
  logic [31:0] servo_error;
  logic [63:0] tod_value;
  logic        tod_locked_q;

  logic [63:0] grid_time;
  logic        slot_start;
  logic        tx_start;

  // Gate control
  logic [LANES-1:0] cal_tx_next;
  logic [LANES-1:0] cal_rx_now;
  logic [LANES-1:0] lane_stop;
  logic [LANES-1:0] lane_idle;
  logic [LANES-1:0] lane_gated;
  logic [LANES-1:0] tx_pending;
  logic [LANES-1:0] tx_free;
  logic [LANES-1:0] rx_pending;
  logic [LANES-1:0] tx_idle;
  logic [LANES-1:0] rx_idle;

  logic        cal_we;
  logic [1:0]  cal_lane;
  logic [5:0]  cal_slot;
  logic [1:0]  cal_wdata;
  logic [1:0]  cal_rdata;

  // Peer tables
  logic [LANES-1:0]    tx_tbl_req;
  logic [10*LANES-1:0] tx_tbl_peer;
  logic [LANES-1:0]    tx_tbl_valid;
  logic [32*LANES-1:0] tx_tbl_phase;

  logic [LANES-1:0]    rx_tbl_req;
  logic [10*LANES-1:0] rx_tbl_peer;
  logic [32*LANES-1:0] rx_tbl_phase;
  logic [32*LANES-1:0] rx_tbl_latency;
  logic [LANES-1:0]    rx_tbl_done;

  logic        apb_tbl_req;
  logic        apb_tbl_write;
  logic        apb_tbl_latency;
  logic [9:0]  apb_tbl_peer;
  logic [31:0] apb_tbl_wdata;
  logic        apb_tbl_done;
  logic [31:0] apb_tbl_rdata;

  logic        tables_ready;
  logic        tables_clearing;

  // Lane events for the counters
  logic [LANES-1:0] tx_abort_event;
  logic [LANES-1:0] tx_clamp_event;
  logic [LANES-1:0] tx_overlength_event;
  logic [LANES-1:0] tx_sent_event;
  logic [LANES-1:0] rx_crc_event;
  logic [LANES-1:0] rx_drop_event;
  logic [LANES-1:0] rx_clamp_event;
  logic [LANES-1:0] rx_misaddressed_event;

  // APB crossing
  logic        apb_req;
  logic        apb_write;
  logic [15:0] apb_addr;
  logic [31:0] apb_wdata;
  logic        apb_ack;
  logic [31:0] apb_rdata;
  logic        apb_err;

  // Beacon receiver
  ssc_bcn_rx u_bcn_rx (
    .clk             (bcn_clk),
    .rst_n           (bcn_rst_sync_n),
    .bcn_data        (bcn_data),
    .bcn_valid       (bcn_valid),
    .rec_req         (bcn_rec_req),
    .rec_time        (bcn_rec_time),
    .rec_ack_async   (bcn_rec_ack),
    .start_level     (bcn_start_level),
    .bad_toggle      (bcn_bad_toggle),
    .overrun_toggle  (bcn_overrun_toggle)
  );

  ssc_bcn_cross u_bcn_cross (
    .clk                (clk_free),
    .rst_n              (core_rst_sync_n),
    .bcn_rst_n_async    (bcn_rst_sync_n),
    .rec_req_async      (bcn_rec_req),
    .rec_time_async     (bcn_rec_time),
    .rec_ack            (bcn_rec_ack),
    .start_level_async  (bcn_start_level),
    .bad_toggle_async   (bcn_bad_toggle),
    .overrun_toggle_async (bcn_overrun_toggle),
    .tod_value          (tod_value),
    .rec_valid          (rec_valid),
    .rec_time           (rec_time),
    .rec_tod_sample     (rec_tod_sample),
    .in_progress        (bcn_in_progress),
    .bad_event          (bcn_bad_event),
    .overrun_event      (bcn_overrun_event)
  );

  // Servo
  ssc_servo u_servo (
    .clk              (clk_tables),
    .rst_n            (core_rst_sync_n),
    .rec_valid        (rec_valid),
    .rec_time         (rec_time),
    .rec_tod_sample   (rec_tod_sample),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .cfg_i_enable     (cfg_i_enable),
    .cfg_clamp        (cfg_clamp),
    .cfg_lock_enter   (cfg_lock_enter),
    .cfg_lock_exit    (cfg_lock_exit),
    .cfg_lock_count   (cfg_lock_count),
    .cfg_latency_comp (cfg_latency_comp),
    .corr_valid       (corr_valid),
    .corr_value       (corr_value),
    .locked           (servo_locked),
    .busy             (servo_busy),
    .last_error       (servo_error)
  );

  // Time of day and slot sequencer
  ssc_tod u_tod (
    .clk             (clk_free),
    .rst_n           (core_rst_sync_n),
    .corr_valid      (corr_valid),
    .corr_value      (corr_value),
    .locked_in       (servo_locked),
    .cfg_clamp       (cfg_clamp),
    .tod_value       (tod_value),
    .tod_locked_q    (tod_locked_q),
    .slot_strobe_q   (tod_slot_strobe),
    .grid_time       (grid_time),
    .slot_start      (slot_start),
    .tx_start        (tx_start)
  );

  assign tod_time   = tod_value;
  assign tod_locked = tod_locked_q;

  // Gate control and calendars
  ssc_gate_ctrl #(.LANES(LANES)) u_gate_ctrl (
    .clk             (clk_free),
    .rst_n           (core_rst_sync_n),
    .grid_time       (grid_time),
    .slot_start      (slot_start),
    .cal_we          (cal_we),
    .cal_lane        (cal_lane),
    .cal_slot        (cal_slot),
    .cal_wdata       (cal_wdata),
    .cal_rdata       (cal_rdata),
    .cal_tx_next     (cal_tx_next),
    .cal_rx_now      (cal_rx_now),
    .tx_pending      (tx_pending),
    .tx_free         (tx_free),
    .rx_pending      (rx_pending),
    .host_tx_valid   (host_tx_valid),
    .lane_idle       (lane_idle),
    .lane_stop       (lane_stop),
    .lane_gated      (lane_gated),
    .gate_lane_en    (gate_lane_en),
    .bcn_in_progress (bcn_in_progress),
    .servo_busy      (servo_busy),
    .apb_tbl_req     (apb_tbl_req),
    .tables_clearing (tables_clearing),
    .gate_tables_en  (gate_tables_en)
  );

  // Peer tables
  ssc_peer_tables #(.LANES(LANES)) u_tables (
    .clk             (clk_tables),
    .rst_n           (core_rst_sync_n),
    .tx_req          (tx_tbl_req),
    .tx_peer         (tx_tbl_peer),
    .tx_valid        (tx_tbl_valid),
    .tx_phase        (tx_tbl_phase),
    .rx_req          (rx_tbl_req),
    .rx_peer         (rx_tbl_peer),
    .rx_phase        (rx_tbl_phase),
    .rx_latency      (rx_tbl_latency),
    .rx_done         (rx_tbl_done),
    .apb_req         (apb_tbl_req),
    .apb_write       (apb_tbl_write),
    .apb_latency     (apb_tbl_latency),
    .apb_peer        (apb_tbl_peer),
    .apb_wdata       (apb_tbl_wdata),
    .apb_done        (apb_tbl_done),
    .apb_rdata       (apb_tbl_rdata),
    .ready           (tables_ready),
    .clearing        (tables_clearing)
  );

  // Lanes
  logic [LANES-1:0] host_tx_ready_q;
  logic [LANES-1:0] host_rx_valid_q;
  logic [LANES-1:0] sd_tx_valid_q;
  logic [LANES-1:0] sd_rx_ready_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ssc_tx_lane u_tx (
      .clk              (clk_lane[lane]),
      .rst_n            (core_rst_sync_n),
      .host_tx_data     (host_tx_data[64*lane +: 64]),
      .host_tx_peer     (host_tx_peer[10*lane +: 10]),
      .host_tx_last     (host_tx_last[lane]),
      .host_tx_valid    (host_tx_valid[lane]),
      .host_tx_ready_q  (host_tx_ready_q[lane]),
      .sd_tx_data_q     (sd_tx_data[64*lane +: 64]),
      .sd_tx_valid_q    (sd_tx_valid_q[lane]),
      .sd_tx_ready      (sd_tx_ready[lane]),
      .cfg_own_peer     (cfg_own_peer),
      .cfg_guard        (cfg_guard),
      .cfg_lock_idle    (cfg_lock_idle),
      .cfg_preamble     (cfg_preamble),
      .cfg_payload_max  (cfg_payload_max),
      .grid_time        (grid_time),
      .slot_start       (slot_start),
      .tx_start         (tx_start),
      .cal_tx_next      (cal_tx_next[lane]),
      .tod_locked       (tod_locked_q),
      .tbl_req          (tx_tbl_req[lane]),
      .tbl_peer         (tx_tbl_peer[10*lane +: 10]),
      .tbl_valid        (tx_tbl_valid[lane]),
      .tbl_phase        (tx_tbl_phase[32*lane +: 32]),
      .stop             (lane_stop[lane]),
      .idle             (tx_idle[lane]),
      .pending          (tx_pending[lane]),
      .buffer_free      (tx_free[lane]),
      .abort_event      (tx_abort_event[lane]),
      .clamp_event      (tx_clamp_event[lane]),
      .overlength_event (tx_overlength_event[lane]),
      .sent_event       (tx_sent_event[lane])
    );

    ssc_rx_lane u_rx (
      .clk               (clk_lane[lane]),
      .rst_n             (core_rst_sync_n),
      .sd_rx_data        (sd_rx_data[64*lane +: 64]),
      .sd_rx_valid       (sd_rx_valid[lane]),
      .sd_rx_ready_q     (sd_rx_ready_q[lane]),
      .host_rx_data_q    (host_rx_data[64*lane +: 64]),
      .host_rx_peer_q    (host_rx_peer[10*lane +: 10]),
      .host_rx_last_q    (host_rx_last[lane]),
      .host_rx_valid_q   (host_rx_valid_q[lane]),
      .host_rx_ready     (host_rx_ready[lane]),
      .cfg_own_peer      (cfg_own_peer),
      .cfg_guard         (cfg_guard),
      .cfg_lock_idle     (cfg_lock_idle),
      .cfg_preamble      (cfg_preamble),
      .cfg_payload_max   (cfg_payload_max),
      .grid_time         (grid_time),
      .slot_start        (slot_start),
      .cal_rx_now        (cal_rx_now[lane]),
      .tod_locked        (tod_locked_q),
      .tbl_req           (rx_tbl_req[lane]),
      .tbl_peer          (rx_tbl_peer[10*lane +: 10]),
      .tbl_phase         (rx_tbl_phase[32*lane +: 32]),
      .tbl_latency       (rx_tbl_latency[32*lane +: 32]),
      .tbl_done          (rx_tbl_done[lane]),
      .stop              (lane_stop[lane]),
      .idle              (rx_idle[lane]),
      .pending           (rx_pending[lane]),
      .crc_event         (rx_crc_event[lane]),
      .drop_event        (rx_drop_event[lane]),
      .clamp_event       (rx_clamp_event[lane]),
      .misaddressed_event (rx_misaddressed_event[lane])
    );
  end

  assign lane_idle = tx_idle & rx_idle;

  // Ready and valid outputs fall with the reset input
  assign host_tx_ready = host_tx_ready_q & {LANES{core_rst_sync_n}};
  assign host_rx_valid = host_rx_valid_q & {LANES{core_rst_sync_n}};
  assign sd_tx_valid   = sd_tx_valid_q & {LANES{core_rst_sync_n}};
  assign sd_rx_ready   = sd_rx_ready_q & {LANES{core_rst_sync_n}};

  // APB bridge and register file
  logic apb_pready_q;

  ssc_apb_bridge u_apb_bridge (
    .clk               (apb_pclk),
    .rst_n             (apb_rst_sync_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata_q      (apb_prdata),
    .apb_pready_q      (apb_pready_q),
    .apb_pslverr_q     (apb_pslverr),
    .core_rst_n_async  (core_rst_sync_n),
    .req               (apb_req),
    .write             (apb_write),
    .addr              (apb_addr),
    .wdata             (apb_wdata),
    .ack_async         (apb_ack),
    .rdata_async       (apb_rdata),
    .err_async         (apb_err)
  );

  assign apb_pready = apb_pready_q & apb_rst_sync_n;

  ssc_regfile #(.LANES(LANES)) u_regfile (
    .clk                 (clk_free),
    .rst_n               (core_rst_sync_n),
    .req_async           (apb_req),
    .write_async         (apb_write),
    .addr_async          (apb_addr),
    .wdata_async         (apb_wdata),
    .ack                 (apb_ack),
    .rdata               (apb_rdata),
    .err                 (apb_err),
    .cfg_own_peer        (cfg_own_peer),
    .cfg_guard           (cfg_guard),
    .cfg_lock_idle       (cfg_lock_idle),
    .cfg_preamble        (cfg_preamble),
    .cfg_payload_max     (cfg_payload_max),
    .cfg_kp              (cfg_kp),
    .cfg_ki              (cfg_ki),
    .cfg_i_enable        (cfg_i_enable),
    .cfg_clamp           (cfg_clamp),
    .cfg_lock_enter      (cfg_lock_enter),
    .cfg_lock_exit       (cfg_lock_exit),
    .cfg_lock_count      (cfg_lock_count),
    .cfg_latency_comp    (cfg_latency_comp),
    .locked              (tod_locked_q),
    .tables_ready        (tables_ready),
    .gate_lane_en        (gate_lane_en),
    .servo_error         (servo_error),
    .bcn_bad_event       (bcn_bad_event),
    .bcn_overrun_event   (bcn_overrun_event),
    .lane_gated          (lane_gated),
    .sd_rx_valid         (sd_rx_valid),
    .tx_abort_event      (tx_abort_event),
    .tx_clamp_event      (tx_clamp_event),
    .tx_overlength_event (tx_overlength_event),
    .tx_sent_event       (tx_sent_event),
    .rx_crc_event        (rx_crc_event),
    .rx_drop_event       (rx_drop_event),
    .rx_clamp_event      (rx_clamp_event),
    .rx_misaddressed_event (rx_misaddressed_event),
    .cal_we              (cal_we),
    .cal_lane            (cal_lane),
    .cal_slot            (cal_slot),
    .cal_wdata           (cal_wdata),
    .cal_rdata           (cal_rdata),
    .tbl_req             (apb_tbl_req),
    .tbl_write           (apb_tbl_write),
    .tbl_latency         (apb_tbl_latency),
    .tbl_peer            (apb_tbl_peer),
    .tbl_wdata           (apb_tbl_wdata),
    .tbl_done            (apb_tbl_done),
    .tbl_rdata           (apb_tbl_rdata)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
