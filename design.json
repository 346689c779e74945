{
  "top": "gemm_top",
  "files": [
    "rtl/gemm_pkg.sv",
    "rtl/gemm_rsqrt_table.sv",
    "rtl/gemm_clock_gate.sv",
    "rtl/gemm_element.sv",
    "rtl/gemm_tile.sv",
    "rtl/gemm_synchronizer.sv",
    "rtl/gemm_reset_synchronizer.sv",
    "rtl/gemm_sram_256x128.sv",
    "rtl/gemm_sram_64x256.sv",
    "rtl/gemm_input_fifo.sv",
    "rtl/gemm_sequencer.sv",
    "rtl/gemm_drain_select.sv",
    "rtl/gemm_statistics.sv",
    "rtl/gemm_rsqrt.sv",
    "rtl/gemm_buffer.sv",
    "rtl/gemm_result_queue.sv",
    "rtl/gemm_normalize.sv",
    "rtl/gemm_registers.sv",
    "rtl/gemm_register_port.sv",
    "rtl/gemm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gemm_top_tb",
    "files": [
      "model/gemm_model_pkg.sv",
      "tb/gemm_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=registers +seed=17",
      "+test=random +seed=15",
      "+test=w64 +seed=12",
      "+test=depth +seed=13",
      "+test=resets +seed=18",
      "+test=power_up +seed=20 +verilator+rand+reset+2",
      "+test=handshake +seed=19",
      "+test=workload +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gemm_model_pkg.sv",
  "macros": ["gemm_tile", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/gemm_top/setup.tcl", "sdc": ["constraints/gemm_top.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
