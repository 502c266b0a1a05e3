=============
Run records
=============

Each run that decided something has its own record beside this file. The table lists them with the stage that each
reached and its main figures. Slack is at SS with 5% OCV; a dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 01
     - 0060d12
     - synthesis at 3, 4, 5 engines
     - \-
     - \-
     - \-
     - \-
     - \-
     - 8,341 (3 engines)
     - 01_trial_synthesis.rst
   * - 02
     - 9abe549 (+ ef5c148)
     - detailed placement
     - -53.9
     - -280.4
     - \-
     - \-
     - \-
     - 9,322 (cells with scan twins)
     - 02_placement.rst
   * - 03
     - 68c8df8
     - routed, ECO, whole sign-off (FAIL: crossings, slack)
     - -3.1
     - -3.1
     - +8.5
     - 0
     - 0
     - 10,333
     - 03_first_signoff.rst
   * - 04
     - 324ba63
     - routed, ECO, whole sign-off (PASS)
     - +99.0
     - 0
     - +7.2
     - 0
     - 0
     - 10,336
     - 04_signoff_pass.rst
   * - 05
     - cabb485
     - routed, ECO, whole sign-off (FAIL: record only)
     - +58.4
     - 0
     - +6.5
     - 0
     - 0
     - 11,383
     - 05_second_review.rst
   * - 05
     - 122dde3
     - routed, ECO, whole sign-off with ``--record`` (PASS)
     - +58.4
     - 0
     - +6.5
     - 0
     - 0
     - 11,383
     - 05_second_review.rst
   * - 06
     - aad18d5
     - routed, ECO, whole sign-off with ``--record`` (PASS)
     - +58.4
     - 0
     - +6.5
     - 0
     - 0
     - 11,383
     - 06_closure.rst
   * - 07
     - ffd721c
     - routed, ECO, whole sign-off with ``--release`` (PASS), hand-off views
     - +58.4
     - 0
     - +6.5
     - 0
     - 0
     - 11,383
     - 07_release.rst
   * - 08
     - 96218d8
     - release 1.1: release 1.0 rebuilt and changed, whole sign-off with ``--record`` (PASS)
     - +58.4
     - 0
     - +7.9
     - 0
     - 0
     - 11,845
     - 08_release_change.rst
   * - 09
     - 5df05ec
     - release 1.1: whole sign-off with ``--release`` (PASS), hand-off views
     - +58.4
     - 0
     - +7.9
     - 0
     - 0
     - 11,845
     - 09_release.rst
   * - 10
     - 1e2b936
     - release 1.1: change with clock taps that have room, whole sign-off with ``--record`` (PASS)
     - +45.5
     - 0
     - +7.8
     - 0
     - 0
     - 11,829
     - 10_clock_room.rst
   * - 11
     - 673c7e3
     - release 1.1: whole sign-off with ``--record`` (PASS), hand-off views
     - +78.6
     - 0
     - +8.1
     - 0
     - 0
     - 11,859
     - 11_release_change.rst
   * - 12
     - fff06aa
     - release 1.1: whole sign-off with ``--release`` (PASS), hand-off views
     - +78.6
     - 0
     - +8.1
     - 0
     - 0
     - 11,859
     - 12_release.rst
   * - 13
     - 2af1b1f to 367aeeb
     - release 1.2: metal change from spares, routed three ways, with frozen and equivalence checks
     - +78.6
     - 0
     - +7.7
     - 0
     - 0
     - 11,859
     - 13_metal_change.rst
   * - 14
     - 6a97e81
     - release 1.2: whole sign-off with ``--record`` (PASS; the four-state check failed after it)
     - +78.6
     - 0
     - +7.7
     - 0
     - 0
     - 11,859
     - 14_metal_change_signoff.rst
   * - 15
     - df936a9
     - release 1.2: whole sign-off with ``--release`` (PASS), hand-off views
     - +78.6
     - 0
     - +7.7
     - 0
     - 0
     - 11,859
     - 15_release.rst
   * - 16
     - b5c8193
     - synthesis of the derivative ``trellis_detector_e4`` at four engines, outline by release 1.0's rule
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12,914 (4 engines)
     - 16_trial_e4.rst
   * - 17
     - 0806c13
     - release 1.1's layout timed again with release 1.2's sign-off configuration (timing only)
     - +78.6
     - 0
     - +8.1
     - \-
     - \-
     - 11,859
     - 17_hold_reference.rst
   * - 18
     - ba4c3cd
     - whole sign-off of release 1.2's layout with the bench for three to five engines (PASS), and a rehearsal of the
       continuous integration
     - +78.6
     - 0
     - +7.7
     - 0
     - 0
     - 11,859
     - 18_bench_signoff.rst
   * - 19
     - ba9d195 (+ 4c95d13)
     - first layout of the derivative ``trellis_detector_e4``: routed, ECO, partial sign-off (timing, clocks,
       electrical, constraints, crossings: PASS), early sign-off and equivalence on the placed layout (PASS)
     - +69.8
     - 0
     - +6.7
     - 0
     - 0
     - 15,726 (4 engines)
     - 19_first_layout_e4.rst
   * - 20
     - c6867a3, 1f18353
     - layout trials of the derivative's clock tree, to the repaired layout; the chosen tree balanced by Vt on the
       routed layout
     - +92.9 (router)
     - 0
     - +11.5 (router)
     - 0
     - 0
     - \-
     - 20_clock_tree_e4.rst
   * - 21
     - 1f18353
     - whole sign-off of the derivative from a clean checkout (FAIL: mutants, 23 of 30), figures recorded
     - +102.6
     - 0
     - +11.0
     - 0
     - 0
     - 15,907 (4 engines)
     - 21_signoff_e4.rst
   * - 22
     - ee04487 (+ 5397441)
     - release e4-1.0: whole sign-off with ``--release`` (FAIL: the listed mutant item), own checks, hand-off views
     - +102.6
     - 0
     - +11.0
     - 0
     - 0
     - 15,907 (4 engines)
     - 22_release_e4.rst
   * - 23
     - ee04487
     - whole sign-off of release 1.2's layout on e4-1.0's commit (PASS)
     - +78.6
     - 0
     - +7.7
     - 0
     - 0
     - 11,859
     - 23_release_signoff_e4_commit.rst
   * - 24
     - 30e9d08
     - testbench at four engines: lock, design, bench, coverage and mutants at three and four engines (mutants 25 of
       30 at four, 30 of 30 at three)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 24_testbench_e4.rst
   * - 25
     - 5529823
     - whole sign-off of release 1.2's layout with the bench of run 24 (PASS)
     - +78.6
     - 0
     - +7.7
     - 0
     - 0
     - 11,859
     - 25_release_signoff_bench.rst
   * - 26
     - 1266334
     - continuous integration rehearsal (16 of 16 in 1,450 s) and the derivative's whole sign-off with the bench of
       run 24
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15,907 (4 engines)
     - 26_signoff_e4_bench.rst
   * - 27
     - 219d80d to cc8501c
     - release 1.3: the mended RTL laid out anew in release 1.0's outline, whole sign-off with ``--record`` (PASS),
       own checks and hand-off views
     - +59.9
     - 0
     - +7.7
     - 0
     - 0
     - 11,708
     - 27_release_1.3_layout.rst
   * - 28
     - 4686dbf to deafac9
     - e4-1.1: the mended RTL laid out anew in e4-1.0's outline with spare cells, whole sign-off with ``--record``
       (PASS), own checks and hand-off views
     - +43.0
     - 0
     - +9.4
     - 0
     - 0
     - 15,805 (4 engines)
     - 28_release_e4-1.1_layout.rst
   * - 29
     - bbe013c, 29dd6ed
     - release 1.3 and e4-1.1: whole sign-offs with ``--release`` (PASS, every recorded figure repeated), own checks
     - +59.9, +43.0
     - 0
     - +7.7, +9.4
     - 0
     - 0
     - 11,708, 15,805 (4 engines)
     - 29_releases_1.3_e4-1.1.rst
   * - 30
     - 72d555c to c538425
     - release 1.4: the bridge mend in metal alone on release 1.3's rebuilt layout, whole sign-off with ``--record``
       (PASS), own checks and hand-off views
     - +59.9
     - 0
     - +7.7
     - 0
     - 0
     - 11,708
     - 30_release_1.4_metal.rst
   * - 31
     - cc01744
     - e4-1.2: the same mend in metal alone on e4-1.1's rebuilt layout, whole sign-off with ``--record`` (PASS), own
       checks and hand-off views
     - +43.0
     - 0
     - +9.5
     - 0
     - 0
     - 15,805 (4 engines)
     - 31_release_e4-1.2_metal.rst
   * - 32
     - f586e34
     - release 1.4 and e4-1.2: whole sign-offs with ``--release`` (PASS, every recorded figure repeated), own checks
       and hand-off views
     - +59.9, +43.0
     - 0
     - +7.7, +9.5
     - 0
     - 0
     - 11,708, 15,805 (4 engines)
     - 32_releases_1.4_e4-1.2.rst
