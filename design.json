{
  "top": "onawa_pic",
  "files": [
    "rtl/onawa_pic.v",
    "rtl/onawa_reset_sync.v",
    "rtl/onawa_clock_gate.v",
    "rtl/onawa_ingress.v",
    "rtl/onawa_lane.v",
    "rtl/onawa_lookup.v",
    "rtl/onawa_sram_256x128.v",
    "rtl/onawa_bilinear.v",
    "rtl/onawa_opacity.v",
    "rtl/onawa_blend.v",
    "rtl/onawa_egress.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "onawa_pic_tb",
    "files": ["tb/onawa_pic_tb.sv"],
    "defines": ["ONAWA_STALL_CHECK"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=stress +seed=1 +ready_pct=25 +gap_pct=10",
      "+test=workload +seed=2 +ready_pct=25 +gap_pct=10",
      "+test=index63 +seed=3 +ready_pct=60",
      "+test=emissive +seed=4 +ready_pct=80",
      "+test=tablewrite +seed=5",
      "+test=burst",
      "+test=term_stall +seed=6",
      "+test=tags +seed=7 +ready_pct=50 +gap_pct=20",
      "+test=reset_mid +seed=8 +ready_pct=50",
      "+test=reset_sweep +seed=9 +ready_pct=70"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/onawa_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_segments_per_cycle", "claimed": 2.0},
  "lineage": {"kind": "own", "documents": []}
}
