// =============================================================================
// iqc_channel_tb_tests_saturation.svh : saturating sums and forced halving
// =============================================================================

  localparam longint SUM_BIG = 64'sh0000_4000_0000_0000;

  // Constant I = 2044 and Q = -2048 round to 511 and -512, so every lag of
  // the block adds 511 * 511 to I.I, 512 * 512 to Q.Q and -511 * 512 to I.Q
  // and Q.I, about 2^28 over a whole block and 2^27 over half of one.
  task automatic stream_constant(int count, int gain);
    src_gain[0]      = 4'(gain);
    src_const_i[0]   = 12'd2044;
    src_const_q[0]   = 12'h800;
    src_valid_pct[0] = 100;
    src_burst[0]     = count;
    src_mode[0]      = SRC_CONST;
    while (src_burst[0] != 0) @(posedge clk);
    @(posedge clk);
    src_mode[0] = SRC_OFF;
  endtask

  // ===========================================================================
  // sum_saturation: both ends of the 48-bit range and both sides of 2^46
  // ===========================================================================
  // One block of gain 5 in window 0 drives banks 2 and 3 of lag 0 into the
  // negative limit and banks 0 and 1 of lag 1 into the positive one, and
  // takes lags 2 and 3 across 2^46 in magnitude. The snapshot must stream
  // the limits, and the flag set by the drain must halve the gain.
  task automatic test_sum_saturation();
    reset_partition(10);
    wait_ready("reset");
    start_estimation(10);
    preload_term(5, 0, SUM_MIN + (1 << 20));
    preload_term(5, 1, SUM_MAX - (1 << 20));
    preload_term(5, 2, -SUM_BIG + (1 << 27));
    preload_term(5, 3, SUM_BIG - (1 << 27));
    preload_banks();
    snapshot(5, 1'b0, "after the preload");

    stream_constant(1024, 5);
    settle();
    if (est_sum[0][5][3][0] != SUM_MIN || est_sum[0][5][0][1] != SUM_MAX || !est_flag[0][5])
      fail("testbench: the block does not reach the limits of gain 5");
    snapshot(5, 1'b0, "at the 48-bit limits");
    for (int y = 0; y < 4; y++) term_read(5, 16 * y, "after the forced halving");
    snapshot(5, 1'b0, "after the forced halving");
    set_enable(1'b0);
  endtask

  // ===========================================================================
  // forced_halving: the flag halves once and is cleared by the snapshot
  // ===========================================================================
  // Every gain takes 64 samples of window 0, which carry I.I and Q.Q of lag
  // 3 across 2^46, so each gain must halve at its first snapshot and at no
  // later one. Gain 12 then takes lags 5 and 6 to just inside 2^46 from
  // either side in window 1 and must not halve.
  task automatic test_forced_halving();
    reset_partition(10);
    wait_ready("reset");
    start_estimation(10);
    for (int g = 0; g < 16; g++) preload_term(g, 3, SUM_BIG - (1 << 22));
    preload_banks();

    for (int g = 0; g < 16; g++) stream_constant(64, g);
    settle();
    for (int g = 0; g < 16; g++)
      if (!est_flag[0][g]) fail($sformatf("testbench: the block of gain %0d does not reach 2^46", g));
    snapshot_all(1'b0, "across 2^46");
    snapshot_all(1'b0, "after the forced halving");

    preload_term(12, 5, SUM_BIG - (1 << 24));
    preload_term(12, 6, -SUM_BIG + (1 << 24));
    preload_banks();
    stream_constant(64, 12);
    settle();
    if (est_flag[0][12]) fail("testbench: the block of gain 12 reaches 2^46");
    snapshot_all(1'b0, "twice after the forced halving");
    snapshot(12, 1'b0, "after a block just inside 2^46");
    set_enable(1'b0);
  endtask
