..
   ===========================================================================
   verification.rst : testbenches of Solano-IQC and their results
   ===========================================================================

============================
Solano-IQC verification
============================

1 Testbench
===========

The self-checking testbench ``solano_iqc_tb`` holds one ``solano_iqc`` as
``dut`` and drives it only at its ports. It generates both clocks, applies
both resets, streams samples into the four channels, and reaches every
register through an AXI4-Lite master. A bit-exact reference of the
corrector and of the estimator, written from the Solano-IQC specification,
judges every output sample and every term that is read back, and the cases
that the reference model generates supply the expected fits.

The testbench runs in the four-state simulator and in the two-state
simulator that the sign-off uses, from the project's root, once for each
``+test=NAME`` argument. The partition has a testbench of its own at its
ports, its design testbench, described in section 8. Several names separated by commas run one after
another in one run, each from its own reset. A run prints ``BENCH PASS`` as its last line when
it counted no error, and ``BENCH FAIL (N errors)`` otherwise. It stops
early after 40 errors, and a watchdog fails it after 3,000,000 core cycles
(``+watchdog=N`` changes the limit). ``+seed=N`` reseeds the bench's own
random generator, a 64-bit xorshift that gives the same stimulus in both
simulators. The bench uses no DPI, writes no file and holds no
hierarchical reference into the design. Its saturation tests (section 11)
place bank words through the testbench's own model of the bank SRAM, the
only input that does not pass the design's ports.

The files are listed below.

.. table:: Testbench files

   ============================= ===================================================
   File                          Content
   ============================= ===================================================
   solano_iqc_tb.sv              clocks, the design, test selection, watchdog
   iqc_tb_util.svh               verdict, random numbers, waits
   iqc_tb_axi.svh                AXI4-Lite master, register-port checks
   iqc_tb_reference.svh          coefficient memory and staging buffer, corrector
                                 and estimator reference, double-precision fit
   iqc_tb_source.svh             sample sources of the four channels
   iqc_tb_scoreboard.svh         sample-path checks, tracking of the set in use
   iqc_tb_host.svh               resets, register procedures, round service
   iqc_tb_tests.svh              workload, gain_switch, registers, halving, latching,
                                 commit_staging
   iqc_tb_tests_fit.svh          cases of the reference model, image rejection,
                                 fit_band
   iqc_tb_tests_reset.svh        reset_core, reset_axi, reset_both, reset_config
   iqc_tb_tests_review.svh       fetch_restart, commit_rules, reset_axi_wait
   iqc_tb_tests_saturation.svh   fit_saturated
   iqc_tb_preload.svh            bank words preloaded through the bank SRAM model
   iqc_bank_sram_model.sv        model of the 256x48 bank SRAM with the preload
   ============================= ===================================================

2 Structure
===========

2.1 Clocks and drive
--------------------

``clk`` has the period given by ``+period_ns`` (6.4 ns by default), and
``axi_aclk`` toggles at every rising edge of ``clk``, so its rising edges
fall on rising edges of ``clk`` in the same time step. The sample sources
change ``rxN_*`` at a rising edge of ``clk`` and the design takes them at
the next one.

The bus master and the reset pulses change their ports on the falling edge
of ``clk``. A waiting process that wrote them on the rising edge raced
every other reader of that edge, and the two-state simulator let the
design and the monitors see the new value one cycle early. The bus is
driven by one process, and callers post a request and wait for its answer,
so at most one transaction is outstanding. In ``registers`` the master
delays ``wvalid`` by 0 to 2 and ``bready`` or ``rready`` by 0 to 3 cycles
at random.

The power-up reset holds both ports low for 8 ``axi_aclk`` cycles, and
is given twice at the start of each run, the second time after 4
``axi_aclk`` cycles high. The core's reset synchronizer has no clear of
its own and can start low in simulation, and the partitions' reset then
has no falling edge at the first reset, so registers with an asynchronous
clear on a gated clock would keep their start values. The reset runs use the minimum lengths of the Solano-IQC interface, section
2.2: 8 ``clk`` cycles for ``rst_n`` and 4 ``axi_aclk`` cycles for
``axi_aresetn``.

2.2 Checks in every run
-----------------------

The checks below run in every cycle of every run, whatever the test.

.. table:: Continuous checks

   ========================== ==================================================================
   Check                      Rule
   ========================== ==================================================================
   sample valid               ``bbN_valid`` repeats ``rxN_valid`` 7 cycles later while the core
                              is out of reset, and is low in reset
   sample pass-through        ``bbN_i`` and ``bbN_gain`` equal the input 7 cycles before, in
                              every cycle out of reset, with ``bbN_valid`` high or low
   corrected sample           ``bbN_q`` equals the interface formula, bit for bit, with one
                              whole set that the design may be using, in every cycle out of
                              reset from the first valid sample on
   set order                  fetch requests (gain changes, COMMIT, solver updates) are served
                              in order; a waiting request may merge into a later one
   gain switch                the new gain's set is in use within 64 cycles of the first sample
                              of the new gain
   COMMIT                     the committed set is in use 256 cycles after the write response
   bus handshake              no accept or response in reset, no response without a request,
                              responses held until taken, no unknown control output, one
                              transaction at a time
   ========================== ==================================================================

Host writes to words 0 to 2 of a set are modelled as the Solano-IQC
interface, section 3.2, gives them: they are held in a model of the staging
buffer, tagged with their set, and reach the memory model only when the
bench commits that channel. Every host write to the coefficient memory is
checked against the response that the buffer's state gives, OKAY or
SLVERR. Reads before the commit must return the old word.

The interface gives ``bbN_*`` for every cycle, 7 cycles after its input,
whatever the valid pattern, so outputs with ``bbN_valid`` low are judged
too. Such an output takes q and i of its own cycle and the last seven valid
I samples. Any set that the design may be using explains it, and it is never
taken as the set in use. Before the first valid sample after a reset the
design's gain, and so its set, is not known, and ``bbN_q`` is judged only
from that sample on. In ``gain_switch`` every host read of the coefficient
memory is compared with the model of the memory.

The scoreboard keeps every fetch request in order, one entry per gain
change or commit even where a set repeats (gains 2, 3, 2, 3), and drops an
entry once a later request is due. Where the solver may rewrite a set, an
output that no known set explains is held until the bench reads back that
channel's set after its round, and must then be explained by it; an output
left unexplained for 200,000 cycles fails.

2.3 Reference
-------------

The reference rounds each sample to 10 bits, keeps the lag line, the
lanes, the blocks on the 1,024-sample grid, the 15-sample hold-off, the
saturating 48-bit sums and 28-bit counts and the halving, for every
channel and gain. Terms read through ``TERM_SELECT`` are compared with it
exactly. Each case gives the sets of the reference model's
double-precision fit, and the bench accepts the design's sets within 8
units of the last place, as the specification, section 4.3, allows. A fit whose verdict lies
within 2^-10 of a failure threshold (status 3 in a case) is not judged.

The bench also fits its own reference terms in double precision by the
rule of the specification, section 4.2, with the diagonal load of T + H
and its shift taken from the smallest used window count. Each verdict of a
case must agree with that fit, and each passing set of the case must lie
within 1 unit of it, so a case made by another rule fails before the
design is judged.

Each checked set is also compared exactly with a bit-true model of the
solver's FP32 sequence, fitted to the same terms and counts. The model
takes the engine's operation order: the reciprocal of each used window
count from the seed table and two Newton steps, the terms scaled by it,
the column Cholesky factorization with the dot terms subtracted in
ascending order and each pivot's inverse square root from its seed and two
steps, back substitution from row 7, the residual power P, and then a and
h_k. Every multiply-add is formed exactly on the unpacked operands and
rounded once to nearest even. Zero and subnormal operands read as zero, a
result below the normal range becomes +0 and one beyond it becomes an
infinity, as in the design. Integer-to-FP32 conversion rounds to nearest
even, and the conversion to fixed point rounds halves up,
floor(x + 1/2), as the specification, section 4.2, states. In the case
fits the model's verdict must also match ``FIT_FAIL``. The 8-unit check
against the double-precision fit stays as a second, independent check of
accuracy.

