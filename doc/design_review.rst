==================================
Trellis detector: design review
==================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it and were given only the statement of work
and the plan. Each worked concrete cases through it, one on ordinary operation, one on limits, errors and mode
changes, and one on budgets. The table below keeps every finding with its failing case, its severity, the fix taken
into the specification, and the test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - 7-bit modulo metrics. Taps 8, 16, 16, 8, s = 2, uniform start, noiseless bits 0, 0, 1, 0, 0, 1, 1, 1: state 111
       compares 0 with 75 at the eighth position, 7 bits read +53, and the survivor is wrong
     - high
     - 8-bit modulo metrics, a stated deviation from the statement of work (specification section 4.5). Metrics are
       taken relative to state 0 before the soft-output sum
     - the model's 7-bit and 8-bit check of the case; the model's assertion on every compare over all generated
       sectors; the case as its own sector in ``test=syndromes``
   * - O2
     - the backward start metric arrives late (same case as B1)
     - high
     - as B1
     - as B1
   * - O3
     - a two-cycle ``smp_valid`` gap lets the warm-up read a row one frame after its write slot, with data 64 frames old
     - high
     - as L1, with a valid flag on every window
     - as L1
   * - O4
     - five engines cannot reach 4.0 Gb/s (same case as B2)
     - medium
     - as B2
     - as B2
   * - O5
     - the metric store was under-counted, which moves the choice of ``ENGINES``
     - medium
     - as B3
     - as B3
   * - L1
     - a frame started without regard to input: with ``smp_valid`` low for a frame an empty row is read as 16
       positions, or, if the frame waits, the last sector never drains
     - high
     - a frame starts when its row is staged; after ``smp_last`` flush windows run until the sector has left
       (specification sections 3.3 and 8.1)
     - ``test=stalls`` (random ``smp_valid`` gaps), ``test=flush`` (input stops after one sector)
   * - L2
     - clock gates held back the synchronous reset, so programmed taps survived ``rst_n`` and the four-state check saw
       them unknown after power-up
     - high
     - every clock gate's enable includes the synchronized reset
     - ``test=reset_values``; the four-state reset simulation
   * - L3
     - a core reset alone in mid-sector, with the front end resending from mid-way, misaligned every later sector
     - high
     - after a core reset ``smp_ready`` stays 0 until ``CTRL.ENABLE``; a cut sector ends without ``dec_last`` and sets
       ``BSTATUS.SECTOR_CUT``; ``smp_last`` inside a window closes it with dropped padding and a framing error
     - ``test=core_reset``, ``test=short_last``
   * - L4
     - registered ``smp_ready`` stays 1 on the edge that resets the input unit and loses a beat; the first APB access
       after ``rst_n`` may be refused without the plan saying so
     - medium
     - ``smp_ready`` and ``dec_valid`` are gated at the ports by the core reset synchronizer; refusal while
       ``BSTATUS.CORE_READY`` is 0 is specified
     - ``test=core_reset`` (ports during reset, access in the first cycle after it ends)
   * - L5
     - the correlator scored erased positions (an asperity at +63 outscores a true single-bit error) and guessed the
       three bits before a sector
     - medium
     - erased positions have an error of 0, no event covering them is scored, and they leave with reliability 0; the
       sector start state comes from ``SHAPE.START`` (the scoring rule was replaced by S1)
     - ``test=erasures``; sectors of ``test=config_change`` whose first bits differ from the start state
   * - B1
     - with the warm-up read in cycle 2 the backward start metric of window kF arrives after the backward recursion
       needs it
     - high
     - the warm-up stream reads in cycle 0, backward and forward in cycles 1 and 2 (specification section 8.3)
     - assertion in the RTL that every start metric is registered before use; bit-exact windows in every run
   * - B2
     - at five engines the input unit made four positions a cycle, capping the block at 3.2 Gb/s
     - medium
     - the input unit computes ``ENGINES`` positions a cycle
     - ``test=workload`` prints ``FIGURE gbps``; the sign-off goal of 0.8 Gb/s per engine
   * - B3
     - stream registers, row staging and the lack of a multiplexer cell in ASAP7 put the metric store near 15,000 cells
     - medium
     - the estimate uses 56,500 cells at four engines; the first synthesis counts every value of ``ENGINES``
     - the trial synthesis record in runs/
   * - B4
     - a 60 ps clock advance of the SRAMs shrinks to about 33 ps at FF, short of the 50 ps hold of the typical-only view
       plus 8 ps uncertainty
     - low
     - SRAM clock pins tapped at least 40 ps ahead of the register leaves at FF; flops that drive SRAM inputs are RVT
       or LVT
     - hold at FF on every SRAM input in the first full sign-off

