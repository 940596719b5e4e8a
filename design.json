{
  "top": "montijo_psp",
  "files": [
    "rtl/*.sv",
    "rtl/sky130/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "montijo_psp_tb",
    "files": [
      "model/psp_model_pkg.sv",
      "tb/psp_memory_schedule_pkg.sv",
      "tb/psp_bench_pkg.sv",
      "tb/psp_bench_if.sv",
      "tb/psp_bench_tests_pkg.sv",
      "tb/montijo_psp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=stalls +pclk_phase_ns=3.7 +seed=2",
      "+test=framing +pclk_phase_ns=11.1 +seed=3",
      "+test=coef_faults +pclk_phase_ns=1.9 +seed=4",
      "+test=reset_alone +pclk_phase_ns=4.7 +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_events +pclk_phase_ns=9.9 +seed=6",
      "+test=register_events +pclk_phase_ns=2.7 +seed=7",
      "+test=config_resets +pclk_phase_ns=8.3 +seed=8",
      "+test=config_timing +pclk_phase_ns=10.3 +seed=9"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/psp_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
