{
  "top": "gemm_tile",
  "files": ["rtl/gemm_pkg.sv", "rtl/gemm_clock_gate.sv", "rtl/gemm_element.sv", "rtl/gemm_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gemm_tile_tb",
    "files": ["tb/gemm_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=backtoback +seed=2",
      "+test=backtoback +seed=3",
      "+test=saturate +seed=4",
      "+test=reset +seed=5",
      "+test=reset +seed=6",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/gemm_tile/setup.tcl", "sdc": ["constraints/gemm_tile.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