A second review after the RTL freeze worked cases through the plan and the requirements in the same way. Every case
below held for the design as frozen, and each fix changed the specification, the model and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - an asperity erases samples 20 to 31, so bits 20 to 28 are guesses and the syndrome is usually nonzero. No event
       over the burst is scored, so the best matching event outside it is flipped, where the decisions were right, and
       leaves with a nonzero reliability
     - high
     - events are scored over erased positions, with the error and the event's response both left out at unknown
       samples, so an event inside the burst costs 0 and wins; erased positions keep reliability 0 when flipped
       (specification sections 6.1, 6.2, 6.4)
     - model self-tests of the burst; burst sectors in ``test=erasures``; the bench's check that every erased input
       position leaves with reliability 0
   * - S2
     - taps 8, 16, 16, 8, s = 2, zeros before a window that starts 1, 1, with the last sample before it at -39: alpha_0
       alone prefers a state with b(-1) = 1, the correlator sees false errors at positions 0 to 2 and flips bit 0 instead
       of a real error at bit 35
     - medium
     - the prior state minimizes alpha_0 + beta_0, taken from the soft output's sums at position 0; ``SHAPE.START``
       stays at a sector's first window (section 6.1)
     - model self-test of the case; boundary sectors in ``test=syndromes``
   * - S3
     - an error in bit 63 reaches samples 63 to 66, but the error signal stopped at 63 while the margin charged the full
       response, so with ordinary noise a correct bit near the end beats a real error elsewhere, or a real error at 63
       is never chosen
     - medium
     - the next window's first three samples and the backward warm-up's survivor bits complete the error signal to
       position 66; at a sector's last window those samples count as unknown (section 6.1)
     - model self-tests of both readings; sectors with errors at positions 60 to 63 in ``test=syndromes``
   * - S4
     - ``rst_n`` falls just before a ``clk`` edge with traffic flowing: the asynchronous port gate pulls ``smp_ready`` and
       ``dec_valid`` low inside the setup window of the neighbors, which are not reset, so their flops may disagree
     - high
     - both edges of ``rst_n`` pass the core reset synchronizer, and its registered output drives the core reset and
       the port gates, so the ports change only on a ``clk`` edge, together with the start of reset (interface
       specification sections 2 and 4.1)
     - the bench's check in every run that both ports change only at a rising ``clk`` edge; ``test=core_reset`` with
       ``rst_n`` falling at several points of the cycle; RTL assertion that the core reset and the port gate agree
   * - S5
     - firmware writes all registers and commits, later writes only ``g0`` and commits: the write went to the other
       copy, which still holds reset values or those of two commits ago, so the next sector runs with stale taps,
       shift and events
     - high
     - once the old copy is free, it is refreshed from the committed one; until then configuration writes and
       ``COMMIT`` complete with ``pslverr`` (interface specification section 3.3)
     - ``test=config_change`` writing only the registers that change, with directed checks of the refusal and the read
       values; RTL assertions on the refresh

The fixes were reviewed in the same way before they were built into a layout. The review found the three faults below,
and the cases that it worked through for the other fixes held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - with S1 every event inside a burst has margin 0, and so has every event that lowers the squared error, since the
       margin is clamped at 0. On the tie the higher start wins, so a burst at samples 50 to 61 beats the real error at
       bit 29 that the old rule corrected
     - medium
     - events are ranked on floor(dM / 2^s) saturated at -1,024 and 63, and the margin is that rank clamped at 0
       (specification sections 6.2 and 6.4)
     - model self-test of the case; burst sectors with a real error outside the burst in ``test=erasures``
   * - R2
     - with S4 the core leaves reset later, so a request that the bridge has already answered with ``pslverr`` may
       still be high when the register file leaves reset, which would then perform it. At the minimum reset of four
       ``pclk`` cycles the request falls about one ``pclk`` cycle before that in simulation, and with a reset of two
       cycles the register file performed it
     - low
     - after a core reset the register file performs a request only once it has seen the request low (interface
       specification section 4.1)
     - RTL assertion on every access; unit test of the register file with a request held across the end of a reset
   * - R3
     - with S4 the stream handshakes are unknown at power-up until ``clk`` has run with ``rst_n`` low
     - low
     - stated in the interface specification, section 4.1, and the integration notes
     - four-state reset check

