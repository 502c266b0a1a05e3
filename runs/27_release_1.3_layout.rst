===================================================
Run 27: the mended RTL laid out anew as release 1.3
===================================================

Four faults of the RTL were mended in both products (the design review, T12 to T15). A sector of one beat left the
input unit's sector open, a read that the register file had acted on just before a core reset returned 0 without
``pslverr``, ``presetn``'s asynchronous fall could reach the bridge's synchronous resets and its request gate on
opposite sides of one edge, and the engines' ``window_to_result`` assertion fired after the shortest legal ``rst_n``
pulse. The bridge's new reset adds two flops and the held response loses its reset, which release 1.2's spare cells
cannot give in metal alone. The detector was therefore laid out anew with the project's flow, which had built only the
derivative's layouts, in release 1.0's outline with release 1.0's floorplan, pins and grid. Release 1.2 is rebuilt
from its own commit (``make release-1.2``, DEF MD5 87a54c47..., run 14's), and sign-off holds the new layout's pins,
pin order and outline frozen against it.

Each sign-off was ``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on a clean checkout. The flow
takes the detector from RTL to the repaired layout in about 2.5 minutes, and a whole run took 36 minutes.

1. Layouts
==========

A trial of the flow on release 1.2's RTL (commit ea3405f) reached the repaired layout with the same die and 239 pins
as release 1.2, +96.3 ps of setup and +9.8 ps of hold in the flow's timer and no routing violation, and a partial
sign-off of it with the new configuration (commit 0ad5471) passed every check that was run (placement, grid, macros,
crossings, electrical, slack, routing, constrained, clocks, exceptions, sdc, rebuilt, and frozen against release 1.2).

.. list-table::
   :header-rows: 1

   * - layout
     - commit
     - setup, hold (sign-off)
     - result
   * - mended RTL, first layout
     - 219d80d
     - not timed
     - stopped: electrical failed ``port_buffers`` on ``rst_n``
   * - port buffers held
     - 08ddf36
     - +131.5 ps, +10.2 ps
     - ``SIGNOFF PASS``, 30 checks
   * - spare cells added
     - cc8501c
     - +59.9 ps, +7.7 ps
     - ``SIGNOFF PASS``, 30 checks, figures recorded

The first layout's whole sign-off was stopped once electrical had failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 238 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Placement's repair had put a buffer on ``rst_n``. The clock-tree stage gives a port a buffer only when it meets logic,
so it passed that port by, and a later setup repair removed the buffer, which left the port on the reset
synchronizer's first stage and the test bypass. The clock-tree stage now holds the buffers and inverters that already
stand at a port (114 at three engines), as it holds the buffers that it adds.

The layout of commit 08ddf36 carried no spare cells, where releases 1.1 and 1.2 had 252. The flow now places two
groups beside each unit's registers before the legal placement, each with 18 spares on a tie cell of its own, as
release 1.1 did, and the scan-enable and floorplan checks leave the spare flops, which stay off the chains, out of
their counts. An incremental build then left the previous layout's GDS beside the new DEF, because the DEF has no
recipe of its own and make kept its date; a partial sign-off's LVS check found it (1.19 million shapes missing), and
the stream now waits on the database too. The clean checkouts of the whole runs streamed afresh.

Setup slack fell from +131.5 to +59.9 ps on the same path, the input unit's branch metric from ``distance`` to
``record``, which has 21 gates, 1.13 ns of cell delay and 3.5 ps of wire. The flow repairs setup only below margins of
15, 5 and 0 ps after the tree, at global route and on the routed layout, so this path keeps whatever the sizes of
placement's repair give it, and the spare groups moved the legal placement around the input unit.

2. Sign-off of commit cc8501c
=============================

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 231 s
   PASS  electrical   13 of 13 items passed, 247 s
   PASS  slack        42 of 42 items passed, 254 s
   PASS  lvs          7 of 7 items passed, 367 s
   PASS  clocks       16 of 16 items passed, 548 s
   PASS  equiv        6 of 6 items passed, 828 s
   PASS  rtl          7 of 7 items passed, 1126 s
   PASS  bench        16 of 16 items passed, 1392 s
   PASS  coverage     3 of 3 items passed, 1400 s
   PASS  mutants      2 of 2 items passed, 1850 s
           note: survivor 92 (control): rtl/error_filter.sv:280: ... corr_valid
           note: survivor 108 (control): rtl/event_scorer.sv:103: ... sum_valid stuck at 1
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_engines=3 bench_cycles=7069 bench_gbps=2.4 synth_cells=62609 die_area_um2=42263
            core_area_um2=41366 cell_area_um2=11708 wire_length_um=5.9955e+05 power_mw=55.005 period_ns=1.25
            setup_slack_ns=0.059945 hold_slack_ns=0.007727 timed_endpoints=66516 exceptions=20
            excepted_endpoints=836 max_delays_ns=16.25 gbps_per_engine=0.8
   SIGNOFF PASS trellis_detector: 30 passed; not applicable: antenna, levels, faults, record

The table compares the main figures with release 1.2's (run 14).

.. list-table::
   :header-rows: 1

   * - figure
     - run 27
     - release 1.2
   * - setup slack at SS, TT, FF
     - +59.9, +306.1, +392.7 ps
     - +78.6, +270, +362 ps
   * - hold slack at FF, SS
     - +7.7, +19.5 ps
     - +7.7, +23.4 ps
   * - clock latency, skew, port skew, slew at TT (sign-off)
     - 249.6, 25.4, 12.7, 22.6 ps
     - 296.6, 29.5, 16.7, 58.1 ps
   * - static IR drop (estimate)
     - 0.61% (4.26 mV)
     - 0.59% (4.2 mV)
   * - power at TT, workload (estimate)
     - 55.0 mW
     - 54.0 mW
   * - cells synthesized, routed
     - 62,609, 72,251
     - 62,617, 73,991
   * - exceptions, endpoints under them
     - 20, 836
     - 16, 840
   * - coverage, lines and branches
     - 99.61%, 99.27%
     - 99.61%, 99.26%
   * - mutants, default and control draw
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - frozen items: pins, pin order, outline
     - 0 changes each
     - (base layers, pins, pin order and outline against release 1.1)

The four new exceptions bound ``presetn`` to the bridge reset synchronizer and to ``pready``, each with a maximum delay
of one ``pclk`` period and no hold check. The crossing check passed 7 of 7 with the reasons of the new bridge reset and
held response. The deck's stock markers, which sign-off does not judge, number 45,677, against 47,781 in run 11.

3. Own checks
=============

The project's own checks ran after the sign-off command on the same layout.

.. code-block:: text

   scan shift: 8 passed, 0 failed (chains of 1,971 to 1,973 cells, 6,301 shift cycles at 100 MHz)
   FOUR-STATE PASS at 3 engines
   PASS: SLVT is 3.1% of 72251 cells, budget 35%, 0 SLVT flops or latches
   PASS least SRAM clock advance at FF 48.3 ps, budget 40 ps
   PASS every loop of 3 engines closes in one cycle, least slack 270.6 ps
   bank-to-stream: 2,208 ends, worst slack 858.9 ps, wire share 1.6% to 20.9%; channel use at most 71.9% (M3)
   utilization after routing and repair: 51.19% with taps

Global route left 62 gcell edges above the capacity that the layer adjustment of 0.25 leaves, by 63 tracks in all,
each within its free tracks, so no edge overflowed, and detailed routing ended with no violation. The register
arrivals of ``clk`` spread over 25.2 ps at SS (236.8 to 262.0 ps) and 22.1 ps at FF in the clock report.
The hand-off views were built on the same layout by ``make handoff``, and the abstract equals release 1.2's (239 pins,
282 pin rectangles, 13 obstruction rectangles).

4. Not checked
==============

The bench of this run is that of commit cc8501c. The stalls run's refill round, added after it, ran in ``make bench`` at
three, four and five engines and in run 28's sign-off, not in this one. No run holds the race of ``presetn`` between two bridge registers, which zero-delay
simulation cannot show; the structure rests on the RTL and the crossing check.
