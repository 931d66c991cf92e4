..
   ===========================================================================
   solano_iqc_route_06.rst : top rebuilt on 37.80 um channels
   ===========================================================================

=====================================================
Top level rebuilt on 37.80 um channels, route_06a-e
=====================================================

1 Causes
========

Four changes of the floorplan and the constraints started this rebuild of
the top. The partition pitch was snapped up to the row grid, so every
channel between partitions measured 41.58 um against the 40 um limit of
the requirements. The pitch is now taken down to the grid: 170 rows,
642.60 um, which leaves 37.80 um between partitions of 160 rows. The
floorplan check measures each partition's gap to its neighbour and fails
above 40 um. On the placement of run make_signoff_01 it reported::

   FAIL  partition_channels  3 channels between 4 partitions, widths 41.58 um, limit 40 um

In make_signoff_01 the top's worst setup path (+0.067 ns, slow corner)
ran from the core reset synchronizer to partition 0's ``rst_n``. The
partitions' reset buffer hung at the far end of the band's slew chain,
20 buffers and 2.6 ns from the synchronizer's multiplexer, because repair
treated it as one more load of the band's reset net. The band's loads now
get a branch buffer of their own, the root net is kept from repair, and
the branch buffers stand beside their driver. A loop in the placement
script had overwritten that location with the last load's, 720 um away.

``scan_en`` is now timed in shift mode as an input of the 25 MHz clock,
with the scan inputs' window (integration notes, section 7), and the
partition's views keep its arcs.

2 Trials
========

Each trial was built from floorplan to GDS with the product's scripts at
the commit named, and judged by the sign-off command's timing groups
alone (corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions). The table below gives the result of each.

.. table:: Trials of the rebuild

   ======== ======== ============ ========== ============================================
   Trial    Commit   Setup (ns)   Hold (ns)  Sign-off timing groups
   ======== ======== ============ ========== ============================================
   06a      5d5d683  +0.378       +0.018     clock slew 186 ps at typical (limit 150)
   06b      c41d1d9  -0.103       +0.106     setup fails at rx1_gain[1]
   06c      b9697bb  +0.127       +0.110     all pass
   06d      4a51ef5  +0.384       +0.052     SRAM data pin slew 0.597 ns (limit 0.595)
   06e      98d131a  +0.309       +0.141     all pass
   ======== ======== ============ ========== ============================================

In 06a the boundary registers' delay buffers served a leaf net whose
registers lay 300 um apart, since one synchronizer stage sat near the
registers it resets. The buffers are now built per 100 um group of a
leaf net (06b). In 06a the sign-off configuration also still lacked the
new ``scan_en`` budget, which the sdc group reported.

06b failed setup by 0.103 ns on an input port path that the flow had
timed at +0.153 ns. The flow extracted nominal parasitics at every
corner, while sign-off scales the kit's nominal capacitance by 1.12 at
the slow corner and 0.88 at the fast one. The ECO and final timing now
read one SPEF per corner with that spread (06c).

In 06d sign-off read the fast corner's hold 0.09 ns under the flow's at
a boundary register. Its clock path crossed more vias than the launch
reference's, and the flow's RC setup gives a via 2 ohms, a tenth of the
20 ohms a cut in the kit's technology LEF. Extraction now takes the
LEF's via resistance, and the ECO repairs slews 5% inside their limits
(06e). The flow then read hold -0.063 ns before the ECO and repaired it
to +0.152 ns, and sign-off read +0.141 ns.

3 Results
=========

The table below compares the released layout with trial 06e. Slacks are
sign-off's, except the reset path into the partitions, which the flow's
own final timing reports with the same per-corner parasitics.

.. table:: Top, make_signoff_01 against route_06e

   =================================== ===================== =====================
   Figure                              make_signoff_01       route_06e
   =================================== ===================== =====================
   die (um)                            2,542.08 x 2,925.72   2,542.08 x 2,914.38
   channel between partitions (um)     41.58                 37.80
   setup slack, slow (ns)              +0.067                +0.309
   hold slack, fast (ns)               +0.127                +0.141
   core reset to u_channel0/rst_n (ns) +0.067                +2.712
   reset path buffers                  mux, 20 + 1 buffers   mux, 1 buffer
   port register skew, slow (ns)       0.264                 0.227
   clock pin slew, typical (ps)        144.6                 104
   =================================== ===================== =====================

The core reset's path after the change, from the flow's final timing::

   u_reset_core.stage2$_DFF_P_/CLK     2.776
   u_reset_core.stage2$_DFF_P_/Q       3.151
   _19181_/X (sg13g2_mux2_2)           3.389
   reset_partitions42984/X (buf_16)    3.675
   u_channel0/rst_n (iqc_channel)      3.765   slack +2.712 (MET)

4 Not checked here
==================

The trials ran no DRC, LVS, IR, power or functional check. Those, and the
project's own checks, run in the clean rebuild that follows (run record
make_signoff_02).
