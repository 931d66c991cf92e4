..
   ===========================================================================
   specification.rst : function, floorplan and clocking of Solano-IQC
   ===========================================================================

========================
Solano-IQC specification
========================

1 Design
========

Solano-IQC estimates and corrects the IQ imbalance of the four receive
chains of a zero-IF wideband transceiver. It is built on IHP SG13G2 at a
core clock of 156.25 MHz. Every channel passes through a two-path corrector
at full rate, which rebuilds Q from scaled Q and an 8-tap filter on I.
Beside the corrector, multiply-accumulate lanes build correlation terms of
the channel's own samples, and a shared FP32 solver turns them into the
nine coefficients of each channel and AGC gain state. Sections 3 and 4 fix
the estimation and fitting rules that the RTL, the reference model and the
testbench share. What is seen at the ports and registers is given in the
Solano-IQC interface, which this document completes.

The hierarchy has two levels. The top level ``solano_iqc`` holds the
register interface, the solver, the coefficient store and the boundary
registers. Four copies of the hardened partition ``iqc_channel``
(``u_channel0`` to ``u_channel3``, channel 0 north-most) hold the estimator
front end, the correlation banks and the corrector. The partition has one
sizing parameter, ``LANES`` (4, 8, 16 or 32, built with 16), which is set
in its own module and never overridden at the top.

2 Units
=======

The units and their first size estimates at LANES = 16 are listed below.
Every SRAM, clock gate and synchronizer sits behind a wrapper of its own.

.. table:: Units and cell estimates

   ============= ==================== ================================================ ===================== ===========
   Level         Unit                 Function                                         Memory                Cells
   ============= ==================== ================================================ ===================== ===========
   iqc_channel   iqc_channel_input    input register, rounding to 10 bits,             \                     600
                                      gain-change detect
   iqc_channel   iqc_lag_line         16-deep line of rounded I and Q                  \                     800
   iqc_channel   iqc_lane (x LANES)   term select, 10x10 multiply in 2 stages,         \                     16 x 1,000
                                      block accumulator, flush register
   iqc_channel   iqc_window_control   block and window counters, lane map,             \                     2,500
                                      per-(window, gain) counts
   iqc_channel   iqc_bank_control     drain, snapshot readout with halving,            4 x 256x48            2,500
                                      clear sweep
   iqc_channel   iqc_corrector        shadow and active sets, I delay line,            \                     6,500
                                      9 multiplies, sum, round, saturate
   solano_iqc    iqc_boundary_regs    top input and output registers                   \                     700
   solano_iqc    iqc_axi_regs         AXI4-Lite slave, register file, interrupt        \                     2,500
   solano_iqc    iqc_coef_store       coefficient memory, arbiter, fetch engine        2 x 256x32            2,500
   solano_iqc    iqc_solver           sequencer, snapshot collection, conversions,     64x64                 7,000
                                      Cholesky, substitution
   solano_iqc    iqc_fma              FP32 fused multiply-add, about 6 stages          \                     8,500
   solano_iqc    iqc_reset_sync       one per clock domain and one per side of each    \                     30
                                      channel (10), bypassed in test mode
   ============= ==================== ================================================ ===================== ===========

The partition's units add up to 28,900 cells and the top's to 21,230, which
the plan carries as 29,000 and 22,000. The whole block is then about
4 x 29,000 + 22,000 = 138,000 cells. Lanes move the size most: each lane is
about 1,000 cells, so a partition is about 16,900 cells at LANES = 4 and
44,900 at LANES = 32.

The SRAMs are the kit's ``RM_IHPSG13_1P_256x48_c2_bm_bist`` (16, four per
partition), ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (2) and
``RM_IHPSG13_1P_64x64_c2_bm_bist`` (1). Their BIST pins are tied inactive
and A_DLY is tied to 1.

3 Estimation
============

3.1 Estimator samples
---------------------

The estimator of a channel sees a sample when ``in_valid`` and
``cfg_enable`` are both high. ``cfg_enable`` is registered together with
``in_*``, so the sample presented with ``cfg_enable`` high is the first one
seen, and the one presented with it low the first one not seen. Only such
estimator samples move the lag line, the window position and the block
position, and only they are compared for gain changes.

Each sample is rounded to 10 bits, ``r = sat(round(x / 4), 10)``, for I and
Q alike. The lag line holds the rounded I and Q of the last 16 estimator
samples, lag 0 being the newest.

3.2 Terms and lanes
-------------------

Term (y, k) of gain g is the sum, over the accumulated samples n of gain g,
of the product given below. The products are taken on rounded samples, for
lags k = 0 to 15.

.. table:: Term types

   ==== ====== ================
   y    Name   Product
   ==== ====== ================
   0    I.I    I[n] * I[n-k]
   1    Q.Q    Q[n] * Q[n-k]
   2    I.Q    I[n] * Q[n-k]
   3    Q.I    Q[n] * I[n-k]
   ==== ====== ================

A set is W = 64/LANES windows of 2^window_log2 estimator samples. A
channel latches the window length with the first estimator sample of each
set. In window w, lane l accumulates type ``l mod 4`` at lag
``(LANES/4)*w + floor(l/4)``, so every term is built in exactly one window
of a set, and term (y, k) belongs to window ``floor(k * W / 16)``.

3.3 Blocks
----------

A block is a run of estimator samples within one window. Blocks end after
positions 1023, 2047 and so on of the window, so every window end is a
block end. A block also ends before an estimator sample whose gain differs
from the previous estimator sample's gain. That sample and the next 14
estimator samples are not accumulated, because the lag line still holds
samples of the old gain, but they count toward the window's length. The
first estimator sample after a reset or a clear starts the same 15-sample
hold-off.

