===================================================
Run 14: release 1.2, the whole sign-off in metal
===================================================

This run is the whole sign-off of release 1.2 from a clean checkout of commit 6a97e81, with ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``. The commit holds the metal change of run 13, the release 1.2 RTL and the testbench with the
``capture_mode`` case. The flow and the sign-off took 37 minutes.

1. Flow
=======

Release 1.0 was rebuilt from commit ffd721c and release 1.1 from commit fff06aa, each with its own files at eight
threads. Release 1.1's routed DEF came out as in runs 11 and 12 (MD5 7466877306ecca705539bd6eaa24ba68), so the
rebuild from main gives the released layout byte for byte. The metal change then gave the DEF of run 13's held way
(MD5 87a54c47d37b6054ed87816a7a928441):

.. code-block:: text

   restore: 40 changed nets kept as routed, 1 other nets put back to their released wires: u_output.u_gate_index._01_
   metal change: 16 s

2. Sign-off
===========

The sign-off passed every check and renewed the recorded figures in runs/signoff.csv.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 182 s
   PASS  slack        42 of 42 items passed, 465 s
   PASS  equiv        6 of 6 items passed, 1059 s
   PASS  clocks       16 of 16 items passed, 1392 s
   PASS  bench        15 of 15 items passed, 1429 s
   PASS  coverage     3 of 3 items passed, 1435 s
   PASS  drc          3 of 3 items passed, 1830 s
   PASS  ir           2 of 2 items passed, 1865 s
   PASS  mutants      2 of 2 items passed, 1962 s
   figures: bench_engines=3 bench_cycles=7069 bench_gbps=2.4 synth_cells=62617 die_area_um2=42263
            core_area_um2=41366 cell_area_um2=11859 wire_length_um=6.2825e+05 power_mw=53.954 period_ns=1.25
            setup_slack_ns=0.078593 hold_slack_ns=0.007686 timed_endpoints=66525 exceptions=16
            excepted_endpoints=840 max_delays_ns=16.25 gbps_per_engine=0.8
   SIGNOFF PASS trellis_detector: 30 passed; not applicable: antenna, levels, faults, record

The frozen check held the base layers, pins, pin order and outline of release 1.1 and the wires of V6, M7, V7, M8, V8
and M9, and counted no cell added, removed, resized or moved, with 40 nets routed again. The equivalence check proved
the changed layout's netlist equal to the resynthesized release 1.2 RTL. The table compares the figures with release
1.1's run 11.

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (release 1.1)
     - run 14
   * - setup slack at SS, TT, FF
     - +78.6, +270, +363 ps
     - +78.6, +270, +362 ps
   * - hold slack at FF, SS
     - +8.1, +24.0 ps
     - +7.7, +23.4 ps
   * - clock skew, port skew
     - 29.5 ps, 16.7 ps
     - 29.5 ps, 16.7 ps
   * - clock slew at TT, worst
     - 58.1 ps
     - 58.1 ps, at the same capture register
   * - power at TT, IR drop
     - 54.0 mW, 0.59%
     - 54.0 mW, 0.59% (4.2 mV)
   * - routed cells
     - 73,991
     - 73,991
   * - cells added, removed, resized, moved; nets routed again
     - 3,235, 82, 1, 1; 4,961
     - 0, 0, 0, 0; 40
   * - synthesized cells of the RTL
     - 63,118
     - 62,617
   * - coverage, lines and branches
     - 99.6%, 99.3%
     - 99.6%, 99.3%
   * - mutants, all and control
     - 100%, 95%
     - 100%, 90%
   * - DRC, stock markers
     - 0, 47,781
     - 0, 47,793

The synthesized count is that of the release 1.2 RTL, which the equivalence check reads. The layout keeps release
1.1's cells. The control mutants are 18 of 20: survivor 92, in the error filter, is release 1.1's, and survivor 109,
engine 1's event scorer with ``sum_valid`` stuck at 1, came into the default draw with the new register, which moved
the draw. The worst hold path at FF is now ``smp_data[31]`` into the input unit's ring slot 0 (+7.7 ps), against
release 1.1's worst on engine 1's error filter (+8.1 ps). That input path lies in the south of the die, far from every
changed net, and the project's own worst-path report below gives both paths release 1.1's figures, so the 0.4 ps that
sign-off reads there was not explained in this run.

