==============================================================
Run 30: release 1.4, the bridge mend in metal alone
==============================================================

Release 1.3's APB bridge took a transfer on the ``pclk`` edge before its registers took ``presetn``. After a pulse that
holds no edge, a transfer that the master sets up right after the next edge is sampled on the second edge after the
fall, taken there and performed, then dropped by the reset while the master still holds it, and taken and performed
again on the fifth edge after the rise. The design review's row T16 gives the outcomes. The mend keeps ``take`` low on
the edge on which the first stage of the bridge reset synchronizer already holds the reset, or outside test mode only.
The new pulse trials of ``test=apb_reset`` failed on release 1.3's RTL at three engines (six of six, completion on
the tenth edge and ``smp_ready`` high from the third) and pass on the mended RTL at three, four and five engines.

The change needs one gate in front of the take gate and no flop, which release 1.3's spares give, so it is made in
metal alone, as release 1.2 was. A new layout of the mended RTL was started and stopped at clock tree synthesis once
this was seen. ``make release-1.3`` rebuilds release 1.3 from commit bbe013c, and the patch
``flow/spare_patch_trellis_detector.txt`` rewires the OAI21 ``spare_registers_1_13`` and the inverter
``spare_registers_1_6`` between ``psel``'s port buffer and the take gate ``u_bridge._093_``. The OAI takes the
synchronizer's NOR of the inverted first stage and ``test_mode``, ``test_mode`` itself and ``psel``. The first run of
the stage stopped on the spares' hold against repair (``ODB-0370``), which the stage now lifts for the connection alone.

1. Sign-off
===========

``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit c538425 took 35
minutes, the sign-off command 31 of them. The stage routed six nets, put back no other net's wires, and found no DRC violation and no wiring fault.

.. code-block:: text

   keep_wires: 6 changed nets as routed, 0 other nets given back their released wires
   spare_registers_1_13         Y    setup at SS  2242.5 ps   hold at FF   143.7 ps
   PASS  frozen       13 of 13 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 634 s
   PASS  slack        42 of 42 items passed, 699 s
   PASS  bench        16 of 16 items passed, 1145 s
   PASS  gatesim      24 of 24 items passed, 1712 s
   PASS  mutants      2 of 2 items passed, 1848 s
   SIGNOFF PASS trellis_detector: 29 passed; not applicable: lock, antenna, levels, faults, record

The frozen check held the base layers, the clock tree, the pins, their order, the outline and the masks V5 to M9 to
release 1.3's, with 0 cells added, removed, resized or moved and 6 nets rerouted. A partial run with every layer listed
failed on M1 to M5 and V1 to V4 alone: the new vias to the spares' pins on M1, and a via from M4 to M5 on the
``test_mode`` net. Equivalence proved the layout's netlist equal to the mended RTL. The lock check had nothing to
compare in the clean checkout, and ``signoff lock`` passes in the working tree. The project's own checks passed on the
same layout, and ``make handoff`` wrote the views and reports. The abstract equals release 1.3's.

.. code-block:: text

   8 passed, 0 failed
   FOUR-STATE PASS
   PASS: SLVT is 3.1% of 72251 cells, budget 35%, 0 SLVT flops or latches
   PASS least SRAM clock advance at FF 48.3 ps, budget 40 ps
   PASS every loop of 3 engines closes in one cycle, least slack 270.6 ps
   PASS the abstracts are equal in size, pins and obstructions

2. Before and after
===================

The table sets run 30 against release 1.3's run 27.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 27)
     - release 1.4 (run 30)
   * - setup slack at SS, hold slack at FF
     - +59.9 ps, +7.7 ps
     - +59.9 ps, +7.7 ps
   * - clock skew, latency, slew at TT (sign-off)
     - 25.4, 249.6, 22.6 ps
     - 25.4, 249.6, 22.6 ps
   * - routed cells, wire length
     - 72,251, 599,554 um
     - 72,251, 599,923 um
   * - power at TT, static drop
     - 55.0045 mW, 0.61% (4.26 mV)
     - 55.0048 mW, 0.61% (4.26 mV)
   * - worst APB input setup at SS, at FF
     - 348.3 ps (``paddr[4]``), 156.3 ps (``paddr[7]``)
     - 489.2 ps (``psel``), 239.6 ps (``psel``)
   * - synthesized cells (the sign-off's synthesis of the RTL)
     - 62,609
     - 64,834
   * - mutants, default and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

``psel`` now passes the two spares, about 65 um from the bridge, and its setup arc became the worst APB input arc. It
stays far inside the APB input budget of 2.0 ns. The synthesized count is that of the sign-off's own synthesis of the
mended RTL, which differs from release 1.3's by more than the one gate. The layout keeps release 1.3's netlist.

3. Not checked
==============

The take gate reads the synchronizer's first stage, which therefore has 4.09 ns to settle, the slack at SS of its
worst path through the spares (to the request's clock gate), where a second stage would give it the whole period of
5 ns. The crossing check does not see this, since the stage follows a ``pclk`` register. Zero-delay simulation shows no metastability. The pulse trials let
``presetn`` fall only between a quarter and a half of a period after an edge.