At the end of a block each lane's 30-bit accumulator is copied into its
flush register with the block's gain, window and sample count (the number
of samples accumulated in it), and the lanes go on with the next sample. A
block that accumulated no sample is not flushed. The drain adds each flush
register, sign-extended, to the 48-bit sum at bank y, address {g, k},
saturating at the 48-bit range, and adds the block's count to the count of
(window, gain), saturating at 2^28 - 1.

The set ends with the last block of its last window, and the next
estimator sample starts the next set in window 0. Once that last block has
been drained, dropped or found empty, the partition pulses
``sts_set_done``.

A block holds at most 1,024 products of at most 2^18 in magnitude, so the
30-bit accumulator cannot overflow.

3.4 Halving
-----------

Each gain has a flag that is set when a drain leaves one of its counts at
2^26 or more or one of its sums at 2^46 or more in magnitude. A snapshot of
that gain halves it when the flag is set or when ``snap_decay`` is high,
and then clears the flag. Halving shifts every sum and count of the gain
right by one bit, arithmetically. The snapshot streams the values from
before the halving, and the fit and its load shift use those.

3.5 Sets and set time
---------------------

Sets follow one another with no gap, and the hold-off does not restart at a
set or window boundary. With a valid sample in every cycle a set therefore
takes W x 2^window_log2 cycles, and the interval between two complete
coefficient updates of a channel in steady state (``FIGURE set_cycles``)
is the set time whenever the solver's round is shorter than a set. The set
times at the reset window length (window_log2 = 16) are listed below.

.. table:: Set time by LANES at window_log2 = 16

   ====== ========= ================ ===========================
   LANES  Windows   Set (cycles)     set_cycles x LANES
   ====== ========= ================ ===========================
   4      16        1,048,576        4,194,304
   8      8         524,288          4,194,304
   16     4         262,144          4,194,304
   32     2         131,072          4,194,304
   ====== ========= ================ ===========================

The throughput goal is set_cycles x LANES of at most 4,194,304, which the
design meets exactly and with no margin. The workload run must therefore
present a valid sample in every cycle and keep the channel's gain and
CONTROL unchanged while it measures.

4 Fitting
=========

4.1 Rounds
----------

A pulse of ``sts_set_done`` sets the pending bit of its channel. Pulses
that arrive while the bit is set merge into it. The solver serves pending
channels in turn, starting after the channel that it served last. After a
core reset it counts channel 3 as served last, so channel 0 is served
first. A round of channel N clears its pending bit, takes a snapshot of
each gain g = 0 to 15 in order, and fits each gain that is seen. A gain is
seen when any of its window counts is at least ``max(THRESHOLD, 1)``. A
gain that is not seen is skipped and its FIT_FAIL bit is left as it was.
At the end of the round ``ROUNDS_N`` counts up and ``round_done[N]`` is
set, together with ``fit_failed[N]`` if any fit of the round failed.

4.2 The fit
-----------

Each term is divided by the count of its window. With R_II(k) from I.I,
R_QQ(0) from Q.Q, R_IQ(k) from I.Q and R_QI(k) from Q.I, the fit solves
(T + H + L) c = r for j, k = 0 to 7, with ``T(j,k) = R_II(|j-k|)``,
H(j,k) = R_II(j+k), r_j = R_QI(j) + R_IQ(j) and the diagonal load L,
which is 2^-s R_II(0) on the diagonal and 0 elsewhere. Then
P = R_QQ(0) - 2 c.R_QI + c'Tc, which uses T without the load,
a = sqrt(R_II(0) / P) and h_k = -a c_k. The fit uses I.I
at lags 0 to 14, Q.I and I.Q at lags 0 to 7 and Q.Q at lag 0, so at
LANES = 16 it needs all four windows.

The load shift s follows the smallest count n among the windows that hold
a used term, s = max(0, ceil(e/2) - 5) with e = floor(log2 n), where n is
first rounded to FP32 as the solver holds it, to nearest even. The shifts
are listed below by the integer count. The rounding moves two boundaries:
2^25 - 1 rounds to 2^25, and 2^27 - 4 to 2^27 - 1 round to 2^27. A first set
after a reset at window_log2 = 16 has n = 65,521 in window 0 and is fitted
with s = 3.

.. table:: Load shift by the smallest used count

   ============================ =====
   n                            s
   ============================ =====
   below 2,048                  0
   2,048 to 8,191               1
   8,192 to 32,767              2
   32,768 to 131,071            3
   131,072 to 524,287           4
   524,288 to 2^21 - 1          5
   2^21 to 2^23 - 1             6
   2^23 to 2^25 - 2             7
   2^25 - 1 to 2^27 - 5         8
   2^27 - 4 and above           9
   ============================ =====

The fit fails, sets its FIT_FAIL bit and leaves the stored set as it was
when:

- a count of a window that holds a term it uses is below ``max(THRESHOLD, 1)``;
- a term that it uses equals the largest or the smallest 48-bit value;
- a pivot of the factorization is below 2^-20 of its diagonal entry of T + H + L;
- P is not positive;
- a is not below 2, or an h_k is outside [-1, 1 - 2^-15];
- the rounded a or an h_k does not fit 16 bits, as for a from 2 - 2^-15 up
  to 2, which rounds to 2^15.

Otherwise it clears its FIT_FAIL bit, writes a = floor(a * 2^14 + 1/2)
and h_k = floor(h_k * 2^15 + 1/2) into the coefficient memory and posts a
fetch for the channel. The conversion rounds halves up, not to even.

The fit restores properness rather than projecting Q onto lagged I. A wanted
signal that is not symmetric about DC has I and Q correlated at nonzero
lags, and a projection would remove that correlation along with the
imbalance (design review, finding R1). Without the load, the
properness-restoring fit makes the corrected pair's cross-correlations
R_QI(j) + R_IQ(j) vanish at lags 0 to 7 instead, which a balanced receiver
already meets with c = 0. With the load they are left at
a 2^-s R_II(0) c_j, which is the load's bias of section 4.5.

