{
  "top": "montijo_psp",
  "files": ["rtl/*.sv", "rtl/sky130/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "pix_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "pclk",    "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "pix_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "montijo_psp_tb",
    "files": ["model/psp_model_pkg.sv", "tb/psp_bench_pkg.sv", "tb/psp_bench_tests_pkg.sv",
              "tb/psp_bench_if.sv", "tb/montijo_psp_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=output_stalls +seed=2",
      "+test=framing",
      "+test=coef_faults",
      "+test=resets +seed=3",
      "+test=config_resets",
      "+test=events",
      "+test=config_timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psp_model_pkg.sv",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
