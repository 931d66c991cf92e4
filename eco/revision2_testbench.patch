diff --git a/tb/iqc_tb_axi.svh b/tb/iqc_tb_axi.svh
index 1e35b1a..2a0a99d 100644
--- a/tb/iqc_tb_axi.svh
+++ b/tb/iqc_tb_axi.svh
@@ -22,7 +22,7 @@
   localparam logic [15:0] A_INFO        = 16'h005C;
   localparam logic [15:0] A_COEF        = 16'h1000;
 
-  localparam logic [31:0] ID_VALUE      = 32'h5149_4301;
+  localparam logic [31:0] ID_VALUE      = 32'h5149_4302;
 
   localparam int RESP_OKAY    = 0;
   localparam int RESP_SLVERR  = 2;
diff --git a/tb/iqc_tb_tests.svh b/tb/iqc_tb_tests.svh
index 7194a4e..b4678b0 100644
--- a/tb/iqc_tb_tests.svh
+++ b/tb/iqc_tb_tests.svh
@@ -787,7 +787,7 @@
     reg_write(A_THRESHOLD, 32'h1234_5678);
     reg_expect(A_THRESHOLD, 32'h0234_5678, "THRESHOLD pattern");
     reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
-    reg_expect(A_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE all ones");
+    reg_expect(A_IRQ_ENABLE, 32'h0000_1FFF, "IRQ_ENABLE all ones");
     reg_write(A_IRQ_ENABLE, 32'h0);
     reg_write(A_TERM_SELECT, 32'hFFFF_FFFF);
     reg_expect(A_TERM_SELECT, 32'h0000_3F3F, "TERM_SELECT all ones");
diff --git a/tb/iqc_tb_tests_refused.svh b/tb/iqc_tb_tests_refused.svh
new file mode 100644
index 0000000..5b18faa
--- /dev/null
+++ b/tb/iqc_tb_tests_refused.svh
@@ -0,0 +1,289 @@
+// =============================================================================
+// iqc_tb_tests_refused.svh : staging-refused interrupt bit, revision 2
+// =============================================================================
+
+  // ===========================================================================
+  // Bit 12 as seen at the ports
+  // ===========================================================================
+  // The bit is followed from the bus alone. A coefficient write to words 0
+  // to 2 that the ready core answers SLVERR was refused and sets it, an OKAY
+  // write of 1 with wstrb[1] clears it, and a write dropped by a reset of the
+  // register interface leaves it unknown unless it could not change it. A
+  // refused write and a clear are separate host accesses, so they can never
+  // act in one cycle: a read that shows the bit set after a clear with no
+  // refusal since means that a set met the clear, and fails the run.
+  localparam int BIT_CLEAR   = 0;
+  localparam int BIT_SET     = 1;
+  localparam int BIT_UNKNOWN = 2;
+
+  localparam logic [31:0] REFUSED_BIT = 32'h0000_1000;
+
+  int          refused_state    = BIT_CLEAR;
+  bit          refused_by_clear = 1'b0;
+  int          refused_seen     = 0;
+  int          refused_reads    = 0;
+  bit          write_open       = 1'b0;
+  bit          write_core_reset = 1'b0;
+  longint      write_accepted   = 0;
+  logic [15:0] write_address    = '0;
+  logic [31:0] write_data       = '0;
+  logic [3:0]  write_strobes    = '0;
+  bit          read_open        = 1'b0;
+  logic [15:0] read_address     = '0;
+
+  function automatic bit staged_word(logic [15:0] address);
+    return address[15:11] == 5'b00010 && address[3:2] != 2'd3;
+  endfunction
+
+  function automatic bit clears_refused(logic [31:0] data, logic [3:0] strobes);
+    return strobes[1] && data[12];
+  endfunction
+
+  always @(posedge axi_aclk) begin : refused_monitor
+    if (!rst_n) begin
+      refused_state    = BIT_CLEAR;
+      refused_by_clear = 1'b0;
+      write_core_reset = 1'b1;
+    end
+
+    // Dropped by a reset of the register interface
+    if (!axi_aresetn) begin
+      if (write_open && !write_core_reset) begin
+        if (staged_word(write_address) && refused_state != BIT_SET)
+          refused_state = BIT_UNKNOWN;
+        if (write_address == A_IRQ_STATUS && clears_refused(write_data, write_strobes) &&
+            refused_state != BIT_CLEAR)
+          refused_state = BIT_UNKNOWN;
+      end
+      write_open = 1'b0;
+      read_open  = 1'b0;
+    end else begin
+
+      // Requests
+      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
+        write_open       = 1'b1;
+        write_core_reset = !rst_n;
+        write_accepted   = cycle;
+        write_address    = s_axi_awaddr;
+      end
+      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
+        write_data    = s_axi_wdata;
+        write_strobes = s_axi_wstrb;
+      end
+      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
+        read_open    = 1'b1;
+        read_address = s_axi_araddr;
+      end
+
+      // Write answers
+      if (write_open && s_axi_bvalid === 1'b1 && s_axi_bready) begin
+        write_open = 1'b0;
+        if (staged_word(write_address) && s_axi_bresp === 2'(RESP_SLVERR) && !write_core_reset) begin
+          if (write_accepted >= core_ready_edge) begin
+            refused_state    = BIT_SET;
+            refused_by_clear = 1'b0;
+            refused_seen++;
+          end else if (write_accepted + 16 >= core_ready_edge) begin
+            refused_state = BIT_UNKNOWN;
+          end
+        end
+        if (write_address == A_IRQ_STATUS && s_axi_bresp === 2'(RESP_OKAY) &&
+            clears_refused(write_data, write_strobes)) begin
+          refused_state    = BIT_CLEAR;
+          refused_by_clear = 1'b1;
+        end
+      end
+
+      // Read answers
+      if (read_open && s_axi_rvalid === 1'b1 && s_axi_rready) begin
+        read_open = 1'b0;
+        if (read_address == A_IRQ_STATUS && s_axi_rresp === 2'(RESP_OKAY) && refused_state != BIT_UNKNOWN) begin
+          refused_reads++;
+          if (s_axi_rdata[12] !== 1'(refused_state))
+            fail($sformatf("IRQ_STATUS reads 0x%08h: bit 12 %s", s_axi_rdata,
+                           (refused_state == BIT_SET) ? "clear after a refused coefficient write" :
+                           refused_by_clear ? "set after its clear with no refused write since, so a set met the clear" :
+                                              "set with no refused write"));
+        end
+      end
+    end
+  end
+
+  // ===========================================================================
+  // Helpers
+  // ===========================================================================
+  // Set 0/5 is staged if nothing is, and a write to set 1/5 is then refused
+  task automatic refuse_write(int word = 1);
+    if (!stage_held) coef_write(0, 0, 5, 0, 32'h0000_4100);
+    coef_write(0, (stage_ch + 1) % 4, 5, word, 32'(rng_next()));
+  endtask
+
+  task automatic expect_irq(bit level, string what);
+    wait_cycles(8);
+    if (irq !== level) fail($sformatf("irq %b %s, expected %b", irq, what, level));
+  endtask
+
+  // ===========================================================================
+  // staging_irq
+  // ===========================================================================
+  task automatic test_staging_irq();
+    int resp;
+
+    reset_all();
+    sources_off();
+    axi_jitter = 1'b1;
+
+    // Accesses that the buffer takes
+    coef_write(0, 0, 5, 0, 32'h0000_4100);
+    coef_write(1, 0, 5, 2, 32'h1234_5678);
+    coef_write(0, 1, 5, 3, 32'h0000_0001);
+    coef_write(1, 2, 9, 3, 32'h0000_0002, 4'b0010);
+    reg_expect(coef_address(0, 1, 5, 0), coef_mem[0][coef_word_index(1, 5, 0)], "word 0 of another set while one is staged");
+    reg_write(A_IRQ_STATUS, REFUSED_BIT);
+    reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after accesses that the staging buffer takes");
+
+    // Refused write, bit 12 not enabled
+    refuse_write();
+    reg_expect(A_IRQ_STATUS, REFUSED_BIT, "IRQ_STATUS after a refused write");
+    expect_irq(1'b0, "with IRQ_ENABLE 0");
+
+    // Enable by byte 1 alone
+    reg_write(A_IRQ_ENABLE, 32'h0000_0FFF);
+    expect_irq(1'b0, "with bits 11 to 0 enabled and only bit 12 set");
+    reg_write(A_IRQ_ENABLE, 32'hFFFF_F0FF, RESP_OKAY, 4'b1101);
+    reg_expect(A_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE after a write without wstrb[1]");
+    expect_irq(1'b0, "after enabling bit 12 without wstrb[1]");
+    reg_write(A_IRQ_ENABLE, REFUSED_BIT, RESP_OKAY, 4'b0010);
+    reg_expect(A_IRQ_ENABLE, 32'h0000_10FF, "IRQ_ENABLE after a write of byte 1");
+    expect_irq(1'b1, "with bit 12 set and enabled");
+    reg_write(A_IRQ_ENABLE, 32'h0);
+    expect_irq(1'b0, "after IRQ_ENABLE bit 12 was cleared");
+    reg_write(A_IRQ_ENABLE, REFUSED_BIT);
+    expect_irq(1'b1, "after IRQ_ENABLE bit 12 was set again");
+
+    // Write-one-to-clear by byte 1 alone
+    reg_write(A_IRQ_STATUS, 32'hFFFF_EFFF);
+    reg_write(A_IRQ_STATUS, 32'hFFFF_FFFF, RESP_OKAY, 4'b1101);
+    reg_expect(A_IRQ_STATUS, REFUSED_BIT, "IRQ_STATUS after writes without a 1 in bit 12 by wstrb[1]");
+    expect_irq(1'b1, "after writes that leave bit 12");
+    reg_write(A_IRQ_STATUS, REFUSED_BIT, RESP_OKAY, 4'b0010);
+    reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing 1 to bit 12 by wstrb[1]");
+    expect_irq(1'b0, "after bit 12 was cleared");
+
+    // A refusal without strobes, then the clear at once
+    axi_write(coef_address(1, 2, 9, 0), 32'h0, 4'h0, resp);
+    if (resp != RESP_SLVERR)
+      fail($sformatf("write without strobes to another set answered %s, expected SLVERR", resp_name(resp)));
+    reg_write(A_IRQ_STATUS, REFUSED_BIT);
+    reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after a refused write and a clear");
+    expect_irq(1'b0, "after a refused write and a clear");
+
+    // Once committed, the same write is taken
+    refuse_write(2);
+    commit(0);
+    reg_write(A_IRQ_STATUS, REFUSED_BIT);
+    coef_write(0, 1, 5, 2, 32'h0000_0003);
+    commit(1);
+    reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after the buffer was emptied and written again");
+    reg_write(A_IRQ_ENABLE, 32'h0);
+    note($sformatf("staging_irq: %0d refused writes seen, %0d reads of bit 12 checked", refused_seen, refused_reads));
+    axi_jitter = 1'b0;
+    wait_cycles(20);
+  endtask
+
+  // ===========================================================================
+  // reset_irq
+  // ===========================================================================
+  // Offset from the issue of a refused write to the falling edge of
+  // axi_aresetn from which the core has refused the write before the reset
+  // drops the request. The interface leaves this delay to the design, so it
+  // is fixed here as measured.
+  localparam int REFUSAL_LEAD = 3;
+
+  task automatic read_refused_first(longint moment, logic [31:0] expected, int answer, string what);
+    logic [31:0] data;
+    int          resp;
+    wait_until_cycle(moment);
+    axi_read(A_IRQ_STATUS, data, resp);
+    if (resp != answer || (answer == RESP_OKAY && data !== expected))
+      fail($sformatf("%s: first IRQ_STATUS read answered %s 0x%08h, expected %s 0x%08h",
+                     what, resp_name(resp), data, resp_name(answer), expected));
+  endtask
+
+  task automatic test_reset_irq();
+    logic [31:0] data;
+    int          resp;
+    int          span;
+    int          dropped_set = 0;
+    longint      start;
+
+    reset_all();
+    sources_off();
+
+    // Register-interface reset alone in mid-traffic
+    refuse_write();
+    reg_write(A_IRQ_ENABLE, REFUSED_BIT);
+    expect_irq(1'b1, "before the register-interface reset");
+    start_traffic(1'b0);
+    wait_cycles(rand_range(50, 400));
+    traffic_on = 1'b0;
+    pulse_axi_reset(AXI_RESET_CYCLES);
+    while (traffic_busy) @(posedge clk);
+    read_refused_first(axi_rise_edge + 4, REFUSED_BIT, RESP_OKAY, "after the register-interface reset");
+    reg_expect(A_IRQ_ENABLE, REFUSED_BIT, "IRQ_ENABLE after the register-interface reset");
+    expect_irq(1'b1, "after the register-interface reset");
+
+    // Register-interface reset in every cycle of a refused write
+    reg_write(A_IRQ_STATUS, REFUSED_BIT);
+    refuse_write();
+    span = int'(axi_done_cycle - axi_issue_cycle);
+    reg_write(A_IRQ_STATUS, REFUSED_BIT);
+    for (int offset = 0; offset <= span + 3; offset++) begin /*verilator unroll_disable*/
+      start = cycle;
+      fork
+        axi_write(coef_address(offset % 2, 1, 5, offset % 3), 32'(rng_next()), 4'hF, resp);
+        begin
+          while (axi_issue_cycle < start) @(posedge clk);
+          wait_until_cycle(axi_issue_cycle + offset);
+          pulse_axi_reset(AXI_RESET_CYCLES);
+        end
+      join
+      if (resp != RESP_SLVERR && resp != RESP_DROPPED)
+        fail($sformatf("offset %0d: refused write answered %s", offset, resp_name(resp)));
+      read_refused_first(axi_rise_edge + 4, (offset >= REFUSAL_LEAD || resp == RESP_SLVERR) ? REFUSED_BIT : 32'h0,
+                         RESP_OKAY, $sformatf("reset at offset %0d of a refused write (%s)", offset, resp_name(resp)));
+      if (resp == RESP_DROPPED && offset >= REFUSAL_LEAD) dropped_set++;
+      reg_write(A_IRQ_STATUS, REFUSED_BIT, RESP_OKAY, 4'b0010);
+    end
+    note($sformatf("reset_irq: %0d of %0d resets dropped the SLVERR of a refused write", dropped_set, span + 4));
+    if (dropped_set == 0) fail("no reset dropped the answer of a write that the core had refused");
+
+    // Core reset alone in mid-traffic
+    refuse_write();
+    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_expect(A_IRQ_ENABLE, 32'h0000_1FFF, "IRQ_ENABLE all ones");
+    expect_irq(1'b1, "before the core reset");
+    start_traffic(1'b0);
+    wait_cycles(rand_range(50, 400));
+    traffic_on = 1'b0;
+    pulse_core_reset(CORE_RESET_CYCLES);
+    while (traffic_busy) @(posedge clk);
+    read_refused_first(core_rise_edge + 2, 32'h0, RESP_SLVERR, "after the core reset");
+    expect_irq(1'b0, "after the core reset");
+    wait_until_cycle(core_rise_edge + SWEEP_CYCLES - 1);
+    @(posedge clk);
+    read_refused_first(core_rise_edge + SWEEP_CYCLES, 32'h0, RESP_OKAY, "at the end of the sweeps");
+    reg_expect(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core reset");
+
+    // Both resets
+    refuse_write();
+    reg_write(A_IRQ_ENABLE, REFUSED_BIT);
+    pulse_both_resets(AXI_RESET_CYCLES);
+    read_refused_first(axi_rise_edge + 4, 32'h0, RESP_SLVERR, "after both resets");
+    wait_until_cycle(core_rise_edge + SWEEP_CYCLES - 1);
+    @(posedge clk);
+    read_refused_first(core_rise_edge + SWEEP_CYCLES, 32'h0, RESP_OKAY, "at the end of the sweeps after both resets");
+    reg_expect(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after both resets");
+    expect_irq(1'b0, "after both resets");
+    wait_cycles(20);
+  endtask
diff --git a/tb/solano_iqc_tb.sv b/tb/solano_iqc_tb.sv
index fc63d80..c4bee1e 100644
--- a/tb/solano_iqc_tb.sv
+++ b/tb/solano_iqc_tb.sv
@@ -157,6 +157,7 @@ module solano_iqc_tb;
   `include "iqc_tb_tests_review.svh"
   `include "iqc_tb_preload.svh"
   `include "iqc_tb_tests_saturation.svh"
+  `include "iqc_tb_tests_refused.svh"
 
   // ===========================================================================
   // Test selection and watchdog
@@ -223,6 +224,8 @@ module solano_iqc_tb;
   `IQC_TEST(commit_rules,   test_commit_rules())
   `IQC_TEST(reset_axi_wait, test_reset_axi_wait())
   `IQC_TEST(fit_saturated,  test_fit_saturated())
+  `IQC_TEST(staging_irq,    test_staging_irq())
+  `IQC_TEST(reset_irq,      test_reset_irq())
 
   initial begin : unknown_test
     #2;
