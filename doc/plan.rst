==========================================
Trellis detector: specification and plan
==========================================

1. Design
=========

The trellis detector is the soft-output detector and parity post-processor of a perpendicular hard-disk read channel.
It is hardened in ASAP7 as one flat macro, ``trellis_detector``, clocked at 800 MHz. Equalized 7-bit samples arrive
eight per beat on the sample stream, and for every position the block returns a hard decision, a corrected flag and a
6-bit reliability on the decision stream, in sector order. Control and status use a 32-bit APB3 port on its own clock.

The detector is a windowed max-log-MAP over an eight-state trellis with channel memory 3 and a maximum transition run of
two. Every window of 64 positions is a codeword of a parity code with generator 1 + D + D^3. The codeword polynomial
holds the window's first bit, b(0), as the coefficient of X^63 and b(63) as that of X^0 (section 6.3). A correlator bank
scores eight programmable error events against the reconstructed error signal, and where a window's syndrome is nonzero
the best event with a matching syndrome is flipped.

The work is split over ``ENGINES`` window engines. Each engine yields one decision a cycle, so the block delivers
``ENGINES`` x 0.8 Gb/s, and each engine adds two 64x256 SRAMs, one metric bank and one window store. The RTL builds at
3, 4 and 5 engines. The trial synthesis gave 54,781 cells at three engines and 76,712 at four, before scan and
repair, so ``ENGINES`` is 3, the count nearest the 50,000-cell estimate (run 01 of the run records). The block therefore
delivers 2.4 Gb/s with six SRAMs.

The planned size is that of the design at three engines as it was measured after the second design review, in place
of the statement of work's estimate of about 50,000 placed cells. The table gives it.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - against 50,000
     - run
   * - synthesized, without scan
     - 61,217 (15,121 flops)
     - +22%
     - 05
   * - routed, with scan, clock trees and repair
     - 70,838
     - +42%
     - 05

The frozen RTL synthesized to 55,530 cells (run 04). The second design review's fixes added the remaining 10%.
Nothing was added or removed to reach a size.

1.1 Units
---------

The data flow passes through five units.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - function
   * - input unit
     - ``u_input``
     - branch metrics of ``ENGINES`` positions a cycle, window framing, row staging
   * - metric store
     - ``u_store``
     - ``ENGINES`` single-port banks, bank schedule, rotating crossbar, ``3 x ENGINES`` stream registers
   * - window engines
     - ``g_engine[e].u_engine``
     - forward, backward and warm-up recursions, soft output, correlator bank, window store
   * - output unit
     - ``u_output``
     - window order, flush and padding removal, decision stream
   * - control
     - ``u_bridge``, ``u_regs``
     - APB3 bridge in ``pclk``, register file and configuration copies in ``clk``

The ports, registers and their access rules are specified in the interface specification. This document specifies
the function that they carry.

2. Trellis and branch metrics
=============================

2.1 Bits, states and branches
-----------------------------

A position n carries the NRZ bit b(n) in {0, 1}, written on the medium as x(n) = 2 b(n) - 1. The state before position
n is the 3-bit value ``s = 4 b(n-1) + 2 b(n-2) + b(n-3)``. Position n takes the branch
``v = 8 b(n) + 4 b(n-1) + 2 b(n-2) + b(n-3)`` from state ``v mod 8`` to state ``v div 2``.

The branches 0101 (v = 5) and 1010 (v = 10) carry three transitions in a row and are forbidden by the modulation code.
The remaining 14 branches are numbered in increasing order of v. States 2 (010) and 5 (101) therefore have a single
predecessor, and every other state has two.

The branch index is given below for each allowed v.

.. list-table::
   :header-rows: 1

   * - v
     - 0
     - 1
     - 2
     - 3
     - 4
     - 6
     - 7
     - 8
     - 9
     - 11
     - 12
     - 13
     - 14
     - 15
   * - branch index i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13

2.2 Target and metric
---------------------

The target has four programmable taps g0 to g3, each a 6-bit two's complement number. The ideal value of branch v is

   d(v) = g0 x(n) + g1 x(n-1) + g2 x(n-2) + g3 x(n-3)

with the bits that v holds. The sample y is a 7-bit two's complement number. The branch metric is

   m(v) = min(15, floor((y - d(v))^2 / 2^s))

where s (0 to 15) is the programmable shift. The error y - d(v) lies within -192 to 191. The lower bound is reached
with every tap at -32, every x = -1 and y = -64, and its square, 36,864, fits in 16 bits.

2.3 Erasure
-----------

Bit 7 of a sample lane is an erasure flag from the front end (thermal asperity). An erased position has all 14
metrics 0. It keeps its sample in the record, but the correlator treats its sample as unknown (section 6.1), and it
leaves with reliability 0, also when a correction flips it.

2.4 Position record
-------------------

The input unit turns each position into a 64-bit record, laid out as follows.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 4i+3 to 4i (i = 0 to 13)
     - metric of branch index i
   * - 62 to 56
     - sample y
   * - 63
     - erasure flag

A bank word holds four records, position p of the word in bits 64p+63 to 64p.

3. Streams, windows and sectors
===============================

3.1 Stream positions
--------------------

Positions enter in one continuous stream. Lane k of a sample beat is the position after lane k-1, and lane 0 follows
lane 7 of the previous beat. Stream word w holds positions 4w to 4w+3, and stream window k holds positions 64k to 64k+63,
so a window is eight beats or 16 words. The stream counts from 0 at the end of a core reset.

3.2 Sectors
-----------

A sector is a run of windows. Its first beat is the first beat accepted after a core reset or after a beat with
``smp_last``, and it always starts a new window. ``smp_last`` marks its last beat. Clearing ``CTRL.ENABLE`` in mid-sector
pauses the sample stream without ending the sector.

If ``smp_last`` comes on the eighth beat of a window, the window ends normally. If it comes on an earlier beat, the
window is closed with erased positions (sample 0, erasure 1) up to its end. The output unit drops these padding
positions, so the sector leaves with exactly as many beats as it entered, and the framing-error flag
``STATUS.FRAMING_ERROR`` is set.

3.3 Flush windows
-----------------

The pipeline only advances when a row is staged. After the last beat of a sector (``smp_last``), when no beat is
waiting at a window boundary and windows of that sector are still inside the pipeline, the input unit inserts flush
windows of 64 erased positions, marked invalid, one after another until every valid window has left the engines. Inside
a sector no flush window is inserted, and a window boundary without a beat waits like any other gap. A flush window that has started runs to its end, and a beat that
arrives meanwhile waits for the next window boundary. The output unit drops flush windows. A gap in ``smp_valid``
inside a window inserts nothing; the pipeline waits.

3.4 Window flags
----------------

Each window carries the flags below from the input unit to the output unit. They travel beside the data, indexed by the
window number, packed in seven bits in the order of the table from bit 0.

.. list-table::
   :header-rows: 1

   * - flag
     - width
     - meaning
   * - valid
     - 1
     - the window holds sector data (0 for flush windows)
   * - first
     - 1
     - first window of a sector
   * - last
     - 1
     - last window of a sector
   * - beats
     - 3
     - number of real beats minus one (7 for a full window)
   * - copy
     - 1
     - configuration copy that the sector took

4. Recursions
=============

4.1 Metrics and modulo arithmetic
---------------------------------

State metrics are 8-bit numbers taken modulo 256. A metric a is smaller than b when ``(a - b) mod 256`` is 128 or more.
Lower metrics are better. Since compare operands of this trellis differ by less than 128 (section 4.5), the modulo
compare always gives the true minimum, and the values are exactly the true metrics modulo 256. Which of two equal
operands is taken does not change a metric.

4.2 Forward recursion
---------------------

With alpha_n(s) the metric of state s before position n, and m_n(v) the branch metrics of position n,

   alpha_{n+1}(t) = min over allowed v with v div 2 = t of ( alpha_n(v mod 8) + m_n(v) )

A window's forward recursion starts from alpha_0 and produces alpha_1 to alpha_64. The values alpha_0 to alpha_63 are
kept in the window store for the backward recursion.

4.3 Backward recursion
----------------------

With beta_n(s) the metric of state s before position n,

   beta_n(s) = min over allowed v with v mod 8 = s of ( m_n(v) + beta_{n+1}(v div 2) )

A window's backward recursion starts from beta_64 and runs from position 63 down to 0.

4.4 Start metrics and warm-up
-----------------------------

Each window's starts are set as follows.

.. list-table::
   :header-rows: 1

   * - start
     - sector's first or last window
     - other windows
   * - alpha_0
     - first window: 0 for the state in ``SHAPE.START``, 32 for the seven others
     - alpha_64 of a forward warm-up over positions 32 to 63 of the previous window, from all 0 at position 32
   * - beta_64
     - last window: 0 for every state
     - beta_0 of a backward warm-up over positions 31 to 0 of the next window, from all 0 at position 32

The start state is the last three bits of the sync mark, ``SHAPE.START = 4 b(-1) + 2 b(-2) + b(-3)``. The penalty of
32 keeps the spread below 128 (section 4.5). The warm-up length of 32 positions moves the soft output against a
whole-sector max-log-MAP by the amount given in section 10.3. The backward warm-up also gives the correlator the three
bits and samples after the window (section 6.1).

4.5 Metric width
----------------

The statement of work asks for 7-bit modulo state metrics. This trellis needs 8. Every state is reached from every other
in five steps but not always in four (010 cannot reach 101 in four), so the spread between the best and the worst state
reaches 5 x 15 = 75 and the two operands of a compare differ by up to 90. A 7-bit modulo compare is right only below 64.
With taps 8, 16, 16, 8, s = 2, a uniform start and the noiseless bits 0, 0, 1, 0, 0, 1, 1, 1 (samples -48, -48, -32,
-16, -16, -16, 0, 32), state 111 compares 0 with 75 at the eighth position, which 7 bits read as +53, and the metrics
never rejoin the exact ones. With 8 bits the same case is exact. At a sector's first window the start penalty of 32
gives a spread of at most 32 + 4 x 15 = 92 within the first four positions and 107 between compare operands, still
below 128. Four positions of forward metrics then fill one 256-bit word.

5. Soft output
==============

For position n, the backward recursion takes the forward metrics alpha_n and its own beta_{n+1} relative to state 0,

   A(s) = signed8(alpha_n(s) - alpha_n(0)),   B(t) = signed8(beta_{n+1}(t) - beta_{n+1}(0))

where signed8 reads an 8-bit difference modulo 256 as a two's complement number. For each allowed branch v it forms
``M(v) = A(v mod 8) + m_n(v) + B(v div 2)``, which lies within -184 to 199. With M1 the least M(v) over branches with
b(n) = 1 (v of 8 or more) and M0 the least over b(n) = 0,

- the decision is b(n) = 1 if M1 < M0, else 0,
- the reliability is min(63, abs(M1 - M0)), and 0 at an erased position.

