..
   ===========================================================================
   runs.rst : table of layout runs
   ===========================================================================

=========
Run table
=========

Each run that decided something is listed below, newest last, with a
short record of its own beside this file. Slack is at the slow corner with
5% OCV and 0.2 ns setup uncertainty. Area is the standard-cell area.

.. table:: Runs

   ====================== ============== ======== ========== ========= ========== ===== ============ =======
   Run                    Stage reached  WNS (ns) TNS (ns)   Hold (ns) Overflow   DRC   Area (um2)   Commit
   ====================== ============== ======== ========== ========= ========== ===== ============ =======
   ====================== ============== ======== ========== ========= ========== ===== ============ =======
