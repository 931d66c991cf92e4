..
   ===========================================================================
   interface.rst : ports, registers and transfers of Solano-IQC
   ===========================================================================

===========================
Solano-IQC interface
===========================

Solano-IQC corrects the IQ imbalance of four receive channels and estimates
the correction from the signal itself. This document gives what is seen at
the ports of the top level ``solano_iqc`` and of the partition
``iqc_channel``, the register map, and the outcome wherever two requests meet
on one address or resource. The block's function is specified in the
Solano-IQC specification, which this document completes.

1 Conventions
=============

Every signal is active high unless its name ends in ``_n``. Every
transfer is on the rising edge of its clock. Numbers are two's complement
unless stated. ``sat(x, n)`` limits x to the range of an n-bit signed
number. ``round(x / 2^k)`` is ``floor((x + 2^(k-1)) / 2^k)``, which rounds
halves upward.

2 Top-level ports
=================

The ports of ``solano_iqc`` are listed below. N is the channel, 0 to 3.

.. table:: Top-level ports

   ======================== ===== ========= ===========================================
   Port                     Dir   Clock     Function
   ======================== ===== ========= ===========================================
   clk                      in              core clock, 156.25 MHz
   rst_n                    in    clk       core reset, low active
   axi_aclk                 in              register clock, clk divided by 2
   axi_aresetn              in    axi_aclk  register-interface reset, low active
   rxN_valid                in    clk       sample valid
   rxN_i[11:0]              in    clk       in-phase sample
   rxN_q[11:0]              in    clk       quadrature sample
   rxN_gain[3:0]            in    clk       AGC gain index of the sample
   bbN_valid                out   clk       corrected sample valid
   bbN_i[11:0]              out   clk       in-phase sample, unchanged
   bbN_q[11:0]              out   clk       corrected quadrature sample
   bbN_gain[3:0]            out   clk       gain index that came with the sample
   s_axi_awaddr[15:0]       in    axi_aclk  write address
   s_axi_awvalid            in    axi_aclk
   s_axi_awready            out   axi_aclk
   s_axi_wdata[31:0]        in    axi_aclk  write data
   s_axi_wstrb[3:0]         in    axi_aclk  byte strobes
   s_axi_wvalid             in    axi_aclk
   s_axi_wready             out   axi_aclk
   s_axi_bresp[1:0]         out   axi_aclk  write response
   s_axi_bvalid             out   axi_aclk
   s_axi_bready             in    axi_aclk
   s_axi_araddr[15:0]       in    axi_aclk  read address
   s_axi_arvalid            in    axi_aclk
   s_axi_arready            out   axi_aclk
   s_axi_rdata[31:0]        out   axi_aclk  read data
   s_axi_rresp[1:0]         out   axi_aclk  read response
   s_axi_rvalid             out   axi_aclk
   s_axi_rready             in    axi_aclk
   irq                      out   axi_aclk  interrupt, level, high active
   test_mode                in              1 in scan test, 0 in function
   scan_en                  in    clk       scan shift enable
   scan_in[37:0]            in    clk       scan chain inputs
   scan_out[37:0]           out   clk       scan chain outputs
   ======================== ===== ========= ===========================================

Scan chains 8N to 8N+7 lie in partition N and chains 32 to 37 in the top
level, five on ``clk`` and one on ``axi_aclk``. In the RTL every ``scan_out`` bit is driven low and every
``scan_in`` bit is unread, and the chains are stitched in the layout.

2.1 Sample streams
------------------

A sample is transferred in each cycle in which ``rxN_valid`` is high. There
is no back-pressure. The corrected sample appears on ``bbN_*`` exactly 7
cycles after it was presented on ``rxN_*``, whatever the valid pattern, and
``bbN_valid`` repeats ``rxN_valid`` with the same delay. ``bbN_i`` and
``bbN_gain`` are the input's ``rxN_i`` and ``rxN_gain`` delayed. While the
core is in reset, ``rxN_*`` is ignored and ``bbN_valid`` is low.

