..
   ===========================================================================
   synth_counts.rst : cell counts of the first synthesis
   ===========================================================================

=======================
First synthesis: counts
=======================

1 Counts
========

The partition was synthesized alone at LANES = 16, and the top level with
the partition as a black box, both at the slow corner against the
functional constraints (``make synth-iqc_channel synth-solano_iqc``, RTL of
commit 3fd12e1). The whole design is counted from both netlists, with the
partition four times, and the top's own cells are the whole less four
partitions. Registers are kept as written, which adds about 5% against a
synthesis that may merge them.

The counts per level are listed below. Buffers are the buffer and inverter
cells; the count without them is the logic that layout will keep.

.. table:: Synthesized cells

   ============== ======== ============== ========= ======= ====== ======================
   Level          Cells    Without        Buffers   Flops   SRAMs  Cell area (um2)
                           buffers
   ============== ======== ============== ========= ======= ====== ======================
   iqc_channel    31,318   28,637         2,681     6,424   4      558,200
   solano_iqc     21,654   17,060         4,594     3,899   3      350,700
   all            146,926  131,608        15,318    29,595  19     2,583,500
   ============== ======== ============== ========= ======= ====== ======================

Cell area leaves out the SRAMs. The top-level count comes from a working
tree that also held two uncommitted edits of the solver, which change it by
a few cells.

2 Against the plan
==================

The plan expects about 138,000 cells in all, 29,000 per partition and
22,000 at the top. The whole design is 6.5% over that, all of it in the
partitions (8% over each), and the top is on its estimate. Both levels lie
well under the ceilings of the specification (58,000 for the partition and
44,000 for the top), so LANES = 16 fits. By the plan's estimate of 1,000
cells a lane, LANES = 32 would add about 16,000 cells to each partition,
still under its ceiling. That figure was not synthesized.

The partition has 6,424 flops, so 8 scan chains hold 803 flops each, 20%
under the limit of 1,000.

3 Not checked
=============

Synthesis reports slack by ideal clocks and fan-out wires only. The
partition's estimate of the layout meets 6.4 ns with 0.02 ns to spare, and
its plain timing shows -4.9 ns on 28 nets of high fan-out that are left to
layout. The placed slack is in the placement record.