6. Correlator and parity correction
===================================

6.1 Error signal
----------------

The correlator of an engine runs beside its backward recursion, on the detected decisions of one window. It rebuilds
the ideal signal over positions 0 to 66, so it needs three bits on each side of the window.

The three bits before the window come from a prior state, as b(-1) = bit 2, b(-2) = bit 1 and b(-3) = bit 0. At a
sector's first window the prior state is ``SHAPE.START`` of the sector's copy, since the sync mark is known. At every
other window it is the state s with the least

   S(s) = min over allowed v with v mod 8 = s of M(v) at position 0

where M(v) is the soft output's sum of section 5. S(s) is alpha_0(s) + beta_0(s) up to a constant, so the choice uses
the whole window and not the forward start alone. On equal S the lowest state number wins. States 2 and 5 have one
branch each (2 and 13).

The three bits after the window, b(64) to b(66), come from the backward warm-up that gives the window's beta_64
(section 4.4). During that warm-up every state keeps the first three bits of its survivor. At position n, state s takes
the branch v that its compare chose for beta_n(s), the branch with b(n) = 1 on equal sums, and keeps b(n) = v div 8
followed by the first two bits kept by state v div 2 at position n + 1. At position 64 this gives, for each state, the
bits that follow it. The correlator takes them from the state 4 b(63) + 2 b(62) + b(61) of its own decisions. The
samples y(64) to y(66) and their erasure flags are the next window's first three positions, which the same warm-up
reads.

A sample j is known (W(j) = 1) unless it is erased. Samples 64 to 66 are also unknown at a sector's last window, which
has no next window. With x(n) = 2 b(n) - 1,

   d(j)   = g0 x(j) + g1 x(j-1) + g2 x(j-2) + g3 x(j-3)
   e(j)   = y(j) - d(j) where W(j) = 1, else 0                 (j = 0 to 66)
   c(n)   = g0 e(n) + g1 e(n+1) + g2 e(n+2) + g3 e(n+3)        (n = 0 to 63)
   L_k(n) = sum over i from k to 3 of W(n+i) g_i g_{i-k}        (k = 0 to 3)

L_k(n) is the tap autocorrelation R(k) with the unknown samples left out, and equals R(k) where all four are known.

6.2 Events and margins
----------------------

``EVENTS`` holds eight masks of four bits. Mask m_j flips position n+i where its bit i is set. A mask of 0 disables the
event. The span of a mask is the index of its highest set bit plus one. Event j is scored at start position n when
n + span - 1 is at most 63, whether or not its positions are erased. Flipping it changes the squared error over the
known samples by

   dM = 4 ( sum over k in m of ( L_0(n+k) + x(n+k) c(n+k) ) + 2 sum over k < l in m of x(n+k) x(n+l) L_{l-k}(n+k) )

where k and l run over the set bit positions. Both the error and the event's change of the ideal signal are left out at
unknown samples. In the units of the branch metrics, its rank is ``max(-1024, min(63, floor(dM / 2^s)))`` and its
margin is ``max(0, rank)``.

An event whose whole response falls on erased samples therefore has rank 0. Within a burst of erasures such events
win over every event that would raise the squared error, so the parity is restored by flipping bits that were only
guesses, and the correct decisions around the burst are left alone. An event that lowers the squared error has a
negative rank and still wins over them. The padding of a short last window is erased too, so its syndrome is usually met
there.

6.3 Syndromes
-------------

A window's bits form the polynomial ``b(0) X^63 + b(1) X^62 + ... + b(63) X^0``, and its syndrome is that polynomial
modulo X^3 + X + 1, as a 3-bit number (bit 2 holds the coefficient of X^2). With rho(i) = X^i mod (X^3 + X + 1), which
repeats every seven positions (001, 010, 100, 011, 110, 111, 101), the syndrome of event j at position n is the
exclusive or of rho(63 - n - i) over the set bits i of m_j. A mask whose polynomial is a multiple of the generator, such
as 1101, has syndrome 0 everywhere and is never chosen.

6.4 Ranking and correction
--------------------------

For each nonzero syndrome value the correlator keeps the scored event with the least rank, with its start position,
its event number and its margin. On equal ranks the higher start position wins, then the lower event number. If the
window's syndrome S is nonzero and an event with syndrome S was kept, that event is the correction. Its flipped
positions leave with the decision inverted, the corrected flag set, and its margin as reliability, except that an
erased position keeps reliability 0. Every other position
leaves as detected, with the corrected flag clear. A window whose syndrome is nonzero and that was corrected counts in
``CORRECTED`` if the correction flips at least one known position, and in ``ERASURE_CORRECTED`` if every position that
it flips is erased (padding positions of a short last window are erased). A window whose syndrome is nonzero and that
was not corrected counts in ``UNCORRECTED``. Flush windows count in none of them. The read-out of section 9.3 learns
whether a flipped position is erased only from the stored lanes, so ``CORRECTED`` and ``ERASURE_CORRECTED`` count when
the window's last beat enters the output unit, and ``UNCORRECTED`` when its first beat does.

The ranked events of a window (for each nonzero syndrome value, the kept event's start position, event number and
margin, with a flag for whether one was kept) travel with its event word to the read-out, which holds them with the
chosen correction while the window leaves. The output unit passes those of the engine in turn, with the window's index
in its sector and the sector's count, to the register file, where the error-event capture of the interface
specification (section 3.4) takes the first window with a nonzero syndrome after it is armed, or with ``CAPTURE.MODE``
set the first such window that was not corrected.

7. Output
=========

Lane k of ``dec_data`` (bits 8k+7 to 8k) holds the decision in bit 7, the corrected flag in bit 6 and the reliability
in bits 5 to 0. Windows leave in stream order, eight positions a beat, which restores sector order. Flush windows and
padding positions are dropped. ``dec_last`` marks the last real beat of a sector's last window. ``SECTORS`` counts the
beats sent with ``dec_last``.

8. Frames and the bank schedule
===============================

8.1 Frames
----------

A frame is four active cycles, numbered 0 to 3. A frame starts when its row is staged and every engine's window store
has room for the window that the frame completes. Between frames the pipeline holds still, so every unit advances
together, and a stall on either stream stops the whole pipeline but loses nothing.

Frame f writes row f in its cycle 3. Row f holds stream words ``ENGINES x f`` to ``ENGINES x f + ENGINES - 1``, one in
each bank, so word w lies in bank ``w mod ENGINES`` at address ``(w div ENGINES) mod 64``, and is written in frame
``w div ENGINES``. The input unit therefore computes ``ENGINES`` positions a cycle, and the sample stream carries
``ENGINES`` / 8 beats a cycle in steady state.

8.2 Streams and slots
---------------------

Window k is handled by engine ``k mod ENGINES``. Each engine reads three streams of one word a frame, each in a fixed
cycle of the frame. In slot t, which starts at frame ``S = 16 t + o_e + L`` and lasts 16 frames, engine e with
``kF = ENGINES t + e`` reads, in frame S + j (j = 0 to 15),

.. list-table::
   :header-rows: 1

   * - stream
     - words read in frame S + j
     - purpose
   * - F (forward)
     - 16 kF + j
     - forward recursion over window kF
   * - B (backward)
     - 16 (kF - ENGINES) + 15 - j
     - backward recursion over window kF - ENGINES
   * - W (warm-up), j < 8
     - 16 (kF + ENGINES - 1) + 8 + j
     - forward warm-up over the last 32 positions of window kF + ENGINES - 1, the start of the next slot's forward window
   * - W (warm-up), j >= 8
     - 16 (kF + 1) + 15 - j
     - backward warm-up over the first 32 positions of window kF + 1, the start of window kF's backward recursion in the
       next slot

Within a word the forward streams take positions in rising order and the backward streams in falling order.

8.3 Schedule table
------------------

The slot offsets o_e and read cycles below are the plan's. L is the frame of the first slot, the least for which the
offsets hold. The model's schedule study checks the table and searches every choice with W read in cycle 0, B and F in
cycles 1 or 2, and offsets 0 to 15. At three and five engines only the offsets of the table are free of clashes. At four
engines twelve offset sets are, and the least L is 15 (offsets 0, 6, 8, 14) with the same word ages. The table keeps
0, 2, 8, 10 at L = 17, which costs two frames of latency and nothing else.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - L (frames)
     - offsets o_e (frames)
     - W cycle
     - B cycle
     - F cycle
     - word age, least to most (frames)
   * - 3
     - 25
     - 0, 0, 0
     - 0
     - 1
     - 2
     - 1 to 56
   * - 4
     - 17
     - 0, 2, 8, 10
     - 0
     - 1, 1, 2, 2
     - 1, 1, 2, 2
     - 1 to 48
   * - 5
     - 28
     - 0, 0, 0, 0, 0
     - 0
     - 1
     - 2
     - 1 to 59

With these values no bank is asked twice in a cycle, every word is read after the frame that writes it, and no word is
read more than 64 frames after its write, when its address is written again. Each frame every bank serves exactly one
write and three reads, so the schedule has no spare slot.

8.4 Read path and position order
--------------------------------

A read issued in cycle c leaves the bank registered in cycle c + 1, passes the rotating crossbar to the stream
register that asked for it, and is captured at the end of that cycle. This latency is fixed. The stream register then
feeds one position an active cycle to its recursion, in active cycles c + 2 to c + 5 counted from the frame of the
read, so a single 256-bit register per stream suffices. The warm-up stream reads in cycle 0 and delivers beta_0 of
window kF + 1 at the end of cycle 1 of the next slot's first frame. The backward stream of that slot starts in cycle 3
(B cycle 1) or in cycle 0 of the following frame (B cycle 2), so the start metric is registered one or two cycles
before it is used.

9. Microarchitecture
====================

9.1 Pipeline control
--------------------

One frame sequencer in the metric store owns the frame counter f and the cycle within the frame, and raises ``run`` for
the four cycles of a frame. Every register of the input unit's row staging, the metric store and the engines advances
only when ``run`` is high, through a clock gate whose enable includes the synchronized reset.

9.2 Metric store to engine
--------------------------

Per engine the metric store delivers, in every active cycle, one record on each of its three streams, with the position
index within the window (0 to 63), the window's flags, and for the warm-up stream its direction. The engine needs no
other knowledge of frames or banks.

9.3 Engine to output unit
-------------------------

Each engine offers its finished windows, oldest first, as a stream of 64-bit beats of output lanes with corrections
applied, each beat tagged with the window's flags and its beat number. The output unit takes windows from engines 0, 1,
2 ... in turn, drops flush windows and padding beats, and forwards the rest. Reads from an engine's window store to the
output unit are 64 bits a cycle. With each window the engine also offers its syndrome, its chosen correction and its
ranked events from the event word, held from its first beat until its last beat has entered the output unit, and marks
on the last beat whether the correction flipped a known position.