The corrected quadrature sample is

   ``bbN_q = sat(round((2*a*q[n] + h0*i[n] + h1*i[n-1] + ... + h7*i[n-7]) / 2^15), 12)``

where q[n] and i[n] are the 12-bit samples, i[n-k] is the k-th valid
sample before, a is the scale in Q2.14 and h0 to h7 the taps in Q1.15 of
the coefficient set in use. The I delay line holds the last 8 valid
samples and resets to zero.

2.2 Clocks and resets
---------------------

``axi_aclk`` must be ``clk`` divided by 2, with its rising edges on rising
edges of ``clk``. Both clocks must run while either reset is asserted.
``rst_n`` must stay low for at least 8 ``clk`` cycles and ``axi_aresetn``
for at least 4 ``axi_aclk`` cycles. Each is synchronized to its own clock
with two flip-flops, so it takes effect 2 cycles of its clock after the
port falls and ends 2 cycles after the port rises. In test mode both
synchronizers are bypassed.

The core reset clears every register of the core and then runs two sweeps
of 256 cycles: the coefficient memory is filled with the identity set and
every correlation bank is zeroed. The core is ready when both sweeps have
ended, 258 ``clk`` cycles after ``rst_n`` rises. Until then samples are
corrected with the identity set (output equals input), nothing is
accumulated, and host accesses to core resources complete with SLVERR.
At the end of the sweeps each channel fetches the coefficients of its
current gain. A channel's current gain is 0 until its first valid sample,
so a ``COMMIT`` before then fetches the set of gain 0.

A reset of the register interface alone clears the AXI4-Lite slave and
``irq`` and leaves every core setting, status bit and count as it was. A
host request that is waiting for the core when either reset takes effect
completes with SLVERR, or is dropped unanswered if the register interface
itself is reset. A reset of the core alone leaves the register interface
running, and every access to a core resource then completes with SLVERR.

3 Register map
==============

Registers are 32 bits wide at byte addresses on 4-byte boundaries, and
address bits 1:0 are ignored. Bits not listed read 0 and ignore writes.
``wstrb`` selects the bytes that a write changes. The ID register lives in
the register interface; every other address is a core resource, reached
through the request path of section 5, and answers SLVERR while the core is
in reset or sweeping. An address outside the map answers DECERR, also while
the core is in reset. A write to a read-only register is ignored and
answers OKAY.

.. table:: Register map

   ============== ============ ====== ==========================================
   Address        Name         Access Fields
   ============== ============ ====== ==========================================
   0x0000         ID           RO     0x5149_4302
   0x0004         CONTROL      RW     [0] enable, [1] decay, [12:8] window_log2
   0x0008         THRESHOLD    RW     [27:0] minimum window count for a fit
   0x000C         COMMAND      WO     [0] clear
   0x0010         COMMIT       WO     [1:0] channel
   0x0014         STATUS       RO     [3:0] set pending, [4] solver busy, [5] clear busy
   0x0018         IRQ_STATUS   W1C    [3:0] round done, [7:4] fit failed, [11:8] block dropped, [12] staging refused
   0x001C         IRQ_ENABLE   RW     same bits as IRQ_STATUS
   0x0020 + 4N    FIT_FAIL_N   RO     [15:0] 1 where the latest fit of that gain failed
   0x0030 + 4N    DROPS_N      RO     [15:0] dropped blocks, saturating
   0x0040 + 4N    ROUNDS_N     RO     [15:0] completed fitting rounds, wrapping
   0x0050         TERM_SELECT  RW     [13:12] channel, [11:8] gain, [5:4] type, [3:0] lag
   0x0054         TERM_LOW     RO     [31:0] bits 31:0 of the selected term
   0x0058         TERM_HIGH    RO     [31:0] bits 47:32, sign-extended
   0x005C         INFO         RO     [5:0] lanes per channel, [12:8] windows per set
   0x1000-0x17FC  COEF         RW     coefficient memory, section 3.2
   ============== ============ ====== ==========================================