3. Project's checks
===================

The scan shift simulation passed on all eight chains with the renewed chain file (chain 1 is 1,973 flops long). The
four-state reset check failed, because its testbench still expected ``ID`` 0x5444_0002:

.. code-block:: text

   127.550 ns: ERROR ID reads 54440003 (pslverr 0) after the resets, expected 54440002
   FOUR-STATE FAIL: 1 errors

Commit 4319578 mends the testbench: it expects revision 3 and reads ``CAPTURE`` after the resets, so that ``MODE`` is
seen to leave reset at 0 from an unknown state. It passes, and a copy expecting ``MODE`` set fails. ``make signoff``
stops at the failed check, so the remaining checks were run by hand on the same build: the Vt mix (3.5% SLVT, no SLVT
flop), the clock report (earliest to latest at SS 281.5 to 311.0 ps, least SRAM advance at FF 45.5 ps, as in release
1.1, with 15,692 registers against 15,691), the bank-to-stream report (2,208 ends, worst +873.2 ps, as in release
1.1) and the mask report (M1 to M6 and V1 to V5 changed, as in run 13). Run 15 repeats all of them on the release
commit.

4. Worst paths
==============

The project's worst-path report timed the changed layout in the functional mode on extracted parasitics with the
flow's constraints, derates included. It lists the same paths with the same slacks as run 11. The change's own paths
through the ten spares (run 13) keep +217 ps of setup slack at SS and +60.6 ps of hold slack at FF at least, so none
is among them.

.. code-block:: text

   Worst 10 setup paths at SS, functional mode
     slack depth    cell   wire  unit      start -> end
      69.3    24  1119.5    2.2  u_input   g_position[2].u_metric.distance[0][1] -> g_position[2].u_metric.record[1]
      69.8    24  1119.1    2.2  u_input   g_position[2].u_metric.distance[0][1] -> g_position[2].u_metric.record[0]
      69.9    24  1119.0    2.2  u_input   g_position[2].u_metric.distance[0][1] -> g_position[2].u_metric.record[2]
      70.3    24  1118.6    2.2  u_input   g_position[2].u_metric.distance[0][1] -> g_position[2].u_metric.record[3]
      84.1    24  1104.3    2.0  u_input   g_position[1].u_metric.distance[13][3] -> g_position[1].u_metric.record[55]
      84.3    20  1103.8    1.9  u_input   g_position[2].u_metric.distance[8][1] -> g_position[2].u_metric.record[34]
      84.7    20  1103.5    1.9  u_input   g_position[2].u_metric.distance[8][1] -> g_position[2].u_metric.record[33]
      84.9    20  1103.3    1.9  u_input   g_position[2].u_metric.distance[8][1] -> g_position[2].u_metric.record[32]
      85.3    24  1102.9    2.0  u_input   g_position[1].u_metric.distance[13][3] -> g_position[1].u_metric.record[53]
      85.5    24  1102.7    2.0  u_input   g_position[1].u_metric.distance[13][3] -> g_position[1].u_metric.record[54]

   Worst 5 hold paths at FF, functional mode
     slack depth    cell   wire  unit                  start -> end
       7.9     0    42.9    0.1  g_engine[1].u_engine  u_error_filter.digit_one_q[5] -> tail_samples_start_q[7]
       8.2     2    34.6    6.3  u_input               smp_data[2] -> g_ring_slot[0].lanes_q[2]
       8.3     2    35.0    6.1  u_input               smp_data[15] -> g_ring_slot[0].lanes_q[15]
       8.4     2    35.0    6.1  u_input               smp_data[15] -> g_ring_slot[1].lanes_q[15]
       8.5     3    40.5    2.6  u_input               smp_data[31] -> g_ring_slot[0].lanes_q[31]

The report's setup slack (+69.3 ps) lies 9.3 ps below sign-off's (+78.6 ps), as in run 11. It times the layout with
the flow's own constraints, derates and extraction.
