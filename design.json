{
  "top": "finfoot_ssc",
  "files": [
    "rtl/ssc_pkg.sv",
    "rtl/finfoot_ssc.sv",
    "rtl/ssc_apb_bridge.sv",
    "rtl/ssc_bcn_cross.sv",
    "rtl/ssc_bcn_rx.sv",
    "rtl/ssc_clock_buffer.sv",
    "rtl/ssc_clock_gate.sv",
    "rtl/ssc_event_sync.sv",
    "rtl/ssc_gate_ctrl.sv",
    "rtl/ssc_peer_tables.sv",
    "rtl/ssc_regfile.sv",
    "rtl/ssc_regfile_counter.sv",
    "rtl/ssc_reset_sync.sv",
    "rtl/ssc_rr_arbiter.sv",
    "rtl/ssc_rx_crc.sv",
    "rtl/ssc_rx_host.sv",
    "rtl/ssc_rx_lane.sv",
    "rtl/ssc_rx_parse.sv",
    "rtl/ssc_rx_realign.sv",
    "rtl/ssc_rx_search.sv",
    "rtl/ssc_rx_table.sv",
    "rtl/ssc_servo.sv",
    "rtl/ssc_sram_256x32.sv",
    "rtl/ssc_sram_256x64.sv",
    "rtl/ssc_sync.sv",
    "rtl/ssc_tod.sv",
    "rtl/ssc_tx_aligner.sv",
    "rtl/ssc_tx_crc.sv",
    "rtl/ssc_tx_entry.sv",
    "rtl/ssc_tx_host.sv",
    "rtl/ssc_tx_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.711111,
      "target_ns": 0.711111
    },
    {
      "port": "bcn_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bcn_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "finfoot_ssc_tb",
    "files": [
      "tb/ssc_tb_pkg.sv",
      "tb/ssc_tb_line.sv",
      "tb/finfoot_ssc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/beacons.hex",
      "tests/cases/crc32.hex",
      "tests/cases/rx_arrivals.hex",
      "tests/cases/tx_slots.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lane_gating",
      "+test=reset_each",
      "+test=reset_all +seed=1",
      "+test=crossing_resets",
      "+test=skew_sweep",
      "+test=burst_lengths",
      "+test=tod_corrections",
      "+test=beacon_errors",
      "+test=table_collisions",
      "+test=backpressure",
      "+test=calendar_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ssc_model",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_words_per_slot",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