The reset values are: CONTROL 0x0000_1000 (disabled, no decay, window_log2
16), THRESHOLD 1024, IRQ_ENABLE 0, TERM_SELECT 0, and 0 for every status
and count. ``COMMAND`` and ``COMMIT`` read 0, and ``TERM_LOW`` and
``TERM_HIGH`` read 0 until the first term read after a core reset. A
window_log2 written below 10 is stored as 10 and one above 16 as 16.

3.1 Register fields
-------------------

``CONTROL.enable`` starts and stops estimation in every channel. Samples
that arrive while it is low are not seen by the estimator at all: they move
neither the lag line nor the window, and the block in progress stays open
until estimation resumes. ``CONTROL.window_log2`` is the window length in
valid samples, as a power of 2. A channel latches it with the first
estimator sample of each set. ``CONTROL.decay`` is latched at the start of
each snapshot and makes the snapshot halve what it read.

``THRESHOLD`` is latched at the start of each fit. A fit needs every window
count it uses to be at least ``max(THRESHOLD, 1)``.

Writing 1 to ``COMMAND.clear`` zeroes every bank and every count of every
channel in a 256-cycle sweep and starts a new set in window 0.
``STATUS.clear_busy`` is high meanwhile. Estimation goes on during the
sweep: the sample that reaches a channel with the clear (at the partition,
the one presented on ``in_*`` with ``cfg_clear``) is the first of the new
set and starts the hold-off. Blocks that end from the clear to the end of
its sweep are discarded, also while the clear waits for an answer
(section 4.2). Their samples are not added or counted, ``sts_drop`` stays
low, ``DROPS_N`` does not count them and ``IRQ_STATUS.block_dropped[N]``
is not set.

Writing ``COMMIT`` for channel N first writes the staged coefficient words
of channel N to the memory, if the staging buffer holds any (section 3.2).
It then posts one fetch for channel N, which loads the coefficients of that
channel's current gain from the memory into its corrector, and that set is
in use within 64 ``clk`` cycles of the response, counted as for a gain
change (section 4.1). A write to ``COMMIT`` with ``wstrb[0]`` low has no
effect.

``IRQ_STATUS`` bits are set by events and cleared by writing 1.
``round_done[N]`` is set when the solver has finished the round for a set
of channel N, ``fit_failed[N]`` when a fit of that round failed, and
``block_dropped[N]`` when channel N dropped a block. ``irq`` is high
while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set. When an event and a
clear of one bit fall in the same cycle, the event wins and the bit stays
set.

``staging_refused`` (bit 12) is set when the staging buffer refuses a host
write to words 0 to 2 of the coefficient memory because it holds another
set, which is the write answered SLVERR in section 3.2. The refusal is
recorded in the core, so the bit is also set when a reset of the register
interface alone drops that SLVERR. Writing 1 to bit 12 clears it only with
``wstrb[1]`` high. Its set and its clear both come from host accesses,
which are served one at a time, so they never fall in the same cycle.

A core reset clears ``IRQ_STATUS`` and ``IRQ_ENABLE``, bit 12 included. A
reset of the register interface alone leaves both, and ``irq`` follows
them again when that reset ends.

``INFO`` gives the build's lane count, read from partition 0, and the
number of windows in a set, 64 divided by the lane count.

``FIT_FAIL_N`` bit g is set when a fit of gain g of channel N fails and
cleared when one succeeds. ``ROUNDS_N`` counts the rounds of channel N.

A write to ``TERM_SELECT`` reads one 48-bit term atomically from the bank
of the named channel: type 0 is I.I, 1 Q.Q, 2 I.Q and 3 Q.I, at the lag
given and for the gain given. Its write response is sent only once the
term has been captured in ``TERM_LOW`` and ``TERM_HIGH``, so a read of
these that follows the response sees that term. Terms read at different
times are not one snapshot.

3.2 Coefficient memory
----------------------

