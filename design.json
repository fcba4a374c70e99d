{
  "top": "matlock_nce",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/skid_buffer.sv",
    "rtl/soft_mapper.sv",
    "rtl/regen_lane.sv",
    "rtl/term_stage.sv",
    "rtl/cov_accum.sv",
    "rtl/weight_table.sv",
    "rtl/ingress.sv",
    "rtl/bundle_buffer.sv",
    "rtl/issue_ctrl.sv",
    "rtl/result_out.sv",
    "rtl/revision_bit.sv",
    "rtl/ahb_regs.sv",
    "rtl/matlock_nce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.904, "target_ns": 0.904},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "matlock_nce_tb",
    "files": ["model/nce_model_pkg.sv", "tb/matlock_nce_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=llr_last +seed=2",
      "+test=backpressure +seed=3",
      "+test=llr_trail +seed=4",
      "+test=llr_stall +seed=5",
      "+test=last_mismatch +seed=6",
      "+test=core_reset +seed=7",
      "+test=fabric_reset +seed=8",
      "+test=weights +seed=9",
      "+test=mixed +seed=10",
      "+test=mixed +seed=11",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nce_model_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_elements_per_us", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
