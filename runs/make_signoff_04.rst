..
   ===========================================================================
   make_signoff_04.rst : make signoff of release 1.2 from a clean checkout
   ===========================================================================

==============================================
make signoff from a clean checkout, fourth
==============================================

1 Run
=====

``make signoff`` ran once, in one piece, in a fresh clone of commit a681f0f
with an empty build folder, with ``SIGNOFF_JOBS=12``. Commit a681f0f
differs from the commit of run make_signoff_03 only in the top's
testbench, which now gives the first reset of each run twice (run record
make_signoff_03, section 4). It took 1 h 51 min, of which 140 s for the
partition's layout, 520 s for the top's, 2,221 s for the partition's
sign-off and 3,501 s for the top's. The release runs of both levels
started beside the top's sign-off run (run record release_1_2).

The rebuilt layouts are identical to runs outline_02 and make_signoff_03:
the final DEFs have the same SHA-256 (61f2ca0c... for the partition,
fcd53dd9... for the top).

2 Result
========

All 25 steps passed:

.. code-block:: text

   pass  build-iqc_channel (140 s)
   pass  build-solano_iqc (520 s)
   pass  signoff-iqc_channel (2221 s)
   pass  signoff-solano_iqc (3501 s)
   pass  floorplan, routed, decap, spares, sram-clock, equivalence,
         scan-shift, xcheck: each at both levels
   pass  grid-check-solano_iqc, grid-final-solano_iqc, strap-cover-solano_iqc
   pass  flat-timing (29 s)
   pass  handoff (181 s)
   signoff: 25 passed, 0 failed

Both whole sign-off runs ended in SIGNOFF PASS:

.. code-block:: text

   iqc_channel:
   PASS  mutants      2 of 2 items passed, 425 s
   PASS  ir           2 of 2 items passed, 524 s
   SIGNOFF PASS iqc_channel: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

   solano_iqc:
   PASS  power        4 of 4 items passed, 1682 s
         note: activity is counted from 79036.8 to 202480 ns of the run's 1.93493e+06
         note: each iqc_channel counts with the 55.49 mW of its own run
   PASS  ir           2 of 2 items passed, 1827 s
   PASS  gatesim      24 of 24 items passed, 1900 s
   PASS  mutants      2 of 2 items passed, 2544 s
   SIGNOFF PASS solano_iqc: 30 passed; not applicable: frozen, rebuilt,
   faults, record

3 Figures
=========

The sign-off figures of both levels are listed below.

.. table:: Sign-off figures of this run

   ================================= ================= =================
   Figure                            iqc_channel       solano_iqc
   ================================= ================= =================
   verdict                           SIGNOFF PASS      SIGNOFF PASS
   setup slack, slow, func (ns)      +0.470            +0.401
   hold slack, fast, func (ns)       +0.068            +0.142
   port skew (ns)                    0.150             0.199
   clock pin slew, typical (ps)      128               111
   power, peak workload (mW)         55.5              262.3
   static IR drop VDD / VSS          0.147% / 0.074%   0.747% / 0.745%
   coverage, lines / branches        99.8% / 99.1%     99.3% / 98.1%
   mutants, all / control            28 / 20 of 20     26 / 15 of 20
   gate-level runs                   24 of 24          24 of 24
   bench runs, all together (s)      4.5               30.4
   DRC markers                       0                 0
   ================================= ================= =================

The power figures are the peak workloads: the partition's ``peak`` run,
and the top's ``workload`` run over the window in which all four
channels stream in every cycle and the solver fits, with each partition
at its 55.49 mW. The doubled first reset moved the top's window by 26
``clk`` cycles, to 79,036.8 to 202,480.0 ns, and left the figures as in
make_signoff_03. The IR drops of both levels add to 0.894% (VDD) and
0.819% (VSS) at the peak and 1.117% and 1.024% at 1.25 times it, against
2% per rail.

The partition's survivors are mutants 5 and 24. The top's are 9, 12, 15
and 29 over all modules, and 92, 95, 97, 101 and 109 in control logic,
where mutant 97 is drawn in this run and was set aside by rule in
make_signoff_03.

4 Project checks and hand-off
=============================

The project's checks all passed. Lines from their logs in this run:

.. code-block:: text

   pass  outline                      2483.04 x 2978.64 um, 1:1.200, range 1.18 to 1.22
   pass  partition_channels           3 channels between 4 partitions, widths 37.80 um, limit 40 um
   SRAM clock check of iqc_channel: 4 pins, lead window 0.325 to 0.475 ns, 0 failed
   SRAM clock check of solano_iqc: 3 pins, lead window 0.325 to 0.475 ns, 0 failed

The hand-off SDC of each level and mode, timed alone with the hand-off
netlist and SPEF one corner at a time, gives sign-off's worst slacks
within 1.6 ps in all 12 mode and corner runs (tolerance 0.02 ns). The
checklists have 36 passing lines, none failing and 2 not applicable;
they note the work tree as modified by the one file that ``--record``
writes, runs/signoff.csv.

5 Not checked, or thin
======================

The top's own IR drop leaves 0.053 and 0.055 points of its 0.8% share.
The top's control-logic mutants are caught 15 of 20 against 14 needed.
The top's bench took 30.4 s here against its 40 s.
