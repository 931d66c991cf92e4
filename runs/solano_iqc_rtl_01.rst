..
   ===========================================================================
   solano_iqc_rtl_01.rst : solver engine read apart by the RTL check
   ===========================================================================

======================================
Solver engine names in the RTL check
======================================

1 Cause
=======

The RTL check reads the RTL with Yosys ``read_slang`` (``--single-unit
--keep-hierarchy --compat=vcs --timescale 1ns/1ps --ignore-assertions
--ignore-timing --unroll-limit 200000 --blackboxed-module iqc_channel``),
followed by ``proc``, ``flatten`` and ``synth -run coarse:fine``. Its
``read_verilog -sv`` reading stopped at a syntax error in
rtl/iqc_channel_input.sv line 39, so the split is between ``read_slang``
and the synthesis reader.

Both readers give the solver engine the same behaviour. Two unpacked
arrays of rtl/iqc_solver_engine.sv take different names in the two
readings:

* ``logic age_valid [1:9];`` (line 531). Synthesis names each flop after
  its element (``age_valid[1]`` to ``age_valid[9]``). ``read_slang`` packs
  the array into a 9-bit vector with element 1 on bit 8, so its bit
  ``age_valid[k]`` is element 9-k and ``age_valid[9]`` does not exist.
* ``logic [31:0] registers [16];`` (line 823). Synthesis names the flops
  ``registers[r][b]`` and ``read_slang`` names them ``registers[0]`` to
  ``registers[511]``, with word r on bits (15-r)*32 and up.

IEEE 1800-2017 defines the bit layout of packed arrays only (7.4.1). An
unpacked array has no defined bit order, so neither reader is wrong. The
ages are paired with the wrong flops, and every register that reads an
age or a register word then differs or has no partner.

2 Fix
=====

The patch declares both arrays packed (``logic [9:1] age_valid`` and
``logic [15:0][31:0] registers``). The register write is decoded per word
in a loop, as the coefficient slots already are, rather than written at a
variable index. Every read stays as it was. Both readers then name the
flops alike (``age_valid[1]`` to ``[9]``, ``registers[0]`` to ``[511]``),
which a probe module also showed for the synthesized netlist.

3 Results
=========

The table below gives the comparisons that were run. Each pairs the flops of
two readings by name and proves every next-state function with registers as
the only cut points (Yosys ``equiv_make`` and ``equiv_simple``, FMA as a
black box). "Sign-off names" pairs ``age_valid`` and ``registers`` by
read_slang's bit names and ``age_result`` by element, which is the pairing
that gives the check's failing names.

.. table:: Register comparisons

   ============================================ ============== ============= ==================
   Readings compared                            Pairing        Differ        Unpaired, syn/s-o
   ============================================ ============== ============= ==================
   Engine, synthesis against read_slang         by element     0 of 1,268    12 / 0
   Engine, synthesis against read_slang         sign-off names 220 of 1,268  525 / 513
   Engine, ages packed only                     sign-off names 104 of 1,268  524 / 512
   Engine, register words packed only           sign-off names 636 of 1,268  13 / 1
   Engine, patched                              sign-off names 0 of 1,268    12 / 0
   Ages alone (reduced copy)                    sign-off names 8 of 189      1 / 1
   Ages alone, packed                           sign-off names 0 of 189      0 / 0
   Register words alone (reduced copy)          sign-off names 0 of 512      512 / 512
   Register words alone, packed                 sign-off names 0 of 512      0 / 0
   Patched against original, synthesis reading  by element     0 of 1,268    0 / 0
   Patched against original, read_slang reading by element     0 of 1,256    0 / 0
   ============================================ ============== ============= ==================

The 220 names of the second row are the 219 that the check lists (85
differing, 134 unmatched) and ``operand_valid``, which the top netlist
lacks. The 12 unpaired flops are the unread ``address`` fields of
``age1_operand`` and ``age2_operand``, which ``read_slang`` drops. All
engine outputs were proved for the patched engine, while the original
fails on ``mem_write``, which selects the store address.

4 Sign-off
==========

With the patch (commit 21819ad) the top was synthesized again and sign-off's
rtl check passed in a run of its own: nothing failed under the registers
and macros rows of the open items, which were removed. The offset of
``age_valid[9:1]`` was read correctly. The check still rests 74 of 14,016
compare points, all in the FMA's partial products, on 20,000 random
cycles, as it notes.

5 Not checked
=============

The FMA was compared alone outside sign-off, and that run was stopped
after about 17 minutes with 63 register bits proved and none failed, so it
is undecided. The check lists no ``age_valid[0]`` as RTL-only, which the
naming above does not explain.
