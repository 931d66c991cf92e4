// =============================================================================
// iqc_channel_tb_tests.svh : tests of the channel partition
// =============================================================================

  // ===========================================================================
  // Helpers
  // ===========================================================================
  task automatic source_on(int valid_pct, int hop);
    src_mode[0]      = SRC_UNIFORM;
    src_valid_pct[0] = valid_pct;
    src_q_min[0]     = 0;
    src_hop[0]       = hop;
    src_hop_base[0]  = 0;
    src_hop_span[0]  = 16;
    src_burst[0]     = -1;
  endtask

  task automatic source_off();
    src_mode[0] = SRC_OFF;
    src_hop[0]  = 0;
    @(posedge clk);
  endtask

  // Streams with gain changes at random distances. A gain change that
  // closes a block a few samples before or after the block grid does would
  // leave the flush register full and drop a block, which the model does
  // not follow, so it is moved away from the grid.
  task automatic stream_hopping(int count, int valid_pct);
    int left = count;
    int part;
    int place;
    while (left > 0) begin
      part  = rand_range(100, 700);
      place = (est_pos[0] + part) % 1024;
      if (place < 40) part += 40;
      if (place > 1024 - 40) part -= 40;
      if (part > left) part = left;
      stream(part, valid_pct);
      src_gain[0] = 4'(rand_range(0, 15));
      left -= part;
    end
  endtask

  task automatic some_terms(int count, string what);
    repeat (count) term_read(rand_range(0, 15), rand_range(0, 63), what);
  endtask

  task automatic start_estimation(int log2);
    set_window(log2);
    repeat (4) @(negedge clk);
    set_enable(1'b1);
  endtask

  // ===========================================================================
  // coef_order: words out of order, decoys, part sets and repeated commits
  // ===========================================================================
  task automatic test_coef_order();
    int count;
    wait_ready("reset");
    source_on(75, 40);

    repeat (300) begin
      if (rand_range(0, 99) < 10) src_valid_pct[0] = rand_range(20, 100);
      load_set(random_set(), 9, rand_range(0, 1));
      coef_gap(12);
    end

    src_valid_pct[0] = 100;
    repeat (60) begin
      count = rand_range(1, 8);
      load_set(random_set(), count, 1'b1);
      if (rand_range(0, 99) < 30) begin
        coef_idle(1'b1);
        coef_idle();
      end
      coef_gap(6);
    end

    // Restarts: a set begun, then written again in full
    repeat (40) begin
      count = rand_range(1, 8);
      for (int n = 0; n < count; n++) coef_word(rand_range(0, 8), 16'(rand_range(0, 65535)));
      coef_gap(3);
      load_set(random_set(), 9, 1'b1);
    end

    source_off();
    repeat (20) @(negedge clk);
    if (valid_out[0] < 5000) fail($sformatf("only %0d samples checked", valid_out[0]));
  endtask

  // ===========================================================================
  // coef_reset: resets in the middle of loads and the first transfer after
  // ===========================================================================
  task automatic test_coef_reset();
    int index;
    wait_ready("reset");
    source_on(60, 30);

    repeat (8) begin
      load_set(random_set(), 9, 1'b1);
      repeat (rand_range(1, 6)) coef_word(rand_range(0, 8), 16'(rand_range(0, 65535)));
      coef_idle();
      reset_partition(rand_range(8, 12));

      // First cycle after the reset: a word, then a commit
      index = rand_range(0, 8);
      coef_cycle(1'b1, 4'(index), 16'(rand_range(0, 65535)), 1'b0);
      coef_idle(1'b1);
      coef_gap(8);
      repeat (4) begin
        load_set(random_set(), rand_range(1, 9), 1'b1);
        coef_gap(8);
      end
      wait_ready("reset in traffic");
    end

    // A commit in the very cycle rst_n rises
    reset_partition(8);
    coef_idle(1'b1);
    coef_idle();
    load_set(random_set(), 9, 1'b1);
    repeat (40) @(negedge clk);
    source_off();
    repeat (20) @(negedge clk);
  endtask

  // ===========================================================================
  // estimate: gain changes and valid gaps, every gain read back
  // ===========================================================================
  task automatic test_estimate();
    wait_ready("reset");
    start_estimation(10);
    for (int round = 0; round < 3; round++) begin
      stream_hopping(rand_range(5000, 9000), rand_range(60, 100));
      settle();
      void'(sets_match("after a stream"));
      snapshot_all(1'b0, "after a stream");
      some_terms(8, "after a stream");
    end
    // The same values again, since nothing was halved
    snapshot_all(1'b0, "read twice");
    set_enable(1'b0);
  endtask

  // ===========================================================================
  // decay: snapshots that halve, and those that must not
  // ===========================================================================
  task automatic test_decay();
    wait_ready("reset");
    start_estimation(10);
    stream_hopping(6000, 90);
    settle();
    for (int g = 0; g < 16; g++) snapshot(g, g % 2, "with decay on odd gains");
    snapshot_all(1'b0, "after the decay");
    some_terms(6, "after the decay");
    stream_hopping(5000, 80);
    settle();
    snapshot_all(1'b1, "with decay");
    snapshot_all(1'b1, "with decay twice");
    some_terms(6, "after two decays");
    snapshot_all(1'b0, "after two decays");
    set_enable(1'b0);
  endtask

  // ===========================================================================
  // windows: window_log2 taken at the start of a set
  // ===========================================================================
  task automatic test_windows();
    wait_ready("reset");
    start_estimation(11);
    stream_hopping(3000, 100);

    // Changed in the middle of a set, used from the next set on
    set_window(10);
    stream_hopping(6000, 90);
    settle();
    void'(sets_match("after window_log2 10"));
    snapshot_all(1'b0, "after window_log2 11 and 10");

    set_window(12);
    stream_hopping(2000, 100);
    set_window(16);
    stream_hopping(18000, 100);
    settle();
    void'(sets_match("after window_log2 12"));
    snapshot_all(1'b0, "after window_log2 12");

    // Out of range values are taken as 16
    @(negedge clk);
    cfg_window_log2 = 3'd7;
    repeat (4) @(negedge clk);
    stream(3000, 100);
    settle();
    for (int g = 0; g < 4; g++) snapshot(g, 1'b0, "with window_log2 at 16");
    set_enable(1'b0);
  endtask

  // ===========================================================================
  // long_counts: counts of 2^15 and more in every window of one gain
  // ===========================================================================
  task automatic test_long_counts();
    wait_ready("reset");
    start_estimation(14);
    src_gain[0] = 4'd10;
    stream(2 * 4 * (1 << 14) + 5000, 100);
    settle();
    void'(sets_match("after two sets of window_log2 14"));
    snapshot(10, 1'b0, "after two long sets");
    term_read(10, 6'h2B, "after two long sets");
    stream_hopping(3000, 100);
    settle();
    snapshot_all(1'b0, "after the long sets");
    snapshot(10, 1'b1, "halving the long counts");
    snapshot(10, 1'b0, "after halving the long counts");
    set_enable(1'b0);
  endtask

  // ===========================================================================
  // reset_traffic: rst_n in the middle of samples, a snapshot and a sweep
  // ===========================================================================
  task automatic test_reset_traffic();
    wait_ready("reset");
    start_estimation(10);
    stream_hopping(5000, 90);

    // Reset with samples flowing and the lanes half full
    source_on(90, 200);
    repeat (1500) @(negedge clk);
    reset_partition(9);
    repeat (100) @(negedge clk);

    // Reset again during the sweep
    reset_partition(8);
    wait_ready("a reset during the sweep");
    source_off();
    settle();
    snapshot_all(1'b0, "after resets in traffic");

    stream_hopping(6000, 80);
    settle();
    void'(sets_match("after the resets"));
    snapshot_all(1'b0, "after resets and a new stream");

    // Reset during a snapshot, then the first request after it
    fork
      snap_request(1'b0, 3, 0, 1'b1);
      begin
        repeat (40) @(negedge clk);
        reset_partition(8);
      end
    join
    wait_ready("a reset during a snapshot");
    snapshot(0, 1'b0, "first request after a reset");
    stream_hopping(3000, 100);
    settle();
    snapshot_all(1'b0, "after a reset during a snapshot");
    set_enable(1'b0);
  endtask

  // ===========================================================================
  // clear: the clear sweep alone and while a snapshot is read
  // ===========================================================================
  task automatic test_clear();
    wait_ready("reset");
    start_estimation(10);
    stream_hopping(5500, 90);
    settle();

    // Mid-set, with the source idle
    clear_banks();
    wait_ready("cfg_clear", -1);
    for (int g = 0; g < 16; g += 5) snapshot(g, 1'b0, "after a clear");
    stream_hopping(7000, 80);
    settle();
    snapshot_all(1'b0, "after a clear and a new stream");

    // A clear during a snapshot waits for its end
    fork
      snapshot(rand_range(0, 15), 1'b0, "with a clear waiting");
      begin
        repeat (30) @(negedge clk);
        @(negedge clk);
        cfg_clear  = 1'b1;
        reset_rise = cycle;
        ready_edge = -1;
        @(negedge clk);
        cfg_clear = 1'b0;
      end
    join
    est_clear(0);
    wait_ready("cfg_clear during a snapshot", -1);
    stream_hopping(4500, 100);
    settle();
    snapshot_all(1'b0, "after a clear during a snapshot");
    set_enable(1'b0);
  endtask

  // ===========================================================================
  // terms: single-term reads of every index, next to snapshots
  // ===========================================================================
  task automatic test_terms();
    wait_ready("reset");
    start_estimation(10);
    stream_hopping(7000, 100);
    settle();
    for (int index = 0; index < 64; index++) term_read(rand_range(0, 15), index, "of every index");
    for (int g = 0; g < 16; g++) begin
      term_read(g, rand_range(0, 63), "before a snapshot");
      snapshot(g, 1'b0, "after a term read");
    end
    for (int g = 0; g < 16; g++) begin
      snapshot(g, 1'b1, "before a term read");
      term_read(g, rand_range(0, 63), "after a snapshot");
    end
    set_enable(1'b0);
  endtask

  // ===========================================================================
  // snap_race: a request right behind the block that ends a stream
  // ===========================================================================
  // The last sample of a block reaches the window control two edges after
  // the port, so a request taken up to 4 edges after that sample may start
  // before the block has ended. From 5 edges on the snapshot must hold it.
  task automatic test_snap_race();
    int gain;
    wait_ready("reset");
    start_estimation(10);
    for (int k = 5; k < 17; k++) begin
      gain        = rand_range(0, 15);
      src_gain[0] = 4'(gain);
      stream(1024 - est_pos[0] % 1024 + 1024 * rand_range(0, 1), 100);
      while (cycle + 1 < last_sample_edge + k) @(negedge clk);
      snapshot(gain, 1'b0, $sformatf("taken %0d edges after the last sample", k));
    end
    set_enable(1'b0);
  endtask

  // ===========================================================================
  // peak: full-scale samples in every cycle, a gain change every 64
  // ===========================================================================
  // Each gain change lands 32 samples off the block grid, so the block it
  // closes is drained before the grid closes the next one. After the
  // 15-sample hold-off 49 of every 64 samples are accumulated, and each new
  // gain's set is committed within the 64 cycles that the top allows for
  // its fetch.
  localparam int PEAK_HOP = 64;

  real peak_from_ns = 0.0;
  real peak_to_ns   = 0.0;

  // Sets near the identity with every word non-zero
  function automatic coef_set_t peak_set();
    coef_set_t set;
    int        tap;
    set[15:0] = 16'(rand_range(16'h2800, 16'h5800));
    for (int c = 1; c < 9; c++) begin
      tap = rand_range(16'h0400, 16'h2000);
      set[16 * c +: 16] = 16'(rand_range(0, 1) ? tap : -tap);
    end
    return set;
  endfunction

  // A new set after every gain change, as the top fetches one
  task automatic peak_loads();
    logic [3:0] gain = src_gain[0];
    while (peak_on) begin
      @(posedge clk);
      if (src_gain[0] != gain) begin
        gain = src_gain[0];
        load_set(peak_set(), 9);
      end
    end
  endtask

  task automatic peak_stream(int count);
    @(negedge clk);
    src_mode[0]      = SRC_CONST;
    src_valid_pct[0] = 100;
    src_hop[0]       = PEAK_HOP;
    src_hop_left[0]  = (PEAK_HOP / 2 - est_pos[0] % PEAK_HOP + PEAK_HOP) % PEAK_HOP;
    src_hop_base[0]  = 0;
    src_hop_span[0]  = 16;
    src_burst[0]     = count;
    peak_on          = 1'b1;
    fork
      peak_loads();
      begin
        while (src_burst[0] != 0) @(posedge clk);
        peak_on = 1'b0;
      end
    join
    source_off();
  endtask

  task automatic test_peak();
    longint first_cycle = 0;
    longint first_valid = 0;
    longint last_cycle  = 0;
    longint last_valid  = 0;
    wait_ready("reset");
    load_set(peak_set(), 9);
    start_estimation(10);

    // Power window: three whole sets, from the first sample to the last
    fork
      peak_stream(3 * 4 * 1024);
      begin
        do @(posedge clk); while (rx_valid[0] !== 1'b1);
        peak_from_ns = $realtime;
        first_cycle  = cycle;
        first_valid  = valid_in[0];
        while (peak_on) begin
          peak_to_ns = $realtime;
          last_cycle = cycle;
          last_valid = valid_in[0];
          @(posedge clk);
        end
      end
    join
    $display("FIGURE power_from_ns %0.1f", peak_from_ns);
    $display("FIGURE power_to_ns %0.1f", peak_to_ns);
    note($sformatf("power window of %0d cycles with %0d samples",
                   last_cycle - first_cycle, last_valid - first_valid));
    // The stream ends on a set end, whose last block is still on its way
    // to the banks
    repeat (64) @(negedge clk);
    void'(sets_match("after the full-scale sets"));
    snapshot_all(1'b0, "after the full-scale sets");
    some_terms(8, "after the full-scale sets");

    // A stream that ends mid-set, read back with decay
    peak_stream(rand_range(5000, 7000));
    settle();
    void'(sets_match("after a part set"));
    snapshot_all(1'b1, "after a part set");
    snapshot_all(1'b0, "after the decay");
    set_enable(1'b0);
  endtask
