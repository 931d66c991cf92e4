{
  "top": "iqc_channel",
  "files": [
    "rtl/iqc_clock_gate.sv",
    "rtl/iqc_sram_256x48.sv",
    "rtl/iqc_channel_input.sv",
    "rtl/iqc_lag_line.sv",
    "rtl/iqc_lane.sv",
    "rtl/iqc_window_control.sv",
    "rtl/iqc_bank_control.sv",
    "rtl/iqc_corrector.sv",
    "rtl/iqc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "iqc_channel_tb",
    "files": [
      "tb/iqc_channel_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 25,
    "plusargs": [
      "+test=coef_order +seed=1",
      "+test=coef_order +seed=2",
      "+test=coef_reset",
      "+test=estimate +seed=1",
      "+test=estimate +seed=2",
      "+test=decay,sum_saturation,forced_halving",
      "+test=windows",
      "+test=long_counts",
      "+test=reset_traffic",
      "+test=clear",
      "+test=terms,snap_race",
      "+test=peak"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iqc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/iqc_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
