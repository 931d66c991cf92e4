..
   ===========================================================================
   verify_01.rst : first netlist checks of both levels
   ===========================================================================

========================================
Netlist checks: equivalence, scan, reset
========================================

1 Runs
======

Three checks were run on both levels against the RTL of commit 6f6e104.
The equivalence proof compares the latest layout netlist of a level with
the RTL. The scan shift simulation flushes patterns through every chain of
that netlist. The reset check simulates the RTL and the synthesized netlist
and asks that every control output be 0 or 1 from a fixed cycle of reset
on. Each make target exits non-zero on a miss, and the table below gives
the results of the last runs.

.. table:: Results

   ========================== =========== ======== ==============================================
   Target                     Result      Time (s) Netlist
   ========================== =========== ======== ==============================================
   equivalence-iqc_channel    pass        23       build/iqc_channel/final.v (routed)
   equivalence-solano_iqc     pass        18       build/solano_iqc/3_place.odb, written out
   scan-shift-iqc_channel     pass        1.7      build/iqc_channel/final.v (routed)
   scan-shift-solano_iqc      FAIL        4.3      top 3_place.odb with partition final.v
   xcheck-iqc_channel         pass        1.7      RTL and build/synth/iqc_channel
   xcheck-solano_iqc          pass        4.1      RTL and build/synth/solano_iqc
   ========================== =========== ======== ==============================================

The targets take the latest layout stage of a level, the final netlist
before the routed one and the routed one before the placed one. The
partition's routed and filled netlist (final.v) appeared during these
checks. Both partition checks passed on the placed netlist (6_placed.v)
first and on final.v after, and the top's scan check failed the same way
with either. The top has no routed stage yet, and its layout flow writes
checkpoints only, so its netlist was written from the placed checkpoint
into build/verify/netlists. The top's layout
was rerun several times during these checks. The top results above come
from one consistent copy (3_place.odb of 07:31:51 with the chain report of
07:31:26), kept in build/verify/snapshot and passed to the targets with
``TOP_LAYOUT_NETLIST`` and ``TOP_CHAIN_REPORT``. The scan target refuses a
chain report that is newer than the layout it describes, and it did so
twice while the layout was being rerun. A later run on the defaults, with
the top's layout of 07:36:22, gave the same results.

2 Equivalence
=============

Synthesis is run again with its inner stages kept as hints for the proof.
Its netlist was identical to the flow's netlist in build/synth at both
levels. The scan outputs are taken off the reference and off a copy of the
netlist, and ``scan_en`` and ``test_mode`` are held at 0. At the top the
partition is a black box compared at its pins, as are the three SRAM
macros. The top has two clocks (``clk``, ``axi_aclk``), so the checker's
rule against new pulses on clocks and resets is off, and glitches and
clock crossings are not checked by this proof.

Both levels passed. The partition had 4 boxes (its banks) and the top 7
(four partitions and three SRAMs). Registers are matched freely in the
proof, and the reference may power up in any state, so the proof says
nothing of power-up values. The reset check covers those.

3 Scan shift
============

Each chain is cleared with zeros, then given a walking one at a cycle
offset equal to its own index, then 0011 repeated, in test mode with
scan enable high and a 40 ns clock. Each phase is longer than the longest
chain plus the chain count. A chain passes when the walking one arrives
after exactly the number of flops that the flow's chain report gives and
every later bit equals the bit shifted in that many cycles before. The
offset makes two crossed chains show the wrong length.

At the top the four partitions run as their own layout netlist (6_placed.v,
later final.v) linked into the top's netlist, so chains 0 to 31 run
through real partition flops. SRAMs run from the kit's models.

The partition's 8 chains of 803 flops passed. At the top, chains 0 to 31,
32 (111 flops) and 34 (980 flops) passed. Chains 33, 35 and 36 failed:

.. code-block:: text

   scan: chain 33 FAIL  walking one never seen, expected after 980 flops, scan_out unknown in 0 of 2162 cycles
   scan: chain 35 FAIL  walking one never seen, expected after 980 flops, scan_out unknown in 0 of 2162 cycles
   scan: chain 36 FAIL  walking one never seen, expected after 980 flops, scan_out unknown in 0 of 2162 cycles
   scan: 3 of 37 chains failed

This is a finding in the design, not in the check. The registers
``input_rst_n[3:0]`` and ``output_rst_n[3:0]`` of the boundary registers
(iqc_boundary_regs) are local copies of the reset, and they drive the
asynchronous clears of the boundary's sample registers with no test-mode
bypass. They are scan flops themselves, so the data shifted through them
clears other flops of the same chains during shift. A trace of the
netlist gives the count of flops in each top chain whose clear comes from
one of these registers. A probe of the same simulation at 100 us, with
``rst_n`` high, found the clear low on exactly these flops, among them
flops 845 to 847 of chain 33 (``u_boundary.g_channel[0].input_i[0]``,
``input_i[5]``, ``changed``).

