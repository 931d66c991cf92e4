..
   ===========================================================================
   solano_iqc_route_05.rst : top rebuilt for closure
   ===========================================================================

=========================
Top rebuilt for closure
=========================

The top was rebuilt four times from synthesis on the signed-off partition
(run iqc_channel_signoff_04). The changes came from sign-off reports, the
review of the changes and the project checks:

* a tie cell per constant port in synthesis, so that ``scan_out[32]``
  keeps no tie net shared with a macro pin;
* the band sized with the growth measured on run 04b (allowance 1.06 in
  place of 1.10), which took the die to 2,542.08 x 2,925.72 um
  (7,437,457 um2, under the goal of 7,440,000) and the top's rows to 64.1%;
* the fill on one grid per tile size, the partitions' own layers left to
  their own fill;
* the ECO stage after routing, which repairs hold to 0.12 ns at the top;
* the RTL changes of commits a95d2ff (request service after
  ``axi_aresetn``) and 21819ad (packed arrays in the solver engine).

Run 05a (commit 79f2fc7) routed, but sign-off's timing failed its port skew:
the boundary registers were clocked 0.774 ns before the mean of the top's
registers, against 0.5 ns, because the tree builder had put an inv_2 high
in the band's branch. Run 05b added leaf buffers for boundary registers
more than 0.25 ns early, but a delay gate at the root overshot the
partitions' registers by 0.461 ns and the reset port's bound failed at
global route (-0.152 ns). Run 05c takes buffers at the root for gaps under
1.4 ns and met timing. Run 05d added the packed arrays of the solver
engine, and coefficient macro 1's clock lead came out at 0.252 ns against
0.3 to 0.5 ns. Run 05e aims the SRAM leads at 0.32 to 0.38 ns on global
routes.

.. table:: Runs 05a to 05e (flow figures, all corners loaded)

   ============================== ========== ========== =========== =========== ===========
   Figure                         05a        05b        05c         05d         05e
   ============================== ========== ========== =========== =========== ===========
   files of commit                79f2fc7    -          a95d2ff     21819ad     f0bf851
   root delay cells               1 gate     1 gate     5 buffers   -           7 buffers
   top after partitions' regs     0.138 ns   0.461 ns   -0.018 ns   -           -0.006 ns
   boundary regs, most early      0.774 ns   -          0.240 ns    -           0.218 ns
   global route setup             met        -0.152 ns  met         met         met
   ECO hold, before / after       0.083 / -  -          0.064/0.151 0.007/0.152 0.007/0.155
   setup after the ECO            +0.367 ns  -          +0.246 ns   +0.491 ns   +0.397 ns
   SRAM leads, extracted          -          -          0.33-0.37   0.25-0.40   0.34-0.39
   router markers                 0          -          0           0           0
   ============================== ========== ========== =========== =========== ===========

The boundary registers' figure of 05a is sign-off's (its timing check on
that layout); the rest are the flow's, and a dash marks a figure whose log
a later run overwrote. The project checks of run 05e are in checks_03, and
its whole sign-off run in solano_iqc_signoff_02, which failed its port
skew on one boundary register below a buf_1 of the tree.

Run 05f (commit e846e7c) gives a tree buffer with more than 0.35 ns of
output slew four times its drive. One buffer was changed, every boundary
register lies within 0.261 ns of the mean (sign-off's limit is 0.5 ns),
the SRAM leads are 0.334 to 0.392 ns, and the ECO took hold from +0.022 to
+0.144 ns with setup at +0.459 ns. Run 05f is the final top.
