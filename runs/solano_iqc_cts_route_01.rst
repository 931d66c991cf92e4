..
   ===========================================================================
   solano_iqc_cts_route_01.rst : top placement at 62%, clock tree, global route
   ===========================================================================

====================================================
Top placement at 62%, clock tree and global routing
====================================================

1 Inputs
========

The top was taken from the synthesized netlist of run 02h (21,806 cells,
4,031 flops) on the partition's routed abstract, with the reset port
bounded by one core period. Placement ran on 4 threads and the clock tree
on 4, global routing on 8. The partition's stages were not run.

2 Floorplan
===========

The band is now sized so that the whole top, margins included, meets the
64% target. The cells with scan flops take 417,161 um2, and an allowance
of 10% for repair, the trees and hold buffers gives 716,996 um2 of rows.
The margins hold 132,062 um2 of rows from the core's south edge up to the
band, so the band gets 584,934 um2 of rows. With the SRAMs' keep-out of
178,921 um2 over a width of 2,484 um, the band is 309.96 um deep (52.92 um
less than before), and the die is 2,484.00 x 2,925.72 um. The row area is
707,099 um2.

The grid's rule keeps the taps on the north edge straps, which move down
with the die's edge. The south taps and all x positions are unchanged.

.. table:: Supply taps, north edge

   ======== ===== =========== ===========
   Tap      Net   x (um)      y (um)
   ======== ===== =========== ===========
   vdd_n0   VDD   414.00      2,915.72
   vdd_n1   VDD   1,242.00    2,915.72
   vdd_n2   VDD   2,070.00    2,915.72
   vss_n0   VSS   828.00      2,899.72
   vss_n1   VSS   1,656.00    2,899.72
   ======== ===== =========== ===========

The sign-off configuration still names the north taps at 2,968.64 and
2,952.64 um.

3 Placement
===========

The smaller band at the old settings placed at -4.197 ns. The placer
spreads cells to its density over every row, and with the margins'
rows counted it spilled the solver's FMA registers into the near-empty
east margin, up to 2 mm from their logic:

::

   u_fma.s3_small     52 flops   x 1404-2466   y 714-2824
   rebuffer47013/X    2446.56 2736.72 ... rebuffer47401/X 2461.44 1375.92
                                    -1.215   slack (VIOLATED)

Two changes cured it. The margins outside the boundary regions are
blocked while the placer runs, and opened again for repair. Cells are
taken onto rows only where no region lies, since the regions keep every
other cell out and legalization had pushed repeaters out of them by up
to 1,180 um. The scan-input rejoin step is gone, since the floorplan
check now follows every buffer on a scan net.

.. table:: Placement runs

   ====================================== ========== ========== ======== ============ ============
   Run                                    WNS (ns)   TNS (ns)   Failing  Largest move Utilization
   ====================================== ========== ========== ======== ============ ============
   02h, band for all cells (before)       -0.705     -3.935     14       589 um       52.9%
   03a, band with margins counted         -4.197     -344.899   214      1,473 um     63.2%
   03b, no cells taken into regions       -1.246     -45.006    106      1,180 um     63.4%
   03c, margins closed to the placer      +0.425     0.000      0        442 um       61.8%
   ====================================== ========== ========== ======== ============ ============

Utilization of run 03c by the project's script:

.. table:: Utilization, run 03c

   ======== =========== ============ ======== ============
   Part     Rows (um2)  Cells (um2)  Cells    Utilization
   ======== =========== ============ ======== ============
   band     576,709     416,842      23,909   72.3%
   margins  130,390     20,399       674      15.6%
   top      707,099     437,241      24,583   61.8%
   ======== =========== ============ ======== ============

Run 03c was placed three times from the same stitched layout, twice on 4
threads and once on 8, and the three DEF files are byte for byte the same
(sha256 b7a9513f...). Threads are pinned to 4 in the top's make file all
the same. The non-repeating runs of record 02 were not reproduced; the
partition's slow view was rewritten between those runs, so their inputs
were likely not the same.

The placer still leaves cells where there are no rows (311 after the timed
placement, farthest 243 um) and they are moved to the nearest free row
before repair. The 270 cells over partition 0 of run 02h are gone.
check_placement is clean.

4 Clock tree
============

Leaf clusters hold at most 8 sinks and the slew aim is 0.18 ns. Three
trees were built:

