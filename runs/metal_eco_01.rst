..
   ===========================================================================
   metal_eco_01.rst : revision 2 wired into release 1.2's spare cells
   ===========================================================================

===============================================
Revision 2 as a metal-only change, metal_eco_01
===============================================

1 Task
======

Revision 2 adds ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 12 (staging
refused) and reads the ID as 0x5149_4302 (specification, section 12). It
goes into the routed and filled top of release 1.2 with the spare cells
already placed there and new wiring only. The stage is
flow/solano_iqc_eco/patch.tcl (make layout-solano_iqc_eco). The figures
below come from the stage at commit 06c39b5, run in the development build
on release 1.2's base, and from sign-off runs of that layout.

2 Derivation
============

The revision's RTL (eco/revision2_rtl.patch) was synthesized from the
patched copy, and flow/solano_iqc_eco/match_nets.py simulated both
netlists from the same random register and port values, with register
names as the common key. Each net in the fan-in of a changed register of
the revision was matched to base nets of the same response, and each
match was then proved or refuted by an exhaustive comparison over the
joint inputs of both nets. Random responses alone were not enough. The
write decode of ``IRQ_STATUS`` with strobe and data bit 12 matched a base
net on 65,536 samples and was refuted over its 21 inputs, and the next
state of ``s_axi_rdata[0]`` and ``[1]`` looked unchanged, because the ID
read (14 address bits at 0) never came up in the samples. The taps below
are the proved pairs.

.. table:: Base nets that the patch taps

   ===================== ================================ =========================================
   Signal                Base net                         Proof
   ===================== ================================ =========================================
   write IRQ_STATUS      ``_01909_``, ``_01910_`` (low)   equal over 18 inputs
   write IRQ_ENABLE, low ``net52253``                     equal to the revision's select
   strobe byte 1         ``net50737``, ``net55862`` (low) buffered copies of a register
   write data bit 12     register output                  register
   read of words 6 and 7 ``_01224_``, ``_01219_``         equal over their inputs
   read load, low        ``_01285_``                      equal over its inputs
   ID read, rdata load   ``_01161_``, ``_01083_``         with the next state of ``s_axi_rdata[1]``
   refused staging write ``memory_error``                 register
   ===================== ================================ =========================================

The patch builds only the new terms. The next states of
``host_read_data[12]``, ``core_irq`` and ``s_axi_rdata[1]`` are the base's
next state ORed with the new term, and bit 0 of the ID read loses its OR
term to a tie-low cell. match_nets.py then proved the patched next state
equal to the revision's for ``IRQ_STATUS[12]`` (22 inputs), ``core_irq``
(26), ``s_axi_rdata[0]`` (7) and ``[1]`` (21). ``IRQ_ENABLE[12]`` (46)
and ``host_read_data[12]`` (48) have too many inputs for it and rest on
the equivalence check.

3 Patch
=======

Before choosing, the stage counts each kind of gate against the free
spares within 300 um of the register logic (centre at 755.5, 2,870.9 um):
six clusters lie there, and no kind needs more than four. The gates of
the tighter registers then choose first, each the nearest free spare of
its kind to the register that it serves. The report eco_patch.rpt gives
the list below.

.. table:: Patch, gate by gate

   ============== ====== =================== ======= ===================================================
   Gate           Kind   Spare               um      Inputs, output
   ============== ====== =================== ======= ===================================================
   enable_flop    flop   spare_19_sdfrbpq_1  18.0    D enable_next, Q ``IRQ_ENABLE[12]``
   enable_write   NOR2   spare_19_nor2_2     12.1    write IRQ_ENABLE low, strobe 1 low
   enable_mux     MUX2   spare_19_mux2_1     14.5    S enable_write, A0 Q, A1 write data 12
   read_status    NAND2  spare_31_nand2_2    27.7    word 6, ``IRQ_STATUS[12]``
   read_enable    NAND2  spare_19_nand2_2    64.2    word 7, ``IRQ_ENABLE[12]``
   read_term      A21OI  spare_31_a21oi_1    20.9    read_status, read_enable, read load low
   read_merge     NOR2   spare_31_nor2_2     49.9    base next state of ``host_read_data[12]``, read_term
   read_invert    INV    spare_31_inv_4      52.7    to ``host_read_data[12]``/D
   status_flop    flop   spare_31_sdfrbpq_1  105.5   D status_next, Q ``IRQ_STATUS[12]``
   clear_data     NAND2  spare_20_nand2_2    197.4   strobe 1, write data 12
   keep_status    MUX2   spare_31_mux2_1     105.7   S write IRQ_STATUS, A0 its inverse, A1 clear_data
   status_hold    A21OI  spare_19_a21oi_1    16.2    Q, keep_status, refused staging write
   status_invert  INV    spare_19_inv_4      4.5     status_next
   id_bit_1       A21OI  spare_32_a21oi_1    160.1   ID read, rdata load, base next state of bit 1
   id_invert      INV    spare_32_inv_4      189.4   to ``s_axi_rdata[1]``/D
   irq_term       A21OI  spare_20_a21oi_1    204.2   both bit 12s, base next state of ``core_irq``
   irq_invert     INV    spare_20_inv_4      220.7   to ``core_irq``/D
   ============== ====== =================== ======= ===================================================

