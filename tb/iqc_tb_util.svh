// =============================================================================
// iqc_tb_util.svh : verdict, random numbers and waits
// =============================================================================

  // ===========================================================================
  // Verdict
  // ===========================================================================
  int errors   = 0;
  int warnings = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Stop early on a flood of errors to keep the log readable
  initial begin : error_limit
    wait (errors >= 40);
    finish_bench();
  end

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  // A private xorshift generator keeps the stimulus the same in every
  // simulator and for every start state of the simulator's own generator.
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rng_seed(int seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    if (rng_state == 0) rng_state = 1;
    repeat (8) void'(rng_next());
  endfunction

  function automatic longint unsigned rng_next();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    longint unsigned span = longint'(high - low + 1);
    return low + int'(rng_next() % span);
  endfunction

  function automatic real rand_unit();
    return real'(rng_next() >> 11) / 9007199254740992.0;
  endfunction

  function automatic real rand_gauss();
    real sum = 0.0;
    for (int k = 0; k < 6; k++) sum += rand_unit();
    return (sum - 3.0) * 1.4142135623730951;
  endfunction

  // ===========================================================================
  // Waits
  // ===========================================================================
  task automatic wait_cycles(longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(longint moment);
    while (cycle < moment) @(posedge clk);
  endtask

  function automatic bit at_axi_edge();
    return axi_aclk === 1'b1 && $realtime == axi_edge_time;
  endfunction

  task automatic align_axi();
    if (!at_axi_edge()) @(posedge axi_aclk);
  endtask