The coefficient memory holds one set of nine coefficients for each channel
and gain, in two macros of 256 words of 32 bits. Word address
``{channel[1:0], gain[3:0], word[1:0]}`` of macro m is at byte address
``0x1000 + 1024*m + 4*address``. Bits 15:0 of a word hold coefficient
``4*word + 2*m`` and bits 31:16 coefficient ``4*word + 2*m + 1``.
Coefficient 0 is the scale a in Q2.14, and coefficient 1+k is the tap h_k
in Q1.15. Coefficients 9 to 11 and word 3 are unused and hold what was
last written to the memory. A solver burst writes 0 to coefficients
9 to 11. The identity set is a = 0x4000 with every tap 0, so after
the reset sweep word 0 of macro 0 of every set reads 0x0000_4000 and every
other word reads 0.

Host writes to words 0 to 2 of a set are not written to the memory
directly. They are held in a staging buffer of six words (words 0 to 2 of
each macro) with a valid bit per byte, which is tagged with the channel and
gain of the set. The buffer holds a set from the first accepted write that
has a strobe set until ``COMMIT`` has written it to the memory. Word 3 is
never fetched, so a write to it goes to the memory directly. A host read
returns the word in the memory, and staged bytes cannot be read back before
they are committed. The outcome of each host access to the coefficient
memory is listed below.

.. table:: Host accesses to the coefficient memory

   ================== ================================= ============================================ ===========================
   Access             Condition                         Effect                                       Response
   ================== ================================= ============================================ ===========================
   write, word 0 to 2 buffer empty or holding this set  strobed bytes replace those in the buffer,   OKAY
                                                        which is tagged with this set
   write, word 0 to 2 buffer holding another set        ``IRQ_STATUS.staging_refused`` set           SLVERR
   write, word 3                                        strobed bytes written to the memory          OKAY
   read                                                 none, returns the word in the memory         OKAY
   COMMIT, channel N  buffer holding a set of channel N burst of the buffer, buffer emptied, then    OKAY, after the burst's
                                                        one fetch of channel N                       last write
   COMMIT, channel N  otherwise                         one fetch of channel N, buffer unchanged     OKAY
   ================== ================================= ============================================ ===========================

The burst writes words 0, 1 and 2 of the staged set to both macros with the
valid bits as the byte mask, so bytes that were not staged keep their value
in the memory. An OKAY for a staged write therefore says only that the
bytes are held. Because the response of ``COMMIT`` waits for the burst, a
read that follows it returns the committed word and a write that follows it
starts a new staged set. A commit of a set whose gain is not the channel's
current gain puts the set in the memory, and the channel takes it at its
next change to that gain. Core reset empties the buffer, and a reset of the
register interface alone leaves it as it was.

A host write therefore reaches a corrector only through ``COMMIT``, and
never through a gain change or a solver update that fetches the set before
the commit.

4 Requests that meet
====================

4.1 Coefficient memory
----------------------

Four requesters share the memory: the reset sweep, fetches, bursts and
single host accesses. The sweep is part of reset and runs alone. Otherwise
cycles are counted in frames of four. In the first three cycles of a frame
a waiting fetch is served first. The fourth cycle is reserved for bursts
and host accesses, and a cycle that no fetch needs serves them too.

A fetch reads words 0, 1 and 2 of both macros in three cycles, not
necessarily consecutive. For each channel only the latest fetch request
counts: a request that arrives while a fetch of that channel waits is
merged into it, and one that arrives during its reads starts a new fetch
after it.

A burst writes words 0, 1 and 2 of one set to both macros in three writes
and then posts one fetch for that channel. The solver writes each set it
has fitted as a burst, and ``COMMIT`` writes the staging buffer as one
(section 3.2). Bursts and fetches meet by these rules:

* A burst starts only when no fetch of its channel is reading.
* A fetch of a channel does not start while a burst of that channel waits
  or runs. A solver burst counts from the cycle after the solver begins it,
  a host burst from the cycle after ``COMMIT`` reaches the coefficient
  store.
* Once started, a burst keeps every cycle left to bursts and host
  accesses until its last write, so its writes go in consecutive free
  slots.
* Bursts do not overlap. When a solver burst and a host burst both wait to
  start, they take turns, the one not served last going first. A host
  burst always waits for a solver burst of its own channel that has begun.
* A host read or a write of word 3 waits while the solver has begun a
  burst.