The exact check is made in ``workload`` (terms read back and the counts of
the run), in ``gain_switch`` (the fit after a core reset) and in every case
fit of ``fit_offdc``, ``fit_reject``, ``window_grid`` and ``fit_band``. It
was seen to fail with mutant 10 of the top on (the fixed-point
conversion's sticky bit stuck at 0): every one of those runs failed on a
negative coefficient one unit nearer zero, for example ``ffe6`` expected
against ``ffe7`` in ``workload``, while the 8-unit check passed.

3 Runs
======

The twelve runs are listed below with what each drives and checks. Three
of them also hold a test from the review of the changes (``reset_axi_wait``,
``fetch_restart`` and ``commit_rules``). The simulated time is as the
two-state simulator printed it at the end of each run in the sign-off's
bench check with the review tests in the runs, 5,673 us in all (one core
cycle is 6.4 ns).

.. table:: Runs

   ============ ============================================================================ =========
   Run          Stimulus and checks                                                          Time
   ============ ============================================================================ =========
   workload     one probe sample per channel (latency); all four channels changing gain      2 ms
                in one cycle over 56 preloaded sets, one again during its fetch (eight
                bursts); imbalanced noise (gain error 4 to 16%, skew 2 to 6.5 degrees) on
                one gain per channel (gains 13 and 14 on channels 1 and 2), a first set
                at window_log2 10 and a second at 16; fitted a within 1.5% and every tap
                within 0.015 of the applied imbalance; channel 1 visits gain 11 in the
                first set and gain 10 in the second, both fits failing their count test;
                ``set_cycles`` exactly one set; estimation stopped early in the third
                set, then each stored set within 8 units of the bench's fit of the
                terms read back, at load shift 3
   gain_switch  32 bursts of gain changes on all channels, 24 with random host reads and     304 us
                writes to the sets of gains 14 and 15 and a COMMIT after every fourth
                write, every third burst at 70% valid; every host read compared with the
                memory model and every word of gains 14 and 15 read back after; at least
                100 switches measured. All four gains changed at each of 36 offsets from
                the issue of a COMMIT whose burst holds channel 1. Channel 2 streams one
                set on gains 6 to 13 and its round fits them; the sets of gains 6 and 7
                coming into use give the spacing of the fits, and switches of all channels
                every 70 to 78 cycles, every other one behind a host burst of channel 2,
                include four placed 16 to 4 cycles ahead of the solver bursts of gains 8
                to 11. Core reset while the fit of gain 13 converts to fixed point: reset
                values and identity sets of channel 2, then one set on gain 6 whose fit
                lies within 8 units of the bench's fit, 16 of its terms read exactly
   registers    reset values, read-only registers, every field, window_log2 limits, byte     345 us
                strobes, DECERR outside the map; every coefficient address line both ways
                and 64 random byte writes, each read back before and after COMMIT;
                SLVERR for a second set while one is staged, word 3 written at once,
                COMMIT without wstrb[0]; COMMIT; 24 term reads during accumulation
                against the reference; round bits, enable mask and write-one-to-clear;
                clear; dropped blocks in DROPS_N and block_dropped
   reset_core   random host traffic, then the reset alone in mid-traffic and in every        118 us
                cycle of a register transfer; SLVERR during the sweeps, ID OKAY, reset
                values, identity set until COMMIT, a gain change and a host access in
                the first cycle after the sweeps. Readiness probe: 24 core resets
                released on both phases of ``axi_aclk``, each followed by one read of
                CONTROL issued 241 to 264 cycles after the reset; every read issued
                before cycle 251 answers SLVERR and every later one OKAY
   reset_axi    run ``+test=reset_axi,reset_axi_wait``. ``reset_axi``: as reset_core for     100 us
                the register-interface reset; core settings, counts and coefficient words
                unchanged, a write either done or not done. ``reset_axi_wait``: channel 0
                streams with THRESHOLD above every count, so that each round is 16
                snapshots back to back. In 16 rounds a term read of channel 0 waits for
                a snapshot, and ``axi_aresetn`` falls for 4 cycles 12 cycles after the
                read is issued. The first access after the reset (a read of CONTROL and a
                write of THRESHOLD in turn) must be performed and answered on its own
   reset_both   as reset_core with both resets together                                      74 us
   fit_offdc    cases offdc_balanced and offdc_imbalanced: terms, counts, verdicts and       492 us
                sets; replay with estimation off; probe tone image rejection on the
                balanced case
   fit_reject   cases single_tone and window_only (THRESHOLD 0)                              407 us
   window_grid  case window_grid, gain changes off the 1,024 grid: every term of every       436 us
                gain with samples, one term of every other gain
   halving      run ``+test=halving,fetch_restart,fit_saturated``. ``halving``: constant     476 us
                input on channel 0 (I 2,040, which rounds to 510, Q -2,048) and, for the
                first two rounds, on channels 1 to 3 (channel 3 on gain 0, the first
                snapshot of its round); sums of every channel after a snapshot with decay
                off and with decay on, then counts of channel 0 through THRESHOLD, once
                above the largest count and once at it. ``fetch_restart``: channel 0 alone,
                with sets on gains 0 to 13. Two gain changes 1 to 24 cycles apart, 24 times,
                the newest gain's set in use after each pair; then 25 host bursts to the set
                of the gain being entered, with the gain change 0 to 24 cycles after the
                COMMIT is issued and the committed set in use after each burst.
                ``fit_saturated``: one set of channel 0 with I.I at lag 14 preloaded near
                the positive limit, which it reaches; the fit must fail and the identity set
                stay (section 11). The time is that of ``halving`` and ``fetch_restart``
   latching     run ``+test=latching,commit_rules``. ``latching``: window_log2 written in    510 us
                mid-set; a set-done while its channel is pending; decay raised and
                lowered in mid-round; THRESHOLD lowered after the fit of gain 4.
                ``commit_rules``: a COMMIT with nothing staged leaves the stored set as it
                is, and a COMMIT of another channel leaves a staged part set in the
                buffer; the staged set is kept across ``axi_aresetn`` alone; the recovery
                procedure of the Solano-IQC specification, section 5.3, then finds it (of
                64 writes without strobes only its own answers OKAY) and empties it with
                the memory's own words, after which another set can be staged
   reset_config run ``+test=reset_config,commit_staging,fit_band``. ``reset_config``:        476 us
                window_log2 12 and decay written, then ``rst_n`` alone; SLVERR while it is
                low and during the sweeps, CONTROL at its reset value, and 2^13 + 1,024
                samples leave every term of windows 1 to 3 at 0; window_log2 12 written,
                ``axi_aresetn`` alone in mid-set, CONTROL and every core setting kept, a
                read-modify-write of decay keeps 12, and the set ends at exactly 2^14
                samples. ``commit_staging``: channel 0 switches to gain 3 after two of six
                host words of its set, keeps the old set whole until COMMIT, then takes the
                new one whole; a COMMIT of another channel leaves the staged set alone; a
                solver burst to gain 6 between host words, after which the memory and the
                corrector hold the solver's set whole and, after COMMIT, the host's.
                ``fit_band``: case band_limited, whose four fits all fail at a pivot without
                the diagonal load and pass with it; the sets within 8 units
   ============ ============================================================================ =========

Each case of the reference model is run from a fresh reset. The bench
writes a distinct set to every gain with samples, streams the case,
compares the reference with every term and count of the case, and then
judges each channel as soon as its round has ended. The fitting cases read
the terms that the fit uses (I.I at lags 0 to 14, Q.Q at lag 0, I.Q and
Q.I at lags 0 to 7) of every gain with samples, and ``window_grid`` reads
all 64 terms of those gains. Gains without samples keep the identity set
and are read at word 0 of both macros.

After the fit of a case, the replay with estimation off covers the whole
case where a spectrum is taken (``fit_offdc``) and its first 1,536 cycles
otherwise, with every output judged against the sets now stored.

In ``latching`` channel 0 streams the first two sets alone, so its rounds
never wait behind another. In the merge part channels 1 and 2 stream one
set and channel 0 two. Channel 0 was served last, so its round starts
after those of channels 1 and 2, which is after its second set-done, and
the rounds must read 3, 1, 1 and 0.

The readiness probe needs the delay of the register path, which the
interface leaves to the design. The AXI4-Lite slave takes a read at the
edge after the master issues it, raises its request to the core 6 cycles
after the issue, and the core samples the request one edge later. A core
that is ready 258 cycles after ``rst_n`` rises must therefore first answer
OKAY to a read issued 251 cycles after it. The probe issues reads at every
cycle from 241 to 262 at least, so a core that turns ready one cycle early
or late is caught.

``fetch_restart`` fails with the restart taken out of the coefficient
load, and ``commit_rules`` fails on a coefficient store that ignores the
byte strobes in its conflict test. ``reset_axi_wait`` failed 16 of 16 tries on the RTL
before commit a95d2ff, where the first access after the reset took the
answer of the dropped request, and passes after it.

4 Figures
=========

The workload run prints the figures below, except ``gain_switch_cycles``,
which comes from ``gain_switch``. The values are those of the sign-off's
bench check of the testbench of commit 100182b. The Solano-IQC
specification, section 11, gives their limits.

.. table:: Bench figures

   ========================== ============ =============================================
   Figure                     Value        Measured as
   ========================== ============ =============================================
   lanes                      16           INFO
   set_cycles                 262,144      cycles between the round completions of
                                           channel 3 after the first and second sets
   corrector_latency          7            cycles from a probe sample at the input to
                                           its corrected sample at the output
   gain_switch_cycles         33           worst cycles from a gain change to the first
                                           sample corrected with the new set, in the
                                           ``gain_switch`` run
   power_from_ns              78,870.4     solver first seen busy after the first set
   power_to_ns                202,313.6    solver last seen busy in that round
   ========================== ============ =============================================

The first set of the workload is short (window_log2 10), and window_log2 16,
written during it, is latched for the second set. ``set_cycles`` is then
the length of one set at the reset window length, with CONTROL and the
gains unchanged over the interval, and the bench requires it to be exactly
4 x 2^16 cycles. THRESHOLD is 400 for the first round and 512 for the
second, so that both rounds fit every main gain and take the same time.

The top's power and IR checks take their activity from the workload run,
between ``power_from_ns`` and ``power_to_ns``, the first and the last
read of STATUS after the first set that shows the solver busy. The four
channels stream imbalanced noise with a valid sample in every cycle over
that window, and the solver fits the first set's round. The run counts,
at those two reads, the valid samples of each channel that the scoreboard
has seen, and the reads of STATUS in between that show the solver busy.
It prints them as a note and fails if a channel was valid in fewer cycles
than the window holds, if a read inside the window shows the solver idle,
or if the round has not ended within 200,000 cycles of the set. STATUS is
read every 48 cycles on average, so an idle gap of the solver shorter than
that can pass unseen. In the top's bench check the window held
19,288 cycles, with 19,288 valid samples on each channel and the solver
busy at 400 of 400 reads::

   NOTE cycle 31795: power window of 19288 cycles: valid samples 19288, 19288, 19288, 19288; solver busy at 400 of 400 STATUS reads

The check was seen to fail once, on a copy of the testbench that was not
committed, in which channel 2 was valid in 99% of cycles during the
sustained estimation. The workload run then failed with the line below,
and also failed its ``set_cycles`` check::

   ERROR cycle 31795: power window: channel 2 valid in 19113 of 19288 cycles

Channel 1 leaves gain 13 twice, in window 2 of each set. Gain 11 takes 435
counted samples in the first set, so it is seen under THRESHOLD 400 and not
under 512. Gain 10 takes 32,793 in the second set, so it is seen in the
second round only through bit 15 of its count. Each round then holds one
fit that fails the count test, ``FIT_FAIL_1`` must read 0x0C00, and a count
register that loses bit 15 leaves gain 10 unseen.

The workload's own bursts reach 30 cycles, which it prints as a note. The
figure comes from ``gain_switch``, where a gain change behind a host burst
of its channel reaches 33 cycles. Switches placed just ahead of a solver
burst, with a host burst of the same channel in the way as well, reach 29
cycles, because the other channels' reads go on while the two bursts hold
the channel. The worst case of 59 cycles that the Solano-IQC specification,
section 5.2, derives was not reached by any switch of the run.

The fitting cases run at window_log2 10, where every used count is below
2,048 and the load shift is 0. The workload's second round is fitted at
load shift 3, so the workload judges those fits as well. Once STATUS shows
the second set's round pending or the solver busy, the bench clears
CONTROL.enable, which takes effect before the first block of the third set
ends, so the banks keep the terms that the second round fitted. After the
round it reads the 32 used terms of each channel's gain and fits them in
double precision. The window counts follow from the stimulus. Every window
holds 1,024 + 65,536 samples, less the 15-sample hold-off in window 0, and
channel 1 also loses in window 2 the 450 and 32,808 samples of its visits
and a hold-off after each return. The smallest counts, 33,272 on channel 1
and 66,545 on the others, both give load shift 3. Every coefficient must
lie within 8 units of the bench's fit. At commit d864aca all 36 agreed
exactly.

5 Review findings
=================

The runs that cover each finding of the design review are listed below.
Findings R7 to R9 and R15 concern the layout and are covered by its runs.

.. table:: Coverage of the review findings

   ====== ========================================================================
   No.    Run and check
   ====== ========================================================================
   R1     ``fit_offdc``: balanced and imbalanced off-DC cases, sets within 8 units
          of the properness-restoring fit, probe tone at +fs/8 of at least 26 dB
          on the balanced case
   R2     ``halving``: decay halving and the counts after it, exact; forced halving
          is not reached (section 6)
   R3     ``window_grid``: gain changes off the grid, every term of each gain with
          samples and every count compared with the reference
   R4     ``reset_core``, ``reset_both``: gain change and host access in the first
          cycle after reset and after the sweeps, identity set until COMMIT
   R5     ``reset_core``, ``reset_axi``, ``reset_both``: each reset alone and both,
          in mid-traffic, in every cycle of a transfer, at the minimum length
   R6     ``fit_reject``, case single_tone: the fit fails and the old set stays in use
   R7     layout: first placement of the partition
   R8     layout: first synthesis and the partition's utilization
   R9     layout: the top's utilization
   R10    ``workload`` (``set_cycles``), ``latching``: set-done merged into a pending
          channel
   R11    every run: each output sample is explained by one whole set, under solver
          writes (workload, fitting runs, latching) and host writes (registers,
          gain_switch, reset runs); ``commit_staging``: a gain switch between host
          words and a solver burst between host words
   R12    ``registers``: 24 term reads during accumulation, each equal to a value the
          reference held during the read
   R13    ``latching``: window_log2, decay and THRESHOLD written during sets,
          snapshots and fits
   R14    ``fit_reject``, case window_only at THRESHOLD 0
   R15    layout: spare-cell distance on the placed partition
   ====== ========================================================================

6 Checks not made
=================

The checks below are not made by the testbench, for the reason given.

- A count of 2^26, which also sets the halving flag, and the count limit
  of 2^28 - 1 need 2^26 to 2^28 samples in one window and gain, far beyond
  the run time. The counts are registers of the partition, which no model
  can preload, so neither is reached. Sums at 2^46 and at the 48-bit
  limits are reached from preloaded bank words (section 11), not by
  streaming. No assertion watches the bank sums for a wrap, because the
  bench does not reach inside the design; every term that is read is
  compared exactly.
- The image-rejection floor of 26 dB on the probe tone is applied to the
  balanced case only, because the imbalanced receivers' own image is not
  known to the bench. It is judged on channels whose fits all pass, which
  leaves out channel 3 of offdc_balanced, whose fit fails at pivot 7 as the
  case expects. The image rejection of the signal itself is printed only.
- A term read costs about 57 cycles, so the fitting cases read only the
  terms that the fit uses, and gains without samples are read at one term
  in ``window_grid`` and not in the fitting cases. The reference is still
  compared with every term and count of each case.
- Scan (``test_mode``, ``scan_en``, ``scan_in``) is held at 0, so the
  synchronizers' bypass is not exercised. ``scan_out`` is not checked,
  because the routed netlist drives it from the chains.
- The runs use LANES 16 only, the value built.
- After the core reset alone, ``reset_config`` streams 2^13 + 1,024
  samples, which tells window_log2 16 from 13 and below (the 12 written
  before the reset included) but not from 14 or 15. A whole set at 16 would
  take 262,144 cycles.
- The snapshot stream of the partition sends the 2W words of the counts in
  consecutive cycles, so the solver's handling of a pause between the two
  words of a count is not reached from the chip's ports. The top-level
  testbench holds the partition as built and cannot replace it.
- Fits outside the runs named in section 2.3, case gains whose verdict lies
  near a threshold (status 0 or 3) and the sets of failed fits are not
  compared with the FP32 model. The chip uses four windows, so the model's
  second batch of reciprocals (more than eight used windows) is not
  exercised.
- By reading the solver's collect logic for the FP32 model: with an odd
  number of used windows below 9, the last used count is not written to
  the working store. No configuration of this chip uses an odd number of
  windows (16 lanes use 4), so no run reaches it, and the model would
  disagree with the design there.
- A reset pulse with no clock edge in it is not driven, because the
  interface requires both clocks to run through a reset of at least 8
  cycles.

7 Results
=========

The results below are from commit befccb3, on the RTL of commit 51f77ed.
Every run passed in the four-state simulator (each test alone and the
twelfth run as one), in the sign-off's bench stage of the top level and in
the unmutated runs of the partition's mutant check. The times are wall-clock seconds from the
logs, on a machine whose load average stood between 16 and 27, so they
overstate what an idle machine takes. The four-state times include the
compilation of each run.

.. table:: Results of the runs

   ==================================== ========= ================ ================ ================
   Run                                  Result    Four-state (s)   Two-state, top   Two-state,
                                                                   level (s)        partition (s)
   ==================================== ========= ================ ================ ================
   workload                             pass      14               16.4             19.7
   gain_switch                          pass      3                0.7              0.9
   registers                            pass      4                4.0              3.3
   reset_core                           pass      3                0.4              0.9
   reset_axi                            pass      1                0.3              0.6
   reset_both                           pass      3                0.9              0.7
   fit_offdc                            pass      5                5.6              3.8
   fit_reject                           pass      5                5.4              3.9
   window_grid                          pass      5                5.9              3.4
   halving                              pass      3                3.1              2.0
   latching                             pass      5                4.4              7.5
   reset_config,commit_staging,fit_band pass      6                3.7              5.9
   total                                          57               50.8             52.6
   ==================================== ========= ================ ================ ================

The top's runs took 50.8 s of wall-clock time against the 40 s limit, and
the sign-off's figure ``rtl_simulation_s`` for the same stage is 35.5 s.
The partition's unmutated runs took 52.6 s.
The twelfth run adds 493 us of simulated time to 4,731 us, about 10%.

Coverage and mutants are listed below. The partition's figures are taken
with the same testbench, through ``dut.u_channel0`` to ``u_channel3``.
Coverage was not run again at commit befccb3. The top's mutant figures are
from a later check, given after the partition's survivors.

.. table:: Coverage and mutants

   ============================ ======================= =======================
   Measure                      solano_iqc              iqc_channel
   ============================ ======================= =======================
   lines and branches           pass at 89ab55c         pass at 89ab55c
   mutants over all modules     25 of 30 (26 needed)    26 of 30 (26 needed)
   mutants in control logic     14 of 20 (14 needed)    20 of 20 (14 needed)
   ============================ ======================= =======================

What coverage does not reach is the saturating add and the forced halving,
a fit with a saturated term, FP32 overflow in the solver, the bypass in
test mode, and the default arms of state decoders.

The ``workload`` run catches mutant 17, bit 15 of the count of window 2,
gain 10, without a longer run. Channel 1 spends 32,793 counted samples on
gain 10 in window 2 of the long set, so that gain 10 is seen in the second
round only through that bit, and ``FIT_FAIL_1`` reads 0x0800 instead of
0x0C00 with the mutant (cycle 294,795). The survivors are listed below.

.. table:: Surviving mutants of the partition

   ====== ===================================== ==============================================
   No.    Change                                Reason
   ====== ===================================== ==============================================
   5      bank 2 read enable held during writes The bank writes through to its output, but a
                                                captured word is used only after a read of its
                                                own bank in the cycle before (every bank in a
                                                snapshot or drain, the named bank in a term
                                                read)
   15     48-bit saturation                     Needs about 2^28 full-scale samples. Caught
                                                since by ``sum_saturation`` (section 11)
   23     forced-halving flag                   Needs about 2^28 full-scale samples. Caught
                                                since by ``forced_halving`` (section 11)
   24     default arm of the bank state         The mutated constant serves only states 5 to 7,
          decoder                               which no reachable state enters
   ====== ===================================== ==============================================

Mutants 5 and 24 cannot change an output that the chip's ports show, and
15 and 23 need more samples than the limit allows. Mutants 21 (shadow
coefficient 1 loaded without its valid) and 93 (shadow coefficient 8
loaded by every word) change only what the partition's own coefficient port
shows, and the partition testbench of that time, then run beside the
top-level testbench for the coefficient port alone, caught both. The
mutant figures of the partition above are from those two testbenches
together. At a release only the design's own testbench counts, which was
then the top-level testbench, with 25 of 30, one short of the bar. The
partition testbench of section 8 has since replaced it.

The top's mutant figures are from the sign-off's mutant check
(``--only mutants -j 4``) on the testbench of commit ebddd14 and the RTL of
commit 21819ad, with the twelve runs as they stood before the review tests
of commit e31af20 joined them. Every run passed with no mutant on. The
solver engine's text changed in commit 21819ad, so the draw in control
logic now holds mutant 109.

The clean ``make signoff`` at commit 74830de (run record make_signoff_01),
with the twelve runs including the review tests, gave the same counts in
its whole sign-off runs: the top 25 of 30 over all modules (survivors 9,
10, 12, 15 and 29) and 14 of 20 in control logic; the partition 26 of 30
and 20 of 20, of which its design testbench alone catches 25 of 30 and 19
of 20. Coverage there was 99.0% of lines and 97.6% of branches at the top
and 99.1% and 96.8% in the partition. The bench check's runs took 44 s at
the top and 42 s in the partition, with other sign-off runs on the machine,
against the sign-off command's 40 s, which it gives as a note. Measured
again on its own with no other run on the machine (``--only bench -j 8``,
load average 1.6, after the release runs), the top's bench runs took 48 s.
So the bench is over the 40 s at the final testbench; it was not split or
shortened, since every testbench change would need both levels' whole
sign-off again.

The ``workload`` run catches mutant 32, which inverts bit 3 of the load
shift less one, because 26 coefficients of its fits at load shift 3 then
differ from the bench's fit by more than 8 units, by up to 219. The
``halving`` run catches mutant 107, which keeps the decay from a channel's
snapshots, and mutant 94, which makes channel 3's snapshot take the decay of
the request before it, both at the decay-on check. The readiness probe of
``reset_core`` catches mutant 96, which makes the core ready without the
partitions' sweeps: the first OKAY comes to a read issued 250 cycles after
the reset instead of 251. The read check of ``gain_switch`` catches mutant
103, which lets a host access take the memory in the cycle of a fetch read,
so that from cycle 8,813 on reads return the word of the fetch.

The survivors are listed below. The reasons marked "by reading" come from
the RTL and were not simulated beyond the runs of the bench.

.. table:: Surviving mutants of the top

   ====== ===================================== ==============================================
   No.    Change                                Reason
   ====== ===================================== ==============================================
   9      corrector partial product of channel  Loaded in every cycle from the input register
          2 not reset                           and the I line, which the reset clears, and
                                                the clocks run through every reset of at least
                                                8 cycles (Solano-IQC interface, section 2.2).
                                                It holds 0 when the reset ends, as with its
                                                reset. All twelve runs pass with it, with
                                                ``bbN_q`` judged while the valid is low too
   10     sticky bit of the fixed-point         Moves a negative coefficient by 1 unit toward
          conversion stuck at 0                 0, inside the tolerance of 8 units of the
                                                Solano-IQC specification, section 4.3. Caught
                                                since by the exact check against the FP32
                                                model (sections 2.3 and 9)
   12     FMA product stage not reset           Loaded in every cycle from the first stage,
                                                which the reset clears (by reading).
                                                ``gain_switch`` passes with it across a core
                                                reset during a fit
   15     leading-zero count, node 1 of the     The bits below the 48-bit value are padded
          lowest level                          with ones, so the changed input is always 1
                                                and the mutant changes nothing (by reading)
   29     flush-ready flag of channel 2 not     A flag left set by a reset drains the cleared
          reset                                 flush register after the sweeps, which adds 0
                                                to the sums and the count of gain 0, window 0
                                                (by reading)
   92     counts taken without their valid      Acts only if the snapshot stream pauses
                                                between the two words of a count. The
                                                interface allows gaps, but the partition sends
                                                the counts in consecutive cycles (by reading)
   95     batch flag of the reciprocal phase    Only the flag changes. It is set after the
          set after every normalization         normalization of each fit, where no later
                                                step reads it, and cleared when the next fit
                                                starts (by reading). ``power_from_ns`` and
                                                ``power_to_ns`` equal those without it
   97     channel 3's request index loaded in   The index changes only with a request, so the
          every cycle                           register holds the same value from the cycle
                                                after each request on (by reading)
   100    saturation test of one term word      Needs a saturated 48-bit sum, about 2^28
                                                full-scale samples. Caught since by
                                                ``fit_saturated`` (section 11)
   101    fixed-point valid not reset           Loaded in every cycle from the pipeline's
                                                valid, which the reset clears. ``gain_switch``
                                                resets the core while a conversion is in
                                                flight, and the recovery and the fit after it
                                                pass with the mutant
   109    store hazard taken on a different     Fits wait where they need not, and no read of
          address instead of the same one       the working store meets a write of its own
                                                address. The sets of two fits of
                                                ``gain_switch`` come into use 1,652 cycles
                                                apart instead of 1,604, inside the budget of
                                                2,048 cycles a fit (Solano-IQC specification,
                                                section 4.4), and every result is unchanged
   ====== ===================================== ==============================================

The control-logic bar is met, 14 of 20, with mutants 96 and 103 caught. The
bar over all modules is missed by one mutant, 25 of 30. Of its survivors,
9, 12, 15 and 29 change no output under the interface's reset rules, and 10
changes only what the tolerance of the Solano-IQC specification, section
4.3, allows.

The figures were not taken again with the review tests in the runs. Contrary
to the message of commit ebddd14, the bench has no test of a pause inside a
snapshot count, because mutant 92 cannot be reached from the chip's ports,
and its check of outputs held while the valid is low is the scoreboard's
check of idle outputs, which does not catch mutant 9.

The sign-off's bench check of the same testbench reported
``rtl_simulation_s`` 31.0 s for the twelve runs on a quiet machine. With
the review tests of commit e31af20 in the runs, 5,673 us of simulated time,
the same check reported 44.2 s against the bench's 40 s with the load
average near 10, and noted that a bench over 40 s slows the gate-level
simulation and the mutant checks. A later bench check of commit 100182b,
with the same runs and one other sign-off run beside it, reported 35.2 s.
The bench thus stays under 40 s only on a machine that is not heavily
loaded, and it was not measured on a quiet machine with the review tests.

Continuous integration was run end to end at commit 7b6dda6 from a fresh
clone, with an empty ``HOME`` and an empty build folder. The mutant checks
of both levels ran beside the other steps, and the miss of the top's mutant
bar counted as a listed open item. The figures of the run are listed below.

.. table:: Continuous integration at commit 7b6dda6

   ============================ ====================
   Measure                      Value
   ============================ ====================
   steps passed                 18
   steps failed                 0
   wall-clock time              3,038 s (50.6 min)
   partition mutant check       1,439 s
   top mutant check             1,962 s
   ============================ ====================

It was run again the same way at commit 639f101, the release's documents
in place: 18 steps passed and none failed in 4,215 s (70.3 min), with the
partition's mutant check taking 1,435 s and the top's 1,923 s in the
background.

The bench's time was profiled on the ``workload`` run, built with the
sign-off command's own build commands, with a sampling profiler. The
shares are listed below. The design's own evaluation takes about 88% of
each run, and the runs' time follows their simulated cycles.

.. table:: Where the workload run's time goes

   ============================================== ========
   Part                                           Share
   ============================================== ========
   the four partitions                            35.3%
   the top level (solver, registers, boundary)    18.4%
   change detection between evaluation passes     33.7%
   testbench processes                            5.1%
   coroutines and scheduling                      6.6%
   ============================================== ========

About 18 of the 33.7 points of change detection are the solver's two
leading-zero counters, whose node arrays are compared whole on every
pass. Of the workload's 302,000 cycles, 262,144 are the set that the
throughput figure needs, and about 31,000 more are the set-up and the two
fits around it. The testbench was made cheaper where it could be without
dropping a check (commit bd63471): two-state stimulus and pending-output
arrays, which the simulator no longer randomizes at start-up, the output
path's reset state worked out once a cycle instead of once a channel, and
no process woken on every edge for the watchdog and the timeouts. That cut
the runs by about 4% at the same load (33.7 s to 32.4 s, one core, load
average about 5.5). The build of the old testbench that took 48 s on a
quiet machine after make_signoff_01 took 33.7 s in that comparison, so the
rest of the drop came from the machine, not from the testbench. The bit-true FP32 model added little (its calls are kept
out of line, which keeps the simulator's build to about 12 minutes). The
bench's figure in run make_signoff_02 is given in section 9.

8 Partition testbench
=====================

The self-checking testbench ``iqc_channel_tb`` holds one ``iqc_channel`` as
``dut`` and drives it only at its ports, as the Solano-IQC interface,
section 6, gives them. It is the design testbench of the partition, so the
partition's bench, coverage and mutant checks, and a release of the
partition, judge the partition by this testbench alone. The top-level
testbench of section 1 still runs the four partitions inside the chip at
the top's own sign-off. It cannot be given to the partition's sign-off as
a second testbench, because such a testbench must hold the partition as
its own top.

The testbench takes the sample source, the reference of the corrector and
of the estimator and the scoreboard from the top-level testbench, and adds
the drivers and monitors of the partition's ports and its own tests. Its
files are listed below.

.. table:: Partition testbench files

   ===================================== ===================================================
   File                                  Content
   ===================================== ===================================================
   iqc_channel_tb.sv                     clock, the design, test selection, watchdog
   iqc_channel_tb_ports.svh              coefficient, configuration and snapshot drivers,
                                         status and snapshot monitors, set tracking
   iqc_channel_tb_tests.svh              the tests of table "Partition testbench runs"
   iqc_channel_tb_tests_saturation.svh   sum_saturation, forced_halving (section 11)
   iqc_tb_preload.svh                    bank words preloaded through the bank SRAM
                                         model (shared)
   iqc_tb_util.svh                       verdict, random numbers, waits (shared)
   iqc_tb_reference.svh                  corrector and estimator reference (shared)
   iqc_tb_source.svh                     sample source, channel 0 only (shared)
   iqc_tb_scoreboard.svh                 sample-path checks (shared)
   ===================================== ===================================================

The shared scoreboard is compiled with ``IQC_TB_PARTITION`` defined. It
then judges one channel, with the partition's latency of 5 cycles and its
reset taking effect at the edge that samples ``rst_n`` low, where the chip
has a latency of 7 cycles and a two-flop synchronizer.

8.1 Stimulus
------------

The sample source changes ``in_*`` at a rising edge of ``clk``, and every
other input changes on the falling edge. ``rst_n`` falls after time 0,
because a reset that is low from the start gives no edge and the registers
on gated clocks would keep their start values. A reset holds ``rst_n`` low
for 8 to 12 cycles and drops ``cfg_enable``, which the tests raise again
after ``sts_ready``, as the top does. ``cfg_window_log2`` and
``cfg_enable`` change only while the source is idle. ``test_mode``,
``scan_en`` and ``scan_in`` are held at 0.

Samples are uniform over 12 bits in I and Q and valid in 20% to 100% of
cycles. In the estimation runs the gain changes to a random value after
100 to 700 valid samples, and a change that would fall within 40 samples
of the 1,024-sample block grid is moved 40 samples away from it. In the
coefficient runs the gain steps through 0 to 15 every 30 or 40 valid
samples.
The coefficient port writes the nine words of a set in a random order, a
word first with a random value in 20% of cases and twice in 10%, with 0 to
3 idle cycles between words. In an idle cycle ``coef_valid`` is low and the
bus keeps its index with new data, takes a random index and data, or holds
both. Before some commits every index from 0 to 15 is driven once without
its valid, with data that differs from the shadow set. Of every 16 sets, 10
lie near the identity, 2 hold halves (a = 0x2000, taps 0 or 0x4000 with
either sign, so that every other sum lies exactly half-way), 3 are random
and 1 holds only 0x8000 and 0x7FFF.

The runs are listed below, with the cycles that each took in the bench
check of section 8.3. Each ends with ``BENCH PASS`` when it counted no
error, stops after 40 errors, and fails on a watchdog after 400,000 cycles.

.. table:: Partition testbench runs

   ====================== ============================================================== =================
   Run                    Stimulus                                                       Cycles
   ====================== ============================================================== =================
   coef_order, seed 1, 2  300 whole sets in random orders, 60 part sets of 1 to 8 words, 16,362 and
                          some committed twice, and 40 restarts (a set begun with 1 to 8 16,099
                          random words, then written again in full), all in traffic
   coef_reset             8 resets in the middle of a load with samples flowing; a word  2,928
                          and a commit in the first cycles after each reset; a commit in
                          the cycle after the release
   estimate, seed 1, 2    three streams of 5,000 to 9,000 samples at window_log2 10,     41,277 and
                          each followed by a snapshot of every gain and 8 term reads;    38,762
                          every gain read a second time
   decay                  snapshots with decay on odd gains, then of every gain without; 29,857
                          after a second stream two snapshots of every gain with decay
                          in a row, term reads and a snapshot of every gain without
                          decay
   sum_saturation         in the ``decay`` run, after it: gain 5 preloaded near the      13,482 for
                          48-bit limits and 2^46 (section 11)                            both
   forced_halving         in the ``decay`` run, last: every gain preloaded just below
                          2^46 (section 11)
   windows                window_log2 11, changed to 10 in mid-set, then 12 and 16; a    40,504
                          value of 7 taken as 16
   long_counts            two sets and 5,000 samples at window_log2 14 on gain 10        143,325
                          (counts of 2^15 and more in every window), a snapshot with
                          decay and one after it
   reset_traffic          ``rst_n`` in mid-stream, a second reset during the sweep, a    28,691
                          third during a snapshot, then the first request after it
   clear                  ``cfg_clear`` in mid-set with the source idle; ``cfg_clear``   27,804
                          during a snapshot, which must end first
   terms, snap_race       ``terms``: a term read of every index, term reads before and   14,877 and
                          after snapshots, snapshots with decay before term reads.       21,391 (36,268
                          ``snap_race``: 12 streams that end on a block boundary, each   in one run)
                          followed by a snapshot taken 5 to 16 edges after the last
                          sample
   peak                   three sets at window_log2 10 of full-scale samples in every    29,313
                          cycle, a gain change and a new committed set every 64 samples;
                          a snapshot of every gain and 8 term reads; a part set of 5,000
                          to 7,000 samples, read back with decay and again without
   ====================== ============================================================== =================

Several test names separated by commas run one after another in one run,
each from its own reset and ending with the end-of-run checks, as in the
top-level testbench. ``terms`` and ``snap_race`` share a run so that the
bench keeps the twelve runs that the sign-off allows. ``snap_race`` then
draws its gains and stream lengths after those of ``terms``. The cycles of
these two runs and of ``peak`` are from a bench check of the partition alone.

The ``peak`` run is the partition's power workload. Its samples are
valid in every cycle, with I and Q each of 1,920 to 2,047 in magnitude and
of random sign. The gain steps to the next of the 16 gains every 64
samples, placed 32 samples off the 1,024-sample block grid, so that the
block that a change closes is drained before the grid closes the next one
and no block is dropped. After the 15-sample hold-off 49 of every 64
samples are accumulated, in every lane of every window. The 64 samples
are the bound within which the Solano-IQC interface, section 4.1, requires
the new gain's set in use, and after each change the run writes and
commits a new set near the identity with every word non-zero, as the
top's fetch does. It prints
``power_from_ns`` and ``power_to_ns`` at the first and the last sample of
the three sets, 12,287 cycles apart, and checks the snapshots, term reads
and set-done pulses against the reference after them.

A request taken 2 to 4 edges after the last sample of a block finds the
block still in the partition's input and lane pipeline, and the snapshot
leaves it out. The Solano-IQC interface, section 4.2, requires only that a
snapshot sees every block that ended before it started, and does not give
this pipeline, so ``snap_race`` takes its requests from 5 edges on, where
the partition includes the block.

8.2 Checks
----------

The checks are listed below. They run in every cycle of every run.

.. table:: Partition testbench checks

   ==================== ==================================================================
   Check                Rule
   ==================== ==================================================================
   sample valid         ``out_valid`` repeats ``in_valid`` 5 cycles later, and is low in
                        reset and for every sample that a reset overtakes
   pass-through         ``out_i`` and ``out_gain`` equal the input of 5 cycles before,
                        with ``out_valid`` high or low
   corrected sample     ``out_q`` equals the interface formula, bit for bit, from the
                        first valid sample after a reset on: with the set in use while
                        ``out_valid`` is high, and with any set that may be in use while
                        it is low
   set in use           a commit taken at edge t changes the set from the sample taken at
                        edge t+1 on, neither earlier nor later; a word with
                        ``coef_valid`` low loads nothing, and a reset returns both sets to
                        the identity
   ready                ``sts_ready`` low in reset, high exactly 256 cycles after the
                        first edge with ``rst_n`` high, and low after ``cfg_clear`` until
                        the clear sweep ends; it never falls otherwise
   snapshot             201 words: the header of 4 windows, the counts of each window
                        and all 64 terms of the gain, each equal to the reference; after
                        a snapshot with decay the reference halves that gain
   term read            3 words equal to the reference term
   snapshot port        ``snap_valid`` and ``snap_last`` only between a request and its
                        last word; every request answered within 2,000 cycles
   status               one ``sts_set_done`` pulse for each set that the reference ends,
                        no ``sts_drop``, ``sts_lanes`` 16
   ==================== ==================================================================

The scoreboard learns of a commit only after it has judged the sample
taken at the commit's edge, and then requires the new set from the next
sample on. A set that comes into use one cycle early or late is therefore
caught, where the top-level testbench accepts any order-preserving switch
within its 64-cycle budget.

8.3 Results
-----------

The figures below are from the testbench of commit 695d1ee, each from the
sign-off check and output folder named in the table, with ``-j 4``. The
bars are those that a release applies to the design testbench alone. The
gate-level runs use the synthesized and the final netlist of the last
clean sign-off.

.. table:: Partition testbench results

   ========================== ================ ============ ==================================
   Measure                    Result           Bar          Run (check, output folder)
   ========================== ================ ============ ==================================
   bench, 12 runs             all pass, 3.0 s  under 40 s   ``--only design,bench``, s_bench3
   gate-level, 12 runs on     24 of 24 pass    all pass     ``--only gatesim``, s_gate2
   two netlists, 4 starts
   lines                      99.1%            90%          ``--only coverage``, s_cov3
   branches                   97.2%            90%          ``--only coverage``, s_cov3
   mutants over all modules   26 of 30         26 of 30     ``--only mutants``, s_mut3
   mutants in control logic   20 of 20         14 of 20     ``--only mutants``, s_mut3
   ========================== ================ ============ ==================================

The bench time is the sign-off's ``rtl_simulation_s``. The top-level
testbench, with the shared scoreboard as changed for the partition, passed
its twelve runs in the top's bench check (``--only design,bench``,
s_top_bench, ``rtl_simulation_s`` 30.8 s), with the corrector latency of 7
and the gain switch of 33 cycles as recorded. Coverage misses the
48-bit saturation of a sum, the default arm of the bank state decoder, and
the forced halving and the count saturation, which need about 2^28
full-scale samples (section 6).

The first gate-level run (s_gate1) failed every run from some random
starts with one error at cycle 0, ``snap_valid`` high without a request. A
netlist flop whose reset net starts low sees no falling edge and takes its
reset only at the first clock edge, after the monitor had sampled its
random start value. The status and snapshot-port monitors now judge from
the edge after the first edge with ``rst_n`` low, and every run passes.

Mutant 3 (the partial product of lane 3 not reset) was proved equivalent
in the mutant check and replaced by mutant 30, which the runs catch. The
mutants that the top-level testbench missed as the partition's design
testbench are all caught: 21 and 93 by ``coef_reset``, the first run that
the check reports for them, and 14 (``flush_busy`` stuck at 0) by
``snap_race`` alone. The survivors are listed below.

.. table:: Surviving mutants with the partition testbench

   ====== ===================================== ==============================================
   No.    Change                                Reason
   ====== ===================================== ==============================================
   5      bank 2 read enable held during writes A captured word is used only after a read of
                                                its own bank in the cycle before (section 7)
   15     48-bit saturation                     Needs about 2^28 full-scale samples. Caught
                                                since by ``sum_saturation`` (section 11)
   23     forced-halving flag                   Needs about 2^28 full-scale samples. Caught
                                                since by ``forced_halving`` (section 11)
   24     default arm of the bank state         Serves only states 5 to 7, which no reachable
          decoder                               state enters (section 7)
   ====== ===================================== ==============================================

The new checks were seen to fail on the mutated design of the same check.
The check's own repeat command for mutant 21 (``runs/21.log.cmd`` of
s_mut3) ends with
``BENCH FAIL (40 errors)``, the first at cycle 319, where a sample after the
first commit is not corrected with the committed set, because the decoy
words without their valid had loaded coefficient 1. The repeat command for
mutant 14 fails at cycle 1,508: the snapshot taken 5 edges behind the last
sample of a block reads a count of 0 for window 0, where the reference
holds 1,009. The same binary with no mutant selected passes.

