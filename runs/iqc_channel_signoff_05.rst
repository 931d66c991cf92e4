..
   ===========================================================================
   iqc_channel_signoff_05.rst : partition signed off on the current RTL
   ===========================================================================

==========================================
Partition signed off on the current RTL
==========================================

The partition's testbench reads the top's RTL, so the top's ``levels``
check refused run iqc_channel_signoff_04 after the RTL changes of commits
a95d2ff and 21819ad. The partition's layout was unchanged, and it was
signed off again in one whole run from a clean tree at commit da2de84,
with ``--record`` and six threads, beside the top's final run.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS iqc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals that of run iqc_channel_signoff_04: setup +0.477 ns,
hold +0.080 ns, IR drop 0.176% and 0.078%, 51.7 mW on the workload,
coverage 99.1% of lines and 96.8% of branches, mutants 26 of 30 and 20 of
20. The bench took 37.5 s.