9.4 Window store
----------------

Each engine's window store is one 64 x 256 SRAM. Words 0 to 31 hold the forward metrics of two windows, 16 words
each, with four positions a word. A position keeps its seven metrics relative to state 0 as signed 8-bit numbers (the
values A(s) of section 5, state 0 being 0), so the backward recursion reads them ready for the soft output. Four slots of
four words from word 32 on hold, for each finished window, the output lanes (two words of 32 lanes) and the event word
(the flags, the syndrome, the chosen correction and the seven ranked events). A stored lane holds the decision, the
erasure flag in the place of the corrected flag, and the reliability, so that the read-out can keep an erased position's
reliability at 0 when it applies a correction. The single port serves in each frame one
forward write and one forward-metric read. The two lane writes, the event write and the three read-out reads of each
window take free cycles, and every cycle of a stalled frame is free for read-out.

9.5 Configuration
-----------------

The register file holds two copies of ``TAPS``, ``SHAPE`` and ``EVENTS``. Both copies go to every unit, and each window
uses the copy that its flags name, so a configuration change needs no drain.

9.6 Latencies
-------------

The table gives the fixed latencies inside the pipeline. They are counted in active cycles (cycles with ``run``
high), which are cycles of ``clk`` when frames run back to back, and they do not depend on the engine count.

.. list-table::
   :header-rows: 1

   * - path
     - counted from
     - counted to
     - latency
   * - backward position to the lane register
     - the active cycle in which the backward stream delivers the position
     - the active cycle in which the position is the newest lane register entry
     - 6 active cycles
   * - position 0 of a window to the correlator's result
     - the active cycle in which the backward stream delivers position 0
     - the active cycle in which the correlator's done flag is high
     - 16 active cycles
   * - read of a bank word to its stream register
     - the cycle in which the read stands at the bank's pins (registered enable and address)
     - the cycle in which the word is in the stream register, through the crossbar
     - 2 cycles

The stream register then holds the word for the rest of the frame. The RTL asserts each latency in every simulation
(``backward_to_lane``, ``window_to_result`` and ``read_to_stream``).

The port latency of a sector is counted from the rising ``clk`` edge on which its first sample beat transfers
(``smp_valid`` and ``smp_ready`` high) to the edge on which its first decision beat transfers (``dec_valid`` and
``dec_ready`` high). It depends on the engine count and on the engine of the sector's first window, which is engine
k mod ``ENGINES`` for stream window k (section 8.2). The table below gives it in cycles, with its two parts.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - engine of the first window
     - first beat to the event word
     - event word to the first decision beat
     - port latency
   * - 3
     - 0
     - 256
     - 8
     - 264
   * - 3
     - 1
     - 235
     - 18
     - 253
   * - 3
     - 2
     - 214
     - 30
     - 244
   * - 4
     - 0
     - 224
     - 8
     - 232
   * - 4
     - 1
     - 216
     - 11
     - 227
   * - 4
     - 2
     - 225
     - 8
     - 233
   * - 4
     - 3
     - 217
     - 11
     - 228
   * - 5
     - 0
     - 269
     - 8
     - 277
   * - 5
     - 1
     - 256
     - 18
     - 274
   * - 5
     - 2
     - 243
     - 30
     - 273
   * - 5
     - 3
     - 230
     - 40
     - 270
   * - 5
     - 4
     - 218
     - 50
     - 268

The first part follows from the schedule of section 8.3. The backward recursion over window k = ``ENGINES`` t + e runs
in slot t + 1 of engine e, whose last frame is 16 (t + 2) + o_e + L - 1 (section 8.2). That frame's backward read
delivers position 0 in active cycle B_e + 5 of the frame (section 8.4), the correlator's result follows 16 active
cycles later, and the event word is written in the next cycle, in which the window store is free. The first beat of
window ``ENGINES`` t is taken 9 cycles before frame 16t starts, or 10 at five engines, whose input ring holds three
beats in place of two. On engine 0, which reads B in cycle 1, this gives 9 + 4 x (16 + 25 + 15) + 6 + 16 + 1 = 256
cycles at three engines, 9 + 4 x (16 + 17 + 15) + 23 = 224 at four and 10 + 4 x (16 + 28 + 15) + 23 = 269 at five.

On the other engines the first beat of the window is taken later, because the input takes ``ENGINES`` positions a
cycle. The delay is 64e / ``ENGINES`` cycles, moved to the cycle in which the input ring has room: 21 and 42 cycles at
three engines, 16, 32 and 48 at four, and 13, 26, 39 and 51 at five. At three and five engines the offsets are all 0,
so the windows of a slot have their event words written in the same cycle, and a window on a later engine waits less
for its own. At four engines the event word of engine e comes 4 o_e cycles after engine 0's, one more on engines 2
and 3, which read B in cycle 2. That is 0, 8, 33 and 41 cycles against first beats 0, 16, 32 and 48 cycles apart.

The second part is 8 cycles when the output unit is free. The read-out reads the event word and the first lane word in
the next free cycles of the window store, and the first beat passes the output unit's queue. The output unit takes the
engines in turn, so a window whose event word comes while the window before it is still leaving waits for it. A
window passes in 10 to 12 cycles, because the read of its second lane word waits until the first has left the hold
register and for a free cycle of the window store, which the engine's lane writes for its next window also use. At
three and five engines the windows of a slot leave one after another, 10, 12, 10 and 10 cycles apart. At four engines
the event words of engines 1 and 3 come 8 cycles after those of engines 0 and 2, whose windows take 11 cycles to
pass, so they wait 3 cycles. The window of engine 2 finds the output unit free.

These values hold for every sector while the sample stream has offered a beat in every cycle since the first beat
after a core reset, so that no flush window has run and every frame follows the one before, and while ``dec_ready``
has been high whenever a decision beat was due. Short last windows in earlier sectors do not change them. At five
engines the input ring starts empty after a core reset and reaches the phase of the table during stream window 2. A
sector whose first window is stream window 0 then takes 276 cycles (268 and 8), and one whose first window is stream
window 1 takes 275 (257 and 18). At three and four engines window 0 already has the phase of the table. After a gap in
either stream the port latency is not specified. The reference model's latency study follows the sample side, the
schedule and the read-out cycle by cycle and gives every value above (section 10.1).

The flush runs frames for 68 frames after the last row of sector data at three engines (60 at four, 71 at five). That is
the oldest word age of section 8.3, four frames for the correlator, and eight frames of margin.

10. Verification
================

10.1 Reference model
--------------------

A bit-exact reference model in Python implements sections 2 to 7 and writes the test vectors in tests/cases/. It checks
on every window that no compare operand pair of the recursions differs by 128 or more.

The model's latency study (tests/model/port_latency.py) steps the sample side, the frames of the schedule table and
each engine's read-out and the output unit cycle by cycle, and gives the port latencies of section 9.6 at three, four
and five engines. The model's self-test holds it to that table. The self-test was seen to fail with the four-engine
slot offsets set to 0 and with an input ring of two beats at five engines.

10.2 Testbench
--------------

The self-checking testbench drives the block from the model's vectors and compares every output beat. Its runs are
listed in the design review record against the findings that they cover.

The workload run (``test=workload``) streams five sectors of 64 windows back to back, with a sample beat offered in
every cycle and ``dec_ready`` held high. It measures the throughput after the fill and before the drain, from the first
decision beat of sector 1 over n windows to the first decision beat of the window that follows them. Here n is the
largest multiple of ``ENGINES`` for which the span ends by the first window of the last sector, so that both ends of
the span fall on the same engine's turn. The table gives the span at each engine count.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - windows in the span (n)
     - cycles of the span
     - ``FIGURE gbps``
   * - 3
     - 192 (sectors 1 to 3)
     - 4,096
     - 2.400
   * - 4
     - 192 (sectors 1 to 3)
     - 3,072
     - 3.200
   * - 5
     - 190
     - 2,432
     - 4.000

The run prints ``FIGURE gbps``, the decision bits of the span per nanosecond of its length to three decimals, with
``FIGURE engines`` (read from ``CONFIG``) and ``FIGURE cycles`` (first sample beat to last decision beat). It fails
when the case has too few sectors for a span, when either stream paused before the span ended, or when the span does
not hold exactly ``ENGINES`` decision bits a cycle. A count above that can only come from a fault of the measurement.
A copy of the bench whose span was one window short of whole turns failed at five engines (12,096 bits in 2,422
cycles). The sign-off power check takes its switching activity from the same run.

Every run checks the port latency of section 9.6 on each sector that meets its stream conditions, at the engine count
that ``CONFIG`` reads, and prints how many sectors it checked on each engine. The runs ``test=workload``,
``test=apb_reset`` and ``test=flush`` stream every sector back to back, and they fail unless every sector was checked,
at every engine count. The other runs check the sectors that meet the conditions, such as those sent after each core
reset in ``test=core_reset`` and the back-to-back part of ``test=short_last``. At four engines every sector of 64
windows starts on engine 0, and ``test=syndromes`` checks sectors on all four engines. A copy of the bench with 234
cycles for engine 2 at four engines failed ``test=syndromes`` and ``test=short_last``.

The engines run (``test=engines``) streams the case ``engines`` back to back from a core reset and fails unless every
sector's port latency was checked and every engine took the first window of some sector. Its 66 sectors of one to six
windows (146 windows), some of them cut short within their last window, come in three parts:
the reset configuration, in which every engine chooses each mask of the event table; taps of 14, -6, 20 and -4 at a
shift of 4, whose negative second tap and saturated margins reach the error filter and scorer paths that no other case
reaches; and a configuration with no event enabled, which leaves windows uncorrected. Each part's configuration is
written to the shadow copy while the part before streams and committed after that part's last sector has started, so the
sample stream never pauses. Before the traffic the run works out from the case and the engine count, for each engine,
the sectors whose first window it decodes and its corrected, erasure-corrected and uncorrected windows, prints that
table and fails on any engine with none of a kind. The table below gives it at each engine count.

.. list-table::
   :header-rows: 1

   * - ENGINES
     - sector starts by engine
     - corrected windows by engine
     - erasure-corrected windows by engine
     - uncorrected windows by engine
   * - 3
     - 23, 24, 19
     - 27, 24, 32
     - 10, 13, 9
     - 2, 2, 2
   * - 4
     - 19, 17, 16, 14
     - 21, 22, 21, 19
     - 8, 6, 9, 9
     - 2, 2, 1, 1
   * - 5
     - 17, 13, 11, 9, 16
     - 18, 17, 15, 18, 15
     - 5, 8, 7, 4, 8
     - 2, 1, 1, 1, 1

