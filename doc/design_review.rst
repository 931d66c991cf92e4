..
   ===========================================================================
   design_review.rst : review findings of the plan and their coverage
   ===========================================================================

============================
Solano-IQC design review
============================

1 Findings
==========

The plan was reviewed once before design work, by readings that had only
the requirements and the plan and worked concrete cases through it. The
plan was then fixed as the specification now states. Each finding is listed
below with its failing case, its severity, the fix and what covers it.
Testbench runs are named by their ``+test`` argument. Coverage marked
planned has no run on record yet. The reference model's self-test has run
and passes, and the testbench cases it generates are in the repository.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 30 27 30

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A wanted signal off DC (carrier at +fs/8) on a balanced receiver.
       Projecting Q onto lagged I gave a = 12.8, taps up to 49 and an image
       rejection falling from 65.7 dB to 3.8 dB.
     - The fit restores properness, (T + H) c = r (specification,
       section 4.2).
     - Model self-test (run): 82.3 dB after the fit against 13.6 dB with
       the projection, and 87.4 dB on an imbalanced receiver.
       ``fit_offdc`` with the cases offdc_balanced and offdc_imbalanced
       (run), the probe tone judged against 26 dB on the balanced case.
   * - R2
     - serious
     - Decay off and full-scale input at one gain. R_II(0) wraps after
       2^13 sets, the pivot test fails and that gain never adapts again.
     - Saturating flush add, halving forced at 2^26 or 2^46, 28-bit
       counts, and a fit with a saturated term fails (sections 3.3, 3.4
       and 4.2).
     - ``halving`` (run): halving by decay, with exact sums and counts
       read back. Forced halving and the saturating add are not reached in
       the run time, and no assertion watches the banks (Solano-IQC
       verification, section 6). Model self-test (run) checks the
       saturating add and the forced halving.
   * - R3
     - serious
     - A gain change at sample 100 of a window. Later blocks straddle
       window ends and add lag k+4 products into lag k.
     - Blocks lie on the window's 1,024 grid, and every window end is a
       block end (section 3.3).
     - ``window_grid`` with the case window_grid, every term and count
       compared (run). Model self-test (run) checks the estimator
       against a sample-by-sample restatement.
   * - R4
     - serious
     - Core reset, then a gain change at cycle 10 or a host write at
       cycle 1. The fetch reads words not yet swept, and the sweep
       overwrites the host write.
     - The sweeps are part of reset, the corrector resets to the identity
       set, host accesses answer SLVERR, and each channel fetches its gain
       at the end of the sweeps (sections 5.3 and 6.3).
     - ``reset_core`` and ``reset_both``, with a gain change and a host
       access in the first cycle after reset ends and after the sweeps end
       (run).
   * - R5
     - serious
     - ``axi_aresetn`` alone asserted near a clk edge while a host request
       is pending, so the core captures a half-cleared request. The core
       reset alone does the same to the acknowledge.
     - Both synchronizers act on their own clock's edges, the core keeps
       its own configuration, each side ignores the other's handshake
       during the other's reset, and a pending request completes with
       SLVERR (section 6.3).
     - ``reset_core``, ``reset_axi`` and ``reset_both``: each reset alone,
       in mid-traffic, in every cycle of a transfer, at the minimum length
       and after random host traffic (run).
   * - R6
     - serious
     - A noisy single tone at one gain. Every pivot is positive, a is in
       the hundreds and clips in Q2.14.
     - A pivot below 2^-20 of its diagonal entry, P not positive or a
       coefficient out of range fails the fit and the old set stays
       (section 4.2).
     - ``fit_reject`` with the case single_tone (run). Since the diagonal
       load of section 3 below, the tone's fits pass with a bounded set
       instead of failing, and the model's tone sweep leaves 31 to 85 dB
       of image rejection at +fs/8 (specification, section 4.5). The tests
       of section 4.2 still stand behind the load.
   * - R7
     - serious
     - A 2x2 bank block in the middle of the partition leaves 460 x 540 um
       in the west for 17,400 cells, which need 1.7 to 1.9 times that.
     - The bank block moves to the east end and the lanes lie west of it
       (section 8.1).
     - Placement and routing runs of iqc_channel, with the layout picture
       (run).
   * - R8
     - serious
     - 6,000 scan flops at 69 um2 and 23,000 other cells need about
       1.42 mm2 at 62%, not 1.15 mm2.
     - First cut of 2,380 x 595 um, derived again from the first
       synthesis (section 8.1).
     - Cell and area report of the first synthesis and the floorplan
       check's utilization over row area on the placed partition (run).
   * - R9
     - serious
     - A top of 2,240 x 2,690 um with 60 um margins gives the top's cells
       31 to 39% of their area, while the sign-off figure, which counts
       macros, reads 85%.
     - 30 um margins, channels without rows, a north band sized at 64%,
       and utilization measured over row area (section 8.2).
     - Floorplan check's utilization over row area on the placed top
       (run). The outline goal joins at RTL freeze.
   * - R10
     - minor
     - At LANES = 32 a set is 131,072 cycles, but 64 fits at 4,096 cycles
       take 262,144. Set ends during a busy solver had no rule.
     - 2,048 cycles per fit, and set ends merge into a pending bit per
       channel (sections 4.1 and 4.4).
     - ``workload`` (``FIGURE set_cycles``) and the short windows of
       ``latching``, where a set-done that finds its channel pending merges
       into it (run).
   * - R11
     - minor
     - The solver rewrites the set in use word by word, so about 8 samples
       are corrected with a mixed set (about 50 with host writes).
     - One fetch after the last word of a solver burst, fetches of that set
       held during it, host writes only through COMMIT (section 5.3).
     - Testbench check in every run that each output sample is explained
       by one set written as a whole, under solver writes in ``workload``,
       ``fit_offdc`` and ``latching`` and host writes in ``registers`` and
       ``gain_switch`` (run).
   * - R12
     - minor
     - Host reads of monitor terms through registers that the solver
       retakes mix gains, and a 48-bit term read as two words can tear.
     - Atomic per-term reads through TERM_SELECT (interface, section 3.1).
     - ``registers``, reading terms while accumulation runs and checking
       each 48-bit value against the testbench's reference (run).
   * - R13
     - minor
     - Decay toggled while a snapshot writes back, so R_II(0) is halved
       and R_II(1) to R_II(7) are not, and the matrix goes indefinite.
     - Decay is latched at the snapshot's start, the window length at the
       set's start and the threshold at the fit's start (section 3).
     - ``latching``, changing these registers during snapshots, windows
       and fits (run).
   * - R14
     - minor
     - THRESHOLD 0, or a gain seen only in window 0 while the fit also uses
       window 1, sends 0/0 to the reciprocal.
     - Every window count a fit uses is compared with max(THRESHOLD, 1)
       (section 4.2).
     - Model self-test (run). ``fit_reject`` with the case window_only at
       THRESHOLD 0 (run).
   * - R15
     - minor
     - A point on the partition's north edge over the middle of a north
       bank is at least 155 um from the nearest cluster of a 200 um grid.
     - Clusters also lie at most 150 um apart along each bank pair's pin
       edge (section 8.1).
     - Spare-cell check on the routed partition, over macros included
       (run): farthest core point 149.1 um from a cluster.