4.3 Solver arithmetic and tolerance
-----------------------------------

The solver computes in FP32 with one fused multiply-add, rounding to
nearest even, with subnormal results flushed to zero. Its coefficients may
differ from a double-precision fit of the same terms by a few units in the
last place of the fixed-point result. The testbench accepts a difference
of at most 8 units of Q1.15 or Q2.14 on each coefficient, and checks the
failure verdict exactly only where the double-precision margin to each
test above is at least 2^-10 relative. The solver's operation order, seed
tables and iteration counts are fixed, so its result is also predicted
exactly by a bit-true model of the sequence, which the testbench compares
with every checked set.

The reference model measures the margin of each test in the scale of the
quantity tested, which is the precision that FP32 can resolve there. The
scales are listed below. A fit whose verdict depends on a test within the
margin is not checked, while a fit that fails a later test by more than the
margin is still checked as failed.

.. table:: Margin of each failure test

   ================== ====================================== ===========================================
   Test               Distance to the threshold              Divided by
   ================== ====================================== ===========================================
   pivot j            d_j - 2^-20 (T+H+L)(j,j)               (T+H+L)(j,j)
   P                  P                                      largest of R_QQ(0), 2 c.R_QI and c'Tc
   a                  2 - a                                  2
   h_k                1 - 2^-15 - h_k and h_k + 1            1
   ================== ====================================== ===========================================

Here d_j is the pivot before its square root, the diagonal entry less the
squares of the factor's entries to its left. The count and saturation tests
compare integers and need no margin.

4.4 Solver schedule
-------------------

The working store is single-port, so the solver keeps the active row of the
factor and its partial sums in registers. Each FMA issue reads at most one
store word (two FP32 values), and each result is written once. The FMA's
latency (about 6 cycles) is hidden by issuing the independent dot products
of a column in turn, so only the diagonal's reciprocal square root (a
Newton-Raphson iteration from a small table) and the substitution chains
wait on it. The load enters with the first operand of each diagonal entry,
which is issued as R_II(0) (1 + 2^-s), so it costs no operation. The
estimate per fit is given below against a budget of 2,048 cycles.

.. table:: Solver cycles per fit, estimate

   =============================================================== ==========
   Step                                                            Cycles
   =============================================================== ==========
   snapshot stream, 1 + 2W + 192 words (201 at LANES 16, 225 at 4) 225
   int48 to FP32, reciprocals of the W counts, scaling of terms    40
   T + H + L and r, 44 additions                                   50
   factorization, 8 reciprocal square roots of about 60 each       480
   factorization, dot products and column scaling                  420
   back substitution, 8 dependent steps                            220
   P, a and the taps                                               150
   range tests, fixed-point conversion, 3 write slots              40
   total                                                           1,625
   =============================================================== ==========

The estimate leaves about 420 cycles (20%) of the budget. A round is at
most 16 fits, or 32,768 cycles, and four rounds take 131,072 cycles, which
is one set at LANES = 32 with the reset window length. The solver therefore
keeps up at every legal LANES with that window. With short windows the
round, not the set, sets the update interval. The cycles per fit will be
measured from the solver's busy time in the workload run (planned), and the
table above is an estimate until then.

4.5 Limits of one set
---------------------

The terms of different windows are taken over different samples, so the
estimated T + H is positive semi-definite only in the limit. Where the
wanted signal leaves part of the band empty, the smallest eigenvalue of
T + H lies near the noise floor, and the estimation error of one set can
make it negative. The load L holds the matrix above that error. The
relative error of a term falls as 1/sqrt(n), so the load halves with every
factor of four in n, and it shrinks further as sets accumulate.

The reference model's band sweep (``--band-sweep --window-log2 N``) fits
six signals on a balanced receiver and six on an imbalanced one (5%,
3 degrees and a short I-to-Q filter, 26.7 dB image rejection at +fs/8
before correction), each set once without and once with the load. The
image rejection is read inside the band, at +fs/8 for the signal at +fs/8
and at 0.02 fs for the signal at DC. The results are listed below.

.. table:: Band sweep, fits passing of 12 and image rejection of the passing sets

   ======================= ======= ============ ========== ========== ============ ==========
   Signal                  Noise   window_log2  Without L  With L     Balanced     Imbalanced
   ======================= ======= ============ ========== ========== ============ ==========
   0.15 fs wide at +fs/8   -40 dB  16           0          12 (s 3)   74 to 91 dB  59 to 68 dB
   0.15 fs wide at +fs/8   -20 dB  16           4          12         58 to 72 dB  55 to 65 dB
   0.15 fs wide at +fs/8   -10 dB  16           12         12         51 to 68 dB  49 to 67 dB
   0.064 fs wide at DC     -40 dB  16           0          12         10 to 32 dB  7 to 34 dB
   0.064 fs wide at DC     -20 dB  16           0          12         14 to 32 dB  12 to 34 dB
   0.064 fs wide at DC     -10 dB  16           12         12         24 to 34 dB  23 to 36 dB
   0.15 fs wide at +fs/8   -40 dB  10           0          12 (s 0)   56 to 83 dB  44 to 55 dB
   0.15 fs wide at +fs/8   -20 dB  10           0          12         46 to 62 dB  42 to 56 dB
   0.15 fs wide at +fs/8   -10 dB  10           6          12         36 to 49 dB  36 to 57 dB
   0.064 fs wide at DC     -40 dB  10           0          10         7 to 29 dB   8 to 26 dB
   0.064 fs wide at DC     -20 dB  10           0          12         4 to 28 dB   2 to 25 dB
   0.064 fs wide at DC     -10 dB  10           0          12         9 to 26 dB   10 to 24 dB
   ======================= ======= ============ ========== ========== ============ ==========