The short_last run (``test=short_last``) ends with the 14 sectors of the case ``one_beat``, sent in four groups, each
back to back and drained before the next. In the first, two sectors of one beat come between sectors of 13 and 16 beats,
the second of them takes a configuration commit, and the two sectors after them change the configuration again. In the
second, three sectors of one beat precede a sector of 16. The third is a sector of one window followed by a sector of
one beat, after which no beat is offered, and the fourth is a sector of one beat alone. After each group the run
requires every decision beat and ``dec_last`` as the model gives them, ``STATUS.BUSY`` and ``STATUS.SHADOW_BUSY`` clear
with ``FRAMING_ERROR`` set, and the counters. The model draws each sector that follows a sector of one beat until its
output would differ if its first window started from a warm-up instead of ``SHAPE.START``. The configuration changes
after the commit read the shadow copy as its refresh left it (the interface specification, section 3.3). An input unit
in which the beat that opens a sector kept it open when it also carried ``smp_last`` failed every group on its own at
three, four and five engines.

The core reset run (``test=core_reset``) ends with two rounds in which a beat is held at the sample port when ``rst_n``
falls, and a sweep of the shortest pulse. In the first round the decision stream is held in mid-sector until the sample
port has refused an offered beat for 32 cycles, so the pipeline is backed up to the input unit. In the second the next
sector's first beat waits on a flush window. Each round holds ``rst_n`` low for exactly the shortest pulse of the
interface specification, section 4.1, which lasts 16 ``clk`` cycles. It then checks that both ports were low from the
entry edge, that ``BSTATUS`` reads ``CORE_READY`` and ``SECTOR_CUT``, that every register and both configuration copies
read their reset values (the shadow copy is loaded with other values first), that no beat is taken before
``CTRL.ENABLE`` and the offered one within 16 cycles of it, and that the sectors sent again decode exactly, with their
counters and ``dec_last``.

In the sweep three sectors of the case (twelve windows) stream back to back, and the core enters reset, again for the
shortest pulse, on one of 64 consecutive ``clk`` edges from 200 cycles after their first beat, one trial an edge. The
reset thus meets every phase of the engines' turn of 64 cycles. Each trial checks the ports at the entry edge,
``BSTATUS``, that no beat is taken before ``CTRL.ENABLE``, and that the first of the three sectors, sent again, decodes
exactly with its counters and ``STATUS`` idle. The edges at which a look-back meets the reset depend on the engine count
and the engine, so the whole turn is swept. A copy of the engines whose ``window_to_result`` assertion looks 16 active
cycles back without regard to the reset failed at entry edges 238 and 239 at three engines, at two edges of each engine
at four and at 225 and 226 at five, with every port check passing.

The APB reset run (``test=apb_reset``) ends with 31 trials that cut a transfer with ``presetn`` in each phase of the
interface specification's table (section 4.2): reads and writes of ``TAPS``, alone and right after a read of
``CONFIG``, with ``presetn`` low over none to four ``pclk`` edges and ``psel`` dropped with its fall or up to two edges
later (one where ``pready`` was high), while the idle bus holds a write to ``TAPS`` that must never be taken. Five of
them place the fall 30 ps before the edge that issues the request, or drop ``psel`` with a fall in the setup phase.
Each trial checks the phase by ``pready`` at the fall, that the master never sees the cut transfer complete, that the
first transfer after the reset returns its own data, and ``TAPS`` as the table gives it, which also shows a write
performed with the address and data of the transfer before, and a later write and read show that no cut write is
performed late. A monitor in every run fails ``pready`` high outside an access phase. A bridge whose registers took
``presetn`` on the first edge after its fall failed five of the trials, and one whose ``pready`` was gated by the APB
reset synchronizer alone failed the monitor after pulses that hold no edge.

The run then pulses ``presetn`` low for 0.2 to 1.45 ns between two ``pclk`` edges, so that the pulse holds no edge, and
starts a transfer right after the next edge, three times with a write of ``CTRL.ENABLE`` (the input paused before) and
three times with a read of ``ID``. Each must complete on the ninth edge after the pulse, four edges after the bridge
takes it on the fifth, and ``smp_ready`` must stay 0 until that fifth edge, so a write that acts before the take or
twice fails. A bridge that takes a transfer on the edge before its registers take the reset failed all six.

The APB reset and reset values runs end with a sweep of a core reset over a read and a write of ``EVENTS``, written
with 0x1234_5679 before each trial. The core enters reset from one ``clk`` edge before the edge on which the register
file acts on the request to twelve edges after it, and ``rst_n`` is held low for four ``pclk`` cycles and two ``clk``
cycles. Each trial checks the outcome of the interface specification's table (section 4.1): ``pslverr`` with ``prdata``
0 exactly when the core entered reset before the first ``pclk`` edge after the act, and otherwise a completion with
0x1234_5679. The two runs place the act 2.543 and 3.004 ns after the edge that raised the request. A register file that
cleared its response on the core reset returned 0 without ``pslverr`` for entries 2 to 8 edges after the act, and its
assertion ``response_held`` failed.

The configuration change run (``test=config_change``) holds the decision stream from the write of ``CTRL.COMMIT``
until the sector that takes the commit has started and writes to the shadow copy, still in use by the sector before,
have been refused with ``STATUS.SHADOW_BUSY`` set. The run fails if no such write was tried. Held only from the first beat of the sector that takes the commit,
the sector before had already left at four engines, and the run failed.

The stalls run (``test=stalls``) ends with sector 0 of the case ``workload``, offered back to back. The decision stream
is held until the sample port has refused an offered beat for 32 cycles, let go for 40 beats and held again, until the
input has taken the sector. The frames then restart on the slot that a read-out frees, so a read-out asks for a
window's lanes in the cycle after its engine takes the next event word, and the window store must write the event word
first (section 9.4). The run fails unless the pipeline filled at least twice. That cycle is met on engines 0 and 2 at
three engines, on engines 0 to 2 at four and on all five at five. A window store that granted the read-out beside a
pending event write on engine 1 failed the round at four engines with 20 wrong beats.

The bench and its cases serve three, four and five engines unchanged. ``make bench ENGINES=4`` (or 5, or 3 for the
released top) runs every entry of the bench list of design.json in the simulator on the RTL at that count, up to
``THREADS`` runs side by side, prints each run's verdict and time, and fails unless every run exits without error with
``BENCH PASS`` as its last line. Four engines use the top ``trellis_detector_e4``. The five-engine top is made in the
build folder from it, with the count and the module name changed, and is not part of the released design. Each run is
given ``+engines=N``, and the bench then fails unless ``CONFIG`` reads N. ``make four-state ENGINES=N`` runs the
four-state reset check at a count in the same way. The continuous integration runs both at four and five engines. A
five-engine top built with ``ENGINES`` = 4 failed every bench run and the four-state check.

Every run reads ``SECTORS``, ``CORRECTED``, ``ERASURE_CORRECTED`` and ``UNCORRECTED`` once its traffic has drained and
compares them with the model's totals over the sectors sent since the last core reset. In the erasures, short_last and
one_beat cases 19, 6 and 8 windows have a correction that flips only erased or padding positions, and they count in
``ERASURE_CORRECTED``. Every run also reads ``ID`` as 0x5444_0003 and the registers added by releases 1.1 and 1.2 at
their reset values after power-up and after each core reset, and expects a write to each read-only one to be refused.
Every run writes ``CAPTURE.MODE`` once and reads it back, then clears it, so that the checks of release 1.1 arm the
capture with ``MODE`` = 0 and find its behaviour unchanged.

The capture run (``test=capture``) checks the error-event capture of the interface specification, section 3.4, with
the 15 sectors of its own case, sent one at a time. The model gives the capture registers of every window of that
case, and the bench keeps the sector count. Which ``clk`` cycle a write to ``CAPTURE`` takes effect in is known only
within the span of its APB access, so the run arms the capture only where no window can leave during that span: with
the pipeline empty, inside a sector whose sample stream has stopped, or with ``dec_ready`` held low, in each case once
both streams have been still for 400 cycles. With ``dec_ready`` high the windows that have left are then those whose
first beat has transferred, and the bench checks that none left during the arm. The window to be captured is the first
window with a nonzero syndrome that had not left. Every capture is read back word by word, ``CAPTURE_SECTOR`` to
``CAPTURE_RANKED7``, against the model's words for that window. The run passes unchanged at three, four and five
engines, because every expected window follows from the model's words and from the departures that the run measures,
never from the engine count. The table lists the steps of the run.

.. list-table::
   :header-rows: 1

   * - step
     - checked
   * - armed before the first sector, then written again with every bit set but ``MODE``
     - the second write changes nothing, and the first window with a nonzero syndrome is taken after a window with
       syndrome 0
   * - the next sector, then a ``presetn`` pulse
     - the contents stay while windows with a nonzero syndrome pass and across the bridge reset
   * - ``ARM`` = 0 and a write of ``HELD`` while held, a re-arm, then ``ARM`` = 0
     - ``HELD`` stays and ignores the write, the re-arm clears it and keeps the contents, and after the disarm no
       window is taken
   * - a sector of 20 windows sent in two parts, armed between them. The first part starts at eight windows and grows
       by one window until a window has left, since the pipeline holds more windows at more engines
     - the first window that had not left is taken, with its index in the sector
   * - armed after a sector whose last window has a nonzero syndrome
     - that window is not taken, and the first window of the next sector is, with its sector count
   * - re-armed, then ``CAPTURE`` and every capture register read in rounds while the next capture lands
     - every read returns the old or the new word whole, and only new words once ``HELD`` or a new word has been read
   * - armed across a ``presetn`` pulse
     - the capture still waits, and takes the next window
   * - re-armed with ``dec_ready`` held low inside a window whose first beats have transferred
     - the rest of that window leaves after the arm and is not taken, and the window after two windows with syndrome 0
       is taken. The step takes the output unit to hold less than two windows of beats, which the specification does
       not state
   * - five sectors of one window, each armed before it
     - the counters after each: a lone erased bit flipped counts in ``ERASURE_CORRECTED``, an erased and a known bit in
       ``CORRECTED``, padding alone in ``ERASURE_CORRECTED``, padding and a known bit in ``CORRECTED``, and a window
       with no event enabled in ``UNCORRECTED``
   * - a core reset while armed
     - ``CAPTURE``, every capture register and the counters read 0, the next sector is not taken, and after a new arm
       the sector count starts again from 0

After these steps the capture run checks the rules of the interface specification, section 3.4, for an access in the
cycle of a capture. Its second case, ``capture_cycle``, holds a sector of one window with syndrome 0 and a sector of
five windows, W0 to W4, of which only W2 has syndrome 0. Every capture word of W0 differs from its reset value. Each
trial resets the core, arms the capture or leaves it disarmed, and sends both sectors back to back while one access
reaches the register file. The ports do not show the cycle in which an access acts, so every trial starts the sample
stream a set number of ``clk`` cycles after a ``clk`` edge that follows a ``pclk`` edge, and the access at a fixed
time after the same edge. The sweep moves the stream over 16 consecutive cycles with three trials at each, all while
armed: a read of ``CAPTURE_WINDOW``, a write of 1 to ``ARM`` and a write of 0 to ``ARM``. The run then searches for the
offset between the access and the capture cycle of W0 under which every outcome is the specified one. It fails
unless exactly one offset qualifies and the sweep reaches two cycles on either side of that capture cycle. The
method assumes that a read and a write started at the same time act in the same cycle, because both pass one request
to the register file. The capture cycles of W1 to W4 follow from their first decision beats, whose spacing must be
the same in every trial. The trials placed after the sweep use the offset found. The table lists what the trials
check.

