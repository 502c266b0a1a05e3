===================
Run 12: release 1.1
===================

Release 1.1 is commit fff06aa. It holds the design and the flow of run 11 and the documents and recorded figures of
that run. This run rebuilt it from a clean checkout beside the locked limits with the sign-off command's release
bars, under which nothing may be open, and then built the hand-off views and reports on the same layout.

The commands were ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, then ``make handoff THREADS=8`` and ``make
route-picture THREADS=8``. The three took 33 minutes together.

1. Sign-off
===========

The release run passed every check, ``frozen`` and ``record`` included, against the figures that run 11 wrote to
runs/signoff.csv.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 295 s
   PASS  slack        42 of 42 items passed, 344 s
   PASS  clocks       16 of 16 items passed, 664 s
   PASS  coverage     3 of 3 items passed, 880 s
   PASS  bench        15 of 15 items passed, 1028 s
   PASS  gatesim      22 of 22 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 1468 s
   PASS  mutants      2 of 2 items passed, 1536 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_engines=3 bench_cycles=7069 bench_gbps=2.4 synth_cells=63118 die_area_um2=42263
            core_area_um2=41366 cell_area_um2=11859 wire_length_um=6.2789e+05 power_mw=54.05 period_ns=1.25
            setup_slack_ns=0.078593 hold_slack_ns=0.008122 timed_endpoints=66521 exceptions=16
            excepted_endpoints=836 max_delays_ns=16.25 gbps_per_engine=0.8
   SIGNOFF PASS trellis_detector: 31 passed; not applicable: antenna, levels, faults

The report marks the run as a release run (``"release": true``) with no check left out. Its clock skew is 29.5 ps and
its port skew 16.7 ps, against release 1.0's 31.1 ps and 19.2 ps. The changed layout's DEF is the same file as run
11's, byte for byte, and every figure equals run 11's. The rebuild of release 1.0 gave its DEF once more (SHA-256
3317c3ce...).

2. Own checks and hand-off
==========================

The project's own checks passed on the same layout, each with run 11's result: the scan shift simulation of the
changed netlist with the renewed chains (``8 passed, 0 failed``), the four-state reset check, the Vt mix (3.5% SLVT of
73,991 cells, no SLVT flop), the clock report (least SRAM clock advance 45.5 ps at FF), the bank-to-stream report
(2,208 ends, worst slack +873.2 ps) and the worst-path report.

``make handoff`` wrote the views into ``build/views`` and the reports into ``build/views/reports``, as in run 09. Its
abstract check, its comparison with release 1.0's abstract and its Liberty check passed, and the worst Liberty arcs
and the layout picture are the same as run 11's.

.. code-block:: text

   PASS: V7, M8, V8, M9 hold no obstruction or pin, and the supply pins are M7 straps
   PASS the abstracts are equal in size, pins and obstructions
   PASS: 2 of 2 models complete

3. Open and unchecked
=====================

Nothing is listed as pending. The known weaknesses are those of the README and the specification's section 10.4: the
cell count over the estimate, one control mutant that changes nothing at the ports within the specified use, the port
latency given at three engines only, the unchecked ``rst_n`` pulse width, the wrap of the 32-bit sector count and
counters that no run reaches, the wrap run kept out of the sign-off's mutant check, and the clock slew of 58.1 ps at
the capture registers against the limit of 60 ps. The SRAM views are typical only, so slacks through the SRAMs, power
and the static drop are estimates.
