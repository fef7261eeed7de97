// Gate control and schedule calendars

// verilator lint_off UNUSEDSIGNAL
module ssc_gate_ctrl #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      grid_time,
  input  logic             slot_start,
  input  logic             cal_we,
  input  logic [1:0]       cal_lane,
  input  logic [5:0]       cal_slot,
  input  logic [1:0]       cal_wdata,
  output logic [1:0]       cal_rdata,
  output logic [LANES-1:0] cal_tx_next,
  output logic [LANES-1:0] cal_rx_now,
  input  logic [LANES-1:0] tx_pending,
  input  logic [LANES-1:0] tx_free,
  input  logic [LANES-1:0] rx_pending,
  input  logic [LANES-1:0] host_tx_valid,
  input  logic [LANES-1:0] lane_idle,
  output logic [LANES-1:0] lane_stop,
  output logic [LANES-1:0] lane_gated,
  output logic [LANES-1:0] gate_lane_en,
  input  logic             bcn_in_progress,
  input  logic             servo_busy,
  input  logic             apb_tbl_req,
  input  logic             tables_clearing,
  output logic             gate_tables_en
);
// verilator lint_on UNUSEDSIGNAL

  import ssc_pkg::*;

  // Calendars
  logic [CALENDAR_SLOTS-1:0] calendar_tx [LANES];
  logic [CALENDAR_SLOTS-1:0] calendar_rx [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        calendar_tx[i] <= '0;
        calendar_rx[i] <= '0;
      end
    end else if (cal_we) begin
      for (int i = 0; i < LANES; i++) begin
        if (cal_lane == 2'(i)) begin
          calendar_tx[i][cal_slot] <= cal_wdata[0];
          calendar_rx[i][cal_slot] <= cal_wdata[1];
        end
      end
    end
  end

  // Read back one entry
  logic [1:0] read_entry;

  always_comb begin
    read_entry = '0;
    for (int i = 0; i < LANES; i++) begin
      if (cal_lane == 2'(i)) begin
        read_entry = {calendar_rx[i][cal_slot], calendar_tx[i][cal_slot]};
      end
    end
  end

  always_ff @(posedge clk) begin
    cal_rdata <= read_entry;
  end

  // Index the three slots after the current one
  logic [5:0] slot_now;
  logic [5:0] index_next;
  logic [5:0] index_second;
  logic [5:0] index_third;
  logic       slot_last_cycle;

  assign slot_now = grid_time[13:8];
  assign slot_last_cycle = (grid_time[7:0] == 8'(SLOT_CYCLES - 1));

  always_ff @(posedge clk) begin
    index_next   <= slot_now + 6'd1;
    index_second <= slot_now + 6'd2;
    index_third  <= slot_now + 6'd3;
  end

  // Look up each lane's calendar, then load at the slot boundary. The load at
  // cycle 255 takes indexes from cycle 253, after the grid's step at cycle 247.
  logic [LANES-1:0] busy_next;
  logic [LANES-1:0] busy_now;

  for (genvar i = 0; i < LANES; i++) begin : g_lookup
    logic [CALENDAR_SLOTS-1:0] calendar_any;
    logic                      rx_next;
    logic                      any_next;
    logic                      tx_second;
    logic                      any_second;
    logic                      any_third;

    assign calendar_any = calendar_tx[i] | calendar_rx[i];

    always_ff @(posedge clk) begin
      rx_next    <= calendar_rx[i][index_next];
      any_next   <= calendar_any[index_next];
      tx_second  <= calendar_tx[i][index_second];
      any_second <= calendar_any[index_second];
      any_third  <= calendar_any[index_third];
    end

    assign busy_next[i] = any_next | any_second | any_third;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cal_rx_now[i]  <= 1'b0;
        cal_tx_next[i] <= 1'b0;
        busy_now[i]    <= 1'b0;
      end else if (slot_last_cycle) begin
        cal_rx_now[i]  <= rx_next;
        cal_tx_next[i] <= tx_second;
        busy_now[i]    <= busy_next[i];
      end
    end
  end

  // Register the host requests at the port
  logic [LANES-1:0] host_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_waiting <= '0;
    end else begin
      host_waiting <= host_tx_valid & tx_free;
    end
  end

  // Open a lane for its calendar one cycle ahead of the slot, or for work
  logic [LANES-1:0] want_open;

  assign want_open = busy_now
                   | (busy_next & {LANES{slot_last_cycle}})
                   | tx_pending
                   | rx_pending
                   | host_waiting;

  // Close after the lane is quiet, reopen with stop held for one edge
  logic [LANES-1:0] enable_q;
  logic [LANES-1:0] stop_q;
  logic [LANES-1:0] waking_q;
  logic [LANES-1:0] enable_next;
  logic [LANES-1:0] stop_next;
  logic [LANES-1:0] waking_next;

  always_comb begin
    enable_next = enable_q;
    stop_next   = stop_q;
    waking_next = '0;
    for (int i = 0; i < LANES; i++) begin
      if (!enable_q[i]) begin
        if (want_open[i]) begin
          enable_next[i] = 1'b1;
          waking_next[i] = 1'b1;
        end
      end else if (waking_q[i] || stop_q[i]) begin
        if (want_open[i]) begin
          stop_next[i] = 1'b0;
        end else if (!waking_q[i] && lane_idle[i]) begin
          enable_next[i] = 1'b0;
        end
      end else if (!want_open[i]) begin
        stop_next[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '1;
      stop_q   <= '0;
      waking_q <= '0;
    end else begin
      enable_q <= enable_next;
      stop_q   <= stop_next;
      waking_q <= waking_next;
    end
  end

  // Keep the tables open with any lane or table work
  logic tables_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_enable_q <= 1'b1;
    end else begin
      tables_enable_q <= (|enable_next)
                       | bcn_in_progress
                       | servo_busy
                       | apb_tbl_req
                       | tables_clearing;
    end
  end

  // Force every gate open while the reset is asserted
  assign gate_lane_en   = enable_q | {LANES{~rst_n}};
  assign gate_tables_en = tables_enable_q | ~rst_n;
  assign lane_stop      = stop_q;
  assign lane_gated     = ~enable_q;

endmodule