The load pulls c toward 0 and so costs rejection where the imbalance is
large. The model's bias run (``--load-bias``) takes every term over the
same record of 2^21 samples on the imbalanced receiver, so that the
estimation error is negligible, and gives the rejection below for each
shift.

.. table:: Image rejection after the fit by load shift, estimation error negligible

   ======================= ======== ======== ======== ======== ======== ========
   Signal                  No load  s = 6    s = 4    s = 3    s = 1    s = 0
   ======================= ======== ======== ======== ======== ======== ========
   white                   62.5 dB  61.4 dB  55.8 dB  50.9 dB  41.1 dB  37.1 dB
   0.15 fs wide at +fs/8   98.6 dB  67.1 dB  63.2 dB  59.5 dB  52.0 dB  46.7 dB
   0.064 fs wide at DC     41.1 dB  46.1 dB  43.0 dB  41.2 dB  38.8 dB  38.3 dB
   ======================= ======== ======== ======== ======== ======== ========

At the shift of one set at window_log2 = 16 (s = 3) the bias leaves more
than 50 dB for the white signal and the signal at +fs/8, above what the
estimation error of that set allows, and 41.2 dB for the signal at DC. A
signal about 0.064 fs wide at DC leaves most directions of c undetermined.
Its fits now pass, but one set can leave as little as 7 dB of rejection in
the band at window_log2 = 16 and 2 dB at window_log2 = 10, less than the
imbalanced receiver's 27.3 dB at 0.02 fs before correction. Such a gain can
therefore receive a set that is worse than the identity until more sets
have accumulated.

The load also governs a noisy single tone. In the reference model's tone
sweep (``--tone-sweep``, 20 tones of random frequency on a balanced
receiver, window_log2 = 16) every fit passes, and the rejection at +fs/8
after the fit is 43 to 85 dB at 32 dB signal-to-noise ratio, 40 to 80 dB at
26 dB, 36 to 74 dB at 22 dB and 31 to 68 dB at 16 dB.

5 Correction
============

5.1 Sample path
---------------

The corrector computes ``bbN_q`` from the 12-bit samples and the set in use
as given in the Solano-IQC interface, section 2.1, and passes I and the
gain through unchanged. The scale a is in Q2.14 and the taps in Q1.15, and
the I delay line holds the last 8 valid samples and resets to zero. Its
register stages fix the latency, as counted below from the sample's
presentation on ``rxN_*``.

.. table:: Corrector stages

   ====== ============================================== =================
   Edge   Register                                       Unit
   ====== ============================================== =================
   0      top input register                             iqc_boundary_regs
   1      partition input register                       iqc_channel_input
   2      multiply, first stage                          iqc_corrector
   3      multiply, second stage                         iqc_corrector
   4      sum                                            iqc_corrector
   5      round and saturate                             iqc_corrector
   6      partition output register                      iqc_channel
   7      top output register                            iqc_boundary_regs
   ====== ============================================== =================

The latency is 7 cycles against a limit of 8. The spare cycle is held in
reserve for the partition boundary. The multiplies and the sum have exactly
these stages, because the transceiver's turnaround budget fixes the
latency.

5.2 Gain switch
---------------

The top input register compares the gain of each valid sample with the
previous one, and a change requests a fetch of the channel's nine
coefficients. A fetch reads words 0 to 2 of both 256x32 macros. The words
are sent over ``coef_*`` into the partition's shadow set, one coefficient a
cycle, and a ``coef_commit`` pulse copies the shadow set into the active set
at one clock edge. The transfer starts when word 0 has landed and sends
each coefficient once its word has landed. When word 0 of a newer fetch of
the same channel lands, the transfer starts again with that fetch and the
older transfer's commit is dropped. Only the newest fetch commits, and the
shadow set then holds all nine of its coefficients, whether the second
fetch came from a gain change, a burst or ``COMMIT``.

The worst case is all four channels changing gain in the same cycle, with
one of them changing again during its fetch. Five fetches are then
outstanding, and the last one waits for the 12 reads of the other four.
Reads use the first three cycles of each frame of four, and the fourth is
lost to a waiting solver write or host access. Counted from the cycle the
first sample of the new gain is presented (cycle 0), the stages of the last
fetch are listed below. The count assumes that the transfer starts only
after the last read has landed, which bounds a transfer that starts
earlier.

.. table:: Gain switch, worst case

   ========= ==================================================================
   Edge      Event
   ========= ==================================================================
   0         new gain in the top input register, compared with the last one
   1         fetch request registered in the coefficient store
   2         first cycle in which a read can reach the macros, a reserved slot
   3 to 21   15 reads in frames of four, each fourth cycle reserved
   22        last read captured at the macro's pin edge
   23 to 31  nine coefficients on ``coef_*``
   32        ``coef_commit`` registered in the top
   33        ``coef_commit`` registered in the partition
   34        active set loaded
   35        first multiply stage of the sample presented in cycle 33
   ========= ==================================================================

