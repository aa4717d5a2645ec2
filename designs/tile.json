{
  "top": "icu_tile",
  "files": [
    "rtl/icu_pkg.sv",
    "rtl/icu_slice.sv",
    "rtl/icu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_in", "active": "high", "sync": true},
  "bench": {
    "top": "icu_tb",
    "instance": "dut.gen_tile[7].u_tile",
    "files": [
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
      "rtl/icu_column.sv",
      "model/icu_model.sv",
      "tb/icu_bench_pkg.sv",
      "tb/icu_tb.sv"
    ],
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
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["constraints/tile.sdc"]},
  "goal": {"figure": "bench_instructions_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
