..
   ===========================================================================
   release_1_0.rst : release 1.0 of Solano-IQC, not signed off
   ===========================================================================

==============================
Release 1.0, not signed off
==============================

1 What is released
==================

Release 1.0 is the design at commit 74830de with the layouts built from it
by the clean ``make signoff`` of run make_signoff_01: the partition as in
run iqc_channel_route_03 and the top as in run solano_iqc_route_05f (the
final DEFs of both levels are identical to those runs'), the filled,
merged top GDS, and the hand-off views that ``make handoff`` wrote from
them. The release is **not signed off**. One class stays open after
several different attempts: the mutant check, listed in signoff/pending
for the top, with the reasons given in the verification document.

2 Release runs
==============

``signoff run --release`` ran once on each level from the same clone and
build folder as run make_signoff_01, after its recorded runs, each in a
folder of its own (``--out``), on 5 cores for the partition and 6 for the
top. The release bars count only the design's own testbench for coverage
and mutants, treat an open item as a failure, and compare the figures with
runs/signoff.csv.

.. code-block:: text

   iqc_channel, --release -j 5 (4,824 s to the mutant check):
   FAIL  mutants      1 of 2 items passed, 4824 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
         survivors (all): 5, 15, 21, 23, 24; (control): 93
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL iqc_channel (not signed off): 29 passed; failed: mutants;
   not applicable: frozen, rebuilt, levels, faults

   solano_iqc, --release -j 6:
   PASS  drc          3 of 3 items passed, 4193 s
   FAIL  mutants      1 of 2 items passed, 4308 s
         fail all: 83.333 % (at least 85), 25 of 30 caught
         (1 others proved equivalent, 2 set aside)
         survivors (all): 9, 10, 12, 15, 29
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL solano_iqc (not signed off): 30 passed; failed: mutants;
   not applicable: frozen, rebuilt, faults

Every other check passed at both levels under the release bars, coverage
by the design's own testbench among them, and the figures of both levels
equal the record (``record``).

3 The open class
================

At the top, the mutant check catches 25 of 30 mutants over all modules
against 26, in the whole runs and at the release alike. Four tests were
added for the survivors (a readiness probe after reset, host reads checked
against a model, an idle-output check and a core reset during a
conversion); they caught mutants 96 and 103 but none of those
that remain. Mutants 9, 12 and 29 (and 101 in control logic) remove a
register's reset, and the register reloads from inputs that the reset
clears at the first edge of a reset that the specification requires to
last 8 clk cycles (section 6.3); mutant 15 needs a leading-zero count of
a saturated 48-bit sum, and mutant 10 moves a coefficient by one unit
within the testbench's tolerance of 8.

In the partition, its own testbench catches mutant 21 (a shadow
coefficient loaded without its valid), which the top never shows at the
partition's coefficient port, since the top's loader changes the index and
data only with the valid. The partition's whole run therefore passes with
26 of 30, and its release, where the design's testbench (the top's) counts
alone, fails with 25. A row in signoff/pending cannot carry this, because
the partition's whole run passes the same check and a row under which
nothing fails must be removed.
