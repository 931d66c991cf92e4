..
   ===========================================================================
   solano_iqc_signoff_02.rst : top whole sign-off run on run 05e
   ===========================================================================

=================================
Top whole sign-off run on run 05e
=================================

The top of run solano_iqc_route_05e (commit f0bf851) was signed off in one
whole run from a clean tree at commit 3f55841, with ``--record`` and eight
threads (86 minutes). Twenty-four checks passed, among them DRC on the
merged, filled GDS with density, LVS, antennas, IR drop, power, the rtl,
structure and equivalence checks and every slack. Six failed.

.. code-block:: text

   PASS  drc          ran 862 KLayout rules, density
   PASS  lvs          0 opens, 0 shorts
   FAIL  clocks       port_skew/func/slow_1p08V_125C/clk: 0.59534 ns (at most 0.5),
                      u_boundary.g_channel[0].input_q[10]$_DFF_PP0_/CLK at 3.131, mean 2.536
   FAIL  bench        run/test=halving,fetch_restart: BENCH FAIL (25 errors)
   FAIL  levels       build/signoff/iqc_channel/report.json says PASS, but changed since:
                      rtl/iqc_solver_engine.sv, rtl/iqc_core_regs.sv
   SIGNOFF FAIL solano_iqc (not signed off): 24 passed; failed: bench, coverage, mutants,
                      gatesim, clocks, levels

.. table:: Figures of run solano_iqc_signoff_02

   ========================= ===================== ======================
   Figure                    Limit                 Measured
   ========================= ===================== ======================
   setup, slow               0 ns                  +0.276 ns
   hold, fast                0 ns                  +0.118 ns
   port skew, clk            0.5 ns                0.595 ns (fail)
   DRC markers, filled GDS   0                     0, density passing
   LVS                       clean                 clean
   IR drop VDD / VSS         0.8%                  0.701% / 0.700%
   power, workload, typical  -                     246.3 mW
   die area                  7,440,000 um2         7,437,414 um2
   gain switch               64 cycles             33
   ========================= ===================== ======================

Causes and fixes:

* Clocks. One boundary register sat below a buf_1 that the tree builder
  had put on a long wire to the west margin (0.80 ns of slew). The clock
  tree stage now gives a tree buffer with more than 0.35 ns of output slew
  four times its drive (commit e846e7c); a trial build put every boundary
  register within 0.261 ns of the mean.
* Bench, and with it coverage, mutants and gatesim. ``halving`` leaves
  channel 0's source stopped, and ``fetch_restart``, which shares its run,
  then sent no valid sample. Both review tests that use channel 0 now open
  its burst (commit 100182b); the bench passed 16 of 16 after it.
* Levels. The partition's run 04 was made before the two RTL changes of the
  top, which its testbench reads. The partition is signed off again on the
  current RTL.

The fill of runs 05 passed every rule on the merged GDS, with no marker at
the window seams and none inside the partitions, whose own fill their own
DRC judges.
