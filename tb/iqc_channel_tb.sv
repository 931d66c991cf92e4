// =============================================================================
// iqc_channel_tb.sv : self-checking testbench of the channel partition
// =============================================================================
`timescale 1ns/1ps

// The shared scoreboard takes the partition's latency and reset timing
`define IQC_TB_PARTITION

module iqc_channel_tb;

  // ===========================================================================
  // Clock
  // ===========================================================================
  real    period_ns = 6.4;
  logic   clk       = 1'b0;
  longint cycle     = 0;

  // The partition has no register clock, but the shared waits name one
  logic   axi_aclk      = 1'b0;
  real    axi_edge_time = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic        rst_n           = 1'b1;
  logic        test_mode       = 1'b0;
  logic        scan_en         = 1'b0;
  logic [7:0]  scan_in         = '0;
  wire  [7:0]  scan_out;

  logic        rx_valid [4];
  logic [11:0] rx_i     [4];
  logic [11:0] rx_q     [4];
  logic [3:0]  rx_gain  [4];
  logic        bb_valid [4];
  logic [11:0] bb_i     [4];
  logic [11:0] bb_q     [4];
  logic [3:0]  bb_gain  [4];
  wire         out_valid;
  wire  [11:0] out_i;
  wire  [11:0] out_q;
  wire  [3:0]  out_gain;

  logic        cfg_enable      = 1'b0;
  logic [2:0]  cfg_window_log2 = 3'd6;
  logic        cfg_clear       = 1'b0;

  logic        coef_valid      = 1'b0;
  logic [3:0]  coef_index      = '0;
  logic [15:0] coef_data       = '0;
  logic        coef_commit     = 1'b0;

  logic        snap_req        = 1'b0;
  logic        snap_term       = 1'b0;
  logic [3:0]  snap_gain       = '0;
  logic [5:0]  snap_index      = '0;
  logic        snap_decay      = 1'b0;
  wire         snap_valid;
  wire         snap_last;
  wire  [15:0] snap_data;

  wire         sts_ready;
  wire         sts_set_done;
  wire         sts_drop;
  wire  [5:0]  sts_lanes;

  initial
    for (int ch = 0; ch < 4; ch++) begin
      rx_valid[ch] = 1'b0;
      rx_i[ch]     = '0;
      rx_q[ch]     = '0;
      rx_gain[ch]  = '0;
      bb_valid[ch] = 1'b0;
      bb_i[ch]     = '0;
      bb_q[ch]     = '0;
      bb_gain[ch]  = '0;
    end

  // Channel 0 of the shared source and scoreboard is the partition
  always_comb begin
    bb_valid[0] = out_valid;
    bb_i[0]     = out_i;
    bb_q[0]     = out_q;
    bb_gain[0]  = out_gain;
  end

  iqc_channel dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in_valid        (rx_valid[0]),
    .in_i            (rx_i[0]),
    .in_q            (rx_q[0]),
    .in_gain         (rx_gain[0]),
    .out_valid       (out_valid),
    .out_i           (out_i),
    .out_q           (out_q),
    .out_gain        (out_gain),
    .cfg_enable      (cfg_enable),
    .cfg_window_log2 (cfg_window_log2),
    .cfg_clear       (cfg_clear),
    .coef_valid      (coef_valid),
    .coef_index      (coef_index),
    .coef_data       (coef_data),
    .coef_commit     (coef_commit),
    .snap_req        (snap_req),
    .snap_term       (snap_term),
    .snap_gain       (snap_gain),
    .snap_index      (snap_index),
    .snap_decay      (snap_decay),
    .snap_valid      (snap_valid),
    .snap_last       (snap_last),
    .snap_data       (snap_data),
    .sts_ready       (sts_ready),
    .sts_set_done    (sts_set_done),
    .sts_drop        (sts_drop),
    .sts_lanes       (sts_lanes)
  );

  // ===========================================================================
  // Bench parts
  // ===========================================================================
  `include "iqc_tb_util.svh"
  `include "iqc_tb_reference.svh"
  `include "iqc_tb_source.svh"
  `include "iqc_tb_scoreboard.svh"
  `include "iqc_channel_tb_ports.svh"
  `include "iqc_channel_tb_tests.svh"
  `include "iqc_tb_preload.svh"
  `include "iqc_channel_tb_tests_saturation.svh"

  // ===========================================================================
  // Test selection and watchdog
  // ===========================================================================
  string  test_name     = "coef_order";
  string  test_list [$];
  longint watchdog_edge = 400_000;

  task automatic run_test(string name);
    case (name)
      "sum_saturation": test_sum_saturation();
      "forced_halving": test_forced_halving();
      "coef_order":    test_coef_order();
      "coef_reset":    test_coef_reset();
      "estimate":      test_estimate();
      "decay":         test_decay();
      "windows":       test_windows();
      "long_counts":   test_long_counts();
      "reset_traffic": test_reset_traffic();
      "clear":         test_clear();
      "terms":         test_terms();
      "snap_race":     test_snap_race();
      "peak":          test_peak();
      default:         fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test takes one name or several separated by commas, each run from its
  // own reset
  initial begin : stimulus
    int seed;
    int start;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) rng_seed(seed);
    void'($value$plusargs("watchdog=%d", watchdog_edge));
    start = 0;
    for (int n = 0; n <= test_name.len(); n++)
      if (n == test_name.len() || test_name[n] == ",") begin
        test_list.push_back(test_name.substr(start, n - 1));
        start = n + 1;
      end
    $display("TEST %s period %0.3f ns", test_name, period_ns);

    // rst_n falls after time 0, because a reset that is low from the start
    // gives no edge, and registers on gated clocks would keep their start
    // values.
    #1;
    foreach (test_list[n]) begin
      reset_partition(10);
      run_test(test_list[n]);
      final_checks();
    end
    finish_bench();
  end

  initial begin : watchdog
    while (cycle < watchdog_edge) @(posedge clk);
    fail($sformatf("watchdog expired after %0d cycles", cycle));
    finish_bench();
  end

endmodule
