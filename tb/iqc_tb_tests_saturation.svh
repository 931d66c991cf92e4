// =============================================================================
// iqc_tb_tests_saturation.svh : fit refused on a saturated term
// =============================================================================

  // ===========================================================================
  // fit_saturated
  // ===========================================================================
  // Channel 0 streams one set of noise with a DC offset on I at gain 7, whose
  // fit succeeds. I.I at lag 14 starts 10^6 below the positive limit, and
  // the DC of about 50 after rounding adds about 2.5 * 10^6 to it in window
  // 3, so the term saturates. Lag 14 reaches the fit only through the
  // diagonal entry of row 7, so the saturated value alone decides that the
  // fit fails and the identity set stays.
  localparam int     SATURATED_GAIN  = 7;
  localparam longint SATURATED_START = SUM_MAX - 1_000_000;

  task automatic test_fit_saturated();
    int          rounds [4] = '{0, 0, 0, 0};
    int          after  [4];
    longint      sums   [4][16];
    int          counts [16];
    coef_set_t   set;
    logic [31:0] data;

    reset_all();
    sources_off();
    src_gain[0]      = 4'(SATURATED_GAIN);
    src_mode[0]      = SRC_TONE;
    src_sigma[0]     = 300.0;
    src_amp[0]       = 200.0;
    src_freq[0]      = 0.0;
    src_phase[0]     = 0.0;
    src_q_gain[0]    = 1.0;
    src_q_skew[0]    = 0.0;
    src_valid_pct[0] = 100;
    src_burst[0]     = 0;
    reg_write(A_THRESHOLD, 32'd1);

    start_estimation(1'b0, 10);
    preload_term(SATURATED_GAIN, 14, SATURATED_START);
    preload_banks();
    one_set_round(rounds, after);

    // The reference must fail on the saturation alone
    for (int y = 0; y < 4; y++) begin /*verilator unroll_disable*/
      for (int k = 0; k < 16; k++) sums[y][k] = est_sum[0][SATURATED_GAIN][y][k];
    end
    for (int w = 0; w < 16; w++) counts[w] = (w < windows) ? est_count[0][SATURATED_GAIN][w] : 0;
    if (sums[0][14] != SUM_MAX)
      fail($sformatf("testbench: I.I lag 14 of gain %0d ends at %0d, not saturated", SATURATED_GAIN, sums[0][14]));
    if (fit_fp32(sums, counts, 1, set) != 2)
      fail("testbench: the FP32 reference does not fail at the saturated term");
    sums[0][14] = SUM_MAX - 1;
    if (fit_fp32(sums, counts, 1, set) != 0)
      fail("testbench: the FP32 reference fails without the saturated term");

    // Fit refused, set kept, and the drain's flag halved the gain
    reg_read(A_FIT_FAIL, data);
    if (data[15:0] != 16'(1 << SATURATED_GAIN))
      fail($sformatf("FIT_FAIL_0 0x%04h with a saturated I.I term, expected 0x%04h", data[15:0], 16'(1 << SATURATED_GAIN)));
    read_set(0, SATURATED_GAIN, set);
    if (set != IDENTITY_SET)
      fail($sformatf("set of gain %0d changed to%s by a fit on a saturated term", SATURATED_GAIN, set_text(set)));
    if (est_flag[0][SATURATED_GAIN]) est_halve(0, SATURATED_GAIN);
    check_term(0, SATURATED_GAIN, 0, 14, est_sum[0][SATURATED_GAIN][0][14], "saturated and halved");
    check_term(0, SATURATED_GAIN, 1, 14, est_sum[0][SATURATED_GAIN][1][14], "near the limit and halved");
    check_term(0, SATURATED_GAIN, 0, 0, est_sum[0][SATURATED_GAIN][0][0], "halved with its gain");

    sources_off();
    set_control(1'b0, 1'b0, 16);
    wait_cycles(20);
  endtask
