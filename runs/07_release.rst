===================
Run 07: release 1.0
===================

Release 1.0 is commit ffd721c. It holds the design of run 06 and the documents and recorded figures
of that run. This run rebuilt it from a clean checkout beside the locked limits with the sign-off command's release
bars, under which nothing may be open, and then built the hand-off views and reports on the same layout.

The commands were ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, then ``make handoff THREADS=8`` and ``make
route-picture``. The flow and the sign-off took 25 minutes, the hand-off 18 seconds.

1. Sign-off
===========

The release run passed every check, ``record`` included, against the figures that run 06 wrote to runs/signoff.csv.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 299 s
   PASS  gatesim      20 of 20 items passed, 978 s
   PASS  drc          3 of 3 items passed, 1215 s
   PASS  mutants      2 of 2 items passed, 1323 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_engines=3 bench_cycles=7069 bench_gbps=2.4 synth_cells=61217 die_area_um2=42263 core_area_um2=41366
            cell_area_um2=11383 power_mw=55.824 setup_slack_ns=0.058379 hold_slack_ns=0.006455 gbps_per_engine=0.8
   SIGNOFF PASS trellis_detector: 30 passed; not applicable: frozen, antenna, levels, faults

The report marks the run as a release run (``"release": true``) with no check left out. The routed DEF is the same
file as run 06's, byte for byte, and every figure equals run 06's.

2. Own checks and hand-off
==========================

The project's own checks passed on the same layout: the scan shift simulation of the final netlist (``8 passed, 0
failed``, 6,052 shift cycles), the four-state reset check, the Vt mix (2.7% SLVT of 70,838 cells, no SLVT flop), the
clock report (least SRAM clock advance 44.4 ps at FF) and the bank-to-stream report (2,208 ends, worst slack +876.5 ps
on extracted parasitics, the same report as run 06's).

``make handoff`` wrote the views below into ``build/views`` and the reports into ``build/views/reports``. Its
abstract check and its Liberty check passed.

.. code-block:: text

   trellis_detector.gds          trellis_detector_ss.lib       trellis_detector_func.sdc
   trellis_detector.lef          trellis_detector_ff.lib       trellis_detector_shift.sdc
   trellis_detector.v            trellis_detector.spef         trellis_detector_pins.csv
   trellis_detector.def          trellis_detector_chains.tsv

   reports: signoff_report.json  signoff_summary.txt  scan_shift.txt  four_state.txt  vt_mix.txt  clock.rpt
            bank_to_stream.rpt   abstract.txt         liberty_arcs.txt

   PASS: V7, M8, V8, M9 hold no obstruction or pin, and the supply pins are M7 straps
   PASS: 2 of 2 models complete

The layout picture in the README was drawn from this run's routed layout.

3. Open and unchecked
=====================

Nothing is listed as pending. The known weaknesses are those of the README and the specification's section 10.4:
the cell count over the estimate, two control mutants that change nothing at the ports within the specified use, the
ranked events that are stored but never read, the port latency given at three engines only and the unchecked ``rst_n``
pulse width. The RTL's assertions are written for runs that start with a core reset. Started from an all-ones state,
one of the input unit's assertions fails before the reset has acted, and no run starts so. The SRAM views are typical
only, so slacks through the SRAMs, power and the static drop are estimates.
