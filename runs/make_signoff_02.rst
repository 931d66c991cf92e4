..
   ===========================================================================
   make_signoff_02.rst : second make signoff from a clean checkout
   ===========================================================================

===========================================
make signoff from a clean checkout, second
===========================================

1 Run
=====

``make signoff`` ran once, in one piece, in a fresh clone of commit d23a2a1
with an empty build folder, with ``SIGNOFF_JOBS=11``. It built both levels
from the committed files, ran the sign-off command on the partition and
then on the top, both with ``--record``, the project's checks of both
levels, and ``make handoff``. It took 2 h 1 min, of which 138 s for the
partition's layout, 653 s for the top's, 2,084 s for the partition's
sign-off and 3,828 s for the top's. The partition's release run started
beside the top's sign-off run, and the top's release run beside the
top's DRC (run record release_1_1).

A first start of the same run at commit 65ccad6 was stopped during the
partition's sign-off, before any top check had run, because the top's IR
taps in its sign-off configuration still lay on the north straps of the
previous, taller die. Commit d23a2a1 moved them; nothing else changed.

The rebuilt layouts are identical to runs iqc_channel_route_03 and
solano_iqc_route_06e: the final DEFs have the same SHA-256 as those runs'
(74f1849e... for the partition, d9b9167f... for the top).

2 Result
========

All 25 steps passed:

.. code-block:: text

   pass  build-iqc_channel (138 s)
   pass  build-solano_iqc (653 s)
   pass  signoff-iqc_channel (2084 s)
   pass  signoff-solano_iqc (3828 s)
   pass  floorplan, routed, decap, spares, sram-clock, equivalence,
         scan-shift, xcheck: each at both levels
   pass  grid-check-solano_iqc, grid-final-solano_iqc, strap-cover-solano_iqc
   pass  flat-timing (35 s)
   pass  handoff (258 s)
   signoff: 25 passed, 0 failed

Both whole sign-off runs ended in SIGNOFF PASS:

.. code-block:: text

   iqc_channel:
   PASS  mutants      2 of 2 items passed, 561 s
   PASS  drc          3 of 3 items passed, 2077 s
   SIGNOFF PASS iqc_channel: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

   solano_iqc:
   PASS  ir           2 of 2 items passed, 2176 s
   PASS  mutants      2 of 2 items passed, 3038 s
         survivor 9 (all): u_channel2.u_corrector.partial_low is never reset
         survivor 12 (all): u_solver.u_engine.u_fma.s2_prod is never reset
   PASS  drc          3 of 3 items passed, 3820 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS solano_iqc: 30 passed; not applicable: frozen, rebuilt,
   faults, record

3 Figures
=========

The sign-off figures of both levels are listed below.

.. table:: Sign-off figures of this run

   ================================= ================= =================
   Figure                            iqc_channel       solano_iqc
   ================================= ================= =================
   verdict                           SIGNOFF PASS      SIGNOFF PASS
   setup slack, slow, func (ns)      +0.477            +0.309
   hold slack, fast, func (ns)       +0.080            +0.141
   port skew (ns)                    0.130             0.227
   clock pin slew, typical (ps)      124               104
   static IR drop VDD / VSS          0.109% / 0.058%   0.588% / 0.593%
   power, workload (mW)              38.8              195.1
   coverage, lines / branches        99.1% / 97.2%     99.0% / 97.6%
   mutants, all / control            26 / 20 of 20     26 / 14 of 20
   bench runs, all together (s)      4.5               38.9
   DRC markers                       0                 0
   ================================= ================= =================

The partition is judged by its own testbench (verification document,
section 8), which also gives its power run: the estimator run, with
samples valid in 20% to 100% of cycles and snapshots between streams. The
top counts each partition at that run's 38.8 mW, so its power and IR
figures are lower than those of make_signoff_01, which counted each
partition at 51.7 mW from the chip's workload. The top's power and IR
checks were run once more on the same top layout (``--only power,ir``),
with the partition's report of make_signoff_01, which counts each
partition at 51.7 mW: 246.9 mW, and an IR drop of 0.711% (VDD) and 0.726%
(VSS) against 0.8%. With the partition's own drops at that power (0.176%
and 0.078%, make_signoff_01) the sums are 0.887% and 0.804% at the peak
and 1.109% and 1.005% at 1.25 times it, against 2%.

The top's worst setup path is now a register-interface path (host address
to ``cfg_enable``, +0.309 ns); the core reset into the partitions' pins
has +2.7 ns (run record solano_iqc_route_06). The bench figure of the top,
38.9 s, was taken with the partition's release run on the machine.

4 Project checks and hand-off
=============================

The project's checks all passed. Lines from their logs in this run:

.. code-block:: text

   pass  partition_channels  3 channels between 4 partitions, widths 37.80 um, limit 40 um
   pass  decap_share         89.6% of the free row area (at least 50%)
   pass  u_solver.u_store.u_macro/A_CLK  arrival 1.878:2.076 ns, lead 0.495 ns

The hand-off SDC of each level and mode, timed alone with the hand-off
netlist and SPEF one corner at a time, gives sign-off's worst slacks
within 3.2 ps in all 12 mode and corner runs (tolerance 0.02 ns). The
checklists have 36 passing lines, none failing and 2 not applicable;
they note the work tree as modified by the one file that ``--record``
writes, runs/signoff.csv. The static IR drops of both levels add to
0.697% (VDD) and 0.651% (VSS) at the workload's peak, and 0.871% and
0.814% at 1.25 times it, against 2% per rail.

5 Not checked, or thin
======================

The solver store's clock leads its registers by 0.495 ns, inside the
0.3 to 0.5 ns window by 5 ps. The top's control-logic mutants are caught
14 of 20, exactly at the bar. The partition's power run is lighter than
the chip's workload, as section 3 says, so the signed-off power and IR
figures of the top are the lighter ones; the heavier check of section 3
is not a sign-off run.