The distances are from the spare to the register that the gate serves.
Bit 0 of the ID read takes the tie-low of cluster 31. Both flops take the
nearest core reset and scan enable nets with room under the fanout limit
of 8, and are stitched into the chain of their nearest core register:
``IRQ_STATUS[12]`` after ``core_up`` on chain 34 and ``IRQ_ENABLE[12]``
after ``IRQ_STATUS[10]`` on chain 35, each then 843 flops. The 42 touched
nets (17 of them new) were routed on Metal2 to Metal5 in about 90 s, with
no router violation and no antenna violation. The router's metal bridges
were allowed for antennas, and no diode was added. It moved 10 untouched
neighbouring nets to make way, also below TopMetal1, so the frozen check
counts 52 nets rerouted.

4 Results
=========

The sign-off figures below come from a run of the function, timing,
electrical, antenna, routing and frozen checks on this layout (development
build, ``-j 4``); release 1.2's are those of run make_signoff_04. The top's
worst hold is now the new path from ``host_write_data[12]`` (register
clock) through the enable multiplexer into ``IRQ_ENABLE[12]``, which the
base's hold repair padded for bits 8 to 11 and which the patch can only
take as routed.

.. table:: Revision 2 against release 1.2

   ==================================== =========== ==============================
   Figure                               Release 1.2 Revision 2
   ==================================== =========== ==============================
   cells added, removed, moved, resized \           0, 0, 0, 0
   nets rerouted                        \           52
   free spare cells, share              320, 1.08%  303, 1.02%
   top scan chains, longest             842 flops   843 flops
   top setup, slow                      +0.401 ns   +0.401 ns
   top hold, fast                       +0.142 ns   +0.091 ns
   setup into the new flops, slow       \           +0.826, +2.116 ns
   hold into the new flops, fast        \           +0.091 ns (D), +0.211 ns (SCD)
   hold out of the new flops, fast      \           +0.262 ns
   fanout over 8, electrical            \           none (3 pins in the first run)
   ==================================== =========== ==============================

The masks that change were compared on the GDS files of the base and the
revision of run make_signoff_05 (make masks-solano_iqc_eco, the top cell
with its vias and fill). The 55,094 placements of cells are the same in
both, and so is every layer below Metal1, with the fill of Activ and
GatPoly.

.. code-block:: text

   layer                              base   revision  differing um2
   8.0 Metal1                      1556384    1556452          2.459
   19.0 Via1                       1699788    1699856          1.476
   10.0 Metal2                     3143759    3144114        101.792
   10.22 Metal2                      46174      46171        133.439
   30.0 Metal3                     1848598    1849261        351.653
   50.0 Metal4                      546281     546971        256.585
   67.0 Metal5                      231141     231465        427.103
   125.0 TopVia1                     82862      82862          0.000
   126.0 TopMetal1                   17376      17376          0.000
   134.0 TopMetal2                    5824       5824          0.000

So Via1 to Via4 and Metal2 to Metal5 change with their fill, and Metal1
only at the new Via1 landings (2.5 um2). TopVia1, TopMetal1, TopVia2 and
TopMetal2, with their fill, are as released.

The revision's configuration (signoff/solano_iqc_eco.toml) includes the
top's locked limits, and ``signoff validate`` reads it and its lock check
passes. Its frozen table keeps TopMetal1 and TopVia1 as well as TopMetal2
and TopVia2, because the router could be held off TopMetal1: the touched
nets are given Metal2 to Metal5, and the stage stops on a touched net
that had wire above Metal5. The frozen check of run make_signoff_05
found no change on any of the four.

5 Failures on the way
=====================

* The first patch of ``IRQ_ENABLE[12]`` took the write decode of
  ``IRQ_ENABLE`` as its select, which lacks the byte 1 strobe that the base
  puts into the data of bits 8 to 11. match_nets.py showed different
  responses after routing; a NOR2 of the decode and the inverted strobe
  now makes the select.
* The spares are dont_touch, and the first run stopped at ODB-0370. The
  stage now clears dont_touch while it wires a spare and restores it
  after.
* The first sign-off run of the patched top (development build) failed
  ``electrical`` on fanout: the core reset net that the flops took went
  to 10 loads, the inverted ``IRQ_STATUS`` write decode to 9 and the
  strobe copy to 9 (and a scan enable net to 9 in shift). The stage now
  picks nets with room, takes the decode in both polarities, and stops on
  any touched net over 8.
* The floorplan check, run on the patched database, failed the
  utilization (69.6% with the tree, repair and decap cells, against 64%
  at placement) and lost the scan chains at the inverter pairs of repair.
  It now traces through inverters, leaves decap out of the cell area and
  prints but does not judge utilization on a routed database, since the
  revision keeps the base's placement (frozen check).
* That run's LVS stopped on the partition, whose sign-off run in the
  development build was older than its GDS. The rebuild signs the
  partition off first.

The revision's sign-off run in the rebuild (make_signoff_05) is the
judgement of this layout.
