{
  "top": "sandperch_mf",
  "files": [
    "rtl/mf_clock_gate.sv",
    "rtl/mf_rf_128x64.sv",
    "rtl/mf_bank_256x128.sv",
    "rtl/mf_ingress.sv",
    "rtl/mf_hash.sv",
    "rtl/mf_row_table.sv",
    "rtl/mf_tag_filter.sv",
    "rtl/mf_candidate_queue.sv",
    "rtl/mf_window.sv",
    "rtl/mf_verify_lane.sv",
    "rtl/mf_emitter.sv",
    "rtl/mf_regs.sv",
    "rtl/sandperch_mf.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sandperch_mf_tb",
    "files": ["tb/sandperch_mf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=frames +seed=1",
      "+test=rowtable",
      "+test=backpressure +seed=2",
      "+test=blocks",
      "+test=window",
      "+test=reset",
      "+test=regs",
      "+test=long",
      "+test=writer"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sandperch_mf_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sandperch_mf_func.sdc"]},
  "goal": {"figure": "bench_positions_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
