========================================
Run 22: release e4-1.0 of the derivative
========================================

Release e4-1.0 is commit ee04487. It holds the derivative's layout flow of run 21 (commit 1f18353), the figures that
run 21 recorded and the pending list with the mutant item. This run rebuilt it from a clean checkout under the
sign-off command's release bars, then ran the project's own checks and built the hand-off views on the same layout.

The commands were ``make e4-signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release``, which stopped after the
sign-off command, and then each of the project's checks of ``make e4-signoff`` by its own target at ``THREADS=8``,
``make e4-handoff THREADS=8`` and ``make e4-route-picture THREADS=8``. The hand-off first failed, because the list of
reports that it gathers came out empty (its recipe copied nothing and checked nothing), and passed with the fix of
commit 5397441, which changes no built file. The sign-off command took 53 minutes, the rest 10.

1. Sign-off
===========

The layout is run 21's, byte for byte (DEF SHA-256 5140031a...). Every check passed but the mutant check, and the
recorded figures were repeated. Under the release bars the pending item counts as a failure, so e4-1.0 is not signed
off.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 398 s
   PASS  equiv        6 of 6 items passed, 760 s
   PASS  slack        42 of 42 items passed, 1534 s
   PASS  clocks       16 of 16 items passed, 2119 s
   PASS  ir           2 of 2 items passed, 2358 s
   PASS  drc          3 of 3 items passed, 3060 s
   FAIL  mutants      1 of 2 items passed, 3152 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside) [open: ...]
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_engines=4 bench_cycles=5340 bench_gbps=3.2 synth_cells=85515 die_area_um2=59889
            core_area_um2=58817 cell_area_um2=15907 wire_length_um=8.7103e+05 power_mw=71.595 period_ns=1.25
            setup_slack_ns=0.10264 hold_slack_ns=0.011026 timed_endpoints=86969 exceptions=16
            excepted_endpoints=832 max_delays_ns=16.25 gbps_per_engine=0.8
   SIGNOFF FAIL trellis_detector_e4 (not signed off): 29 passed; failed: mutants

2. Own checks
=============

Every own check passed on the same layout. The table gives their results.

.. list-table::
   :header-rows: 1

   * - check or report
     - result
   * - scan shift, repaired netlist
     - 8 passed, 0 failed; chains of 2,577 and 2,578 flops, 8,119 shift cycles
   * - four-state reset check, four engines
     - ``FOUR-STATE PASS``
   * - Vt mix
     - 3.7% SLVT of 101,036 cells, no SLVT flop or latch
   * - clock report at TT
     - ``clk`` 199.5 to 222.9 ps (23.5 ps), mean 211.6 ps; ``pclk`` 5.8 ps; worst slew 45.0 ps; SRAM advance at FF 50.9
       ps at least
   * - add-compare-select loops, 12 recursions
     - every loop closes in one cycle, least slack +240.7 ps (engine 1, backward)
   * - utilization
     - 45.97% at the floorplan, 48.50% after routing, taps counted
   * - floorplan check
     - every rule passes, utilization 46.67% as placed, channel 54.69 um, both broken copies rejected
   * - abstract
     - V7, M8, V8 and M9 hold no obstruction or pin, and the supply pins are M7 straps
   * - Liberty models
     - 2 of 2 complete

The bank-to-stream report, over four banks and twelve stream registers, and the channel's global-route use:

.. code-block:: text

   endpoints                                2944
   worst slack                             801.7
   median slack                            890.5
   failing endpoints                           0
   wire share, median                       9.0%
   wire share of all path delay            10.2%

   bank                     ends    worst     wire
   u_store.g_bank[0]        2944    855.9     5.6%
   u_store.g_bank[1]        2944    801.7    11.2%
   u_store.g_bank[2]        2944    850.1     4.9%
   u_store.g_bank[3]        2944    820.6     9.7%

   engine path        slack     cell     wire   share   x from     x to channel
   0      store       269.5    951.4     11.0    1.1%     16.6     70.7 clear
   0      read-out    508.7    471.2     57.5   10.9%     63.0    156.4 entered
   2      read-out    462.8    643.1     56.2    8.0%    219.8     77.7 crossed

   layer      guide um     track um      use
   M2            67368       148746    45.3%
   M3           104036       148746    69.9%
   M4            69269       111559    62.1%
   M5            40025       111559    35.9%
   M6            33847        83670    40.5%
   M7            24162        83670    28.9%

The worst stream register is ``g_stream[7]``, at +801.7 ps with 114.7 ps of wire against 341.3 ps of cell delay. The
worst setup path at SS by the router's own extraction is in the input unit's branch metric (+92.9 ps), and the worst
hold path at FF is inside engine 3's soft output (+11.5 ps).

The picture of the README (doc/layout_e4.png) was drawn from this run's DEF.

3. Open and unchecked
=====================

The mutant item of run 21 stays open, listed on the pending list, because the locked testbench cannot be extended. The
SRAM views are typical only, so slacks through the SRAMs, power and the static drop are estimates. The continuous
integration was rehearsed on the same commit from a clean clone with an empty ``HOME``, beside this run: 16 of 16
steps passed in 1,071 s. A second rehearsal, alone on the machine, on commit 6c271e2, which adds only documents, run
records and the hand-off list fix, passed 16 of 16 steps in 1,215 s.