.. list-table::
   :header-rows: 1

   * - access
     - cycle of the access
     - checked
   * - write of 1 to ``ARM`` while armed
     - before the capture cycle of W0
     - nothing changes, and W0 is taken
   * - write of 1 to ``ARM`` while armed
     - the capture cycle of W0
     - W0 is not taken, and W1 is
   * - write of 1 to ``ARM`` while armed
     - after the capture cycle of W0
     - W0 is taken, and after the re-arm W1 replaces it
   * - write of 0 to ``ARM`` while armed
     - up to the capture cycle of W0
     - no window is taken, and ``CAPTURE`` reads 0
   * - write of 0 to ``ARM`` while armed
     - after the capture cycle of W0
     - W0 is held
   * - read of ``CAPTURE_WINDOW`` while armed
     - up to the capture cycle of W0, then after it
     - the reset value, then the word of W0
   * - read of ``CAPTURE`` and of every other capture register while armed
     - the capture cycle of W0, then the cycle after it
     - the value before the capture, then the captured one (``ARM``, then ``HELD`` for ``CAPTURE``)
   * - write of 1 to ``ARM`` while disarmed, as windows leave
     - two cycles before the capture cycle of W0, and the capture cycle of each of W0 to W4 and the cycle before it
     - the first window with a nonzero syndrome whose capture cycle follows the access is taken, W2 never, and after
       the capture cycle of W4 the capture still waits

The capture run ends with ``CAPTURE.MODE`` and its third case, ``capture_mode``. One configuration either has a
candidate event for every nonzero syndrome or for none (sections 6.3 and 6.4), so corrected and uncorrected windows come
from sectors decoded with the default events and with no event enabled, and the run commits a configuration between
them. Sectors 0, 2 and 4 hold corrected windows alone, sectors 1, 3 and 5 uncorrected ones alone, and sector 1 has one
window with a nonzero syndrome among windows with syndrome 0. Sector 6 is one window whose correction flips an erased
position alone. With ``MODE`` = 1 the window to be captured is the first window that had not left whose model words give
a nonzero syndrome and ``FOUND`` = 0. The sectors are sent one at a time, and every capture is read back word by word
against the model as above. The table lists the steps.

.. list-table::
   :header-rows: 1

   * - step
     - checked
   * - armed with ``MODE`` = 1, then a core reset
     - ``CAPTURE`` and every capture register read 0 afterwards
   * - ``MODE`` written with ``ARM`` = 0
     - ``CAPTURE`` reads ``MODE`` alone, and nothing is armed
   * - armed with ``MODE`` = 1 before sector 0
     - its corrected windows pass, and ``CAPTURE`` still reads ``ARM`` and ``MODE`` with the capture registers at 0
   * - sector 1
     - its one uncorrected window is taken, ``FOUND`` reads 0, and ``UNCORRECTED`` steps by one over the sector
   * - re-armed with ``MODE`` = 1 across a ``presetn`` pulse, then sectors 2 and 3
     - ``MODE`` reads 1 after the bridge reset, the corrected windows of sector 2 pass, and the first of the two
       uncorrected windows of sector 3 is taken
   * - armed with ``MODE`` = 1, written ``ARM`` = 1 with ``MODE`` = 0 while waiting, then sector 4
     - the first corrected window is taken, as in release 1.1
   * - ``MODE`` written with ``ARM`` = 0 while held, then sector 5
     - ``HELD`` stays, and the uncorrected window passes
   * - armed with ``MODE`` = 1, then sector 6
     - the erasure-corrected window passes, and ``ERASURE_CORRECTED`` steps by one
   * - armed with ``MODE`` = 1, then sectors 0 and 3 back to back, with a commit of no event enabled between them
     - sector 3 starts before the last window of sector 0 has left, the corrected windows pass, and the first window of
       sector 3 is taken

The same-cycle trials of ``MODE`` use the alignment that the sweep found, in the sectors of ``capture_cycle``, whose
W0, W1, W3 and W4 are corrected, and in the last two sectors of ``capture_mode``, which have the shape of
``capture_cycle`` but no event enabled, so that their W0 is uncorrected. The trials with no event enabled write
``EVENTS`` and commit after each core reset, before the stream starts. Every placed trial requires W0 to leave the
number of cycles after its stream started that the sweep measured. Each expected outcome follows from the rules of the
interface specification applied window by window in order. The table lists the trials.

.. list-table::
   :header-rows: 1

   * - access
     - cycle of the access
     - checked
   * - write of ``ARM`` = 1 and ``MODE`` = 1 while armed with ``MODE`` = 0
     - the capture cycle of the corrected W0, and the cycles before and after it
     - before and in the capture cycle W0 is not taken, and no corrected window after it is either; after it W0 is
       held and the re-arm lets the rest pass. ``CAPTURE`` reads ``ARM`` and ``MODE``
   * - write of ``ARM`` = 1 and ``MODE`` = 0 while armed with ``MODE`` = 1
     - the capture cycle of the corrected W0, and the cycles before and after it
     - before it W0 is taken; in the capture cycle and after it W0 is not taken, and W1 is
   * - read of ``CAPTURE`` while armed with ``MODE`` = 1
     - the capture cycle of the corrected W0, then the cycle after it
     - ``ARM`` and ``MODE`` both times, and no window is taken
   * - read of ``CAPTURE`` while armed with ``MODE`` = 1, no event enabled
     - the capture cycle of the uncorrected W0, then the cycle after it
     - ``ARM`` and ``MODE``, then ``HELD`` and ``MODE``, and W0 is held
   * - write of ``ARM`` = 1 and ``MODE`` = 0 while armed with ``MODE`` = 1, no event enabled
     - the capture cycle of the uncorrected W0
     - W0 is not taken, and W1 is
   * - write of ``ARM`` = 0 and ``MODE`` = 1 while armed with ``MODE`` = 0
     - the capture cycle of the corrected W0, and the cycles before and after it
     - before and in the capture cycle nothing is taken and ``CAPTURE`` reads ``MODE``; after it W0 is held and
       ``CAPTURE`` reads ``HELD`` and ``MODE``
   * - write of ``ARM`` = 0 and ``MODE`` = 0 while armed with ``MODE`` = 1, no event enabled
     - the capture cycle of the uncorrected W0, and the cycles before and after it
     - before and in the capture cycle nothing is taken and ``CAPTURE`` reads 0; after it W0 is held
   * - write of ``ARM`` = 0 with the other ``MODE``, in the sectors of both kinds
     - the capture cycle of W0
     - nothing is taken, and ``CAPTURE`` reads the written ``MODE`` alone

A copy of the register file in which a write of ``ARM`` = 0 wins over the capture only if it keeps ``MODE`` fails the
three trials of ``ARM`` = 0 in the capture cycle, and a copy that judges ``MODE`` by the previous window's ``FOUND``
takes window 1 of sector 3 in the back-to-back step.

The capture run then places resets over the capture cycle of W0 of the ``capture_cycle`` sectors, with the capture
armed. ``rst_n`` falls in the cycle in which the trials' accesses start, and the sample stream is moved so that the
edge on which the core enters reset comes from eight cycles before to three cycles after the edge on which the first
decision beat of W0 is due, one trial a cycle. That beat and ``smp_ready`` are the only signs of the entry edge at the
ports. The stream has ended by then, so the entry edge is measured once with the core idle and ``rst_n`` falling at the
same point of a cycle, and each trial checks that W0's first beat transfers exactly when the entry edge does not come
before it. The capture cycle follows the window's first beat into the output unit and ends no later than that beat's
transfer, so it falls inside the swept span as long as the output unit passes a first beat on within eight cycles,
which the specification does not state. ``presetn`` pulses of three to six ``pclk`` cycles fall eight cycles
before W0's first beat is due, which leaves at least four cycles of bridge reset on either side of it. The table lists
the trials.

.. list-table::
   :header-rows: 1

   * - reset
     - checked
   * - ``rst_n`` in each of the twelve cycles
     - ``CAPTURE``, every capture register and the counters read 0, and a new arm takes W0 of the two sectors sent
       again, with sector count 1
   * - ``presetn`` with ``MODE`` = 0, and with ``MODE`` = 1 over the corrected windows of ``capture_cycle``
     - W0 is held, or nothing is taken and ``CAPTURE`` reads ``ARM`` and ``MODE``, as without the pulse
   * - ``presetn`` with ``MODE`` = 1 over the uncorrected W0 of ``capture_mode``
     - W0 is held, and ``CAPTURE`` reads ``HELD`` and ``MODE``

A copy of the register file that clears the capture on the first cycle of a core reset alone, with a capture in that
cycle taking precedence, fails the trial whose entry edge comes one cycle before W0's first beat is due and no other,
at every engine count. A copy that holds captures back while the bridge is in reset fails the ``presetn`` trials with
``MODE`` = 0 and with the uncorrected W0.

The reset values run (``test=reset_values``) arms the capture before its first sector and requires ``HELD`` and a
nonzero syndrome in ``CAPTURE_WINDOW`` before its core reset, so that the reset is seen to clear a held capture.

The wrap run (``test=wrap``) sends one sector of 65,600 windows, each a repeat of the window of the case ``wrap``,
then 65,537 sectors of that window alone, and every window is corrected. A window depends only on its own samples and
on those of its neighbours (sections 4.4 and 6.1), so the model's sector of three repeats gives the first, every inner
and the last window of the long sector, which the model's self-test confirms on seven repeats. The run stops the
sample stream and arms the capture when 65,533 to 65,535 windows of the long sector have left, when 65,536 to 65,540
have, and after 65,534 and after 65,535 of the short sectors, and it reads the four counters at each stop. It thus
checks ``INDEX`` across its wrap, the capture's sector count at 0xFFFF and 0x1_0000, and ``CORRECTED`` and
``SECTORS`` across the carry into their upper halves, while every decision beat is compared and the RTL's assertions
are on. It simulates 3.5 ms, or 2.8 million ``clk`` cycles, in under a minute and a half, and passes unchanged at four
and five engines. It stays out of the sign-off command's bench, whose runs may take 40 s together: in that command's
simulator the run alone takes 54 s, at the 66 us of simulated time a second that the bench logs show, and gates and
mutants would repeat it. ``INDEX`` wraps only after 65,536 windows of one sector, or 1.4 million ``clk`` cycles at three
engines, so a run that wraps it alone would still take about 27 s (an estimate at the same rate), two thirds of the
budget, where the twelve runs together took 8.1 s at three engines and 11.2 s at four in the same check (run 24, with
other checks beside them). The continuous integration runs it instead
(``make wrap``), and it fails on the simulator's exit status as well as on the bench's verdict. The metric store's
word-age assertions keep a 32-bit frame count and 64-bit word numbers, so they hold in any run of fewer than 2^31
frames. With the former 16-bit count they fail in this run once 65,536 frames have passed.