2 Derived figures awaiting a run
================================

Some figures of the specification are derived rather than measured. They
are listed below with the run that will confirm them.

.. table:: Derived figures

   =================================== ============== ============================
   Figure                              Derived value  Run or report
   =================================== ============== ============================
   gain switch, worst case             33 cycles      ``gain_switch``: 33 measured
   corrector latency                   7 cycles       ``workload``: 7 measured
   solver cycles per fit               about 1,625    ``workload``
   reset lengths (8 clk, 4 axi_aclk)   sufficient     ``reset_both``
   partition outline                   2,380 x 595 um first synthesis
   =================================== ============== ============================

3 Changes after the review
==========================

Layout and the testbench showed faults in the plan that changed the
architecture after the review. They are listed below with the report that
called for each. Their own review is given in section 4.

.. table:: Changes after the review

   ============================== ============================================= ===================================== ================================
   Change                         Failing case                                  Fix                                   Covered by
   ============================== ============================================= ===================================== ================================
   partition status registered    top placement: -1.97 ns from a partition's    every partition output registered     top placement runs, ``latching``
                                  sts_ready through an AND into the solver      in the band before any logic
   boundary reset synchronizers   top placement: -0.70 ns reset recovery 2.9 mm a two-flop synchronizer on each side  ``reset_core``, ``reset_both``,
                                  from the synchronizer; a later fix released   of each channel, bypassed in test     scan shift check of the top
                                  a cycle late, and another fed far flops from
                                  a first stage
   six top scan chains            3,764 core-clock flops at the top needed      scan ports grow to 37, chains 32      floorplan check, scan shift check
                                  four chains of at most 1,000 plus one for     to 36, and to 38 once the staged
                                  the register clock, and the staged            coefficient writes came in
                                  coefficient writes bring 4,206, which need
                                  five
   INFO register, sts_lanes       the testbench cannot see the lane count       constant partition output decoded     ``workload`` (FIGURE lanes)
                                                                                into a register
   wider side margins             top global route overflowed (241 gcell        margins widened to carry the          top routing runs
                                  edges) over the partitions                    partition buses on Metal2 to Metal5
   staged host coefficient        a gain change between two host writes of one  host writes to words 0 to 2 held in   ``commit_staging``, ``registers``
   writes                         set fetched a mix of new and old words, and   a staging buffer until COMMIT, which
                                  a solver burst between them left a mixed set  writes them as one burst, and bursts
                                  in the memory                                 and fetches of a channel exclude
                                                                                each other
   diagonal load in the fit       band sweep: no fit of a 0.15 fs wide signal   2^-s R_II(0) added to the diagonal    model self-test and band sweep,
                                  40 dB above the noise passed, because T + H   of T + H, s from the smallest used    ``fit_band``, ``fit_offdc``,
                                  is built from terms of separate windows       window count                          ``fit_reject``
   skew between the clock ports   axi_aclk 0.2 ns after clk at the pins breaks  the integration notes bound the skew  flat timing and sign-off timing
                                  hold on a crossing closed at zero slack, and  to 0.2 ns either way, and the SDC     of the top in both modes
                                  the block's constraints allowed for none      adds it to the uncertainty between
                                                                                the two clocks
   configuration after a reset    rst_n alone returns a core copy of CONTROL    already held: the settings live only  ``reset_config``
   of one domain                  to its reset value while the register file    in the core registers, reached by
                                  still reads the old one, and the reverse      the request path, which answers
                                  after axi_aresetn alone                       SLVERR while the core is in reset
   ============================== ============================================= ===================================== ================================

