..
   ===========================================================================
   solano_iqc_place_standin.rst : first placements of the top
   ===========================================================================

==========================================
Top placement on a stand-in partition view
==========================================

1 Design and inputs
===================

The top was placed at full size from the synthesized netlist (21,548 cells,
3,875 flops, three SRAMs) with the four partitions as macros. The
partition's abstract did not exist yet, so a stand-in LEF and slow Liberty
view were written from the partition's ports: 2,380.32 x 597.24 um, the
planned pin windows on the north, west and east edges, TopMetal1 supply
straps 4 um wide at a 90 um pitch, clock-to-output 1.0 ns on the sample
outputs and 1.5 ns on the north outputs, setup 0.6 and 1.5 ns. Every slack
that involves a partition pin therefore rests on that stand-in and is an
estimate. The stages ran from the scripts directly, since the make target
waits for the partition's abstract.

2 Floorplan
===========

The outline came out at 2,440.80 x 2,891.70 um (1:1.18). The partitions sit
30.24 um from the west edge at a pitch of 638.82 um, partition 3 at
30.24 um from the south edge. The band starts at 2,585.52 um and is
306.18 um deep, sized for 64% of the row area with the scan flops and a 10%
allowance for repair. The two coefficient SRAMs (at x = 456.96 and 913.92 um)
and the working store (x = 1,485.60 um) lie along the band's south edge in
orientation MX, pins facing north, clear of the partition's north bus pins.

3 Runs
======

The first run let the timing-driven placer repair the netlist as it placed.
It strung 40 and more buffers in series on the synchronized core reset,
which reaches every flop and the four partitions:

::

   Startpoint: u_reset_core.stage2$_DFF_P_
   Endpoint: u_solver.snap_gain[15]$_DFFE_PP0P_  (recovery check)
     ... rebuffer3062/X (sg13g2_buf_1)   slew 1.428   delay 1.071
                                    -3.502   slack (VIOLATED)

The placer was then limited to weighting nets by timing, and the netlist
was repaired on the placed design, which built trees for the reset and the
scan enable. Buffering every 500 um of wire was tried next and made things
worse: fanout trees and long-wire buffers fall at points over a partition,
where there are no rows, and legalization moved them by up to 1,345 um.
The last configuration times the repair before legalization and keeps the
default wire handling.

The runs are compared below; the names are those of the run table.

.. table:: Top placement runs

   ============================== ========== ========== ========== ================
   Configuration                  WNS (ns)   TNS (ns)   Failing    Largest move (um)
   ============================== ========== ========== ========== ================
   01a placer repairs             -3.502     -207.3     150        not read
   01b repair after placement     -2.153     -32.5      70         not read
   01c plus 500 um wire limit     -4.481     -210.4     359        1,350
   01d repair, then legalize      -1.973     -35.1      141        528
   01d rerun, grid pins at edges  -4.009     -62.0      165        1,345
   ============================== ========== ========== ========== ================

The last two rows differ only in the grid's edge pins, so the placement is
not yet stable: the worst paths are the ones whose buffers legalization
moves far.

4 Paths of the final run
========================

Worst setup slack by kind of path, at the slow corner with 5% OCV and
0.2 ns uncertainty, ideal clocks, placement parasitics:

.. table:: Worst path of each kind

   ====================================== ========== ==========================================
   Kind                                   Slack (ns) Worst path
   ====================================== ========== ==========================================
   from partitions (stand-in view)        -1.973     u_channel0/sts_ready to u_solver.snap_gain[11]
   reset recovery                         -0.704     u_reset_core.stage2 to u_boundary.bb_i[25]
   SRAM read                              -0.265     coefficient SRAM 1 A_DOUT[28] to read_register
   SRAM address and data                  +0.108     u_solver.u_engine.phase[0] to the working store
   FMA                                    +0.078     operand_b[24] to u_fma.s1_partial_high[31]
   to partitions (stand-in view)          +0.675     core reset to u_channel3/rst_n
   ====================================== ========== ==========================================

The SRAM read path spends 5.444 ns from A_CLK to A_DOUT and 0.483 ns of
setup, so it fails with an ideal clock whatever the placement. The plan
takes the SRAM clock 0.3 to 0.5 ns early from the tree; the top's
constraints give the macros no such latency before the tree, as the
partition's constraints do. The path from a partition's status outputs runs
through an AND of all four channels' sts_ready, 1.9 mm from partition 3, and
ends in single-drive gates on 0.12 pF.

5 Utilization
=============

Measured by the project's own script over row area on the placed design:

.. table:: Utilization

   ======== =========== ============ ======== ============
   Part     Rows (um2)  Cells (um2)  Cells    Utilization
   ======== =========== ============ ======== ============
   band     554,263     406,152      23,524   73.3%
   margins  128,880     21,971       667      17.0%
   top      683,143     428,122      24,191   62.7%
   ======== =========== ============ ======== ============

6 Misses and what was not checked
=================================

- Scan: 3,764 flops are on clk and 111 on axi_aclk. With one clock domain a
  chain and four top chains, the clk chains hold 1,255, 1,255 and 1,254
  flops, over the limit of 1,000. These runs raised the stitcher's limit to
  1,300; by default the stage stops. Five top chains are needed.
- In func mode the SDC gives scan_out the sample budget of 2.6 ns, and a
  chain's last flop lies up to 2.5 mm from its pin.
- Hold, congestion (no global route yet) and the grid's TM2.bR spacing were
  not checked in these runs. The pictures were read, the congestion map was
  not.
- Every partition path rests on the stand-in view.
