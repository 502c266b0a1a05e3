==================================================
Run 19: first layout of the four-engine derivative
==================================================

The derivative ``trellis_detector_e4`` was laid out for the first time with the release's stages, shared through the
``DESIGN`` parameter, in ``build/e4``. The commands were ``make e4-eco THREADS=8`` on commit ba9d195 (the report
scripts of commit 4c95d13 read the result), then ``signoff run signoff/trellis_detector_e4.toml --only
slack,clocks,electrical,sdc,constrained,exceptions,crossings -j 8``, ``make e4-early`` and ``make e4-equiv``. The
floorplan is the sketch of the specification's section 15.3, with the core frozen at 287.388 x 204.660 um.

1. Result
=========

Synthesis gave the trial's netlist (85,515 cells, 20,635 flops) and the floorplan stage the trial's outline, with the
die widened from 289.548 to 289.570 um to keep the east window stores on the M4 grid. Every stage ran in one pass, in
3 minutes 41 seconds to the repaired layout.

.. code-block:: text

   die                               289.570 x 206.820 um, aspect 1.400
   utilization with scan twins           45.97 %
   chain 0   2578 flops and a lockup latch ... chain 7   2577 flops
   6_place_detail: worst slack max 53.3
   [INFO GRT-9010] 209 gcell edges exceed the adjusted capacity by 214 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   eco: worst slack max 61.2, worst slack min 7.4
   standard cells 99374, area 15725.5 um2

The partial sign-off passed every check that it ran, and the early sign-off and the equivalence check passed on the
placed layout.

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   figures: setup_slack_ns=0.069807 hold_slack_ns=0.006679 clock_latency_ns=0.311420 clock_skew_ns=0.044968
            port_skew_ns=0.030596 clock_slew_ps=27.549 timed_endpoints=86969 exceptions=16 excepted_endpoints=832
   Verdict: EQUIVALENT (exit 0)

The derivative's own reports on the same layout:

.. list-table::
   :header-rows: 1

   * - report
     - result
   * - bank-to-stream paths, four banks and twelve stream registers
     - 2,944 ends, worst slack +822.0 ps (bank 1, ``g_stream[7]``), wire 10.4% of all path delay
   * - channel use at global route, 54.7 x 97.9 um
     - M2 45.7%, M3 70.3%, M4 62.3%, M5 36.3%, M6 40.6%, M7 29.1%
   * - window-store reads and read-out by engine
     - +265.3 ps or more; no path crosses the channel from flank to flank
   * - add-compare-select loops, 12 recursions
     - every loop closes in one cycle, least slack +205.1 ps
   * - scan shift, placed netlist
     - 8 passed, 0 failed
   * - floorplan check
     - every rule passes, and both broken copies are rejected
   * - engine 3's scorer (``margin_shift`` to ``rank11_q``)
     - +230.1 ps after placement and +210.1 ps after the clock tree, against +259.0 to +374.5 ps and +254.1 to
       +321.3 ps in engines 0 to 2

2. Clock tree
=============

The layout met timing, but its clock tree did not meet the release's figures. The project's clock report was given a
TT corner for this comparison, and release 1.2's layout was rebuilt (DEF MD5 87a54c47..., as in run 14) and measured by
the same script.

.. list-table::
   :header-rows: 1

   * - figure at TT (clock report)
     - run 19
     - release 1.2
   * - register arrivals of ``clk``, earliest to latest
     - 222.0 to 258.8 ps (36.9 ps)
     - 210.0 to 234.8 ps (24.8 ps)
   * - mean register arrival (insertion delay)
     - 231.0 ps
     - 219.6 ps
   * - worst slew at a register clock pin
     - 28.0 ps
     - 58.3 ps
   * - worst slew at a clock gate's clock pin
     - 64.4 ps
     - 49.1 ps

The latest registers are the 76 of engine 3's read-out behind ``u_gate_beat``, whose clock pin sits 58 um from the
leaf buffer that drives it. That leaf net spans 93 um with eight loads, and the gate sees 72.8 ps of slew at SS. Its
registers come 20 ps after the bulk of the tree. Fourteen other gates hang on such long upper nets. The tree builder
estimated 21.8 ps of skew and added a reserve of 26 ps for routing. Changing its skew limit or its slew aim did not
change the tree (run 20).

3. Not checked
==============

DRC, LVS, power, IR drop, gate simulation, coverage, mutants and the goals were not run on this layout. The scan shift
ran on the placed netlist, not the repaired one.
