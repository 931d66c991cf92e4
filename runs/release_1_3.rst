..
   ===========================================================================
   release_1_3.rst : release 1.3 of Solano-IQC
   ===========================================================================

=======================
Release 1.3, signed off
=======================

1 What is released
==================

Release 1.3 is the design at commit 16cc0ed with the layouts built from it
by the clean ``make signoff`` of run make_signoff_05: the partition of
release 1.2, unchanged, and revision 2 of the top, which is release 1.2's
routed top with 17 of its spare cells wired in on Metal2 to Metal5 (run
record metal_eco_01). Against release 1.2 it changes:

- ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 12, set by a refused staging write
  and cleared by writing 1 with byte 1 of the strobe, and the ID, which
  reads 0x5149_4302 (interface, revision 2);
- the masks Via1 to Via4 and Metal2 to Metal5 with their fill, and Metal1
  at the new Via1 landings only; no cell is added, removed, moved or
  resized, and TopMetal1 and TopMetal2 with their vias are as released;
- the top's netlist, SPEF, GDS and Liberty views; its LEF is identical
  (integration notes, section 12).

Release 1.2's RTL, testbench and scripts are unchanged in the tree. The
revision's RTL, model and testbench are the patches in eco/.

2 Release runs
==============

``signoff run --release`` ran once on the partition and once on revision
2, from the same clone and build folder as run make_signoff_05, each in a
folder of its own (``--out``), on 4 cores each, beside the whole sign-off
runs. The release bars count only the design's own testbench for coverage
and mutants, treat an open item as a failure, and compare the figures
with runs/signoff.csv.

.. code-block:: text

   iqc_channel, --release -j 4:
   PASS  lvs          10 of 10 items passed, 1319 s
   PASS  bench        15 of 15 items passed, 1786 s
   PASS  drc          3 of 3 items passed, 1922 s
   PASS  mutants      2 of 2 items passed, 2169 s
         survivors (all): 5, 24
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS iqc_channel: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

.. code-block:: text

   solano_iqc_eco, --release -j 4:
   PASS  frozen       11 of 11 items passed, 480 s
   PASS  lvs          12 of 12 items passed, 5623 s
   PASS  bench        16 of 16 items passed, 5649 s
   PASS  gatesim      24 of 24 items passed, 5856 s
   PASS  ir           2 of 2 items passed, 5869 s
   PASS  mutants      2 of 2 items passed, 7040 s
         survivors (all): 9, 12, 15, 29; control: 92, 95, 97, 101, 109
   PASS  drc          3 of 3 items passed, 7343 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS solano_iqc_eco: 32 passed; not applicable: rebuilt, faults

Every check passed on both under the release bars, the revision's frozen
check and its four goals among them, and the figures of both equal the
record, so release 1.3 is made: commit 16cc0ed names it, with the layouts
of run make_signoff_05.

3 Notes
=======

The partition's release run started while its whole run was still
going, and compared its figures with the rows of release 1.2, which the
unchanged partition repeats. The revision's release run compared its
figures with the rows that the revision's whole run had written. The
top's own IR drop (0.747% and 0.745% against its 0.8% share) and the new
hold path into ``IRQ_ENABLE[12]`` (+0.091 ns at sign-off, +0.018 ns flat)
are the thinnest margins of the release.
