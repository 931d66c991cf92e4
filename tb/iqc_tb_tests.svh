// =============================================================================
// iqc_tb_tests.svh : workload, gain switch, registers, halving and latching
// =============================================================================

  // ===========================================================================
  // Shared steps
  // ===========================================================================
  longint irq_rise [$];
  logic   irq_last = 1'b0;

  always @(posedge axi_aclk) begin
    if (irq === 1'b1 && irq_last !== 1'b1) irq_rise.push_back(cycle);
    irq_last = irq;
  end

  task automatic measure_latency();
    int worst = -1;
    sources_off();
    wait_cycles(24);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      lat_in[ch]  = -1;
      lat_out[ch] = -1;
    end
    lat_probe = 1'b1;
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_mode[ch] = SRC_SINGLE;
    end
    wait_cycles(40);
    lat_probe = 1'b0;
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      if (lat_in[ch] < 0 || lat_out[ch] < 0)
        fail($sformatf("channel %0d: the probe sample never came out", ch));
      else if (int'(lat_out[ch] - lat_in[ch]) > worst)
        worst = int'(lat_out[ch] - lat_in[ch]);
    end
    $display("FIGURE corrector_latency %0d", worst);
  endtask

  // Read back the set of each channel's current gain and settle the scoreboard
  task automatic resolve_all();
    coef_set_t set;
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      read_set(ch, last_gain[ch], set);
      sb_resolve(ch, set);
    end
  endtask

  // Distinct sets for every channel and gain
  task automatic preload_sets(real spread);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      for (int g = 0; g < 16; g++) begin /*verilator unroll_disable*/
        load_set(ch, g, random_set(spread));
      end
    end
  endtask

  // a and h0 of every set, one word each, the other taps left as they are
  task automatic preload_first_words(real spread);
    coef_set_t set;
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      for (int g = 0; g < 16; g++) begin /*verilator unroll_disable*/
        set = random_set(spread);
        coef_write(0, ch, g, 0, set[31:0]);
        commit(ch);
      end
    end
  endtask

  // All four channels change gain in one cycle, one of them again a few
  // cycles later while its fetch is under way.
  task automatic gain_switch_burst(int second_ch, int second_delay, int first_offset);
    logic [3:0] next [4];
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      next[ch] = 4'((int'(src_gain[ch]) + 1 + rand_range(0, 3)) % 14);
      if (next[ch] == src_gain[ch]) next[ch] = 4'((int'(next[ch]) + 1) % 14);
    end
    wait_cycles(first_offset);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_gain[ch] = next[ch];
    end
    if (second_ch >= 0) begin
      wait_cycles(second_delay);
      src_gain[second_ch] = 4'((int'(src_gain[second_ch]) + 5) % 14);
    end
    wait_cycles(100);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      if (gs_armed[ch]) begin
        fail($sformatf("channel %0d: the new gain's set was never seen in use", ch));
        gs_armed[ch] = 1'b0;
      end
    end
  endtask

  task automatic uniform_sources(int valid_pct);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_mode[ch]      = SRC_UNIFORM;
      src_valid_pct[ch] = valid_pct;
      src_q_min[ch]     = 256;
    end
  endtask

  // ===========================================================================
  // workload
  // ===========================================================================
  // Channel 1 leaves gain 13 twice. Gain 11 takes 435 counted samples in
  // window 2 of the short set, seen under THRESHOLD 400 in the first round
  // and not under 512 in the second. Gain 10 takes 32,793 in window 2 of the
  // long set, seen in the second round only through bit 15 of its count.
  // Each round thus holds one fit that fails its count test, so that the
  // two rounds still take the same time.
  task automatic visit_gains(longint start);
    fork
      begin
        wait_until_cycle(start + 2250);
        src_gain[1] = 4'd11;
        wait_until_cycle(start + 2700);
        src_gain[1] = 4'd13;
        wait_until_cycle(start + 4096 + 131072 + 10000);
        src_gain[1] = 4'd10;
        wait_until_cycle(start + 4096 + 131072 + 10000 + 32768 + 40);
        src_gain[1] = 4'd13;
      end
    join_none
  endtask

  // Window counts of the fitted gain after the two sets. Channel 1 loses
  // the samples of its visits and a hold-off after each return.
  function automatic void workload_counts(int ch, output int counts [16]);
    for (int w = 0; w < 16; w++) begin
      counts[w] = (w < windows) ? (1 << 10) + (1 << 16) : 0;
    end
    counts[0] -= 15;
    if (ch == 1) counts[2] -= (2700 - 2250) + 15 + (32768 + 40) + 15;
  endfunction

  task automatic test_workload();
    logic [31:0] data;
    coef_set_t   set;
    real         expected_a;
    real         expected_h0;
    real         a;
    real         h;
    longint      first_round;
    real         power_from;
    real         power_to;
    bit          busy_seen;
    bit          round_ended;
    longint      window_edge [2];
    longint      window_valid [2][4];
    longint      window_length;
    int          status_reads;
    int          busy_reads;
    int          window_reads;
    int          window_busy;
    longint      sums [4][16];
    int          counts [16];
    int          smallest;
    int          resp;
    real         bench_a;
    real         bench_h [8];
    coef_set_t   bench_set;

    reset_all();
    reg_read(A_INFO, data);
    $display("FIGURE lanes %0d", data[5:0]);

    measure_latency();

    // Gain switches on preloaded sets
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_gain[ch] = 4'(ch);
    end
    uniform_sources(100);
    wait_cycles(32);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      for (int g = 0; g < 14; g++) begin /*verilator unroll_disable*/
        load_set(ch, g, random_set(0.3));
      end
    end
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      commit(ch);
    end
    gs_on = 1'b1;
    for (int n = 0; n < 8; n++) begin /*verilator unroll_disable*/
      gain_switch_burst(n % 4, 1 + n, 3 + n);
    end
    gs_on = 1'b0;
    note($sformatf("worst gain switch %0d cycles over the bursts", gs_worst));

    // Sustained estimation on imbalanced noise, one gain per channel.
    // Channels 0 to 2 are placed on gains 8, 13 and 14, which the bursts
    // reach seldom or never, so that passing fits depend on their counts.
    src_gain[0] = 4'd8;
    src_gain[1] = 4'd13;
    src_gain[2] = 4'd14;
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_mode[ch]      = SRC_NOISE;
      src_valid_pct[ch] = 100;
      src_sigma[ch]     = 350.0;
      src_q_gain[ch]    = 1.0 + 0.04 * (ch + 1);
      src_q_skew[ch]    = (2.0 + 1.5 * ch) * 3.141592653589793 / 180.0;
      sb_unknown_ok[ch] = 1'b1;
    end
    // The first set is short (window_log2 10), and window_log2 16, written
    // during it, is latched for the second. The interval between the rounds
    // of the two sets is then one set at the reset window length, with
    // CONTROL and the gains unchanged throughout. THRESHOLD 512 lets both
    // rounds fit every channel, so that the two rounds do the same work.
    // The monitor also sees the random level of irq before reset, so rises
    // are counted only from here on.
    irq_rise.delete();
    reg_write(A_IRQ_ENABLE, 32'h8);
    reg_write(A_THRESHOLD, 32'd400);
    start_estimation(1'b0, 10);
    model_on = 1'b0;
    first_round = cycle + (longint'(windows) << 10);
    visit_gains(cycle);
    set_control(1'b1, 1'b0, 16);
    start_service();

    // Power window: every channel streams and accumulates while the solver
    // runs. The window runs from the first read of STATUS that shows the
    // solver busy to the last, and the valid samples in it are taken from
    // the scoreboard's count at those reads.
    wait_until_cycle(first_round - 1000);
    busy_seen    = 1'b0;
    round_ended  = 1'b0;
    power_from   = 0.0;
    power_to     = 0.0;
    status_reads = 0;
    busy_reads   = 0;
    window_reads = 0;
    window_busy  = 0;
    while (cycle < first_round + 200000) begin
      reg_read(A_STATUS, data);
      if (data[4] && !busy_seen) begin
        busy_seen      = 1'b1;
        power_from     = $realtime;
        window_edge[0] = cycle;
        for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
          window_valid[0][ch] = valid_in[ch];
        end
      end
      if (busy_seen) begin
        status_reads++;
        if (data[4]) busy_reads++;
      end
      if (data[4]) begin
        power_to       = $realtime;
        window_edge[1] = cycle;
        window_reads   = status_reads;
        window_busy    = busy_reads;
        for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
          window_valid[1][ch] = valid_in[ch];
        end
      end
      if (busy_seen && !data[4] && data[3:0] == 0) begin
        round_ended = 1'b1;
        break;
      end
      wait_cycles(32);
    end
    if (!busy_seen) fail("solver never seen busy after the first set");
    $display("FIGURE power_from_ns %0.1f", power_from);
    $display("FIGURE power_to_ns %0.1f", power_to);

    // Every channel valid in every cycle of the window, and the solver busy
    // at every read in it, with its round over after the window
    window_length = window_edge[1] - window_edge[0];
    note($sformatf("power window of %0d cycles: valid samples %0d, %0d, %0d, %0d; solver busy at %0d of %0d STATUS reads",
                   window_length, window_valid[1][0] - window_valid[0][0], window_valid[1][1] - window_valid[0][1],
                   window_valid[1][2] - window_valid[0][2], window_valid[1][3] - window_valid[0][3],
                   window_busy, window_reads));
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      if (window_valid[1][ch] - window_valid[0][ch] != window_length)
        fail($sformatf("power window: channel %0d valid in %0d of %0d cycles",
                       ch, window_valid[1][ch] - window_valid[0][ch], window_length));
    end
    if (window_busy != window_reads)
      fail($sformatf("power window: solver idle at %0d of %0d STATUS reads", window_reads - window_busy, window_reads));
    if (busy_seen && !round_ended) fail("power window: the solver's round had not ended 200,000 cycles after the set");
    reg_write(A_THRESHOLD, 32'd512);

    // Estimation stops within the first block of the third set, so that the
    // banks keep the terms of the second round's fits.
    wait_until_cycle(first_round + (longint'(windows) << 16) - 2000);
    do begin
      reg_read(A_STATUS, data);
    end while (data[4:0] == 0 && cycle < first_round + (longint'(windows) << 16) + 20000);
    set_control(1'b0, 1'b0, 16);

    // Two round completions of channel 3, one set apart. The solver has
    // served channel 3 after the others, so the wait for it to go idle
    // before the fits are judged is short.
    while (irq_rise.size() < 2 && cycle < first_round + (longint'(windows) << 16) + 300000)
      wait_cycles(1024);
    if (irq_rise.size() < 2)
      fail($sformatf("only %0d round completions of channel 3", irq_rise.size()));
    else begin
      $display("FIGURE set_cycles %0d", irq_rise[1] - irq_rise[0]);
      if (irq_rise[1] - irq_rise[0] != longint'(windows) << 16)
        fail($sformatf("%0d cycles between the rounds of channel 3, expected one set of %0d",
                       irq_rise[1] - irq_rise[0], windows << 16));
    end
    wait_solver_idle(100000);
    stop_service();
    resolve_all();

    // Fits against the imbalance that was applied
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      reg_read(A_FIT_FAIL + 16'(4 * ch), data);
      if (data[15:0] != ((ch == 1) ? 16'h0C00 : 16'h0000))
        fail($sformatf("channel %0d: FIT_FAIL 0x%04h, expected 0x%04h", ch, data[15:0], (ch == 1) ? 16'h0C00 : 16'h0000));
      reg_read(A_ROUNDS + 16'(4 * ch), data);
      if (data[15:0] < 1) fail($sformatf("channel %0d: no round completed", ch));
      read_set(ch, last_gain[ch], set);
      expected_a  = 1.0 / (src_q_gain[ch] * $cos(src_q_skew[ch]));
      expected_h0 = -$sin(src_q_skew[ch]) / $cos(src_q_skew[ch]);
      a = real'($signed(set[15:0])) / 16384.0;
      if (a < expected_a * 0.985 || a > expected_a * 1.015)
        fail($sformatf("channel %0d: a = %f, expected about %f", ch, a, expected_a));
      for (int k = 0; k < 8; k++) begin /*verilator unroll_disable*/
        h = real'($signed(set[16 * (k + 1) +: 16])) / 32768.0;
        if (h < ((k == 0) ? expected_h0 : 0.0) - 0.015 || h > ((k == 0) ? expected_h0 : 0.0) + 0.015)
          fail($sformatf("channel %0d: h%0d = %f, expected about %f", ch, k, h, (k == 0) ? expected_h0 : 0.0));
      end
      $display("channel %0d: set%s", ch, set_text(set));

      // The same set against the bench's fit of the terms read back
      for (int y = 0; y < 4; y++) begin /*verilator unroll_disable*/
        for (int k = 0; k < 16; k++) begin /*verilator unroll_disable*/
          sums[y][k] = 0;
          if (!fit_uses(y, k)) continue;
          read_term(ch, last_gain[ch], y, k, sums[y][k], resp);
          if (resp != RESP_OKAY) fail($sformatf("channel %0d: TERM_SELECT answered %s", ch, resp_name(resp)));
        end
      end
      workload_counts(ch, counts);
      if (fit_double(sums, counts, 512, bench_a, bench_h) != 0) begin
        fail($sformatf("channel %0d: the bench's fit of gain %0d fails", ch, last_gain[ch]));
        continue;
      end
      bench_set = fit_to_set(bench_a, bench_h);
      smallest  = counts[0];
      for (int w = 1; w < windows; w++) begin
        if (counts[w] < smallest) smallest = counts[w];
      end
      $display("channel %0d: bench's fit%s, load shift %0d", ch, set_text(bench_set), load_shift(smallest));
      for (int c = 0; c < 9; c++) begin
        int got  = int'($signed(set[16 * c +: 16]));
        int want = int'($signed(bench_set[16 * c +: 16]));
        /*verilator unroll_disable*/
        if (got - want > 8 || want - got > 8)
          fail($sformatf("channel %0d: coefficient %0d is %0d, the bench's fit gives %0d", ch, c, got, want));
      end
      void'(fit_fp32_check($sformatf("channel %0d", ch), set, sums, counts, 512));
    end
    sources_off();
    wait_cycles(20);
  endtask

  // ===========================================================================
  // gain_switch
  // ===========================================================================
  bit host_traffic_on = 1'b0;
  bit host_traffic_busy = 1'b0;

  // Reads anywhere and writes to the sets of gains 14 and 15, which no
  // stimulus uses, to load the arbiter's host slot. Every fourth write is
  // followed by COMMIT of the staged set, whose burst stands in the way of
  // that channel's fetches.
  task automatic host_traffic();
    logic [31:0] data;
    int resp;
    host_traffic_busy = 1'b1;
    while (host_traffic_on) begin
      int m  = rand_range(0, 1);
      int ch = rand_range(0, 3);
      if (rand_range(0, 1) == 0) begin
        int g = rand_range(0, 15);
        int w = rand_range(0, 3);
        axi_read(coef_address(m, ch, g, w), data, resp);
        if (resp != RESP_OKAY || data !== coef_mem[m][coef_word_index(ch, g, w)])
          fail($sformatf("coefficient read %0d/%0d word %0d macro %0d answered %s 0x%08h, expected 0x%08h",
                         ch, g, w, m, resp_name(resp), data, coef_mem[m][coef_word_index(ch, g, w)]));
      end else begin
        int g = rand_range(14, 15);
        int w = rand_range(0, 3);
        coef_write(m, ch, g, w, 32'(rng_next()));
        if (rand_range(0, 3) == 0) flush_stage();
      end
    end
    host_traffic_busy = 1'b0;
  endtask

  task automatic test_gain_switch();
    reset_all();
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_gain[ch] = 4'(2 * ch);
    end
    uniform_sources(100);
    wait_cycles(32);
    preload_sets(0.3);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      commit(ch);
    end
    wait_cycles(300);

    gs_on = 1'b1;
    host_traffic_on = 1'b1;
    fork
      host_traffic();
    join_none
    for (int n = 0; n < 24; n++) begin /*verilator unroll_disable*/
      uniform_sources((n % 3 == 2) ? 70 : 100);
      gain_switch_burst((n % 2 == 0) ? (n / 2) % 4 : -1, 1 + (n % 11), 5 + n);
    end
    host_traffic_on = 1'b0;
    while (host_traffic_busy) @(posedge clk);

    // Same again with the host idle
    for (int n = 0; n < 8; n++) begin /*verilator unroll_disable*/
      gain_switch_burst(n % 4, 2 + n, 7 + n);
    end
    if (gs_measured < 100) fail($sformatf("only %0d gain switches measured", gs_measured));
    note($sformatf("worst gain switch %0d cycles with host traffic", gs_worst));

    // Every word that the traffic wrote, as the memory holds it now
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      for (int g = 14; g < 16; g++) begin /*verilator unroll_disable*/
        for (int w = 0; w < 4; w++) begin /*verilator unroll_disable*/
          for (int m = 0; m < 2; m++) begin /*verilator unroll_disable*/
            reg_expect(coef_address(m, ch, g, w), coef_mem[m][coef_word_index(ch, g, w)],
                       "coefficient word after the host traffic");
          end
        end
      end
    end

    commit_burst_switches();
    solver_burst_switches();
    gs_on = 1'b0;
    $display("FIGURE gain_switch_cycles %0d", gs_worst);
    fit_after_reset();
    sources_off();
    wait_cycles(20);
  endtask

  // ---------------------------------------------------------------------------
  // Gain switches behind bursts
  // ---------------------------------------------------------------------------
  // Every channel changes gain in one cycle, between first and other, and
  // second_ch once more second_delay cycles later, during its fetch
  task automatic change_all_gains(int second_ch, int second_delay, int first, int other);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_gain[ch] = 4'((src_gain[ch] == 4'(first)) ? other : first);
    end
    if (second_ch >= 0) begin
      wait_cycles(second_delay);
      src_gain[second_ch] = 4'((src_gain[second_ch] == 4'(first)) ? other : first);
    end
  endtask

  task automatic check_switches_seen();
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      if (gs_armed[ch]) begin
        fail($sformatf("channel %0d: the new gain's set was never seen in use", ch));
        gs_armed[ch] = 1'b0;
      end
    end
  endtask

  // A COMMIT of channel 1 with a staged set, and all four gains changing at
  // every offset from its issue. The burst holds channel 1's fetches from
  // the cycle after COMMIT reaches the coefficient store to its last write.
  task automatic commit_burst_switches();
    int     earlier_worst = gs_worst;
    longint start;
    uniform_sources(100);
    gs_worst = -1;
    for (int offset = 0; offset < 36; offset++) begin /*verilator unroll_disable*/
      coef_write(offset % 2, 1, 14 + offset % 2, offset % 3, 32'(rng_next()));
      start = cycle;
      fork
        commit(1);
        begin
          while (axi_issue_cycle < start) @(posedge clk);
          wait_until_cycle(axi_issue_cycle + offset);
          change_all_gains((offset % 3 == 0) ? -1 : 1, 1 + offset % 5, 2, 5);
        end
      join
      wait_cycles(80);
      check_switches_seen();
    end
    note($sformatf("worst gain switch %0d cycles behind a host burst", gs_worst));
    if (earlier_worst > gs_worst) gs_worst = earlier_worst;
  endtask

  // One set on channel 2, stepping through span gains from base every 64
  // samples
  task automatic solver_stream(int base, int span);
    src_gain[2]      = 4'(base);
    src_mode[2]      = SRC_NOISE;
    src_sigma[2]     = 400.0;
    src_q_gain[2]    = 1.05;
    src_q_skew[2]    = 0.05;
    src_valid_pct[2] = 100;
    src_hop[2]       = (span > 1) ? 64 : 0;
    src_hop_left[2]  = 64;
    src_hop_base[2]  = base;
    src_hop_span[2]  = span;
    src_burst[2]     = windows << 10;
    while (src_burst[2] > 0) @(posedge clk);
  endtask

  // One switch of every gain, with a host burst of channel 2 on odd turns
  task automatic switch_turn(int n);
    longint issued;
    if (n % 2 == 1) begin
      coef_write(0, 2, n % 4 / 2, 0, coef_mem[0][coef_word_index(2, n % 4 / 2, 0)]);
      issued = cycle;
      fork
        commit(2);
        begin
          while (axi_issue_cycle < issued) @(posedge clk);
          wait_until_cycle(axi_issue_cycle + rand_range(0, 24));
          change_all_gains(2, 1 + n % 5, 0, 1);
        end
      join
    end else begin
      change_all_gains((n % 4 == 0) ? -1 : n % 4, 2, 0, 1);
    end
  endtask

  // Cycles from the first write of a solver burst to the first sample
  // corrected with the set it wrote, with the memory otherwise idle
  localparam int LAND_LEAD = 19;

  // Channel 2 streams one set on gains 6 to 13 in turn, so that its round
  // fits eight gains and writes each passing set as a solver burst. During
  // the round every channel switches between gains 0 and 1 every 70 to 78
  // cycles, every other switch behind a host burst of channel 2, and some
  // switches are placed just ahead of the solver's bursts.
  task automatic solver_burst_switches();
    int          earlier_worst = gs_worst;
    int          switches = 0;
    logic [31:0] data;
    longint      start;
    longint      landed [2];
    longint      period;
    longint      target;
    coef_set_t   set;

    sources_off();
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_burst[ch] = 0;
    end
    wait_cycles(16);
    reg_write(A_THRESHOLD, 32'd40);
    start_estimation(1'b0, 10);
    model_on = 1'b0;
    solver_stream(6, 8);
    set_control(1'b0, 1'b0, 10);

    // Gains 0 and 1 hold sets that the bench knows and the round never fits
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_gain[ch]      = 4'(ch % 2);
      src_hop[ch]       = 0;
      src_mode[ch]      = SRC_UNIFORM;
      src_valid_pct[ch] = 100;
      src_q_min[ch]     = 256;
      src_burst[ch]     = -1;
    end
    start = cycle;
    do reg_read(A_STATUS, data); while (!data[4] && cycle - start < 2000);
    if (!data[4]) fail("solver never busy after the set of channel 2");

    // Channel 2 waits on gains 6 and 7 until the solver's sets show in its
    // output. The fits take equal time, so the later bursts follow at the
    // same spacing.
    gs_worst = -1;
    sb_unknown_ok[2] = 1'b1;
    for (int g = 6; g < 8; g++) begin /*verilator unroll_disable*/
      src_gain[2] = 4'(g);
      start = cycle;
      while (pend_n[2] == 0 && cycle - start < 5000) @(posedge clk);
      landed[g - 6] = (pend_n[2] > 0) ? pend_edge[2][0] : -1;
      read_set(2, g, set);
      sb_resolve(2, set);
    end
    sb_unknown_ok[2] = 1'b0;
    src_gain[2] = 4'd0;
    wait_cycles(80);
    period = landed[1] - landed[0];
    if (landed[0] < 0 || landed[1] < 0) begin
      fail("the solver's sets of gains 6 and 7 never showed on channel 2");
      period = 2000;
    end
    note($sformatf("solver sets of gains 6 and 7 in use from moments %0d and %0d", landed[0], landed[1]));

    // Switches from 16 to 4 cycles before the first write of the bursts of
    // gains 8 to 11, each behind a host burst of channel 2 as well, with
    // ordinary switches in between
    for (int k = 2; k < 6; k++) begin /*verilator unroll_disable*/
      target = landed[0] + k * period - LAND_LEAD - 16 + 4 * (k - 2);
      while (cycle + 160 < target) begin
        start = cycle + rand_range(70, 78);
        switch_turn(switches);
        switches++;
        wait_until_cycle(start);
      end
      coef_write(0, 2, 0, 0, coef_mem[0][coef_word_index(2, 0, 0)]);
      wait_until_cycle(target - 10 + 4 * (k % 2));
      fork
        commit(2);
        begin
          wait_until_cycle(target);
          change_all_gains(2, 2, 0, 1);
        end
      join
      switches++;
      wait_cycles(75);
    end
    wait_cycles(80);
    check_switches_seen();
    reg_read(A_FIT_FAIL + 16'd8, data);
    note($sformatf("worst gain switch %0d cycles over %0d switches during the round (FIT_FAIL_2 0x%04h)",
                   gs_worst, switches, data[15:0]));
    if (earlier_worst > gs_worst) gs_worst = earlier_worst;

    // Core reset while the fit of gain 13 converts its coefficients to fixed
    // point, 15 to 7 cycles before its burst. A host burst in the way of a
    // solver burst delays the fits after it, so the set of gain 12 is timed
    // again first.
    sb_unknown_ok[2] = 1'b1;
    src_gain[2] = 4'd12;
    start = cycle;
    while (pend_n[2] == 0 && cycle - start < 5000) @(posedge clk);
    landed[0] = (pend_n[2] > 0) ? pend_edge[2][0] : -1;
    if (landed[0] < 0) fail("the solver's set of gain 12 never showed on channel 2");
    read_set(2, 12, set);
    sb_resolve(2, set);
    sb_unknown_ok[2] = 1'b0;
    sources_off();
    reg_read(A_STATUS, data);
    if (!data[4]) fail("solver idle before the fit of gain 13 ended");
    wait_until_cycle(landed[0] + period - LAND_LEAD - 15);
    pulse_core_reset(CORE_RESET_CYCLES);
    check_core_recovery(RESET_CORE, core_rise_edge, 1'b0);
    reg_expect(A_STATUS, 32'h0, "STATUS after a core reset during a fit");
    reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after a core reset during a fit");
    reg_expect(A_ROUNDS + 16'd8, 32'h0, "ROUNDS_2 after a core reset during a fit");
    reg_expect(A_FIT_FAIL + 16'd8, 32'h0, "FIT_FAIL_2 after a core reset during a fit");
    for (int g = 6; g < 14; g++) begin /*verilator unroll_disable*/
      reg_expect(coef_address(0, 2, g, 0), 32'h0000_4000, "word 0 of channel 2 after a core reset during a fit");
      reg_expect(coef_address(1, 2, g, 2), 32'h0, "word 2 of channel 2 after a core reset during a fit");
    end
  endtask

  // ===========================================================================
  // Fit after a core reset
  // ===========================================================================
  // One set on gain 6 alone after the reset in the middle of a fit, and its
  // fit against the bench's own fit of the reference terms
  task automatic fit_after_reset();
    coef_set_t   set;
    coef_set_t   bench_set;
    longint      sums [4][16];
    int          counts [16];
    real         bench_a;
    real         bench_h [8];
    int          rounds [4] = '{0, 0, 0, 0};

    sources_off();
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_burst[ch] = 0;
    end
    sb_unknown_ok[2] = 1'b1;
    reg_write(A_THRESHOLD, 32'd512);
    start_estimation(1'b0, 10);
    solver_stream(6, 1);
    rounds[2] = 1;
    wait_rounds(rounds, 40000);
    wait_solver_idle(20000);
    reg_expect(A_FIT_FAIL + 16'd8, 32'h0, "FIT_FAIL_2 after the fit that followed the reset");
    read_set(2, 6, set);
    sb_resolve(2, set);
    for (int y = 0; y < 4; y++) begin
      for (int k = 0; k < 16; k++) sums[y][k] = est_sum[2][6][y][k];
    end
    for (int w = 0; w < 16; w++) counts[w] = (w < windows) ? est_count[2][6][w] : 0;
    if (fit_double(sums, counts, 512, bench_a, bench_h) != 0) begin
      fail("the bench's fit of the set after the reset fails");
    end else begin
      bench_set = fit_to_set(bench_a, bench_h);
      for (int c = 0; c < 9; c++) begin
        int got  = int'($signed(set[16 * c +: 16]));
        int want = int'($signed(bench_set[16 * c +: 16]));
        /*verilator unroll_disable*/
        if (got - want > 8 || want - got > 8)
          fail($sformatf("fit after the reset: coefficient %0d is %0d, the bench's fit gives %0d", c, got, want));
      end
      void'(fit_fp32_check("fit after the reset", set, sums, counts, 512));
    end
    check_bank(2, 6, "set after a core reset during a fit");
    sb_unknown_ok[2] = 1'b0;
  endtask

  // ===========================================================================
  // registers
  // ===========================================================================
  // One write at a word of the memory map, read back before and after the
  // commit of its channel
  task automatic coef_line_write(logic [8:0] line, logic [31:0] data, logic [3:0] strb, string what);
    int          m     = line >> 8;
    int          ch    = (line >> 6) & 3;
    int          g     = (line >> 2) & 15;
    int          w     = line & 3;
    logic [31:0] earlier = coef_mem[m][line & 8'hFF];
    coef_write(m, ch, g, w, data, strb);
    if (w < 3) begin
      reg_expect(A_COEF + 16'(4 * line), earlier, {what, ", staged and not committed"});
      commit(ch);
    end
    reg_expect(A_COEF + 16'(4 * line), coef_mem[m][line & 8'hFF], what);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] earlier;
    logic [15:0] read_only [20];
    logic [15:0] outside [12];
    logic [8:0]  walk [20];
    logic [8:0]  bytes [64];
    int          resp;
    int          rounds [4];
    int          target [4];
    int          seen;
    coef_set_t   set;
    longint      value;
    longint      start;
    bit          found;

    reset_all();
    axi_jitter = 1'b1;

    // Reset values
    reg_expect(A_ID, ID_VALUE, "ID");
    reg_expect(A_CONTROL, 32'h0000_1000, "CONTROL after reset");
    reg_expect(A_THRESHOLD, 32'd1024, "THRESHOLD after reset");
    reg_expect(A_STATUS, 32'h0, "STATUS after reset");
    reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    reg_expect(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      reg_expect(A_FIT_FAIL + 16'(4 * ch), 32'h0, "FIT_FAIL after reset");
      reg_expect(A_DROPS + 16'(4 * ch), 32'h0, "DROPS after reset");
      reg_expect(A_ROUNDS + 16'(4 * ch), 32'h0, "ROUNDS after reset");
    end
    reg_expect(A_TERM_SELECT, 32'h0, "TERM_SELECT after reset");
    reg_expect(A_TERM_LOW, 32'h0, "TERM_LOW after reset");
    reg_expect(A_TERM_HIGH, 32'h0, "TERM_HIGH after reset");
    reg_expect(A_INFO, 32'h0000_0410, "INFO");
    if (irq !== 1'b0) fail("irq high after reset");

    // Read-only registers ignore writes
    read_only = '{A_ID, A_STATUS, A_FIT_FAIL, A_FIT_FAIL + 4, A_FIT_FAIL + 8, A_FIT_FAIL + 12,
                  A_DROPS, A_DROPS + 4, A_DROPS + 8, A_DROPS + 12, A_ROUNDS, A_ROUNDS + 4,
                  A_ROUNDS + 8, A_ROUNDS + 12, A_TERM_LOW, A_TERM_HIGH, A_INFO, A_INFO, A_ID, A_STATUS};
    foreach (read_only[n]) begin /*verilator unroll_disable*/
      reg_read(read_only[n], earlier);
      reg_write(read_only[n], 32'hFFFF_FFFF);
      reg_expect(read_only[n], earlier, "read-only register after a write");
    end

    // Read-write fields and window_log2 limits
    reg_write(A_CONTROL, 32'hFFFF_FFFF);
    reg_expect(A_CONTROL, 32'h0000_1003, "CONTROL all ones");
    reg_write(A_CONTROL, 32'h0000_0000);
    reg_expect(A_CONTROL, 32'h0000_0A00, "CONTROL all zeros");
    for (int w = 0; w < 32; w++) begin /*verilator unroll_disable*/
      reg_write(A_CONTROL, {19'd0, 5'(w), 8'h02});
      reg_expect(A_CONTROL, {19'd0, 5'((w < 10) ? 10 : (w > 16) ? 16 : w), 8'h02},
                 $sformatf("CONTROL window_log2 %0d", w));
    end
    reg_write(A_THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(A_THRESHOLD, 32'h0FFF_FFFF, "THRESHOLD all ones");
    reg_write(A_THRESHOLD, 32'h1234_5678);
    reg_expect(A_THRESHOLD, 32'h0234_5678, "THRESHOLD pattern");
    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(A_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE all ones");
    reg_write(A_IRQ_ENABLE, 32'h0);
    reg_write(A_TERM_SELECT, 32'hFFFF_FFFF);
    reg_expect(A_TERM_SELECT, 32'h0000_3F3F, "TERM_SELECT all ones");
    reg_expect(A_TERM_LOW, 32'h0, "TERM_LOW of an empty bank");
    reg_expect(A_TERM_HIGH, 32'h0, "TERM_HIGH of an empty bank");

    // Byte strobes
    reg_write(A_THRESHOLD, 32'h0A0B_0C0D);
    reg_write(A_THRESHOLD, 32'hFFFF_FFFF, RESP_OKAY, 4'b0001);
    reg_expect(A_THRESHOLD, 32'h0A0B_0CFF, "THRESHOLD byte 0");
    reg_write(A_THRESHOLD, 32'hFFFF_FFFF, RESP_OKAY, 4'b0100);
    reg_expect(A_THRESHOLD, 32'h0AFF_0CFF, "THRESHOLD byte 2");
    reg_write(A_THRESHOLD, 32'hFFFF_FFFF, RESP_OKAY, 4'b1000);
    reg_expect(A_THRESHOLD, 32'h0FFF_0CFF, "THRESHOLD byte 3");
    reg_write(A_THRESHOLD, 32'h0000_0000, RESP_OKAY, 4'b0000);
    reg_expect(A_THRESHOLD, 32'h0FFF_0CFF, "THRESHOLD no strobe");
    reg_write(A_THRESHOLD, 32'h0000_0000, RESP_OKAY, 4'b0010);
    reg_expect(A_THRESHOLD, 32'h0FFF_00FF, "THRESHOLD byte 1");
    reg_write(A_CONTROL, 32'h0000_0A00);
    reg_write(A_CONTROL, 32'hFFFF_0C02, RESP_OKAY, 4'b0010);
    reg_expect(A_CONTROL, 32'h0000_0C00, "CONTROL byte 1");
    reg_write(A_CONTROL, 32'hFFFF_FF02, RESP_OKAY, 4'b0001);
    reg_expect(A_CONTROL, 32'h0000_0C02, "CONTROL byte 0");
    reg_write(A_CONTROL, 32'h0000_1000);
    reg_write(A_THRESHOLD, 32'd1024);

    // Addresses outside the map
    outside = '{16'h0060, 16'h0064, 16'h00FC, 16'h0100, 16'h0800, 16'h0FFC,
                16'h1800, 16'h1FFC, 16'h2000, 16'h4004, 16'h8000, 16'hFFFC};
    foreach (outside[n]) begin /*verilator unroll_disable*/
      axi_read(outside[n], data, resp);
      if (resp != RESP_DECERR) fail($sformatf("read of 0x%04h answered %s, expected DECERR", outside[n], resp_name(resp)));
      axi_write(outside[n], 32'h0000_0000, 4'hF, resp);
      if (resp != RESP_DECERR) fail($sformatf("write to 0x%04h answered %s, expected DECERR", outside[n], resp_name(resp)));
    end
    reg_expect(A_CONTROL, 32'h0000_1000, "CONTROL after writes outside the map");
    reg_expect(A_THRESHOLD, 32'd1024, "THRESHOLD after writes outside the map");
    reg_expect(A_COEF, 32'h0000_4000, "coefficient word 0 after writes outside the map");

    // Samples flow before the memory changes, so that every gain is settled
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_gain[ch] = 4'(2 + ch);
    end
    uniform_sources(80);
    wait_cycles(64);

    // Coefficient memory: every address line both ways from all zeros and
    // all ones, then single bytes at random words. Words 0 to 2 are staged
    // until COMMIT (interface, section 3.2), so each reads its old value
    // until the commit of its channel.
    for (int n = 0; n < 20; n++) begin /*verilator unroll_disable*/
      walk[n] = (n < 10) ? ((n == 0) ? 9'h000 : 9'(1 << (n - 1))) : ((n == 10) ? 9'h1FF : 9'h1FF ^ 9'(1 << (n - 11)));
      coef_line_write(walk[n], 32'(rng_next()), 4'hF, "coefficient address line");
    end
    for (int n = 0; n < 64; n++) begin /*verilator unroll_disable*/
      bytes[n] = 9'(rand_range(0, 511));
      coef_line_write(bytes[n], 32'(rng_next()), 4'(rand_range(0, 15)), "coefficient byte write");
    end
    foreach (walk[n]) begin /*verilator unroll_disable*/
      reg_expect(A_COEF + 16'(4 * walk[n]), coef_mem[walk[n] >> 8][walk[n] & 8'hFF], "coefficient address line");
    end

    // A second set while one is staged answers SLVERR, word 3 bypasses the
    // buffer, and COMMIT without wstrb[0] commits nothing
    reg_read(coef_address(0, 1, 7, 1), earlier);
    coef_write(0, 1, 7, 1, 32'h1357_9BDF);
    coef_write(1, 2, 7, 1, 32'h2468_ACE0);
    coef_write(1, 2, 7, 3, 32'h0F1E_2D3C);
    reg_expect(coef_address(1, 2, 7, 3), 32'h0F1E_2D3C, "word 3 written while a set is staged");
    reg_write(A_COMMIT, 32'h1, RESP_OKAY, 4'b0010);
    wait_cycles(64);
    reg_expect(coef_address(0, 1, 7, 1), earlier, "staged word after COMMIT without wstrb[0]");
    commit(1);
    reg_expect(coef_address(0, 1, 7, 1), 32'h1357_9BDF, "staged word after COMMIT");
    reg_expect(coef_address(1, 2, 7, 1), coef_mem[1][coef_word_index(2, 7, 1)], "word refused while another set was staged");
    wait_cycles(200);

    // COMMIT moves a rewritten set into its corrector, and only COMMIT
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      write_set(ch, 2 + ch, random_set(0.4));
      wait_cycles(100);
      commit(ch);
      wait_cycles(300);
      if (sb_use[ch] != mem_set(ch, 2 + ch)) fail($sformatf("channel %0d: committed set not in use", ch));
    end
    reg_write(A_COMMIT, 32'hFFFF_FFFC);
    wait_cycles(100);

    // Atomic term reads while every channel accumulates
    sources_off();
    wait_cycles(16);
    reg_write(A_CONTROL, 32'h0000_0A00);
    reg_write(A_COMMAND, 32'h1);
    reg_read(A_STATUS, data);
    if (!data[5]) fail("STATUS.clear_busy low right after COMMAND.clear");
    wait_cycles(300);
    reg_expect(A_STATUS, 32'h0, "STATUS after the clear");
    // THRESHOLD at its largest: the solver snapshots every gain of every
    // channel and fits none, so the sets in use stay known. The reads run
    // while the rounds of the first set retake the banks, and those rounds
    // set the round bits.
    reg_write(A_THRESHOLD, 32'h0FFF_FFFF);
    start_estimation(1'b0, 10);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_mode[ch]      = SRC_NOISE;
      src_valid_pct[ch] = 100;
      src_sigma[ch]     = 400.0;
      src_q_gain[ch]    = 1.05;
      src_q_skew[ch]    = 0.05;
    end
    reg_write(A_IRQ_STATUS, 32'hFFF);
    read_rounds(rounds);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      target[ch] = rounds[ch] + 1;
    end
    wait_cycles(windows << 10);
    for (int n = 0; n < 24; n++) begin
      int ch = rand_range(0, 3);
      int y  = rand_range(0, 3);
      int k  = rand_range(0, 15);
      /*verilator unroll_disable*/
      watch_ch = ch;
      watch_g  = 2 + ch;
      watch_y  = y;
      watch_k  = k;
      watch_values.delete();
      watch_values.push_back(est_sum[ch][2 + ch][y][k]);
      watch_on = 1'b1;
      wait_cycles(64);
      read_term(ch, 2 + ch, y, k, value, resp);
      watch_on = 1'b0;
      found = 1'b0;
      foreach (watch_values[v]) begin /*verilator unroll_disable*/
        if (watch_values[v] == value) found = 1'b1;
      end
      if (resp != RESP_OKAY) fail($sformatf("TERM_SELECT answered %s", resp_name(resp)));
      else if (!found)
        fail($sformatf("term ch %0d gain %0d type %0d lag %0d read %0d during accumulation, model held %0d to %0d",
                       ch, 2 + ch, y, k, value, watch_values[0], watch_values[watch_values.size() - 1]));
      wait_cycles(rand_range(50, 400));
    end
    wait_rounds(target, 200000);
    sources_off();
    wait_cycles(64);
    wait_solver_idle(100000);

    // Round bits, enable mask and write-one-to-clear, with estimation quiet
    reg_read(A_IRQ_STATUS, data);
    if (data[3:0] != 4'hF) fail($sformatf("IRQ_STATUS 0x%08h after rounds of every channel", data));
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE 0");
    reg_write(A_IRQ_ENABLE, 32'h2);
    wait_cycles(8);
    if (irq !== 1'b1) fail("irq low with round_done[1] set and enabled");
    reg_write(A_IRQ_STATUS, 32'h0);
    reg_expect(A_IRQ_STATUS, 32'hF, "IRQ_STATUS after writing 0", 32'hF);
    reg_write(A_IRQ_STATUS, 32'h2, RESP_OKAY, 4'b0000);
    reg_expect(A_IRQ_STATUS, 32'hF, "IRQ_STATUS after a write without strobes", 32'hF);
    reg_write(A_IRQ_STATUS, 32'h2);
    reg_expect(A_IRQ_STATUS, 32'hD, "IRQ_STATUS after clearing bit 1", 32'hF);
    wait_cycles(8);
    if (irq !== 1'b0) fail("irq high after its only enabled bit was cleared");
    reg_write(A_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing every bit");
    reg_write(A_IRQ_ENABLE, 32'h0);
    read_rounds(rounds);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      if (rounds[ch] < target[ch]) fail($sformatf("ROUNDS_%0d is %0d, expected at least %0d", ch, rounds[ch], target[ch]));
    end

    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_mode[ch]  = SRC_UNIFORM;
      src_q_min[ch] = 256;
    end

    // Host rewrites reach the corrector only through COMMIT
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      write_set(ch, last_gain[ch], random_set(0.2));
      wait_cycles(rand_range(10, 200));
      commit(ch);
      wait_cycles(300);
      if (sb_use[ch] != mem_set(ch, last_gain[ch])) fail($sformatf("channel %0d: host set not in use after COMMIT", ch));
    end

    // Clear zeroes banks
    sources_off();
    wait_cycles(16);
    start_estimation(1'b0, 10);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      check_term(ch, 2 + ch, 0, 0, 0, "after COMMAND.clear");
      check_term(ch, 2 + ch, 3, 15, 0, "after COMMAND.clear");
    end

    // Dropped blocks: short gain runs while snapshots hold the flush register
    model_on = 1'b0;
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_gain[ch]      = 4'(2 + ch);
      src_mode[ch]      = SRC_UNIFORM;
      src_q_min[ch]     = 0;
      src_valid_pct[ch] = 100;
      src_hop[ch]       = 17 + ch;
      src_hop_left[ch]  = 0;
      src_hop_base[ch]  = 2 + ch;
      src_hop_span[ch]  = 2;
    end
    start = cycle;
    seen = 0;
    while (seen == 0 && cycle - start < 120000) begin
      wait_cycles(2000);
      reg_read(A_DROPS, data);
      seen = data[15:0];
    end
    sources_off();
    wait_cycles(64);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      reg_read(A_DROPS + 16'(4 * ch), data);
      if (data[15:0] == 0) fail($sformatf("channel %0d: no dropped block counted", ch));
      reg_write(A_DROPS + 16'(4 * ch), 32'h0);
      reg_expect(A_DROPS + 16'(4 * ch), data, "DROPS after a write");
    end
    reg_read(A_IRQ_STATUS, data);
    if (data[11:8] != 4'hF) fail($sformatf("IRQ_STATUS 0x%08h: block_dropped not set for every channel", data));
    reg_write(A_IRQ_ENABLE, 32'h100);
    wait_cycles(8);
    if (irq !== 1'b1) fail("irq low with block_dropped[0] set and enabled");
    reg_write(A_IRQ_STATUS, 32'hF00);
    reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing block_dropped", 32'hF00);
    wait_cycles(8);
    if (irq !== 1'b0) fail("irq high after block_dropped was cleared");
    set_control(1'b0, 1'b0, 16);
    wait_cycles(20);
  endtask

  // ===========================================================================
  // halving
  // ===========================================================================
  // One lag in each window, every type
  task automatic check_bank(int ch, int gain, string what);
    int lags [4] = '{0, 6, 11, 15};
    for (int y = 0; y < 4; y++) begin /*verilator unroll_disable*/
      foreach (lags[n]) begin /*verilator unroll_disable*/
        check_term(ch, gain, y, lags[n], est_sum[ch][gain][y][lags[n]], what);
      end
    end
  endtask

  task automatic expect_rounds(input int expected [4], input string what);
    int rounds [4];
    read_rounds(rounds);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      if (rounds[ch] != expected[ch])
        fail($sformatf("channel %0d: %0d rounds %s, expected %0d", ch, rounds[ch], what, expected[ch]));
    end
  endtask

  // Stream exactly one set on every channel and wait for its round
  task automatic one_set_round(input int rounds_before [4], output int rounds_after [4]);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_burst[ch] = windows << model_wlog;
      rounds_after[ch] = rounds_before[ch] + ((src_mode[ch] != SRC_OFF) ? 1 : 0);
    end
    wait_cycles((windows << model_wlog) + 16);
    wait_rounds(rounds_after, 300000);
    wait_solver_idle(100000);
  endtask

  localparam int HALVING_GAIN [4] = '{1, 6, 11, 0};

  task automatic test_halving();
    int          rounds [4] = '{0, 0, 0, 0};
    int          after  [4];
    int          most;
    logic [31:0] data;

    // Channel 0 alone keeps the later rounds to about 3,400 cycles. Its Q at
    // -2048 gives full-scale products of both signs. I at 2040 rounds to
    // 510, just below the saturation at 511, so that an early saturation
    // shows in the sums.
    reset_all();
    src_gain[0]      = 4'd1;
    src_mode[0]      = SRC_CONST;
    src_const_i[0]   = 12'd2040;
    src_const_q[0]   = 12'h800;
    src_valid_pct[0] = 100;
    src_burst[0]     = 0;
    reg_write(A_THRESHOLD, 32'h0FFF_FFFF);

    // Channels 1 to 3 join for the first two rounds only. Channel 3 sits on
    // gain 0, whose snapshot opens its round, so that the decay of that
    // snapshot cannot be left over from the term reads before it.
    for (int ch = 1; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_gain[ch]      = HALVING_GAIN[ch];
      src_mode[ch]      = SRC_CONST;
      src_const_i[ch]   = 12'(1200 - 700 * ch);
      src_const_q[ch]   = 12'(-900 + 500 * ch);
      src_valid_pct[ch] = 100;
      src_burst[ch]     = 0;
    end

    // Decay off: the snapshot leaves the sums
    start_estimation(1'b0, 10);
    one_set_round(rounds, after);
    rounds = after;
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      check_bank(ch, HALVING_GAIN[ch], "decay off");
    end

    // Decay on: the snapshot halves what it read, in every channel
    set_control(1'b1, 1'b1, 10);
    one_set_round(rounds, after);
    rounds = after;
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      for (int g = 0; g < 16; g++) begin /*verilator unroll_disable*/
        est_halve(ch, g);
      end
      check_bank(ch, HALVING_GAIN[ch], "decay on");
    end
    check_term(0, 2, 0, 0, 0, "unused gain");
    for (int ch = 1; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_mode[ch] = SRC_OFF;
    end

    // Counts after halving, seen through the threshold: one above the
    // largest count leaves the gain unseen, the largest count makes it seen
    // (and its fit fails, since a constant input gives a singular matrix).
    for (int pass = 0; pass < 2; pass++) begin /*verilator unroll_disable*/
      most = 0;
      for (int w = 0; w < windows; w++) begin /*verilator unroll_disable*/
        if (est_count[0][1][w] + (1 << model_wlog) > most) most = est_count[0][1][w] + (1 << model_wlog);
      end
      reg_write(A_THRESHOLD, 32'((pass == 0) ? most + 1 : most));
      one_set_round(rounds, after);
      rounds = after;
      for (int g = 0; g < 16; g++) begin /*verilator unroll_disable*/
        est_halve(0, g);
      end
      reg_read(A_FIT_FAIL, data);
      if (data[1] != pass)
        fail($sformatf("FIT_FAIL_0 0x%04h with THRESHOLD %0d, expected gain 1 %s", data[15:0],
                       (pass == 0) ? most + 1 : most, (pass == 0) ? "unseen" : "seen and failed"));
      check_bank(0, 1, "after the count checks");
    end
    sources_off();
    set_control(1'b0, 1'b0, 16);
    wait_cycles(20);
  endtask

  // ===========================================================================
  // latching
  // ===========================================================================
  // Reads a few terms of every gain of channel 0 and tells which gains the
  // last round halved; a gain must be halved whole or not at all.
  // Four terms per gain reach every bank and every window.
  task automatic classify_halving(output bit halved [16], output bit mixed);
    int     types [4] = '{0, 1, 2, 3};
    int     lags  [4] = '{0, 5, 9, 14};
    longint value;
    int     resp;
    int     whole;
    int     half;
    mixed = 1'b0;
    for (int g = 0; g < 16; g++) begin /*verilator unroll_disable*/
      whole = 0;
      half  = 0;
      foreach (lags[n]) begin /*verilator unroll_disable*/
        read_term(0, g, types[n], lags[n], value, resp);
        if (value == est_sum[0][g][types[n]][lags[n]]) whole++;
        if (value == (est_sum[0][g][types[n]][lags[n]] >>> 1)) half++;
      end
      halved[g] = (half == 4);
      if (whole != 4 && half != 4) begin
        mixed = 1'b1;
        fail($sformatf("gain %0d: %0d terms unchanged and %0d halved by one snapshot", g, whole, half));
      end
      if (halved[g]) est_halve(0, g);
    end
  endtask

  task automatic test_latching();
    int          rounds [4] = '{0, 0, 0, 0};
    int          after  [4];
    bit          halved [16];
    bit          mixed;
    int          first;
    logic [31:0] data;
    logic [31:0] word;
    coef_set_t   earlier [16];
    coef_set_t   set;
    int          round_length;

    reset_all();
    reg_write(A_THRESHOLD, 32'h0FFF_FFFF);
    for (int ch = 0; ch < 3; ch++) begin /*verilator unroll_disable*/
      src_gain[ch]      = 4'(ch);
      src_mode[ch]      = SRC_NOISE;
      src_sigma[ch]     = 500.0;
      src_q_gain[ch]    = 0.95;
      src_q_skew[ch]    = -0.04;
      src_valid_pct[ch] = 100;
      src_burst[ch]     = 0;
    end
    start_estimation(1'b0, 10);

    // window_log2 written in the middle of a set applies from the next set.
    // Channel 0 streams alone, so its rounds never wait behind another.
    src_burst[0] = -1;
    while (!(est_win[0] == 1 && est_pos[0] > 300)) @(posedge clk);
    set_control(1'b1, 1'b0, 11);
    while (!(est_sets[0] == 1 && est_win[0] == 2)) @(posedge clk);
    set_control(1'b1, 1'b0, 10);
    while (!(est_sets[0] == 2 && est_win[0] == 1 && est_pos[0] > 500)) @(posedge clk);
    src_burst[0] = 0;
    after = '{2, 0, 0, 0};
    wait_rounds(after, 100000);
    wait_solver_idle(100000);
    check_bank(0, 0, "window length latched per set");
    expect_rounds(after, "after two sets of channel 0");

    // Set-done while pending. Channels 1 and 2 stream one set each and
    // channel 0 two, with every gain in every window. Channel 0 was served
    // last, so its round waits behind theirs and starts after its second
    // set-done, which merges into the pending bit: two sets, one round.
    start_estimation(1'b0, 10);
    src_gain[0]     = 4'd0;
    src_hop[0]      = 64;
    src_hop_left[0] = 64;
    src_hop_base[0] = 0;
    src_hop_span[0] = 16;
    src_burst[0]    = 2 * (windows << 10);
    src_burst[1]    = windows << 10;
    src_burst[2]    = windows << 10;
    wait_cycles((windows << 10) + 8);
    do reg_read(A_STATUS, data); while (!data[4]);
    round_length = cycle;
    wait_cycles(3000);
    reg_read(A_STATUS, data);
    if (data[0] !== 1'b1 || data[4] !== 1'b1)
      fail($sformatf("STATUS 0x%08h while channels 1 and 2 are served, expected channel 0 pending", data));
    do reg_read(A_STATUS, data); while (data[4] || data[3:0] != 0);
    round_length = int'(cycle - round_length) / 3;
    note($sformatf("a round of 16 snapshots took %0d cycles", round_length));
    after = '{3, 1, 1, 0};
    expect_rounds(after, "after two more sets of channel 0 and one of channels 1 and 2");
    rounds = after;
    for (int ch = 1; ch < 3; ch++) begin /*verilator unroll_disable*/
      check_bank(ch, ch, "one set each");
      src_mode[ch] = SRC_OFF;
    end

    // Decay raised, then lowered, in the middle of a round
    for (int pass = 0; pass < 2; pass++) begin /*verilator unroll_disable*/
      for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
        src_burst[ch] = windows << model_wlog;
      end
      wait_cycles((windows << model_wlog) + 8);
      do reg_read(A_STATUS, data); while (!data[4]);
      wait_cycles(round_length / 3 + rand_range(0, round_length / 4));
      set_control(1'b1, pass == 0, 10);
      after = rounds;
      after[0] = rounds[0] + 1;
      wait_rounds(after, 300000);
      rounds = after;
      wait_solver_idle(100000);
      classify_halving(halved, mixed);
      first = 16;
      for (int g = 15; g >= 0; g--) begin /*verilator unroll_disable*/
        if (halved[g] == (pass == 0)) first = g;
      end
      for (int g = first; g < 16; g++) begin /*verilator unroll_disable*/
        if (halved[g] != (pass == 0))
          fail($sformatf("decay change mid-round: gain %0d %s though an earlier gain was %s",
                         g, halved[g] ? "halved" : "kept", halved[g] ? "kept" : "halved"));
      end
      if (first == 0 || first == 16)
        fail($sformatf("decay change mid-round took effect for %s gain", (first == 0) ? "every" : "no"));
    end
    set_control(1'b1, 1'b0, 10);

    // THRESHOLD lowered after the fit of gain 4 has ended: gains 6 and up
    // must be fitted with the new value, gain 4 with the old one.
    for (int g = 0; g < 16; g++) begin /*verilator unroll_disable*/
      read_set(0, g, earlier[g]);
    end
    reg_write(A_THRESHOLD, 32'd1);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      sb_unknown_ok[ch] = 1'b1;
    end
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_burst[ch] = windows << model_wlog;
    end
    wait_cycles((windows << model_wlog) + 8);
    do reg_read(A_STATUS, data); while (!data[4]);
    do reg_read(coef_address(0, 0, 4, 0), word); while (word == earlier[4][31:0] && cycle < 4000000);
    reg_write(A_THRESHOLD, 32'h0FFF_FFFF);
    after = rounds;
    after[0] = rounds[0] + 1;
    wait_rounds(after, 400000);
    rounds = after;
    wait_solver_idle(100000);
    for (int g = 0; g < 16; g++) begin /*verilator unroll_disable*/
      read_set(0, g, set);
      if (g <= 4 && set == earlier[g]) fail($sformatf("gain %0d not fitted under the old THRESHOLD", g));
      if (g >= 6 && set != earlier[g]) fail($sformatf("gain %0d fitted though THRESHOLD was raised before its fit", g));
    end
    resolve_all();
    sources_off();
    set_control(1'b0, 1'b0, 16);
    wait_cycles(20);
  endtask

  // ===========================================================================
  // commit_staging
  // ===========================================================================
  // Word w of macro m of a set, as written by write_set
  function automatic logic [31:0] set_word(coef_set_t set, int m, int w);
    int low = 4 * w + 2 * m;
    return {(low + 1 < 9) ? set[16 * (low + 1) +: 16] : 16'h0, (low < 9) ? set[16 * low +: 16] : 16'h0};
  endfunction

  task automatic expect_set(int ch, int gain, coef_set_t expected, string what);
    coef_set_t set;
    read_set(ch, gain, set);
    if (set != expected)
      fail($sformatf("%s: set %0d/%0d reads%s, expected%s", what, ch, gain, set_text(set), set_text(expected)));
  endtask

  task automatic test_commit_staging();
    coef_set_t   first;
    coef_set_t   second;
    coef_set_t   rewrite;
    coef_set_t   fitted;
    coef_set_t   host;
    logic [31:0] data;
    longint      start;

    reset_all();
    sources_off();
    src_gain[0]      = 4'd2;
    src_mode[0]      = SRC_UNIFORM;
    src_valid_pct[0] = 100;
    src_q_min[0]     = 256;
    src_burst[0]     = -1;
    wait_cycles(32);

    // Gain 3 rewritten word by word while channel 0 runs on gain 2; the
    // gain switch after the second word must fetch the old set whole
    first   = random_set(0.3);
    second  = random_set(0.3);
    rewrite = random_set(0.3);
    load_set(0, 2, first);
    load_set(0, 3, second);
    wait_cycles(300);
    coef_write(0, 0, 3, 0, set_word(rewrite, 0, 0));
    coef_write(1, 0, 3, 0, set_word(rewrite, 1, 0));
    src_gain[0] = 4'd3;
    wait_cycles(100);
    if (sb_use[0] != second)
      fail($sformatf("channel 0: gain 3 after a switch during a host rewrite uses%s, expected the old set%s",
                     set_text(sb_use[0]), set_text(second)));
    reg_expect(coef_address(0, 0, 3, 0), set_word(second, 0, 0), "word 0 read back before COMMIT");

    // A commit of another channel leaves the staged set alone
    commit(1);
    for (int w = 1; w < 3; w++) begin /*verilator unroll_disable*/
      coef_write(0, 0, 3, w, set_word(rewrite, 0, w));
      wait_cycles(rand_range(20, 80));
      coef_write(1, 0, 3, w, set_word(rewrite, 1, w));
    end
    wait_cycles(200);
    if (sb_use[0] != second) fail("channel 0: host words of gain 3 in use before COMMIT");
    expect_set(0, 3, second, "set of gain 3 before COMMIT");
    commit(0);
    wait_cycles(300);
    if (sb_use[0] != rewrite)
      fail($sformatf("channel 0: after COMMIT the set in use is%s, expected%s", set_text(sb_use[0]), set_text(rewrite)));
    expect_set(0, 3, rewrite, "set of gain 3 after COMMIT");

    // A solver burst to gain 6 between host words of that set: the solver's
    // set whole, then the host's set whole after COMMIT
    sources_off();
    wait_cycles(16);
    src_gain[0]       = 4'd6;
    src_mode[0]       = SRC_NOISE;
    src_sigma[0]      = 400.0;
    src_q_gain[0]     = 1.06;
    src_q_skew[0]     = 0.06;
    src_burst[0]      = 0;
    sb_unknown_ok[0]  = 1'b1;
    host = random_set(0.3);
    reg_write(A_THRESHOLD, 32'd512);
    start_estimation(1'b0, 10);
    src_burst[0] = windows << 10;
    while (src_burst[0] > 0) @(posedge clk);
    coef_write(0, 0, 6, 0, set_word(host, 0, 0));
    start = cycle;
    do begin
      wait_cycles(64);
      reg_read(coef_address(0, 0, 6, 0), data);
    end while (data == 32'h0000_4000 && cycle - start < 20000);
    if (data == 32'h0000_4000) fail("the solver never wrote the set of gain 6");
    read_set(0, 6, fitted);
    sb_resolve(0, fitted);
    if (fitted[31:0] == set_word(host, 0, 0)) fail("the solver's set shows the staged host word");
    wait_solver_idle(20000);
    reg_write(A_CONTROL, 32'h0000_0A00);
    expect_set(0, 6, fitted, "set of gain 6 after the solver's burst");

    for (int w = 0; w < 3; w++) begin /*verilator unroll_disable*/
      if (w > 0) coef_write(0, 0, 6, w, set_word(host, 0, w));
      coef_write(1, 0, 6, w, set_word(host, 1, w));
    end
    sb_unknown_ok[0] = 1'b0;
    src_mode[0]      = SRC_UNIFORM;
    src_burst[0]     = -1;
    commit(0);
    wait_cycles(300);
    if (sb_use[0] != host)
      fail($sformatf("channel 0: after COMMIT the set in use is%s, expected the host's%s", set_text(sb_use[0]), set_text(host)));
    expect_set(0, 6, host, "set of gain 6 after COMMIT");
    sources_off();
    wait_cycles(20);
  endtask