The first sample corrected with the new set is therefore presented in
cycle 33, against a limit of 64. A burst to the same channel holds that
channel's fetch back. A solver burst holds it from the cycle after the
solver begins the burst to two cycles after its last write, and a host
burst from the cycle after ``COMMIT`` reaches the coefficient store to its
last write. Once started, a burst keeps every reserved slot until its last
write, so its three writes fall in three reserved slots and a solver burst
holds the fetch for at most 14 cycles. Bursts do not overlap, and at most
two can stand in the way, one of the solver and one of the host, which
hold the fetch for at most 26 cycles back to back. One of them may be on
another channel, when the burst of this channel has to wait for it. The
solver writes one set per fit, which lasts far longer than a gain switch.
The response of ``COMMIT`` is sent only after the last write of its burst,
and a further host burst needs a staged write and another ``COMMIT``, two
requests of at least five ``axi_aclk`` cycles (10 cycles) each in the
register interface, since a ``COMMIT`` with nothing of its channel staged
makes no burst and only posts a fetch. The held fetch has begun its reads
by then, within 20 cycles of its channel becoming free. A single host access cannot come
between the two bursts, because the host is waiting for ``COMMIT`` or the
access waits for the solver's burst. The worst case is therefore 33 + 26 =
59 cycles. The count is pessimistic, because the other channels' reads go
on while the bursts hold this channel. The margin of 5 cycles still covers
one extra register stage in the request, the arbiter or the transfer.
These figures are derived from the rules of the Solano-IQC interface,
section 4.1. The testbench's ``gain_switch`` run measured 33 cycles at
worst (``FIGURE gain_switch_cycles``) in the sign-off's bench check of run
make_signoff_05.

5.3 Coefficient updates
-----------------------

A set reaches the memory only as a burst, which writes words 0 to 2 of
both macros in consecutive free slots and posts one fetch of its channel
after the last write. The solver writes each fitted set as a burst. Host
writes to words 0 to 2 are held in a staging buffer in the coefficient
store (six words with a valid bit per byte, tagged with channel and gain),
and ``COMMIT`` of that channel writes the buffer as a burst with the valid
bits as the byte mask. A host write to another set while the buffer holds
one is refused with SLVERR. Word 3 is never fetched and is written
directly.

A burst starts only when no fetch of its channel is reading, fetches of
its channel are held for the cycles given in section 5.2, and bursts never
overlap. A fetch therefore reads a set either wholly before or wholly after
a burst, and host writes reach a corrector only through ``COMMIT``. A
sample is never corrected with a mixed set. The rules are given in the
Solano-IQC interface, sections 3.2 and 4.1.

``COMMIT`` of the channel whose set is staged writes the buffer and empties
it with the burst's last write. ``COMMIT`` of any other channel, or with the
buffer empty, leaves the buffer as it is and only posts a fetch. A solver
burst and a host burst to one set take effect whole, in the order in which
they are served, and that order is free. A host read of a staged word
returns the word in the memory.

Core reset fills the memory with the identity set (a = 1, every tap 0) in a
256-cycle sweep, empties the staging buffer, and resets the corrector's
active and shadow sets to the identity set. A reset of the register
interface alone leaves the buffer as it was, and the design has no command
that discards it. A ``COMMIT`` that had reached the core before that reset
runs its burst, though the host never sees its response. Host software
that restarts without knowing what it left staged therefore clears the
buffer as follows:

#. Write each set's word 0 of
   macro 0 with every strobe low. The staged set answers OKAY and every
   other set SLVERR, and with the buffer empty every set answers OKAY.
#. Read words 0 to 2 of both macros of the staged set and write each back
   with every strobe set.
#. Write ``COMMIT`` for the set's channel. The burst writes the memory's
   own words, and the buffer is empty.

A solver burst to that set between steps 2 and 3 is undone by the host
burst, which writes the older set whole. The solver's next round writes a
newer one.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The block has two clock inputs, and no clock is asynchronous to the other.
The clocks in each mode are listed below.

.. table:: Clocks

   ========== ========== ========== ===============================================
   Clock      func       shift      Domain
   ========== ========== ========== ===============================================
   clk        6.4 ns     40 ns      everything but the register interface
   axi_aclk   12.8 ns    40 ns      iqc_axi_regs
   ========== ========== ========== ===============================================

In ``func``, ``axi_aclk`` is generated from ``clk`` divided by 2 with its
rising edges on rising edges of ``clk``, and the crossings between the two
clocks are timed paths. In ``shift`` both clocks have the same 25 MHz
waveform. Host requests to the core use a request and acknowledge pair,
timed both ways. The core keeps its own copy of the configuration, reset by
``rst_n`` alone.

The two clock ports may be skewed by up to 0.2 ns either way. The
constraints add that skew to the uncertainty of every path between the two
clocks, in both modes, as listed below. The SRAM outputs are captured on
their own clock, and the cycle counts of section 6.3 count clock edges, so
neither depends on the skew.

.. table:: Clock uncertainty

   ============================ ========== ==========
   Paths                        Setup      Hold
   ============================ ========== ==========
   within clk or axi_aclk       0.20 ns    0.05 ns
   between clk and axi_aclk     0.40 ns    0.25 ns
   ============================ ========== ==========

6.2 Modes
---------

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1,
every reset synchronizer is bypassed and every chain shifts at 25 MHz.

6.3 Resets
----------

``rst_n`` and ``axi_aresetn`` each pass through a two-flop synchronizer of
their own clock, which asserts and releases the reset on an edge of that
clock, so both clocks must run during reset. The boundary registers of each
channel lie in the side margins, up to 2.9 mm from the band, so each side
of each channel synchronizes ``rst_n`` again with a two-flop synchronizer
beside its registers. Its reset asserts and releases on the same edges as
the core's, short of a cycle's difference when the port changes close to a
clock edge, and no first stage drives a long wire. In test mode every
synchronizer is bypassed. The effect of each reset alone
is summarized below, and the Solano-IQC interface, section 2.2, gives the
complete rules.

.. table:: Resets

   ============= ==================== ============================================================
   Reset         Minimum length       Effect alone
   ============= ==================== ============================================================
   rst_n         8 clk cycles         clears the core and the partitions, runs the two 256-cycle
                                      sweeps, completes a pending host request with SLVERR, core
                                      accesses answer SLVERR until ready
   axi_aresetn   4 axi_aclk cycles    clears the AXI4-Lite slave and ``irq``, drops a pending
                                      request unanswered, leaves every core setting and count
                                      and the staging buffer
   ============= ==================== ============================================================

