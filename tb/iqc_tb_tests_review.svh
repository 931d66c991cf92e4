// =============================================================================
// iqc_tb_tests_review.svh : fetch restart, COMMIT rules and interface reset
// =============================================================================

  // ===========================================================================
  // fetch_restart
  // ===========================================================================
  // A second fetch of one channel lands while the first is still on coef_*.
  // Only channel 0 runs, so that the second fetch is not queued behind others.
  task automatic test_fetch_restart();
    coef_set_t   old_set;
    coef_set_t   new_set;
    logic [3:0]  target;
    longint      start;

    reset_all();
    sources_off();
    src_gain[0]      = 4'd0;
    src_mode[0]      = SRC_UNIFORM;
    src_valid_pct[0] = 100;
    src_q_min[0]     = 256;
    src_burst[0]     = -1;
    wait_cycles(32);
    for (int g = 0; g < 14; g++) begin /*verilator unroll_disable*/
      load_set(0, g, random_set(0.3));
    end
    commit(0);
    wait_cycles(300);
    gs_on = 1'b1;

    // Two gain changes, 1 to 24 cycles apart
    for (int delay = 1; delay <= 24; delay++) begin /*verilator unroll_disable*/
      src_gain[0] = 4'((int'(src_gain[0]) + 1) % 14);
      wait_cycles(delay);
      src_gain[0] = 4'((int'(src_gain[0]) + 5) % 14);
      wait_cycles(100);
      if (gs_armed[0]) begin
        fail($sformatf("second change %0d cycles after the first: the new gain's set was never seen in use", delay));
        gs_armed[0] = 1'b0;
      end
    end

    // A host burst to the set of the gain being entered, its COMMIT
    // reaching the core from about 10 cycles after the change to 14 before.
    // The change's own fetch may take the old set, and the burst's fetch
    // then restarts the transfer with the new one.
    for (int offset = 0; offset <= 24; offset++) begin /*verilator unroll_disable*/
      target  = 4'((int'(src_gain[0]) + 3) % 14);
      old_set = mem_set(0, target);
      new_set = random_set(0.3);
      write_set(0, target, new_set);
      sb_add_cand(0, old_set, cycle);
      start = cycle;
      fork
        commit(0);
        begin
          while (axi_issue_cycle < start) @(posedge clk);
          wait_until_cycle(axi_issue_cycle + offset);
          src_gain[0] = target;
        end
      join
      wait_cycles(200);
      if (gs_armed[0]) begin
        fail($sformatf("COMMIT at offset %0d: the new gain's set was never seen in use", offset));
        gs_armed[0] = 1'b0;
      end
      if (sb_use[0] != new_set)
        fail($sformatf("COMMIT at offset %0d: set in use%s, expected the committed%s",
                       offset, set_text(sb_use[0]), set_text(new_set)));
    end
    gs_on = 1'b0;
    note($sformatf("fetch_restart: %0d gain switches measured, worst %0d cycles", gs_measured, gs_worst));
    sources_off();
    wait_cycles(20);
  endtask

  // ===========================================================================
  // commit_rules
  // ===========================================================================
  task automatic test_commit_rules();
    coef_set_t   first;
    coef_set_t   second;
    logic [31:0] data;
    int          resp;
    int          answered;
    int          found_ch;
    int          found_gain;

    reset_all();
    sources_off();
    wait_cycles(32);

    // COMMIT with nothing staged: a fetch only
    first = random_set(0.3);
    load_set(1, 3, first);
    commit(1);
    expect_set(1, 3, first, "set after COMMIT with nothing staged");

    // A COMMIT of another channel leaves the staged bytes alone
    coef_write(0, 1, 3, 1, 32'h0000_5A5A, 4'b0011);
    commit(2);
    coef_write(0, 0, 0, 0, 32'h1111_2222);
    expect_set(1, 3, first, "set after COMMIT of another channel");

    // The buffer outlives a reset of the register interface alone
    pulse_axi_reset(AXI_RESET_CYCLES);
    wait_until_cycle(axi_rise_edge + 4);
    reg_read(A_ID, data);
    coef_write(1, 2, 5, 0, 32'h3333_4444);

    // Writes without strobes find the staged set: it alone answers OKAY
    answered = 0;
    found_ch = -1;
    found_gain = -1;
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      for (int g = 0; g < 16; g++) begin /*verilator unroll_disable*/
        axi_write(coef_address(0, ch, g, 0), 32'h0, 4'h0, resp);
        if (resp == RESP_OKAY) begin
          answered++;
          found_ch   = ch;
          found_gain = g;
        end else if (resp != RESP_SLVERR) begin
          fail($sformatf("write without strobes to set %0d/%0d answered %s", ch, g, resp_name(resp)));
        end
      end
    end
    if (answered != 1 || found_ch != 1 || found_gain != 3)
      fail($sformatf("%0d sets answered OKAY to a write without strobes, the last %0d/%0d, expected 1/3 alone",
                     answered, found_ch, found_gain));

    // Discard: every staged byte overwritten with the memory's own word
    for (int w = 0; w < 3; w++) begin /*verilator unroll_disable*/
      for (int m = 0; m < 2; m++) begin
        reg_read(coef_address(m, 1, 3, w), data);
        coef_write(m, 1, 3, w, data);
      end
    end
    commit(1);
    expect_set(1, 3, first, "set after the discard");

    // Empty again: any set can be staged
    second = random_set(0.3);
    load_set(0, 7, second);
    expect_set(0, 7, second, "set staged after the discard");
    wait_cycles(20);
  endtask

  // ===========================================================================
  // reset_axi_wait
  // ===========================================================================
  // A term read of channel 0 waits while the solver's snapshot of channel 0
  // runs, and the register interface is reset meanwhile. The core finishes
  // the read after the reset has ended. The first access after the reset
  // must then be performed and answered on its own, not with the outcome
  // of the dropped request.
  task automatic test_reset_axi_wait();
    logic [31:0] data;
    logic [31:0] threshold;
    int          resp;
    int          wrong = 0;
    longint      start;

    reset_all();
    sources_off();
    src_gain[0]      = 4'd2;
    src_mode[0]      = SRC_UNIFORM;
    src_valid_pct[0] = 100;
    src_q_min[0]     = 0;
    src_burst[0]     = -1;

    // No gain is seen, so each round is 16 snapshots back to back
    reg_write(A_THRESHOLD, 32'h0FFF_FFFF);
    start_estimation(1'b0, 10);

    for (int n = 0; n < 16; n++) begin /*verilator unroll_disable*/
      start = cycle;
      do begin
        reg_read(A_STATUS, data);
      end while (!data[4] && cycle - start < 20000);
      if (!data[4]) begin
        fail("the solver never started a round");
        break;
      end

      // Term read dropped by the reset, 12 cycles after it was issued
      start = cycle;
      fork
        axi_write(A_TERM_SELECT, 32'(16'h0200 | n), 4'hF, resp);
        begin
          while (axi_issue_cycle < start) @(posedge clk);
          wait_until_cycle(axi_issue_cycle + 12);
          pulse_axi_reset(AXI_RESET_CYCLES);
        end
      join
      wait_until_cycle(axi_rise_edge + 4);

      // First access: a read of CONTROL or a write of THRESHOLD
      if (n % 2 == 0) begin
        axi_read(A_CONTROL, data, resp);
        if (resp != RESP_OKAY || data != 32'h0000_0A01) begin
          wrong++;
          fail($sformatf("try %0d: CONTROL read after the reset answered %s 0x%08h, expected OKAY 0x00000a01",
                         n, resp_name(resp), data));
        end
      end else begin
        threshold = 32'h0FFF_FF00 | 32'(n);
        axi_write(A_THRESHOLD, threshold, 4'hF, resp);
        reg_read(A_THRESHOLD, data);
        if (resp != RESP_OKAY || data != threshold) begin
          wrong++;
          fail($sformatf("try %0d: THRESHOLD write after the reset answered %s and reads 0x%08h, expected 0x%08h",
                         n, resp_name(resp), data, threshold));
        end
      end
    end
    note($sformatf("reset_axi_wait: %0d of 16 first accesses after the reset not performed", wrong));
    sources_off();
    set_control(1'b0, 1'b0, 16);
    wait_cycles(20);
  endtask
