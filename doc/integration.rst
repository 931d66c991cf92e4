..
   ===========================================================================
   integration.rst : notes for chip integration of Solano-IQC
   ===========================================================================

=============================
Solano-IQC integration notes
=============================

1 Block
=======

Solano-IQC is delivered as one hard block, ``solano_iqc``, with its four
``iqc_channel`` partitions merged into its GDS. The chip sees only the top
level's ports, which are given in the Solano-IQC interface, section 2, and
its supply taps. Everything inside the outline, partitions included, is the
block's own. The outline is 2,483.04 x 2,978.64 um in the final DEF of the
top of run make_signoff_04, and the LEF of the hand-off gives the outline
of the build handed off.

The block is taller than wide, at 1:1.200. Its width is one partition and
the two side margins (56.16 and 62.40 um), and its height is four
partitions with their channels of 37.80 um, the south margin and the band
along the north edge. Each partition keeps its area of 1.466 mm2 at an
aspect of 3.81:1 (2,364.48 x 619.92 um), which gives the top's aspect. At
4.0:1 the same partition gave a top of 1:1.146. The derivation is in the
Solano-IQC specification, section 8.2.

2 Hand-off views
================

``make handoff`` writes the views below into build/handoff from the final
layouts of both levels and their sign-off runs. It starts no layout run,
and it fails while either level lacks a whole sign-off run that passed on
the layout handed off.

.. table:: Hand-off views

   ============ ================================================== ======================
   View         Contents                                           Level
   ============ ================================================== ======================
   GDS          filled layout, partitions merged                   solano_iqc
   LEF          abstract with pins and supply straps               solano_iqc, iqc_channel
   Liberty      timing view per corner (slow, typ, fast)           solano_iqc, iqc_channel
   Netlist      routed Verilog with scan, no fill or decap cells   solano_iqc, iqc_channel
   SPEF         sign-off's extraction, one file per corner         solano_iqc, iqc_channel
   SDC          stand-alone constraints per mode (func, shift)     solano_iqc, iqc_channel
   Reports      static IR drop, checklist, SDC comparison          both levels
   ============ ================================================== ======================

Each Liberty view is written in a session with its own corner alone,
because a session with several corners loaded gives every view the slow
corner's clock-to-output and hides hold misses at the next level.

The SDC of a mode holds the constraints as the sign-off timer applied them
after the clock tree. Clocks are propagated, and every budget is a number,
with no helper script or sourced file. Each port budget counts from the
clock arrival at one named reference register, chosen as the register
nearest the mean register arrival at all three corners. A timer must read
the SPEF of its corner, and time with on-chip variation and with recovery
and removal checks. The hand-off runs each mode and corner in such a
session from the hand-off files alone and compares the worst setup and
hold slacks with sign-off's. They must agree within 0.02 ns, and the table
of the comparison is part of the reports.

Timers differ in how they treat an output delay given against a reference
register. The sign-off timer takes the register's late clock arrival for a
setup check. The layout tool's timer takes the early arrival with
reconvergence credit, and read 0.185 ns less slack on the partition's scan
outputs in shift at the slow corner. A chip timer of the second kind
reads the port paths of the block more pessimistically than sign-off did.

3 Pins
======

Samples enter on the west edge beside their partition and leave on the
east edge, level with it. The register interface, the resets, the clocks
and the test ports are on the north edge. No pin is on the south edge.
The pins of the same final DEF are listed below by edge, with their spans
along the edge.

.. table:: Pins by edge

   ====== ======== ===================================================== ===== ======================
   Edge   Layer    Ports                                                 Count Span along the edge
   ====== ======== ===================================================== ===== ======================
   west   Metal3   rx0_* (north-most) to rx3_*, 29 each                  116   y 170.00 to 2,288.68
   east   Metal3   bb0_* (north-most) to bb3_*, 29 each                  116   y 321.20 to 2,294.56
   north  Metal2   scan_in[37:0] at the west end                         38    x 10.94 to 475.78
   north  Metal2   clk, axi_aclk, rst_n, axi_aresetn, test_mode,         121   x 792.38 to 1,690.18
                   scan_en, s_axi_*, irq
   north  Metal2   scan_out[37:0] at the east end                        38    x 2,358.14 to 2,450.50
   ====== ======== ===================================================== ===== ======================

Signal pins are 0.2 um wide and 0.72 um deep at the outline. Their exact
positions are in the LEF of the hand-off.

4 Clocks
========

The block has two clock inputs, listed below. The chip must supply
``axi_aclk`` as ``clk`` divided by 2, with its rising edges on rising edges
of ``clk``, and both from one source, since paths between the two clocks
are timed.

