..
   ===========================================================================
   solano_iqc_eco_01.rst : ECO stage on the routed top
   ===========================================================================

===========================
ECO stage on the routed top
===========================

The flow now ends routing with an ECO stage at both levels. It extracts
the routed database, and where setup, hold, slew, load or fanout miss their
targets it repairs them on the extracted parasitics. Only new and resized
cells are legalized, into room that the decap leaves when it is taken out.
The decap then goes back where it stood, less the cells that a repaired
cell now covers. The nets whose pins changed or moved are rerouted
incrementally, antennas are checked again, and the stage saves its own
database (5_eco at the top, 8_eco in the partition), which the finish
stage reads.

On the rebuilt layouts of commit 79f2fc7 both levels met the first
targets (setup and hold 0.05 ns), so the stage passed the routed database
on unchanged. The partition read +0.506 ns setup and +0.095 ns hold, the
top +0.367 ns and +0.083 ns.

Run eco_01 repaired a copy of that routed top with the hold target raised
to 0.12 ns (scripts of commit 06e52f0, ECO_HOLD_TARGET=0.12, six threads).
The first try routed 193 nets anew because the session had the
partition's routing layers in place of the top's; the stage now sets the
same layers, partition nets and adjustments as the route stage.

.. table:: Run eco_01, before and after (extracted, all corners loaded)

   ====================== ========= =========
   Figure                 Before    After
   ====================== ========= =========
   setup WNS              +0.367 ns +0.355 ns
   hold WNS               +0.083 ns +0.158 ns
   slew, load, fanout     0         0
   hold buffers           -         679
   resized cells          -         24
   nets rerouted          -         1,232
   decap restored / lost  -         16,664 / 592
   router markers         -         0
   antenna violations     -         0
   ====================== ========= =========

Detailed routing of the changed nets took 343 markers to none in five
passes. Sign-off, one corner at a time, has read the top's hold tighter
than the flow's session with all corners loaded (+0.035 ns on layout 04b in
run solano_iqc_signoff_01), so the product flow's hold target at the top
is now 0.12 ns. The sign-off figures of the layout built with it are in
the next sign-off record.
