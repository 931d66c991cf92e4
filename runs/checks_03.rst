..
   ===========================================================================
   checks_03.rst : project checks on the final layouts
   ===========================================================================

===================================
Project checks on the final layouts
===================================

1 Run
=====

The project's own checks were run on the final layouts of both levels:
the partition of run iqc_channel_signoff_04 (commit 9404916) and the top
rebuilt at commit f0bf851 (run solano_iqc_route_05), with the scripts of
commit f0bf851. Each check is a make target and a step of
``make signoff``. Every check passed.

.. table:: Results on the final layouts

   ============================== ================================== ======================= ======
   Check                          Figure                             Limit                   Result
   ============================== ================================== ======================= ======
   utilization, partition         62.0% of 1,118,273 um2 of rows     62% (57 to 63)          pass
   utilization, top               64.1% of 727,389 um2 of rows       64% (59 to 65)          pass
   decap share, partition         64.4% of the free row area         at least 50%            pass
   decap share, top               90.4% of the free row area         at least 50%            pass
   spare clusters, partition      69 clusters, all inputs tied       gates, scan flop, tie   pass
   spare clusters, top            40 clusters, all inputs tied       gates, scan flop, tie   pass
   spare share, partition         552 of 39,580 instances, 1.39%     at least 1%             pass
   spare share, top               320 of 30,152 instances, 1.06%     at least 1%             pass
   spare reach, partition         148.1 um at (1640.9, 601.0)        at most 150 um          pass
   SRAM clock lead, partition     0.331 to 0.453 ns, 4 macros        0.3 to 0.5 ns           pass
   SRAM clock lead, top           0.336 to 0.385 ns, 3 macros        0.3 to 0.5 ns           pass
   strap cover, top, VDD / VSS    13.08% / 12.62% of the width       at least 10% a rail     pass
   scan chains, partition         8 chains, longest 803 flops        1,000 flops             pass
   scan chains, top               6 chains, longest 842 flops        1,000 flops             pass
   scan shift, both levels        every chain flushed                no mismatch             pass
   four-state reset, both levels  no X after reset                   no X                    pass
   equivalence, both levels       layout netlist equal to the RTL    proved                  pass
   router markers, both levels    0                                  0                       pass
   flat timing, func, slow        setup +0.397 ns, hold +0.222 ns    0 ns                    pass
   flat timing, func, fast        setup +3.782 ns, hold +0.095 ns    0 ns                    pass
   flat timing, shift, slow       setup +33.799 ns, hold +0.222 ns   0 ns                    pass
   flat timing, shift, fast       setup +37.352 ns, hold +0.095 ns   0 ns                    pass
   ============================== ================================== ======================= ======

2 Notes
=======

The flat timing check now judges paths between registers, reset and clear
pins included. Port paths are noted only: their budgets count from the
mean clock arrival of the top's own registers, and the flat run takes the
partitions' registers into that mean. With the port paths, the flat hold
was +0.095 ns on these layouts. On the first rebuild of this session
(before the boundary registers' clock was mended) it read -0.293 ns there,
on a scan input, while sign-off's own timing of the top passed.

The top's ECO stage took hold from +0.007 to +0.155 ns in the flow's
session, with setup unchanged at +0.397 ns (report 5_eco).

3 Final top
===========

The top checks were run again on run solano_iqc_route_05f (commit
e846e7c), whose tree differs in one buffer, with the same scripts. Every
check passed. The figures that moved are listed below; the rest are those
of the table above.

.. table:: Top checks on run 05f

   ============================== ================================== ======================= ======
   Check                          Figure                             Limit                   Result
   ============================== ================================== ======================= ======
   decap share, top               90.6% of the free row area         at least 50%            pass
   spare share, top               320 of 30,141 instances, 1.06%     at least 1%             pass
   SRAM clock lead, top           0.334 to 0.392 ns, 3 macros        0.3 to 0.5 ns           pass
   flat timing, func, slow        setup +0.458 ns, hold +0.222 ns    0 ns                    pass
   flat timing, func, fast        setup +3.681 ns, hold +0.095 ns    0 ns                    pass
   flat timing, shift, slow       setup +33.712 ns, hold +0.222 ns   0 ns                    pass
   flat timing, shift, fast       setup +37.311 ns, hold +0.095 ns   0 ns                    pass
   ============================== ================================== ======================= ======
