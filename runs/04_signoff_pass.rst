========================================
Run 04: whole sign-off of the frozen RTL
========================================

The flow ran from synthesis through the ECO stage (``make eco THREADS=6``, 4.5 minutes) on the tree of commit 324ba63,
the RTL freeze, and the sign-off command judged the result in a clean checkout of that commit with ``--record`` (44
minutes at ``-j 8``). The verdict was ``SIGNOFF PASS`` with 29 checks passed; frozen, antenna (the kit has no antenna
rules), levels (no hardened block) and faults (none listed) were not applicable. The figures are the rows of
runs/signoff.csv.

1. Result
=========

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_gbps=2.438 synth_cells=55530 die_area_um2=42263 core_area_um2=41366 cell_area_um2=10336
            power_mw=48.519 setup_slack_ns=0.098962 hold_slack_ns=0.007228 gbps_per_engine=0.81267
   SIGNOFF PASS trellis_detector: 29 passed; not applicable: frozen, antenna, levels, faults, record

The main figures are given below.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03 (68c8df8)
     - run 04 (324ba63)
   * - setup slack at SS, TT, FF
     - -3.1, +39.4, +62.0 ps
     - +99.0, +321.1, +406.5 ps
   * - hold slack at FF, SS
     - +8.5, +20.1 ps
     - +7.2, +20.4 ps
   * - scan shift setup at SS
     - +4.63 ns
     - +4.67 ns
   * - clock insertion at SS, skew, port skew
     - 283, 27, 17 ps
     - 275, 24, 12 ps
   * - static IR drop
     - 0.63%
     - 0.59% (4.1 mV)
   * - power on the workload, of which SRAMs, leakage
     - 48.8, 32.0, 0.81 mW
     - 48.5, 32.0, 0.81 mW
   * - die, core, utilization
     - 243.202 x 173.880, 241.002 x 171.720 um, 47.8%
     - 243.058 x 173.880, 240.894 x 171.720 um, 47.9%
   * - synthesized, placed cells
     - 55,721, 63,811
     - 55,530, 63,597
   * - router and deck violations
     - 0, 0
     - 0, 0 (43,463 markers in rules that stock blocks break, not judged)
   * - coverage, mutants
     - 99.6% lines, 99.0% branches; 96.7%, 90%
     - 99.6% lines, 99.2% branches; 96.7%, 90%
   * - crossings
     - fail (reset reached the bridge)
     - pass

The project's own checks on the same layout: the scan shift simulation of the final netlist passed all eight chains
(``8 passed, 0 failed``), the four-state reset check passed, and the Vt mix was 2.1% SLVT of 63,597 cells with no SLVT
flop. The bank-to-stream report on the routed layout gave 2,112 ends with a worst slack of +929.5 ps; it reads no
parasitics, so its wire delay is 0 there and the placement estimate of run 02 (11% wire) is the last split of wire
against cell delay. Global-route use over the channel was M2 46%, M3 71%, M4 62%, M5 34%, M6 38%, M7 26%.

2. Diagnosis and open points
============================

The reset synchronizer fix of commit 324ba63 closed both failures of run 03. Three mutants of the default draw survive,
and the bench check passes its bars with them: a window-store write bit that nothing reads, a read-out load term that
only moves a beat by one cycle, and a correlator valid that only matters before the first window after reset. With
``--seed 1`` the draw catches 25 of 30, under the 85% bar, on mutants of the same kinds; that draw is not part of the
sign-off. The seven ranked events are stored in the window store but never read back.
