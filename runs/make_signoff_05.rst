..
   ===========================================================================
   make_signoff_05.rst : make signoff of release 1.3 from a clean checkout
   ===========================================================================

=========================================
make signoff from a clean checkout, fifth
=========================================

1 Run
=====

``make signoff`` ran once, in one piece, in a fresh clone of commit 16cc0ed
with an empty build folder, with ``SIGNOFF_JOBS=12``. It rebuilt release
1.2's layouts as the base, applied revision 2's patches to a copy of the
RTL, testbench and model, synthesized the copy, ran the patch stage on the
base's routed top and signed off the partition, the base top and the
revision. The two tops' sign-off runs went side by side on 6 cores each,
after the partition's. It took 2 h 47 min (09:15 to 12:02), of which
178 s for the partition's layout, 523 s for the top's, 233 s for the
revision's copy, synthesis, patch stage and GDS, 2,855 s for the
partition's sign-off, 5,816 s for the base top's and 5,556 s for the
revision's. The partition's release run and, after the partition had
passed, the revision's ran beside it (run record release_1_3), as did a
development run for most of the first hour.

The base step found the rebuilt final DEFs equal to release 1.2's:

.. code-block:: text

   pass  build/solano_iqc/final.def is release 1.2's (fcd53dd92a99)
   pass  build/iqc_channel/final.def is release 1.2's (61f2ca0c5647)

2 Result
========

All 39 steps passed:

.. code-block:: text

   pass  build-iqc_channel (178 s), build-solano_iqc (523 s)
   pass  base-solano_iqc (1 s), build-solano_iqc_eco (233 s)
   pass  signoff-iqc_channel (2855 s)
   pass  signoff-solano_iqc (5816 s), signoff-solano_iqc_eco (5556 s)
   pass  floorplan, routed, decap, spares, sram-clock, equivalence,
         scan-shift, xcheck: each on the partition, the base top and
         the revision
   pass  grid-check, grid-final, strap-cover, flat-timing: base top and
         revision
   pass  handoff (243 s)
   signoff: 39 passed, 0 failed

The three whole sign-off runs ended in SIGNOFF PASS:

.. code-block:: text

   iqc_channel:   SIGNOFF PASS iqc_channel: 29 passed; not applicable:
                  frozen, rebuilt, levels, faults, record
   solano_iqc:    SIGNOFF PASS solano_iqc: 30 passed; not applicable:
                  frozen, rebuilt, faults, record
   solano_iqc_eco:
   PASS  frozen       11 of 11 items passed, 322 s
   PASS  bench        16 of 16 items passed, 3990 s
   PASS  ir           2 of 2 items passed, 4702 s
   PASS  gatesim      24 of 24 items passed, 4704 s
   PASS  drc          3 of 3 items passed, 5358 s
   PASS  mutants      2 of 2 items passed, 5547 s
         survivors (all): 9, 12, 15, 29; control: 92, 95, 97, 101, 109
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS solano_iqc_eco: 31 passed; not applicable: rebuilt,
   faults, record

The revision's frozen check found no port, placement, base layer, pin,
pin order, outline or clock tree change, and none on TopMetal1, TopVia1,
TopMetal2 or TopVia2. Its goals (no cell added, removed, moved or
resized) hold, with 52 nets rerouted.

3 Figures
=========

The figures of the base top, the revision and the partition are listed
below. runs/signoff.csv holds the recorded ones.

.. table:: Figures of run make_signoff_05

   ================================= =============== =============== ===============
   Figure                            iqc_channel     solano_iqc      solano_iqc_eco
   ================================= =============== =============== ===============
   setup slack, slow                 +0.470 ns       +0.401 ns       +0.401 ns
   hold slack, fast                  +0.068 ns       +0.142 ns       +0.091 ns
   flat timing, setup / hold         \               +0.522 / +0.085 +0.522 / +0.018
   IR drop VDD / VSS                 0.147 / 0.074%  0.747 / 0.745%  0.747 / 0.745%
   power, peak workload              55.49 mW        262.26 mW       262.26 mW
   port skew                         0.150 ns        0.199 ns        0.199 ns
   coverage, lines / branches        99.8 / 99.1%    99.3 / 98.1%    99.3 / 98.1%
   mutants, all / control            28/30, 20/20    26/30, 15/20    26/30, 15/20
   bench, twelve runs together       3.3 s           32.8 s          32.6 s
   gate-level runs                   24 of 24        24 of 24        24 of 24
   DRC markers, LVS                  0, clean        0, clean        0, clean
   free spares, share                1.40%           320, 1.08%      303, 1.02%
   longest top scan chain            803 flops       842 flops       843 flops
   SRAM clock leads                  within window   0.387 to 0.417  0.387 to 0.417
   ================================= =============== =============== ===============

The revision's worst hold is the new path from ``host_write_data[12]``
through the enable multiplexer into ``IRQ_ENABLE[12]`` (+0.091 ns at
sign-off, +0.018 ns in the project's flat timing with its inter-clock
uncertainty). Both are met, and the flat figure is the thinnest of the
release.

4 Notes
=======

The revision's bench took 32.6 s here, under its 40 s target. In the
development runs beside other work it took 42 to 48 s.
The mask comparison (make masks-solano_iqc_eco) and the comparison of the
top's views with release 1.2's were run on this build after the rebuild
(specification, section 12; integration notes, section 12).
