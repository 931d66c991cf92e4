..
   ===========================================================================
   solano_iqc_place_02.rst : top placements on the partition abstract
   ===========================================================================

=========================================
Top placement on the partition's abstract
=========================================

1 Design and inputs
===================

The top was placed at full size on the partition's abstract (2,423.52 x
604.80 um, TopMetal1 supply straps as pins, TopMetal1 obstructed only
under them) from a netlist of 21,806 cells and 4,031 flops, with every
partition status output registered at the top and five top scan chains.
Runs 02a to 02e used the netlist before the local resets got their
test-mode bypass, runs 02f on the netlist with it. Placement ran on 4
threads.

2 Floorplan
===========

The outline is 2,484.00 x 2,978.64 um with the partitions at a pitch of
646.38 um. The band is 362.88 um deep, sized for every cell at 64% of its
own rows, because the margins hold little and the regions below keep other
cells out of their rows. The floorplan adds these regions, each found by
query on the netlist:

.. table:: Regions of the floorplan

   ============================== ======== ===========================================
   Region                         Flops    Place
   ============================== ======== ===========================================
   partition buses, west end      93       band, 1 to 241 um, over the west margin
   partition buses, east end      138      band, 2,322 to 2,483 um, over the east margin
   SRAM read registers            128      strips along each SRAM's pin edge
   core reset synchronizer        2        under the rst_n port, with its bypass
   boundary registers             252      margins, 80 um either side of the sample pins
   local reset registers          8        with the boundary registers they reset
   ============================== ======== ===========================================

The bus-end regions hold the coefficient loaders' and core registers'
outputs to the west pins, and the solver's snapshot requests and the
status capture registers at the east pins.

3 Causes and fixes
==================

The first run on the abstract failed by 1.751 ns on cfg_clear into
partition 3. Repair had put the net's buffers over the partitions, and
legalization moved them up to 1,964 um:

::

   load_slew31941/X (sg13g2_buf_4)   0.617 pF   slew 3.288   delay 1.695
   u_channel3/cfg_clear                                  -1.751   slack (VIOLATED)

Three changes removed that class of path. Every cell that the placer or
repair leaves off the rows is moved to the nearest row before the next
repair, so repair sees the wire it will get. The nets on the partitions'
bus pins (318 of them) are routed on TopMetal1 over the partitions,
between their straps, so they need no repeaters on the way. The reset to
the partitions and to the margins' local reset registers leaves the
synchronizer on branches of its own, so the band's reset tree is no longer
strung out along the margins (02d met with +0.244 ns, with the synchronizer
where the placer had left it, beside partition 3).

The synchronizer then got a region under its port, and the SRAM read
registers a strip at the pin edge, which took the store's read path from
-0.688 ns to met. The boundary regions had covered the whole height of
each partition, and repeaters on the margins were pushed out to the
channels: they now cover 80 um either side of the sample pins.

The RTL change that gives each local reset a test-mode bypass added paths
from rst_n, under its 3.0 ns bound, to eight multiplexers in the margins
up to 3.4 mm from the port. These paths lead the last runs:

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: _19586_/A1 (internal path endpoint)
     ... load_slew54904/X (sg13g2_buf_4)                   2.848
     _19586_/A1 (sg13g2_mux2_1)                            3.705
                            3.000    3.000   max_delay
                                    -0.705   slack (VIOLATED)

Repair chained small buffers along the west margin for it. The path ends
at A1, which test_mode = 0 disables in func mode.

Repair had also put some scan inputs behind a buffer of their own beside
another buffer of the same Q, and the floorplan check's chain trace took
the wrong one. Where a net on the way has two buffers or more, the scan
input is put back on it.

4 Runs
======

The runs are compared below; the names are those of the run table.

.. table:: Top placement runs on the abstract

   ================================= ========== ========== ======== ==============
   Run                               WNS (ns)   TNS (ns)   Failing  Largest move
   ================================= ========== ========== ======== ==============
   01d stand-in view (before)        -1.973     -35.054    141      528 um
   02a bus registers at band ends    -1.751     -2.508     3        1,964 um
   02b cells moved onto rows         -1.530     -7.000     49       979 um
   02c partition nets on TopMetal1   -0.216     -0.216     1        1,675 um
   02d reset branches                +0.244     0.000      0        1,675 um
   02e SRAM read strips, reset       -0.505     not read   2        587 um
   02f new netlist, short regions    -0.571     -2.647     10       1,252 um
   02g reset port branches           -0.705     -3.468     14       589 um
   02h scan inputs rejoined (final)  -0.705     -3.935     14       589 um
   ================================= ========== ========== ======== ==============

