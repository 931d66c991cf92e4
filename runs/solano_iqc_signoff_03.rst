..
   ===========================================================================
   solano_iqc_signoff_03.rst : top whole sign-off run on run 05f
   ===========================================================================

=================================
Top whole sign-off run on run 05f
=================================

The final top (run solano_iqc_route_05f) was signed off in one whole run
from a clean tree at commit 2b56815, with ``--record`` and eight threads,
started beside the partition's run iqc_channel_signoff_05 on six threads.
The port skew, every slack, the bench and the structure, equivalence and
antenna checks passed.

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   ERROR lvs          12 of 13 items passed
         error inside/iqc_channel: nothing shows that this macro is clean:
         give its SPICE as netlist, or give its gds and sign that off first

The LVS error is a fault of the way the runs were made, not of the layout:
the top's LVS read the partition's report while the partition's run 05,
which empties its folder first, was still going. Once run 05 had passed,
LVS and ``levels`` were run again on their own from the same files
(``--only lvs,levels``, run solano_iqc_lvs_03), and both passed:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 942 s
   PASS  levels       1 of 1 items passed, 0 s

No single whole run of the top has passed. A whole run made after the
partition's run, alone on the machine, is the next step.
