..
   ===========================================================================
   iqc_channel_signoff_04.rst : partition signed off
   ===========================================================================

=====================================
Partition whole sign-off run, passing
=====================================

The partition was rebuilt from synthesis with a tie cell per constant port,
its own fill on Metal1 to TopMetal1 and the ECO stage, and signed off in one
whole run from a clean tree at commit 9404916 (six threads, 76 minutes,
with ``--record``). The ECO stage found nothing to repair (setup +0.506 ns
and hold +0.095 ns in the flow's session), so the routed database went on
unchanged.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4230 s
   PASS  lvs          10 of 10 items passed, 1759 s
   PASS  mutants      2 of 2 items passed, 4434 s
   PASS  ir           2 of 2 items passed, 4552 s
   SIGNOFF PASS iqc_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Figures of run iqc_channel_signoff_04

   ========================= ===================== ======================
   Figure                    Limit                 Measured
   ========================= ===================== ======================
   setup, slow               0 ns                  +0.477 ns
   hold, worst corner        0 ns                  +0.080 ns
   DRC markers, filled GDS   0                     0 (862 rules)
   LVS                       clean                 clean
   IR drop VDD / VSS         0.8%                  0.176% / 0.078%
   power, workload, typical  -                     51.7 mW
   coverage, lines           90%                   99.1% (538 of 543)
   coverage, branches        90%                   96.8% (211 of 218)
   mutants, all / control    85% / 70%             26 of 30 / 20 of 20
   die area                  1,466,000 um2         1,465,745 um2
   ========================= ===================== ======================

The fill that the partition now draws itself passed every rule of the
deck on its own GDS. Sign-off notes that it leaves the bank SRAMs' inside
to the kit and does not check density at this level; density is judged
on the top's merged GDS. The ``levels`` check of the top reads this run.
