{
  "top": "solano_iqc",
  "files": [
    "build/eco/src/rtl/iqc_reset_sync.sv",
    "build/eco/src/rtl/iqc_clock_gate.sv",
    "build/eco/src/rtl/iqc_sram_256x48.sv",
    "build/eco/src/rtl/iqc_sram_256x32.sv",
    "build/eco/src/rtl/iqc_sram_64x64.sv",
    "build/eco/src/rtl/iqc_channel_input.sv",
    "build/eco/src/rtl/iqc_lag_line.sv",
    "build/eco/src/rtl/iqc_lane.sv",
    "build/eco/src/rtl/iqc_window_control.sv",
    "build/eco/src/rtl/iqc_bank_control.sv",
    "build/eco/src/rtl/iqc_corrector.sv",
    "build/eco/src/rtl/iqc_channel.sv",
    "build/eco/src/rtl/iqc_fp_lzc.sv",
    "build/eco/src/rtl/iqc_fp_from_int.sv",
    "build/eco/src/rtl/iqc_fp_seed.sv",
    "build/eco/src/rtl/iqc_fp_to_fixed.sv",
    "build/eco/src/rtl/iqc_fma.sv",
    "build/eco/src/rtl/iqc_solver_collect.sv",
    "build/eco/src/rtl/iqc_solver_engine.sv",
    "build/eco/src/rtl/iqc_solver.sv",
    "build/eco/src/rtl/iqc_boundary_regs.sv",
    "build/eco/src/rtl/iqc_axi_regs.sv",
    "build/eco/src/rtl/iqc_core_regs.sv",
    "build/eco/src/rtl/iqc_coef_load.sv",
    "build/eco/src/rtl/iqc_coef_store.sv",
    "build/eco/src/rtl/iqc_channel_capture.sv",
    "build/eco/src/rtl/solano_iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "axi_aclk",
      "period_ns": 12.8,
      "target_ns": 12.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "solano_iqc_tb",
    "files": [
      "build/eco/src/tb/solano_iqc_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gain_switch",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axi,reset_axi_wait,reset_irq",
      "+test=reset_both",
      "+test=fit_offdc",
      "+test=fit_reject",
      "+test=window_grid",
      "+test=halving,fetch_restart,fit_saturated",
      "+test=latching,commit_rules,staging_irq",
      "+test=reset_config,commit_staging,fit_band"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/iqc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "iqc_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/solano_iqc_func.sdc"
    ]
  },
  "goal": {
    "figure": "set_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
