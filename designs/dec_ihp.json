{
  "top": "raisin_dec",
  "files": [
    "rtl/dec_coef_pkg.sv",
    "rtl/dec_sync.sv",
    "rtl/dec_reset_sync.sv",
    "rtl/kit/ihp/dec_clock_gate.sv",
    "rtl/dec_mod_port.sv",
    "rtl/dec_dither.sv",
    "rtl/dec_combiner_lane.sv",
    "rtl/dec_correlator.sv",
    "rtl/dec_accumulator.sv",
    "rtl/dec_lms.sv",
    "rtl/dec_sinc4.sv",
    "rtl/dec_halfband.sv",
    "rtl/dec_output.sv",
    "rtl/dec_apb_regs.sv",
    "rtl/dec_cfg_sync.sv",
    "rtl/raisin_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_adc",
      "period_ns": 5.5555,
      "target_ns": 5.5555
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_adc_n",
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
    "top": "raisin_dec_tb",
    "files": [
      "tb/raisin_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +pclk_ns=20.0",
      "+test=lms +pclk_ns=20.0",
      "+test=backpressure +pclk_ns=20.0",
      "+test=gaps +pclk_ns=20.0",
      "+test=registers +pclk_ns=20.0",
      "+test=config +pclk_ns=20.0",
      "+test=adc_reset +pclk_ns=20.0",
      "+test=apb_reset +pclk_ns=20.0",
      "+test=fullscale +pclk_ns=20.0",
      "+test=align +pclk_ns=20.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/raisin_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ihp/config.mk",
    "sdc": [
      "constraints/raisin_dec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clocks_per_sample",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}