.. table:: Top chains and the boundary's local resets

   ===== ====== ================================================= ======
   Chain Flops  Flops cleared by a local reset                    Result
   ===== ====== ================================================= ======
   32    111    none                                              pass
   33    980    22 (input_rst_n[0])                               FAIL
   34    980    none                                              pass
   35    980    201 (input_rst_n[3:0], output_rst_n[3:1])         FAIL
   36    980    29 (output_rst_n[0])                              FAIL
   ===== ====== ================================================= ======

The clears of these registers must come from ``rst_n`` while
``test_mode`` is high, as the reset synchronizers already do. The check is
kept as it is and fails until the RTL is changed.

4 Reset check
=============

All inputs are known from time 0. Reset (``rst_n`` and ``axi_aresetn``)
is held low for 16 cycles, and the control outputs are checked at every
falling clock edge from the 4th cycle after reset is asserted to the end
of 3,000 cycles of traffic. The partition receives samples on three
cycles of four, a coefficient set with a commit and one snapshot request.
The top receives samples on all four channels, and the host reads ID,
STATUS, a coefficient word and IRQ_STATUS and writes IRQ_ENABLE, CONTROL
and COMMIT. Both levels passed on the RTL and the synthesized netlist.

The synthesized top needs 2 cycles of reset before its outputs are known,
because the reset synchronizers carry no asynchronous clear. The netlist
failed at 0 cycles at both levels and at 1 cycle at the top. The RTL passed
from cycle 0 because its reset branches take an unknown reset as inactive,
which is why the netlist is run too.

Note that ``sts_set_done``, ``sts_drop``, ``s_axi_bresp``,
``s_axi_rresp`` and ``irq`` stayed at 0 for the whole run. They were
checked as known but were never driven to 1, so an unknown on the paths
that set them is not seen by this run.

5 Bad inputs
============

Each check was run once on an input made wrong on purpose, and each
failed. The bad files were made in build/verify/bad and were never
committed. The commands are listed below.

.. code-block:: text

   sed '0,/ sg13g2_xnor2_1 \([^ ]*\) (.Y(/s// sg13g2_xor2_1 \1 (.X(/' \
       build/iqc_channel/6_placed.v > build/verify/bad/iqc_channel_xor.v
   make equivalence-iqc_channel CHANNEL_LAYOUT_NETLIST=build/verify/bad/iqc_channel_xor.v

   sed 's/\.SCD(scan_in\[3\])/.SCD(scan_in[4])/' \
       build/iqc_channel/6_placed.v > build/verify/bad/iqc_channel_crossed.v
   touch -r build/iqc_channel/6_placed.v build/verify/bad/iqc_channel_crossed.v
   make scan-shift-iqc_channel CHANNEL_LAYOUT_NETLIST=build/verify/bad/iqc_channel_crossed.v

   make xcheck-iqc_channel XCHECK_RESET_CYCLES=0
   make xcheck-solano_iqc XCHECK_RESET_CYCLES=0
   make xcheck-solano_iqc XCHECK_FROM=1

The outcome of each is given in the table below.

.. table:: Bad inputs

   ============================ ================================ ==============================================
   Target                       Bad input                        Seen
   ============================ ================================ ==============================================
   equivalence-iqc_channel      one XNOR2 made an XOR2           not equivalent, first difference at out_q[4]
   scan-shift-iqc_channel       chain 3 starts from scan_in[4]   chain 3 length 804 against 803, 72 data errors
   xcheck-iqc_channel           reset never asserted (RTL)       sts_ready, sts_set_done, sts_drop unknown
   xcheck-solano_iqc            reset never asserted (RTL)       10 of 12 control outputs unknown
   xcheck-solano_iqc            checked from cycle 1 (netlist)   10 of 12 control outputs unknown
   ============================ ================================ ==============================================

A first attempt at the bad equivalence input kept the XNOR's output pin
name, and the checker refused the netlist before comparing, which also
fails the target. The swap of cell and pin above was then used.

6 Not checked
=============

The equivalence proof holds with scan off. Test mode and the scan path are
covered only by the scan shift simulation, which checks shift and not
capture. Timing is not part of any of these checks, since the simulations
run without delays. The chain lengths are compared with the flow's own
chain reports, so a report that is wrong in the same way as the stitch
would not be caught by length, although the data check would still
catch a broken or crossed chain.