A fetch therefore never reads part of a set before a burst and part after
it, and a corrector never takes a set that is half written. A solver burst
and a host burst to one set take effect whole, in the order in which they
are served, and that order is free. A host read returns the word as it was
in the cycle it was served.

After a gain change on channel N, the coefficients of the new gain are in
use within 64 cycles, counted from the cycle the first sample of the new
gain is presented on ``rxN_*`` to the first sample presented there whose
output is corrected with the new set. This holds with all four channels
changing gain in the same cycle, one of them changing again during its
fetch, and a solver burst and a host burst of that channel in the way.

4.2 Correlation banks
---------------------

Four requesters share the banks of a channel: the clear sweep, flushes,
snapshots for the solver, and single-term reads for the host. The clear
sweep runs alone. A clear that arrives during a snapshot or term read waits
until its last word has been sent, and the answer keeps its length. A
snapshot or term read that has not begun when the clear arrives, including
one asked for in the cycle of ``cfg_clear``, is served after the sweep,
from the cleared banks. A clear during a drain ends the drain, and a clear
during the sweep restarts the sweep.

A block that has ended is copied into the flush register, which stays full
until the drain has taken the block's last term. A snapshot or a term read
starts only when the flush register is empty and no drain runs, so it sees
every block that ended before it started. During a snapshot or term read
the flush register holds its block. A block that ends while the flush
register is full is dropped: it is not added, its samples are not counted,
``DROPS_N`` counts it and ``IRQ_STATUS.block_dropped[N]`` is set. Snapshots
and term reads of one channel are served one at a time, in the order in
which they were asked for by the solver; a host term read that meets a
solver snapshot waits for that snapshot to end.

The drain frees the flush register LANES/2 cycles after its block ended, or
up to two cycles later when the block ended just as the drain before it
freed the register. A block that holds a sample and ends 1 to LANES/2 - 1
cycles after the block before it is therefore dropped, although no snapshot
or term read is in the way: within 1 cycle at LANES = 4, 3 at 8, 7 at 16
and 15 at 32. A block ends in the cycle of its last sample at a window-grid
end and in the cycle of the new gain's first sample at a gain change. With
a valid sample in every cycle, a gain change after a block end drops the
block that it closes when that block holds 1 to LANES/2 - 2 samples: none
at LANES = 4, up to 2 at 8, 6 at 16 and 14 at 32.

4.3 Register interface
----------------------

The AXI4-Lite slave serves one transaction at a time. A write needs both
its address and its data. When a read and a write are both waiting, the
one that was not served last goes first, and after a reset of the register
interface the write goes first. A core request stays pending until the
core answers, so responses come back in the order of the requests.

5 Register interface to core
============================

Host accesses to core resources cross from ``axi_aclk`` to ``clk`` by a
request and an acknowledge, both timed paths. The register interface
raises ``request`` with the address, data and strobes held steady. The
core performs the access and raises ``acknowledge`` with the read data and
the response. The register interface then drops ``request`` and the core
drops ``acknowledge``. Each side ignores the other's signal while the
other domain is in reset, as shown by a registered copy of that domain's
reset, and a pending request completes with SLVERR when the core enters
reset.

6 Partition ports
=================

The ports of ``iqc_channel`` are listed below. All are on ``clk``. The
partition has one parameter, ``LANES`` (4, 8, 16 or 32; 16 as built).