.. table:: Clocks

   ========== ====================== ====================== ==================== ====================
   Port       Function mode          Shift mode             Uncertainty in one   Uncertainty between
                                                            clock (setup, hold)  clocks (setup, hold)
   ========== ====================== ====================== ==================== ====================
   clk        156.25 MHz (6.4 ns)    25 MHz (40 ns)         0.20 ns, 0.05 ns     0.40 ns, 0.25 ns
   axi_aclk   clk / 2 (12.8 ns)      clk's waveform (40 ns) 0.20 ns, 0.05 ns     0.40 ns, 0.25 ns
   ========== ====================== ====================== ==================== ====================

The rising edges of ``clk`` and ``axi_aclk`` may be skewed by at most
0.2 ns either way at the block's pins, at every corner and in both modes.
The block's constraints add this skew to the uncertainty of every path
between the two clocks, which gives the larger figures in the table, so
paths that cross are closed against it. A larger skew can break hold on
those paths, and a slower clock does not help.

5 Resets
========

Both resets are synchronized inside the block, each to its own clock by
two flops, so the chip may assert and release them at any time. Both
clocks must run while either reset is asserted. The minimum lengths below
come from the Solano-IQC specification, section 6.3.

.. table:: Resets

   ============= ========= ==================== ==============================================
   Reset         Clock     Minimum length       Effect
   ============= ========= ==================== ==============================================
   rst_n         clk       8 clk cycles         clears the core and the partitions; the block
                                                is ready 258 clk cycles after rst_n rises
   axi_aresetn   axi_aclk  4 axi_aclk cycles    clears the register interface and irq
   ============= ========= ==================== ==============================================

Inside the block each reset wire is bounded from its port, 6.0 ns in
function mode and 20.0 ns in shift mode, with no hold check. In test mode
(``test_mode`` = 1) the synchronizers and the boundary registers' local
reset copies are bypassed, so the tester controls every reset pin
directly.

6 Port timing
=============

Port budgets count from the mean clock arrival at the block's registers.
Every input is driven by ``sg13g2_buf_4`` and every output has a load of
30 fF. The budgets of the block's constraints are listed below.

.. table:: Port budgets

   ============================== ============ ========== =============================
   Ports                          Clock        Mode       Outside delay (min, max)
   ============================== ============ ========== =============================
   rxN_*                          clk          both       0.1 ns, 2.6 ns
   bbN_*                          clk          both       0.0 ns, 2.9 ns
   s_axi_* inputs                 axi_aclk     both       0.1 ns, 7.0 ns
   s_axi_* outputs, irq           axi_aclk     both       0.0 ns, 7.0 ns
   scan_in                        clk          func       0.1 ns, 0.5 ns
   scan_out                       clk          func       0.0 ns, 0.5 ns
   scan_in                        clk          shift      0.1 ns, 8.0 ns
   scan_out                       clk          shift      0.0 ns, 8.0 ns
   scan_en                        clk          shift      0.1 ns, 8.0 ns
   rst_n, axi_aresetn             none         both       bounded wire, no hold check
   test_mode                      none         both       held constant in each mode
   scan_en                        none         func       held at 0
   ============================== ============ ========== =============================

7 Test
======

Every flop is a scan flop. In shift mode ``test_mode`` and ``scan_en`` are
1, both clocks run at 25 MHz with the same waveform, and every chain
shifts. In function mode both are 0. Clock gates take their test enable
from ``scan_en``. Each chain keeps to one clock, so no chain needs a
lockup latch. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. The
chain reports of the final layouts of both levels give the lengths below.

.. table:: Scan chains

   =========== ===================== ========== ========================
   Chains      Place                 Clock      Flops per chain
   =========== ===================== ========== ========================
   8N to 8N+7  partition N (0 to 3)  clk        803
   32          top level             axi_aclk   111
   33 to 37    top level             clk        842, 842, 842, 842, 838
   =========== ===================== ========== ========================

The longest chain, 842 flops, shifts in 33.7 us at 25 MHz. Only the
function and shift modes are signed off.

In shift mode ``scan_en`` is timed as an input of the 25 MHz clock with
the scan inputs' budget. The tester must move it no earlier than 0.1 ns
and no later than 8.0 ns after the test clock's rising edge at the pins,
counted from the mean clock arrival. Its tree is then timed with both of
its values, shifting at 1 and capture at 0, against the 40 ns period at
every corner. The partition's shift constraints give the top 12.0 ns of
each scan_en path, the scan ports' share. The partition's timing views
carry ``scan_en``'s arcs, so that the top's shift mode times the tree
into each partition. Capture at the 156.25 MHz clock is not constrained.

8 Power
=======

The block is fed on TopMetal2 from the chip's core ring. Each rail has a
10 um strap along the north edge and one along the south edge, running the
full width of the block, and the straps are the supply pins of the LEF.
The static IR drop was analysed with the rails fed at five taps each, 10 x
10 um squares on those straps, which the sign-off configuration of the top
lists as its power sources. The taps are listed below, with y the centre
line of the strap on an outline 2,978.64 um high. They lie at sixths of
the block's width.

