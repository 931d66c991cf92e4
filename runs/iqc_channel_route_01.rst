..
   ===========================================================================
   iqc_channel_route_01.rst : clock tree, routing and GDS of the partition
   ===========================================================================

========================================
Partition clock tree, routing and GDS
========================================

1 Runs
======

The partition was taken from its placement (run e of the placement
record, on the RTL of commit 6f6e104) to a filled, routed GDS with
``make gds-iqc_channel abstract-iqc_channel``, twice. Run a is the flow of
commit b6ca209. Run b is that of commit 14d0fa8, which adds a buffer on
every switching port before repair and takes the banks' clock early
against the registers' mean arrival. Repair, routing and extraction ran on
8 threads, with slow, typical and fast views loaded together. Slack is read
after extraction with the platform's rules.

The two runs are compared below.

.. table:: Routing runs

   ====== ========== ========== ========== ============ ========== ======== ============
   Run    WNS (ns)   TNS (ns)   Hold (ns)  Overflow     Markers    Decap    Area (um2)
   ====== ========== ========== ========== ============ ========== ======== ============
   a      +0.481     0.000      +0.081     0            0          64.0%    721,574
   b      +0.437     0.000      +0.095     0            0          64.2%    717,737
   ====== ========== ========== ========== ============ ========== ======== ============

Overflow is that of the last global route against the real tracks. In both
runs a few gcell edges (one in run a, two in run b) took one or two tracks
more than the adjusted capacity left them, with free tracks still on each.

2 Clock tree
============

Leaf clusters hold at most 8 sinks, since the cells' fanout limit of 8
binds the tree too, and the tree may spread by 0.15 ns. The tree builder
reported run b's tree as below, at the slow corner on estimated wires:

.. code-block:: text

   Latency 2032.8 - 2220.1 ps, skew 187.4 ps, largest slew at a register 200.0 ps, wire 161344 um

The 96 clock gates keep their places and are not copied. After the tree
the constraints are read again, so that the port budgets count from the
registers' mean arrival, and setup and hold are repaired at all three
corners with 0.1 ns of hold in hand (1,245 hold buffers in run b).

3 Bank clock
============

The SRAM read path needs each bank's A_CLK 0.3 to 0.5 ns ahead of the
registers. After the tree, each A_CLK is moved up the tree, net by net on
the clock's own polarity, until it leads by the margin set in the flow,
and the leaf buffers left without loads are removed. Run a measured the
lead against the bank's old leaf (0.35 ns), and the extracted leads
against the registers' mean came out at 0.52 to 0.59 ns at the slow
corner. Run b measures it against the mean itself. Its extracted arrivals
are listed below.

.. table:: Bank clock lead over the registers' mean arrival, run b

   ====== ============ ============ ============
   Bank   Slow (ns)    Typical (ns) Fast (ns)
   ====== ============ ============ ============
   0      0.423        0.269        0.179
   1      0.408        0.254        0.169
   2      0.423        0.269        0.179
   3      0.408        0.259        0.174
   ====== ============ ============ ============

The lead shrinks with the tree's own delay at the faster corners, where
the read path has slack to spare. The 0.3 to 0.5 ns window is met at the
slow corner only.

4 Routing
=========

Global routing holds back 0.65 of Metal2, 0.5 of Metal3 and 0.15 of Metal4
and Metal5. Setup read +0.46 ns on the first global routes of run b and
+0.41 ns after repair on them, and the flow refuses to route in detail
below -0.05 ns. Antenna repair on the global routes found nothing in run b
(10 violations and 9 diodes in run a), and the router bridged 30 nets with
33 jumpers. check_antennas is clean after detailed routing. The router
closed in three passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 239.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.

5 Decap and fill
================

Decap cells (sg13g2_decap_8, then sg13g2_decap_4) are placed by row into
every run of free sites after the repair on global routes and before
detailed routing. Gaps of fewer than four sites are left to the filler
cells, which come after routing and hold no decap. The decap report of
run b reads:

.. code-block:: text

   free row area (um2)            400536.1
   decap area (um2)               257105.9
   decap share (%)                    64.2

6 GDS and abstract
==================

The final DEF is streamed with the kit's cell GDS and the bank's GDS, with
the platform's layer map, and every cell has a layout (210 cells, 0
errors). The abstract is written from the routed partition with its tree
propagated and extracted wires, one corner per session, from a copy of
the constraints without set_driving_cell. Its supply pins are the 54
full-height TopMetal1 straps, Metal1 to Metal5 are closed over the
partition, and TopMetal1 is blocked only under the straps. Since commit
9c0609a the straps end at the core's edge (3.56 to 601.24 um). Extended to
the die, each pin had also carried a 1.64 um stub at both ends of the
strap.

7 Stage times
=============

Each stage's wall time in run b is listed below.

.. table:: Stage times, run b

   ============== ========== ===========
   Stage          Wall (s)   Peak (MB)
   ============== ========== ===========
   detail place   2.1        196
   clock tree     29.2       568
   route          16.9       708
   finish         9.5        519
   GDS            7.1        247
   ============== ========== ===========

Detailed routing itself took 5.3 s.

8 Not checked
=============

Static IR drop and the decap's effect on it were not
analysed in the flow. The shift mode was repaired only through scan_en
left free in the flow, and was timed only by sign-off.
