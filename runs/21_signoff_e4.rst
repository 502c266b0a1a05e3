====================================================
Run 21: whole sign-off of the four-engine derivative
====================================================

This run is the derivative's first whole sign-off, from a clean checkout of commit 1f18353 with the clock tree of run
20. The command was ``make e4-signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record``. The flow rebuilt the
derivative from its RTL to the repaired layout in 5 minutes, and the sign-off command took 53 minutes. An earlier
whole run on commit c6867a3, before the clock balance, was stopped after 16 minutes with every check so far passing.

1. Result
=========

Every check passed but the mutant check, which found 23 of the 30 mutants of the four-engine draw, against 85%.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 535 s
   PASS  equiv        6 of 6 items passed, 705 s
   PASS  slack        42 of 42 items passed, 1234 s
   PASS  coverage     3 of 3 items passed, 1542 s
   PASS  bench        15 of 15 items passed, 1681 s
   PASS  ir           2 of 2 items passed, 2004 s
   PASS  clocks       16 of 16 items passed, 2093 s
   PASS  gatesim      22 of 22 items passed, 2433 s
   PASS  drc          3 of 3 items passed, 3031 s
   FAIL  mutants      1 of 2 items passed, 3161 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_engines=4 bench_cycles=5340 bench_gbps=3.2 synth_cells=85515 die_area_um2=59889
            core_area_um2=58817 cell_area_um2=15907 wire_length_um=8.7103e+05 power_mw=71.595 period_ns=1.25
            setup_slack_ns=0.10264 hold_slack_ns=0.011026 timed_endpoints=86969 exceptions=16
            excepted_endpoints=832 max_delays_ns=16.25 gbps_per_engine=0.8
   SIGNOFF FAIL trellis_detector_e4 (not signed off): 28 passed; failed: mutants

The recorded figures were committed to runs/signoff.csv under the derivative's name (commit ee04487). The table gives
the main figures against release 1.2's.

.. list-table::
   :header-rows: 1

   * - figure
     - derivative
     - release 1.2
   * - setup slack at SS, TT, FF
     - +102.6, +297.3, +385.2 ps
     - +78.6, +270, +362 ps
   * - hold slack at FF, SS
     - +11.0, +23.9 ps
     - +7.7, +23.4 ps
   * - clock latency, skew, port skew, slew at TT (sign-off)
     - 280.7, 27.1, 14.8, 24.9 ps
     - 296.6, 29.5, 16.7, 58.1 ps
   * - static IR drop, VDD and VSS
     - 0.66% and 0.68% (4.76 mV)
     - 0.59% (4.2 mV)
   * - power at TT, workload
     - 71.6 mW, 43.0 mW of it in the eight SRAMs
     - 54.0 mW
   * - cells synthesized, placed
     - 85,515, 101,036
     - 62,617, 73,991
   * - utilization (sign-off)
     - 48.5%
     - 51.6%
   * - coverage, lines and branches
     - 99.69%, 98.89%
     - 99.61%, 99.26%
   * - mutants, default and control draw
     - 23 of 30, 19 of 20
     - 30 of 30, 18 of 20

2. Mutants
==========

The draw is made on the design under check, so the derivative draws other mutants than the release. The seven
survivors:

.. code-block:: text

   survivor 0: rtl/metric_store.sv:350: 'run_q && phase == 2'(CYCLE)' stuck at 1, ... u_store.g_stream[6].pick
   survivor 9: rtl/error_filter.sv:203: bit 5 of 'line_copy[3] ? ...' stuck at 0, ... g_engine[1] ... digit_two_q
   survivor 11: rtl/event_scorer.sv:249: bit 1 of 'margin_shift + 4' stuck at 1, ... g_engine[1] ... upper_limit
   survivor 13: rtl/apb_bridge.sv:105: u_apb_reset.reset_out_n stuck at 1 in 'draining <= 1'b0;'
   survivor 24: rtl/input_unit.sv:412: ... rst_n stuck at 1 as the condition of 'if (!rst_n) begin', ... u_input.present
   survivor 27: rtl/event_ranker.sv:219: ... g_engine[2] ... out_syndrome[2] stuck at 1 in 'out_syndrome == ...'
   survivor 30: rtl/register_file.sv:201: u_regs.g_flight[1].count[6] stuck at 0

A survivor needs a better test, and the testbench is locked as it stands at release 1.2, so none can be added. The
item stands on the pending list with its figure. Four survivors lie in the correlators of engines 1 and 2 and in the
pick of stream register 6, which fits the bench's known gap at four engines: the workload's sectors start on engine 0,
so engines 1 to 3 decode corrected windows only in the syndromes and short_last runs. The other three (the bridge's
flags under the APB reset, the input unit's flag under the core reset, and bit 6 of an in-flight count) were not traced
one by one.

3. Not checked
==============

The run stopped at the mutant check, so the project's own checks of ``make e4-signoff`` did not run in this checkout.
They ran in run 22 on the layout rebuilt from commit ee04487, which adds only the pending list and the recorded
figures to commit 1f18353. The SRAM views are typical only, so slacks through the SRAMs, power and the static drop are
estimates.