Later faults are listed below. T1 to T11 were faults of the testbench and the specification, and their fixes left the
design as it was. T12 to T15 were faults of the RTL, mended in both products and laid out anew (runs 27 and 28). T16
was a fault of the bridge reset of T15's mend, mended in both products in metal alone on two spare cells (runs 30 and
31).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - at four engines the workload's 64-window sectors all start on engine 0, so engines 1 to 3 decode first and
       corrected windows only in two runs, and no case has a second tap between -8 and -1
     - medium
     - the case ``engines`` starts sectors on every engine at three, four and five engines, with corrected,
       erasure-corrected and uncorrected windows on each, and a part at taps 14, -6, 20 and -4 (specification section
       10.2)
     - ``test=engines``
   * - T2
     - mutant 9, engine 1's error filter with the sign bit of a tap stuck at 0 in a digit select, survives, because it
       shows only with a second tap between -8 and -1
     - medium
     - the engines case's second part
     - ``test=engines``, which fails on it at the first corrected window on engine 1
   * - T3
     - the outcome of a transfer cut by ``presetn`` was "may or may not complete", which no run could check, and no
       run cut a transfer right after a core access
     - medium
     - the outcome of each phase is specified (interface specification section 4.2), and ``pready`` only in an access
       phase
     - ``test=apb_reset``'s 31 ``presetn`` trials and the ``pready`` monitor of every run
   * - T4
     - mutant 13, the bridge's ``draining`` flag without its ``presetn`` reset, survives: after a reset that cut the
       wait for the previous acknowledge, the bridge issues what the idle bus holds
     - medium
     - the trials of T3
     - ``test=apb_reset``, where the first transfer after the reset gets another transfer's response
   * - T5
     - control mutant 92, the bridge's ``req`` flag without its ``presetn`` reset, survives: after the reset the bridge
       completes the cut request, with ``pready`` outside a transfer or as the next one's response
     - medium
     - the trials and the monitor of T3
     - ``test=apb_reset`` and the ``pready`` monitor
   * - T6
     - no core reset falls while a beat is held at the sample port, with the pipeline backed up or with a flush window
       running
     - low
     - two rounds of ``test=core_reset`` hold a beat, reset and check ports, registers, both copies and the sectors
       sent again
     - ``test=core_reset``
   * - T7
     - mutant 24, the input unit's ``present`` flags without their core reset, survives. The reset empties the flags in
       four edges by shifting, and the core stays in reset for fifteen or more
     - low
     - none: it shows only after a reset shorter than specified
     - a lock-step comparison of the design and the mutant over 300 specified resets (run 24), outside the bench
   * - T8
     - mutant 30, bit 6 of copy 1's in-flight count stuck at 0, survives. It needs 64 sectors of one copy in flight
     - low
     - none: at most 18, 22 and 31 sectors are in flight at three, four and five engines
     - a simulation of the most sectors in flight with the decision stream held (run 24), outside the bench
   * - T9
     - mutant 0, stream register 6's pick term stuck at 1, survives. The register loads only in phase 1 of a frame,
       after phase 0 of a running frame, where the pick is the design's
     - low
     - none: no output changes under any input
     - the trace in run 24. The sign-off command's proof ended undecided
   * - T10
     - mutant 11, bit 1 of ``margin_shift + 4`` stuck at 1 in engine 1's scorer, survives. It feeds only the term for
       ``upper_limit[7]``, which is the same for every shift from 0 to 15
     - low
     - none: no output changes under any input
     - the trace in run 24. The sign-off command's proof ended undecided
   * - T11
     - mutant 27, bit 2 of ``out_syndrome`` stuck at 1 in engine 2's ranker compare with the bin of syndrome 4,
       survives. The compare then also matches syndrome 0, where no correction is applied and no window is captured
     - low
     - none: no output changes under any input
     - the trace in run 24. The sign-off command's proof ended undecided
   * - T12
     - a sector of one beat leaves the input unit's sector open: the next sector gets no sector start and decodes from a
       warm-up, the in-flight count falls below zero, ``STATUS.BUSY`` stays set and the shadow copy is never refreshed
       until a core reset
     - high
     - the sector end takes priority over the opening in the input unit, while the copy is still taken on the opening
       beat
     - ``test=short_last``'s one-beat rounds: one-beat sectors between longer ones, three back to back, one after a
       sector with no input after it, and one alone
   * - T13
     - with ``rst_n`` low for exactly the shortest pulse, the core is in reset for 16 edges, and the engines'
       ``window_to_result`` assertion reads the last cycle before the reset on the edge that ends it
     - low
     - the assertion looks back only once 16 active cycles have passed since the reset
     - ``test=core_reset``: the held-beat rounds at the shortest pulse, and a sweep of the core's entry into reset over
       64 consecutive edges of a twelve-window stream
   * - T14
     - a read that the register file has acted on, with the core entering reset two to eight ``clk`` edges later,
       completes without ``pslverr`` and returns 0, because the reset clears the held response before the bridge's
       stale synchronized acknowledge takes it
     - high
     - the response is kept out of the core reset, so only the next access changes it, and the outcome by the edge of
       the reset's entry is specified (interface specification, section 4.1)
     - the sweep of the core's entry from one edge before the act to twelve after, for a read and a write, in
       ``test=apb_reset`` and ``test=reset_values``, and the register file's ``response_held`` assertion
   * - T15
     - ``presetn`` falling just before the ``pclk`` edge that issues a request can reach ``req``'s synchronous reset and
       the held request's gate enable on opposite sides of that edge, so the request goes out with the previous
       transfer's address, data and direction
     - high
     - every bridge register takes the reset on one ``pclk`` edge through a second, sampled synchronizer, the
       asynchronous clear gates ``pready`` alone, and the held request is loaded when the transfer is taken
     - ``test=apb_reset``'s trials with ``presetn`` falling 30 ps before the edge that issues the request, held to the
       timing of the interface specification, section 4.2. The race itself shows in no zero-delay simulation
   * - T16
     - after a ``presetn`` pulse that holds no ``pclk`` edge, a transfer that the master sets up in the first cycle
       after the pulse is taken on the second edge after the fall, before the bridge's registers take the reset. Its
       request is performed, the reset drops the transfer while the master holds it, and the bridge takes it again on
       the fifth edge after the rise and performs it a second time. A write acts twice and early, so one write of
       ``CTRL.COMMIT`` gives two flips, and the transfer completes one edge late
     - high
     - the bridge takes no transfer on the edge before its registers take the reset, which the first stage of the
       bridge reset synchronizer shows. Test mode never holds it. Made from an OAI21 and an inverter of the spare
       cells, between ``psel`` and the take gate
     - ``test=apb_reset``'s pulse trials: three writes of ``CTRL.ENABLE`` and three reads of ``ID`` set up right
       after a pulse, each held to completion on the ninth edge after the pulse and ``smp_ready`` to 0 before the fifth