In every run the bench holds the design's assertions off for the first four ``clk`` cycles of power-on. The core reset
enters on a ``clk`` edge, so in a four-state simulator it is unknown at the first two edges, and no disable clause
holds there.

No run lets the 32-bit sector count or a counter wrap, which takes 2^32 sectors or windows. The accesses in the cycle
of a capture are tried at the phase of ``pclk`` against ``clk`` of one seed only. The same-cycle trials rest on the
assumption stated above, and the wrap run lies outside the sign-off command's bench.

10.3 Warm-up accuracy
---------------------

The model's warm-up study compares the windowed soft output with a max-log-MAP over the whole sector, with the same
metrics, on 1,048,576 random bits at each noise level (sectors of 16 windows, default configuration). The table gives
its result.

.. list-table::
   :header-rows: 1

   * - noise sigma (sample units)
     - raw bit errors per million
     - LLRs moved per million
     - largest LLR change
     - decisions changed
   * - 4.5
     - 1,219
     - 0
     - 0
     - 0
   * - 6.0
     - 25,001
     - 4
     - 5
     - 0

Warm-ups of 32 positions therefore leave the decisions unchanged and move almost no reliability. The same study with
warm-ups of 16 positions changed 2 decisions in 262,144 bits at sigma 6.0, and with 4 positions 377.

10.4 Known weaknesses
---------------------

Events are ranked on the change of the squared error saturated at -1,024, because a rank clamped at 0, as the margin
is, would let an event inside a burst of erasures (rank 0) tie with an event that corrects a real error, and the higher
start position would win. The signed rank costs about 110 flops an engine. With the default events every nonzero
syndrome has a candidate, so ``UNCORRECTED`` counts only when events are disabled.

On equal sums S(s) the lowest state is the prior state even where its branch into position 0 disagrees with the
decision b(0). The review of the fixes met this 16 times in 27,432 noisy windows with erasures at window edges, and no
correction came out worse than with the other state.

Up to release 1.0 a window whose syndrome was met by flipping only erased bits counted in ``CORRECTED``, and the seven
ranked events were written to each window store and never read back. Release 1.1 counts the first kind in
``ERASURE_CORRECTED`` and lets firmware capture a window's ranked events (section 6.4). The capture holds one window at
a time: windows that leave while it holds, or before firmware re-arms it, are not seen. The capture's rules for an
access in the cycle of a capture are checked only under the assumption that a read and a write started together act in
the same cycle, the wrap of ``INDEX`` only by a run of the continuous integration outside the sign-off bench, which
alone would take longer than the 40 s that the bench's runs may take together, and the wrap of the 32-bit sector count
by no run (section 10.2). The core reset trials find the entry edge on an idle core and take it to be the same in every
trial, which W0's first beat confirms only at the two trials on either side of the beat, and they cover the capture
cycle only if the output unit passes a first beat on within eight cycles. A capture that outlives a core reset in its
cycle shows only in a design that clears the capture on fewer cycles than the reset lasts, since a reset held for
fifteen or more cycles clears whatever its first cycle leaves. The capture run's ``presetn`` trials have no access in
flight, so a request that ``presetn`` cuts in the cycle of a capture is not tried. The APB reset run cuts transfers in
every phase of the interface specification's section 4.2, away from captures. Zero-delay simulation cannot show two bridge registers
deciding a ``presetn`` fall differently, so the presetn trials check the timing that the sampled synchronizer gives and
the structure rests on the crossing check. The bridge takes the bus on the first edge after ``presetn`` falls, and no
run drives a master that drops ``psel`` between edges there. A master whose outputs change between the fall and that
edge, as one that is not reset with the bridge may, has its transfer taken there and cut, so a held write is performed
twice (the interface specification, section 4.2), and no run drives one. The pulse trials let ``presetn`` fall only between a
quarter and a half of a period after an edge. The core reset sweeps place the register file's act at two
phases of ``pclk`` only, at both less than 3.75 ns after the request edge, so an entry one edge after the act is seen
refused and never completed. Release 1.2 adds ``CAPTURE.MODE``, which
limits the capture to uncorrected windows. A configuration whose enabled masks include one that is not a multiple of the
generator has a candidate for every nonzero syndrome (section 6.3), so ``MODE`` = 1 differs from ``MODE`` = 0 only under
configurations whose every enabled mask is such a multiple. Events are scored over erased positions too (section 6.2),
so no pattern of erasures leaves a window without a candidate, and a sector holds either corrected or uncorrected
windows, never both. The capture run therefore meets the two kinds in one stream only across a configuration change,
with the uncorrected sector started while the corrected one is still in the pipeline. That a capture under ``MODE`` = 1
is a window that ``UNCORRECTED`` counts is checked from the model's words and from the counter's step over a sector, not
in the cycle in which both happen. The RTL's assertions assume a run that starts with a core reset: from an all-ones
state, an assertion of the input unit fails before the reset has acted. Control mutant 108 of the default draw, engine
1's ``sum_valid`` stuck at 1, survives because its extra valid beats come only between windows, where ``out_done`` stays
low without ``score_last`` and the next window's first position empties every bin. It could show at the ports only after
an ``rst_n`` pulse shorter than specified, since a ``score_last`` left in flight by a core reset is gone after eight
``clk`` edges of reset and the shortest specified pulse holds the core in reset for fifteen or more.

The port latencies at four and five engines were derived by the model's latency study, which follows the RTL's
read-out and output unit cycle by cycle, and agree with the simulated RTL. They are not an independent prediction of
the design's timing. At four engines the workload's sectors of 64 windows all start on engine 0, and ``test=engines``
starts sectors on every engine at three, four and five engines. The sign-off command's bench, coverage and mutant checks
run the released top at three engines and the derivative at four. The runs at five engines are made by ``make bench``
in the simulator and are seen only by the continuous integration. No run withdraws an offered sample beat or changes
it before it transfers, which the interface specification allows (section 2.1).

Four mutants of the derivative's default draw survive every run, so 26 of 30 are caught, and none of the four can be
caught at the ports within this specification. The event scorer's and event ranker's survivors (numbers 11 and 27) and
the pick of stream register 6 (number 0) change nothing that reaches an output under any input. The input unit's
``present`` flag without its core reset (number 24) is cleared by the reset anyway, which holds the core for fifteen or
more edges while the flag empties in four. Run 24 gives each trace. The control draw's number 91, engine 1's read grant
without the term that yields to a pending event write, is caught only by the stalls run's last round (section 10.2),
since the random stalls of seed 1 meet that cycle on flush windows alone. The round does not meet that cycle on engine 1
at three engines or on engine 3 at four.

11. Clocks, resets and test
===========================

11.1 Clocks
-----------

The block has two clocks, asynchronous to each other, both entering on the west edge.

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - domain
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - input unit, metric store, engines, output unit, register file
   * - ``pclk``
     - 5.0 ns
     - 10 ns
     - APB bridge

The only crossings are the bridge's request and acknowledge, each through a two-stage synchronizer, the address, write
data, read data and response flags that the handshake holds stable, the core reset synchronizer's output and the
sector-open level, each into a two-stage synchronizer on ``pclk``. They are bounded in the constraints with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``. No clock group or blanket false path is used.

Clock gates (integrated cells behind the ``clock_gate`` wrapper) sit on every register group with an enable: the
recursions, the stream registers and the input unit's pipeline on ``run``, the output unit's registers on their loads,
and the register file on its writes. The enable of every gate in front of reset flops includes the synchronized reset,
so that they see edges during reset (design review L2).

11.2 Resets
-----------

The outcome of each reset alone and of both together is specified in the interface specification, section 4. Inside
the block, ``rst_n`` and ``presetn`` pass two-stage reset synchronizers, and every register of a domain uses the
synchronizer's output as a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The bridge's held
request and the register file's held response take no reset, because the other domain may still read them. The
synchronizers of the bridge's request and acknowledge take no reset, so that a request still high when the core leaves
reset is seen as high and never performed (design review R2). ``presetn`` clears the APB reset synchronizer without a
clock, and that output gates ``pready`` alone. The bridge's registers take their reset from a second, sampled
synchronizer behind it, so that all of them see its assertion on the same ``pclk`` edge. The first stage of that
synchronizer also keeps the bridge from taking a transfer on the edge before its registers take the reset, since the
reset would drop a transfer taken there while the master still holds it. The core
reset synchronizer passes both edges of ``rst_n`` through its two stages, so the core enters reset on a ``clk`` edge.
``smp_ready`` and ``dec_valid`` are ANDed at the ports with the same registered reset, so they fall right after the edge
on which the core enters reset and never between edges, where the neighbors' flops could see them change inside their
setup window (design review S4). Only the APB reset synchronizer has an asynchronous clear.

11.3 Test
---------

Every flop but the synchronizer flops is swapped for its scan twin after the floorplan and stitched after the first
global placement into eight chains balanced to within one flop. Chains are ordered by location, the ``pclk`` flops at the
start of their chain with a lockup latch where the chain passes to ``clk`` flops. ``test_mode`` bypasses both reset
synchronizers and drives the test enable of every clock gate, so that every flop shifts.

12. Floorplan
=============

12.1 Outline
------------

The outline is a rectangle of aspect 1.4:1 sized for 46% utilization, counting the standard cells at the size of their
scan twins, the lockup latch, the taps and the SRAMs over the core. The floorplan stage computes it from the
synthesized netlist. The table gives the derivation for the netlist at three engines (placement run 02).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells with scan twins (13,625 scan flops)
     - 9,321.9 um2
   * - lockup latch
     - 1.7 um2
   * - SRAMs (6 of 33.25 x 46.80 um)
     - 9,336.6 um2
   * - taps and end caps
     - 0.37% of the core
   * - core at 46% utilization
     - 40,891 um2
   * - core
     - 239.706 x 170.640 um
   * - die (core plus a margin of 1.08 um)
     - 241.906 x 172.800 um, aspect 1.400

The plan's estimate of 254 x 181 um was made for four engines. The outline is fixed at RTL freeze from these figures.

12.2 Regions
------------

The floorplan follows the data flow. Samples enter on the south edge west of the middle, the input unit lies between
them and the channel, the banks feed the stream registers in the channel, the engines sit on the flanks beside their
window stores, and decisions leave on the south edge east of the middle. The regions are listed below.

