..
   ===========================================================================
   outline_02.rst : partition at 3.81:1, top at 1:1.200, SRAM clock trim
   ===========================================================================

==================================================
Partition at 3.81:1 and top at 1:1.200, outline_02
==================================================

1 Cause
=======

The top's aspect follows the partition's, and with the partition at
4.0:1 (2,423.52 x 604.80 um) the top was 1:1.146, against about 1:1.2 in
the requirements. Run outline_01 had built a 3.85:1 partition to routing
at both levels and reached 1:1.193, but its top failed the SRAM clock
check: the solver store's clock came out 0.576 ns ahead of the registers'
mean, against the 0.3 to 0.5 ns window. The clock tree step set each lead
on estimated wires, and the lead moved by up to 0.3 ns from there to the
extracted layout, by an amount that depends on the tree as built.

2 Changes
=========

The partition keeps its area and takes 2,364.48 x 619.92 um (3.81:1),
with 162 rows of 4,916 sites (commit e8687f9). The top's floorplan script
derives the rest unchanged: channels of 37.80 um, a band of 313.74 um
(83 rows) and a die of 2,483.04 x 2,978.64 um, 1:1.200. The IR taps of
the sign-off configuration moved to sixths of the new width.

The ECO stage of each level now sets the SRAM clock leads on the
extracted layout (commit b1aa40e). It measures every lead at the slow
corner as the SRAM clock check does. A pin that leads by more than
0.45 ns gets a buffer or delay cell between its net and the pin, and a
pin that leads by less than 0.35 ns is hung one or more nets up the
tree through a buffer at the pin. Each choice is timed on global routes,
and the one nearest 0.40 ns is taken, with up to three rounds of routing
and extraction. A first version that timed the choices on placement
estimates and allowed a pin to hang straight on a net up the tree
missed its prediction by 0.18 ns on the top's coefficient macro 0 (0.487
predicted, 0.664 measured). On global routes a move up the tree still
missed by 0.13 ns, while a buffer added at the pin came within 0.01 ns,
so a pin that leads too far is now only ever delayed at its own place.

The floorplan check now judges the outline (top 1:1.18 to 1:1.22,
partition 3.8:1 to 4.0:1), and the SRAM clock check holds every lead
25 ps inside its window, 0.325 to 0.475 ns (commit e94b753). On the
layouts of release 1.1 they report::

   FAIL  outline      2542.08 x 2914.38 um, 1:1.146, range 1.18 to 1.22
   FAIL  outline      2423.52 x 604.80 um, 4.007:1, range 3.8 to 4.0
   FAIL  u_solver.u_store.u_macro/A_CLK   arrival 1.878:2.076 ns, lead 0.495 ns

3 Figures
=========

Both levels were built from floorplan to GDS at commit e8687f9 and judged
by the project's checks and by the sign-off command's timing groups
(corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions). The table below compares them with release 1.1 (run
make_signoff_02).

.. table:: Release 1.1 against the 3.81:1 outline

   ================================== ===================== =====================
   Figure                             Release 1.1           outline_02
   ================================== ===================== =====================
   partition outline (um)             2,423.52 x 604.80     2,364.48 x 619.92
   partition rows at placement        62.0%                 62.2%
   partition setup, sign-off (ns)     +0.477                +0.470
   partition hold, sign-off (ns)      +0.080                +0.068
   top die (um)                       2,542.08 x 2,914.38   2,483.04 x 2,978.64
   top die area (um2)                 7,408,587             7,396,082
   top aspect                         1:1.146               1:1.200
   top rows (floorplan check)         64.3%                 64.6%
   top setup, sign-off (ns)           +0.309                +0.401
   top hold, sign-off (ns)            +0.141                +0.142
   flat setup / hold (ns)             +0.455 / +0.095       +0.522 / +0.085
   router DRC, both levels            0                     0
   SRAM clock leads, partition (ns)   0.331 to 0.453        0.355 to 0.422
   SRAM clock leads, top (ns)         0.388 to 0.495        0.387 to 0.417
   ================================== ===================== =====================

The ECO's trim reports the leads before and after, at the slow corner on
nominal extraction::

   u_coef_store.g_macro[0].u_sram.u_macro/A_CLK        0.547    0.387
   u_coef_store.g_macro[1].u_sram.u_macro/A_CLK        0.546    0.417
   u_solver.u_store.u_macro/A_CLK                      0.628    0.388
   u_bank_control.g_bank[2].u_bank.u_macro/A_CLK       0.476    0.355

Every project check of the routed levels passed (floorplan, routed,
decap, spares, SRAM clock, flat timing). The narrower partition lost
none of the setup margin that outline_01 lost: its lanes' paths to the
banks came out at +0.470 ns at sign-off.

4 Not checked here
==================

Power, IR drop, DRC, LVS and the function groups were not run on this
build. They are judged in the whole sign-off of run make_signoff_03.
