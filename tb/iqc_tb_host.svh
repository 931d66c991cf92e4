// =============================================================================
// iqc_tb_host.svh : host procedures, resets and round service
// =============================================================================

  // ===========================================================================
  // Resets
  // ===========================================================================
  localparam int RESET_CORE = 1;
  localparam int RESET_AXI  = 2;
  localparam int RESET_BOTH = 3;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES  = 4;
  localparam int SWEEP_CYCLES      = 258;

  longint core_rise_edge = 0;
  longint axi_rise_edge  = 0;

  // Drive the core reset low for length cycles from the next edge on;
  // returns at the edge at which the design first samples it high. Reset
  // ports change on the falling clk edge, like the bus.
  task automatic pulse_core_reset(int length);
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    core_rise_edge = cycle;
  endtask

  // The master drops its request in the cycle the port falls, as AXI asks.
  task automatic pulse_axi_reset(int length);
    axi_hold = 1'b1;
    align_axi();
    @(negedge clk);
    axi_aresetn = 1'b0;
    axi_drop_all();
    repeat (length) @(posedge axi_aclk);
    @(negedge clk);
    axi_aresetn = 1'b1;
    @(posedge axi_aclk);
    axi_rise_edge = cycle;
    axi_hold = 1'b0;
  endtask

  task automatic pulse_both_resets(int length);
    axi_hold = 1'b1;
    align_axi();
    @(negedge clk);
    rst_n       = 1'b0;
    axi_aresetn = 1'b0;
    axi_drop_all();
    repeat (length) @(posedge axi_aclk);
    @(negedge clk);
    rst_n       = 1'b1;
    axi_aresetn = 1'b1;
    core_rise_edge = cycle;
    @(posedge axi_aclk);
    axi_rise_edge  = cycle;
    axi_hold = 1'b0;
  endtask

  // Power-up reset and wait for the core
  // The core's reset synchronizer can start low, and the partitions then
  // see no falling edge of their reset at power-up: registers with an
  // asynchronous clear on a gated clock keep their start values in
  // simulation. The first reset of a run is therefore given twice, the
  // second after the synchronizer has gone high.
  bit powered_up = 1'b0;

  task automatic reset_all();
    mem_identity();
    stage_empty();
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      est_reset(ch);
    end
    model_wlog = 16;
    if (!powered_up) begin
      pulse_both_resets(8);
      repeat (4) @(posedge axi_aclk);
      powered_up = 1'b1;
    end
    pulse_both_resets(8);
    wait_ready();
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    int resp;
    wait_until_cycle(core_rise_edge + SWEEP_CYCLES);
    for (int tries = 0; tries < 200; tries++) begin /*verilator unroll_disable*/
      axi_read(A_CONTROL, data, resp);
      if (resp == RESP_OKAY) break;
      if (tries == 199) fail("core never answered OKAY after reset");
    end
    reg_read(A_INFO, data);
    lanes   = data[5:0];
    windows = (lanes > 0) ? 64 / lanes : 4;
    if (lanes != 4 && lanes != 8 && lanes != 16 && lanes != 32) begin
      fail($sformatf("INFO gives %0d lanes", lanes));
      lanes   = 16;
      windows = 4;
    end
    if (data[12:8] != 5'(windows))
      fail($sformatf("INFO gives %0d windows per set for %0d lanes", data[12:8], lanes));
  endtask

  // ===========================================================================
  // Registers
  // ===========================================================================
  task automatic set_control(bit enable, bit decay, int wlog);
    reg_write(A_CONTROL, {19'd0, 5'(wlog), 6'd0, decay, enable});
    model_wlog = (wlog < 10) ? 10 : (wlog > 16) ? 16 : wlog;
  endtask

  // A set starts at a clear, which latches the window length in every
  // channel and restarts the hold-off.
  task automatic start_estimation(bit decay, int wlog);
    logic [31:0] data;
    set_control(1'b0, decay, wlog);
    reg_write(A_COMMAND, 32'h1);
    for (int tries = 0; tries < 100; tries++) begin /*verilator unroll_disable*/
      reg_read(A_STATUS, data);
      if (!data[5]) break;
      if (tries == 99) fail("STATUS.clear_busy never fell");
    end
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      est_clear(ch);
    end
    model_on = 1'b1;
    set_control(1'b1, decay, wlog);
    wait_cycles(16);
  endtask

  task automatic read_rounds(output int rounds [4]);
    logic [31:0] data;
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      reg_read(A_ROUNDS + 16'(4 * ch), data);
      rounds[ch] = data[15:0];
    end
  endtask

  task automatic wait_solver_idle(longint timeout);
    logic [31:0] data;
    longint start = cycle;
    forever begin
      reg_read(A_STATUS, data);
      if (data[4:0] == 0) break;
      if (cycle - start > timeout) begin
        fail($sformatf("solver still busy or a set pending after %0d cycles (STATUS 0x%08h)", timeout, data));
        break;
      end
      wait_cycles(64);
    end
  endtask

  // Wait until ROUNDS_N of every channel reaches target[N]
  task automatic wait_rounds(input int target [4], input longint timeout);
    int     rounds [4];
    bit     done;
    longint start = cycle;
    forever begin
      read_rounds(rounds);
      done = 1'b1;
      for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
        if (rounds[ch] < target[ch]) done = 1'b0;
      end
      if (done) break;
      if (cycle - start > timeout) begin
        fail($sformatf("rounds %0d %0d %0d %0d after %0d cycles, expected %0d %0d %0d %0d",
                       rounds[0], rounds[1], rounds[2], rounds[3], timeout,
                       target[0], target[1], target[2], target[3]));
        break;
      end
      wait_cycles(256);
    end
  endtask

  // ===========================================================================
  // Coefficient memory
  // ===========================================================================
  // One host write, with the response that the staging rules give
  task automatic coef_write(int macro, int ch, int gain, int word, logic [31:0] data,
                            input logic [3:0] strb = 4'hF);
    int resp;
    int expected;
    bit held      = stage_held;
    int held_ch   = stage_ch;
    int held_gain = stage_gain;
    axi_write(coef_address(macro, ch, gain, word), data, strb, resp);
    expected = stage_write(macro, ch, gain, word, data, strb);
    if (resp != expected)
      fail($sformatf("coefficient write %0d/%0d word %0d macro %0d answered %s, expected %s (%s)",
                     ch, gain, word, macro, resp_name(resp), resp_name(expected),
                     held ? $sformatf("set %0d/%0d staged", held_ch, held_gain) : "nothing staged"));
  endtask

  // Words 0 to 2 of both macros, staged; the unused halves get filler
  task automatic write_set(int ch, int gain, coef_set_t set);
    logic [31:0] data;
    for (int word = 0; word < 3; word++) begin /*verilator unroll_disable*/
      for (int m = 0; m < 2; m++) begin
        int low  = 4 * word + 2 * m;
        /*verilator unroll_disable*/
        data[15:0]  = (low < 9)     ? set[16 * low +: 16]       : 16'(rng_next());
        data[31:16] = (low + 1 < 9) ? set[16 * (low + 1) +: 16] : 16'(rng_next());
        coef_write(m, ch, gain, word, data);
      end
    end
  endtask

  // A set written and committed
  task automatic load_set(int ch, int gain, coef_set_t set);
    write_set(ch, gain, set);
    commit(ch);
  endtask

  // Commits whatever set is staged
  task automatic flush_stage();
    if (stage_held) commit(stage_ch);
  endtask

  task automatic read_set(int ch, int gain, output coef_set_t set);
    logic [31:0] data;
    for (int word = 0; word < 3; word++) begin /*verilator unroll_disable*/
      for (int m = 0; m < 2; m++) begin
        int low = 4 * word + 2 * m;
        /*verilator unroll_disable*/
        reg_read(coef_address(m, ch, gain, word), data);
        if (low < 9)     set[16 * low +: 16]       = data[15:0];
        if (low + 1 < 9) set[16 * (low + 1) +: 16] = data[31:16];
        coef_mem[m][coef_word_index(ch, gain, word)] = data;
      end
    end
  endtask

  // Word 0 of both macros (a and h0 to h2), the rest of the set taken from
  // the memory model. A whole set written to the wrong gain shows here.
  task automatic read_first_words(int ch, int gain, output coef_set_t set);
    logic [31:0] data;
    set = mem_set(ch, gain);
    for (int m = 0; m < 2; m++) begin /*verilator unroll_disable*/
      reg_read(coef_address(m, ch, gain, 0), data);
      set[32 * m +: 32] = data;
    end
  endtask

  function automatic coef_set_t random_set(real spread);
    coef_set_t set;
    set[15:0] = 16'($rtoi(16384.0 * (1.0 + spread * (2.0 * rand_unit() - 1.0))));
    for (int k = 0; k < 8; k++) begin /*verilator unroll_disable*/
      set[16 * (k + 1) +: 16] = 16'($rtoi(32768.0 * 0.25 * spread * (2.0 * rand_unit() - 1.0)));
    end
    return set;
  endfunction

  // The set must be in use 256 cycles after the write is answered. A gain
  // change during the write keeps its own, earlier limit.
  task automatic commit(int ch);
    stage_commit(ch);
    sb_request(ch, mem_set(ch, last_gain[ch]), longint'(1) << 40);
    reg_write(A_COMMIT, 32'(ch));
    if (sb_settle[ch] > axi_done_cycle + 256) sb_settle[ch] = axi_done_cycle + 256;
  endtask

  // ===========================================================================
  // Terms
  // ===========================================================================
  task automatic read_term(int ch, int gain, int type_, int lag, output longint value, output int resp);
    logic [31:0] low;
    logic [31:0] high;
    axi_write(A_TERM_SELECT, 32'((ch << 12) | (gain << 8) | (type_ << 4) | lag), 4'hF, resp);
    if (resp != RESP_OKAY) return;
    reg_read(A_TERM_LOW, low);
    reg_read(A_TERM_HIGH, high);
    if (high[31:16] != {16{high[15]}})
      fail($sformatf("TERM_HIGH 0x%08h is not sign-extended", high));
    value = longint'({{16{high[15]}}, high[15:0], low});
  endtask

  task automatic check_term(int ch, int gain, int type_, int lag, longint expected, string what);
    longint value;
    int resp;
    read_term(ch, gain, type_, lag, value, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("%s: TERM_SELECT answered %s", what, resp_name(resp)));
    else if (value != expected)
      fail($sformatf("%s: term ch %0d gain %0d type %0d lag %0d reads %0d, expected %0d",
                     what, ch, gain, type_, lag, value, expected));
  endtask

  // ===========================================================================
  // Round service
  // ===========================================================================
  // Clears round_done, reads back the set of each finished channel's current
  // gain and lets the scoreboard judge the outputs it kept meanwhile.
  bit     service_on    = 1'b0;
  bit     service_busy  = 1'b0;
  int     service_seen  [4];
  longint service_first [4];

  task automatic service_rounds();
    logic [31:0] status;
    coef_set_t   set;
    service_busy = 1'b1;
    while (service_on) begin
      reg_read(A_IRQ_STATUS, status);
      if (status[3:0] != 0) begin
        reg_write(A_IRQ_STATUS, {28'd0, status[3:0]});
        for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
          if (status[ch]) begin
            service_seen[ch]++;
            if (service_first[ch] < 0) service_first[ch] = cycle;
            read_set(ch, last_gain[ch], set);
            sb_resolve(ch, set);
          end
        end
      end
      wait_cycles(128);
    end
    service_busy = 1'b0;
  endtask

  task automatic start_service();
    for (int ch = 0; ch < 4; ch++) begin /*verilator unroll_disable*/
      service_seen[ch]  = 0;
      service_first[ch] = -1;
    end
    service_on = 1'b1;
    fork
      service_rounds();
    join_none
    #0;
  endtask

  task automatic stop_service();
    service_on = 1'b0;
    while (service_busy) @(posedge clk);
  endtask
