=======================================================
Run 25: release 1.2 signed off with the extended bench
=======================================================

The bench of run 24 adds a run and three groups of checks, and release 1.2's sign-off must still pass with it. This
run is ``make signoff THREADS=8`` on a clean checkout of commit 5529823, which holds the bench of run 24 and its
documents. The flow rebuilt releases 1.0 and 1.1 from their commits and made release 1.2's metal change with the
present scripts. The changed DEF is run 14's, byte for byte (MD5 87a54c47...). The run took 74 minutes and the
sign-off command 59 of them, against 41 minutes for the whole of run 23. The derivative's netlist simulation (four
cores) ran beside it for its first half hour, so the times are no measure of the bench alone.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 726 s
   PASS  bench        16 of 16 items passed, 2169 s
   PASS  coverage     3 of 3 items passed, 2392 s
   PASS  gatesim      24 of 24 items passed, 3035 s
   PASS  drc          3 of 3 items passed, 3415 s
   PASS  mutants      2 of 2 items passed, 3546 s
           note: survivor 92 (control): rtl/error_filter.sv:280: ... corr_valid
           note: survivor 109 (control): rtl/event_scorer.sv:103: ... sum_valid stuck at 1
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_engines=3 bench_cycles=7069 bench_gbps=2.4 synth_cells=62617 die_area_um2=42263 ...
   SIGNOFF PASS trellis_detector: 31 passed; not applicable: antenna, levels, faults

No recorded figure moved, so the run was made without ``--record``, and the record check repeated all 19. The bench's
twelve runs passed on the RTL and, in the netlist simulation, on the synthesized and final netlists from every start
(24 of 24 items against 22). The mutant draw at three engines is caught 30 of 30 and 18 of 20 in control logic, with
the two control survivors of release 1.2 (the specification, section 10.4). The table compares the function checks'
figures with run 23.

.. list-table::
   :header-rows: 1

   * - figure
     - run 23 (11 runs)
     - this run (12 runs)
   * - bench items, netlist simulation items
     - 15, 22
     - 16, 24
   * - lines, branches
     - 99.61%, 99.26%
     - 99.61%, 99.26%
   * - default and control mutants caught
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - all runs in the sign-off command's simulator
     - not recorded
     - 11.7 s, with the other checks running beside it

The project's own checks passed as in run 23: the scan shift simulation (8 passed, 0 failed), the four-state reset
check at three engines, the Vt mix (3.5% SLVT of 73,991 cells, no SLVT flop or latch), the clock report (least SRAM
clock advance 45.5 ps at FF), the bank-to-stream report (worst slack +873.2 ps) and the mask report (0 placements
differ; M1 to M6 and V1 to V5 changed).

Nothing was left unchecked beyond what release 1.2's own records list.
