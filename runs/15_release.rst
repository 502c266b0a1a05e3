===================
Run 15: release 1.2
===================

Release 1.2 is commit df936a9. It holds the design, the metal change and the testbench of run 14, the four-state
check's fix of commit 4319578, the status of the event scorer's control mutant, and the documents and recorded figures
of run 14. This run rebuilt it from a clean checkout beside the locked limits with the sign-off command's release
bars, under which nothing may be open, and then built the hand-off views and reports on the same layout.

The commands were ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, then ``make handoff THREADS=8`` and ``make
route-picture THREADS=8``. The three took 47 minutes together.

1. Sign-off
===========

The release run passed every check, ``frozen`` and ``record`` included, against the figures that run 14 wrote to
runs/signoff.csv.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 252 s
   PASS  slack        42 of 42 items passed, 322 s
   PASS  equiv        6 of 6 items passed, 632 s
   PASS  coverage     3 of 3 items passed, 1223 s
   PASS  clocks       16 of 16 items passed, 1520 s
   PASS  bench        15 of 15 items passed, 1680 s
   PASS  gatesim      22 of 22 items passed, 1904 s
   PASS  drc          3 of 3 items passed, 2090 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_engines=3 bench_cycles=7069 bench_gbps=2.4 synth_cells=62617 die_area_um2=42263
            core_area_um2=41366 cell_area_um2=11859 wire_length_um=6.2825e+05 power_mw=53.954 period_ns=1.25
            setup_slack_ns=0.078593 hold_slack_ns=0.007686 timed_endpoints=66525 exceptions=16
            excepted_endpoints=840 max_delays_ns=16.25 gbps_per_engine=0.8
   SIGNOFF PASS trellis_detector: 31 passed; not applicable: antenna, levels, faults

The report marks the run as a release run (``"release": true``) with no check left out. Release 1.1 was rebuilt from
its commit once more with the same DEF (MD5 74668773...), and the metal change gave run 14's DEF, byte for byte (MD5
87a54c47...), so every figure equals run 14's.

2. Own checks and hand-off
==========================

The project's own checks passed on the same layout: the scan shift simulation of the changed netlist with the renewed
chains (``8 passed, 0 failed``), the four-state reset check with ``ID`` revision 3 and ``CAPTURE`` read after reset,
the Vt mix (3.5% SLVT of 73,991 cells, no SLVT flop), the clock report (least SRAM clock advance 45.5 ps at FF), the
bank-to-stream report (2,208 ends, worst slack +873.2 ps), the worst-path report and the mask report:

.. code-block:: text

   library and macro cells: 192362 before, 192362 after, 0 placements differ
   changed masks: M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6

``make handoff`` wrote the views into ``build/views`` and the reports into ``build/views/reports``. Its abstract
check and its comparison with release 1.1's abstract passed, and release 1.1's port arcs, from its rebuilt views,
stand beside release 1.2's. One worst arc moved, the setup of ``smp_valid``, by 0.3 ps at SS and 0.1 ps at FF.

.. code-block:: text

   PASS: V7, M8, V8, M9 hold no obstruction or pin, and the supply pins are M7 straps
   PASS the abstracts are equal in size, pins and obstructions
   PASS: 2 of 2 models complete

The layout picture of the README (doc/layout.png) was drawn from this run's DEF.

3. Open and unchecked
=====================

Nothing is listed as pending. The known weaknesses are those of the README and the specification's section 10.4. New
with release 1.2 are the masks M1 to M6 that the change alters, the capture cases that no run reaches (a disarm with a
``MODE`` change in a capture cycle, a reset pulse in a capture cycle, a sector that mixes corrected and uncorrected
windows) and the event scorer's control mutant, which shows only after an ``rst_n`` pulse shorter than specified. The
0.4 ps by which sign-off's worst hold slack at FF fell, on ``smp_data[31]`` far from the change, is not explained. The
SRAM views are typical only, so slacks through the SRAMs, power and the static drop are estimates.
