======================================================
Run 28: the mended RTL laid out anew as release e4-1.1
======================================================

The derivative shares the detector's RTL, so the four faults mended for release 1.3 (the design review, T12 to T15)
reach it too, and its testbench gained the same checks and the stalls run's refill round. With them the derivative's
mutant check passes for the first time. The derivative was laid out anew with the project's flow in e4-1.0's frozen
outline, now with spare cells beside each unit's registers and with the buffers that already stand at a port held
through the later repair, as in run 27.

The sign-off was ``make e4-signoff`` with ``--record`` at eight threads on commit deafac9, with every stage built
afresh. The layout stages took 135 s from the synthesized netlist to the repaired layout, the sign-off command 2,254 s,
and the whole run with the project's own checks 41 minutes. The recorded figures were committed to runs/signoff.csv
(commit 72649ed).

1. Layouts
==========

An earlier whole run of the derivative on commit 4686dbf, whose layout had no spare cells, was stopped when the spare
cells were added. A partial sign-off of that layout had passed electrical 13 of 13 and slack 42 of 42.

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - setup, hold (sign-off)
     - result
   * - mended RTL, port buffers held, no spare cells
     - 4686dbf
     - +37.1 ps, +8.9 ps
     - partial sign-off passed; the whole run was stopped
   * - spare cells added
     - deafac9
     - +43.0 ps, +9.4 ps
     - ``SIGNOFF PASS``, 29 checks, figures recorded

Placement gave the derivative 288 spare cells in 16 groups, two per unit, and the clock-tree stage gave 116 ports a
buffer and held the 117 buffers and inverters already standing at a port. The router's timer ended the repaired layout
at +28.9 ps of setup slack and +9.0 ps of hold slack.

The worst setup path at SS is the input unit's branch metric, as in every layout of the block, now in position 1 from
``distance[10][3]`` to ``record[43]`` (+43.0 ps). It has 21 gates, with 1.14 ns of cell delay against 2.7 ps of wire
by the router's extraction. e4-1.0 had +102.6 ps on the same kind of path in position 3. The flow repairs setup only
below small margins, so this logic-bound path keeps the sizes that placement's repair chose. The worst hold path at FF
runs from ``pwdata[6]`` into the bridge's ``write_data[6]`` (+9.4 ps).

2. Sign-off of commit deafac9
=============================

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 367 s
   PASS  equiv        6 of 6 items passed, 466 s
   PASS  crossings    7 of 7 items passed, 893 s
   PASS  electrical   13 of 13 items passed, 1271 s
   PASS  slack        42 of 42 items passed, 1276 s
   PASS  coverage     3 of 3 items passed, 1298 s
   PASS  bench        16 of 16 items passed, 1476 s
   PASS  rtl          7 of 7 items passed, 1727 s
   PASS  ir           2 of 2 items passed, 1787 s
   PASS  clocks       16 of 16 items passed, 1828 s
   PASS  gatesim      24 of 24 items passed, 1911 s
   PASS  drc          3 of 3 items passed, 2165 s
   PASS  mutants      2 of 2 items passed, 2254 s
           note: survivor 0 (all): rtl/metric_store.sv:350: 'run_q && phase == 2'(CYCLE)' stuck at 1, ...
           note: survivor 11 (all): rtl/event_scorer.sv:249: bit 1 of '32'(margin_shift) + 4' stuck at 1, ...
           note: survivor 24 (all): rtl/input_unit.sv:415: ... rst_n stuck at 1 as the condition of 'if (!rst_n) begin', ...
           note: survivor 27 (all): rtl/event_ranker.sv:219: ... out_syndrome[2] stuck at 1 in 'out_syndrome == ...'
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_engines=4 bench_cycles=5340 bench_gbps=3.2 synth_cells=84873 die_area_um2=59889
            core_area_um2=58817 cell_area_um2=15805 wire_length_um=8.8029e+05 power_mw=71.222 period_ns=1.25
            setup_slack_ns=0.043007 hold_slack_ns=0.009433 timed_endpoints=86972 exceptions=20
            excepted_endpoints=836 max_delays_ns=16.25 gbps_per_engine=0.8
   SIGNOFF PASS trellis_detector_e4: 29 passed; not applicable: frozen, antenna, levels, faults, record

The table compares the main figures with e4-1.0's (run 21).

