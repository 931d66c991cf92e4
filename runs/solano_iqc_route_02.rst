..
   ===========================================================================
   solano_iqc_route_02.rst : top with bus lanes, routed, filled GDS
   ===========================================================================

=================================================
Top with bus lanes in the margins, routed to GDS
=================================================

1 Inputs
========

Every run below used the synthesized top netlist of RTL commit cfed301
(copied aside, so that later synthesis could not replace it) on the
partition's routed abstract and GDS. The RTL moved on to d1643bd during the
work, and no run used it. Placement ran on 4 threads, the clock tree,
routing and finish on 8. The partition's stages were not run.

2 Cause of the overflow
=======================

The partition's north bus pins sit in two groups on each north edge: 35 at
the west end (x 20 to 420 um in the partition) and 48 in the east strip
(x 2,332 to 2,377 um, 46 to 92 um from its east edge). The buses of the
partitions south of a partition pass beside it, so the cut of each margin
carries the following counts:

.. table:: Bus nets crossing each margin beside a partition

   ============ =========== ===========
   Beside       West cut    East cut
   ============ =========== ===========
   u_channel0   105         144
   u_channel1   70          96
   u_channel2   35          48
   u_channel3   0           0
   ============ =========== ===========

The old flow held all 324 bus nets to TopMetal1. Over a partition that
layer is free only between its straps, which are 4 um wide at a 45 um
pitch (VDD and VSS alternating, 90 um per net), with a 9 um top strap
halfway between each pair. That leaves two 16 um gaps per 45 um, about four
1.64 um wires each at the 3.28 um pitch that width and spacing allow. In
the 30 um margin, Metal2 and Metal4 give 63 tracks each at 0.48 um, but the
margin's TopMetal1 supply pair (two 8 um straps, 4 to 23 um from the die
edge) drops via stacks to every Metal1 rail, which closes Metal2 to Metal5
under 16 um of it. Some 14 um of margin and the 21 um of TopMetal1 between
the partition's last strap and the margin straps (6 wires) were left for
144 nets on the east side.

3 Margins
=========

Each side margin now holds 26.40 um of rows along the die edge, under the
supply pair, and a lane without rows between them and the partition's
4 um halo. Metal2 is held back by 0.5 over rows and the band and by 0.15
in the lanes, Metal4 by 0.15 everywhere. A lane of width L then gives the
global router 2 x 0.85 x L / 0.48 tracks on Metal2 and Metal4, plus
TopMetal1, and the rows keep about 35 of the old margin's tracks.

.. table:: Margin widths and vertical tracks beside partition 0

   ====== ======== ======== ============= ================= ========
   Side   Margin   Lane     Metal2+Metal4 TopMetal1 in lane Needed
   ====== ======== ======== ============= ================= ========
   west   56.16    25.76    91            11                105
   east   61.92    32.00    113           12                144
   ====== ======== ======== ============= ================= ========

With the rows' 35 tracks each side has 30 to 40 tracks in hand for the
margin's own clock, reset and scan wires, and TopMetal1 over the
partitions remains for what a lane can't take. The east lane is wider
because the east strip has more pins. The die is 2,542.08 x 2,918.16 um
(1:1.148, was 2,484.00 x 2,925.72), the rows measure 708,186 um2 and the
placed utilization is 61.8%. The floorplan check passes, and so does the
TopMetal2 spacing check (closest 6.00 um).

The bus nets are free to use Metal2 to TopMetal1, with repeaters on the
margin rows beside them. The reset branch to the partitions and the
partitions' clock trunks stay on TopMetal1, since no rows lie on their
way, and the reset branches to the margins are kept from repair on
TopMetal1. Before that, repair had strung 36 buffers on the placed
estimate of one of them, and the reset port missed its 6 ns bound by
0.986 ns.

4 Clock tree and hold
=====================

Hold repair on placed wires saw the partitions' trunk at the lower
layers' values, clocked the south partitions 0.6 ns late and put 2,741
hold buffers on crossings, leaving -0.815 ns at the fast corner. Hold is
now repaired on a first global route, where the trunk is on TopMetal1.
Each partition has its own sg13g2_buf_16 and trunk (one buffer for all
four gave 0.159 ns of slew at the typical corner). Each SRAM clock pin got
a driver of its own, which moves up the tree until its lead is in the
window, with buffers in front if it overshoots. The leads are taken on
global routes, since placed wires gave 0.15 to 0.2 ns more than the
routes did. The delay cells that align the top's tree with the partitions'
are buffers below a gap of 0.8 ns, since a delay gate had left the top
0.38 ns late.

.. table:: Clock tree runs, slow corner unless named

   ================================================ ========== =========== =============== ============
   Run                                              Setup (ns) Hold (ns)   SRAM leads (ns) Slew, typ
   ================================================ ========== =========== =============== ============
   a, hold on placed wires                          +0.259     -0.815      0.39 to 0.41    not read
   b, hold on first global route                    +0.272     +0.004      0.22 to 0.27    0.159
   c, leads on routes, a trunk per partition        -0.401     +0.062      0.36 to 0.41    0.107
   d, reset branches kept, delay buffers            +0.506     +0.084      0.43 to 0.48    0.109
   ================================================ ========== =========== =============== ============

Run c missed on the reset port's chain to a margin bypass, cured in d.

