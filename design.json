{
  "top": "ortler_nbm",
  "files": [
    "rtl/lib/sync_bit.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_2p_512x32.sv",
    "rtl/lib/sram_1p_512x64.sv",
    "rtl/lib/sram_1p_256x64.sv",
    "rtl/lib/sram_1p_256x32.sv",
    "rtl/core/sincos_table.sv",
    "rtl/core/nco.sv",
    "rtl/core/rotator.sv",
    "rtl/core/correlator.sv",
    "rtl/core/lane.sv",
    "rtl/core/capture_reader.sv",
    "rtl/core/sw_port_arbiter.sv",
    "rtl/core/search_control.sv",
    "rtl/core/peak_select.sv",
    "rtl/core/peak_merge.sv",
    "rtl/core/history.sv",
    "rtl/core/request_queue.sv",
    "rtl/core/scheduler.sv",
    "rtl/core/report_out.sv",
    "rtl/core/config_regs.sv",
    "rtl/cross/clock_reset.sv",
    "rtl/cross/stop_control.sv",
    "rtl/cross/ahb_slave.sv",
    "rtl/cross/capture.sv",
    "rtl/ortler_nbm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "smp_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ortler_nbm_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/ahb_master.sv",
      "tb/neighbor.sv",
      "tb/receiver.sv",
      "tb/ortler_nbm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +watchdog=1",
      "+test=stop_restart +watchdog=1",
      "+test=core_reset +watchdog=1",
      "+test=smp_reset +watchdog=1",
      "+test=fab_reset +watchdog=1",
      "+test=idle_reset +watchdog=1",
      "+test=reset_min +watchdog=1",
      "+test=ahb_errors +watchdog=1",
      "+test=mem_access +watchdog=1",
      "+test=backpressure +watchdog=1",
      "+test=sram_reset +watchdog=1",
      "+test=reset_min +seed=2 +watchdog=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ortler_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