8.4 Checks not made
-------------------

The checks below are not made by the partition testbench, for the reason
given.

- The reference does not follow a dropped block, so gain changes are kept
  40 samples from the block grid and every snapshot and term read is
  taken with the source idle. ``sts_drop`` must stay low, and a drop is
  never provoked. Snapshots and term reads during traffic are not driven.
- ``cfg_clear`` is pulsed only with the source idle, because the reference
  does not follow the blocks that a clear discards.
- The halving flag set by a count of 2^26 and the count limit of
  2^28 - 1 are not reached (section 6). Sums at 2^46 and at the 48-bit
  limits start from preloaded bank words (section 11).
- A commit in the same cycle as a word, and a word with ``coef_valid`` high
  at an index of 9 or more, are not driven, because the interface does not
  define them.
- ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0, and
  ``scan_out`` is not checked, because the chains are stitched in the
  layout and drive it in the final netlist.
- The runs use LANES 16 only, the value built.
- The partition inside the chip, behind the top's input and output
  registers and reset synchronizer, is judged only at the top's own
  sign-off, by the top-level testbench.

9 Results of the release rebuild
================================

The figures below come from the clean ``make signoff`` at commit d23a2a1
(run record make_signoff_02), with the testbenches of that commit: the
chip testbench with the FP32 model of section 2.3 for the top, and the
partition testbench of section 8 for the partition. Both whole runs and
both release runs passed (run record release_1_1).