The lengths follow from three needs. A low pulse of L cycles at a port can
be seen by the synchronizer at only L - 1 edges when both of its edges fall
close to a clock edge, so the synchronized reset lasts at least L - 1
cycles. Every register of the domain clears at the first edge. The other
domain must then see the reset through its timed copy, a register in the
reset's own domain, and the handshake must be idle before the reset ends.

For the core reset, the copy is set at the first clk edge C of the reset.
The register interface samples it at its next edge, at most 2 clk cycles
later, completes the pending request with SLVERR and drops ``request`` at
the edge after, by C + 4. The core samples the dropped request by C + 5,
while it is still in reset, since the synchronized reset lasts at least 7
cycles from an 8-cycle pulse. The core therefore leaves reset with no stale
request, with 2 cycles to spare.

For the reset of the register interface, the copy is set at the first
axi_aclk edge A of the reset. The core samples it at the next clk edge and
clears ``acknowledge`` at the edge after, by A + 2 clk cycles. The
register interface leaves reset no earlier than 3 axi_aclk cycles, or 6 clk
cycles, after A, so it never sees a stale acknowledge, with 4 cycles to
spare.

The core finishes a request that is still in service when the register
interface is reset: a term read can wait for a snapshot of its channel
(about 200 cycles), and ``COMMIT`` or a coefficient access for a solver
burst. It gives that request no answer, because the request fell before
its answer. A new request that reaches the core meanwhile waits until the
old one is finished and is then served and answered on its own. A request
issued as soon as the reset ends reaches the core about 13 cycles after A
at the earliest (design review, finding F14).

After ``rst_n`` rises, the synchronizer releases the core reset 2 cycles
later and the sweeps take 256 cycles, so the core is ready 258 ``clk``
cycles after ``rst_n`` rises. Until then samples are corrected with the
identity set, nothing is accumulated, and fetches and host accesses wait or
answer SLVERR. At the end of the sweeps each channel fetches the set of its
current gain.

7 SRAM read path
================

At the slow corner (1.08 V, 125 C) the kit's timing tables give the three
macros a clock-to-output of 5.0 to 5.35 ns for a clock slew of up to 0.2 ns
and a load of up to 10 fF, and up to 5.57 ns at the tables' largest slew
and load. That leaves about 1 ns of a 6.4 ns period. Every SRAM output is therefore
captured by a register at the macro's pin edge, with no logic in between,
and the macro's clock is taken from the tree 0.3 to 0.5 ns early. The
address and data side has about 5 ns to spare, which absorbs the early
clock. Hold at the capture register is met by the macro's own
clock-to-output. The clock tree keeps the slew at the macro clock pins low
to stay on the fast side of the tables.

Each of the lag line's 16 taps (20 bits of rounded I and Q) feeds the
operand select of every lane. The select is static for a whole window and
each lane registers its operand, so that path is one buffered stage. If
placed timing misses there, the line is replicated per group of four lanes.
No multicycle or false path is planned inside a clock.

8 Floorplan
===========

8.1 Partition
-------------

The partition is sized from a flop-weighted estimate at 62% utilization.
About 6,000 scan flops at 69 um2 (``sg13g2_sdfrbp_1``) take 414,000 um2, and
23,000 other cells at a mean of about 12 um2 take 276,000 um2, so the cells
need 690,000 um2. At 62% that is 1,113,000 um2 of rows. The four 256x48
banks (596.48 x 118.78 um each) add 283,400 um2, and their halos about
25,000 um2, which gives about 1.42 mm2. At an aspect of 4:1 the first cut
is 2,380 x 595 um (1.416 mm2), whose rows hold the cells at 62.3%.

The outline was derived again from the first synthesis, in run
iqc_channel_place_01 (run d). The placed cells, repair buffers and spares
included, take 687,980 um2, and 1,118,300 um2 of rows hold them at 61.5%.
The banks, their halos and the blocked channel between the banks of a pair
add 326,300 um2, which gave an outline of 2,423.52 x 604.80 um (1.466 mm2,
4.0:1), with 158 rows of 5,039 sites.

The partition's aspect sets the top's, as section 8.2 derives, and at 4.0:1
the top came out at 1:1.146. The partition therefore keeps its area and
takes an aspect of 3.81:1. Its outline is 2,364.48 x 619.92 um (1.466 mm2),
with 162 rows of 4,916 sites, and the placed cells fill 62.2% of the rows
(run outline_02).

The four banks form a 2x2 block at the east end, 1,213 um wide with a
blocked 20 um channel between the banks of a pair, 100 um in from the
core's east edge. The north pair lies against the north edge and the south
pair against the south edge, and both are oriented with their pin edges
facing the band of about 372 um between them, where the bank controller
sits. The input stage, the lag line and the lanes fill the west part,
about 1,050 um wide with about 650,000 um2 of rows, and the lanes lie
nearest the banks. Their 17,400 cells need about 420,000 to 470,000 um2 of
rows at 62%. The corrector runs along the band from the west edge to the
east edge, and its output stage and the snapshot readout lie in the strip
east of the banks.

The partition's pins are placed by edge as listed below.

.. table:: Partition pins by edge

   ====== ================================================================ =======
   Edge   Pins                                                             Count
   ====== ================================================================ =======
   west   in_valid, in_i, in_q, in_gain                                    29
   east   out_valid, out_i, out_q, out_gain                                29
   north  clk, rst_n, test_mode, scan_en, cfg_*, coef_*, scan_in at the    87
          west end; snap_*, sts_*, scan_out in the east strip
   ====== ================================================================ =======

Spare-cell clusters lie on a grid of at most 200 um pitch, and at most
150 um apart along each bank pair's pin edge, so that no point of the core,
over a macro included, is more than 150 um from one. Signals route on
Metal1 to Metal5.

8.2 Top
-------

