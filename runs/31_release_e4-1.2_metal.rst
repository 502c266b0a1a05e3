==============================================================
Run 31: e4-1.2, the bridge mend in metal alone
==============================================================

The derivative shares the bridge of release 1.3, so e4-1.1 took a transfer on the ``pclk`` edge before its registers
took ``presetn`` as well (the design review, T16). The mend of run 30 is made the same way on e4-1.1's layout, which
``make release-e4-1.1`` rebuilds from commit 29dd6ed. In that layout ``psel`` reaches the take gate
``u_detector.u_bridge._091_`` through two inverters and the take gate stands 81 um east of the bridge reset
synchronizer, so the patch ``flow/spare_patch_trellis_detector_e4.txt`` uses the OAI21 ``spare_engine1_1_13`` and the
inverter ``spare_engine1_1_6`` of engine 1's east group, the spares nearest to the take gate (46 um).

1. Sign-off
===========

``make e4-signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit cc01744 took 49
minutes, the sign-off command 37 of them. The stage routed six nets and gave four other nets their released wires back,
among them a ``pclk`` tree net that the router had moved aside. It found no DRC violation and no wiring fault.

.. code-block:: text

   keep_wires: 6 changed nets as routed, 4 other nets given back their released wires: clknet_2_0__f_pclk, ...
   spare_engine1_1_13           Y    setup at SS  2130.6 ps   hold at FF   155.4 ps
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  slack        42 of 42 items passed, 491 s
   PASS  bench        16 of 16 items passed, 1749 s
   PASS  mutants      2 of 2 items passed, 2228 s
   SIGNOFF PASS trellis_detector_e4: 30 passed; not applicable: antenna, levels, faults, record

The frozen check held the base layers, the clock tree, the pins, their order, the outline and the masks V5 to M9 to
e4-1.1's, with 0 cells added, removed, resized or moved and 6 nets rerouted. A partial run with every layer listed
failed on M1 to M5 and V1 to V4 alone, as in run 30. This run's checkout lay beside the lock, so the lock check
compared it and passed. The project's own checks passed on the same layout (8 of 8 chains shift, the four-state check,
3.9% SLVT, least SRAM clock advance 46.5 ps at FF, least add-compare-select slack 225.8 ps), and ``make e4-handoff``
wrote the views and reports. The abstract equals e4-1.1's.

2. Before and after
===================

The table sets run 31 against e4-1.1's run 28.

.. list-table::
   :header-rows: 1

   * - figure
     - e4-1.1 (run 28)
     - e4-1.2 (run 31)
   * - setup slack at SS, TT, FF
     - +43.0, +283.6, +371.9 ps
     - +43.0, +283.5, +370.9 ps
   * - hold slack at FF, SS
     - +9.4, +27.7 ps
     - +9.5, +27.8 ps
   * - clock skew, latency, slew at TT (sign-off)
     - 26.4, 271.1, 22.2 ps
     - 26.4, 271.1, 22.2 ps
   * - routed cells, wire length
     - 99,339, 880,292 um
     - 99,339, 880,600 um
   * - power at TT, static drop on ``VDD``
     - 71.222 mW, 0.736% (5.15 mV)
     - 71.222 mW, 0.736% (5.15 mV)
   * - worst APB input setup at SS, at FF
     - 494.2 ps (``paddr[2]``), 222.2 ps (``paddr[2]``)
     - 563.5 ps (``psel``), 250.0 ps (``psel``)
   * - latest ``pclk`` to ``pready`` at SS
     - 444.3 ps
     - 444.4 ps
   * - mutants, default and control
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20

The take gate reads the synchronizer's first stage, which has 4.14 ns to settle at SS, the slack of its worst path
through the spares. The worst hold path still runs from ``pwdata[6]`` into the bridge's ``write_data[6]``, 0.1 ps later
than in run 28. The synthesized count of the figures (85,001) is that of the sign-off's own synthesis of the mended
RTL, and the layout keeps e4-1.1's netlist (84,873 synthesized).

3. Not checked
==============

As in run 30, zero-delay simulation shows no metastability of the synchronizer's first stage, and the crossing check
does not see it.
