=================================================
Run 23: release 1.2 signed off on e4-1.0's commit
=================================================

Release 1.2 must stay buildable and signed off beside the derivative. This run is ``make signoff THREADS=8`` on a
clean checkout of commit ee04487, the commit of release e4-1.0, whose flow changes touched the shared settings, the
clock tree and ECO stages and the report scripts. It took 41 minutes.

The flow rebuilt releases 1.0 and 1.1 from their commits and made release 1.2's metal change with the present
scripts. The changed DEF is run 14's, byte for byte (MD5 87a54c47...), and the sign-off passed every check with every
recorded figure repeated.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 278 s
   PASS  slack        42 of 42 items passed, 290 s
   PASS  mutants      2 of 2 items passed, 2000 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_engines=3 bench_cycles=7069 bench_gbps=2.4 synth_cells=62617 die_area_um2=42263 ...
   SIGNOFF PASS trellis_detector: 31 passed; not applicable: antenna, levels, faults
   library and macro cells: 192362 before, 192362 after, 0 placements differ
   changed masks: M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6

The project's own checks passed as in run 18. The clock report now also gives TT, where release 1.2's ``clk`` registers
arrive from 210.0 to 234.8 ps (24.8 ps, mean 219.6 ps) and the worst clock-pin slew is 58.3 ps, at a register. These
are the figures that run 20 held the derivative's tree to. The bank-to-stream report's worst slack is +873.2 ps, as
before, with its new tables by bank, stream register and engine.

Nothing was left unchecked beyond what release 1.2's own records list.