.. list-table::
   :header-rows: 1

   * - region
     - content
   * - west edge
     - window stores of engines 0 and 1, flush with the edge and mirrored so that their pins face east
   * - west bank column (x = 66.6 um)
     - banks 0 and 1, mirrored so that their pins face the channel
   * - channel, 42.1 um wide
     - stream registers (2,304 bits), position selects, bank addressing and the hold buffers of the bank inputs
   * - east bank column (x = 142.0 um)
     - bank 2, pins facing the channel
   * - east edge
     - window store of engine 2, pins facing west
   * - flanks
     - engines 0 and 1 west of the bank column, engine 2 east of it
   * - south edge
     - the stream pins in the neighbors' order on M5, 1.68 um apart
   * - west edge
     - clocks, resets, APB and scan on M4, with ``rst_n`` and ``test_mode`` at its south corner because both reach
       ``dec_valid`` without a register

The channel width follows from the stream registers, their selects and five hold buffers for each bank input at 55%
density. Each SRAM has a halo of 2.16 um (eight rows), which keeps rows, sites and pins in step around it.

12.3 Power grid
---------------

The block's grid has M1 and M2 rails under the rows, M5 and M6 straps at a pitch of 5.4 um, and M7 straps 0.544 um wide
at a pitch of 10.8 um, which carry the block's supply pins. A macro grid on M5 and M6 reaches the SRAM supply pins on M4.
M8 and M9 are left to the chip. The chip's M8 straps are taken at a pitch of 21.6 um, VDD a quarter pitch and VSS three
quarters above each multiple, and the static IR drop is judged with sources at every crossing of an M8 strap with an M7
strap of its net (176 for VDD, 184 for VSS). The sources are listed in the sign-off configuration, generated by the grid
stage.

12.4 Scan chains
----------------

The eight chains hold 1,888 or 1,889 flops each, 15,109 in all with the second review's fixes (13,865 at the frozen
RTL). The 83 ``pclk`` flops start chain 0, followed by the lockup latch ``scan_lockup_0`` (a latch on ``pclk``) and the
``clk`` flops. The 12 synchronizer flops are on no chain, and each chain's last flop drives its ``scan_out`` port
through a buffer of its own. Every scan flop of ASAP7 has only an inverted output, so a chain inverts at some flops.
The flow writes each chain's flops in order, with their inversion, to a file that the scan shift simulation reads.

13. Budgets and margins
=======================

13.1 Timing
-----------

At SS, 0.63 V and 100 C, with 5% derates and 35 ps of setup uncertainty, a register-to-register path has about
1,150 ps of cell and wire delay in a 1,250 ps cycle before clock skew. The main paths are budgeted as follows.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - measured (run 02, placement)
   * - bank read word to stream register, through the crossbar
     - 240 ps clock-to-output (typical view plus 10%), a select and the channel wire
     - slack +806 ps, wire 11% of the delay
   * - add-compare-select loop
     - one cycle, about 16 gate levels
     - not among the failing paths
   * - core reset synchronizer to ``smp_ready`` and ``dec_valid``
     - 1,250 - 550 (output) - 35 = 665 ps from the register at the west edge's south corner
     - +256 ps at SS on the routed layout (run 05)
   * - correlator sums
     - one cycle, no more than 11 full adders in a row
     - -54 ps in run 02, +87 ps or more after re-timing (commit d21dc67)

In functional mode the stream ports are gated by the core reset synchronizer's last stage, a register. ``rst_n``
reaches them without a register only through the test-mode bypass, which scan shift alone uses, with 10 ns. The flow's
own constraints leave ``test_mode`` free, so they see that bypass as a path of 165 ps between ports, and the flow sets
port-to-port paths apart during setup repair.

13.2 SRAM hold
--------------

The SRAMs need 50 ps of hold on every input at every corner, because their view is typical only. Their clock pins are
tapped from the register tree at least 40 ps ahead of the register leaves at FF, about 75 ps at SS. Flops that drive SRAM
inputs are RVT or LVT. Synthesis uses no SLVT flop at all.

13.3 Vt mix
-----------

SLVT is held to at most 35% of the cells for the drive's leakage budget. Synthesis gives 2.7% at three engines (run 01),
the placed design 2.7% (run 02), and the routed design with the second review's fixes 2.7% of 70,838 cells, with no
SLVT flop (run 05).

14. RTL freeze
==============

The RTL is frozen at commit 324ba63. From then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit. The second design review (findings S1 to S5 of the design review record) changed the
correlator's error signal and scoring, the core reset's entry and the configuration copies after the freeze. The
outline stayed fixed. The netlist grew to 61,217 cells and 15,121 flops, whose standard cells with scan twins take
48.1% of the frozen core (run 05). Release 1.3 mended four faults that the design review's rows T12 to T15 give, in the input
unit, the register file's response, the APB bridge's reset and an engine assertion, and was laid out anew in the same
outline (run 27). Release 1.4 mended the bridge's take of a transfer on the edge before its registers take the reset
(the design review's row T16), in metal alone on release 1.3's layout (run 30). The outline is fixed from the netlist of
the freeze commit, as the table gives (run 04 of the run records).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells, flops
     - 55,530, 13,879
   * - standard cells after scan insertion, at the size of their scan twins
     - 9,510.6 um2
   * - SRAMs
     - 9,336.6 um2 (6 of 33.25 x 46.80 um)
   * - core at 46% utilization and 1.4:1
     - 240.894 x 171.720 um
   * - die
     - 243.058 x 173.880 um

15. Four-engine derivative
==========================

The derivative ``trellis_detector_e4`` is the released RTL at ``ENGINES`` = 4, wrapped in a top of its own with
release 1.2's ports, pin order, registers and function. It delivers 3.2 Gb/s with eight 64x256 SRAMs, four metric
banks and four window stores, at 800 MHz. Its ``ID`` reads 0x5444_0003 and ``CONFIG`` reads four engines. The
released design is not changed by it. The synthesis figures of this section come from ``make trial-e4`` at commit
b5c8193 (run 16). The layout figures come from the layout of e4-1.1, the mended RTL laid out anew in e4-1.0's
outline, which run 28 built and signed off from commit deafac9. Its sign-off figures and those of the project's own
reports are marked (run 28), and figures of the first layout (run 19). e4-1.2 keeps that layout and rewires two of
its spare cells in metal for the bridge mend of section 11.2 (run 31). Every sign-off check passes on it, so e4-1.2 is
signed off (the integration notes, section 15.9). The port latency and throughput of both derivatives are given in
sections 9.6 and 10.2.

15.1 Size
---------

The table sets the derivative's synthesized cells and flops by unit against the architecture plan's estimate for four
engines (its section 7, before scan, clock tree and repair) and against release 1.2's synthesis at three engines. The
row of the top holds the reset synchronizers and the port gating.

.. list-table::
   :header-rows: 1

   * - unit
     - estimate, 4 engines (cells, flops)
     - release 1.2, 3 engines (cells, flops)
     - derivative, 4 engines (cells, flops)
   * - input unit
     - 5,800, 1,300
     - 11,556, 2,379
     - 15,024, 3,021
   * - metric store, crossbar and stream registers
     - 15,000, 3,900
     - 6,617, 2,594
     - 11,719, 3,463
   * - window engines, all
     - 33,200, 4,400
     - 41,112, 10,023
     - 55,189, 13,364
   * - window engine, each
     - 8,300, 1,100
     - 13,674 to 13,736, 3,341
     - 13,775 to 13,823, 3,341
   * - output unit
     - 1,000, 300
     - 623, 184
     - 702, 184
   * - bridge and register file
     - 1,500, 400
     - 2,273, 599
     - 2,431, 599
   * - top
     - \-
     - 436, 4
     - 450, 4
   * - total
     - 56,500, 10,300
     - 62,617, 15,783
     - 85,515, 20,635
   * - SRAMs
     - 8
     - 6
     - 8

The derivative is 51% over the estimate and 37% over the release. Every engine is the release's engine, and the
engines alone are about 22,000 cells over their estimate. The metric store grows by 77%, since it holds twelve stream
registers of 256 bits in place of nine and each of them selects among four banks. The input unit computes four
positions a cycle in place of three. SLVT is 2.5% of the cells, and the synthesized cell area is 12,914 um2.

With ideal clocks the trial synthesis put engine 3's scorer about 45 ps behind the other engines (``margin_shift`` to
``rank11_q``, -112.2 ps). The gap comes from the cells that synthesis chose for that one copy, not from the RTL, which
gives the scorer no engine index. There one ``margin_shift`` bit leaves an RVT flop with 120 loads and passes an RVT
inverter with 97 more, where the other engines got SLVT inverters. After placement the path has +230.1 ps at detailed
placement and +210.1 ps after the clock tree (run 19), so nothing was changed.

15.2 Outline
------------

