..
   ===========================================================================
   iqc_channel_pdn_01.rst : partition power grid, first build
   ===========================================================================

=============================
Partition power grid: Metal5
=============================

1 Grid
======

The partition's grid has Metal1 rails (0.44 um) on every row, TopMetal1
straps (4 um wide, one VDD and one VSS in every 90 um) over the whole
height as its supply pins, and Metal5 straps (2 um, one pair in every
18.9 um) over each bank, where they cross the banks' Metal4 pins (VDD!,
VDDARRAY! and VSS!) and join the TopMetal1 straps. The rails join
TopMetal1 by via stacks at every crossing.

2 Cause and fix
===============

The first build also ran Metal5 straps over the core, tied to the rails.
It was made before the partition's RTL was complete, on a trial netlist
that had the same ports, banks and first-cut outline, and the power grid
step stopped on it:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.4000, 3.5600) - (1054.5600, 19.1200) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs horizontally, as the rails do, so it never crosses them, and
where a strap of one net lies over a rail of the other, that rail's via
stack to TopMetal1 cannot pass. From the second build Metal5 carries
straps over the banks only, and both supply nets pass the grid check
with every shape connected. Metal5 over the core is left to signals.

The table below compares the two builds.

.. table:: Grid builds

   ======= =========================== ============================
   Build   Metal5 straps               Result
   ======= =========================== ============================
   1       core and banks              stopped, rails unconnected
   2       banks only                  built, all shapes connected
   ======= =========================== ============================

3 Not checked
=============

Static IR drop was not analyzed, so the partition's share of 0.8% is
unproven. The TopMetal1 pitch (90 um a pair) leaves room for the top's
own TopMetal1 straps between the partition's, which has not been tried
with the top's grid.
