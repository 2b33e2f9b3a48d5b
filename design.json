{
  "top": "collector",
  "files": [
    "rtl/collector_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/engine_ingress.sv",
    "rtl/reorder_queue.sv",
    "rtl/line_store.sv",
    "rtl/left_store.sv",
    "rtl/dependency_tracker.sv",
    "rtl/bs_lane.sv",
    "rtl/ctu_readout.sv",
    "rtl/output_stage.sv",
    "rtl/apb_regs.sv",
    "rtl/cdc_config.sv",
    "rtl/cdc_code.sv",
    "rtl/monitor_ctrl.sv",
    "rtl/collector.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "collector_tb",
    "files": [
      "views/droop_monitor_env.sv",
      "tb/collector_model_pkg.sv",
      "tb/collector_stimulus_pkg.sv",
      "tb/collector_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=wide",
      "+test=backpressure",
      "+test=ownership",
      "+test=edges",
      "+test=reset",
      "+test=apbreset",
      "+test=monitor",
      "+test=alert_hold",
      "+test=errors",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/collector_model_pkg.sv",
  "macros": ["fakeram_256x128", "droop_monitor"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func_900.sdc"]},
  "goal": {"figure": "bench_ctu_interval_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