Run 02f repeated with the same inputs gave -4.753 ns: the timed placement
on several threads does not repeat, so a single run decides little. The
largest move is legalization's.

5 Final run
===========

Worst setup slack by kind of path, slow corner, 5% OCV, 0.2 ns
uncertainty, ideal clocks, placement parasitics:

.. table:: Worst path of each kind, run 02h

   ====================================== ========== ==========================================
   Kind                                   Slack (ns) Worst path
   ====================================== ========== ==========================================
   reset port bound                       -0.705     rst_n to the partition 3 input bypass
   solver control                         -0.542     u_solver.gain[3] to itself
   FMA                                    -0.410     operand_b[25] to s1_partial_high[31]
   SRAM read                              met        u_solver.u_store to store_word
   ====================================== ========== ==========================================

Utilization, measured by the project's own script over row area:

.. table:: Utilization, run 02h

   ======== =========== ============ ======== ============
   Part     Rows (um2)  Cells (um2)  Cells    Utilization
   ======== =========== ============ ======== ============
   band     708,061     412,961      23,709   58.3%
   margins  130,390     30,627       1,322    23.5%
   top      838,451     443,588      25,031   52.9%
   ======== =========== ============ ======== ============

The floorplan check passes on utilization, pin sides, macro orientation,
keep-outs, scan flops and routing layers, and fails on scan chains only
because it expects four top chains, where the design has five (four on
clk of 980 flops, one on axi_aclk of 111). The early sign-off run on the
placed DEF ended SIGNOFF PARTIAL with lock, sdc, constrained and
exceptions passed and no failing item.

The grid's TopMetal2 lines wider than 5 um are at least 6.00 um apart where
they run side by side (60 lines). The spacing script failed, as it should,
on a copy of the grid's DEF with one edge strap moved to 3 um from its
neighbour:

::

   FAIL  3.00 um apart over 2441 um: (0.00 2719.00 2440.80 2729.00) and (0.00 2732.00 2440.80 2742.00)
   TopMetal2: 58 lines, 58 wider than 5 um, closest side by side 3.00 um, 1 under 5 um

The supply taps, on TopMetal2 10 x 10 um, are listed below.

.. table:: Supply taps

   ======== ===== =========== ===========
   Tap      Net   x (um)      y (um)
   ======== ===== =========== ===========
   vdd_n0   VDD   414.00      2,968.64
   vdd_n1   VDD   1,242.00    2,968.64
   vdd_n2   VDD   2,070.00    2,968.64
   vdd_s0   VDD   828.00      26.00
   vdd_s1   VDD   1,656.00    26.00
   vss_n0   VSS   828.00      2,952.64
   vss_n1   VSS   1,656.00    2,952.64
   vss_s0   VSS   414.00      10.00
   vss_s1   VSS   1,242.00    10.00
   vss_s2   VSS   2,070.00    10.00
   ======== ===== =========== ===========

6 Misses and what was not checked
=================================

- Worst setup slack is -0.705 ns, short of the -0.32 ns aimed for. The
  reset port's paths to the margins' bypasses lead, then solver control
  and the FMA, which met in 02d before the netlist changed.
- Putting scan inputs back on their Q nets left slew faults (up to 3.45 ns
  against 2.51 ns at output_rst_n[3]/SCD) and 0.48 pF on u_solver.gain[3].
- The floorplan check fails on the count of top scan chains (4 expected).
- Repeaters placed on the margins still pile up at the channels' ends,
  and the placer still leaves up to 270 cells over partition 0.
- The clock tree, hold, global routing and congestion were not run. The
  picture was read, the congestion map was not. The TopMetal1 routing of
  the partition nets is a request to the router, not yet a route.
- From run 02f on, the partition's slow view is one written from its
  routed layout while the partition's abstract script was being changed,
  so the partition's arcs in these runs are provisional.
