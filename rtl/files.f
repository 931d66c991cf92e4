rtl/iqc_reset_sync.sv
rtl/iqc_clock_gate.sv
rtl/iqc_sram_256x48.sv
rtl/iqc_sram_256x32.sv
rtl/iqc_sram_64x64.sv
rtl/iqc_channel_input.sv
rtl/iqc_lag_line.sv
rtl/iqc_lane.sv
rtl/iqc_window_control.sv
rtl/iqc_bank_control.sv
rtl/iqc_corrector.sv
rtl/iqc_channel.sv
rtl/iqc_fp_lzc.sv
rtl/iqc_fp_from_int.sv
rtl/iqc_fp_seed.sv
rtl/iqc_fp_to_fixed.sv
rtl/iqc_fma.sv
rtl/iqc_solver_collect.sv
rtl/iqc_solver_engine.sv
rtl/iqc_solver.sv
rtl/iqc_boundary_regs.sv
rtl/iqc_axi_regs.sv
rtl/iqc_core_regs.sv
rtl/iqc_coef_load.sv
rtl/iqc_coef_store.sv
rtl/iqc_channel_capture.sv
rtl/solano_iqc.sv
