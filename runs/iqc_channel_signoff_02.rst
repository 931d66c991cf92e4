..
   ===========================================================================
   iqc_channel_signoff_02.rst : second whole sign-off run of the partition
   ===========================================================================

=====================================
Partition sign-off, second whole run
=====================================

The whole sign-off configuration of the partition was run on the routed
partition of run iqc_channel_route_01b, with the RTL and testbench of
commit 275849e. It ended SIGNOFF FAIL, with 24 checks passing. The lines
below are taken from its report.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  slack        42 of 42 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  gatesim      20 of 23 items passed
         fail final/test=workload: fails from seed1, seed3, ones: BENCH FAIL (15 errors),
         after: ERROR cycle 32083: channel 0: h0 = -0.073425, expected about -0.034921
   PASS  lvs          10 of 10 items passed
   OPEN  mutants      1 of 2 items passed (24 of 30 caught, at least 26 needed)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       runs/signoff.csv has no row for iqc_channel

The figures of the run are listed below.

.. table:: Figures

   ================================ ============
   Figure                           Value
   ================================ ============
   setup slack, slow corner         +0.313 ns
   hold slack, worst corner         +0.081 ns
   clock-pin slew                   130 ps
   power at the workload            52.8 mW
   static IR drop                   0.115%
   lines and branches covered       99.1%, 96.8%
   ================================ ============

Power and drop passed; their rows in the open items were stale and fell
with this run. The gatesim miss is the open fault of the design: from three
of the random starts the solver's taps differ from the fit while the RTL
passes, which points at a word that the fit reads before writing it. It is
not yet isolated. The record check needs a recording run, which was not
repeated after this one.
