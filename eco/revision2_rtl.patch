--- a/rtl/iqc_core_regs.sv
+++ b/rtl/iqc_core_regs.sv
@@ -101,8 +101,8 @@
     logic [31:0]  merged;
 
     // Configuration and status registers
-    logic [11:0]  irq_status;
-    logic [11:0]  irq_enable;
+    logic [12:0]  irq_status;
+    logic [12:0]  irq_enable;
     logic [15:0]  fit_fail   [4];
     logic [15:0]  drops      [4];
     logic [15:0]  rounds     [4];
@@ -110,8 +110,8 @@
     logic [47:0]  term_captured;
     logic         clear_busy;
     logic [2:0]   clear_hold;
-    logic [11:0]  irq_set;
-    logic [11:0]  irq_clear;
+    logic [12:0]  irq_set;
+    logic [12:0]  irq_clear;
     logic [4:0]   window_written;
     logic [31:0]  read_value;
     logic [5:0]   lanes;
@@ -137,8 +137,8 @@
             WORD_CONTROL:     read_value = {19'h0, 5'(cfg_window_log2) + 5'd10, 6'h0, cfg_decay, cfg_enable};
             WORD_THRESHOLD:   read_value = {4'h0, cfg_threshold};
             WORD_STATUS:      read_value = {26'h0, clear_busy, solver_busy, solver_pending};
-            WORD_IRQ_STATUS:  read_value = {20'h0, irq_status};
-            WORD_IRQ_ENABLE:  read_value = {20'h0, irq_enable};
+            WORD_IRQ_STATUS:  read_value = {19'h0, irq_status};
+            WORD_IRQ_ENABLE:  read_value = {19'h0, irq_enable};
             5'd8, 5'd9, 5'd10, 5'd11:
                               read_value = {16'h0, fit_fail[word[1:0]]};
             5'd12, 5'd13, 5'd14, 5'd15:
@@ -319,7 +319,7 @@
                         end
                     end
                     WORD_IRQ_ENABLE: begin
-                        irq_enable <= merged[11:0];
+                        irq_enable <= merged[12:0];
                     end
                     WORD_TERM_SELECT: begin
                         term_select <= merged[13:0] & 14'h3f3f;
@@ -407,8 +407,12 @@
             irq_set[4 + round_channel] = round_failed;
         end
         irq_set[11:8] = sts_drop;
+
+        // A refused staging write is seen here even when a reset of the
+        // register interface drops its answer
+        irq_set[12] = memory_error;
         if (write_hit && (word == WORD_IRQ_STATUS)) begin
-            irq_clear = host_write_data[11:0] & {{4{host_write_strobe[1]}}, {8{host_write_strobe[0]}}};
+            irq_clear = host_write_data[12:0] & {{5{host_write_strobe[1]}}, {8{host_write_strobe[0]}}};
         end
     end
 
--- a/rtl/iqc_axi_regs.sv
+++ b/rtl/iqc_axi_regs.sv
@@ -40,7 +40,7 @@
     input  logic         core_irq
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h5149_4301;
+    localparam logic [31:0] ID_VALUE = 32'h5149_4302;
 
     localparam logic [1:0] RESP_OKAY   = 2'b00;
     localparam logic [1:0] RESP_SLVERR = 2'b10;
