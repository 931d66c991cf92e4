..
   ===========================================================================
   release_1_1.rst : release 1.1 of Solano-IQC
   ===========================================================================

==================================
Release 1.1, signed off
==================================

1 What is released
==================

Release 1.1 is the design at commit d23a2a1 with the layouts built from it
by the clean ``make signoff`` of run make_signoff_02: the partition as in
run iqc_channel_route_03 and the top as in run solano_iqc_route_06e (the
final DEFs of both levels are identical to those runs'), the filled,
merged top GDS, and the hand-off views that ``make handoff`` wrote from
them. The RTL is that of release 1.0. Against release 1.0 it changes:

- the partition's design testbench, now at the partition's own ports;
- the chip testbench, which compares every checked fit exactly with a
  bit-true model of the solver's FP32 sequence and costs less per cycle;
- the top's floorplan, with channels of 37.80 um between partitions
  against the 40 um limit (41.58 um in release 1.0);
- the top's core reset into the partitions, now one buffer from the
  synchronizer (setup slack +2.7 ns against +0.067 ns);
- ``scan_en``, timed in shift mode with the tester's window;
- the top's flow, which times the ECO with sign-off's parasitic spread and
  the kit's via resistance.

2 Release runs
==============

``signoff run --release`` ran once on each level from the same clone and
build folder as run make_signoff_02, each in a folder of its own
(``--out``): the partition on 4 cores beside the top's whole sign-off
run, and the top on 10 cores beside the top's DRC and the project's
checks. The release bars count only the design's own testbench for
coverage and mutants, treat an open item as a failure, leave out the
kit's extra DRC rules for designs of over 10,000 cells, and compare the
figures with runs/signoff.csv.

.. code-block:: text

   iqc_channel, --release -j 4:
   PASS  drc          3 of 3 items passed, 1106 s
   PASS  coverage     3 of 3 items passed, 1547 s
   PASS  gatesim      24 of 24 items passed, 1617 s
   PASS  mutants      2 of 2 items passed, 1818 s
         all: 26 of 30 caught; control: 20 of 20 caught
         survivors (all): 5, 15, 23, 24
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS iqc_channel: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

.. code-block:: text

   solano_iqc, --release -j 10:
   PASS  bench        16 of 16 items passed, 1179 s
         note: the runs took 48 s in all; over 40 s makes gatesim and
         mutants slow
   PASS  coverage     3 of 3 items passed, 2095 s
   PASS  gatesim      24 of 24 items passed, 2262 s
   PASS  ir           2 of 2 items passed, 2287 s
   PASS  mutants      2 of 2 items passed, 3357 s
         all: 26 of 30 caught (1 proved equivalent, 2 set aside);
         control: 14 of 20 caught
         survivors (all): 9, 12, 15, 29
   PASS  drc          3 of 3 items passed, 4205 s
         note: the kit's extra rules were not run: this is a release of
         over 10,000 cells
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS solano_iqc: 31 passed; not applicable: frozen, rebuilt,
   faults

Every check passed at both levels under the release bars, and the
figures of both levels equal the record.

3 Notes
=======

The partition's release is judged by its own testbench alone, which
catches 26 of 30 mutants over all modules and 20 of 20 in control logic,
with 99.1% of lines and 97.2% of branches, in 4.3 s of runs. At the top
the exact FP32 check catches mutant 10, which release 1.0 missed.

The top's bench took 48 s in this run, on a machine that was also running
the top's DRC and other checks, against 38.9 s in the whole run and 39.3 s
on a lightly loaded machine. The sign-off command gives it as a note, not
a failure, but the bench is not under 40 s with margin: its time follows
the load, and most of it is the design's own evaluation (verification
document, section 7). The partition's bench stays at about 4 s.

Tags do not travel with the repository, so commit d23a2a1 names the
release.
