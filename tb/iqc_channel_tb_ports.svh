// =============================================================================
// iqc_channel_tb_ports.svh : partition port drivers and monitors
// =============================================================================

  // ===========================================================================
  // Coefficient sets at the port
  // ===========================================================================
  // The partition registers its coefficient port, so a commit taken at edge
  // t changes the set from the sample taken at edge t+1 on. The scoreboard
  // hears of it only after it has judged the sample of edge t, which makes
  // the change exact in both directions.
  coef_set_t shadow_set   = IDENTITY_SET;
  coef_set_t active_set   = IDENTITY_SET;
  int        reset_count  = 0;
  longint    commit_edge  [$];
  coef_set_t commit_set   [$];
  int        commit_reset [$];
  longint    commits      = 0;

  function automatic void mem_channel_set(coef_set_t set);
    logic [31:0] word;
    for (int g = 0; g < 16; g++)
      for (int c = 0; c < 9; c++) begin
        word = coef_mem[(c >> 1) & 1][coef_word_index(0, g, c >> 2)];
        if (c & 1) word[31:16] = set[16 * c +: 16];
        else       word[15:0]  = set[16 * c +: 16];
        coef_mem[(c >> 1) & 1][coef_word_index(0, g, c >> 2)] = word;
      end
  endfunction

  always @(posedge clk) begin : coef_tracker
    if (!rst_n) begin
      shadow_set = IDENTITY_SET;
      active_set = IDENTITY_SET;
      reset_count++;
    end else begin
      if (coef_commit === 1'b1) begin
        active_set = shadow_set;
        commit_edge.push_back(cycle);
        commit_set.push_back(shadow_set);
        commit_reset.push_back(reset_count);
        commits++;
      end
      if (coef_valid === 1'b1) shadow_set[16 * coef_index +: 16] = coef_data;
    end
  end

  always @(negedge clk) begin : coef_announce
    while (commit_edge.size() > 0 && commit_edge[0] + LATENCY + 2 <= cycle) begin
      if (commit_reset[0] == reset_count) begin
        mem_channel_set(commit_set[0]);
        sb_request(0, commit_set[0], commit_edge[0] + 1);
      end
      void'(commit_edge.pop_front());
      void'(commit_set.pop_front());
      void'(commit_reset.pop_front());
    end
  end

  // ===========================================================================
  // Coefficient port drivers
  // ===========================================================================
  task automatic coef_cycle(logic valid, logic [3:0] index, logic [15:0] data, logic commit);
    @(negedge clk);
    coef_valid  = valid;
    coef_index  = index;
    coef_data   = data;
    coef_commit = commit;
  endtask

  task automatic coef_word(int index, logic [15:0] value);
    coef_cycle(1'b1, 4'(index), value, 1'b0);
  endtask

  // A bus that moves while coef_valid is low must load nothing: the index
  // is kept with new data, or both move, or both are held.
  task automatic coef_idle(logic commit = 1'b0);
    int          mode  = rand_range(0, 2);
    logic [3:0]  index = coef_index;
    logic [15:0] data  = coef_data;
    if (mode == 1) index = 4'(rand_range(0, 15));
    if (mode != 2) data = 16'(rand_range(0, 65535));
    coef_cycle(1'b0, index, data, commit);
  endtask

  task automatic coef_gap(int most);
    int count = (rand_range(0, 99) < 40) ? 0 : rand_range(1, most);
    repeat (count) coef_idle();
  endtask

  // Words without their valid on every index, each with data that differs
  // from what the shadow set holds there
  task automatic coef_decoys();
    for (int c = 0; c < 16; c++)
      coef_cycle(1'b0, 4'(c), (c < 9) ? ~shadow_set[16 * c +: 16] : 16'(rand_range(0, 65535)), 1'b0);
  endtask

  // Mostly near the identity, some sets anywhere in range and some at the
  // extremes, so that saturation is reached now and then. Sets of halves
  // (a = 0.5, taps 0 or +-0.5) put every other sum exactly half-way, where
  // the rounding must go up.
  function automatic coef_set_t random_set();
    coef_set_t set;
    int        kind = rand_range(0, 15);
    for (int c = 0; c < 9; c++) begin
      if (kind < 10)
        set[16 * c +: 16] = (c == 0) ? 16'(rand_range(16'h2800, 16'h5800)) : 16'(rand_range(-16'sh2000, 16'sh2000));
      else if (kind < 12)
        set[16 * c +: 16] = (c == 0) ? 16'h2000 : 16'(rand_range(-1, 1) * 16'sh4000);
      else if (kind < 15)
        set[16 * c +: 16] = 16'(rand_range(0, 65535));
      else
        set[16 * c +: 16] = (rand_range(0, 1) == 1) ? 16'h8000 : 16'h7FFF;
    end
    return set;
  endfunction

  // Writes the first count words of a random order of the nine, some of
  // them twice or after a decoy value, and commits. Words left out keep
  // what the shadow set held.
  task automatic load_set(coef_set_t set, int count, bit decoys = 1'b0);
    int        order [9];
    int        pick;
    int        swap;
    coef_set_t expected;

    for (int c = 0; c < 9; c++) order[c] = c;
    for (int c = 8; c > 0; c--) begin
      pick        = rand_range(0, c);
      swap        = order[c];
      order[c]    = order[pick];
      order[pick] = swap;
    end

    expected = shadow_set;
    for (int n = 0; n < count; n++) begin
      if (rand_range(0, 99) < 20) begin
        coef_word(order[n], 16'(rand_range(0, 65535)));
        coef_gap(2);
      end
      coef_word(order[n], set[16 * order[n] +: 16]);
      if (rand_range(0, 99) < 10) coef_word(order[n], set[16 * order[n] +: 16]);
      expected[16 * order[n] +: 16] = set[16 * order[n] +: 16];
      coef_gap(3);
    end
    if (decoys) coef_decoys();
    coef_gap(4);
    coef_idle(1'b1);
    coef_idle();
    if (active_set != expected)
      fail($sformatf("testbench: committed set%s, intended%s", set_text(active_set), set_text(expected)));
  endtask

  // ===========================================================================
  // Reset and configuration
  // ===========================================================================
  longint ready_edge   = -1;
  longint reset_rise   = -1;
  longint done_pulses  = 0;
  longint drop_pulses  = 0;
  bit     snap_open    = 1'b0;

  // Sweeps of 256 cycles, counted from the first edge with rst_n high
  localparam int READY_CYCLES = 256;

  // The top holds cfg_enable low from a reset until the sweeps have ended.
  // The scoreboard starts the model over at each reset with window_log2 16,
  // but the partition keeps the port's value.
  task automatic reset_partition(int length);
    @(negedge clk);
    rst_n      = 1'b0;
    cfg_enable = 1'b0;
    model_on   = 1'b0;
    repeat (length) @(negedge clk);
    rst_n      = 1'b1;
    reset_rise = cycle;
    model_wlog = 10 + int'(cfg_window_log2);
    est_wlog[0] = model_wlog;
    done_pulses = 0;
  endtask

  task automatic wait_ready(string cause, int expected = READY_CYCLES);
    while (ready_edge < 0 && cycle < reset_rise + 2600) @(posedge clk);
    if (expected >= 0 && ready_edge != reset_rise + expected)
      fail($sformatf("sts_ready %0d cycles after %s, expected %0d", ready_edge - reset_rise, cause, expected));
    if (ready_edge < 0) fail($sformatf("sts_ready never rose after %s", cause));
  endtask

  // Configuration changes on idle cycles only, taken by the model in the
  // same step. Between sets the partition takes window_log2 with the next
  // sample.
  task automatic set_window(int log2);
    @(negedge clk);
    cfg_window_log2 = 3'(log2 - 10);
    model_wlog      = log2;
    if (est_pos[0] == 0 && est_win[0] == 0) est_wlog[0] = log2;
  endtask

  task automatic set_enable(bit on);
    @(negedge clk);
    cfg_enable = on;
    model_on   = on;
  endtask

  // A clear sweep zeroes every bank and count; it waits for a snapshot
  task automatic clear_banks();
    @(negedge clk);
    cfg_clear  = 1'b1;
    reset_rise = cycle;
    ready_edge = -1;
    est_clear(0);
    @(negedge clk);
    cfg_clear = 1'b0;
  endtask

  // ===========================================================================
  // Status monitor
  // ===========================================================================
  bit clear_seen = 1'b0;
  bit reset_seen = 1'b0;

  // A netlist from a random start takes its reset at the first edge with
  // rst_n low, so the outputs are judged from the edge after it.
  always @(posedge clk) begin : status
    if (!rst_n) clear_seen = 1'b0;
    if (rst_n && cfg_clear === 1'b1) clear_seen = 1'b1;
    if (!rst_n || clear_seen) ready_edge = -1;
    if (reset_seen) begin
      if (clear_seen && sts_ready === 1'b0) clear_seen = 1'b0;
      if (rst_n && !clear_seen && sts_ready === 1'b1 && ready_edge < 0) ready_edge = cycle;
      if (rst_n && !clear_seen && sts_ready === 1'b0 && ready_edge >= 0)
        fail("sts_ready fell without a reset or clear");
      if (!rst_n && sts_ready !== 1'b0) fail($sformatf("sts_ready %b in reset", sts_ready));
      if (sts_set_done === 1'b1) done_pulses++;
      if (sts_drop === 1'b1) drop_pulses++;
      if ($isunknown({sts_set_done, sts_drop}) && rst_n)
        fail("unknown sts_set_done or sts_drop");
      if (sts_lanes !== 6'd16) fail($sformatf("sts_lanes %0d, expected 16", sts_lanes));
      if (!snap_open && snap_valid !== 1'b0) fail("snap_valid without a request");
      if (!snap_open && snap_last !== 1'b0) fail("snap_last without a request");
    end
    if (!rst_n) reset_seen = 1'b1;
  end

  // ===========================================================================
  // Sample stream
  // ===========================================================================
  // Streams count valid samples on channel 0 and waits until they are taken
  task automatic stream(int count, int valid_pct, int hop = 0, int span = 16);
    src_mode[0]      = SRC_UNIFORM;
    src_valid_pct[0] = valid_pct;
    src_q_min[0]     = 0;
    src_hop[0]       = hop;
    src_hop_base[0]  = 0;
    src_hop_span[0]  = span;
    src_burst[0]     = count;
    while (src_burst[0] != 0) @(posedge clk);
    @(posedge clk);
    src_mode[0] = SRC_OFF;
    src_hop[0]  = 0;
  endtask

  // Full scale with random signs on I and Q, for the constant source
  bit peak_on = 1'b0;

  function automatic logic [11:0] full_scale();
    int magnitude = rand_range(1920, 2047);
    return 12'(rand_range(0, 1) ? magnitude : -magnitude);
  endfunction

  always @(negedge clk)
    if (peak_on) begin
      src_const_i[0] = full_scale();
      src_const_q[0] = full_scale();
    end

  longint last_sample_edge = -1;

  always @(posedge clk)
    if (rst_n && rx_valid[0] === 1'b1) last_sample_edge = cycle;

  // Partition samples reach the banks a few cycles after the port
  task automatic settle();
    repeat (12) @(negedge clk);
  endtask

  function automatic bit sets_match(string what);
    if (done_pulses != est_sets[0]) begin
      fail($sformatf("%0d sts_set_done pulses %s, expected %0d sets", done_pulses, what, est_sets[0]));
      done_pulses = est_sets[0];
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // ===========================================================================
  // Snapshot port
  // ===========================================================================
  logic [15:0] answer [$];

  task automatic snap_request(bit term, int gain, int index, bit decay);
    int limit = 2000;
    answer.delete();
    @(negedge clk);
    snap_req   = 1'b1;
    snap_term  = term;
    snap_gain  = 4'(gain);
    snap_index = 6'(index);
    snap_decay = decay;
    snap_open  = 1'b1;
    @(negedge clk);
    snap_req   = 1'b0;
    snap_term  = 1'(rand_range(0, 1));
    snap_gain  = 4'(rand_range(0, 15));
    snap_index = 6'(rand_range(0, 63));
    snap_decay = 1'(rand_range(0, 1));
    while (limit > 0) begin
      @(posedge clk);
      limit--;
      if (!rst_n) break;
      if (snap_valid === 1'b1) begin
        answer.push_back(snap_data);
        if (snap_last === 1'b1) break;
      end else if (snap_last !== 1'b0) begin
        fail("snap_last without snap_valid");
      end
    end
    if (!rst_n) answer.delete();
    if (limit == 0) fail($sformatf("%s of gain %0d unanswered after 2000 cycles", term ? "term read" : "snapshot", gain));
    @(negedge clk);
    snap_open = 1'b0;
  endtask

  function automatic void expect_words(input logic [15:0] expected [$], string what);
    int bad = 0;
    if (answer.size() != expected.size())
      fail($sformatf("%s: %0d words, expected %0d", what, answer.size(), expected.size()));
    foreach (expected[n])
      if (n < answer.size() && answer[n] !== expected[n]) begin
        if (bad < 4) fail($sformatf("%s: word %0d is %h, expected %h", what, n, answer[n], expected[n]));
        bad++;
      end
    if (bad > 4) fail($sformatf("%s: %0d words differ", what, bad));
  endfunction

  function automatic void push_term(ref logic [15:0] words [$], input longint value);
    logic [47:0] bits = 48'(value);
    words.push_back(bits[15:0]);
    words.push_back(bits[31:16]);
    words.push_back(bits[47:32]);
  endfunction

  // A whole snapshot against the model; the design halves after the read
  task automatic snapshot(int gain, bit decay, string what);
    logic [15:0] expected [$];
    expected.push_back(16'(windows));
    for (int w = 0; w < windows; w++) begin
      expected.push_back(est_count[0][gain][w][15:0]);
      expected.push_back({4'd0, est_count[0][gain][w][27:16]});
    end
    for (int k = 0; k < 16; k++)
      for (int y = 0; y < 4; y++) push_term(expected, est_sum[0][gain][y][k]);
    snap_request(1'b0, gain, 0, decay);
    expect_words(expected, $sformatf("snapshot of gain %0d %s", gain, what));
    if (decay || est_flag[0][gain]) est_halve(0, gain);
  endtask

  task automatic term_read(int gain, int index, string what);
    logic [15:0] expected [$];
    snap_request(1'b1, gain, index, 1'b0);
    push_term(expected, est_sum[0][gain][index[5:4]][index[3:0]]);
    expect_words(expected, $sformatf("term read of gain %0d type %0d lag %0d %s", gain, index[5:4], index[3:0], what));
  endtask

  task automatic snapshot_all(bit decay, string what);
    for (int g = 0; g < 16; g++) snapshot(g, decay, what);
  endtask

  // ===========================================================================
  // End of run
  // ===========================================================================
  task automatic final_checks();
    repeat (20) @(negedge clk);
    void'(sets_match("at the end"));
    if (drop_pulses != 0) fail($sformatf("%0d sts_drop pulses, expected none", drop_pulses));
    note($sformatf("%0d samples in, %0d out, %0d commits, %0d sets, %0d set switches",
                   valid_in[0], valid_out[0], commits, est_sets[0], sb_switches[0]));
  endtask
