..
   ===========================================================================
   iqc_channel_place_01.rst : first placements of the partition
   ===========================================================================

=====================================
Partition placement: outline and runs
=====================================

1 Runs
======

The partition was taken from synthesis to stitched, legal placement with
``make place-iqc_channel``, five times while the outline, the output stage
and the port budgets were settled. Run d used the RTL of commit 3fd12e1.
Runs a to c used the same partition files just before that commit, and
their netlist had the same cells and area. Run e used the RTL of commit 2a38d20,
whose new snapshot word select in the bank control synthesized to 31,477
cells (159 more). Run b is the flow
of commit 86c672b without the output region. Timing is read after detailed
placement at the slow corner (1.08 V, 125 C) with 5% derates early and late
on cells and nets, 0.2 ns of setup uncertainty and ideal clocks.
Before the clock tree the banks' clock pins carry -0.4 ns of latency, the
early clock that the tree will give them. The placer ran on 8 threads.

The five runs are listed below.

.. table:: Placement runs

   ====== ======================= ================ ======== ======== ============
   Run    Outline (um)            Output stage     WNS (ns) TNS (ns) Utilization
   ====== ======================= ================ ======== ======== ============
   a      2,380.32 x 597.24       free             +0.429   0.000    64.0%
   b      2,355.36 x 593.46       free             +0.587   0.000    65.5%
   c      2,355.36 x 593.46       east strip       +0.414   0.000    65.4%
   d      2,423.52 x 604.80       east strip       +0.582   0.000    61.5%
   e      2,423.52 x 604.80       east strip       +0.299   0.000    62.0%
   ====== ======================= ================ ======== ======== ============

Utilization is the standard-cell area, spares and repair buffers included,
over the row area, which leaves out the banks, their halos and the blocked
channel between the banks of a pair.

2 Outline
=========

Run a used the plan's first cut. Run b sized the row area so that the
synthesized cells with scan flops (651,600 um2) fill 62% of it, which put
the outline at 2,355 x 593 um. Placement then adds 5.5% of area (about
5,900 buffers and inverters after repair, and 60 spare clusters of 8
cells), so the placed design read 65.5%, above the 63% that the floorplan
check allows:

.. code-block:: text

   FAIL  utilization                  65.4% of 1050910 um2 rows, target 62%

Run d sizes the row area from the placed cell area instead (687,980 um2 at
62%, with 1% to spare). With 326,300 um2 of banks, halos and blocked
channel, the core is 2,418.72 x 597.24 um (5,039 sites, 158 rows), nearly
4:1. The floorplan check passes on it in full (utilization 61.5%, pin
sides, bank orientation, keep-outs, 8 chains of at most 803 flops, scan
flops, routing layers), and on run e (62.0%) after the chains were made to
end on a flop whose output carries no buffer, which the check's chain
trace had followed into functional logic on chain 6.

3 Output stage
==============

In runs a and b the placer drew the partition's output registers (edge 6)
to the corrector in the west part, 450 to 730 um from the west edge, and
the out_* and snap_* nets crossed the whole partition to their pins. The
plan puts the output stage and the snapshot readout in the strip east of
the banks, beside their pins and the top's output registers in its east
margin. From run c the 50 registers that drive out_*, snap_* and sts_*
belong to an inclusive region over that strip, and they now sit 2,263 to
2,280 um from the west edge. The corrector's last stage now crosses the
partition instead. The worst corrector path read +0.61 ns in run b, +0.50
in run c and +0.58 in run d.

4 Port budgets
==============

Runs a to d gave the sample ports a top side of 1.2 ns, since their
registers sit at the pins on both levels. The early sign-off run holds
every partition port to at least 3.4 ns outside, so it failed them:

.. code-block:: text

   fail input_delay/func: in_gain[0], in_gain[1], in_gain[2] and 26 more:
     [0.1, 1.2] ns as written at slow_1p08V_125C (min at most 0.1, max at least 3.4)

From run e every port takes the north split (3.4 ns outside, 2.8 ns
inside). The in_* paths kept 1.9 ns of slack, and the early run passes
(lock, exceptions, constrained and sdc; SIGNOFF PARTIAL). The reset now
has 2.8 ns inside the partition as well, and timing-driven placement
built its tree to meet that with 0.33 ns to spare, which took utilization
from 61.5% to 62.0%.

5 Paths of run e
================

The worst setup path of each unit is listed below. Every endpoint meets
with at least 0.30 ns, so no path of the RTL needs a change.

.. table:: Worst setup slack by unit, run e

   ============================ ============================================ ==========
   Unit                         Worst endpoint                               Slack (ns)
   ============================ ============================================ ==========
   SRAM read                    u_bank_control.read_captured[75]             +0.70
   SRAM address and data        bank 3 A_WEN                                 +3.47
   lag line fan-out             g_lane[2].u_lane.operand_lagged[6]           +3.44
   lanes                        g_lane[12].u_lane.accumulator[29]            +0.78
   bank control                 u_bank_control.write_data[185]               +0.30
   corrector                    u_corrector.total[30]                        +0.69
   window control               u_window_control.count_value[2]              +0.97
   input stage                  u_input.sample_gain[1]                       +1.87
   reset recovery               u_bank_control.write_data[49]                +0.33
   output ports                 scan_out[7]                                  +1.31
   ============================ ============================================ ==========

The SRAM read path rests on the -0.4 ns of bank clock latency. Without it
that path would read about +0.30 ns, so the tree must take the banks'
clock early as planned. The lag line needs no replication per group of
four lanes at this placement.

Each stage's wall time on this machine is listed below.

.. table:: Stage times, run e

   ============== ========== ===========
   Stage          Wall (s)   Peak (MB)
   ============== ========== ===========
   synthesis      7.5        217
   floorplan      1.7        95
   scan swap      0.3        69
   power grid     0.5        85
   placement      6.9        328
   scan stitch    0.4        72
   detail place   2.1        209
   ============== ========== ===========

6 Not checked
=============

No clock tree was built, so hold (-0.27 ns at ideal clocks) and clock skew
were not judged, and the banks' early clock is still a constraint, not a
tree. The design was not routed, so congestion in the band and at the
banks' pin edges is unknown. The shift mode was timed on this placement
only by static timing (worst setup +26.9 ns), with no scan simulation.
Spare-cell distances, IR drop and the early sign-off run were not run on
this layout. The partition's abstract was written from this placement, so
its timing views hold ideal clocks.
