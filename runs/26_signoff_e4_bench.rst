================================================================
Run 26: the derivative's whole sign-off with the extended bench
================================================================

This run judges the derivative with the bench of run 24 and rehearses the continuous integration on the same work.

1. Continuous integration
=========================

A rehearsal on a clean clone of commit 5529823 with an empty ``HOME`` ran the steps in order, as before. The sign-off
command's function checks took 1,355 s there (bench 577 s, mutants 1,352 s), because the bench's twelfth run and new
rounds lengthen its serial builds, and the steps after them had not ended at 30 minutes. The rehearsal was stopped
during the floorplan check. Commit 1266334 runs the bench group (the wrap run, the bench and the four-state check at
four and five engines) and the layout group (synthesis to the Vt mix) beside the function checks, each group's steps
in order and counted one by one. A group with a missing step was seen to fail the tally, and the old recipe's lost
status of a failed side step was mended.

A rehearsal on a clean clone of commit 1266334 with an empty ``HOME``, alone on the machine, passed in 1,450 s.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 686 s
   PASS  coverage     3 of 3 items passed, 692 s
   PASS  mutants      2 of 2 items passed, 1440 s
   ci-bench: 5 passed, 0 failed
   ci-layout: 7 passed, 0 failed
   16 passed, 0 failed
   exit 0 after 1450 s

2. Sign-off
===========

The whole sign-off of the derivative, ``make e4-signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 1266334, started after the rehearsal. The flow rebuilt the layout of run 21, byte for byte (DEF
SHA-256 5140031a...). The run was far slower than run 21, whose last check ended after 3,161 s, and this record was
written while it still ran. By then 24 checks had passed, antenna was not applicable, and none had failed.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 900 s
   PASS  equiv        6 of 6 items passed, 1171 s
   PASS  slack        42 of 42 items passed, 2216 s
   PASS  coverage     3 of 3 items passed, 3126 s
   PASS  bench        16 of 16 items passed, 3144 s
   PASS  clocks       16 of 16 items passed, 4215 s
   PASS  ir           2 of 2 items passed, 4455 s
   PASS  gatesim      24 of 24 items passed, 4602 s

The other passed checks were frozen, rebuilt, lock, size, placement, design, structure, grid, crossings, electrical,
parasitics, corners, macros, power, exceptions, constrained and sdc. The twelve runs passed on the synthesized and final netlists
from every start. The RTL, routing, DRC, mutant, goal and record checks had not ended. The mutant check is expected to
fail as in run 24 (25 of 30), since its inputs are the same, so the derivative stays not signed off. The figures of
run 21 in runs/signoff.csv stand until the run ends and is recorded.
