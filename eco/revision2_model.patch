diff --git a/model/README.rst b/model/README.rst
index 21e55f4..0ac6fe0 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -10,8 +10,10 @@ Reference model
 ``iqc_model.py`` models one channel's estimator (rounding, lag line, lanes,
 blocks, hold-off, counts, saturating sums and halving), the solver's fit in
 double precision with the margin of every failure test, and the corrector
-bit for bit. ``make_cases.py`` drives it to write the top-level testbench
-cases in ``tests/cases``.
+bit for bit. It also holds the interrupt registers and the staging
+buffer's refusal of revision 2 (ID 0x5149_4302, ``IRQ_STATUS`` and
+``IRQ_ENABLE`` bit 12). ``make_cases.py`` drives it to write the top-level
+testbench cases in ``tests/cases``.
 
 .. table:: Commands
 
@@ -36,3 +38,8 @@ status 3 when any failure test that it reaches lies within 2^-10 of its
 threshold. The margin of a pivot is taken relative to its diagonal entry of
 T + H, that of P relative to the largest of the three terms that form it,
 that of a relative to 2 and that of a tap relative to 1.
+
+The register model is stepped by host accesses, not by cycles. A refused
+write sets bit 12 in the core, so the model sets it whether or not the
+SLVERR reaches the host. The self-test checks the set, the byte-1 clear,
+the enable, a set and a clear in one step (the set wins), and the resets.
diff --git a/model/iqc_model.py b/model/iqc_model.py
index 9e4f242..88e4f95 100644
--- a/model/iqc_model.py
+++ b/model/iqc_model.py
@@ -460,6 +460,72 @@ def correct_float(i, q, a, h):
     return i, total
 
 
+# =============================================================================
+# Register interface, revision 2
+# =============================================================================
+
+ID_VALUE = 0x5149_4302
+
+RESP_OKAY = 0
+RESP_SLVERR = 2
+
+IRQ_STAGING_REFUSED = 12
+IRQ_MASK = (1 << 13) - 1
+
+
+def byte_mask(strobes):
+    return sum(0xFF << (8 * b) for b in range(4) if strobes >> b & 1)
+
+
+# Revision 2 adds IRQ_STATUS bit 12 because the SLVERR of a refused staging
+# write is the host's only sign of it, and a reset of the register interface
+# alone can drop that answer. The bit is set by the refusal in the core, so
+# it stays set when the answer is lost.
+class HostRegisters:
+
+    def __init__(self):
+        self.core_reset()
+
+    def core_reset(self):
+        self.staged = None
+        self.irq_status = 0
+        self.irq_enable = 0
+
+    # A reset of the register interface alone leaves the core's registers
+    def axi_reset(self):
+        pass
+
+    # Core events of one cycle: a set wins over a clear in the same cycle
+    def step(self, events=0, clear=0):
+        self.irq_status = (self.irq_status & ~clear | events) & IRQ_MASK
+
+    # A write that reached the core, answered or dropped by an interface reset
+    def coef_write(self, channel, gain, word, strobes):
+        if word == 3:
+            return RESP_OKAY
+        if self.staged is not None and self.staged != (channel, gain):
+            self.step(events=1 << IRQ_STAGING_REFUSED)
+            return RESP_SLVERR
+        if strobes:
+            self.staged = (channel, gain)
+        return RESP_OKAY
+
+    def commit(self, channel):
+        if self.staged is not None and self.staged[0] == channel:
+            self.staged = None
+
+    def write_irq_status(self, data, strobes):
+        self.step(clear=data & byte_mask(strobes) & IRQ_MASK)
+
+    def write_irq_enable(self, data, strobes):
+        mask = byte_mask(strobes) & IRQ_MASK
+        self.irq_enable = self.irq_enable & ~mask | data & mask
+
+    @property
+    def irq(self):
+        return self.irq_status & self.irq_enable != 0
+
+
 # =============================================================================
 # Signals and receivers
 # =============================================================================
@@ -716,6 +782,28 @@ def selftest():
     _check(results, "R14 empty window fails at threshold 0",
            fit(terms, [50, 0, 50, 50], 16, 0).status == STATUS_FAIL, "")
 
+    # revision 2: staging refused in IRQ_STATUS bit 12
+    host = HostRegisters()
+    refused = 1 << IRQ_STAGING_REFUSED
+    answers = [host.coef_write(0, 5, 0, 0xF), host.coef_write(0, 5, 3, 0xF), host.coef_write(1, 5, 1, 0xF)]
+    good = answers == [RESP_OKAY, RESP_OKAY, RESP_SLVERR] and host.irq_status == refused and not host.irq
+    host.write_irq_enable(refused, 0x1)
+    good = good and not host.irq
+    host.write_irq_enable(refused, 0x2)
+    good = good and host.irq
+    host.write_irq_status(refused, 0xD)
+    good = good and host.irq_status == refused
+    host.write_irq_status(refused, 0x2)
+    good = good and host.irq_status == 0 and not host.irq
+    host.coef_write(2, 0, 2, 0x0)
+    host.axi_reset()
+    good = good and host.irq_status == refused and host.irq
+    host.step(events=refused, clear=refused)
+    good = good and host.irq_status == refused
+    host.core_reset()
+    good = good and host.irq_status == 0 and host.irq_enable == 0 and host.coef_write(1, 5, 1, 0xF) == RESP_OKAY
+    _check(results, "staging refused in IRQ_STATUS bit 12", good, "ID 0x%08x" % ID_VALUE)
+
     failed = results.count(False)
     print("%d passed, %d failed" % (len(results) - failed, failed))
     return failed == 0