5 Routing and finish
====================

Global routing uses the lanes as planned. No gcell edge is short of
tracks. The crowded gcells (over the adjusted capacity, with free tracks
left) fell from 6,310 to 168, most of them in the west margin. The
diodes at the crossings go on the rows nearest each partition input pin
and beside each top gate that a partition output drives. A diode beside
the driver, as before, passed the router's own check but not sign-off's,
which saw up to 600 um of Metal4 at three partition pins (ratio 410 to
662). Pins that still fail after routing get a diode in the place of the
nearest decap cell.

.. table:: Routing runs

   ============================================ ======== ======== ========== ======== ============
   Run                                          WNS (ns) Hold     Overflow   Markers  Antennas
   ============================================ ======== ======== ========== ======== ============
   route_02a, diodes at drivers                 +0.397   +0.087   0 edges    0        3 (sign-off)
   route_02b, port buffers added                +0.382   +0.075   0 edges    1        13
   route_02c, diodes at pins, no port buffers   +0.315   +0.082   0 edges    0        0
   ============================================ ======== ======== ========== ======== ============

WNS and hold are extracted, setup at the slow corner and hold at the fast.
Run 02b put buffers on 423 ports, as sign-off's port_buffers item asks.
Its first detailed route ended with a TopMetal1 spacing marker beside the
partitions' reset pin, where the buffered scan_en branch met the reset
branch, and with the route not closed the router skipped its antenna cure.
Without buffers on scan_en and test_mode a second marker came up at
partition 0's north edge. Run 02c goes back to the ports of 02a.

Run 02c is the layout of record (build/solano_iqc/final.def and
final.gds). Decap fills 91.7% of the free row area before detailed
routing, filler cells close the rest, and 32 spare clusters of 8 cells
(256 cells, 1.0% of 24,511 instances) stand in the band and at both ends
of every partition in both margins. The cells other than decap, fill and
diodes take 460,725 um2, 65.1% of the rows. The extracted figures below
are the flow's own, without OCV derating. The SRAM leads and the clock
pin slew are at the corners named.

.. table:: Run 02c, extracted

   =============================== ===================================
   Figure                          Value
   =============================== ===================================
   setup, slow                     +0.315 ns, 0 failing
   hold, slow / typical / fast     +0.210 / +0.147 / +0.082 ns
   SRAM clock leads, slow          0.361, 0.411, 0.306 ns
   clock pin slew, typical         0.119 ns worst (u_channel3/clk)
   router markers                  0
   antenna (router and sign-off)   0 nets
   =============================== ===================================

The supply taps move with the die, and the sign-off configuration names
them as the sources:

.. table:: Supply taps on TopMetal2

   ======== ===== =========== ===========
   Tap      Net   x (um)      y (um)
   ======== ===== =========== ===========
   vdd_n0   VDD   423.68      2,908.16
   vdd_n1   VDD   1,271.04    2,908.16
   vdd_n2   VDD   2,118.40    2,908.16
   vdd_s0   VDD   847.36      26.00
   vdd_s1   VDD   1,694.72    26.00
   vss_n0   VSS   847.36      2,892.16
   vss_n1   VSS   1,694.72    2,892.16
   vss_s0   VSS   423.68      10.00
   vss_s1   VSS   1,271.04    10.00
   vss_s2   VSS   2,118.40    10.00
   ======== ===== =========== ===========

The quick sign-off run (slack, electrical, clocks, routing, antenna, grid,
placement, macros) on run 02c passed placement and macros and passed every
item of the others except electrical's port_buffers:

::

   PASS  placement    3 of 3 items passed
   PASS  macros       15 of 15 items passed
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 152 ports meet logic with no buffer or pad between
   figures: setup_slack_ns=0.085946 hold_slack_ns=0.035105

Its other failures were the pending rows for grid, antenna, slack:hold,
clocks:sram_lead and routing, whose items now pass, and those rows are
gone. The kit's density rules on final.gds fail (run_drc.py
--density_only, 54 minutes):

::

   Metal2     Density % = 16.02%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 13.57%  [Min = 35.00%,  Max = 60.00%]
   TopMetal2  Density % = 24.30%  [Min = 25.00%,  Max = 70.00%]
   Violated rules are : {'M3Fil.h', 'TM2.c', 'M3.j', 'M5.j', 'M4Fil.h', 'M2.j', 'M2Fil.h', 'M5Fil.h', 'M4.j'}

6 Misses and what was not checked
=================================

- port_buffers: 152 ports have no buffer (run 02b had them and failed
  routing and antennas, see above).
- Fill density: the top's fill leaves Metal2 to Metal5 at 14 to 18% and
  TopMetal2 at 24.3% over the die, against 35% and 25%. The fill keeps
  off the partitions and SRAMs whole and uses sparse tiles.
- The full DRC and LVS decks, power and drop were not run on this GDS.
- The SRAM lead of the solver's store is 0.306 ns, 6 ps inside the
  window, and the leads moved by -0.04 to +0.09 ns between the tree and
  extraction in these runs.
- The margins' clock pins reach 0.176 ns of slew at the slow corner (50
  pins over 0.150 ns); only the typical corner was held to 0.150 ns.
- The log of run 02c's routing stage was overwritten by a run of 02b's
  kind that overlapped it, so its figures come from the stage reports,
  the finish log and sign-off.