4 Review of the changes
=======================

The changes of section 3 were reviewed by readings that had only the
requirements and the specification, and that worked concrete cases through
the die growth and margins, the six top scan chains, the reset synchronizer
on each side of each channel, the diagonal load, the staged host writes,
the clock-port skew and the band's size. Where a finding rested on a rule
of the Solano-IQC interface, which those readings did not have, it was
settled against the interface and the RTL. Each finding is listed below
with its failing case, its severity, the fix and what covers it. Finding
F14 came up while F11 was settled against the RTL. Coverage marked none
yet has no run on record.

.. list-table:: Findings on the changes
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The top pin table gave 36 chains and 193 north pins against 38
       chains in section 10. A top built to it has 4,206 core-clock flops
       on four chains, over 1,000 each. The partition's north edge was
       short of ``sts_lanes`` in the same way (81 for 87).
     - serious
     - Tables corrected to 197 and 87 pins (specification, section 8).
       The RTL, the flow and the interface already had 38 chains.
     - Scan shift check of the top, 38 chains (run).
   * - F2
     - Channel 0 changes gain at cycle 0 and again at cycle 4, or a burst
       to channel 0 posts a second fetch while the first fetch's
       coefficients are still on ``coef_*``. The order of the two
       transfers was not stated.
     - minor
     - No RTL change is needed, because word 0 of the newer fetch restarts
       the transfer and drops the older commit, so only the newest set
       commits. Stated in section 5.2.
     - ``fetch_restart``, which fails with the restart taken out of the
       coefficient load. ``gain_switch`` alone still passes without it,
       because there the second fetch waits behind other channels and is
       merged.
   * - F3
     - The 0.2 ns skew between the clock ports, added to the uncertainty
       between the clocks, was not in the specification.
     - minor
     - Skew and uncertainty table added (section 6.1), as the
       constraints already had them.
     - Flat timing and sign-off timing of the top in both modes (run).
   * - F4
     - The load-shift table gave s = 7 at n = 2^25 - 1 and s = 8 at
       2^27 - 4 to 2^27 - 1, where FP32 rounding gives 8 and 9.
     - minor
     - Table given in integer counts with both boundaries moved (section
       4.2). The RTL, the model and the testbench's fit already round to
       nearest even.
     - Documentation only.
   * - F5
     - With ``snap_decay`` and n = 2^21, s is 6 before halving and 5
       after. Which count the fit uses was not stated.
     - minor
     - The snapshot streams the values from before the halving, and the
       fit uses those (section 3.4, and the interface, section 6.3).
     - Documentation only.
   * - F6
     - The band was derived as 405 um deep but summed as 400 um, which
       puts the top at 65.1%.
     - minor
     - Derivation rewritten with the margin strips and the built
       margins, and the floorplan script's own sizing of the band from
       the netlist (section 8.2).
     - Floorplan check's utilization on the placed top (run
       solano_iqc_route_04b, 61.7%).
   * - F7
     - Rows in the side margins were left out of the top's row area, so
       the outline measured 51 to 55% against 64%.
     - minor
     - The margin rows are strips of 25 um, and the band's rows are the
       rows needed less the strips' rows, as the floorplan script already
       computes (section 8.2).
     - Floorplan check's utilization on the placed top (run
       solano_iqc_route_04b, 61.7%).
   * - F8
     - The partition's west part was 830 um against 1,087 um in the
       first cut, and the first cut held its cells at 62.3%.
     - minor
     - First cut stated at 62.3%, and the outline derived again from
       the first synthesis, 2,423.52 x 604.80 um (section 8.1).
     - Floorplan check's utilization on the routed partition (run
       iqc_channel_route_02, 62.1%).
   * - F9
     - The units table had one synchronizer per clock domain (20 cells)
       and section 6.2 two, against ten in section 6.3.
     - minor
     - Ten synchronizers, about 30 cells, and every one bypassed in test
       mode (sections 2 and 6.2).
     - Documentation only.
   * - F10
     - COMMIT with an empty buffer or of another channel had no stated
       outcome, and the gain-switch bound needs it to make no burst.
     - minor
     - Already in the interface, section 3.2: such a COMMIT only posts a
       fetch. Stated in sections 5.2 and 5.3 with the order of solver and
       host bursts to one set.
     - ``commit_staging`` and ``gain_switch`` (run), which commit with
       nothing staged and commit another channel.
   * - F11
     - After ``axi_aresetn`` alone a half-staged set stays and every
       write to another set answers SLVERR. Only COMMIT or a core reset
       empties it.
     - minor
     - The interface, section 3.2, keeps the buffer across that reset on
       purpose. The RTL has no discard, so section 5.3 gives host
       software a procedure that finds the staged set and commits the
       memory's own words.
     - ``commit_rules``, which keeps a staged set across the reset and
       runs the procedure, and fails on a coefficient store that ignores
       the strobes in its conflict test.
   * - F12
     - Sections 5.2 and 5.3 gave different starts and ends of the time
       a burst holds its channel's fetch.
     - minor
     - Section 5.3 refers to section 5.2, whose rule the RTL follows:
       from the cycle after the solver begins to two cycles after its
       last write, and from the cycle after COMMIT reaches the store to
       the last write.
     - ``gain_switch`` (run) measures the bound. No assertion watches
       the hold.
   * - F13
     - With the load the corrected cross-correlations are
       a 2^-s R_II(0) c_j, not zero. The 50 dB claim fails for the signal
       at DC (41.2 dB), and 7 dB holds at window_log2 = 16 only.
     - minor
     - Sections 4.2 and 4.5 corrected, with 2 dB at window_log2 = 10 and
       the 27.3 dB placed at 0.02 fs.
     - Documentation only.
   * - F14
     - A term read of channel 0 waits for the solver's snapshot of
       channel 0, and ``axi_aresetn`` is held low for 4 cycles from
       12 cycles after the read was issued. The first access after the reset (a
       read of CONTROL, or a write of THRESHOLD) is answered OKAY with
       the dropped read's response, 0, and is not performed. A directed
       simulation of the RTL failed so in 16 of 16 tries.
     - serious
     - Design fault in the core's request service, which answered the
       request pending when it finished, though the request it served
       fell meanwhile. The core now marks a request that falls before its
       answer and answers nothing for it (RTL change, section 6.3).
     - ``reset_axi_wait``, failing 16 of 16 on the RTL before the change
       and passing after it; ``reset_axi``, ``reset_core``,
       ``reset_both`` and ``reset_config`` pass with the change.

