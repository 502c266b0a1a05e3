==============================================================
Run 06: steady-state throughput, latency checks and sign-off
==============================================================

Run 05 signed off the second review's design, but its throughput figure was 2.438 Gb/s, above the 2.400 Gb/s that
three engines can deliver, no run checked the specified latencies, and the bank-to-stream report read no parasitics.
This run signed off the design with the testbench, RTL assertions and reports that answer those points, and with the
outline of the freeze as a goal of the limits. The design itself did not change: synthesis gave the same netlist as in
run 05, byte for byte.

The run was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit aad18d5 beside the locked
limits. The flow took 3 minutes and the sign-off command 23 (26 minutes in all).

1. Throughput
=============

The workload run now streams five sectors of 64 windows back to back and counts the decision bits from the first
decision beat of sector 1 to that of sector 4 (testbench section of the specification). The old count ran from the
first decision beat to the last over sectors of four windows, so it left out the rest of the last slot.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 06
   * - workload
     - 24 sectors of 4 windows
     - 5 sectors of 64 windows
   * - span counted
     - first to last decision beat
     - sectors 1 to 3, 12,288 bits in 4,096 cycles
   * - ``bench_gbps``, per engine
     - 2.438, 0.813
     - 2.400, 0.800
   * - ``bench_cycles``
     - 2,279
     - 7,069
   * - power at TT on the workload
     - 50.2 mW
     - 55.8 mW

The design loses no cycle in steady state, so no RTL change followed. The run fails unless the span holds exactly one
decision bit per engine and cycle, in either direction. A copy of the RTL that idles one cycle after every frame gave
1.920 Gb/s and failed. Power rose because the long sectors keep every engine busy for a larger share of the run.

2. Latencies
============

The port latency from a sector's first beat to its first decision beat depends on the engine of its first window:
264, 253 and 244 cycles on engines 0, 1 and 2. The testbench checks it on every sector streamed back to back since a
core reset, 104 sectors over the ten runs. The three latencies inside the pipeline are RTL assertions in every run:
6 active cycles from the backward stream to the lane register (the specification had said 5), 16 from position 0 to
the correlator's result, and 2 from a bank read to its stream register. Copies with a wrong expected value or one more
register stage failed (design review T1 to T3).

3. Sign-off
===========

The summary lines of the sign-off command are below.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 336 s
   PASS  power        4 of 4 items passed, 935 s
   PASS  ir           2 of 2 items passed, 1144 s
   PASS  drc          3 of 3 items passed, 1254 s
   PASS  mutants      2 of 2 items passed, 1373 s
         note: survivor 92 (control): rtl/error_filter.sv:280: ... stuck at 1 in 'corr_valid <= 1'b0;' ...
         note: survivor 109 (control): rtl/event_scorer.sv:103: ...u_scorer.sum_valid stuck at 1
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_engines=3 bench_cycles=7069 bench_gbps=2.4 synth_cells=61217 die_area_um2=42263 core_area_um2=41366
            cell_area_um2=11383 power_mw=55.824 setup_slack_ns=0.058379 hold_slack_ns=0.006455 gbps_per_engine=0.8
   SIGNOFF PASS trellis_detector: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals held 0.800 Gb/s per engine (at least 0.79999), 2.400 Gb/s (at least 2.4) and a die of 42,263 um2 (at most
42,263). The layout figures equal those of run 05: +58.4 ps setup at SS, +6.5 ps hold at FF, 0.59% static drop,
0 DRC violations, 99.6% of lines and 99.2% of branches covered.

Mutants: 30 of 30 of the whole draw and 18 of 20 control mutants were caught (85%, 17 of 20, in run 05). The read-out
load term that moved the first four beats of an engine-2 window by one cycle is now caught by the port latency check
(245 cycles against 244). The two survivors change nothing at the ports within the specified use. Mutant 92 removes
the reset of a correlator valid bit, which differs for one cycle at the start of a core reset while its only reader is
held in reset. Mutant 109 holds a scorer's valid at 1, which scores stale data for 52 cycles before the first window
after a core reset, and every bin is emptied before a window's result is taken. Both could show only with a core reset
shorter than the specified minimum.

4. Own checks
=============

On the same layout, the scan shift simulation of the final netlist passed all eight chains (``8 passed, 0 failed``),
the four-state reset check passed, the Vt mix was 2.7% SLVT of 70,838 cells with no SLVT flop, and the clock report
gave 28.3 ps of skew at SS, 290.1 ps of mean insertion and a least SRAM clock advance of 44.4 ps at FF.

The bank-to-stream report now times the repaired layout at SS in the functional mode with its derates, on parasitics
extracted from the routed wires by the same extraction as the hand-off SPEF. Its head is below.

.. code-block:: text

   endpoints                                2208
   worst slack                             876.5
   median slack                            924.4
   failing endpoints                           0
   mean cell delay                         302.8
   mean wire delay                          25.6
   wire share, least                        1.3%
   wire share, median                       5.8%
   wire share, most                        20.1%

        slack     cell     wire   share  from                                         to
        876.5    318.1     64.7   16.9%  u_store.g_bank[1].u_bank.u_macro/rd_out[218] u_store.g_stream[6].record_q[218]
        878.7    316.2     63.2   16.7%  u_store.g_bank[1].u_bank.u_macro/rd_out[223] u_store.g_stream[6].record_q[223]
        878.8    304.5     76.6   20.1%  u_store.g_bank[1].u_bank.u_macro/rd_out[204] u_store.g_stream[6].record_q[204]

   layer      guide um     track um      use      (global route, channel of 42.2 x 97.9 um)
   M2            48711       114670    42.5%
   M3            76262       114670    66.5%
   M4            50941        86002    59.2%
   M5            28716        86002    33.4%
   M6            24811        64502    38.5%
   M7            17271        64502    26.8%

The cell delay includes the SRAM's clock-to-output from its typical-only view, so these slacks are estimates. The
worst paths start at bank 1, and most of them end in stream register 6. The report leaves out 121 unloaded adder carry outputs, which have no parasitics and drive nothing.

5. Not checked
==============

The port latency is specified and checked at three engines only. The rst_n pulse width is not checked. The ranked
events are stored in each window store and never read.
