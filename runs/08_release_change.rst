=========================================================
Run 08: release 1.1, a functional change on release 1.0
=========================================================

Release 1.1 adds ``ERASURE_CORRECTED`` and the error-event capture to the register file, the output unit and the
engines' read-out, and moves the count of erasure-only corrections out of ``CORRECTED``. It was made on release 1.0's
routed and repaired layout, so that a chip that integrated release 1.0 takes release 1.1 without changing its floorplan:
pins, pin order, outline, macros and the place of every released cell stay. This run is the whole sign-off of that
change from a clean checkout of commit 96218d8, with ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. The flow and the
sign-off took about 35 minutes.

1. Flow
=======

The flow rebuilds release 1.0 from commit ffd721c with that commit's own files and eight threads. The routed DEF came
out as in every rebuild of this work (SHA-256 3317c3ce...), with the 70,838 cells of run 07. It then synthesizes the
new RTL (63,118 cells, 15,782 registers), gives the netlist release 1.0's scan flops and chains, and runs the change
stage (``flow/release_eco.tcl``) on the released database:

1. The router's netlist update takes the new netlist. It pairs registers, macros and ports by name, proved 6,509 nets
   unchanged, and kept every cell and wire that still serves: 733 gates of the new netlist and 664 registers and clock
   gates came, 83 cells went (82 removed and one name that another gate takes), and 2,026 inputs of registers, macros
   and ports got another signal (tools/README.rst holds the log lines).
2. The new registers hang on the released clock tree. A register goes on a released leaf of its own gate or port
   where that leaf has room. The rest go in groups of at most 22 behind a new gate, or a copy of their released gate,
   with a root buffer beside them. Each gate takes its clock from the net of the released tree whose arrival brings
   its registers to the released mean, first on placement estimates, then on global routes, and last on the routed
   and extracted wires. Leaf buffers are sized to the mean, and a leaf that no size brings within 10 ps gets a gate of
   its own.
3. The 661 new flops join the chains in eight runs of 82 or 83 flops, each after the released ``clk`` flop nearest to
   its first member, so that the chains stay within one flop of each other.
4. 252 spare cells in 14 groups, two beside each unit, are placed with their tie cells (integration notes,
   section 12).
5. New cells are legalized with every released cell held. Timing is repaired on the global routes with the released
   cells held and without smaller cells, and the changed nets are routed.

The stage's own log lines gave these figures:

.. code-block:: text

   cells added by the new netlist: 1741, removed: 82
   new registers: 661, new clock buffers and gates: 32
   scan chain room: 0 83 1 83 2 82 3 82 4 82 5 83 6 83 7 83
   new flops stitched into the chains: 661 of 661
   spare cells: 252
   mean clock arrival of 15030 released registers at FF: 188.5 ps
   cells added, resized or moved: 3056, nets whose wires are routed again: 7
   routed mean clock arrival of the released registers at FF: 178.7 ps
   nets routed again after the correction: 2

2. Sign-off
===========

The run passed every check, ``frozen`` included. The configuration judges the changed layout against release 1.0's
rebuilt DEF with pins, pin order, outline and placement kept. Under ``except`` stand the 82 released gates that the
new logic no longer needs and one released name that the new netlist gives to another gate, which is placed again.
The equivalence check compared the changed netlist with the synthesized 1.1 RTL, and the RTL check with the RTL.

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 250 s
   PASS  slack        42 of 42 items passed, 320 s
   PASS  equiv        6 of 6 items passed, 352 s
   PASS  bench        15 of 15 items passed, 741 s
   PASS  rtl          7 of 7 items passed, 791 s
   PASS  clocks       16 of 16 items passed, 884 s
   PASS  drc          3 of 3 items passed, 1217 s
   PASS  mutants      2 of 2 items passed, 1289 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_engines=3 bench_cycles=7069 bench_gbps=2.4 synth_cells=63118 die_area_um2=42263
       core_area_um2=41366 cell_area_um2=11845 wire_length_um=6.2786e+05 power_mw=53.974 period_ns=1.25
       setup_slack_ns=0.058368 hold_slack_ns=0.007902 timed_endpoints=66521 exceptions=16 excepted_endpoints=836
       max_delays_ns=16.25 gbps_per_engine=0.8
   SIGNOFF PASS trellis_detector: 30 passed; not applicable: antenna, levels, faults, record

The frozen figures of the report are given below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 3,055
   * - cells removed
     - 82
   * - cells resized
     - 1
   * - cells moved
     - 1
   * - nets routed again
     - 4,507

The cells added are the new netlist's 1,741 cells (661 flops), the clock gates, root, leaf and tie cells of the new
branches, 252 spares with their tie cells, and the buffers of the repair. The one cell resized and moved is the
released name that the new netlist gives to another gate.

The table compares the figures with release 1.0's (run 06 and run 07).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack at SS
     - +58.4 ps
     - +58.4 ps
   * - hold slack at FF
     - +6.5 ps
     - +7.9 ps
   * - clock skew, port skew
     - 31 ps, 19 ps
     - 41 ps, 23 ps
   * - power at TT
     - 55.8 mW
     - 54.0 mW
   * - IR drop
     - 0.59%
     - 0.59%
   * - synthesized cells
     - 61,217
     - 63,118
   * - routed cells
     - 70,838
     - 73,811
   * - coverage, lines and branches
     - 99.6%, 99.2%
     - 99.6%, 99.3%
   * - mutants, all and control
     - 100%, 90%
     - 100%, 95%
   * - DRC, stock markers
     - 0, 43,841
     - 0, 47,826

