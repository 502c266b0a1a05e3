========================================
Run 02: first placement at three engines
========================================

The flow ran from synthesis through detailed placement at three engines with ``make place THREADS=4``, on the tree of
commit 9abe549 with the port reset synchronizer that commit ef5c148 then committed. Timing is at SS with 5% derates,
35 ps of setup uncertainty and ideal clocks, from the placement estimate of the wires.

1. Result
=========

The main figures are given below.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 241.906 x 172.800 um, 239.706 x 170.640 um
   * - utilization after placement
     - 46.5%
   * - standard cells, taps, SRAMs
     - 57,419, 4,416, 6
   * - scan chains
     - 8 of 1,703 or 1,704 flops, one lockup latch
   * - setup WNS, TNS
     - -53.9 ps, -280.4 ps
   * - bank-to-stream paths
     - 2,112 ends, worst slack +805.6 ps, wire 11.1% of the delay
   * - global-route use over the channel
     - M2 42%, M3 66%, M4 58%, M5 32%, M6 37%, M7 27%
   * - floorplan check, early sign-off
     - pass, partial with lock, placement, sdc, constrained and exceptions passing
   * - stage times
     - floorplan 2 s, scan swap 1 s, grid 1 s, global placement 18 s, stitch 3 s, detailed placement 22 s

The failing ends, grouped by register:

.. code-block:: text

   -53.92  3  g_engine[2].u_engine.u_correlator.u_error_filter.partial1_q
   -52.22  1  dec_valid
   -48.22  3  g_engine[1].u_engine.u_correlator.u_scorer.delta5_q
   -19.52  1  g_engine[1].u_engine.u_correlator.u_scorer.delta7_q
   -16.79  1  g_engine[0].u_engine.u_correlator.u_autocorrelation.lag0[10]

2. Diagnosis
============

Every failing register path lies in the correlator bank. The error filter's multiply-add runs 17 full-adder levels in
one cycle (1,227 ps of arrival), and the scorer's margin sums and the autocorrelation steps are as deep. Placement repair
cannot shorten a chain of adders, so the fix is in the RTL.

``dec_valid`` misses because the path from ``rst_n`` (west edge) to ``dec_valid`` (east end of the south edge) has
165 ps for about 240 um once the 500 ps input and 550 ps output budgets are taken. In the run it passed through the
reset synchronizer's test-mode select (52 ps in one AO222 cell) and a chain of inverters across the die. A later timing
run with the functional constraints, where ``test_mode`` is 0, found no path from ``rst_n`` to ``dec_valid`` at all:
the path exists only under the flow's constraints, which leave ``test_mode`` free.

3. Fix
======

The correlator's filter, scorer and autocorrelation are re-timed over more pipeline stages, bit-exact. A copy of the
reset synchronizer gates the stream ports alone (commit ef5c148), so that the core's reset fanout stays off the port
path. The synchronizer's output was also tried as the port ANDed with its last stage or ``test_mode``, without the
select, but then the raw reset reached every synchronous reset in functional mode and the sign-off crossing check failed
on it, so the select was restored (commit 45e5473).
