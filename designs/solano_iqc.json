{
  "top": "solano_iqc",
  "files": [
    "rtl/iqc_reset_sync.sv",
    "rtl/iqc_clock_gate.sv",
    "rtl/iqc_sram_256x48.sv",
    "rtl/iqc_sram_256x32.sv",
    "rtl/iqc_sram_64x64.sv",
    "rtl/iqc_channel_input.sv",
    "rtl/iqc_lag_line.sv",
    "rtl/iqc_lane.sv",
    "rtl/iqc_window_control.sv",
    "rtl/iqc_bank_control.sv",
    "rtl/iqc_corrector.sv",
    "rtl/iqc_channel.sv",
    "rtl/iqc_fp_lzc.sv",
    "rtl/iqc_fp_from_int.sv",
    "rtl/iqc_fp_seed.sv",
    "rtl/iqc_fp_to_fixed.sv",
    "rtl/iqc_fma.sv",
    "rtl/iqc_solver_collect.sv",
    "rtl/iqc_solver_engine.sv",
    "rtl/iqc_solver.sv",
    "rtl/iqc_boundary_regs.sv",
    "rtl/iqc_axi_regs.sv",
    "rtl/iqc_core_regs.sv",
    "rtl/iqc_coef_load.sv",
    "rtl/iqc_coef_store.sv",
    "rtl/iqc_channel_capture.sv",
    "rtl/solano_iqc.sv"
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
      "tb/solano_iqc_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=reset_axi,reset_axi_wait",
      "+test=reset_both",
      "+test=fit_offdc",
      "+test=fit_reject",
      "+test=window_grid",
      "+test=halving,fetch_restart,fit_saturated",
      "+test=latching,commit_rules",
      "+test=reset_config,commit_staging,fit_band"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iqc_model.py",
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
