================================================
Run 29: release runs of release 1.3 and e4-1.1
================================================

Runs 27 and 28 signed off the new layouts of both products with ``--record`` and committed their figures. This run
repeats each whole sign-off under the release bars, on a clean checkout, with the testbench of commit 1ecf7fc, whose
refill round of the stalls run was not yet in run 27. The commands were ``make signoff THREADS=8 SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release`` on commit bbe013c, the release 1.3, and ``make e4-signoff`` with the same settings on commit
29dd6ed, the release e4-1.1. Neither commit changes a built file after runs 27 and 28.

1. Release 1.3
==============

The run took 41 minutes, the sign-off command 33 of them. Every check passed under the release bars, and the record
check found all 19 recorded figures repeated; the figures line is run 27's, digit for digit, so the layout is run 27's.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 212 s
   PASS  slack        42 of 42 items passed, 274 s
   PASS  lvs          7 of 7 items passed, 388 s
   PASS  equiv        6 of 6 items passed, 552 s
   PASS  clocks       16 of 16 items passed, 893 s
   PASS  bench        16 of 16 items passed, 1343 s
   PASS  gatesim      24 of 24 items passed, 1692 s
   PASS  ir           2 of 2 items passed, 1850 s
   PASS  drc          3 of 3 items passed, 1856 s
   PASS  mutants      2 of 2 items passed, 1994 s
           note: survivor 92 (control): rtl/error_filter.sv:280: ... corr_valid
           note: survivor 108 (control): rtl/event_scorer.sv:103: ... sum_valid stuck at 1
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trellis_detector: 31 passed; not applicable: antenna, levels, faults

The mutant draw at three engines stays at 30 of 30 and 18 of 20 in control logic with the refill round, and the bench's
runs took 6.3 s together in the sign-off command's simulator, against 5.3 s in run 27 and the 40 s allowed. The
project's own checks passed on the same layout: the scan shift simulation (8 passed, 0 failed), the four-state reset
check, the Vt mix (3.1% SLVT), the clock report (least SRAM advance 48.3 ps at FF), the add-compare-select loops (least
slack 270.6 ps) and the bank-to-stream report (worst slack 858.9 ps).

2. e4-1.1
=========

The run took 47 minutes, the sign-off command 42 of them. Every check passed under the release bars, the frozen check
aside, which the derivative's configuration does not set, and the record check found all 19 recorded figures repeated;
the figures line is run 28's, digit for digit. This is the derivative's first run under the release bars that passes.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 403 s
   PASS  crossings    7 of 7 items passed, 579 s
   PASS  equiv        6 of 6 items passed, 641 s
   PASS  slack        42 of 42 items passed, 775 s
   PASS  bench        16 of 16 items passed, 1381 s
   PASS  clocks       16 of 16 items passed, 1828 s
   PASS  gatesim      24 of 24 items passed, 2033 s
   PASS  ir           2 of 2 items passed, 2197 s
   PASS  drc          3 of 3 items passed, 2450 s
   PASS  mutants      2 of 2 items passed, 2544 s
           note: survivor 0 (all): rtl/metric_store.sv:350: ... g_stream[6].pick
           note: survivor 11 (all): rtl/event_scorer.sv:249: ... upper_limit
           note: survivor 24 (all): rtl/input_unit.sv:415: ... u_input.present
           note: survivor 27 (all): rtl/event_ranker.sv:219: ... out_event
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trellis_detector_e4: 30 passed; not applicable: frozen, antenna, levels, faults

The mutant draw at four engines is caught 26 of 30 (86.7%) and 20 of 20 in control logic, and the bench's runs took
8.9 s together in the sign-off command's simulator. The project's own checks passed on the same layout: the scan shift
simulation (8 passed, 0 failed), the four-state reset check, the Vt mix (3.9% SLVT of 99,339 cells), the clock report
(least SRAM advance 46.5 ps at FF), the add-compare-select loops (least slack 225.8 ps) and the bank-to-stream report
(worst slack 783.3 ps).

3. Not checked
==============

The hand-off views were not built again in this run. Each run's layout is that of runs 27 and 28, which built them.
The race of ``presetn`` between two bridge registers is shown by no simulation, as in runs 27 and 28.
