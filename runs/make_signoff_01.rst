..
   ===========================================================================
   make_signoff_01.rst : one make signoff from a clean checkout
   ===========================================================================

=====================================
make signoff from a clean checkout
=====================================

1 Run
=====

``make signoff`` ran once, in one piece, in a fresh clone of commit 74830de
with an empty build folder, with ``SIGNOFF_JOBS=10`` (the sign-off runs'
core count). It built both levels from the committed files, ran the
sign-off command on the partition and then on the top, both with
``--record``, the project's checks of both levels, and ``make handoff``.
It took 2 h 33 min (08:44 end), of which 185 s for the partition's layout,
682 s for the top's, 3,772 s for the partition's sign-off and 3,948 s for
the top's. The partition's release run started beside the top's sign-off
run (run record release_1_0).

The rebuilt layouts are identical to runs iqc_channel_route_03 (the
partition, rebuilt at commit da2de84) and solano_iqc_route_05f: the final
DEFs of both levels have the same SHA-256 as those runs'.

2 Result
========

Of 25 steps, 23 passed and 2 failed:

.. code-block:: text

   pass  build-iqc_channel (185 s)
   pass  build-solano_iqc (682 s)
   pass  signoff-iqc_channel (3772 s)
   FAIL  signoff-solano_iqc (3948 s)
   pass  floorplan, routed, decap, spares, sram-clock, equivalence,
         scan-shift, xcheck: each at both levels
   pass  grid-check-solano_iqc, grid-final-solano_iqc, strap-cover-solano_iqc
   pass  flat-timing (45 s)
   FAIL  handoff (302 s)
   signoff: 23 passed, 2 failed

The partition's sign-off run (``iqc_channel``) ended in SIGNOFF PASS with
29 checks passing. The top's (``solano_iqc``) ended in SIGNOFF OPEN: 29
checks passed, DRC on the filled merged GDS, LVS, IR drop, port skew,
every slack, the bench, gate-level simulation, coverage, the RTL check
and ``levels`` among them, and one check is open, the mutants, which
stand in signoff/pending:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 3285 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
         equivalent, 2 set aside)
         survivors (all): 9, 10, 12, 15, 29
   PASS  drc          3 of 3 items passed, 3939 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN solano_iqc (not signed off): 29 passed; open: mutants;
   not applicable: frozen, rebuilt, faults, record

``make handoff`` built every view (31 views and reports, none missing)
and failed on its one rule that a level's sign-off verdict be PASS, since
the top's is OPEN. So the design is not signed off.

3 Figures
=========

.. table:: Sign-off figures of this run

   ================================= ================= =================
   Figure                            iqc_channel       solano_iqc
   ================================= ================= =================
   verdict                           SIGNOFF PASS      SIGNOFF OPEN
   setup slack, slow, func (ns)      +0.477            +0.067
   hold slack, fast, func (ns)       +0.080            +0.127
   port skew (ns)                    0.130             0.264
   static IR drop VDD / VSS          0.176% / 0.078%   0.682% / 0.687%
   power, workload (mW)              51.7              246.4
   coverage, lines / branches        99.1% / 96.8%     99.0% / 97.6%
   mutants, all / control            26 / 20 of 20     25 / 14 of 20
   bench runs, all together (s)      42                44
   DRC markers, filled GDS           0                 0
   ================================= ================= =================

The top's worst setup path runs from the core reset's synchronizer
(``u_reset_core.stage2``) through its buffer tree to partition 0's
``rst_n`` pin, timed against the partition's timing view, at +0.067 ns
in the slow corner; the previous layout had +0.276 ns there. The
project's flat timing check, which times the partitions' own registers,
gives +0.458 ns setup and +0.095 ns hold between registers in the
functional mode.

Both bench times were taken with other runs on the machine (the partition's
release run beside the top's) and are over the sign-off command's 40 s,
which it reports as a note.

4 Hand-off
==========

The hand-off SDC of each level and mode was timed alone with the hand-off
netlist and SPEF, one corner at a time; the largest difference from
sign-off's worst slack is 3.1 ps (top, shift mode, slow corner, setup),
against a tolerance of 0.02 ns, in all 12 mode and corner runs. The
checklists have 35 passing lines, 1 failing (the top's verdict) and 2
not applicable. The static IR drops of both levels add to 0.857% (VDD)
and 0.765% (VSS) at the workload's peak, and 1.072% and 0.957% at 1.25
times it, against 2% per rail. These lines come from
build/handoff/sdc_check.rst and build/handoff/checklist.rst, written by
flow/handoff.py and flow/checklist.py in this run.
