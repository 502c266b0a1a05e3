===============================================
Run 03: first whole sign-off of a routed layout
===============================================

The flow ran from synthesis through clock tree, routing, fill and the ECO stage (``make eco THREADS=8``, 3.5 minutes),
and the sign-off command judged the result in a clean checkout of commit 68c8df8 with ``--record`` (47 minutes at
``-j 8``). Its figures are the rows of runs/signoff.csv at that commit.

1. Result
=========

The verdict was ``SIGNOFF FAIL`` with 27 checks passed and two failed. The checks are summarised below.

.. code-block:: text

   PASS  lock rebuilt placement design size structure grid parasitics electrical
         corners macros lvs equiv bench coverage exceptions constrained clocks sdc
         power ir rtl gatesim routing drc mutants goals
   FAIL  crossings    6 of 7 items passed
         fail reset/rst_n: presetn reaches u_bridge.u_gate_request.u_cell.ENA, which is no flip-flop, ...
   FAIL  slack        41 of 42 items passed
         fail output_setup/func/SS: -0.003098 ns (at least 0), rst_n to dec_valid; 1 of 109 endpoints miss

The main figures are given below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS, TT, FF (functional mode)
     - -3.1 ps (one port path), +39.4 ps, +62.0 ps
   * - hold slack at FF, SS
     - +8.5 ps, +20.1 ps
   * - scan shift setup and hold
     - +4.63 ns, +8.5 ps
   * - clock insertion at SS, skew
     - 283 ps, 27 ps
   * - static IR drop
     - 0.63% (4.4 mV), limit 3%
   * - power on the workload at TT
     - 48.8 mW, of which 32.0 mW in the SRAMs and 0.81 mW leakage
   * - die, core, utilization
     - 243.202 x 173.880 um, 241.002 x 171.720 um, 47.8%
   * - synthesized, placed cells
     - 55,721, 63,811
   * - router and deck violations
     - 0 and 0 (42,340 markers in rules that stock blocks break, not judged)
   * - coverage, mutants
     - 99.6% lines, 99.0% branches; 96.7% of all mutants, 90% of control mutants
   * - throughput
     - 2.438 Gb/s, 0.813 Gb/s per engine

2. Diagnosis
============

Synthesis had built the reset synchronizer's test-mode select, ``test_mode ? reset_in_n : stage_q[1]``, as one AO222
cell with a consensus term (``presetn`` AND the last stage). With ``test_mode`` at 0 that term still passes the raw
reset, so the crossing check saw ``presetn`` reach the bridge's clock gates and registers, and the timer saw a path from
``rst_n`` through the select to ``dec_valid`` that the ECO stage had left 3.1 ps short.

3. Fix
======

The synchronizer's output is now the last stage ORed with the port gated by ``test_mode`` (commit 324ba63), the same
function, which synthesis maps to one AO21 whose gated term the case analysis cuts. On a layout rebuilt from that commit
a partial sign-off (``--only crossings,slack,structure``) passed all three checks, with setup slack +99.0 ps and hold
slack +7.2 ps. The whole run on that layout is run 04.
