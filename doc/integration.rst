=====================================
Trellis detector: integration notes
=====================================

1. Block
========

``trellis_detector`` is a flat hard macro in ASAP7 with a rectangular outline of 243.058 x 173.880 um, frozen with the RTL
(run 04).
The drive's controller carries two, one per actuator. Each copy needs the two clocks, the two resets, the APB port, the
two streams and the scan ports of the interface specification, and nothing else.

2. Hand-off views
=================

``make views`` writes the views below into ``build/views``. Figures that rest on the SRAM's typical-only view are
estimates.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - layout
     - ``trellis_detector.gds``
     - the merged stream with the SRAMs and cells
   * - abstract
     - ``trellis_detector.lef``
     - pins, obstructions and supply pins for the chip's place and route
   * - timing at SS and FF
     - ``trellis_detector_ss.lib``, ``trellis_detector_ff.lib``
     - each written in a session of its own from constraints without the driving cells
   * - netlist
     - ``trellis_detector.v``
     - the routed netlist with scan
   * - parasitics
     - ``trellis_detector.spef``
     - extracted from the routed layout
   * - constraints
     - ``trellis_detector.sdc``
     - the functional mode's constraints as the block was signed off against them

3. Pins
=======

The stream pins sit on the south edge on M5, 1.68 um apart, in the order that the front end and the sector decoder
already use: ``smp_valid``, ``smp_last``, ``smp_ready``, sample lanes 0 to 7 LSB first, decision lanes 0 to 7 LSB first,
``dec_valid``, ``dec_last``, ``dec_ready``. Both neighbors abut this edge. The west edge carries the clocks, resets, APB
and scan pins on M4, with ``rst_n`` and ``test_mode`` at its south corner.

4. Timing at the boundary
=========================

The block was closed against the budgets below, at SS 0.63 V 100 C with 5% OCV. Delays count from the mean clock
arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - drive and load
   * - ``smp_*`` inputs, ``dec_ready``
     - 500 ps input delay on ``clk``
     - BUFx2 driver
   * - ``smp_ready``, ``dec_*`` outputs
     - 550 ps output delay on ``clk``
     - 4 fF
   * - APB inputs and outputs
     - 2.0 ns each way on ``pclk``
     - BUFx2 driver, 10 fF
   * - ``rst_n``, ``presetn``, ``test_mode``, ``scan_en``, scan data
     - 40% of their clock in functional mode, 2.0 ns in scan shift
     - BUFx2 driver, 10 fF
   * - ``clk``, ``pclk``
     - 35 ps and 150 ps setup uncertainty, 8 ps hold
     - BUFx4 driver

``rst_n`` must stay low for at least four ``pclk`` cycles, and ``clk`` must run while it is low, because the core
enters reset on a ``clk`` edge. ``smp_ready`` and ``dec_valid`` fall right after the edge on which the core enters
reset, the second or third after ``rst_n`` falls, and never between edges. At power-up both are unknown until ``clk``
has run three cycles with ``rst_n`` low, so the front end and the sector decoder must not leave their own reset before
that.

5. Power
========

The block's supply pins are M7 straps 0.544 um wide at a pitch of 10.8 um. M8 and M9 are free for the chip's grid. The
block was judged with the chip's M8 straps at a pitch of 21.6 um, VDD a quarter pitch and VSS three quarters above each
multiple of it, joined to every M7 strap of their net that they cross, and with 3 mW for each SRAM. The chip's grid
must land its straps at that pitch or closer. The limit of 3% static drop per rail is the block's own, so the chip's
grid above M7 must stay within the rest of the supply's budget.

6. Test
=======

Scan shift runs at 100 MHz on both clocks with ``test_mode`` and ``scan_en`` at 1. The eight chains run from
``scan_in[i]`` to ``scan_out[i]`` and hold 1,888 or 1,889 flops each. Chain 0 starts with the 83 ``pclk`` flops and
passes to ``clk`` flops through a lockup latch. The chain order and the inversion at each flop are in the scan chain
file that the flow writes.