3. Worst paths
==============

The project's worst-path report (``make path-report``) timed the changed layout in the functional mode on extracted
parasitics with the flow's constraints, derates included.

.. code-block:: text

   Delays in ps; cell delay includes the launch register's clock to output, wire delay the
   interconnect to each input pin; depth counts the gates after the launch register.
   
   Worst 10 setup paths at SS, functional mode
     slack depth    cell   wire  unit                         start -> end
      48.0    26  1139.8    2.2  u_input                      u_input.g_position[1].u_metric.distance[5][0]$_DFF_P_ -> 
      48.6    20  1128.0    1.8  u_input                      u_input.g_position[1].u_metric.distance[2][1]$_DFF_P_ -> 
      48.7    26  1139.3    2.1  u_input                      u_input.g_position[1].u_metric.distance[5][0]$_DFF_P_ -> 
      48.9    20  1128.4    1.7  u_input                      u_input.g_position[1].u_metric.distance[2][1]$_DFF_P_ -> 
      48.9    26  1139.1    2.2  u_input                      u_input.g_position[1].u_metric.distance[5][0]$_DFF_P_ -> 
      49.1    26  1138.5    2.2  u_input                      u_input.g_position[1].u_metric.distance[5][0]$_DFF_P_ -> 
      50.0    20  1126.8    1.7  u_input                      u_input.g_position[1].u_metric.distance[2][1]$_DFF_P_ -> 
      50.5    20  1126.6    1.7  u_input                      u_input.g_position[1].u_metric.distance[2][1]$_DFF_P_ -> 
      57.6    20  1131.5    1.8  u_input                      u_input.g_position[1].u_metric.distance[9][3]$_DFF_P_ -> 
      59.1    20  1129.7    1.8  u_input                      u_input.g_position[1].u_metric.distance[9][3]$_DFF_P_ -> 
   
   Worst 5 hold paths at FF, functional mode
     slack depth    cell   wire  unit                         start -> end
       8.2     2    34.6    6.3  u_input                      smp_data[2] -> u_input.g_ring_slot[0].lanes_q[2]$_SDFF_PP
       8.3     2    35.0    6.1  u_input                      smp_data[15] -> u_input.g_ring_slot[0].lanes_q[15]$_SDFF_
       8.4     2    35.0    6.1  u_input                      smp_data[15] -> u_input.g_ring_slot[1].lanes_q[15]$_SDFF_
       8.4     3    40.5    2.6  u_input                      smp_data[31] -> u_input.g_ring_slot[0].lanes_q[31]$_SDFF_
       8.6     2    26.4    3.1  u_bridge                     pwdata[14] -> u_bridge.write_data[14]$_DFF_P_

The ten worst setup paths all lie in the input unit's branch metric, as in release 1.0. The change's own paths are
further down.

4. Own checks
=============

The project's own checks passed on the same layout. The run stopped at the four-state reset check, whose testbench
still expected ``ID`` revision 1; with that expectation renewed (commit 307baf7) the check and the remaining ones
were run on the same build:

.. code-block:: text

   scan shift     8 passed, 0 failed; chains of 1,971 and 1,972 flops, 6,301 shift cycles at 100 MHz
   four-state     FOUR-STATE PASS
   Vt mix         PASS: SLVT is 3.3% of 73811 cells, budget 35%, 0 SLVT flops or latches
   clock report   clk at SS 279.0 to 317.2 ps (skew 38.2 ps), at FF 170.4 to 196.6 ps (skew 26.2 ps);
                  PASS least SRAM clock advance at FF 45.8 ps, budget 40 ps
   bank-to-stream 2,208 ends, worst slack 868.4 ps, wire share 1.3% to 19.8% (median 8.8%)

Release 1.0's clock report on its rebuilt layout gives 279.1 to 307.4 ps at SS (skew 28.3 ps) and 168.7 to 191.5 ps at
FF (skew 22.8 ps). The new registers lie within release 1.0's range at both corners; the latest registers of release
1.1 are released registers of the input unit, 10 ps later than in release 1.0 under a branch that a new gate loads.

5. Abstract and Liberty
=======================

``make views`` wrote release 1.1's abstract and compared it with release 1.0's, rebuilt in its own tree:

.. code-block:: text

   macro trellis_detector, size 243.058 BY 173.88
   pins: 239 released, 239 new
   pin rectangles: 282 released, 282 new
   obstruction rectangles: 13 released, 13 new
   PASS the abstracts are equal in size, pins and obstructions

The Liberty models moved as the integration notes give (section 13).

6. Earlier attempt and what was not done
========================================

A whole run of commit d586af0 failed only on ``rebuilt``, whose built file was still looked for in the flow of the
present RTL. The file is now taken from the release 1.0 rebuild, which writes the supply sources of the kept grid. That
run also read a clock skew of 74.7 ps, with the capture registers up to 45 ps early at SS. The routed correction of
the new branches followed from it.

The clock skew stays above release 1.0's, because the new branches load the released nets that they hang on: the
latest released registers came 8 to 10 ps later at SS. A buffer at each tap, which would have kept that load off the
released nets, was tried on the change stage alone and gave a skew of 82.7 ps at SS, so it was left out. After run 09,
keeping the new gates off every net that clocks a released gate (the loaded branch is one of these) was tried the same
way: with fewer taps to choose from, the gates landed further from the mean and the skew read 105.0 ps at SS, so that
was left out too. The skew is the one requirement of the release that stays open. The capture's
rules for events in the same cycle and the wrap of its window index and sector count are not reached by any run.
