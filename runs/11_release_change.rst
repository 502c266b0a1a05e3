======================================================
Run 11: release 1.1 with the clock skew of release 1.0
======================================================

This run is the whole sign-off of release 1.1 from a clean checkout of commit 673c7e3, with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, then ``make handoff THREADS=8`` and ``make route-picture THREADS=8``
on the same build. The sign-off took 27 minutes. The commit holds the change stage of run 10 with the repair margin
of commit dc675b9, the capture run's cycle trials, the wrap run and the word-age assertions of the metric store that
hold past 65,536 frames (the design review's status table). The synthesized netlist is the same as run 10's.

1. Flow
=======

Release 1.0 was rebuilt from commit ffd721c with its own files at eight threads, and its routed DEF came out as in
every rebuild (SHA-256 3317c3ce...). The change stage took 71 seconds. Its log lines:

.. code-block:: text

   released clock tree: 845 nets, latest register at SS 307.4 ps, at FF 191.5 ps
   cells added by the new netlist: 1741, removed: 82
   new registers: 661, new clock buffers and gates: 32
   scan chain room: 0 83 1 83 2 82 3 82 4 82 5 83 6 83 7 83
   new flops stitched into the chains: 661 of 661
   spare cells: 252
   cells added, resized or moved: 3236, nets whose wires are routed again: 5
   routed, released registers at SS 281.1 to 310.6 ps, at FF 170.2 to 192.9 ps
   nets routed again after the correction: 45
   released registers: latest at SS 310.9 ps (release 307.4), at FF 193.1 ps (release 191.5); most delayed by
   14.1 ps at SS, 7.2 ps at FF

On the routed wires five of the nine new gates went to ``ICGx2`` or ``ICGx3``, and 22 root and leaf buffers took
another size. The change added 3,235 cells against run 10's 2,901, most of the difference being the buffers of the
repair up to 60 ps of setup slack.

2. Sign-off
===========

The run passed every check, ``frozen`` included, and renewed the recorded figures in runs/signoff.csv.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 225 s
   PASS  slack        42 of 42 items passed, 279 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  clocks       16 of 16 items passed, 630 s
   PASS  bench        15 of 15 items passed, 701 s
   PASS  coverage     3 of 3 items passed, 835 s
   PASS  drc          3 of 3 items passed, 1306 s
   PASS  ir           2 of 2 items passed, 1327 s
   PASS  mutants      2 of 2 items passed, 1358 s
   figures: bench_engines=3 bench_cycles=7069 bench_gbps=2.4 synth_cells=63118 die_area_um2=42263
            core_area_um2=41366 cell_area_um2=11859 wire_length_um=6.2789e+05 power_mw=54.05 period_ns=1.25
            setup_slack_ns=0.078593 hold_slack_ns=0.008122 timed_endpoints=66521 exceptions=16
            excepted_endpoints=836 max_delays_ns=16.25 gbps_per_engine=0.8
   SIGNOFF PASS trellis_detector: 30 passed; not applicable: antenna, levels, faults, record

The table compares the figures with release 1.0 (run 07, and its clock check on the rebuilt layout) and run 08.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run 08
     - run 11
   * - setup slack at SS
     - +58.4 ps
     - +58.4 ps
     - +78.6 ps
   * - hold slack at FF
     - +6.5 ps
     - +7.9 ps
     - +8.1 ps
   * - clock skew, port skew
     - 31.1 ps, 19.2 ps
     - 41 ps, 23 ps
     - 29.5 ps, 16.7 ps
   * - clock slew at TT, worst
     - 28.1 ps
     - 57.8 ps
     - 58.1 ps
   * - power at TT
     - 55.8 mW
     - 54.0 mW
     - 54.0 mW
   * - IR drop
     - 0.59%
     - 0.59%
     - 0.59%
   * - routed cells
     - 70,838
     - 73,811
     - 73,991
   * - cells added, removed, resized, moved; nets routed again
     - \-
     - 3,055, 82, 1, 1; 4,507
     - 3,235, 82, 1, 1; 4,961
   * - coverage, lines and branches
     - 99.6%, 99.2%
     - 99.6%, 99.3%
     - 99.6%, 99.3%
   * - mutants, all and control
     - 100%, 90%
     - 100%, 95%
     - 100%, 95%
   * - DRC, stock markers
     - 0, 43,841
     - 0, 47,826
     - 0, 47,781

3. Worst paths
==============

The project's worst-path report timed the changed layout in the functional mode on extracted parasitics with the
flow's constraints, derates included.

.. code-block:: text

   Worst 10 setup paths at SS, functional mode
     slack depth    cell   wire  unit      start -> end
      69.3    24  1119.5    2.2  u_input   u_input.g_position[2].u_metric.distance[0][1] -> ...record[1]
      69.8    24  1119.1    2.2  u_input   u_input.g_position[2].u_metric.distance[0][1] -> ...record[0]
      69.9    24  1119.0    2.2  u_input   u_input.g_position[2].u_metric.distance[0][1] -> ...record[2]
      70.3    24  1118.6    2.2  u_input   u_input.g_position[2].u_metric.distance[0][1] -> ...record[3]
      84.1    24  1104.3    2.0  u_input   u_input.g_position[1].u_metric.distance[13][3] -> ...record[55]
      84.3    20  1103.8    1.9  u_input   u_input.g_position[2].u_metric.distance[8][1] -> ...record[34]
      84.7    20  1103.5    1.9  u_input   u_input.g_position[2].u_metric.distance[8][1] -> ...record[33]
      84.9    20  1103.3    1.9  u_input   u_input.g_position[2].u_metric.distance[8][1] -> ...record[32]
      85.3    24  1102.9    2.0  u_input   u_input.g_position[1].u_metric.distance[13][3] -> ...record[53]
      85.5    24  1102.7    2.0  u_input   u_input.g_position[1].u_metric.distance[13][3] -> ...record[54]

   Worst 5 hold paths at FF, functional mode
     slack depth    cell   wire  unit      start -> end
       7.9     0    42.9    0.1  g_engine[1]  ...u_error_filter.digit_one_q[5] -> ...tail_samples_start_q[7]
       8.2     2    34.6    6.3  u_input   smp_data[2] -> u_input.g_ring_slot[0].lanes_q[2]
       8.3     2    35.0    6.1  u_input   smp_data[15] -> u_input.g_ring_slot[0].lanes_q[15]
       8.4     2    35.0    6.1  u_input   smp_data[15] -> u_input.g_ring_slot[1].lanes_q[15]
       8.5     3    40.5    2.6  u_input   smp_data[31] -> u_input.g_ring_slot[0].lanes_q[31]

Sign-off's own worst setup path at SS is the first of these, at +78.6 ps. Release 1.0's critical path in position 1
(+58.4 ps) and the read data's paths of run 10 no longer lie among the ten worst. The change's paths from the bridge's
address to the read data keep +262.6 ps against their bound.

4. Own checks and hand-off
==========================

The project's own checks passed on the same layout:

.. code-block:: text

   scan shift     8 passed, 0 failed; chains of 1,971 and 1,972 flops, 6,301 shift cycles at 100 MHz
   four-state     FOUR-STATE PASS
   Vt mix         PASS: SLVT is 3.5% of 73991 cells, budget 35%, 0 SLVT flops or latches
   clock report   clk at SS 281.5 to 311.0 ps (skew 29.5 ps), at FF 170.4 to 193.2 ps (skew 22.7 ps);
                  PASS least SRAM clock advance at FF 45.5 ps, budget 40 ps
   bank-to-stream 2,208 ends, worst slack 873.2 ps, wire share 1.4% to 19.8% (median 6.7%)

``make handoff`` wrote the views and reports, and its checks passed:

.. code-block:: text

   PASS: V7, M8, V8, M9 hold no obstruction or pin, and the supply pins are M7 straps
   pins: 239 released, 239 new
   obstruction rectangles: 13 released, 13 new
   PASS the abstracts are equal in size, pins and obstructions
   PASS: 2 of 2 models complete

Release 1.0's Liberty models were written again from its rebuilt layout for the comparison of the integration notes
(section 13). The latest ``clk`` to ``dec_valid`` arc moved from 680.5 to 686.3 ps at SS and from 414.8 to 417.6 ps at
FF, and ``prdata[23]`` from 346.8 to 349.8 ps; every other worst arc moved by 2 ps or less. The layout picture of the
README comes from this run.

5. Open and unchecked
=====================

Nothing is listed as pending. The clock slew at the capture registers (58.1 ps at TT against the limit of 60 ps) and the
other known weaknesses stand in the README. The wrap run is not part of the sign-off: the continuous integration script,
run on a clean clone of the same commit, passed it with its other nine steps in 12.6 minutes. The SRAM views are typical
only, so slacks through the SRAMs, power and the static drop are estimates.
