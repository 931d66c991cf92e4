// =============================================================================
// solano_iqc_tb.sv : self-checking testbench of Solano-IQC
// =============================================================================
`timescale 1ns/1ps

module solano_iqc_tb;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real    period_ns     = 6.4;
  real    axi_edge_time = -1.0;
  logic   clk           = 1'b0;
  logic   axi_aclk      = 1'b0;
  longint cycle         = 0;
  longint axi_cycle     = 0;

  // The register clock toggles on every rising core edge, so its rising edges
  // fall on every second rising edge of clk in the same time step.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!axi_aclk) axi_edge_time = $realtime;
      clk      = 1'b1;
      axi_aclk = ~axi_aclk;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge axi_aclk) axi_cycle <= axi_cycle + 1;

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic        rst_n       = 1'b0;
  logic        axi_aresetn = 1'b0;

  logic        rx_valid [4];
  logic [11:0] rx_i     [4];
  logic [11:0] rx_q     [4];
  logic [3:0]  rx_gain  [4];
  wire         bb_valid [4];
  wire  [11:0] bb_i     [4];
  wire  [11:0] bb_q     [4];
  wire  [3:0]  bb_gain  [4];

  logic [15:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [15:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  wire         irq;

  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [37:0] scan_in   = '0;
  wire  [37:0] scan_out;

  initial begin
    for (int ch = 0; ch < 4; ch++) begin
      rx_valid[ch] = 1'b0;
      rx_i[ch]     = '0;
      rx_q[ch]     = '0;
      rx_gain[ch]  = '0;
    end
  end

  solano_iqc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .rx0_valid     (rx_valid[0]),
    .rx0_i         (rx_i[0]),
    .rx0_q         (rx_q[0]),
    .rx0_gain      (rx_gain[0]),
    .rx1_valid     (rx_valid[1]),
    .rx1_i         (rx_i[1]),
    .rx1_q         (rx_q[1]),
    .rx1_gain      (rx_gain[1]),
    .rx2_valid     (rx_valid[2]),
    .rx2_i         (rx_i[2]),
    .rx2_q         (rx_q[2]),
    .rx2_gain      (rx_gain[2]),
    .rx3_valid     (rx_valid[3]),
    .rx3_i         (rx_i[3]),
    .rx3_q         (rx_q[3]),
    .rx3_gain      (rx_gain[3]),
    .bb0_valid     (bb_valid[0]),
    .bb0_i         (bb_i[0]),
    .bb0_q         (bb_q[0]),
    .bb0_gain      (bb_gain[0]),
    .bb1_valid     (bb_valid[1]),
    .bb1_i         (bb_i[1]),
    .bb1_q         (bb_q[1]),
    .bb1_gain      (bb_gain[1]),
    .bb2_valid     (bb_valid[2]),
    .bb2_i         (bb_i[2]),
    .bb2_q         (bb_q[2]),
    .bb2_gain      (bb_gain[2]),
    .bb3_valid     (bb_valid[3]),
    .bb3_i         (bb_i[3]),
    .bb3_q         (bb_q[3]),
    .bb3_gain      (bb_gain[3]),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Bench parts
  // ===========================================================================
  `include "iqc_tb_util.svh"
  `include "iqc_tb_axi.svh"
  `include "iqc_tb_reference.svh"
  `include "iqc_tb_fp32.svh"
  `include "iqc_tb_source.svh"
  `include "iqc_tb_scoreboard.svh"
  `include "iqc_tb_host.svh"
  `include "iqc_tb_tests.svh"
  `include "iqc_tb_tests_fit.svh"
  `include "iqc_tb_tests_reset.svh"
  `include "iqc_tb_tests_review.svh"
  `include "iqc_tb_preload.svh"
  `include "iqc_tb_tests_saturation.svh"

  // ===========================================================================
  // Test selection and watchdog
  // ===========================================================================
  string  test_name     = "workload";
  string  test_list [$];
  int     test_turn     = 0;
  int     test_matches  = 0;
  longint watchdog_edge = 3_000_000;

  // +test takes one name or several separated by commas, run in that order
  initial begin : setup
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
  end

  function automatic int test_position(string name);
    foreach (test_list[n])
      if (test_list[n] == name) return n;
    return -1;
  endfunction

  // Each test is a process of its own, which keeps the simulator's
  // generated code for every process small enough to compile quickly.
  `define IQC_TEST(NAME, BODY) \
    initial begin : run_``NAME \
      int position; \
      #1; \
      position = test_position(`"NAME`"); \
      if (position >= 0) begin \
        test_matches++; \
        wait (test_turn == position); \
        BODY; \
        test_turn++; \
        if (test_turn == test_list.size()) finish_bench(); \
      end \
    end

  `IQC_TEST(workload,       test_workload())
  `IQC_TEST(gain_switch,    test_gain_switch())
  `IQC_TEST(registers,      test_registers())
  `IQC_TEST(reset_core,     test_reset(RESET_CORE))
  `IQC_TEST(reset_axi,      test_reset(RESET_AXI))
  `IQC_TEST(reset_both,     test_reset(RESET_BOTH))
  `IQC_TEST(fit_offdc,      test_fit_offdc())
  `IQC_TEST(fit_reject,     test_fit_reject())
  `IQC_TEST(window_grid,    test_window_grid())
  `IQC_TEST(halving,        test_halving())
  `IQC_TEST(latching,       test_latching())
  `IQC_TEST(reset_config,   test_reset_config())
  `IQC_TEST(fit_band,       test_fit_band())
  `IQC_TEST(commit_staging, test_commit_staging())
  `IQC_TEST(fetch_restart,  test_fetch_restart())
  `IQC_TEST(commit_rules,   test_commit_rules())
  `IQC_TEST(reset_axi_wait, test_reset_axi_wait())
  `IQC_TEST(fit_saturated,  test_fit_saturated())

  initial begin : unknown_test
    #2;
    if (test_matches != test_list.size()) begin
      fail($sformatf("unknown test in %s", test_name));
      finish_bench();
    end
  end

  // One timed wait instead of a wake-up on every edge
  initial begin : watchdog
    #1;
    #(real'(watchdog_edge) * period_ns);
    fail($sformatf("watchdog expired after %0d cycles", cycle));
    finish_bench();
  end

endmodule
