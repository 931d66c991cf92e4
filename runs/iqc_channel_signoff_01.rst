..
   ===========================================================================
   iqc_channel_signoff_01.rst : first whole sign-off of the routed partition
   ===========================================================================

===================================
Partition sign-off: first whole run
===================================

1 Run
=====

The whole sign-off ran on the layout of routing run b (commit 14d0fa8,
configuration of commit fc93618) with ``signoff run
signoff/iqc_channel.toml``. Every layout, timing and logic check that had
finished when this record was written passed. The checks that run the
testbench failed on the RTL itself, and are listed as open.

2 Results
=========

The checks and their results are listed below.

.. table:: Sign-off checks, run 1

   ==================== ========= ===============================================
   Check                Result    Note
   ==================== ========= ===============================================
   placement, macros    pass      the chip's other memories are not placed here
   grid, antenna        pass
   structure            pass      6 constant outputs and 1 unread input listed
   crossings            pass      rst_n listed with a reason, not verified
   electrical           pass      19 of 19
   slack, corners       pass      42 of 42 and 12 of 12
   clocks, sdc          pass      10 of 10 and 20 of 20
   equiv, rtl           pass      687 of 20,200 points by random cycles only
   lvs                  pass      10 of 10, banks as black boxes
   bench                fail      0 of 11 tests, on the RTL
   gatesim              fail      0 of 12 items
   coverage, mutants    error     no passing run of test=workload
   power, ir            error     the testbench did not compile
   ==================== ========= ===============================================

3 Excerpts
==========

Timing and electrical:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 152 s
   PASS  slack        42 of 42 items passed, 156 s
   PASS  clocks       10 of 10 items passed, 274 s

Logic and LVS:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 679 s
           note: not a full proof: 687 of 20200 compare points rest on 20000 random cycles
   PASS  lvs          10 of 10 items passed, 727 s

The testbench:

.. code-block:: text

   FAIL  bench        0 of 11 items passed, 319 s
           fail run/test=workload: BENCH FAIL (40 errors), after: ERROR cycle 286: read response without a read address
   ERROR power        0 of 1 items passed, 270 s
           error run: the bench does not build: %Error: tb/iqc_tb_tests_fit.svh:255:14: syntax error, unexpected before

4 Causes
========

Every bench failure starts at cycle 286 with a read response that the
testbench's bus model did not expect, on the RTL as well as on the
synthesized netlist, so it does not come from the layout. The testbench
was changing while the run went on: the bench check compiled it, and the
later activity and routed-netlist builds met a syntax error. Power, IR
drop and the simulation of the routed netlist therefore have no figure
yet. The reset input is described as synchronized at the top (scheme
other), which the crossing check prints as not verified.

5 Not checked
=============

The routing and DRC checks had not ended when this record was written.
The routing check's first finished tile already held 53 markers (48 Metal2
spacing, 5 minimum width) over the west half of the core, where the
router's own count after its last pass was 0:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:_18808_
   	bbox = (106.9350, 212.6650) - (107.1400, 212.8400) on Layer Metal2

Whether the kit's deck sees the same places was not known, so routing is
listed as open and the DRC result is still missing.