.. table:: Clock tree runs

   ========================================== ============== ======= ============ ============
   Run                                        clk latency    Levels  Setup (ns)   Hold (ns)
   ========================================== ============== ======= ============ ============
   a, partitions' pins in the tree, 0.15 ns   2.48 to 5.02   38-54   not read     -3.734
   b, pins off the tree, 0.6 ns skew          0.91 to 1.33   5-7     not read     -2.054
   c, b with the top's tree delayed           0.91 to 1.33   5-7     +0.101       -0.848
   ========================================== ============== ======= ============ ============

Run a balanced the band against the boundary registers 3.5 mm down the
margins and against the partitions' insertion delay (1.6 to 2.2 ns), and
came out 54 levels deep. axi_aclk's tree was 4 ns earlier, so every
crossing missed hold. Run b takes the partitions' clock pins off the tree
and drives them from one sg13g2_buf_16 beside the port over a TopMetal1
trunk, and lets the margins run up to 0.6 ns later than the band. The
partitions' registers then came about 1 ns after the top's. Run c puts 4
delay cells between the port and the top's tree, which brings the top's
registers' mean within 0.084 ns of the partitions' registers (pin arrival
plus the mean of the view's clock tree paths), and 3 delay cells ahead of
axi_aclk's tree bring it within 0.102 ns of clk.

Estimated arrivals of run c at the slow corner, against the registers'
mean of 2.402 ns:

.. table:: Clock pin arrivals, run c, slow corner, estimated wires

   ============================== ============ ===========
   Pin                            Arrival (ns) Lead (ns)
   ============================== ============ ===========
   u_channel0/clk                 0.47-0.52    1.907
   u_channel3/clk                 1.04-1.15    1.307
   coefficient SRAM 0 A_CLK       1.80-1.98    0.512
   coefficient SRAM 1 A_CLK       1.56-1.72    0.762
   working store A_CLK            1.47-1.63    0.852
   ============================== ============ ===========

The partition trunk is estimated with the clock wire values, not
TopMetal1's, so the spread of 0.6 ns between partitions 0 and 3 is mostly
the estimate. The SRAMs' leads were taken at the first tree net at least
0.35 ns ahead, and two of the three are outside the 0.3 to 0.5 ns window.

Spare cells: 32 clusters of 8 (256 cells, 1.0% of 24,590 instances), 24
in the band and one at each end of every partition in both margins.
Setup was repaired to +0.101 ns. Hold repair put in 1,203 buffers and
left 269 endpoints, worst -0.848 ns at the typical corner, most of them
at partition 3's input pins, where the trunk estimate is worst.

5 Global route
==============

Global routing held back 0.65 of Metal2, 0.5 of Metal3 and 0.15 above.
On the first routes setup read -0.371 ns and hold -0.829 ns. Repair on
the global routes reached -0.007 ns setup and +0.100 ns hold (512 buffers
and 1,637 hold buffers), but the route overflowed and the incremental
route stopped the stage:

::

   [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 216%
     near (2419.2, 2145.6) um. With 4857 tracks over 115% and 241 gcell edges short of free tracks
   [ERROR GRT-0232] Routing congestion too high.

The congestion report lists 6,310 crowded gcells, by place:

.. table:: Crowded gcells, first global route

   ============================= ======== ===========
   Place                         Gcells   Direction
   ============================= ======== ===========
   over partitions and channels  4,506    vertical
   west margin                   993      mostly vertical
   east margin                   709      mostly vertical
   band                          102
   ============================= ======== ===========

Most of it lies over the partitions, where the 324 partition nets, the
reset branch and the partition clock trunk may use TopMetal1 alone, and
in the 25 um margins, which carry the boundary registers, the repeaters
and now the hold buffers. Detailed routing was not started.

6 Misses and what was not checked
=================================

- No routed layout: global routing overflowed, so there are no antenna
  diodes, decap, detailed routes, fill, extraction, final DEF or GDS, and
  no routed picture. The picture of the clock tree stage is
  solano_iqc_cts.png.
- The SRAM clock leads are 0.512, 0.762 and 0.852 ns at the slow corner
  on estimated wires, against the 0.3 to 0.5 ns window.
- Clock pin slew at the typical corner was not measured; the tree
  builder reported 0.210 ns at the slow corner.
- The early sign-off run on the clock tree layout did not start: the
  sign-off command refused two lists of open items (tb/pending and
  signoff/pending).
- The GDS script was tried only on the placed DEF; it merged every cell
  (no empty cell) but its fill density was not measured.
- The FMA path met after placement (+0.425 ns worst overall) and was not
  traced at the later stages.