The partitions are stacked north to south with channels of at most 40 um,
which are routing channels with no rows. The partition pitch is taken down
to the 3.78 um row grid, 657.72 um for a partition of 619.92 um, so each
channel is 37.80 um. Each side margin holds a strip of rows
about 25 um wide along the die edge, for each channel's boundary registers
level with its partition's pins and for the repeaters of the buses, and a
lane without rows beside the partitions, where the partition buses run on
Metal2 to Metal5. The margins are 56.16 um at the west and 62.40 um at the
east, because the east strip of the partition carries more pins. A 30 um
margin lies along the south edge, with rows only in the strips, and the
band lies along the north edge.

The band holds the register interface under its pins, the solver, the
working store and the coefficient store with its two macros. Its depth
follows from the top's cells. The rows of the band and of the two margin
strips together hold the cells at 64%, so the band's rows are the rows
needed less the strips' rows. The band then adds the three macros
(two of 416.64 x 118.78 um and one of 784.48 x 64.36 um) with their halos.

The plan's estimate gives a similar outline. At the partition's mean of
about 24 um2 a cell (690,000 um2 over 29,000 cells), the top's 22,000 cells
need about 528,000 um2, which at 64% is 825,000 um2 of rows. The strips
hold 2 x 25 x 2,610 = 130,500 um2, so the band needs 694,500 um2 of rows,
and the macros and their halos about 179,000 um2. Across a width of
56.16 + 2,423.52 + 61.92 = 2,542 um that is a band about 344 um deep, and
the height is 30 + 4 x 604.80 + 4 x 40 + 344 = 2,953 um.

The floorplan script applies the same rule to the synthesized netlist.
The frozen RTL has 443,349 um2 of top cells with their scan flops, which
grew by 5.2% to the routed layout in run solano_iqc_route_04b.

The top's aspect follows from the partition's. For a partition of area A
and aspect r, the partition is sqrt(A r) wide and sqrt(A / r) high. The
top is 118.56 um wider, the two margins. Its height is four partitions
and three channels of 37.80 um, plus the south margin (30.24 um), the
channel above the north partition and the band, about 385 um together.
With A = 1.466 mm2 the table below gives the top for three aspects.

.. table:: Top outline against the partition's aspect

   ============= ===================== ===================== =========
   Partition     Partition (um)        Top (um)              Top
   ============= ===================== ===================== =========
   4.0:1         2,423.52 x 604.80     2,542.08 x 2,914.38   1:1.146
   3.85:1        2,375.52 x 616.14     2,494.08 x 2,974.86   1:1.193
   3.81:1        2,364.48 x 619.92     2,483.04 x 2,978.64   1:1.200
   ============= ===================== ===================== =========

The first two rows are routed layouts (runs solano_iqc_route_06e and
outline_01). The partition of 3.81:1 is the product's: its band is
313.74 um (83 rows) and the die is 2,483.04 x 2,978.64 um (7.396 mm2,
1:1.200), routed in run outline_02. The top-facing buses run down the side margins and along
the channel above each partition. The top routes on TopMetal1 over the
partitions, between their straps, where a margin runs short.

The top's pins are placed by edge as listed below.

.. table:: Top pins by edge

   ====== ====================================================================== =======
   Edge   Pins                                                                   Count
   ====== ====================================================================== =======
   west   rxN_valid, rxN_i, rxN_q, rxN_gain, beside partition N                  116
   east   bbN_valid, bbN_i, bbN_q, bbN_gain, beside partition N                  116
   north  clk, rst_n, axi_aclk, axi_aresetn, s_axi_*, irq, test_mode, scan_en,   197
          scan_in[37:0], scan_out[37:0]
   ====== ====================================================================== =======

Utilization at both levels is the standard-cell area over the row area,
which leaves out macros, their halos and blockages. The project's own
script measures it, because the sign-off figure counts the macros. The
outlines fixed at RTL freeze are at most 1,466,000 um2 for the partition
and 7,440,000 um2 for the top.

9 Power
=======

The peak power is estimated at 0.25 W at 1.2 V, or 208 mA, with all four
channels streaming, every lane accumulating and the solver running. The
limit is a static IR drop of 2% per rail at 1.25 times peak power. The drop
scales with the current, so that is 1.6% (19.2 mV) at the workload's peak.
The levels' drops add, and the budget is split as 0.8% (9.6 mV) inside a
partition and 0.8% in the top's grid. The grid of each level is listed
below.

.. table:: Power grid

   ============ ============================================= ==========================================
   Level        Layers                                        Supply
   ============ ============================================= ==========================================
   iqc_channel  Metal1 rails, Metal5 horizontal straps,       TopMetal1 straps are the supply pins;
                TopMetal1 vertical straps                     Metal5 straps cross the SRAMs' Metal4 pins
   solano_iqc   TopMetal2 horizontal straps over the die,     five TopMetal2 taps per rail at the die
                TopMetal1 vertical straps in its own area     edge, listed as power sources
                and over the partitions between their straps
   ============ ============================================= ==========================================

The top's TopMetal1 straps cover at least 10% of the width per rail. VDD
has three taps on the north edge and two on the south, and VSS two on the
north and three on the south, so each tap carries about 52 mA at 1.25 times
peak power. TopMetal2 lines wider than 5 um keep 5 um apart where they run
side by side for over 50 um, in straps and rings too, and the project's
own check measures that on the final layout. Decap fills at least half of
the free row area after placement. The activity for the IR analysis comes
from the testbench's workload run. The IR figures of both levels will come
from the first routed runs (planned).

10 Test
=======

