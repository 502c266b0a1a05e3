=====================================
Run 24: the testbench at four engines
=====================================

Release e4-1.0 passed every check of the sign-off command but the mutant check, where the four-engine draw caught 23
of 30 mutants against 85% (runs 21 and 22). The top-level bench was unlocked for this work, with the case folders, the
other benches, the limits, the RTL and both layouts held as they were. This run traces the seven survivors, extends the
bench, and runs the sign-off command's lock, design, bench, coverage and mutant checks at both engine counts on commit
30e9d08, whose RTL, constraints and flow are those of e4-1.0.

The commands were ``signoff run signoff/trellis_detector_e4.toml --only lock,design,bench,coverage,mutants -j 6`` and
the same on ``signoff/trellis_detector.toml``, side by side, and ``make bench ENGINES=N`` at three, four and five
engines. The mutant check of e4-1.0's bench was first repeated on this machine (commit f27c0a6), with the same seven
survivors.

1. Survivors
============

The table gives each survivor of the four-engine draw, what it changes, why no run of e4-1.0's bench saw it, and what
catches it now. Mutants are named by their number in ``mutants/mutants.csv``.

.. list-table::
   :header-rows: 1
   :widths: 8 30 32 30

   * - mutant
     - change
     - why no run saw it
     - now
   * - 9
     - engine 1's error filter, bit 5 of a tap stuck at 0 in a digit select (``error_filter.sv``, line 203)
     - it shows only with a second tap between -8 and -1, which no case had
     - caught by ``test=engines``, at its first corrected window on engine 1 under taps 14, -6, 20 and -4
   * - 13
     - the bridge's ``draining`` flag without its ``presetn`` reset (``apb_bridge.sv``, line 105)
     - after a reset that cut the wait for the previous acknowledge, the bridge issued what the idle bus held. No run
       cut a transfer right after a core access, and the cut write's outcome was "may or may not"
     - caught by ``test=apb_reset``: ``TAPS`` takes the idle bus's value, and the first transfer after the reset gets
       another's response
   * - 92 (control)
     - the bridge's ``req`` flag without its ``presetn`` reset (``apb_bridge.sv``, line 95)
     - after the reset the bridge completed the cut request, with ``pready`` high outside a transfer or as the
       response to the next one. The run's only cut fell where the response matched
     - caught by ``test=apb_reset`` and by the ``pready`` monitor of every run
   * - 0
     - stream register 6's pick term ``run_q && phase == CYCLE`` stuck at 1 (``metric_store.sv``, line 350)
     - the register loads only in phase 1 of a frame, which always follows phase 0 of a running frame, where the
       mutant's pick equals the design's. The pick feeds nothing else
     - none can: no output changes under any input
   * - 11
     - engine 1's scorer, bit 1 of ``margin_shift + 4`` stuck at 1 in the term for ``upper_limit[7]``
       (``event_scorer.sv``, line 249)
     - ``7 >= shift + 4`` and ``7 >= (shift + 4) | 2`` agree for every shift from 0 to 15
     - none can: no output changes under any input
   * - 27
     - engine 2's ranker, bit 2 of ``out_syndrome`` stuck at 1 in the compare with the bin of syndrome 4
       (``event_ranker.sv``, line 219)
     - the compare then also matches syndrome 0, where no correction is applied and no window is captured
     - none can: no output changes under any input
   * - 24
     - the input unit's ``present`` flags without their core reset (``input_unit.sv``, line 412)
     - the pipeline clock runs in reset and ``tick`` is 0 from the second reset edge, so the flags are empty after four
       edges. Every reader also needs ``group`` or ``valid``, which the first edge clears. The shortest specified pulse
       holds the core in reset for fifteen edges or more
     - none can within the specification
   * - 30
     - bit 6 of configuration copy 1's in-flight count stuck at 0 (``register_file.sv``, line 201)
     - it needs 64 sectors of copy 1 in flight
     - none can: with the decision stream held, at most 18, 22 and 31 sectors are in flight at three, four and five
       engines