.. table:: Supply taps

   ====== ======= ============================== =========
   Rail   Edge    Tap centres, x in um           y in um
   ====== ======= ============================== =========
   VDD    north   413.84, 1,241.52, 2,069.20     2,968.64
   VDD    south   827.68, 1,655.36               26.00
   VSS    north   827.68, 1,655.36               2,952.64
   VSS    south   413.84, 1,241.52, 2,069.20     10.00
   ====== ======= ============================== =========

The ring must reach every tap. The drop figures hold for feeds at these
points only, and each tap carries about 55 mA at 1.25 times the peak
power. Sign-off counts the peak as the top's own cells over the window of
its workload run in which all four channels stream in every cycle and the
solver fits, plus each partition at the power of its own peak run, in
which every lane accumulates full-scale samples in every cycle (Solano-IQC
verification, section 10). That peak is 262.3 mW at 1.2 V, 55.49 mW of it
in each partition (runs make_signoff_03 and make_signoff_04).

The limit is a static IR drop of 2% per rail at 1.25 times peak power,
which is 1.6% at the peak. The drops of the two levels add, so the limit
is split as 0.8% in each partition's grid and 0.8% in the top's grid,
counted from the taps. The whole limit lies inside the block. The drop in
the chip's ring and package comes on top of it and is the chip's own. The
drops of the sign-off runs are listed below.

.. table:: Static IR drop at the peak power

   ====== ========== ========== =========== ======================
   Rail   Partition  Top        Sum         Sum at 1.25 times
   ====== ========== ========== =========== ======================
   VDD    0.147%     0.747%     0.894%      1.117% (limit 2%)
   VSS    0.074%     0.745%     0.819%      1.024% (limit 2%)
   ====== ========== ========== =========== ======================

Both levels' figures come from their whole sign-off runs in run
make_signoff_04 (commit a681f0f), on the layouts handed off, and equal
those of run make_signoff_03.
The drop is linear in the current, so the last column is the sum scaled by
1.25. The top's own drop leaves 0.053 and 0.055 points of its 0.8% share.

9 Keep-outs and routing layers
==============================

The block's signals route on Metal1 to TopMetal1, and its grid uses
TopMetal1 and TopMetal2 over the whole outline. The LEF therefore
obstructs Metal1 to TopMetal2 over the whole outline, and the chip can
route nothing over the block. Chip wires reach the signal pins at the
outline on Metal2 (north edge) and Metal3 (west and east edges).

TopMetal2 lines wider than 5 um keep 5 um apart where they run side by
side for more than 50 um. The block's edge straps are 10 um wide and end
at the outline, so a wide TopMetal2 line of the chip's ring that runs along
the north or south edge must keep 5 um from them.

10 Fill and core ring
=====================

The block's GDS is filled on every metal layer, Activ and GatPoly, and
its density meets the kit's rules on the merged GDS. The checklist of the
hand-off gives the density of each layer. The chip's fill must leave the
outline out, and keep the kit's fill-to-metal spaces from the pins and
edge straps, which reach the outline. The block's own fill stays 1 um
inside the outline on Metal1 to Metal5 and 3 um inside on TopMetal1 and
TopMetal2. Density windows that straddle the outline are judged on the
chip's GDS.

The core ring must feed each rail at the taps of section 8 on TopMetal2.
The block has no supply ring of its own and no supply pad.

11 Tapeout checklist
====================

``make handoff`` writes a checklist per level from the sign-off reports
and the project's check logs, and only once both levels have passed a
whole sign-off run. The lines of the layouts handed off, from run
make_signoff_04 (commit a681f0f), are summarized below.

.. table:: Checklist summary

   ============================== ===================== ===================== ==================
   Item                           iqc_channel           solano_iqc            Limit
   ============================== ===================== ===================== ==================
   sign-off verdict               PASS                  PASS                  PASS
   antennas                       0 nets                0 nets                0 nets
   fill density, every layer      on the merged GDS     passing, 0 markers    kit's rules
   DRC, filled GDS                0 items               0 items               no marker
   LVS, filled GDS                clean                 clean                 clean
   decap share of free row area   65.6%                 90.2%                 at least 50%
   spare cells, share             1.40% (552 of 39,551) 1.08% (320 of 29,639) about 1%
   spare cells, farthest point    146.1 um              -                     at most 150 um
   static IR drop, VDD / VSS      0.147% / 0.074%       0.747% / 0.745%       0.8% per level
   both levels, VDD / VSS, peak   0.894% / 0.819%                             1.6%
   both levels, at 1.25 x peak    1.117% / 1.024%                             2.0%
   ============================== ===================== ===================== ==================