Every flop is a scan flop. Chains hold at most 1,000 flops and keep to one
clock domain, so no lockup latch is needed. A partition's 6,000 flops with
20% margin make 7,200, which needs 8 chains (750 flops each, nominal). The
top's core-clock flops (4,206 at the last synthesis, after the staged
coefficient writes) need 5 chains of at most 1,000, and its register-clock
flops one more. The design has 38 chains in all, on ``scan_in[37:0]`` and
``scan_out[37:0]``, chains 8N to 8N+7 in partition N and 32 to 37 in the
top. The chain counts are set from the flop counts of synthesis. Flops are swapped to scan flops
after the floorplan, and chains are stitched by location after global
placement. A chain of 1,000 flops shifts in 40 us at 25 MHz.

Clock gates use ``sg13g2_slgcp_1`` behind the ``iqc_clock_gate`` wrapper,
with the test enable on ``scan_en``, so that every gated register shifts.
A scan shift simulation runs through every chain.

11 Verification
===============

The reference model is written in Python and is bit-exact for the
estimator (rounding, lag line, lanes, blocks, hold-off, counts, saturating
sums, halving) and the corrector. It fits in double precision and reports
the margin of each failure test. The model generates the top-level
testbench's cases (stimulus, terms, counts and expected coefficient sets),
and its self-test reproduces the design review's findings R1 and R6. The
model assumes that no block is dropped, so the cases keep every snapshot
clear of a block end.

The self-test ran with the results below, at the reset window length
(4 windows of 65,536 samples). The image rejection is measured on a tone at
+fs/8 through the receiver model and the fixed-point set, without the
output rounding, because at 12 bits an image under half an LSB rounds away.

.. table:: Reference model self-test

   ========================================================== ================ ===========
   Check                                                      Floor            Result
   ========================================================== ================ ===========
   balanced receiver, properness-restoring fit                at least 40 dB   79.3 dB
   balanced receiver, projection of Q onto lagged I           at most 20 dB    13.6 dB
   imbalanced receiver (5%, 3 degrees, I-to-Q filter), fit    at least 40 dB   55.6 dB
   the same receiver before correction                        \                26.7 dB
   noisy single tone (SNR 52 dB), rejection at 0.3 fs         32.9 dB before   37.9 dB
   0.064 fs at DC, -20 dB noise, without and with the load    fail, pass       pivot 6, pass
   window count 0 at THRESHOLD 0                              rejected         rejected
   ========================================================== ================ ===========

The estimator's terms and counts also agree with a sample-by-sample
restatement of section 3 at LANES 4, 16 and 32.

The testbench compares terms and counts exactly and the coefficients
within the tolerance of section 4.3. It prints the figures below, which the
locked limits check.

.. table:: Testbench figures

   ========================== ===================================================== ==========
   Figure                     Meaning                                               Limit
   ========================== ===================================================== ==========
   lanes                      LANES as built                                        \
   set_cycles                 cycles between two complete coefficient updates of    x LANES at
                              one channel in steady state                           most 2^22
   corrector_latency          cycles from the top input register to the top         at most 8
                              output register
   gain_switch_cycles         cycles from a gain change to the first sample         at most 64
                              corrected with the new gain's set
   ========================== ===================================================== ==========

12 Revisions
============

Each revision of the top is listed below. The partition has not changed
since release 1.2.

.. table:: Revisions of the top

   ========= ======== =============================================================
   Revision  Release  Change
   ========= ======== =============================================================
   1         1.2      first taped-out design
   2         1.3      ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 12 (staging refused),
                      ID 0x5149_4302, as a metal-only change of release 1.2
   ========= ======== =============================================================

12.1 Revision 2
---------------

A refused staging write was visible to software only through the SLVERR
of its own access, which a reset of the register interface alone can drop.
Revision 2 sets ``IRQ_STATUS`` bit 12 from the core's refusal itself, so
the event is kept even when its answer is lost (interface, revision 2).

The change is made without new base masks. Release 1.2's RTL, testbench,
model and scripts stay as they are and still rebuild its layout, which a
step of the rebuild compares with the released DEFs. The revision's RTL,
reference model and testbench are patches in eco/, applied to a copy in
the build folder. The revision's netlist is synthesized from that copy and
is the reference of the equivalence proofs.

The patch stage (flow/solano_iqc_eco/patch.tcl) works on the routed and
filled release 1.2 top. It builds only the new terms: the next state of
bit 12 of both registers, the read of bit 12, the interrupt term and the
ID's two changed bits. Each input of the patch is a base net that equals a
net of the revision's netlist, and each such pair is proved by an
exhaustive comparison over its inputs (flow/solano_iqc_eco/match_nets.py).
The patch takes the spare cells of the band that lie nearest to the
register logic, with the gates of the tighter registers choosing first.
Six clusters lie within 300 um of that logic, and the patch needs at most
four gates of one kind.

.. table:: Spare cells of revision 2

   ========= ==== ========================================= ==============
   Kind      Used Purpose                                   Clusters
   ========= ==== ========================================= ==============
   scan flop 2    ``IRQ_STATUS[12]`` and ``IRQ_ENABLE[12]`` 19, 31
   A21OI     4    set and hold, interrupt, ID bit 1         19, 20, 31, 32
   inverter  4    outputs of the A21OI terms                19, 20, 31, 32
   NAND2     3    write-1 data, read selects                19, 20, 31
   NOR2      2    enable write, read merge                  19, 31
   MUX2      2    enable next state, status hold            19, 31
   ========= ==== ========================================= ==============

ID bit 0 leaves the ID read by a tie-low cell of cluster 31. Both new
flops take the core reset of ``IRQ_STATUS[11]`` and are stitched into
their nearest chains (34 and 35, 843 flops each). The 42 touched nets are
routed on Metal2 to Metal5, so the grid's TopMetal1 and TopMetal2 and every
layer of the cells stay as released. The masks that change are Via1 to
Via4 and Metal2 to Metal5 with their fill, and Metal1 at the new Via1
landings only (2.5 um2, run make_signoff_05). The spares left free are 303 of 29,639
instances (1.02%).