.. list-table::
   :header-rows: 1

   * - figure
     - run 28
     - e4-1.0 (run 21)
   * - setup slack at SS, TT, FF
     - +43.0, +283.6, +371.9 ps
     - +102.6, +297.3, +385.2 ps
   * - hold slack at FF, SS
     - +9.4, +27.7 ps
     - +11.0, +23.9 ps
   * - clock latency, skew, port skew, slew at TT (sign-off)
     - 271.1, 26.4, 13.7, 22.2 ps
     - 280.7, 27.1, 14.8, 24.9 ps
   * - static IR drop, VDD and VSS (estimate)
     - 0.74% (5.15 mV) and 0.64% (4.47 mV)
     - 0.66% and 0.68% (4.76 mV)
   * - power at TT, workload (estimate)
     - 71.2 mW, 43.0 mW of it in the eight SRAMs
     - 71.6 mW, 43.0 mW
   * - cells synthesized, placed
     - 84,873, 99,339
     - 85,515, 101,036
   * - cell area, utilization (sign-off)
     - 15,805 um2, 48.3%
     - 15,907 um2, 48.5%
   * - wire length
     - 880,292 um
     - 871,028 um
   * - exceptions, endpoints under them
     - 20, 836
     - 16, 832
   * - coverage, lines and branches
     - 99.69%, 98.90% (1,280 of 1,284, 539 of 545)
     - 99.69%, 98.89%
   * - mutants, default and control draw
     - 26 of 30, 20 of 20
     - 23 of 30, 19 of 20

The four new exceptions bound ``presetn`` to the bridge reset synchronizer and to ``pready``, as in the detector. The
netlist simulation gained two items with the bench's twelfth run. The RTL check rests 2 of its 64,117 compare points
(``delta15_low_q[8]`` of engines 0 and 3) on 20,000 random cycles. The DRC deck's stock markers, which sign-off does not
judge, number 69,510 in 13 rules.

3. Mutants
==========

The default draw catches 26 of 30 (86.7% against 85%) and the control draw 20 of 20. The survivors 0, 11, 24 and 27
are four of the five that run 24 traced (the pick of stream register 6, engine 1's scorer limit, the input unit's
``present`` flag without its core reset, and engine 2's ranker compare). None can be caught at the ports within the
specification (the specification, section 10.4). Bit 6 of a copy's in-flight count, the fifth, is no longer in the
draw.

A partial mutant check on the mended RTL, before the stalls run's refill round, caught 26 of 30 and 19 of 20. Control
survivor 91, engine 1's read grant without its pending event term, survived because the random stalls met that cycle
only on flush windows. The refill round of commit 1ecf7fc catches it, and this run confirms the full control draw.

4. Own checks
=============

The project's own checks ran after the sign-off command on the same layout, and all passed.

.. code-block:: text

   scan shift: 8 passed, 0 failed (chains of 2,577 and 2,578 flops, 8,119 shift cycles at 100 MHz)
   FOUR-STATE PASS at 4 engines
   PASS: SLVT is 3.9% of 99339 cells, budget 35%, 0 SLVT flops or latches
   PASS least SRAM clock advance at FF 46.5 ps, budget 40 ps
   PASS every loop of 4 engines closes in one cycle, least slack 225.8 ps
   bank-to-stream: 2,944 ends, worst slack 783.3 ps, wire share 1.5% to 30.3%; channel use at most 78.2% (M3)
   utilization: 45.91% at the floorplan, 48.33% after routing and repair, taps counted

The register arrivals of ``clk`` spread over 26.6 ps at SS (259.6 to 286.2 ps) and 21.7 ps at TT and FF in the clock
report, and the worst clock slew at TT is 22.5 ps at a register and 43.9 ps at the input unit's row gate. The worst
bank-to-stream path runs from bank 1 to ``g_stream[9]``, with 122.9 ps of wire against 342.1 ps of cell delay. Global
route left 239 gcell edges above the adjusted capacity, by 244 tracks in all, each within its free tracks, so no edge
overflowed, and detailed routing ended with no violation.

The hand-off views were built on the same layout by ``make e4-handoff``. The abstract check passed (103 signal pins on
M4, 134 on M5, 26 ``VDD`` and 27 ``VSS`` straps on M7, nothing on V7 to M9), both Liberty models are complete, and the
pins stand where e4-1.0 put them. The README's picture is drawn by ``make e4-route-picture`` from this layout.

5. Not checked
==============

The run was not judged under the release bars, which a release run does. The floorplan check is no step of
``make e4-signoff``. A continuous-integration rehearsal on commit 72649ed, whose RTL, constraints and flow are this
run's, ran it on the same placed layout, where it passed, with all 16 steps of ``make ci`` passing in 959 s from a clean
clone with an empty home folder. The SRAM views are typical only, so slacks through the SRAMs, power
and the static drop are estimates. The DRC deck ran on 122 of the die's 609 windows. No run holds the race of
``presetn`` between two bridge registers, which zero-delay simulation cannot show.