The checklists hold 36 passing lines, none failing and 2 not applicable
(the partition's density, judged at the top, and the top's spare reach,
which binds the partition only). The IR lines are those of the peak
workloads of section 8.

12 Release 1.3, revision 2
==========================

Revision 2 changes the top's register logic only: bit 12 of IRQ_STATUS
and IRQ_ENABLE flags a refused staging write, and the ID register reads
0x5149_4302. It is a metal-only change of release 1.2's routed top, in
which 17 spare cells already placed are wired in below TopMetal1. The
revision's sign-off configuration freezes the cells and their places, the
ports and pins, the outline, the clock tree, and TopMetal1 and TopMetal2
with their vias at release 1.2's. The partition is not changed, and its
layout is release 1.2's.

``make handoff`` builds release 1.3 by default. It reads the top from the
revision's layout (build/solano_iqc_eco) and its sign-off run
(build/signoff/solano_iqc_eco), and still names it ``solano_iqc`` in the
hand-off folder, since the module name is unchanged. ``make handoff
HANDOFF_TOP=solano_iqc`` builds release 1.2's hand-off again. The
hand-off fails while the revision has no whole sign-off run that read its
final DEF and passed. The top's checklist also lists that run's frozen
check, which must find no cell added, removed, moved or resized.

12.1 Views to take again
------------------------

The views of both levels in release 1.3 are listed below against release
1.2.

.. table:: Hand-off views of release 1.3

   ============ =========== ========================================== ================
   View         Level       Against release 1.2                        Chip integration
   ============ =========== ========================================== ================
   GDS          solano_iqc  new wiring below TopMetal1                 take again
   Netlist      solano_iqc  17 spare cells connected                   take again
   SPEF         solano_iqc  extracted from the revised wiring          take again
   SDC          solano_iqc  same constraints, written from the         take again
                            revised layout
   Liberty      solano_iqc  same pins and arcs, values moved by up to  take again
                            0.033 ns (section 12.2)
   LEF          solano_iqc  identical                                  no change
   all views    iqc_channel unchanged                                  no change
   ============ =========== ========================================== ================

The partition's LEF and Liberty are those of release 1.2 byte for byte,
and its netlist and SPEF come from the same layout.

12.2 Top abstract against release 1.2
-------------------------------------

The top's LEF and its Liberty views at the three corners were written from
the revision's database of run make_signoff_05 by ``make
abstract-solano_iqc``, one session per corner, and compared by ``make
view-diff-solano_iqc`` with release 1.2's, written from the rebuilt base
of the same run by ``make abstract-solano_iqc HANDOFF_TOP=solano_iqc``
(commit 16cc0ed). Rewritten so, release 1.2's views are identical to
those handed off in run make_signoff_04.

The LEF is identical to release 1.2's: 441 pins with the same shapes and
antenna figures, and the same 7 obstructions. Each Liberty view keeps the
429 pins and 847 timing groups of release 1.2, with no arc added or
removed, and 60 to 64 groups move beyond the last written digit. The
largest change of each group of arcs that moves by more than 1 ps is
listed below, in ps, with a positive figure for a later output or a
larger setup or hold requirement. The last row gives the largest change,
either way, of the arcs not listed.

.. table:: Largest change of the top's Liberty arcs against release 1.2

   ============================== ======== =============== ===== ===== =====
   Ports                          Clock    Arc             slow  typ   fast
   ============================== ======== =============== ===== ===== =====
   scan_out, 2 chains             clk      clock to output +32.8 +21.2 +13.6
   s_axi_wdata                    axi_aclk setup           +16.9 +10.7 +6.7
   s_axi_wdata                    axi_aclk hold            -15.6 -9.8  -6.6
   s_axi_rdata                    axi_aclk clock to output +2.9  +73.2 +1.0
   s_axi_arready                  axi_aclk clock to output +3.4  +2.1  +1.3
   rst_n                          clk      setup           +2.6  +0.9  +0.6
   s_axi_arvalid, awvalid, wvalid axi_aclk hold            -2.5  -1.6  -1.0
   every other arc that moves     both     all             1.0   0.6   0.4
   ============================== ======== =============== ===== ===== =====

The figures are the largest over each table. At the first point of each
table (least slew and load) no arc moves by more than 17 ps, and
``s_axi_rdata`` by 1.7 ps at the typical corner, whose 73 ps lies at a
single point of one table and was not traced further. The sample ports
(rxN_* and bbN_*), the tree of ``clk``, ``scan_en`` and ``test_mode`` keep
their arcs' values. Four input capacitances grow by less than 0.4 fF
(``axi_aclk``, ``rst_n``, ``s_axi_araddr[15]`` and ``test_mode``). The
chains that the revision lengthens end at ``scan_out[34]`` and
``scan_out[35]``, so chip integration must take the Liberty views again
with the netlist.