.. table:: Partition ports

   ====================== ===== ====== ==================================================
   Port                   Dir   Edge   Function
   ====================== ===== ====== ==================================================
   clk                    in    north  core clock
   rst_n                  in    north  synchronized core reset, low active
   test_mode              in    north  scan test
   scan_en                in    north  scan shift enable
   scan_in[7:0]           in    north  chain inputs (unread in RTL)
   scan_out[7:0]          out   north  chain outputs (low in RTL)
   in_valid               in    west   sample from the top input register
   in_i[11:0]             in    west
   in_q[11:0]             in    west
   in_gain[3:0]           in    west
   out_valid              out   east   corrected sample to the top output register
   out_i[11:0]            out   east
   out_q[11:0]            out   east
   out_gain[3:0]          out   east
   cfg_enable             in    north  accumulation enable
   cfg_window_log2[2:0]   in    north  window_log2 minus 10 (0 to 6)
   cfg_clear              in    north  one-cycle pulse: start the clear sweep
   coef_valid             in    north  one coefficient for the shadow set
   coef_index[3:0]        in    north  0 for a, 1+k for h_k
   coef_data[15:0]        in    north
   coef_commit            in    north  one-cycle pulse: shadow set becomes active
   snap_req               in    north  one-cycle pulse: start a snapshot or term read
   snap_term              in    north  1 for a single-term read, 0 for a snapshot
   snap_gain[3:0]         in    north
   snap_index[5:0]        in    north  term read: {type[1:0], lag[3:0]}
   snap_decay             in    north  snapshot: halve what is read
   snap_valid             out   north  one word of the answer
   snap_last              out   north  with the last word
   snap_data[15:0]        out   north
   sts_ready              out   north  reset and clear sweeps have ended
   sts_set_done           out   north  one-cycle pulse: a set has ended and been drained
   sts_drop               out   north  one-cycle pulse: a block was dropped
   sts_lanes[5:0]         out   north  the value of LANES, constant
   ====================== ===== ====== ==================================================

6.1 Sample path
---------------

The partition registers ``in_*`` (edge 1), multiplies in two stages (edges
2 and 3), sums (edge 4), rounds and saturates (edge 5) and registers
``out_*`` (edge 6). Its latency from ``in_*`` to ``out_*`` is 5 cycles.

6.2 Coefficient load
--------------------

The top sends a set as nine words on ``coef_valid``, ``coef_index`` and
``coef_data``, in any order, each written into the shadow set. The
partition registers a ``coef_commit`` pulse, sent in a cycle after the last
word, and copies the whole shadow set into the active set at the next
edge, so every output sample is computed with one set. The first sample
corrected with the new set is the one presented on ``in_*`` in the cycle
after ``coef_commit``. Both sets reset to the identity.

6.3 Snapshot and term read
--------------------------

The solver or the host starts a request with one ``snap_req`` pulse and
issues no other until ``snap_last`` has been seen. The answer is a stream
of 16-bit words, each marked by ``snap_valid``, with gaps allowed.

A term read (``snap_term`` = 1) answers with three words: bits 15:0, 31:16
and 47:32 of the term of gain ``snap_gain`` at ``snap_index``. Nothing is
written back.

A snapshot (``snap_term`` = 0) of gain g answers with these words in order:

.. table:: Snapshot stream

   ============ ================ ============================================
   Words        Count            Content
   ============ ================ ============================================
   header       1                [4:0] windows per set W = 64/LANES
   counts       2*W              for window 0 to W-1: count bits 15:0, 27:16
   terms        192              for lag 0 to 15, type 0 to 3: bits 15:0, 31:16, 47:32
   ============ ================ ============================================

Term (type, lag) belongs to window ``floor(lag * W / 16)``. The values are
those before any halving. The snapshot halves every sum of gain g
(arithmetic shift right by one) and every count of gain g (shift right by
one) when ``snap_decay`` was high at ``snap_req``, or when a drain has left a count of gain g at 2^26 or more or a sum at
2^46 or more in magnitude since that gain was last halved.

7 Revisions
===========

Revision 1 of ``solano_iqc`` is release 1.2 and revision 2 is release 1.3.
This document describes revision 2. The partition ``iqc_channel`` is the
same in both. The revisions are listed below.

.. table:: Revisions

   ======== ======= =========== ===================================================
   Revision Release ID          Change
   ======== ======= =========== ===================================================
   1        1.2     0x5149_4301 first release
   2        1.3     0x5149_4302 ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 12, staging
                                refused (section 3.1)
   ======== ======= =========== ===================================================

In revision 1 the SLVERR of a refused staging write was the host's only
sign of the refusal, and a reset of the register interface alone can drop
that answer, so the host could lose a write without being told. Revision 2
records the refusal in the core, where that reset does not reach it.
Revision 2 changes the metal layers alone. No other access, response or
timing changes.
