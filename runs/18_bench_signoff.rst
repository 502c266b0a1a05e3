=======================================================================
Run 18: release 1.2 signed off with the bench for three to five engines
=======================================================================

The testbench now serves three, four and five engines with no edit: the port latency is checked against the
specification's table at every count (section 9.6), the throughput over whole turns of the engines, and the capture
run adds a core reset, a ``presetn`` pulse and a disarm that changes ``MODE`` in the cycle of a capture, and corrected
and uncorrected windows under ``MODE`` = 1 in one stream. Every bench takes the module under test from the define
``DUT_MODULE``. This run signed off release 1.2's layout with that bench from a clean checkout, and rehearsed the
continuous integration on a second clean checkout of the same commit. The layout, the constraints and the RTL of
release 1.2 did not change.

Both ran at commit ba4c3cd. The sign-off was ``make signoff THREADS=8`` in a clean clone beside the locked limits
(45 minutes, build and own checks included). The rehearsal ran ``.ci/run`` with an empty ``HOME``, ``TERM=dumb`` and
only ``PATH`` kept, in a clean clone with ``build`` linked to an empty folder, at the same time as the sign-off.

1. Sign-off
===========

The sign-off passed every check, ``record`` included, so no figure moved and the recorded figures were not renewed.
The bench's figures at three engines are release 1.2's.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 315 s
   PASS  slack        42 of 42 items passed, 391 s
   PASS  equiv        6 of 6 items passed, 671 s
   PASS  coverage     3 of 3 items passed, 1272 s
   PASS  bench        15 of 15 items passed, 1502 s
   PASS  gatesim      22 of 22 items passed, 1924 s
   PASS  drc          3 of 3 items passed, 2036 s
   PASS  mutants      2 of 2 items passed, 2158 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_engines=3 bench_cycles=7069 bench_gbps=2.4 synth_cells=62617 die_area_um2=42263
            core_area_um2=41366 cell_area_um2=11859 wire_length_um=6.2825e+05 power_mw=53.954 period_ns=1.25
            setup_slack_ns=0.078593 hold_slack_ns=0.007686 timed_endpoints=66525 exceptions=16
            excepted_endpoints=840 max_delays_ns=16.25 gbps_per_engine=0.8
   SIGNOFF PASS trellis_detector: 31 passed; not applicable: antenna, levels, faults

The coverage and mutant figures equal release 1.2's (run 14):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 14)
     - this run
   * - lines covered
     - 99.6%
     - 99.61%, 1,277 of 1,282
   * - branches covered
     - 99.3%
     - 99.26%, 538 of 542
   * - mutants caught
     - 30 of 30
     - 30 of 30
   * - control mutants caught
     - 18 of 20 (survivors 92 and 109)
     - 18 of 20 (survivors 92 and 109)

The project's own checks on the same layout passed as in run 15: the scan shift simulation (``8 passed, 0 failed``),
the four-state reset check at three engines, the Vt mix (3.5% SLVT of 73,991 cells, no SLVT flop), the clock report
(least SRAM clock advance 45.5 ps at FF) and the mask report (0 placements differ; M1 to M6 and V1 to V5 changed, as
in run 15). The worst-path report gave, at FF, +7.9 ps on engine 1's error filter, +8.2 ps on ``smp_data[2]`` and
+8.5 ps on ``smp_data[31]``; run 17 explains why the sign-off command reads +7.7 ps on that port.

2. Continuous integration
=========================

The rehearsal passed all 14 steps in 1,231 s, against the 30 minutes allowed (the last landing took 1,148 s with four
steps fewer). A second rehearsal on commit 6166ae5, which adds this record and the README's text to ba4c3cd and
nothing else, passed all 14 steps in 1,184 s (bench 297 s, coverage 300 s, mutants 745 s in the sign-off command).

.. code-block:: text

   PASS  bench        15 of 15 items passed, 293 s
   PASS  coverage     3 of 3 items passed, 298 s
   PASS  mutants      2 of 2 items passed, 775 s
   PASS wrap
   PASS bench-e4     (11 runs)
   PASS bench-e5     (11 runs)
   PASS four-state-e4
   PASS four-state-e5
   14 passed, 0 failed

The runs at four and five engines printed the throughput of whole engine turns and checked the port latency:

.. code-block:: text

   FIGURE engines 4
   FIGURE cycles 5340
   FIGURE gbps 3.200
   [workload] port latency checked on 5 sectors at 4 engines (by engine: 5, 0, 0, 0, 0), 0 not back to back
   FIGURE engines 5
   FIGURE cycles 4361
   FIGURE gbps 4.000
   [workload] port latency checked on 5 sectors at 5 engines (by engine: 1, 1, 1, 1, 1), 0 not back to back

The note lists five engines at every count, the last ones empty below five. At four engines the workload checks sectors
that start on engine 0 alone; the runs that check the other engines' sectors are listed in the specification's section
10.4.

3. The bench's build time
=========================

A rehearsal of the continuous integration at commit 7400be5, the first with the new capture trials, was stopped past
30 minutes: the sign-off command's simulator build took about 15 minutes for the bench and 29 minutes for the mutant
build (read off its progress; that run's logs are not kept). The cause was the size of the bench's largest generated
function. The simulator inlines every call of a timed task into the function that calls it, and the capture run
called its trial tasks from many places, so that function had grown from 17 MB of C++ in release 1.2 to 23 MB (302,000
lines). Commit ba4c3cd runs the capture run's placed trials from one call site, through a queue of planned trials, and
its sweep through one trial call, which took the function to 153,000 lines (11.3 MB). The capture run's log is the
same, line for line, at three, four and five engines before and after the change, so the change tests nothing less.
With it the bench took 293 s in the sign-off command and the mutants 775 s.

4. Open and unchecked
=====================

Nothing is listed as pending. The sign-off command's bench, coverage and mutant checks see three engines alone; the
four- and five-engine runs are the project's own, in the continuous integration. The wrap run stays out of the sign-off
bench: it alone takes 54 s there against the 40 s allowed for all runs together. No sector can hold both corrected and
uncorrected windows, because a sector decodes with one configuration and events are scored over erased positions too,
so the capture run shows both kinds in one stream across a configuration change instead. The other weaknesses of the
bench are those of the specification's section 10.4 and the README. The sign-off's time column is the time since the
run began, with checks running side by side, so it is no figure of one check's length.
