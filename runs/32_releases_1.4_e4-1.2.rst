================================================
Run 32: release runs of release 1.4 and e4-1.2
================================================

Runs 30 and 31 signed off the two changes in metal alone with ``--record`` and committed their figures. This run
repeats each whole sign-off under the release bars, on a clean checkout of commit f586e34 that lies beside the lock,
so the lock check compares it. The commands were ``make signoff THREADS=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release``
and ``make e4-signoff`` with the same settings, side by side, then ``make handoff THREADS=8`` and ``make e4-handoff
THREADS=8``. Each rebuilt its base release from that release's commit (bbe013c and 29dd6ed) and made the change on it
again. No commit after c538425 and cc01744 changes a built file.

1. Release 1.4
==============

The run took 35 minutes, the sign-off command 32 of them. Every check passed under the release bars, the lock and the
frozen check included, and the record check found all 19 recorded figures repeated; the figures line is run 30's,
digit for digit, and the routed DEF is run 30's byte for byte (MD5 99b531bd...).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 156 s
   PASS  lvs          7 of 7 items passed, 225 s
   PASS  equiv        6 of 6 items passed, 538 s
   PASS  bench        16 of 16 items passed, 1243 s
   PASS  gatesim      24 of 24 items passed, 1678 s
   PASS  drc          3 of 3 items passed, 1760 s
   PASS  mutants      2 of 2 items passed, 1890 s
           note: survivor 92 (control): rtl/error_filter.sv:280: ... corr_valid
           note: survivor 108 (control): rtl/event_scorer.sv:103: ... sum_valid stuck at 1
   PASS  rtl          7 of 7 items passed, 1911 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trellis_detector: 31 passed; not applicable: antenna, levels, faults

The project's own checks passed on the same layout: the scan shift simulation (8 passed, 0 failed), the four-state
reset check, the Vt mix (3.1% SLVT of 72,251 cells), the clock report (least SRAM advance 48.3 ps at FF), the
bank-to-stream report (worst slack 858.9 ps) and the add-compare-select loops (least slack 270.6 ps). ``make
handoff`` wrote the views and reports again, and the abstract equals release 1.3's.

2. e4-1.2
=========

The run took 42 minutes, the sign-off command 38 of them. Every check passed under the release bars, the lock and the
frozen check included, and the record check found all 19 recorded figures repeated; the figures line is run 31's,
digit for digit.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 295 s
   PASS  lvs          7 of 7 items passed, 403 s
   PASS  equiv        6 of 6 items passed, 442 s
   PASS  bench        16 of 16 items passed, 1603 s
   PASS  gatesim      24 of 24 items passed, 1940 s
   PASS  drc          3 of 3 items passed, 2247 s
   PASS  mutants      2 of 2 items passed, 2258 s
           note: survivor 0 (all): rtl/metric_store.sv:350: ... g_stream[6].pick
           note: survivor 11 (all): rtl/event_scorer.sv:249: ... upper_limit
           note: survivor 24 (all): rtl/input_unit.sv:415: ... u_input.present
           note: survivor 27 (all): rtl/event_ranker.sv:219: ... out_event
   PASS  rtl          7 of 7 items passed, 1761 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS trellis_detector_e4: 31 passed; not applicable: antenna, levels, faults

The project's own checks passed on the same layout: the scan shift simulation (8 passed, 0 failed), the four-state
check at four engines, the Vt mix (3.9% SLVT of 99,339 cells), the clock report (least SRAM advance 46.5 ps at FF) and
the add-compare-select loops (least slack 225.8 ps). ``make e4-handoff`` wrote the views and reports again, and the
abstract equals e4-1.1's.

3. Continuous integration
=========================

``.ci/run`` on a clean clone of commit f90a4be, which adds this record, with an empty ``HOME`` and an empty
environment, took 12 minutes and gave ``16 passed, 0 failed`` with exit status 0. Its quick sign-off lay away from the
lock, so its lock check had nothing to compare.

4. Not checked
==============

The DEF of e4-1.2 was not compared byte for byte with run 31's, whose checksum was not kept; its recorded figures
repeat. The first stage of the bridge reset synchronizer is read by the take gate and is shown to settle by static
timing alone (4.09 ns at SS in release 1.4, run 30), and the pulse trials let ``presetn`` fall only in the second
quarter of a ``pclk`` period, as in runs 30 and 31.