Each survivor that no run catches had three attempts. For mutants 0, 11 and 27 these were the engines run, a scratch
case of every shift from 0 to 15 with saturated margins on every engine (11) or the case's syndrome-0 windows on engine
2 with a syndrome-4 event kept (27), and the capture, stall and reset runs, each passing with the mutant on, before the
trace above. The sign-off command's proof of each, which would replace a mutant that changes no output, ended
undecided within its time (empty proof logs), also with ``patience`` raised to 20 in a scratch copy of the
configuration, where the proofs kept the same CPU limit. For mutant 24 the attempts were the two new core reset rounds,
each passing with the mutant on, and a lock-step comparison outside the bench of the design and the mutant over 300
resets within the specification (156 with the pipeline backed up, 250 with ``smp_valid`` high and ``smp_ready`` low),
in which no port differed in any cycle. Resets of one to six cycles, shorter than specified, left the flags different
in 145 of 300 trials and still no port. For mutant 30 a simulation outside the bench sent sectors of one copy with
``smp_valid`` held high and ``dec_ready`` held low for 30,000 cycles, which gave the maxima above. The banks hold 64
frames of rows, and the window stores four windows each, so at most about 8 x ENGINES + 2 windows are in flight, under
64 at every count. The count passes 64 only by falling below zero after a one-beat sector (section 4).

2. Bench additions
==================

The bench gained one run and two groups of rounds. The specification's section 10.2 describes them, and the interface
specification's section 4.2 now gives the outcome of a transfer cut by ``presetn`` in each phase, with no phase left
undecided. Every earlier run logs the same lines as before at three, four and five engines, with the new rounds after
them.

- ``test=engines`` streams the new case ``engines`` (66 sectors, 146 windows, three configurations) back to back, so
  that sectors start on every engine at three, four and five engines and each engine decodes corrected,
  erasure-corrected and uncorrected windows.
- ``test=core_reset`` ends with two rounds that reset the core with a beat held at the sample port, once with the
  pipeline backed up and once with a beat waiting on a flush window.
- ``test=apb_reset`` ends with 26 trials that cut reads and writes of ``TAPS`` with ``presetn`` in each phase, and a
  monitor in every run fails ``pready`` outside an access phase.

Each new check was seen to fail once, on a mutant or on a deliberate fault in a scratch copy outside the repository.
The table lists them.

.. list-table::
   :header-rows: 1

   * - check
     - seen to fail on
   * - engines run: an engine with no sector start, or no corrected, erasure-corrected or uncorrected window
     - the case cut by its last six sectors (no uncorrected window), a case made for three engines run at five, and
       three 4-window sectors at four engines
   * - engines run: windows and sector counts of the case agree
     - ``sectors.hex`` with one count changed
   * - engines run: the sample stream runs dry before a commit
     - a case whose parts end in one-window sectors
   * - engines run: exact decisions on engine 1 under the negative tap
     - mutant 9
   * - core reset rounds: the sample port refused a beat with the stream held, a beat waited on a flush
     - bench copies without the hold, and without the gap before the offer
   * - core reset rounds: ``SECTOR_CUT`` after the reset
     - mutant 19 of the draw, and a bridge that misses cuts shorter than five ``pclk`` cycles, which passes every
       earlier run
   * - core reset rounds: every register and both copies at their reset values after the reset
     - a register file whose copy 1 needs more than 18 reset edges, which passes every earlier run
   * - core reset rounds: no beat before ``CTRL.ENABLE``, the offered beat within 16 cycles of it
     - bench copies that enable early and never
   * - core reset rounds: exact decisions of the sectors sent again
     - mutants 2, 4, 10, 12, 22, 25 and 107
   * - APB reset trials: ``pready`` only in an access phase (every run)
     - mutant 92
   * - APB reset trials: the first transfer after the reset returns its own data
     - mutants 13 and 92
   * - APB reset trials: ``TAPS`` holds the cut value where the table says performed, the old one where not
     - mutant 13, and a bench copy with every fall one edge later
   * - APB reset trials: ``pready`` at the fall matches the phase, the cut transfer never completes
     - the same bench copy
   * - APB reset trials: no cut write is performed late
     - a bench copy that writes the last cut value again

3. Results
==========

The mutant check of the derivative now catches 25 of 30 in the default draw and 20 of 20 in the control draw. Release
1.2's draw stays at 30 of 30 and 18 of 20, with the same two control survivors as before. Coverage is unchanged at
both counts.

