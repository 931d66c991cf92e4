..
   ===========================================================================
   specification.rst : function, floorplan and clocking of Solano-IQC
   ===========================================================================

========================
Solano-IQC specification
========================

.. Draft. Sections 3 and 4 fix the estimation and fitting rules that the
   RTL, the reference model and the testbench share.

3 Estimation
============

3.1 Estimator samples
---------------------

The estimator of a channel sees a sample when ``in_valid`` and the
registered ``cfg_enable`` are both high. Only such estimator samples move
the lag line, the window position and the block position, and only they
are compared for gain changes.

Each sample is rounded to 10 bits, ``r = sat(round(x / 4), 10)``, for I and
Q alike. The lag line holds the rounded I and Q of the last 16 estimator
samples, lag 0 being the newest.

3.2 Terms and lanes
-------------------

Term (y, k) of gain g is the sum over accumulated samples n of gain g of

.. table:: Term types

   ==== ====== ================
   y    Name   Product
   ==== ====== ================
   0    I.I    I[n] * I[n-k]
   1    Q.Q    Q[n] * Q[n-k]
   2    I.Q    I[n] * Q[n-k]
   3    Q.I    Q[n] * I[n-k]
   ==== ====== ================

on rounded samples, for lags k = 0 to 15. A set is W = 64/LANES windows of
2^window_log2 estimator samples. The window length is latched when a set
starts. In window w, lane l accumulates type ``l mod 4`` at lag
``(LANES/4)*w + floor(l/4)``, so every term is built in exactly one window
of a set.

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

The set ends with the last block of its last window. Once that block has
been drained, dropped or found empty, the partition pulses
``sts_set_done`` and a new set starts in window 0, with the window length
latched again.

3.4 Halving
-----------

Each gain has a flag that is set when a drain leaves one of its counts at
2^26 or more or one of its sums at 2^46 or more in magnitude. A snapshot of
that gain halves it when the flag is set or when ``snap_decay`` is high,
and then clears the flag. Halving shifts every sum and count of the gain
right by one bit, arithmetically.

4 Fitting
=========

4.1 Rounds
----------

A pulse of ``sts_set_done`` sets the pending bit of its channel. Pulses
that arrive while the bit is set merge into it. The solver serves pending
channels in turn, starting after the channel that it served last. A round
of channel N clears its pending bit, takes a snapshot of each gain g = 0 to
15 in order, and fits each gain that is seen. A gain is seen when any of
its window counts is at least ``max(THRESHOLD, 1)``; a gain that is not
seen is skipped and its FIT_FAIL bit is left as it was. At the end of the
round ``ROUNDS_N`` counts up and ``round_done[N]`` is set, together with
``fit_failed[N]`` if any fit of the round failed.

4.2 The fit
-----------

Each term is divided by the count of its window. With R_II(k) from I.I,
R_QQ(0) from Q.Q, R_IQ(k) from I.Q and R_QI(k) from Q.I, the fit solves
(T + H) c = r for j, k = 0 to 7, with T(j,k) = R_II(|j-k|),
H(j,k) = R_II(j+k) and r_j = R_QI(j) + R_IQ(j). Then
P = R_QQ(0) - 2 c.R_QI + c'Tc, a = sqrt(R_II(0) / P) and h_k = -a c_k.

The fit fails, sets its FIT_FAIL bit and leaves the stored set as it was
when:

- a count of a window that holds a term it uses is below ``max(THRESHOLD, 1)``;
- a term that it uses equals the largest or the smallest 48-bit value;
- a pivot of the factorization is below 2^-20 of its diagonal entry of T + H;
- P is not positive;
- a is not below 2, or an h_k is outside [-1, 1 - 2^-15].

Otherwise it clears its FIT_FAIL bit, writes a = round(a * 2^14) and
h_k = round(h_k * 2^15) into the coefficient memory and posts a fetch for
the channel.

The solver computes in FP32 with one fused multiply-add, rounding to
nearest even, with subnormal results flushed to zero. Its coefficients may
differ from a double-precision fit of the same terms by a few units in the
last place of the fixed-point result. The testbench accepts a difference
of at most 8 units of Q1.15 or Q2.14 on each coefficient, and checks the
failure verdict exactly only where the double-precision margin to each
test above is at least 2^-10 relative.
