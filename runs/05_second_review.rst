======================================================
Run 05: layout and sign-off of the second review's RTL
======================================================

The second design review (findings S1 to S5) and the review of its fixes (R1 to R3) changed the correlator's error
signal and ranking, the engine's warm-up and soft output, the core reset's entry and the register file after the RTL
freeze. This run rebuilt the layout from that RTL in the frozen outline and signed it off. The flow ran with
``THREADS=8`` and the sign-off command at ``-j 8``, each in a clean checkout beside the locked limits.

1. Flow
=======

The first build stopped in the scan stitch stage, whose check found unconstrained endpoints: the test enables of the
clock gates. The flow's constraints had just been given a false path from ``test_mode``, which synthesis had shown
243 ps short on its way through the reset bypass into every synchronous reset of the register file, a path that no
sign-off mode times since both fix ``test_mode``. The false path now covers setup only (commit 74d6768), so the clock
gates' test enables stay timed for hold, and a second one covers ``rst_n`` to the two stream ports, which only the
shift mode's bypass uses. The flow then ran through routing and the ECO stage in about ten minutes, and its own final
report showed +48 ps of setup slack and +7.7 ps of hold slack.

The table compares the frozen netlist with the new one.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04 (324ba63)
     - run 05 (cabb485)
   * - synthesized cells, flops
     - 55,530, 13,879
     - 61,217, 15,121
   * - scan flops, chain lengths
     - 13,865, 1,733 or 1,734
     - 15,109, 1,888 or 1,889
   * - utilization with scan twins in the frozen core
     - 46.3%
     - 48.1%
   * - routed utilization
     - 47.9%
     - 50.4%

The growth comes from the correlator (about 1,140 cells and 170 flops an engine, half of it the signed ranking of R1)
and from the engine's warm-up survivors, tail registers and erasure flags (about 210 flops an engine).

2. Sign-off
===========

The whole run on commit cabb485 passed every check but ``record``, whose figures in runs/signoff.csv were those of run
04. That is expected after a change of the design.

.. code-block:: text

   FAIL  record       12 of 19 items passed
         fail setup_slack_ns: 0.058379, recorded as 0.098962 (within 0.025)
         fail synth_cells: 61217, recorded as 55530 (within 1.11e+03)
   SIGNOFF FAIL trellis_detector (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The run was repeated from a clean checkout of commit 122dde3, which adds only test vectors, with ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` (the flow in about ten minutes, the sign-off command in 34). It rebuilt the same
layout, gave the same figures, and wrote them to runs/signoff.csv.

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_gbps=2.438 synth_cells=61217 cell_area_um2=11383 power_mw=50.236 setup_slack_ns=0.058379
            hold_slack_ns=0.006455 gbps_per_engine=0.81267
   SIGNOFF PASS trellis_detector: 29 passed; not applicable: frozen, antenna, levels, faults, record

The main figures are given below against run 04.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04 (324ba63)
     - run 05 (122dde3)
   * - setup slack at SS, TT, FF
     - +99.0, +321.1, +406.5 ps
     - +58.4, +274.1, +364.4 ps
   * - hold slack at FF, SS
     - +7.2, +20.4 ps
     - +6.5, +21.2 ps
   * - scan shift setup at SS
     - +4.67 ns
     - +4.58 ns
   * - stream port reset path (core reset register to ``dec_valid``) at SS
     - (``rst_n`` through a gate)
     - +255.7 ps
   * - clock skew, port skew; mean insertion at SS
     - 24, 12 ps; 275 ps
     - 31, 19 ps; 290 ps
   * - static IR drop
     - 0.59% (4.1 mV)
     - 0.59% (4.1 mV)
   * - power on the workload at TT, of which SRAMs, leakage
     - 48.5, 32.0, 0.81 mW
     - 50.2, 32.0, 0.81 mW
   * - standard cell area, routed utilization
     - 10,336 um2, 47.9%
     - 11,383 um2, 50.4%
   * - router and deck violations
     - 0, 0
     - 0, 0 (43,841 markers in rules that stock blocks break, not judged)
   * - coverage
     - 99.6% lines, 99.2% branches
     - 99.6% lines, 99.2% branches
   * - mutants, all and control
     - 96.7%, 90%
     - 100% (30 of 30), 85% (17 of 20)

The worst setup path is now in the input unit's metric square (``u_input.g_position[1].u_metric``), not in the
correlator. The project's own checks on the same layout passed: the scan shift simulation of the final netlist
(``8 passed, 0 failed``), the four-state reset check, the Vt mix (2.7% SLVT of 70,838 cells, no SLVT flop) and the SRAM
clock advance (44.4 ps at FF at least, against 40 ps). The bank-to-stream report gave 2,208 ends with a worst slack of
+913.5 ps, again without parasitics, and global-route use over the channel was M2 43%, M3 67%, M4 59%, M5 33%, M6 39%,
M7 27%. The hand-off views (``make views``) were written from the same layout.

3. Open points
==============

Three control mutants of the default draw survive. Two are those of run 04 (a read-out load term that only moves a beat,
and a correlator valid before the first window). The third removes the reset of a correlator valid bit that its only
reader, itself reset, ignores while the core reset lasts, and a core reset always lasts more than two cycles. A fourth
survivor of the run on cabb485, a warm-up survivor bit of state 7, was answered with new sectors in ``test=syndromes`` (commit
122dde3), which the signed-off run catches. The outline was kept at the freeze's size, so the utilization is 2 points
higher than planned.