2. Status
=========

The table gives the result of each finding's test or run, as last run. Bench runs ran in the sign-off command's bench
check of the last whole sign-off of each product, runs 30 and 31, unless another run is named. The layout figures of
the derivative come from run 28, whose layout e4-1.2 keeps, and run 31 repeated them.

.. list-table::
   :header-rows: 1

   * - id
     - test or run
     - result
   * - O1
     - model self-test (7-bit and 8-bit case), model assertion on every compare, ``test=syndromes``
     - pass; largest compare difference 92 over the study, 7 bits pick the wrong survivor and 8 do not
   * - O2, B1
     - RTL assertions on the start metrics, bit-exact windows in every bench run
     - pass
   * - O3, L1
     - ``test=stalls``, ``test=flush``
     - pass
   * - O4, B2
     - ``test=workload``, throughput goal
     - pass, 2.400 Gb/s at three engines (0.800 per engine) over whole sectors in steady state; run 05 printed 2.438
       Gb/s from a span that finding T1 shows to be wrong
   * - O5, B3
     - trial synthesis, run 01
     - done; the store came to 6,300 cells at three engines, and the input unit and engines set the total
   * - L2
     - ``test=reset_values``, four-state reset check
     - pass
   * - L3
     - ``test=core_reset``, ``test=short_last``
     - pass
   * - L4
     - ``test=core_reset``
     - pass
   * - L5
     - ``test=erasures``, ``test=config_change``
     - pass
   * - B4
     - hold at FF in the whole sign-off, SRAM clock advance from the clock report
     - pass in run 03 (hold +8.5 ps at FF); the clock report of the first routed layouts gave an advance of 44.6 to
       52.9 ps at FF against 40 ps
   * - S1
     - model self-tests (burst, burst beside a real error, flipped erased position), ``test=erasures`` with bursts and
       with corrections that flip an erased position at a nonzero margin, the bench's reliability check of every
       erased position
     - pass; the erasures run saw 423 erased positions leave with reliability 0, 43 of them corrected
   * - S2
     - model self-test of the case, ``test=syndromes`` with boundary sectors whose prior state changes the correction
     - pass; the case gives prior state 000 and corrects bit 35
   * - S3
     - model self-tests (window end, last window, erased next start, survivor bits against a trace-back),
       ``test=syndromes`` with single errors at positions 60 to 63 and sectors that show every warm-up survivor flaw
     - pass; the sectors of the warm-up flaws were added for a mutant of the default draw that had survived
   * - S4
     - the bench's edge check in every run, ``test=core_reset`` with ``rst_n`` falling 3 ps before, 1 ps after and
       inside a ``clk`` cycle, the four-state reset check, crossings in the whole sign-off
     - pass; the same checks fail on the frozen RTL
   * - S5
     - ``test=config_change`` (refusals, read values, partial writes), ``test=stalls`` (twelve one-register steps),
       ``test=reset_values`` (core reset with a refresh pending), RTL assertions
     - pass; the same runs fail on the frozen RTL
   * - R1
     - model self-test, burst sectors beside a real error in ``test=erasures``
     - pass
   * - R2
     - RTL assertion, unit test of the register file with a request held across the end of a reset
     - pass; the frozen register file performed the held request
   * - R3
     - four-state reset check
     - pass
   * - T1
     - ``test=workload`` in the sign-off command's bench check at commit 149aec1
     - pass; 12,288 bits in 4,096 cycles over sectors 1 to 3, 2.400 Gb/s (0.800 per engine). A copy of the RTL that
       idles one cycle after every frame gives 1.920 Gb/s and fails
   * - T2
     - every bench run in the sign-off command's bench check at commit 149aec1
     - pass; 104 sectors checked (38 on engine 0, 34 on engine 1, 32 on engine 2), every sector of ``test=workload``,
       ``test=apb_reset`` and ``test=flush`` among them. An expected value one cycle too high fails
   * - T3
     - every bench run in the sign-off command's bench check at commit 55c510d
     - pass; 6, 16 and 2 cycles. Copies that expect 5 or 7, 15 or 17, or a read count of 1, and copies with one more
       register stage on each path, fail every run. A read count of 3 still passes, because the stream register holds its word for the rest of the
       frame, so that assertion bounds the read latency from above only
   * - ``ERASURE_CORRECTED`` (release 1.1)
     - model tests of the counter of a correction over erased, erased and known, padding, and padding and known
       positions and of a window with no kept event; the counter totals of every bench run; ``test=capture``, which
       reads the counters after a one-window sector of each kind
     - pass in the sign-off command's bench check at commit c67292c; 19 windows of the erasures case and 6 of the
       short_last case count in ``ERASURE_CORRECTED``. In the mutant check of the copy of the next row, a mutant that
       inverts the erased flag in the read-out's test of a known flip is caught
   * - error-event capture (release 1.1)
     - ``test=capture`` (armed before, inside and after a sector and inside a window, re-armed, disarmed, read while a
       capture lands, ``presetn`` while waiting and while held, a core reset while armed), ``test=reset_values`` (a held
       capture cleared by a core reset), model test of the register words
     - fail at commit c67292c: ``CAPTURE_RANKED1`` to ``CAPTURE_RANKED7`` read ``FOUND`` (bit 31) as 0 where the model
       gives 1, and every other bit agrees (finding E1). Pass in run 08 at commit 96218d8, after the fix: all eleven
       runs pass, every new line and branch of the register file, output unit and read-out is covered, and all 30
       mutants and 19 of 20 control mutants of the default draw are caught, the survivor lying in the error filter
   * - ``ID`` revision 2 (release 1.1)
     - every bench run, after power-up and after each core reset
     - pass in the sign-off command's bench check at commit c67292c
   * - E1
     - ``test=capture`` in run 08
     - pass
   * - E2
     - ``test=stalls``, ``test=flush`` and ``test=capture`` in run 08
     - pass
   * - E3
     - sign-off's frozen and equivalence checks and the scan shift simulation in run 08
     - pass; 82 released gates removed and one placed again under the frozen exceptions, 8 of 8 chains shift
   * - E4
     - the clock report and sign-off's timing in run 11
     - pass; the new registers lie within the released registers' range of clock arrivals at SS and FF (finding E7
       gives the skew)
   * - E5
     - sign-off's frozen check in run 11
     - pass; no released cell moved or changed size but the one placed again
   * - E6
     - sign-off's clock checks in run 11
     - pass; clock slew at TT 58.1 ps at most, against the limit of 60 ps. The capture registers stand up to
       48 um from where they were grouped, because legalizing spreads them over the crowded register file; this
       margin is listed as a weakness
   * - E7
     - sign-off's clock checks and the clock report in run 11
     - pass; clock skew 29.5 ps and port skew 16.7 ps, against release 1.0's 31.1 ps and 19.2 ps and run
       08's 41 ps and 23 ps. At SS the report's spread is 29.5 ps against release 1.0's 28.3 ps, because the
       wires routed beside the tree's top nets delay every register by about 2 ps, the latest by up to 1 ps more
       (run 10's record)
   * - E8
     - sign-off's timing checks in run 11
     - pass; setup +78.6 ps at SS, on the input unit's branch metric in position 2; the read data's paths from the
       sample stream lie above +85 ps in the worst-path report
   * - access in the cycle of a capture, wrap of ``INDEX`` (release 1.1)
     - ``test=capture`` (a sweep of 16 stream delays with a read of ``CAPTURE_WINDOW``, a re-arm and a disarm, then
       reads of every capture register in the capture cycle and after it, and arms while windows leave, 80 trials each
       after a core reset), ``test=wrap`` in the continuous integration, model test of a sector of repeats
     - pass in the sign-off command's bench, coverage and mutant checks with the testbench of commit f5e1fa4 (lines
       99.6%, branches 99.3%, 30 of 30 and 19 of 20 control mutants caught): one offset explains all 48 trials of the
       sweep, and the 32 placed trials give the specified outcome. Copies of the register file in which a capture wins
       over a write, or a read of ``CAPTURE_SECTOR`` returns the new value in the capture cycle, fail ``test=capture``.
       ``test=wrap`` passes with 1,049,096 beats compared, and fails on a copy with ``INDEX`` held at 0xFFFF, a 16-bit
       sector count and an early carry, each seen in its own error. It alone reaches the carry into the counters' upper
       halves, the one line of the register file that the sign-off bench leaves uncovered. Open: the wrap of the 32-bit
       sector count
   * - word-age assertions of the metric store past 65,536 frames (release 1.1)
     - ``make wrap`` (``test=wrap`` in the simulator with the RTL's assertions on), synthesis before and after the fix
     - pass: ``make wrap`` passes in 82 s, and it fails (the simulator exits 1) with the metric store of commit bbfc074,
       whose 16-bit frame count wraps. The word-age assertion of ``g_check_stream[0]`` then fails first at 330,053 ns.
       The fix keeps a 32-bit frame count and 64-bit word numbers, which hold for runs of fewer than 2^31 frames, and
       the synthesized netlist is the same byte for byte before and after it. The bench holds the design's assertions
       off for the first four ``clk`` cycles of power-on, because two of them failed at the first edge in the simulator
       while the core reset was still unknown. With the fix and that testbench the sign-off command's bench, coverage
       and mutant checks pass (15 of 15 runs, the same 4 uncovered points, 30 of 30 and 19 of 20 control mutants
       caught)
   * - ``CAPTURE.MODE`` (release 1.2)
     - ``test=capture`` with the ``capture_mode`` case (corrected sectors passed with ``MODE`` = 1 while the capture
       waits, the next uncorrected window taken and ``UNCORRECTED`` stepping by the sector's uncorrected windows,
       ``MODE`` kept by a ``presetn`` pulse and cleared by a core reset, ``MODE`` = 0 written while waiting, a disarm
       with ``MODE`` set, an erasure-corrected window passed with ``MODE`` = 1) and 11 same-cycle trials at the sweep's
       alignment (``MODE`` written in both directions before, in and after the capture cycle of a corrected W0,
       ``CAPTURE`` read in the capture cycle of a corrected and an uncorrected W0 and after it, ``MODE`` cleared in the
       capture cycle of an uncorrected W0); model test of the capture rule
     - pass in the sign-off command's bench, coverage and mutant checks with the testbench of commit 1f2241c (11 of
       11 runs, lines 99.6% and branches 99.3% with the same 4 uncovered points, 30 of 30 and 18 of 20 control mutants
       caught). No mutant of the default draw lies in the new logic. The draw moved by one control mutant with the new
       register, and the added survivor, the event scorer's ``sum_valid`` stuck at 1, lies outside the change. Copies
       of the register file without the ``MODE`` term, with ``FOUND`` or ``MODE`` inverted in it, with ``MODE`` stuck
       at 1 in it, with ``MODE`` not cleared by the core reset, not read back, written in every cycle or written
       inverted, and with a write that changes ``MODE`` losing to the window of its cycle each fail ``test=capture``.
       Open: a sector holds corrected or uncorrected windows, never both, so ``MODE`` = 1 passes corrected windows
       only across sectors of two configurations
   * - ``ID`` revision 3 (release 1.2)
     - every bench run, after power-up and after each core reset
     - pass in the same checks
   * - control mutant 109, engine 1's ``sum_valid`` stuck at 1 (release 1.2)
     - the eleven bench runs of the sign-off command and ``test=wrap`` in the simulator on a copy of the RTL with that
       register tied to 1, every output port traced at each ``clk`` and ``pclk`` edge against the RTL's; the same copy
       in ``test=workload`` with one ``rst_n`` pulse of 4 to 16 ``clk`` cycles (16 is the specified minimum), whose
       first reset edge meets a window's last position in engine 1's error filter
     - equivalent in the specified use, listed in the specification's section 10.4, bench unchanged. All twelve runs
       pass on the copy with every output equal to the RTL's in every cycle. The copy's ``margin_valid`` is high in 54
       more cycles of ``test=workload`` (4,890 of ``test=capture``) and the bins change with it, but ``out_done`` and
       the captured event word never do. After pulses of 4, 6 and 7 cycles the copy raises ``out_done`` once without a
       window and ``dec_data`` turns unknown, and after 8, 9 and 16 it matches the RTL. The sign-off command's bench and
       mutant checks on commit 4319578 pass (15 of 15 bench items, 30 of 30 and 18 of 20 control mutants caught, the
       survivors 92 and 109)
   * - F1
     - the mask report of each way of routing on both streams (run 13), sign-off's frozen check with V6 to M9 held
       (run 14), the stage's router check on a wrong patch
     - pass; the held way changes 11 masks (M1 to M6, V1 to V5) against 13 for the free and upper ways, and no
       untouched net. The wrong patch's restored neighbours shorted, and the stage stopped at the router's check
   * - F2
     - sign-off's frozen check in run 14
     - pass; 10 of 10 items, with the held layers V6, M7, V7, M8, V8 and M9 unchanged
   * - F3
     - the mask report and the scan shift simulation in run 14
     - pass; the spare flop's scan enable branch stays below M5, and 8 of 8 chains shift
   * - D1
     - bank-to-stream report and channel use over the channel (54.7 x 97.9 um) in run 28
     - pass; 2,944 ends, worst slack +783.3 ps, median +872.5 ps, wire share 1.5% to 30.3% (median 10.4%), and channel
       use at most 78.2% (M3), 70.1% on M4 (run 28). Release 1.2 gave 2,208 ends, +873.2 ps and 66.5% (M3). The worst
       bank is bank 1 and the worst stream register ``g_stream[9]`` (run 28)
   * - D2
     - the bank-to-stream report's table by engine and sign-off's slack check in run 28
     - pass; every window-store read and read-out path is at +281.7 ps or more (run 28). The read-outs of engines 0 and
       1 enter the channel to the output unit's gate at +433.0 and +436.7 ps, and those of engines 2 and 3 enter it to
       an output register (``u_output.sector_q[6]``) at +477.9 and +431.4 ps. The slack check passed 42 of 42 items,
       with +43.0 ps of setup slack at SS and +9.4 ps of hold slack at FF (run 28)
   * - D3
     - sign-off's IR check in run 28
     - pass; 0.736% on ``VDD`` (5.15 mV) and 0.639% on ``VSS`` against 3%, from 260 ``VDD`` and 243 ``VSS`` sources, at
       the workload's power at TT with the limits' 3 mW for each SRAM (run 28). The figures rest on the typical-only
       SRAM view, so they are estimates
   * - D4
     - the clock report and sign-off's slack check in run 28
     - pass; least SRAM advance 46.5 ps at FF and 73.9 ps at SS, both at bank 0, and hold at FF passed everywhere,
       +9.4 ps at worst (run 28). The hold figures at SRAM pins rest on the typical-only view, so they are estimates
   * - D5
     - the utilization report and sign-off's goal check in run 28, the floorplan check in run 22
     - pass; 45.91% of the core with taps at the floorplan and 48.33% after routing and repair, with 99,339 routed
       standard cells against 84,873 synthesized (run 28). The die of 59,888.9 um2 meets the goal of at most 59,895
       um2 (run 28), and the floorplan check passed on e4-1.0's layout in the same outline (run 22)
   * - T1, T2
     - ``test=engines`` in runs 24 and 25
     - pass at three, four and five engines; every engine starts sectors and decodes corrected, erasure-corrected and
       uncorrected windows, and mutant 9 fails the run (run 24)
   * - T3, T4, T5
     - ``test=apb_reset`` and the ``pready`` monitor in runs 30 and 31
     - pass; 31 trials over every phase at three, four and five engines. Mutants 13 and 92 of the derivative's draw,
       the bridge's ``draining`` and ``req`` without their ``presetn`` reset, fail the run
   * - T6
     - ``test=core_reset`` in runs 30 and 31
     - pass; both held-beat rounds at three, four and five engines
   * - T7, T9, T10, T11
     - the derivative's mutant check in runs 28 and 31
     - survive, as traced in run 24; the draw passes with 26 of 30 caught against 85% (the specification, section 10.4)
   * - T8
     - the derivative's mutant check in runs 28 and 31
     - the present draw holds no mutant of the in-flight count's upper bits
   * - T12
     - ``test=short_last`` in runs 30 and 31
     - pass at three, four and five engines; an input unit that keeps a one-beat sector open fails every group
   * - T13
     - ``test=core_reset`` in runs 30 and 31
     - pass at three, four and five engines; the former assertion fails at two entry edges of each engine
   * - T14
     - the core reset sweeps of ``test=apb_reset`` and ``test=reset_values`` in runs 30 and 31
     - pass; 22 completed and 6 refused in each run, at three, four and five engines
   * - T15
     - ``test=apb_reset``'s trials at the issuing edge in runs 30 and 31, sign-off's crossing check
     - pass; the race itself is shown by no simulation, and the structure (every bridge register behind one sampled
       synchronizer) by the RTL and the crossing check
   * - T16
     - ``test=apb_reset``'s pulse trials in runs 30 and 31, sign-off's equivalence and frozen checks
     - pass; all six trials complete on the ninth edge after the pulse at three and four engines in those runs, and
       at five in ``make bench ENGINES=5``. The bridge of releases 1.3 and e4-1.1 fails all six at three engines
       (completion on the tenth edge, ``smp_ready`` high from the third). The layouts of the
       change in metal are proved equal to the mended RTL, with the base layers and V5 to M9 of the released layouts
