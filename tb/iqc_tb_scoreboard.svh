// =============================================================================
// iqc_tb_scoreboard.svh : sample-path checks and coefficient set tracking
// =============================================================================

  // The chip adds an input and an output register and a two-flop reset
  // synchronizer around each partition.
`ifdef IQC_TB_PARTITION
  localparam int LATENCY     = 5;
  localparam int RESET_DELAY = 0;
  localparam int CHANNELS    = 1;
`else
  localparam int LATENCY     = 7;
  localparam int RESET_DELAY = 2;
  localparam int CHANNELS    = 4;
`endif
  localparam int RING     = 32;
  localparam int PEND_MAX = 65536;
  localparam int CAND_MAX = 8;

  // ===========================================================================
  // Core reset as sampled
  // ===========================================================================
  // core_port[e] holds rst_n as sampled at core edge e. With two synchronizer
  // stages the core is in reset at edge e when the port was low at edge e-2.
  bit     core_port [0:63];
  longint core_ready_edge = 1 << 40;

  initial for (int k = 0; k < 64; k++) core_port[k] = 1'b0;

  function automatic bit core_port_at(longint moment);
    if (moment < 0) return 1'b0;
    return core_port[moment % 64];
  endfunction

  function automatic bit core_live_at(longint moment);
    return core_port_at(moment - RESET_DELAY);
  endfunction

  // ===========================================================================
  // State
  // ===========================================================================
  logic        cap_valid [4][RING];
  logic [11:0] cap_i     [4][RING];
  logic [11:0] cap_q     [4][RING];
  logic [3:0]  cap_gain  [4][RING];
  logic [95:0] cap_hist  [4][RING];
  bit          cap_known [4][RING];
  longint      cap_edge  [4][RING];

  logic [95:0] i_history [4];
  logic [3:0]  last_gain [4];
  bit          have_gain [4];
  longint      valid_in  [4];
  longint      valid_out [4];

  // Sets in use, requested and waiting
  coef_set_t   sb_use         [4];
  coef_set_t   sb_cand        [4][CAND_MAX];
  longint      sb_cand_due    [4][CAND_MAX];
  int          sb_cand_n      [4];
  coef_set_t   sb_fetch       [4];
  longint      sb_settle      [4];
  bit          sb_unknown_ok  [4];
  longint      sb_switches    [4];

  // Outputs that no known set explains, kept until a read-back of the
  // memory shows the set that the solver wrote. Two-state, like the
  // stimulus, to keep the start-up of every run short.
  bit   [11:0] pend_q    [4][PEND_MAX];
  bit   [95:0] pend_hist [4][PEND_MAX];
  bit   [11:0] pend_out  [4][PEND_MAX];
  longint      pend_edge [4][PEND_MAX];
  int          pend_n    [4];

  // Gain switch measurement
  bit          gs_on       = 1'b0;
  bit          gs_armed    [4];
  longint      gs_start    [4];
  coef_set_t   gs_target   [4];
  int          gs_worst    = -1;
  int          gs_measured = 0;

  // Corrector latency measurement
  bit          lat_probe   = 1'b0;
  longint      lat_in      [4];
  longint      lat_out     [4];

  // Output capture for spectra
  bit          bb_capture  = 1'b0;
  real         bb_re       [4][$];
  real         bb_im       [4][$];

  initial
    for (int ch = 0; ch < 4; ch++) begin
      i_history[ch]     = '0;
      last_gain[ch]     = '0;
      have_gain[ch]     = 1'b0;
      valid_in[ch]      = 0;
      valid_out[ch]     = 0;
      sb_use[ch]        = IDENTITY_SET;
      sb_cand_n[ch]     = 0;
      sb_fetch[ch]      = IDENTITY_SET;
      sb_settle[ch]     = 0;
      sb_unknown_ok[ch] = 1'b0;
      sb_switches[ch]   = 0;
      pend_n[ch]        = 0;
      gs_armed[ch]      = 1'b0;
      lat_in[ch]        = -1;
      lat_out[ch]       = -1;
      for (int s = 0; s < RING; s++) begin
        cap_valid[ch][s] = 1'b0;
        cap_edge[ch][s]  = -1;
      end
    end

  // ===========================================================================
  // Set tracking
  // ===========================================================================
  // Requests are kept in order, one entry for each even where a set repeats
  // (gains 2, 3, 2, 3). The design serves them in that order and may merge a
  // waiting request into a later one, but never goes back to an older one.
  function automatic void sb_add_cand(int ch, coef_set_t set, longint due);
    if (sb_cand_n[ch] == CAND_MAX) begin
      for (int k = 1; k < CAND_MAX; k++) begin
        sb_cand[ch][k - 1]     = sb_cand[ch][k];
        sb_cand_due[ch][k - 1] = sb_cand_due[ch][k];
      end
      sb_cand_n[ch]--;
    end
    sb_cand[ch][sb_cand_n[ch]]     = set;
    sb_cand_due[ch][sb_cand_n[ch]] = due;
    sb_cand_n[ch]++;
  endfunction

  function automatic void sb_drop_cand(int ch, int count);
    for (int k = count; k < sb_cand_n[ch]; k++) begin
      sb_cand[ch][k - count]     = sb_cand[ch][k];
      sb_cand_due[ch][k - count] = sb_cand_due[ch][k];
    end
    sb_cand_n[ch] -= count;
  endfunction

  // A fetch of set was asked for: from edge settle on it must be in use
  function automatic void sb_request(int ch, coef_set_t set, longint settle);
    sb_add_cand(ch, set, settle);
    sb_fetch[ch]  = set;
    sb_settle[ch] = settle;
  endfunction

  function automatic void sb_reset(int ch);
    if (pend_n[ch] > 0)
      note($sformatf("channel %0d: %0d unexplained outputs dropped by a core reset", ch, pend_n[ch]));
    sb_use[ch]    = IDENTITY_SET;
    sb_cand_n[ch] = 0;
    sb_fetch[ch]  = IDENTITY_SET;
    sb_settle[ch] = 0;
    pend_n[ch]    = 0;
    gs_armed[ch]  = 1'b0;
  endfunction

  function automatic void sb_adopt(int ch, coef_set_t set, longint moment);
    sb_use[ch] = set;
    sb_switches[ch]++;
    if (gs_armed[ch] && moment >= gs_start[ch] && set == gs_target[ch]) begin
      int measured = int'(moment - gs_start[ch]);
      gs_armed[ch] = 1'b0;
      gs_measured++;
      if (measured > gs_worst) gs_worst = measured;
      if (measured > 64)
        fail($sformatf("channel %0d: new gain's set first in use %0d cycles after the change", ch, measured));
    end
  endfunction

  function automatic void sb_check(int ch, longint moment, logic [11:0] q, logic [95:0] hist, logic [11:0] out);
    int matched = -1;

    if (pend_n[ch] > 0) begin
      if (pend_n[ch] == PEND_MAX) begin
        fail($sformatf("channel %0d: too many outputs that no known set explains", ch));
        pend_n[ch] = 0;
        return;
      end
      pend_q[ch][pend_n[ch]]    = q;
      pend_hist[ch][pend_n[ch]] = hist;
      pend_out[ch][pend_n[ch]]  = out;
      pend_edge[ch][pend_n[ch]] = moment;
      pend_n[ch]++;
      return;
    end

    // Requests older than one that is due can no longer be served
    for (int k = sb_cand_n[ch] - 1; k > 0; k--)
      if (moment >= sb_cand_due[ch][k]) begin
        sb_drop_cand(ch, k);
        break;
      end

    // Requested set overdue
    if (!sb_unknown_ok[ch] && moment >= sb_settle[ch] && sb_use[ch] != sb_fetch[ch]) begin
      if (correct_q(sb_fetch[ch], q, hist) == out) begin
        sb_adopt(ch, sb_fetch[ch], moment);
        sb_cand_n[ch] = 0;
      end else begin
        fail($sformatf("channel %0d: sample of moment %0d not corrected with the requested set%s (q %0d, out %0d, in use gives %0d, requested gives %0d)",
                       ch, moment, set_text(sb_fetch[ch]), $signed(q), $signed(out),
                       $signed(correct_q(sb_use[ch], q, hist)), $signed(correct_q(sb_fetch[ch], q, hist))));
        sb_use[ch] = sb_fetch[ch];
      end
      return;
    end

    if (correct_q(sb_use[ch], q, hist) == out) begin
      if (gs_armed[ch] && moment >= gs_start[ch] && sb_use[ch] == gs_target[ch]) sb_adopt(ch, sb_use[ch], moment);
      return;
    end

    for (int k = 0; k < sb_cand_n[ch]; k++)
      if (matched < 0 && correct_q(sb_cand[ch][k], q, hist) == out) matched = k;
    if (matched >= 0) begin
      sb_adopt(ch, sb_cand[ch][matched], moment);
      sb_drop_cand(ch, matched + 1);
      return;
    end

    if (sb_unknown_ok[ch]) begin
      pend_q[ch][0]    = q;
      pend_hist[ch][0] = hist;
      pend_out[ch][0]  = out;
      pend_edge[ch][0] = moment;
      pend_n[ch]       = 1;
      return;
    end

    fail($sformatf("channel %0d: bb_q %0d of the sample of moment %0d (q %0d) matches no coefficient set; the set in use%s gives %0d",
                   ch, $signed(out), moment, $signed(q), set_text(sb_use[ch]), $signed(correct_q(sb_use[ch], q, hist))));
  endfunction

  logic [131:0] idle_last [4];
  coef_set_t    idle_set  [4];

  // An output with its valid low: any set that the design may be using
  // explains it, and none is adopted
  function automatic void sb_check_idle(int ch, longint moment, logic [11:0] q, logic [95:0] hist, logic [11:0] out);
    bit known;

    // With the sources stopped the same output repeats for many cycles
    if (pend_n[ch] == 0 && idle_last[ch] === {q, hist, out} && idle_set[ch] == sb_use[ch]) return;
    known = correct_q(sb_use[ch], q, hist) == out || correct_q(sb_fetch[ch], q, hist) == out;
    for (int k = 0; k < sb_cand_n[ch]; k++)
      if (correct_q(sb_cand[ch][k], q, hist) == out) known = 1'b1;
    if (known && pend_n[ch] == 0) begin
      if (correct_q(sb_use[ch], q, hist) == out) begin
        idle_last[ch] = {q, hist, out};
        idle_set[ch]  = sb_use[ch];
      end
      return;
    end
    if (pend_n[ch] > 0 || sb_unknown_ok[ch]) begin
      if (pend_n[ch] == PEND_MAX) return;
      pend_q[ch][pend_n[ch]]    = q;
      pend_hist[ch][pend_n[ch]] = hist;
      pend_out[ch][pend_n[ch]]  = out;
      pend_edge[ch][pend_n[ch]] = moment;
      pend_n[ch]++;
      return;
    end
    fail($sformatf("channel %0d: bb_q %0d with bb_valid low (moment %0d, q %0d) matches no coefficient set; the set in use%s gives %0d",
                   ch, $signed(out), moment, $signed(q), set_text(sb_use[ch]), $signed(correct_q(sb_use[ch], q, hist))));
  endfunction

  // The solver's set, as read back from the memory, explains what was kept
  function automatic void sb_resolve(int ch, coef_set_t set);
    int bad = 0;
    sb_fetch[ch]  = set;
    sb_settle[ch] = cycle + 64;
    if (pend_n[ch] == 0) begin
      if (set != sb_use[ch]) sb_add_cand(ch, set, cycle + 64);
      return;
    end
    for (int n = 0; n < pend_n[ch]; n++)
      if (correct_q(set, pend_q[ch][n], pend_hist[ch][n]) != pend_out[ch][n]) begin
        if (bad < 4)
          fail($sformatf("channel %0d: output of moment %0d (%0d) is not given by the old set nor by the new set%s (%0d)",
                         ch, pend_edge[ch][n], $signed(pend_out[ch][n]), set_text(set),
                         $signed(correct_q(set, pend_q[ch][n], pend_hist[ch][n]))));
        bad++;
      end
    sb_adopt(ch, set, pend_edge[ch][0]);
    pend_n[ch] = 0;
  endfunction

  // ===========================================================================
  // Monitor
  // ===========================================================================
  // A sample is presented in cycle e when the design takes it at edge e. Its
  // corrected sample appears in cycle e+7, after edge e+7, and is sampled
  // here at edge e+8 with the values from before that edge.
  always @(posedge clk) begin : monitor
    longint e;
    longint a;
    longint c;
    int     slot;
    int     out_slot;
    bit     live;
    bit     was_live;
    bit     path_open;
    bit     path_live;
    bit     expect_valid;
    bit     dont_care;
    coef_set_t set;
    e = cycle;
    core_port[e % 64] = rst_n;
    live     = core_live_at(e);
    was_live = core_live_at(e - 1);
    if (core_port_at(e) && !core_port_at(e - 1)) core_ready_edge = e + RESET_DELAY + 256;
    if (!live && was_live) begin
      mem_identity();
      stage_empty();
      model_wlog = 16;
    end

    // Reset state along the output path, the same for every channel
    slot      = int'(e % RING);
    a         = e - 1;
    c         = a - LATENCY;
    out_slot  = int'(c % RING);
    dont_care = !core_live_at(a + 1) && core_live_at(a);
    path_open = 1'b1;
    for (longint k = c; k <= a; k++)
      if (!core_live_at(k)) path_open = 1'b0;

    for (int ch = 0; ch < CHANNELS; ch++) begin

      // Outputs that stay unexplained too long
      if (pend_n[ch] > 0 && e - pend_edge[ch][0] == 200000)
        fail($sformatf("channel %0d: outputs from moment %0d on match no set read back since", ch, pend_edge[ch][0]));

      // Capture
      cap_edge[ch][slot]  = e;
      cap_valid[ch][slot] = live && rx_valid[ch] === 1'b1;
      if (!live) begin
        i_history[ch] = '0;
        have_gain[ch] = 1'b0;
        if (was_live) begin
          sb_reset(ch);
          est_reset(ch);
        end
      end else begin
        cap_i[ch][slot]    = rx_i[ch];
        cap_q[ch][slot]    = rx_q[ch];
        cap_gain[ch][slot] = rx_gain[ch];
        cap_hist[ch][slot] = {i_history[ch][83:0], rx_i[ch]};
      end
      if (live && rx_valid[ch] === 1'b1) begin
        i_history[ch] = cap_hist[ch][slot];
        valid_in[ch]++;
        // The design's gain before the first sample after reset is not
        // specified, so a fetch of the first sample's gain is allowed.
        if (!have_gain[ch]) sb_add_cand(ch, mem_set(ch, rx_gain[ch]), e + 64);
        if (have_gain[ch] && rx_gain[ch] != last_gain[ch]) begin
          set = mem_set(ch, rx_gain[ch]);
          if (sb_unknown_ok[ch]) sb_add_cand(ch, set, e + 64);
          else sb_request(ch, set, e + 64);
          if (gs_on) begin
            gs_armed[ch]  = 1'b1;
            gs_start[ch]  = e;
            gs_target[ch] = set;
          end
        end
        last_gain[ch] = rx_gain[ch];
        have_gain[ch] = 1'b1;
        if (lat_probe && lat_in[ch] < 0) lat_in[ch] = e;
        if (model_on && e >= core_ready_edge) est_sample(ch, rx_i[ch], rx_q[ch], rx_gain[ch]);
      end
      cap_known[ch][slot] = have_gain[ch];

      // Output of the sample presented LATENCY cycles before
      if (c >= 2) begin
        path_live    = path_open && cap_edge[ch][out_slot] == c;
        expect_valid = path_live && cap_valid[ch][out_slot];
        if (!dont_care) begin
          if (bb_valid[ch] !== expect_valid) begin
            fail($sformatf("channel %0d: bb_valid %b in cycle %0d, expected %b (rx_valid of cycle %0d)",
                           ch, bb_valid[ch], a, expect_valid, c));
          end else if (path_live && !expect_valid) begin
            // The corrector runs on invalid cycles too, with the I line held.
            // Before the first sample after a reset the design's gain, and so
            // its set, is not known.
            if (bb_i[ch] !== cap_i[ch][out_slot] || bb_gain[ch] !== cap_gain[ch][out_slot])
              fail($sformatf("channel %0d: bb_i/bb_gain %h/%h with bb_valid low in cycle %0d, expected %h/%h",
                             ch, bb_i[ch], bb_gain[ch], a, cap_i[ch][out_slot], cap_gain[ch][out_slot]));
            else if ($isunknown(bb_q[ch]))
              fail($sformatf("channel %0d: unknown bb_q with bb_valid low in cycle %0d", ch, a));
            else if (cap_known[ch][out_slot])
              sb_check_idle(ch, c, cap_q[ch][out_slot], cap_hist[ch][out_slot], bb_q[ch]);
          end else if (expect_valid) begin
            valid_out[ch]++;
            if (bb_i[ch] !== cap_i[ch][out_slot] || bb_gain[ch] !== cap_gain[ch][out_slot])
              fail($sformatf("channel %0d: bb_i/bb_gain %h/%h in cycle %0d, expected %h/%h",
                             ch, bb_i[ch], bb_gain[ch], a, cap_i[ch][out_slot], cap_gain[ch][out_slot]));
            else if ($isunknown(bb_q[ch]))
              fail($sformatf("channel %0d: unknown bb_q in cycle %0d", ch, a));
            else
              sb_check(ch, c, cap_q[ch][out_slot], cap_hist[ch][out_slot], bb_q[ch]);
          end
        end
        if (lat_probe && lat_in[ch] >= 0 && lat_out[ch] < 0 && bb_valid[ch] === 1'b1) lat_out[ch] = a;
        if (bb_capture && bb_valid[ch] === 1'b1) begin
          bb_re[ch].push_back(real'($signed(bb_i[ch])));
          bb_im[ch].push_back(real'($signed(bb_q[ch])));
        end
      end
    end
  end
