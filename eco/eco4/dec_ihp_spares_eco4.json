{
  "top": "raisin_dec",
  "files": [
    "build/eco4/ihp_spares/src/rtl/dec_coef_pkg.sv",
    "build/eco4/ihp_spares/src/rtl/dec_sync.sv",
    "build/eco4/ihp_spares/src/rtl/dec_reset_sync.sv",
    "build/eco4/ihp_spares/src/rtl/kit/ihp/dec_clock_gate.sv",
    "build/eco4/ihp_spares/src/rtl/dec_mod_port.sv",
    "build/eco4/ihp_spares/src/rtl/dec_dither.sv",
    "build/eco4/ihp_spares/src/rtl/dec_combiner_lane.sv",
    "build/eco4/ihp_spares/src/rtl/dec_correlator.sv",
    "build/eco4/ihp_spares/src/rtl/dec_accumulator.sv",
    "build/eco4/ihp_spares/src/rtl/dec_lms.sv",
    "build/eco4/ihp_spares/src/rtl/dec_sinc4.sv",
    "build/eco4/ihp_spares/src/rtl/dec_halfband.sv",
    "build/eco4/ihp_spares/src/rtl/dec_output.sv",
    "build/eco4/ihp_spares/src/rtl/dec_apb_regs.sv",
    "build/eco4/ihp_spares/src/rtl/dec_cfg_sync.sv",
    "build/eco4/ihp_spares/src/rtl/raisin_dec.sv"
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
      "build/eco4/ihp_spares/src/tb/raisin_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco4/ihp_spares/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +pclk_ns=20.0 +cases=build/eco4/ihp_spares/src/tests/cases",
      "+test=lms +pclk_ns=20.0 +cases=build/eco4/ihp_spares/src/tests/cases",
      "+test=backpressure +pclk_ns=20.0 +cases=build/eco4/ihp_spares/src/tests/cases",
      "+test=gaps +pclk_ns=20.0 +cases=build/eco4/ihp_spares/src/tests/cases",
      "+test=registers +pclk_ns=20.0 +cases=build/eco4/ihp_spares/src/tests/cases",
      "+test=config +pclk_ns=20.0 +cases=build/eco4/ihp_spares/src/tests/cases",
      "+test=adc_reset +pclk_ns=20.0 +cases=build/eco4/ihp_spares/src/tests/cases",
      "+test=apb_reset +pclk_ns=20.0 +cases=build/eco4/ihp_spares/src/tests/cases",
      "+test=fullscale +pclk_ns=20.0 +cases=build/eco4/ihp_spares/src/tests/cases",
      "+test=align +pclk_ns=13.3332 +cases=build/eco4/ihp_spares/src/tests/cases",
      "+test=saturation +pclk_ns=20.0 +cases=build/eco4/ihp_spares/src/tests/cases",
      "+test=saturation_reset +pclk_ns=20.0 +cases=build/eco4/ihp_spares/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco4/ihp_spares/src/model/raisin_model.py",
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
