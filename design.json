{
  "top": "icu_column",
  "files": [
    "rtl/icu_pkg.sv",
    "rtl/icu_sync_cell.sv",
    "rtl/icu_reset_sync.sv",
    "rtl/icu_clock_gate.sv",
    "rtl/icu_clock_mux.sv",
    "rtl/icu_cdc_handshake.sv",
    "rtl/icu_intake.sv",
    "rtl/icu_queue.sv",
    "rtl/icu_channel_issue.sv",
    "rtl/icu_sync_release.sv",
    "rtl/icu_apb_regs.sv",
    "rtl/icu_base.sv",
    "rtl/icu_slice.sv",
    "rtl/icu_tile.sv",
    "rtl/icu_column.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",       "period_ns": 1.0,  "target_ns": 1.0},
    {"port": "pclk",      "period_ns": 10.0, "target_ns": 10.0},
    {"port": "test_clk0", "period_ns": 5.0,  "target_ns": 5.0},
    {"port": "test_clk1", "period_ns": 5.0,  "target_ns": 5.0},
    {"port": "test_clk2", "period_ns": 5.0,  "target_ns": 5.0},
    {"port": "test_clk3", "period_ns": 5.0,  "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "icu_tb",
    "files": ["model/icu_model.sv", "tb/icu_bench_pkg.sv", "tb/icu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=nop",
      "+test=sync",
      "+test=credit",
      "+test=reset_skew",
      "+test=core_reset",
      "+test=reset_sweep",
      "+test=apb_reset",
      "+test=inject",
      "+test=apb",
      "+test=shift",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/icu_model.sv",
  "macros": ["icu_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/column/config.mk", "sdc": ["constraints/column.sdc"]},
  "goal": {"figure": "bench_instructions_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