The readings also worked the outline and chain arithmetic, the side
synchronizers released a cycle apart either way, the load's derivation,
window map and solver budget, and the gain-switch bound with both bursts
in the way, and found no fault there.

5 Review of revision 2
======================

Revision 2 adds bit 12 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` (a refused
staging write) and reads the ID as 0x5149_4302. It was planned as a
metal-only change of the routed release 1.2 top, and the plan was reviewed
by reading before any work on it. Each finding below gives the failing
case, its severity, the fix and what covers it.

.. list-table:: Findings on revision 2
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A patch that copies the fan-in cones of the new and changed
       registers from the revision's netlist needs the write decode of
       ``IRQ_STATUS`` and ``IRQ_ENABLE``, the read multiplexer of bit 12
       and the core-ready term again, which is some 60 gates. The band
       holds 24 clusters, and about six lie within 300 um of the register
       logic, each with one NAND2, NOR2, A21OI, MUX2, inverter, buffer and
       scan flop.
     - serious
     - The patch is a difference against the base netlist: it builds only
       the new terms and taps base nets that equal the revision's, each
       pair proved by exhaustive comparison over its inputs. It takes 16
       gates and 2 scan flops of four clusters, and the equivalence check
       proves the patched netlist against the revision's.
     - Run record metal_eco_01; the equivalence of the patched netlist
       and the revision's sign-off run (frozen, equiv, rtl) in
       make_signoff_05.
   * - E2
     - The spare check fails on every spare that the patch wires in (its
       inputs leave their tie), and the layout checks would judge the
       base database, which the patch leaves as it was.
     - serious
     - The patch stage writes the list of the spares it used. The spare
       check leaves them out of the tie test and of the free share, and
       fails on a name that is no spare. Every layout check of the top
       runs again on the patched database.
     - The spare check of the patched top (303 free spares, 1.02%); the
       revision's project checks in the rebuild.
   * - E3
     - A set and a clear of bit 12 in one cycle would need a refused
       staging write and a write to ``IRQ_STATUS`` at once. Both come
       from host accesses, which the core serves one at a time, so the
       case cannot occur, and the order of the two is not observable.
     - minor
     - No fix. Bit 12 keeps the set-wins form of the other bits, and the
       interface document says that the case cannot occur.
     - The monitor of bit 12 in every run of the revision's testbench,
       which fails when bit 12 reads set after an answered clear with no
       refused write since; seen failing on a mutant in which a set meets
       the clear (verification document, section 13.2).
   * - E4
     - A reset of the register interface alone, applied while a refused
       staging write waits for its answer, drops the SLVERR, but the core
       has already seen the refusal. A bit set only from the answer would
       stay clear, and software could not tell that the write was lost.
     - serious
     - Bit 12 is set from the core's refusal event itself, not from the
       answer, so it is set when the answer is dropped. A reset of the
       register interface alone leaves the bit.
     - ``reset_irq`` in the reset_axi run, whose interface reset drops
       the SLVERR of a refused write and which reads bit 12 set after it;
       seen failing on a mutant that sets the bit only while the request
       stands (verification document, section 13.2).
   * - E5
     - A revision made by editing the released RTL and scripts would stop
       release 1.2 from rebuilding from the work tree, and the base of the
       patch could no longer be shown to be the released layout.
     - serious
     - The RTL, model and testbench changes are patches in eco/, which
       make applies to a copy in the build folder. The revision has its
       own sign-off configuration with the same limits, a frozen table
       and its own goals, and a step of the rebuild compares the base's
       final DEFs with release 1.2's.
     - ``make check-base-solano_iqc`` in make_signoff_05 (both DEFs equal
       release 1.2's); the frozen check of the revision's sign-off run.
