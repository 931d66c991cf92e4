..
   ===========================================================================
   release_1_2.rst : release 1.2 of Solano-IQC
   ===========================================================================

=======================
Release 1.2, signed off
=======================

1 What is released
==================

Release 1.2 is the design at commit a681f0f with the layouts built from it
by the clean ``make signoff`` of run make_signoff_04: the partition and
the top as in run outline_02 (the final DEFs of both levels are identical
to those runs'), the filled, merged top GDS, and the hand-off views that
``make handoff`` wrote from them. The RTL is that of releases 1.0 and 1.1.
Against release 1.1 it changes:

- the partition's outline, 2,364.48 x 619.92 um (3.81:1, same area), and
  with it the top's, 2,483.04 x 2,978.64 um (1:1.200 against 1:1.146);
- the SRAM clock leads, set in the ECO stage of both levels on the
  extracted layout and held 25 ps inside their 0.3 to 0.5 ns window
  (0.355 to 0.422 ns against 0.331 to 0.495 ns);
- power and IR drop at the peak workload: the partition's ``peak`` run
  (55.49 mW against 38.8 mW), and the top's ``workload`` run over the
  window in which all four channels stream and the solver fits
  (262.3 mW against 195.1 mW);
- directed tests on preloaded bank sums, through a testbench model of the
  bank SRAM, which catch partition mutants 15 and 23 and top mutant 100;
- the top's testbench, which gives the first reset of each run twice.

2 Release runs
==============

``signoff run --release`` ran once on each level from the same clone and
build folder as run make_signoff_04, each in a folder of its own
(``--out``): the partition on 3 cores and the top on 4, both beside the
top's whole sign-off run. The release bars count only the design's own
testbench for coverage and mutants, treat an open item as a failure, and
compare the figures with runs/signoff.csv.

.. code-block:: text

   iqc_channel, --release -j 3:
   PASS  drc          3 of 3 items passed, 2015 s
   PASS  ir           2 of 2 items passed, 2115 s
   PASS  gatesim      24 of 24 items passed, 2163 s
   PASS  mutants      2 of 2 items passed, 2351 s
         survivors (all): 5, 24; control: 20 of 20 caught
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS iqc_channel: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

.. code-block:: text

   solano_iqc, --release -j 4:
   PASS  bench        16 of 16 items passed, 4754 s
   PASS  gatesim      24 of 24 items passed, 4898 s
   PASS  ir           2 of 2 items passed, 4955 s
   PASS  mutants      2 of 2 items passed, 6056 s
         survivors (all): 9, 12, 15, 29; control: 92, 95, 97, 101, 109
   PASS  drc          3 of 3 items passed, 5710 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS solano_iqc: 31 passed; not applicable: frozen, rebuilt, faults

Every check passed at both levels under the release bars, and the
figures of both levels equal the record, so release 1.2 is made: commit
a681f0f names it, with the layouts of run make_signoff_04.

3 Notes
=======

Both release runs shared the machine with the top's whole sign-off run.
The partition's release is judged by its own testbench alone. The top's
own IR drop, 0.747% and 0.745% against its 0.8% share, is the thinnest
margin of the release.
