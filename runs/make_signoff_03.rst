..
   ===========================================================================
   make_signoff_03.rst : make signoff of the 1:1.200 outline, top failing
   ===========================================================================

==============================================================
make signoff from a clean checkout, third: one gate-level miss
==============================================================

1 Run
=====

``make signoff`` ran once, in one piece, in a fresh clone of commit d7f9d57
with an empty build folder, with ``SIGNOFF_JOBS=11``. It built both levels
from the committed files, ran the sign-off command on the partition and
then on the top, both with ``--record``, the project's checks of both
levels, and ``make handoff``. The partition's layout took 136 s, the top's
502 s, the partition's sign-off 2,091 s and the top's 3,334 s. The
partition's release run started beside the top's sign-off run.

The rebuilt layouts are identical to run outline_02: the final DEFs have
the same SHA-256 as that build's (61f2ca0c... for the partition,
fcd53dd9... for the top).

2 Result
========

23 of the 25 steps passed. The partition's whole run ended in SIGNOFF
PASS. The top's ended in SIGNOFF FAIL on one gate-level run, and the
hand-off, which needs a passing run of both levels, failed with it:

.. code-block:: text

   pass  build-iqc_channel (136 s)
   pass  build-solano_iqc (502 s)
   pass  signoff-iqc_channel (2091 s)
   FAIL  signoff-solano_iqc (3334 s)
   pass  floorplan, routed, decap, spares, sram-clock, equivalence,
         scan-shift, xcheck: each at both levels
   pass  grid-check-solano_iqc, grid-final-solano_iqc, strap-cover-solano_iqc
   pass  flat-timing (24 s)
   FAIL  handoff (173 s)
   signoff: 23 passed, 2 failed

   iqc_channel:
   SIGNOFF PASS iqc_channel: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

   solano_iqc:
   FAIL  gatesim      23 of 24 items passed, 1796 s
         fail final/test=window_grid: fails from seed1: BENCH FAIL (4 errors),
         after: ERROR cycle 50069: channel 3: output of moment 1918 (201) is
         not given by the old set nor by the new set 3f40 ffa3 05e7 022a fa6d
         01fe fcf3 ffd6 00fc (96)
   SIGNOFF FAIL solano_iqc (not signed off): 29 passed; failed: gatesim;
   not applicable: frozen, rebuilt, faults, record

3 Figures
=========

The sign-off figures of both levels are listed below. Every top check
other than ``gatesim`` passed, so its figures stand, but the top is not
signed off by this run.

.. table:: Sign-off figures of this run

   ================================= ================= =================
   Figure                            iqc_channel       solano_iqc
   ================================= ================= =================
   verdict                           SIGNOFF PASS      SIGNOFF FAIL
   setup slack, slow, func (ns)      +0.470            +0.401
   hold slack, fast, func (ns)       +0.068            +0.142
   port skew (ns)                    0.150             0.199
   clock pin slew, typical (ps)      128               111
   power, peak workload (mW)         55.5              262.3
   static IR drop VDD / VSS          0.147% / 0.074%   0.747% / 0.745%
   coverage, lines / branches        99.8% / 99.1%     99.3% / 98.1%
   mutants, all / control            28 / 20 of 20     26 / 16 of 20
   bench runs, all together (s)      3.6               32.0
   DRC markers                       0                 0
   ================================= ================= =================

The partition's power is its ``peak`` run, and the top counts each
partition at that run's 55.49 mW (223.2 mW for the four) over its own
window of the ``workload`` run, 78,870.4 to 202,313.6 ns, in which all
four channels stream in every cycle and the solver fits. The static IR
drops of both levels add to 0.894% (VDD) and 0.819% (VSS) at the peak,
and to 1.117% and 1.024% at 1.25 times it, against 2% per rail.

The partition's survivors are mutants 5 and 24, and the top's 9, 12, 15
and 29 over all modules and 92, 95, 101 and 109 in control logic.
Partition mutants 15 and 23 and top mutant 100 are caught by the
saturation tests.

4 The gate-level miss
=====================

One of the top's 24 gate-level runs failed: ``window_grid`` on the final
netlist from the first random start. The same run passed from the other
two random starts and from all ones, and every run passed on the
synthesized netlist. Repeated by hand from the sign-off's own builds,
``window_grid`` also failed on the synthesized netlist from random start
9 and on the RTL from starts 5 and 18 with random initial values, and
passed on the RTL from start 18 with all zeros and with all ones, with the
same stimulus. The failure therefore does not depend on the layout.

A debugging copy of the testbench, not committed, printed channel 3's
corrector state around the failing outputs. Its active coefficient set
stayed the same from cycle 1,348 to past cycle 2,372, so the seven failing
outputs (moments 1918 to 1924, the first seven samples of the case) did
not come from a mixed set. Its I delay line held random values
(``9cd8bca7cc327fda15d40``) where the testbench expected zeros:

.. code-block:: text

   DBGD cycle 1917 rx_valid 0 ... delay 9cd8bca7cc327fda15d40 ... ihist 000000000000000000000000
   DBGD cycle 1918 rx_valid 1 rx_i 057 ... delay 9cd8bca7cc327fda15d40 ...

The delay line has an asynchronous clear and a clock gated by the sample
valid. The core's reset synchronizer has no clear of its own, so in
simulation it can start low, and the partitions' reset is then low from
time zero without a falling edge. A register on a gated clock that does
not tick during the reset is then never cleared in simulation, while in
silicon the clear acts on the level. The partition's own testbench already
drops its reset after time zero for this reason.

The top's testbench now gives the first reset of each run twice, the
second after the synchronizer has gone high (commit a681f0f). With it,
``window_grid`` passes on the RTL from starts 1, 2, 3, 5, 9 and 18 and on
the final netlist of this run from starts 1 and 9, and all twelve runs
pass on the RTL from starts 1 and 18 (the sign-off's own builds, rebuilt
with the changed testbench). The RTL did not change. The rebuild at that
commit is run make_signoff_04.