The outline follows release 1.0's rule of section 12.1: the standard cells at the size of their scan twins, the
lockup latch and the SRAMs, with the taps and end caps as a share of the core, fill the core to 46% at 1.4:1. It was
derived from the netlist of run 16 and is frozen in the floorplan settings (commit ba9d195), so a later netlist no
longer moves it. The floorplan stage prints the derivation on every run. The table gives run 16's figures. The mended
netlist of run 28 (14,382.7 um2 with scan twins) would derive a core of 287.226 x 204.660 um, and the frozen core is
kept.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells as synthesized
     - 12,914.0 um2
   * - standard cells with scan twins (20,623 scan flops)
     - 14,417.4 um2
   * - lockup latch
     - 1.7 um2
   * - SRAMs (8 of 33.25 x 46.80 um, from the macro's LEF)
     - 12,448.8 um2
   * - taps and end caps
     - 0.32% of the core
   * - core at 46% utilization
     - 58,819 um2
   * - core, on whole rows and sites
     - 287.388 x 204.660 um (58,816.8 um2)
   * - die (core plus a margin of 1.08 um)
     - 289.548 x 206.820 um
   * - die, widened to the M4 grid
     - 289.570 x 206.820 um (59,888.9 um2), aspect 1.400

The east window stores stand flush with the east die edge, so the die is widened by 0.022 um, less than one M4 pitch
of 0.048 um, to put their origin (x = 256.320 um) on the M4 grid. The core keeps its place, 1.08 um from the south,
west and north edges and 1.102 um from the east edge. The die area is within the specification's bound of 59,895 um2.

The rule counts what the synthesized netlist holds, with scan by cell size alone. The scan-enable tree, the
``scan_out`` buffers, the clock trees, the port buffers, the spare cells with their ties and the timing and hold
repair are added by layout. The table gives the utilization of the core that they reach (run 28).

.. list-table::
   :header-rows: 1

   * - stage
     - standard cells
     - utilization, taps not counted
     - utilization, taps counted
   * - floorplan
     - 84,873 (14,382.7 um2)
     - 45.62%
     - 45.91%
   * - routed and repaired
     - 99,339 (15,805.1 um2)
     - 48.04%
     - 48.33%

Taps and end caps are 5,898 cells of 172.0 um2, and the SRAMs take 21.17% of the core. Sign-off gives the same 48.3%
(run 28). Release 1.2 fills 51.6% of its core in placed cells and SRAMs (run 14), because its outline was fixed from
the smaller netlist of the RTL freeze.

15.3 Floorplan
--------------

The floorplan keeps release 1.0's arrangement with two SRAMs in every column. The bank columns stand at the middle of
the die with the crossbar channel between them, and the window stores stand flush with the west and east edges. Each
column is a stack of two SRAMs, 46.80 um tall with a gap of two halos (4.32 um), 97.92 um in all and centred on the
die's height. The channel width follows from the rule of section 12.2 for the derivative's netlist. The floorplan
stage prints it as below (run 28).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - stream register bits (3 x 4 x 256)
     - 3,072
   * - flops, selects and hold buffers of the bank inputs
     - 2,714.0 um2
   * - column height
     - 97.92 um
   * - channel at 55% density, halos included
     - 54.71 um
   * - flank between the SRAM halos
     - 46.61 um

The flanks take the rest of the width: (289.570 - 54.71) / 2 - 2 x 33.25 - 2 x 2.16 = 46.61 um. Every SRAM origin is
snapped to the M4 grid, so the channel stands 54.69 um wide between the bank columns as placed. The table gives the
SRAMs as placed, with their lower left corner (run 28).

.. list-table::
   :header-rows: 1

   * - SRAM
     - orientation
     - x (um)
     - y (um)
     - pins face
   * - window store 0, window store 1
     - MY
     - 0.000
     - 54.432, 105.552
     - east, toward engines 0 and 1
   * - bank 0, bank 1
     - MY
     - 84.192
     - 54.432, 105.552
     - east, toward the channel
   * - bank 2, bank 3
     - R0
     - 172.128
     - 54.432, 105.552
     - west, toward the channel
   * - window store 2, window store 3
     - R0
     - 256.320
     - 54.432, 105.552
     - west, toward engines 2 and 3

The regions follow from these positions. Placement has no fences, so the units settle in them by their connections,
as in the release. The table gives each region from the west edge (x) and the south edge (y).

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - content
   * - west edge
     - 0 to 33.25
     - 54.43 to 152.35
     - window stores 0 and 1
   * - west flank
     - 33.25 to 84.19
     - 0 to 206.82
     - engines 0 and 1
   * - west bank column
     - 84.19 to 117.44
     - 54.43 to 152.35
     - banks 0 and 1
   * - channel
     - 117.44 to 172.13
     - 0 to 206.82
     - stream registers, selects, bank addressing, hold buffers, row staging at the south mouth
   * - east bank column
     - 172.13 to 205.38
     - 54.43 to 152.35
     - banks 2 and 3
   * - east flank
     - 205.38 to 256.32
     - 0 to 206.82
     - engines 2 and 3
   * - east edge
     - 256.32 to 289.57
     - 54.43 to 152.35
     - window stores 2 and 3
   * - south-west, below the SRAMs
     - 0 to 117.44
     - 0 to 54.43
     - input unit, between the sample pins and the channel's mouth
   * - south-east, below the SRAMs
     - 172.13 to 289.57
     - 0 to 54.43
     - output unit, next to the decision pins
   * - north-west, above the SRAMs
     - 0 to 84.19
     - 152.35 to 206.82
     - APB bridge and register file, next to the APB pins

The sketch below shows the same regions, not to scale.

.. code-block:: text

                                  north edge, 289.57 um
          +------------------+---------+---------+---------+------------------+
    APB   | bridge, register |         |         |         |                  |
    pins  | file             |         |         |         |                  |
          +-----+------------+---------+         +---------+------------+-----+
          | WS1 |            | bank 1  |         | bank 3  |            | WS3 |
          |     | engines    |         | channel |         | engines    |     |
          +-----+ 0 and 1    +---------+         +---------+ 2 and 3    +-----+
          | WS0 |            | bank 0  |         | bank 2  |            | WS2 |
          +-----+------------+---------+         +---------+------------+-----+
    clk,  | input unit                 |  mouth  |               output unit  |
    scan, |                            |         |                            |
    reset +----------------------------+---------+----------------------------+
           smp_valid, smp_last, smp_ready,   |   dec_data lanes 0 to 7,
           smp_data lanes 0 to 7             |   dec_valid, dec_last, dec_ready
                           south edge, 289.57 um, stream pins

The south edge is the long edge. It carries the 134 stream pins in the neighbors' order: ``smp_valid``, ``smp_last``
and ``smp_ready``, sample lanes 0 to 7 from the least significant bit, then decision lanes 0 to 7 and ``dec_valid``,
``dec_last`` and ``dec_ready``. The floorplan stage spreads them evenly over the 269.57 um between the 10 um corners
and snaps them to the M5 tracks, so they stand 2.016 um apart with a step of 2.064 um at 30 of the 133 gaps, from
x = 9.996 um to x = 279.564 um (run 28). The boundary between sample and decision pins falls at x = 144.78 um, on the
channel's centre line. The west edge keeps the core clock, reset and scan pins south of the west window stores
(y = 9.996 to 52.284 um) and the APB pins north of them (y = 154.524 to 196.812 um) (run 28). The integration notes,
section 15.2, list the pins.

15.4 Timing exceptions at four engines
--------------------------------------

The derivative reads the released constraints unchanged. Every exception names its cells through one lookup, which
tries each pattern at the top and then below ``u_detector``, in the flat form of the layout's netlist and in the
hierarchical form of synthesis, and stops with an error when a pattern matches nothing (commit 00d8122). The released
top finds its cells on the first try, and the derivative's flat layout finds the same cells below ``u_detector``. No
exception names an engine, a bank or a stream register, so the engine count changes none of them. The table lists
every exception, with the clocks at its two ends and what proves that it is safe.

.. list-table::
   :header-rows: 1

   * - constraints
     - exception
     - clocks
     - proof
   * - interface
     - ``rst_n`` to the core reset synchronizer's stages: maximum delay of one ``clk`` period without clock latency,
       and no hold check
     - inside ``clk``: the port's input delay counts against ``clk``, and the stages are on ``clk``
     - ``rst_n`` drives only the D pin of the first stage, and both of its edges pass the two stages (section 11.2).
       Sign-off's crossing check finds the reset scheme on that stage
   * - interface
     - ``presetn`` to the APB reset synchronizer's clear pins: maximum delay of one ``pclk`` period without clock
       latency, and no hold check
     - inside ``pclk``
     - the clear asserts without a clock and is released through two stages on ``pclk``. Sign-off's crossing check
       finds the reset scheme on both stages
   * - interface
     - ``presetn`` to the bridge reset synchronizer's stages, through the clear of the APB reset synchronizer:
       maximum delay of one ``pclk`` period without clock latency, and no hold check
     - inside ``pclk``
     - the cleared output enters only the first stage of a sampled two-stage synchronizer, whose output is the reset of
       every bridge register (section 11.2). The presetn trials of ``test=apb_reset`` check the interface
       specification's table (section 4.2), which follows from that timing
   * - interface
     - ``presetn`` to ``pready``, through the clear of the APB reset synchronizer: maximum delay of one ``pclk`` period
       without clock latency, and no hold check
     - port to port, the output's budget against ``pclk``
     - ``pready`` falls with ``presetn`` between edges by design, and the master is reset with the bridge. The bench's
       monitor fails ``pready`` high outside an access phase and during a bridge reset
   * - interface
     - ``pclk`` to the register file's synchronizer stages: maximum delay of one ``clk`` period, and no hold check
     - ``pclk`` to ``clk``
     - the request enters a two-stage synchronizer (synchronizer scheme of the crossing check). The RTL assertion
       ``one_request`` holds the four-phase handshake in every bench run
   * - interface
     - ``clk`` to the bridge's synchronizer stages: maximum delay of one ``clk`` period, and no hold check
     - ``clk`` to ``pclk``
     - the acknowledge, the core reset's last stage and the sector-open level each enter a two-stage synchronizer
       (synchronizer scheme)
   * - interface
     - the held address, write data and direction to ``clk``: maximum delay of one ``clk`` period, and no hold check
     - ``pclk`` to ``clk``
     - they are loaded when the bridge takes a transfer, while the request is low, held until the bridge sees the
       acknowledge and read only after the synchronized request (qualified scheme). The RTL assertion ``held_request``
       checks that they stay stable while the request is high
   * - interface
     - the held read data and error to ``pclk``: maximum delay of one ``clk`` period, and no hold check
     - ``clk`` to ``pclk``
     - they change only on an access, which follows the bridge's sight of the acknowledge falling, and the core reset
       leaves them alone, so they hold while the bridge can see the acknowledge high and are sampled only then
       (qualified scheme). The RTL assertion ``response_held`` checks that they stay stable while ``ack`` is high,
       across a core reset, and the bench sweeps a core reset over the register file's act on a read
   * - flow
     - ``scan_en`` to ``pclk`` registers: false path
     - ``clk`` to ``pclk``, since the port's budget counts against ``clk``
     - ``scan_en`` is static in each mode. Sign-off fixes it by case analysis, 0 in ``func`` and 1 in ``shift``, and
       does not read this exception
   * - flow
     - ``test_mode``: no setup check from the port
     - inside ``clk``, and into ``pclk`` registers
     - ``test_mode`` is static and fixed by case analysis in every sign-off mode. Hold stays timed, so that the clock
       gates' test enables keep their checks
   * - flow
     - ``rst_n`` to ``smp_ready`` and ``dec_valid``: no setup check
     - inside ``clk``, port to port
     - the path exists only through the test-mode bypass of the core reset synchronizer. In ``func`` the ports are
       gated by the synchronizer's last stage, a register, and ``shift`` times the bypass at 10 ns

The exceptions of the flow's constraints serve synthesis and layout alone, in which ``scan_en`` and ``test_mode`` are
left free. Sign-off reads the mode constraints, which fix both ports and keep only the exceptions of the interface.
It counts 20 exceptions: the 16 commands of the eight interface rows, each a maximum delay and a hold false path, and
the four case analyses that fix ``scan_en`` and ``test_mode`` in ``func`` and ``shift``.

On the derivative's layout sign-off's exception check passed 3 of 3 items and its check of unconstrained paths 19 of
19 (run 28). Every exception has its written reason and matches paths in some mode. The exceptions cover 836 endpoints
at four engines, as at three (sign-off figure ``excepted_endpoints``, runs 28 and 27). The crossing check passed 7 of
7 items and the slack check 42 of 42 in both modes (run 28). The crossing check
judges structure only. It left the shift mode unsearched, listed the test-mode bypass of the resets with its reason but
did not verify it, and left the stability of held data to the bench.