.. code-block:: text

   trellis_detector_e4
   PASS  bench        16 of 16 items passed, 867 s
   PASS  coverage     3 of 3 items passed, 512 s
   OPEN  mutants      1 of 2 items passed, 1025 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   figures: bench_cycles=5340 bench_gbps=3.2 rtl_simulation_s=11.159 lines_percent=99.688 branches_percent=98.893
            mutants_percent=83.333 control_mutants_percent=100
   trellis_detector
   PASS  bench        16 of 16 items passed, 473 s
   PASS  coverage     3 of 3 items passed, 481 s
   PASS  mutants      2 of 2 items passed, 1094 s
   figures: bench_cycles=7069 bench_gbps=2.4 rtl_simulation_s=8.115 lines_percent=99.61 branches_percent=99.262
            mutants_percent=100 control_mutants_percent=90

The table compares the figures with e4-1.0's bench.

.. list-table::
   :header-rows: 1

   * - figure
     - e4-1.0's bench (runs 21 and 22, and the repeat on this machine)
     - this bench
   * - runs
     - 11
     - 12
   * - four engines: default draw caught
     - 23 of 30
     - 25 of 30
   * - four engines: control draw caught
     - 19 of 20
     - 20 of 20
   * - three engines: default and control draws
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - lines and branches, four engines
     - 99.69%, 98.89%
     - 99.69%, 98.89%
   * - lines and branches, three engines
     - 99.61%, 99.26%
     - 99.61%, 99.26%
   * - all runs in the sign-off command's simulator, four engines
     - 11.9 s
     - 11.2 s, with the other checks running beside it
   * - all runs in the sign-off command's simulator, three engines
     - not recorded
     - 8.1 s
   * - ``bench_cycles``, ``bench_gbps`` at three, four and five engines
     - 7069, 5340, 4361; 2.400, 3.200, 4.000
     - the same

``make bench`` passed 12 of 12 runs at three, four and five engines, with the same workload figures. The engines run
took 1.3 to 1.8 s of it in the simulator, with its build, and the port latency was checked on all 66 of its sectors at
each count. The sign-off command's bench time at five engines was not measured, because it has no configuration at
five engines. The project's simulator ran the whole list at five in 12 of 12.

4. Faults found
===============

A sector of one beat, which the interface allows, breaks the input unit. With ``smp_last`` on a sector's first beat,
the opening of the sector wins over its end, and the sector stays open. The next sector then gets no sector start, its
first window decodes from a warm-up instead of ``SHAPE.START``, the in-flight count of its copy falls below zero (the
RTL's ``no_underflow`` assertion fires), ``STATUS.BUSY`` stays set and, after the next commit, ``SHADOW_BUSY`` stays set
and every write to the shadow copy is refused until a core reset. A case of sectors of 16, 1 and 16 beats failed at
three and four engines, and a one-beat sector at five, outside the bench. The RTL is frozen for this work, so the fault
stays open, and the engines case keeps every sector to two beats at least. The fix gives the sector end priority over
the opening. No run of the bench holds a one-beat sector.

The engines' ``window_to_result`` assertion looks 16 active cycles back. With ``rst_n`` low for exactly four ``pclk``
cycles, the shortest specified pulse, the core is in reset for 16 edges, and on the edge that ends the reset the
assertion reads the last cycle before it. Over 24 seeds at three, four and five engines it failed in 13 of 72 trials of
the new rounds, with no port check failing. The rounds therefore hold ``rst_n`` low for four ``pclk`` cycles and two
``clk`` cycles, and the shortest pulse itself stays untested.

5. Open and unchecked
=====================

The derivative's mutant item stays open at 25 of 30 against 26, on the pending list with the reasons above, so the
derivative cannot be signed off with this bench and the RTL of e4-1.0. Of the remaining weaknesses of the issue, the
width of the ``rst_n`` pulse is tested two ``clk`` cycles above its minimum only, the capture run's ``presetn`` trials
still have no access in flight, and no run wraps a 32-bit counter, which takes 2^32 sectors or windows. The presetn
trials check the nominal clocks alone. The bench checks of this run ran at RTL. The netlist simulations of the new runs
are part of the whole sign-offs that follow.
