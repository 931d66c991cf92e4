// =============================================================================
// iqc_tb_tests_reset.svh : core and register-interface resets
// =============================================================================

  // ===========================================================================
  // Random host traffic
  // ===========================================================================
  // Writes touch only settings and the sets of gains 14 and 15, which no
  // stimulus uses, so that every set in use stays known.
  bit traffic_on   = 1'b0;
  bit traffic_busy = 1'b0;

  task automatic random_access(bit writes);
    logic [31:0] data;
    int          resp;
    int          choice = rand_range(0, writes ? 11 : 4);
    int          ch     = rand_range(0, 3);
    int          m      = rand_range(0, 1);
    int          g      = rand_range(14, 15);
    int          w      = rand_range(0, 3);
    case (choice)
      0: axi_read(A_ID, data, resp);
      1: axi_read(A_CONTROL, data, resp);
      2: axi_read(A_STATUS + 16'(4 * rand_range(0, 11)), data, resp);
      3: axi_read(coef_address(m, ch, rand_range(0, 15), w), data, resp);
      4: axi_read(A_TERM_LOW + 16'(4 * m), data, resp);
      5: axi_write(A_TERM_SELECT, 32'(rng_next()), 4'hF, resp);
      6: begin
        axi_write(A_CONTROL, {19'd0, 5'(rand_range(10, 16)), 6'd0, 1'(rand_range(0, 1)), 1'(rand_range(0, 1))}, 4'hF, resp);
      end
      7: axi_write(A_IRQ_ENABLE, 32'(rng_next()), 4'hF, resp);
      8: coef_write(m, ch, g, w, 32'(rng_next()));
      9: commit(ch);
      10: if (rand_range(0, 7) == 0) axi_write(A_COMMAND, 32'h1, 4'hF, resp);
      default: axi_write(A_IRQ_STATUS, 32'(rng_next()), 4'hF, resp);
    endcase
    if (choice == 0 && resp != RESP_OKAY && resp != RESP_DROPPED)
      fail($sformatf("ID read answered %s", resp_name(resp)));
  endtask

  task automatic traffic(bit writes);
    traffic_busy = 1'b1;
    while (traffic_on) begin
      random_access(writes);
      wait_cycles(rand_range(0, 12));
    end
    traffic_busy = 1'b0;
  endtask

  task automatic start_traffic(bit writes);
    traffic_on = 1'b1;
    fork
      traffic(writes);
    join_none
    #0;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (traffic_busy) @(posedge clk);
  endtask

  // ===========================================================================
  // Reset pulses
  // ===========================================================================
  task automatic pulse_reset(int which);
    case (which)
      RESET_CORE: pulse_core_reset(CORE_RESET_CYCLES);
      RESET_AXI:  pulse_axi_reset(AXI_RESET_CYCLES);
      default:    pulse_both_resets(AXI_RESET_CYCLES);
    endcase
  endtask

  // Settings kept by the core
  typedef struct {
    logic [31:0] control;
    logic [31:0] threshold;
    logic [31:0] irq_enable;
    logic [31:0] irq_status;
    logic [31:0] term_select;
    logic [31:0] counts [12];
  } core_view_t;

  task automatic read_core_view(output core_view_t view);
    reg_read(A_CONTROL, view.control);
    reg_read(A_THRESHOLD, view.threshold);
    reg_read(A_IRQ_ENABLE, view.irq_enable);
    reg_read(A_IRQ_STATUS, view.irq_status);
    reg_read(A_TERM_SELECT, view.term_select);
    for (int n = 0; n < 12; n++) begin /*verilator unroll_disable*/
      reg_read(A_FIT_FAIL + 16'(4 * n), view.counts[n]);
    end
  endtask

  task automatic compare_core_view(core_view_t earlier, string what);
    core_view_t after;
    read_core_view(after);
    if (after.control !== earlier.control)
      fail($sformatf("%s: CONTROL 0x%08h, was 0x%08h", what, after.control, earlier.control));
    if (after.threshold !== earlier.threshold)
      fail($sformatf("%s: THRESHOLD 0x%08h, was 0x%08h", what, after.threshold, earlier.threshold));
    if (after.irq_enable !== earlier.irq_enable)
      fail($sformatf("%s: IRQ_ENABLE 0x%08h, was 0x%08h", what, after.irq_enable, earlier.irq_enable));
    if (after.irq_status !== earlier.irq_status)
      fail($sformatf("%s: IRQ_STATUS 0x%08h, was 0x%08h", what, after.irq_status, earlier.irq_status));
    if (after.term_select !== earlier.term_select)
      fail($sformatf("%s: TERM_SELECT 0x%08h, was 0x%08h", what, after.term_select, earlier.term_select));
    for (int n = 0; n < 12; n++) begin /*verilator unroll_disable*/
      if (after.counts[n] !== earlier.counts[n])
        fail($sformatf("%s: register 0x%04h reads 0x%08h, was 0x%08h", what, A_FIT_FAIL + 16'(4 * n),
                       after.counts[n], earlier.counts[n]));
    end
  endtask

  // After a core reset: every access answers SLVERR until the sweeps end,
  // then OKAY with reset values; samples stay uncorrected throughout.
  task automatic check_core_recovery(int which, longint rise, bit gain_change);
    logic [31:0] data;
    logic [15:0] probe = coef_address(0, 0, 13, 1);
    int          resp;
    longint      first = rise + ((which == RESET_AXI || which == RESET_BOTH) ? 4 : 2);

    wait_until_cycle(first);
    axi_write(probe, 32'hDEAD_BEEF, 4'hF, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("coefficient write right after the reset answered %s, expected SLVERR", resp_name(resp)));
    axi_read(A_ID, data, resp);
    if (resp != RESP_OKAY || data != ID_VALUE)
      fail($sformatf("ID read during the sweeps answered %s 0x%08h", resp_name(resp), data));
    while (cycle < rise + 200) begin
      axi_read(A_CONTROL, data, resp);
      if (resp != RESP_SLVERR)
        fail($sformatf("CONTROL read %0d cycles after the reset answered %s, expected SLVERR",
                       axi_issue_cycle - rise, resp_name(resp)));
    end

    // First cycle after the sweeps: a host access and a gain change
    wait_until_cycle(rise + SWEEP_CYCLES - 1);
    if (gain_change)
      for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
        src_gain[ch] = 4'((int'(src_gain[ch]) + 1 + ch) % 14);
      end
    @(posedge clk);
    axi_read(A_CONTROL, data, resp);
    if (resp != RESP_OKAY || data != 32'h0000_1000)
      fail($sformatf("CONTROL read at the end of the sweeps answered %s 0x%08h", resp_name(resp), data));
    reg_expect(probe, 32'h0, "coefficient word written during the sweeps");
    reg_expect(A_THRESHOLD, 32'd1024, "THRESHOLD after the core reset");
    reg_expect(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core reset");
    reg_expect(A_ROUNDS, 32'h0, "ROUNDS_0 after the core reset");
    reg_expect(A_COEF, 32'h0000_4000, "coefficient word 0 after the core reset");
    model_wlog = 16;
  endtask

  // ===========================================================================
  // reset_core, reset_axi, reset_both
  // ===========================================================================
  task automatic test_reset(int which);
    core_view_t view;
    longint     span;
    longint     start;
    longint     rise;
    int         resp;
    int         kind;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] address;
    string      name = (which == RESET_CORE) ? "core" : (which == RESET_AXI) ? "register interface" : "both";

    reset_all();

    // Streams on gains 0 to 13, stepping now and then
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_gain[ch]      = 4'(rand_range(0, 13));
      src_mode[ch]      = SRC_UNIFORM;
      src_valid_pct[ch] = rand_range(60, 100);
      src_q_min[ch]     = 128;
      src_hop[ch]       = rand_range(200, 3000);
      src_hop_left[ch]  = src_hop[ch];
      src_hop_base[ch]  = 0;
      src_hop_span[ch]  = 14;
    end
    wait_cycles(32);
    preload_first_words(0.3);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      commit(ch);
    end
    reg_write(A_THRESHOLD, 32'h0FFF_FFFF);

    // Random start state
    span = rand_range(1000, 3000);
    note($sformatf("random traffic for %0d cycles", span));
    start = cycle;
    while (cycle - start < span) begin
      random_access(1'b1);
      wait_cycles(rand_range(0, 20));
    end

    // Reset in mid-traffic
    flush_stage();
    if (which == RESET_AXI) begin
      reg_write(A_CONTROL, 32'h0000_1000);
      wait_cycles(64);
      wait_solver_idle(200000);
      read_core_view(view);
    end
    start_traffic(1'b0);
    wait_cycles(rand_range(50, 400));
    traffic_on = 1'b0;
    pulse_reset(which);
    while (traffic_busy) @(posedge clk);
    if (which == RESET_AXI) begin
      rise = axi_rise_edge;
      wait_until_cycle(rise + 4);
      axi_read(A_CONTROL, data, resp);
      if (resp != RESP_OKAY || data != view.control)
        fail($sformatf("CONTROL read right after the register-interface reset answered %s 0x%08h",
                       resp_name(resp), data));
      compare_core_view(view, "after the register-interface reset");
    end else begin
      check_core_recovery(which, core_rise_edge, 1'b1);
    end

    // Identity until a set is committed, then that set
    wait_cycles(100);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      src_hop[ch] = 0;
      write_set(ch, src_gain[ch], random_set(0.3));
      commit(ch);
    end
    wait_cycles(300);
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      if (sb_use[ch] != mem_set(ch, last_gain[ch]))
        fail($sformatf("channel %0d: committed set not in use after the reset", ch));
      src_hop[ch]      = rand_range(200, 3000);
      src_hop_left[ch] = src_hop[ch];
    end

    // Reset in every cycle of a register transfer
    reg_write(A_THRESHOLD, 32'h0000_0111);
    span = axi_done_cycle - axi_issue_cycle;
    note($sformatf("a register write takes %0d cycles from request to response", span));
    for (int offset = 0; offset <= span + 3; offset++) begin /*verilator unroll_disable*/
      kind      = offset % 3;
      address   = (kind == 0) ? A_THRESHOLD : (kind == 1) ? coef_address(offset % 2, 3, 15, 1) : A_CONTROL;
      reg_read(address, old_value);
      new_value = (kind == 0) ? 32'h0000_0111 ^ 32'(offset << 4) : 32'(rng_next());
      if (which == RESET_AXI) reg_read(A_CONTROL, view.control);
      start = cycle;
      fork
        begin
          if (kind == 2) axi_read(address, data, resp);
          else axi_write(address, new_value, 4'hF, resp);
        end
        begin
          while (axi_issue_cycle < start) @(posedge clk);
          wait_until_cycle(axi_issue_cycle + offset);
          pulse_reset(which);
        end
      join
      case (which)
        RESET_CORE: begin
          if (resp != RESP_OKAY && resp != RESP_SLVERR)
            fail($sformatf("offset %0d: access answered %s across a core reset", offset, resp_name(resp)));
          check_core_recovery(which, core_rise_edge, offset % 4 == 0);
        end
        RESET_AXI: begin
          wait_until_cycle(axi_rise_edge + 4);
          reg_read(address, data);
          // A staged word is seen once committed, and the buffer outlives
          // this reset (interface, section 3.2)
          if (kind == 1) begin
            commit(3);
            reg_read(address, data);
          end
          if (kind != 2 && data != old_value && data != new_value)
            fail($sformatf("offset %0d: 0x%04h reads 0x%08h, neither 0x%08h before nor 0x%08h written",
                           offset, address, data, old_value, new_value));
          if (kind == 1) coef_mem[offset % 2][coef_word_index(3, 15, 1)] = data;
          reg_expect(A_CONTROL, view.control, $sformatf("CONTROL after a reset at offset %0d", offset));
          if (kind == 1)
            reg_expect(coef_address(offset % 2, 3, 15, 0), coef_mem[offset % 2][coef_word_index(3, 15, 0)],
                       "neighbouring coefficient word");
        end
        default: begin
          if (resp != RESP_OKAY && resp != RESP_SLVERR && resp != RESP_DROPPED)
            fail($sformatf("offset %0d: access answered %s", offset, resp_name(resp)));
          check_core_recovery(which, core_rise_edge, offset % 4 == 0);
        end
      endcase
    end
    note($sformatf("%s reset swept over %0d offsets", name, span + 4));
    sources_off();
    if (which == RESET_CORE) readiness_probe();
    wait_cycles(20);
  endtask

  // ===========================================================================
  // Readiness probe
  // ===========================================================================
  // The register interface takes a read at the edge after the master's
  // issue edge, decodes it and raises its request 6 cycles after the issue,
  // and the core samples the request one edge later. The interface leaves
  // this delay to the design, so it is fixed here as measured.
  localparam int REQUEST_LEAD = 7;

  // One read of CONTROL after each core reset, issued in a different cycle
  // each time, across the end of the sweeps. The reset is released on both
  // phases of axi_aclk, so that the issue cycles cover every cycle.
  task automatic readiness_probe();
    logic [31:0] data;
    int          resp;
    int          offset;
    int          first_okay = 1 << 20;
    int          last_error = -1;
    int          seen [int];

    for (int trial = 0; trial < 24; trial++) begin /*verilator unroll_disable*/
      if (trial % 2 == 1) @(posedge clk);
      pulse_core_reset(CORE_RESET_CYCLES);
      wait_until_cycle(core_rise_edge + 240 + trial / 2 * 2);
      axi_read(A_CONTROL, data, resp);
      offset = int'(axi_issue_cycle - core_rise_edge);
      seen[offset] = resp;
      if (resp == RESP_OKAY && offset < first_okay) first_okay = offset;
      if (resp != RESP_OKAY && offset > last_error) last_error = offset;
      if (resp != RESP_OKAY && resp != RESP_SLVERR)
        fail($sformatf("read issued %0d cycles after the core reset answered %s", offset, resp_name(resp)));
      wait_until_cycle(core_rise_edge + SWEEP_CYCLES + 20);
    end

    for (int n = 241; n <= 262; n++) begin /*verilator unroll_disable*/
      if (!seen.exists(n)) fail($sformatf("readiness probe issued no read %0d cycles after the reset", n));
    end
    note($sformatf("readiness probe: last SLVERR issued at %0d, first OKAY at %0d cycles after the reset",
                   last_error, first_okay));
    if (last_error >= first_okay)
      fail($sformatf("core answered OKAY to a read issued %0d cycles after the reset and SLVERR to one at %0d",
                     first_okay, last_error));
    if (first_okay != SWEEP_CYCLES - REQUEST_LEAD)
      fail($sformatf("core first answered OKAY to a read issued %0d cycles after the reset, expected %0d (ready at %0d)",
                     first_okay, SWEEP_CYCLES - REQUEST_LEAD, SWEEP_CYCLES));
  endtask

  // ===========================================================================
  // reset_config
  // ===========================================================================
  // Streams count valid samples on channel 0 and waits for the last to pass
  task automatic stream_channel0(int count);
    src_burst[0] = count;
    while (src_burst[0] > 0) @(posedge clk);
    wait_cycles(16);
  endtask

  // One uniform source on channel 0, gain 5, with the others off
  task automatic config_source();
    sources_off();
    src_gain[0]      = 4'd5;
    src_mode[0]      = SRC_UNIFORM;
    src_valid_pct[0] = 100;
    src_q_min[0]     = 0;
    src_burst[0]     = 0;
  endtask

  task automatic test_reset_config();
    logic [31:0] data;
    int          resp;
    int          rounds [4];
    core_view_t  view;

    reset_all();
    config_source();

    // Core reset alone after window_log2 12 and decay were written
    reg_write(A_CONTROL, 32'h0000_0C02);
    reg_expect(A_CONTROL, 32'h0000_0C02, "CONTROL before the core reset");
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      begin
        wait_cycles(3);
        axi_read(A_CONTROL, data, resp);
        if (resp != RESP_SLVERR)
          fail($sformatf("CONTROL read while rst_n is low answered %s, expected SLVERR", resp_name(resp)));
      end
    join
    axi_write(A_CONTROL, 32'h0000_0C02, 4'hF, resp);
    if (resp != RESP_SLVERR)
      fail($sformatf("CONTROL write during the sweeps answered %s, expected SLVERR", resp_name(resp)));
    check_core_recovery(RESET_CORE, core_rise_edge, 1'b0);

    // The core must now count windows of 2^16 samples. 2^13 + 1,024 samples
    // reach window 1 at any window_log2 up to 13, the 12 written before the
    // reset included, and leave every term above lag 3 at 0 otherwise.
    // enable alone, by its byte, so that window_log2 is not written again
    reg_write(A_CONTROL, 32'h0000_0001, RESP_OKAY, 4'b0001);
    reg_expect(A_CONTROL, 32'h0000_1001, "CONTROL after setting enable");
    model_on = 1'b1;
    stream_channel0((1 << 13) + 1024);
    check_bank(0, 5, "window length after the core reset");
    check_term(0, 5, 0, 4, est_sum[0][5][0][4], "first term of window 1 after the core reset");
    reg_expect(A_STATUS, 32'h0, "STATUS with a set of 2^16 windows under way");
    reg_expect(A_ROUNDS, 32'h0, "ROUNDS_0 with a set of 2^16 windows under way");
    reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS with a set of 2^16 windows under way");

    // Register-interface reset alone in the middle of a set of window_log2 12.
    // THRESHOLD at its largest keeps the sets in use known.
    reg_write(A_THRESHOLD, 32'h0FFF_FFFF);
    start_estimation(1'b0, 12);
    stream_channel0(6000);
    read_core_view(view);
    pulse_axi_reset(AXI_RESET_CYCLES);
    wait_until_cycle(axi_rise_edge + 4);
    compare_core_view(view, "after the register-interface reset");
    reg_expect(A_CONTROL, 32'h0000_0C01, "CONTROL after the register-interface reset");

    // Read-modify-write of decay keeps window_log2
    reg_read(A_CONTROL, data);
    reg_write(A_CONTROL, data | 32'h2);
    reg_expect(A_CONTROL, 32'h0000_0C03, "CONTROL after setting decay");

    // Exactly one set ends with the 2^14th sample, and its round halves
    stream_channel0((4 << 12) - 6000 - 1);
    reg_expect(A_ROUNDS, 32'h0, "ROUNDS_0 one sample before the end of a set of window_log2 12");
    stream_channel0(1);
    rounds = '{1, 0, 0, 0};
    wait_rounds(rounds, 100000);
    wait_solver_idle(100000);
    expect_rounds(rounds, "after one set of window_log2 12");
    for (int g = 0; g < 16; g++) begin /*verilator unroll_disable*/
      est_halve(0, g);
    end
    check_bank(0, 5, "set of window_log2 12 after the register-interface reset");
    reg_expect(A_CONTROL, 32'h0000_0C03, "CONTROL after the round");
    sources_off();
    set_control(1'b0, 1'b0, 16);
    wait_cycles(20);
  endtask