.. table:: Function checks in make_signoff_02

   ============================ ======================= =======================
   Measure                      solano_iqc              iqc_channel
   ============================ ======================= =======================
   bench runs                   12 of 12 pass           12 of 12 pass
   bench runs, all together     38.9 s                  4.5 s
   gate-level runs              24 of 24 pass           24 of 24 pass
   lines                        99.0% (2,100 of 2,121)  99.1% (538 of 543)
   branches                     97.6% (803 of 823)      97.2% (212 of 218)
   mutants over all modules     26 of 30 (26 needed)    26 of 30 (26 needed)
   mutants in control logic     14 of 20 (14 needed)    20 of 20 (14 needed)
   ============================ ======================= =======================

The top's bench time was taken with the partition's release run on the
machine; the same testbench's runs took 39.3 s in a bench check on a
lightly loaded machine, load average under 4 (the testbench of commit
fe562f7, unchanged since), and 48 s in the top's release run on a loaded
machine, which the sign-off command noted. So the bench is not under 40 s
with margin; its time follows the machine's load. The design's
own evaluation takes most of it (section 7).

At the top, mutant 10 (the fixed-point conversion's sticky bit stuck at 0)
is now caught, first by ``fit_reject``, through the exact comparison with
the FP32 model. The survivors over all modules are 9, 12, 15 and 29, and
in control logic 92, 95, 97, 100, 101 and 109, each with the reason of the
table "Surviving mutants of the top" in section 7. Mutants 21 and 22 were
set aside by the sign-off command's rule for RAM pins and redrawn.

The partition's own testbench catches 26 of 30 over all modules, with
survivors 5, 15, 23 and 24 as in section 8, and 20 of 20 in control logic,
at the whole run and at the release alike.

10 Power workloads
==================

The Solano-IQC integration notes, section 8, hold the static IR drop to 2%
per rail at 1.25 times the peak power, with every channel streaming, every
lane accumulating and the solver running. Each level's power and IR checks
therefore take their activity from a window of one run in which that
holds. The partition's window is the three full-scale sets of the ``peak``
run (section 8.1), and the top's is the solver's round after the first set
of the ``workload`` run (section 4). Both runs print the window as
``power_from_ns`` and ``power_to_ns``, which the sign-off configurations
name as the power window. Both power checks run their workload on the
final netlist.

10.1 Partition
--------------

The figures below are from the partition's whole sign-off run in run
make_signoff_03 (commit d7f9d57).

.. table:: Partition power and IR at the peak run

   ============================== ========================================
   Figure                         Value
   ============================== ========================================
   power window                   1,936.0 to 80,572.8 ns (12,287 cycles)
   power_mw                       55.5
   ir_drop_pct, VDD               0.147% (1.77 mV), limit 0.8%
   ir_drop_pct, VSS               0.074% (0.88 mV), limit 0.8%
   ============================== ========================================

The estimator run, which the partition's checks used up to release 1.1,
draws 38.8 mW, and the partition drew 51.7 mW under the chip's workload in
make_signoff_01, so the peak run lies above both. On the partition layout
of release 1.1 the peak run drew 56.2 mW, with 0.170% and 0.087% of drop
(power and IR checks alone), against 38.8 mW from the estimator run on
the same layout, which the table below breaks down.

.. table:: Partition power by workload on the layout of release 1.1

   ======================= ================= =================
   Figure                  estimate, seed 1  peak
   ======================= ================= =================
   power_mw                38.8              56.2
   internal / switching    28.8 / 9.9 mW     40.5 / 15.7 mW
   clock                   8.1 mW            8.6 mW
   sequential              24.0 mW           34.4 mW
   combinational           6.6 mW            12.5 mW
   SRAMs                   0.08 mW           0.63 mW
   ======================= ================= =================

10.2 Top
--------

A whole run of the top counts each partition at the power of the
partition's own whole run. A run of the power check alone counts a
partition at only what its Liberty view and ``power.macro_mw`` state,
which is nothing, so figures of such runs were taken with
``power.macro_mw`` set by hand, in a configuration that was not
committed. The figures below are from the top's whole sign-off run in run
make_signoff_04, over the power window of 79,036.8 to 202,480.0 ns (19,288
cycles), with each partition at its 55.49 mW. Run make_signoff_03 gave the
same figures.

.. table:: Top power and IR over the workload's power window

   ============================== ==================================
   Figure                         Value
   ============================== ==================================
   power_mw, partitions included  262.3 mW
   partitions (4 x 55.49 mW)      222.0 mW
   ir_drop_pct, VDD               0.747% (8.96 mV), limit 0.8%
   ir_drop_pct, VSS               0.745% (8.94 mV), limit 0.8%
   ============================== ==================================

The drops of the two levels add, as the Solano-IQC integration notes,
section 8, give them. The sums are listed below, with those at 1.25 times
the peak scaled from them, since the drop is linear in the current.

.. table:: Static IR drop of both levels at the peak runs

   ====== ========== ========== ========== ============================
   Rail   Partition  Top        Sum        Sum at 1.25 times (limit 2%)
   ====== ========== ========== ========== ============================
   VDD    0.147%     0.747%     0.894%     1.117%
   VSS    0.074%     0.745%     0.819%     1.024%
   ====== ========== ========== ========== ============================

The top's own margin is the thinnest of these figures. Before the final
layouts, the top's IR check was run with ``power.macro_mw`` set to 56.2 mW
a partition: on the die of release 1.1 it gave 0.755% and 0.773%, and on
the die of 1:1.200, whose taller straps carry the partitions' current
further, 0.753% and 0.752% with the activity of the whole workload run.

10.3 Limits of the workloads
----------------------------

The points below bound what the two windows show.

- The partition's window holds no snapshot or term read, because the
  reference does not follow a block dropped while a snapshot holds the
  flush register. In the chip the solver's snapshots come while the
  channels stream. The top's window holds them, but counts each partition
  at the power of its own window.
- The specification sets no fastest rate of gain changes. The ``peak``
  run steps the gain every 64 samples, the bound within which the new
  gain's set must be in use, which trades 15 accumulated samples of every
  64 for a drain of every lane. A faster or slower rate was not measured.
- The solver's busy bit is seen only in STATUS, read every 48 cycles on
  average, so a shorter idle gap inside the top's window would pass.
- Power is taken from a simulation without cell delays, so glitch power is
  left out, as the sign-off's power check notes.

11 Saturation and forced halving
================================

A sum reaches 2^46 or the 48-bit limits only after about 2^28 full-scale
samples in one gain, so three tests start from bank words placed near
those values instead. The banks are RM_IHPSG13_1P_256x48_c2_bm_bist
macros, and the sign-off configurations of both levels name the
testbench's own model of that macro, ``tb/iqc_bank_sram_model.sv``, in
place of the kit's. It is written from the macro's datasheet: a read or a
write at the rising edge of ``A_CLK`` with ``A_MEN`` high, the bit mask on
writes, the written word on ``A_DOUT`` when ``A_WEN`` and ``A_REN`` are
both high, and the output held between reads. The wrapper ties the BIST
port off, so the model does not implement it, and any BIST access stops
the run with an error.

The model also holds a table of words in a package. While the testbench
raises the package's load flag for one edge, every instance writes the
marked words at their addresses. The testbench does this only after a
reset or clear sweep, with no drain or snapshot under way. The same word
reaches banks 0 to 3 of every channel, so the reference takes it as the
sum of every type of that gain and lag. The counts are registers of the
partition and cannot be preloaded (section 6).

The tests are listed below. The constant input of the partition tests is
I 2,044 and Q -2,048, which round to 511 and -512, so each accumulated
sample adds 261,121 to I.I, 262,144 to Q.Q and -261,632 to I.Q and Q.I at
every lag.

.. table:: Saturation tests

   ================ ================ ===================================================
   Test             Run              Stimulus and checks
   ================ ================ ===================================================
   sum_saturation   partition,       gain 5 preloaded at lags 0 to 3 with -2^47 + 2^20,
                    ``decay``        2^47 - 1 - 2^20, -2^46 + 2^27 and 2^46 - 2^27; one
                                     block of 1,024 samples; the snapshot streams I.Q and
                                     Q.I of lag 0 at the negative limit and I.I and Q.Q of
                                     lag 1 at the positive one, and the gain is halved by
                                     its flag; term reads of every type at lag 0 and a
                                     second snapshot after the halving
   forced_halving   partition,       lag 3 of every gain preloaded at 2^46 - 2^22; 64
                    ``decay``        samples of each gain in window 0 take I.I and Q.Q
                                     across 2^46; every gain halved by its first snapshot
                                     and by neither of the next two; lags 5 and 6 of gain
                                     12 preloaded at 2^46 - 2^24 and -2^46 + 2^24, and 64
                                     samples leave them inside 2^46 without halving
   fit_saturated    top,             channel 0 streams one set at window_log2 10 of noise
                    ``halving``      (sigma 300) with a DC of 200 on I at gain 7, with
                                     THRESHOLD 1; I.I at lag 14 preloaded 10^6 below the
                                     positive limit, and the DC adds about 2.5 x 10^6 in
                                     window 3; ``FIT_FAIL_0`` must read 0x0080, the
                                     identity set must stay, and the terms read back
                                     halved
   ================ ================ ===================================================

Lag 14 enters the fit only through the diagonal of row 7, so a saturated
I.I at lag 14 leaves the fit solvable, and the saturation test alone
makes it fail. ``fit_saturated`` checks this on the FP32 model, which
must fail with status 2 on the reference sums and pass with the term one
below the limit.

11.1 Results
------------

Each test was run against its mutant applied by hand to a copy of the RTL
outside the repository, built with the testbench model and run as the
sign-off runs the bench. Mutant 23 of the partition's check acts on gain
2 alone (the check's own mutated bench fails on gain 2 and no other), so
the copy changed that gain only. The first failing lines are listed
below. The same runs pass on the unchanged RTL in the bench checks of
the table "Function checks with the saturation tests".

.. table:: Runs with the mutants applied by hand

   ======= ==================================== ===================================================
   Mutant  Change in the copy                   Run and first failing line
   ======= ==================================== ===================================================
   15      bank 3 saturates to the positive     ``+test=sum_saturation``, BENCH FAIL (9 errors):
           limit whatever the sign of the sum   ``snapshot of gain 5 at the 48-bit limits: word 18
                                                is ffff, expected 0000`` (cycle 1,740), then words
                                                19 and 20 (``7fff`` for ``8000``), Q.I of lag 0
   23      the snapshot leaves the flag of      ``+test=forced_halving``, BENCH FAIL (5 errors):
           gain 2 set                           ``snapshot of gain 2 twice after the forced
                                                halving: word 1 is 000c, expected 0018`` (cycle
                                                8,632), and 33 words differ
   100     a saturated term never sets the      ``+test=fit_saturated``, BENCH FAIL (40 errors):
           collect stage's saturation flag      ``channel 0: bb_q -526 with bb_valid low (moment
                                                7886, q -483) matches no coefficient set`` (cycle
                                                7,894). The set of the wrongly accepted fit is in
                                                use, and the error limit ends the run before the
                                                check of ``FIT_FAIL_0``
   ======= ==================================== ===================================================

In the whole partition run (``+test=decay,sum_saturation,forced_halving``)
the same lines appear at cycles 31,566 and 40,434, and the top's whole run
(``+test=halving,fetch_restart,fit_saturated``) fails in the same way from
cycle 82,243 in the sign-off's own mutant check (so_top_mut).
``sum_saturation`` passes with mutant 23 and ``forced_halving`` with
mutant 15, so each mutant is caught by its own test.

The function checks of both levels were run at commit 7b6c5c8 for the
partition and 8ed73f2 for the top with ``-j 4``, each into its own output
folder. The figures are listed below.

.. table:: Function checks with the saturation tests

   ============================ ============================ ============================
   Measure                      solano_iqc                   iqc_channel
   ============================ ============================ ============================
   bench runs                   12 of 12 pass                12 of 12 pass
   bench runs, all together     39.5 s                       4.0 s
   lines                        99.3%                        99.8%
   branches                     98.1%                        99.1%
   mutants over all modules     26 of 30 (26 needed)         28 of 30 (26 needed)
   mutants in control logic     16 of 20 (14 needed)         20 of 20 (14 needed)
   gate-level runs              not run                      24 of 24 pass
   output folders               so_top_bench (bench),        so_channel2 (bench,
                                so_top_mut (mutants,         mutants, coverage),
                                coverage)                    so_channel_gate (gatesim)
   ============================ ============================ ============================

The top now catches mutant 100, first through the scoreboard: the set of
the wrongly accepted fit comes into use on channel 0 while the bench still
expects the identity set. Its survivors over all modules are 9, 12, 15
and 29, and in control logic 92, 95, 101 and 109, each for the reason of
the table "Surviving mutants of the top" in section 7. Mutant 97 was set
aside by the sign-off command's rule for RAM pins and redrawn. The
partition's survivors are 5 and 24, for the reasons of section 7.

A first version of ``forced_halving`` (output folder so_channel) took
gain 9 alone across 2^46 and caught mutant 15 but not 23. Mutant 23 keeps
the flag of gain 2 only, so the test now takes every gain across 2^46.

The top's twelve runs took 39.5 s together against the bench's 40 s.
``fit_saturated`` adds 57 us of simulated time to the ``halving`` run
(476 to 533 us), about 0.5 s of that total. The bench thus still has no margin to its
40 s, as in section 9.

The points below are not covered by these tests.

- The preload writes the macros directly, so the tests check the
  arithmetic and the flag at the limits, not the growth of a sum over
  2^28 samples. A fault that shows only while a sum grows that far is not
  aimed at.
- One word reaches all four banks of an address alike, so no test holds
  different sums in the four types of one gain and lag.
- A count of 2^26 and the count limit of 2^28 - 1 are not reached
  (section 6).
- The partition's gate-level check passed on netlists that
  ``make finish-iqc_channel`` built from the unchanged RTL, with the bank
  model in every run. The top's is given in section 11.2.
- The ``FIT_FAIL_0`` and set checks of ``fit_saturated`` were not seen to
  fail: with mutant 100 the scoreboard reaches the error limit first.
- The model stands in for the kit's model in every simulation of the
  sign-off. It was written from the datasheet and is compared with the
  kit's model in section 12.

11.2 Results of the rebuild
---------------------------

Run make_signoff_03 (commit d7f9d57) took both levels' function checks
again on the layouts of the 1:1.200 outline. The figures are listed
below.

.. table:: Function checks in run make_signoff_03

   ============================ ============================ ============================
   Measure                      solano_iqc                   iqc_channel
   ============================ ============================ ============================
   bench runs                   12 of 12 pass                12 of 12 pass
   bench runs, all together     32.0 s                       3.6 s
   lines                        99.3%                        99.8%
   branches                     98.1%                        99.1%
   mutants over all modules     26 of 30 (26 needed)         28 of 30 (26 needed)
   mutants in control logic     16 of 20 (14 needed)         20 of 20 (14 needed)
   gate-level runs              23 of 24 pass                24 of 24 pass
   ============================ ============================ ============================

The top's failing gate-level run was ``window_grid`` on the final netlist
from the first random start. Seven outputs of channel 3 came from a delay
line that still held its random start values, because the partitions'
reset had no falling edge at power-up in simulation. The testbench now
gives the first reset of each run twice (run record make_signoff_03,
section 4). In run make_signoff_04 (commit a681f0f), with that change,
all 24 of the top's gate-level runs passed, the top's bench took 30.4 s
and the partition's 4.5 s, and the top caught 26 of 30 mutants over all
modules and 15 of 20 in control logic (survivors 92, 95, 97, 101 and
109, where 97 was set aside by rule in make_signoff_03). The other
figures of the table are unchanged.


12 Bank SRAM model against the kit's model
==========================================

The testbench ``sram_model_tb`` (tests/sram_model/) holds the kit's model
of RM_IHPSG13_1P_256x48_c2_bm_bist and the bank model of section 11 side
by side, with every input shared. The kit's model is read from the PDK's
sg13g2_sram folder, the macro's file with the 1P core behavioral file,
and is not copied into the project. Both modules carry the macro's name,
so each is compiled into a library of its own (``kit`` and ``project``),
and the configuration ``sram_model_config`` binds one instance to each.
Both are compiled with FUNCTIONAL, as in the scan and reset simulations.
The BIST port is tied off as in the wrapper, and the preload flag stays
low. ``make sram-model-check`` runs the testbench in the four-state
simulator with seed 1. It fails unless the simulation ends without an
error and prints the summary line with 0 mismatches. The CI step ``sram-model`` runs it on every landing.

12.1 Stimulus
-------------

A run has 40,000 cycles of 10 ns. The inputs change at the falling edge
of ``A_CLK``. The first 64 cycles alternate reads and idle cycles, so
the output starts unknown and words are read before any write. After
that every cycle draws one of the access kinds below.

.. table:: Access kinds

   ====================== ====== ===================================================
   Kind                   Share  Inputs
   ====================== ====== ===================================================
   read                   26%    ``A_MEN``, ``A_REN`` high
   write                  26%    ``A_MEN``, ``A_WEN`` high
   write-through          8%     ``A_MEN``, ``A_WEN`` and ``A_REN`` high
   idle                   6%     ``A_MEN`` high, ``A_WEN`` and ``A_REN`` low
   deselected             6%     ``A_MEN`` low, ``A_WEN`` and ``A_REN`` random
   X data                 3%     write, some ``A_DIN`` bits X, ``A_REN`` random
   X mask                 3%     write, some ``A_BM`` bits X, ``A_REN`` random
   X address, read        3%     read, one ``A_ADDR`` bit X
   X address, write       3%     write, one ``A_ADDR`` bit X, ``A_REN`` random
   X select               3%     ``A_MEN`` X, ``A_WEN`` and ``A_REN`` random
   X write enable         3%     ``A_MEN`` high, ``A_WEN`` X, ``A_REN`` low
   X write enable, read   3%     ``A_MEN`` and ``A_REN`` high, ``A_WEN`` X
   X read enable          3%     ``A_MEN`` high, ``A_WEN`` random, ``A_REN`` X
   X clock edge           2%     ``A_CLK`` rises through X for 1 ns, controls random
   X delay select         2%     ``A_DLY`` X, controls random
   ====================== ====== ===================================================

The address repeats the last one in 30% of the cycles and is one of four
fixed words in another 20%, so a word is often read right after its
write. The rest are uniform over the 256 words. The bit mask is all ones
(as the wrapper drives it) in a third of the writes, and all zeros, whole
bytes, a single bit or random bits in a sixth each. Data words are random.

12.2 Checks
-----------

``A_DOUT`` of both models is compared at every falling edge with case
equality, so an X bit must be X in both. The outputs are compared in
every cycle, including those that hold the output. The first ten
mismatches are printed with the cycle, the access kind and both words,
and the run ends with ``$fatal`` on any mismatch. It also fails when one
of the fifteen kinds, an access right after one to the same address, a
read of an unwritten word or a read with X on ``A_WEN`` did not occur.
The summary line reads ``sram-model: N reads compared, M mismatches``.

The kit's model gives X on a read of an unwritten word, on its output
before the first read, and where X reaches the stored word or the output
through ``A_DIN``, ``A_BM`` or ``A_ADDR``. A write to an X address
changes no word. It takes an X on ``A_MEN``, ``A_WEN`` or ``A_REN`` as
low, and ``A_DLY`` is not used. The bank model must give the same word
bit for bit in all of these, with one exception. On a read with X on
``A_WEN`` the kit's model reads the stored word, while the bank model
gives X in every bit that the write would change. From such a read to
the next one, each known bit of the bank model must equal the kit's bit,
and the bits that are X in the bank model alone are counted.

The bank model differs from the kit's model in the three points below.
No sign-off simulation reaches them, so tb/iqc_bank_sram_model.sv was
left unchanged.

- X on ``A_WEN`` during a read, as above. The sign-off command runs its
  simulations in the two-state simulator. In a four-state run the wrapper drives ``A_REN`` from
  ``enable`` and not ``write``, so an X on ``A_WEN`` with ``A_MEN`` high
  also puts X on ``A_REN``, and then both models leave the output alone.
  The bank model is the more pessimistic of the two and was kept so.
- The BIST port. The kit's model switches every input to it when
  ``A_BIST_EN`` is high, while the bank model stops the run on any BIST
  access. The wrapper ties the port off, and the test does not drive it.
- The preload, which the kit's model does not have.

The write-through is compared although the wrapper never raises
``A_REN`` with ``A_WEN``.

12.3 Results
------------

``make sram-model-check`` at commit 5bb2b92 passed in 0.5 s. The
figures below are from its log.

.. table:: Lockstep run at commit 5bb2b92

   ============================================== =========
   Measure                                        Value
   ============================================== =========
   cycles                                         40,000
   reads compared                                 18,383
   reads with every bit known in the kit's model  12,251
   accesses right after one to the same address   7,357
   reads of unwritten words                       352
   reads with X on ``A_WEN``                      1,185
   bits X in the bank model alone on those reads  13,824
   mismatches                                     0
   ============================================== =========

The same testbench run by hand with seeds 2 to 9 gave 0 mismatches in
each run, over 18,472 to 18,825 reads.

The check was seen to fail on a planted difference. A copy of the bank
model in the build folder had bit 8 of the mask forced on, so that bit 8 is written whatever ``A_BM`` holds:

.. code-block:: systemverilog

   merged = (memory[A_ADDR] & ~(A_BM | 48'h100)) | (A_DIN & (A_BM | 48'h100));

It was run with ``make sram-model-check
BANK_SRAM_MODEL=build/verify/sram_model/planted.sv``, which exited with
status 2. The first mismatch and the summary were these lines:

.. code-block:: text

   sram-model: cycle 68 after read at address 8'b01010010: kit XeXXX9XXXXXX, model XeXXX9XXXXXX, bits 000000000100 differ
   sram-model: 18383 reads compared, 10076 mismatches

The copy was then deleted, and the unchanged model passed as above. Two
more copies failed in the same way: a bank model that returns the
written word on a read with X on ``A_WEN`` (``cycle 132 after X write
enable, read``, bits 0000ff000000 known in the bank model and X in the
kit's), and a testbench that never drew the X clock edge and X delay
select kinds (``no cycle of kind X clock edge``).

12.4 Checks not made
--------------------

The checks below are not made, for the reason given.

- The kit's specify block (a 1 ns clock-to-output path and setup and
  hold checks) is compiled out by FUNCTIONAL. Its notifier drives nothing in the kit's model, so a
  timing violation gives no X there either.
- Z on an input is not driven. The design drives every pin of the macro.
- The BIST port and the preload are not compared (section 12.2).
- The test runs in the four-state simulator only. Both models run in the
  same simulator, so a construct that it treats outside the standard
  would be treated alike in both.

13 Revision 2
=============

Revision 2 of the top adds ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 12
(staging refused) and reads 0x5149_4302 at ID, as the Solano-IQC interface
gives in sections 3.1 and 7. The released RTL, testbench and reference
model are kept as they are. The revision's testbench is the released one
with its patch applied, and it runs on the patched copy of the RTL under
the revision's sign-off configuration. The reference model's patch adds the
interrupt registers and the staging buffer's refusal, which its self-test
checks.

13.1 Tests
----------

The tests of the revision are listed below. Each joins an existing run, so
the bench keeps its twelve runs.

.. table:: Tests of revision 2

   ================ ================ ==========================================================
   Test             Run              Checks
   ================ ================ ==========================================================
   ID and enable    registers        ID reads 0x5149_4302 at reset and during the sweeps after
                                     every core reset, and ``IRQ_ENABLE`` written with all
                                     ones reads 0x0000_1FFF
   bit 12 monitor   every run        bit 12 followed from the bus and compared at every OKAY
                                     read of ``IRQ_STATUS``: set after a refused write, clear
                                     after a clear with no refusal since
   staging_irq      latching         writes the buffer takes (its own set, word 3) and reads
                                     leave bit 12 clear; a refused write sets it; ``irq``
                                     stays low until ``IRQ_ENABLE`` bit 12 is written by
                                     ``wstrb[1]``, then follows the enable both ways; writes of
                                     0 and of 1 without ``wstrb[1]`` leave bit 12, a 1 with
                                     ``wstrb[1]`` clears it; a refusal without strobes
                                     followed at once by a clear leaves it clear; after
                                     ``COMMIT`` the same write is taken
   reset_irq        reset_axi        ``axi_aresetn`` alone in mid-traffic: both bits kept and
                                     ``irq`` back; ``axi_aresetn`` falling at each of the 18
                                     offsets of a refused write: bit 12 clear before offset 3
                                     and set from it on, 11 of the 18 resets dropping the
                                     SLVERR; ``rst_n`` alone in mid-traffic with
                                     ``IRQ_ENABLE`` all ones: both bits cleared, ``irq`` low;
                                     both resets together: both bits cleared. The first
                                     access after each reset is to ``IRQ_STATUS`` (SLVERR
                                     after a core reset, then a read at the end of the sweeps)
   ================ ================ ==========================================================

The check that a refused write and a write of ``IRQ_STATUS`` never meet is
made at the ports by the monitor. The bench does not reach inside the
design, and the gate-level runs would have no such internal signals. The
two are separate host accesses, and the register interface serves one at a
time, which the released port checks assert. If a set met a clear all the
same, the set would win and bit 12 would read 1 after an OKAY clear with no
refusal since, which fails the run.

Offset 3 is the delay from the issue of a write to the fall of
``axi_aresetn`` from which the core has refused the write before the reset
drops it. The interface leaves this delay to the design, so it is fixed in
the testbench as measured, like the request delay of the readiness probe.

13.2 Mutants applied by hand
----------------------------

Each check was run against a mutant of the revision's RTL, applied by hand
to a copy outside the repository and run in the four-state simulator with
seed 1. The unchanged copy passed the same four runs (registers,
reset_core, reset_axi and latching, each with its tests of revision 2).
The first failing line of each mutant is listed below.

.. table:: Mutants of the revision applied by hand

   ==== ================================== ============ =====================================================
   No.  Change in the copy                 Run          First failing line
   ==== ================================== ============ =====================================================
   1    bit 12 never set                   latching     ``IRQ_STATUS reads 0x00000000: bit 12 clear after a
                                                        refused coefficient write`` (cycle 80,164)
   2    bit 12 set only while the request  reset_axi    ``reset at offset 3 of a refused write (dropped):
        is still up                                     first IRQ_STATUS read answered OKAY 0x00000000,
                                                        expected OKAY 0x00001000`` (cycle 16,129)
   3    bit 12 cleared by ``wstrb[0]``     latching     ``IRQ_STATUS reads 0x00000000: bit 12 clear after a
                                                        refused coefficient write`` (cycle 80,364), after a
                                                        write of 1 without ``wstrb[1]``
   4    bit 12 drives ``irq`` without its  latching     ``irq 1 with IRQ_ENABLE 0, expected 0`` (cycle
        enable                                          80,173)
   5    bit 12 cleared while the register  reset_axi    ``IRQ_STATUS reads 0x00000000: bit 12 clear after a
        interface is in reset                           refused coefficient write`` (cycle 15,898)
   6    ID left at 0x5149_4301             registers    ``ID: 0x0000 reads 0x51494301, expected 0x51494302``
                                                        (cycle 339)
   7    core reset keeps ``IRQ_STATUS``    reset_axi    ``IRQ_STATUS reads 0x00001000: bit 12 set with no
        bit 12                                          refused write`` and ``at the end of the sweeps: first
                                                        IRQ_STATUS read answered OKAY 0x00001000`` (cycles
                                                        17,396 and 17,397)
   8    core reset keeps ``IRQ_ENABLE``    reset_axi    ``IRQ_ENABLE after the core reset: 0x001c reads
        bit 12                                          0x00001000, expected 0x00000000`` (cycle 17,411)
   9    ``IRQ_ENABLE`` bit 12 not written  latching     ``IRQ_ENABLE after a write of byte 1: 0x001c reads
                                                        0x000000ff, expected 0x000010ff`` (cycle 80,259)
   10   a refusal sets bit 12 again at the latching     ``IRQ_STATUS reads 0x00001000: bit 12 set after its
        next write of ``IRQ_STATUS``                    clear with no refused write since, so a set met the
                                                        clear`` (cycle 80,460)
   ==== ================================== ============ =====================================================

Mutant 10 makes a set meet a clear. Mutants 7 and 8 leave bit 12 unknown
from power-up in the four-state simulator, so the released check of unknown
read data fails first in the registers run. In the reset_axi run it also
fails first with mutant 7 (cycle 3,122), and the table gives the lines of
the revision's test after it. The reference model's self-test fails when a
clear is made to win over a set in the same step.

Mutants 7 and 10 were also built and run in the two-state simulator that
the sign-off uses, with the same four runs. Mutant 7 then fails the
reset_axi run alone, first at ``IRQ_STATUS reads 0x00001000: bit 12 set
with no refused write`` (cycle 17,824), so the released tests do not catch
it and ``reset_irq`` does. Mutant 10 fails the latching and reset_axi runs
with the monitor's line (cycles 80,462 and 16,298). The other eight
mutants were run in the four-state simulator alone.

13.3 Results
------------

The revision's function checks ran in its whole sign-off run of
make_signoff_05 (commit 16cc0ed), on 6 cores beside the base top's run.
Development runs of the same checks, at commits ea7167f and 882801e with
``-j 8`` on a busier machine, gave the same pass counts, coverage and
survivors. The figures are listed below with those of the rebuilt base
in the same run.

.. table:: Function checks of revision 2

   ============================ ============================ ============================
   Measure                      Revision 2                   Release 1.2 (base)
   ============================ ============================ ============================
   bench runs                   12 of 12 pass                12 of 12 pass
   bench runs, all together     32.6 s (42.2 and 47.9 s in   32.8 s
                                development runs)
   simulated time               5,819 us                     5,796 us
   gate-level runs              24 of 24 pass                24 of 24 pass
   lines                        99.3%                        99.3%
   branches                     98.1%                        98.1%
   mutants over all modules     26 of 30 (26 needed)         26 of 30 (26 needed)
   mutants in control logic     15 of 20 (14 needed)         15 of 20 (14 needed)
   ============================ ============================ ============================

The survivors are those of the release: 9, 12, 15 and 29 over all modules,
and 92, 95, 97, 101 and 109 in control logic, for the reasons of section 7.
In one development run mutant 97 was set aside by the sign-off command's
rule for RAM pins and redrawn, and control logic showed 16 of 20. No
mutant of the draw lies in the revision's logic, so the mutants of
section 13.2 are its only mutant test. Coverage leaves no line or branch
of the revision uncovered.

The revision's tests add 23 us of simulated time (6 us to the latching run
and 17 us to the reset_axi run), 0.4% of the bench. In the rebuild the
bench took 32.6 s against the 40 s target. The development runs, at a
load average of 7 to 11, took 42.2 and 47.9 s, where the released
testbench took 37.9 and 43.5 s run one after another at the same load, so
the load, not the new tests, sets the figure.

The points below are not covered.

- The meeting of a refused write and a clear is checked at the ports,
  through its effect on bit 12, and not by an assertion on the core's
  signals.
- Mutants 1 to 6, 8 and 9 of section 13.2 were run in the four-state
  simulator alone.
- The delay of offset 3 in ``reset_irq`` is fixed as measured, so a
  change in the register path's timing fails that test.
