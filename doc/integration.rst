=====================================
Trellis detector: integration notes
=====================================

1. Block
========

``trellis_detector`` is a flat hard macro in ASAP7. Its die is a rectangle of 243.058 x 173.880 um with the core of
240.894 x 171.720 um placed 1.08 um inside it, and its origin is the lower left corner. The outline was fixed at the RTL
freeze (run 04 of the run records). The block runs at 800 MHz with three window engines and six 64x256 SRAMs, and
delivers 2.4 Gb/s.

The drive's controller carries two copies, one per actuator. Each copy needs the two clocks, the two resets, the APB
port, the two streams and the scan ports of the interface specification (section 1), and its supply on the M7 pins of
section 9. It needs nothing else.

These notes describe release 1.4. It mends the APB bridge of release 1.3, which took a transfer on the ``pclk`` edge
before its registers took ``presetn``, in metal alone on two of release 1.3's spare cells (section 17). Its cells,
clock trees, pins and outline are release 1.3's, and so are the masks of the base layers and of V5 to M9. Release 1.3
mends four faults of release 1.2's RTL (section 16). Its bridge reset adds flops, so that change could not be made on
release 1.2's layout in metal alone, and release 1.3 is laid out anew by the project's flow in release 1.0's outline,
with release 1.0's floorplan scripts, pins and power grid. Its pins, their order, its outline and its abstract are
release 1.2's, so a chip built with release 1.2 or 1.3 takes release 1.4 without changing its floorplan. Figures come
from run 30 of the run records, the whole sign-off of release 1.4, unless another run is named; run 32, its release
run on commit f586e34, repeated every recorded figure. Release 1.3 is commit bbe013c, which runs 27 and 29 signed off.

Release 1.2 was made on release 1.1's layout in metal alone, and release 1.1 was a functional change on release 1.0's
layout (commit ffd721c). Sections 13, 14, 16 and 17 list what each release changed. Figures of release 1.2 come from runs
14 and 15, those of release 1.1 from runs 11 and 12, and those of release 1.0 from runs 06 and 07. Section 15 describes
the four-engine derivative, a separate macro with the detector's ports and function.

2. Hand-off views
=================

``make views`` writes the views into ``build/views`` from the layout of release 1.4 (``build/pnr_spare``), which
sign-off judges. That is release 1.3's repaired layout, rebuilt from its commit, with the change in metal. The table
gives each view and what it was made from.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``trellis_detector.gds``
     - the stream of the layout, merged with the cell layouts. The SRAM cells are empty, because the kit has
       no layout of ``fakeram7_64x256``
   * - abstract
     - ``trellis_detector.lef``
     - the layout, written with each occupied layer obstructed (section 8)
   * - timing at SS
     - ``trellis_detector_ss.lib``
     - the layout at SS (0.63 V, 100 C) with the SPEF below, in a separate session (section 7)
   * - timing at FF
     - ``trellis_detector_ff.lib``
     - the layout at FF (0.77 V, 0 C) with the same SPEF, in a separate session
   * - netlist
     - ``trellis_detector.v``
     - the routed netlist of the layout, with scan, clock trees and repair buffers
   * - parasitics
     - ``trellis_detector.spef``
     - extracted from the layout's wires with the platform's extraction rules. ASAP7 has one set of RC
       values, so the same file serves SS and FF
   * - layout database
     - ``trellis_detector.def``
     - a copy of the layout's DEF
   * - constraints
     - ``trellis_detector_func.sdc``, ``trellis_detector_shift.sdc``
     - the functional and scan-shift modes, as sign-off timed them
   * - pin order
     - ``trellis_detector_pins.csv``
     - read from the routed layout, with each pin's place along its edge, name, direction, edge, layer and centre in um
   * - scan chains
     - ``trellis_detector_chains.tsv``
     - release 1.3's chains as stitched after placement, which the change keeps, in shift order (section 10.2)

The Liberty models are written one corner a session, because with both corners loaded the FF model takes the SS
clock-to-output delays. They are written from the functional constraints without the ports' driving cells, so that
the chip's drivers are not counted twice.

``make handoff`` builds the views and gathers into ``build/views/reports`` the reports of the last ``make signoff`` in
the same build folder, and fails when one is missing or older than the layout. Views and reports describe one layout
only when they come from one build. The reports are listed below.

.. list-table::
   :header-rows: 1

   * - report
     - content
   * - sign-off
     - the sign-off command's report with its verdict and summary lines
   * - scan shift
     - simulation of the routed netlist shifting through all eight chains
   * - four-state reset
     - simulation from an unknown state, in which no control output may stay unknown after reset
   * - Vt mix
     - SLVT share of the routed cells and the count of SLVT flops
   * - clock
     - skew, insertion delay and SRAM clock advance of the built trees
   * - bank-to-stream and channel
     - bank-to-stream paths at SS on extracted parasitics (slack, wire and cell delay) and global-route use per layer
       over the crossbar channel
   * - worst port arcs
     - the worst arc of each port group in each Liberty model (section 7.2)
   * - worst paths
     - the ten worst setup paths at SS and the five worst hold paths at FF in the functional mode, on extracted
       parasitics, with unit, logic depth, cell delay and wire delay
   * - add-compare-select loops
     - slack of each engine's forward, backward and warm-up recursion at SS on extracted parasitics, each of which
       must close in one cycle
   * - utilization
     - the cells in the core by kind, at the floorplan and after routing and repair
   * - abstract
     - layers obstructed, signal pins by layer and supply straps of the LEF, with the check that V7, M8, V8 and M9 hold
       nothing (section 8)
   * - abstract against release 1.3
     - size, pins and obstructions of the abstract compared with release 1.3's, which must be equal
   * - worst port arcs of release 1.3
     - the same table for release 1.3's Liberty models, rebuilt from its commit, beside release 1.4's

3. Pins
=======

3.1 Edges and layers
--------------------

Signal pins are placed on two edges. The south edge (y = 0), a long edge, carries both streams on M5 in the order that
the front end and the sector decoder already use, and both neighbors abut it. The west edge (x = 0) carries the clocks,
resets, scan and APB on M4. The north and east edges have no signal pins. Each pin is a shape of 0.024 x 0.084 um on
its layer at the die edge, its long side pointing into the block.

The positions below are pin centres in um from the lower left corner. They were read from the repaired routed
layout of run 06 (``build/pnr_route/eco/final.def``). Release 1.3's layout has the same pins in the same order, which
sign-off's frozen check confirms against release 1.2's layout (run 27). ``trellis_detector_pins.csv`` lists all pins.

3.2 South edge
--------------

The south pins are spread evenly from x = 10 um to x = 233 um and snapped to the M5 tracks. Adjacent pins are
therefore 1.680 um apart (35 tracks), with a step of 1.632 um (34 tracks) at about one pin in seventeen. Lane k of a
stream holds bits 8k to 8k+7, and its bits run LSB first from west to east. The table lists the groups from west to
east.

.. list-table::
   :header-rows: 1

   * - group
     - first pin
     - x (um)
     - last pin
     - x (um)
   * - sample valid and last
     - ``smp_valid``
     - 9.996
     - ``smp_last``
     - 11.676
   * - sample ready
     - ``smp_ready``
     - 13.356
     -
     -
   * - sample lane 0
     - ``smp_data[0]``
     - 15.036
     - ``smp_data[7]``
     - 26.748
   * - sample lane 1
     - ``smp_data[8]``
     - 28.428
     - ``smp_data[15]``
     - 40.188
   * - sample lane 2
     - ``smp_data[16]``
     - 41.868
     - ``smp_data[23]``
     - 53.628
   * - sample lane 3
     - ``smp_data[24]``
     - 55.260
     - ``smp_data[31]``
     - 67.020
   * - sample lane 4
     - ``smp_data[32]``
     - 68.700
     - ``smp_data[39]``
     - 80.460
   * - sample lane 5
     - ``smp_data[40]``
     - 82.140
     - ``smp_data[47]``
     - 93.852
   * - sample lane 6
     - ``smp_data[48]``
     - 95.532
     - ``smp_data[55]``
     - 107.292
   * - sample lane 7
     - ``smp_data[56]``
     - 108.972
     - ``smp_data[63]``
     - 120.684
   * - decision lane 0
     - ``dec_data[0]``
     - 122.364
     - ``dec_data[7]``
     - 134.124
   * - decision lane 1
     - ``dec_data[8]``
     - 135.804
     - ``dec_data[15]``
     - 147.516
   * - decision lane 2
     - ``dec_data[16]``
     - 149.196
     - ``dec_data[23]``
     - 160.956
   * - decision lane 3
     - ``dec_data[24]``
     - 162.636
     - ``dec_data[31]``
     - 174.348
   * - decision lane 4
     - ``dec_data[32]``
     - 176.028
     - ``dec_data[39]``
     - 187.788
   * - decision lane 5
     - ``dec_data[40]``
     - 189.468
     - ``dec_data[47]``
     - 201.180
   * - decision lane 6
     - ``dec_data[48]``
     - 202.860
     - ``dec_data[55]``
     - 214.620
   * - decision lane 7
     - ``dec_data[56]``
     - 216.300
     - ``dec_data[63]``
     - 228.012
   * - decision valid and last
     - ``dec_valid``
     - 229.692
     - ``dec_last``
     - 231.372
   * - decision ready
     - ``dec_ready``
     - 233.052
     -
     -

3.3 West edge
-------------

The west edge holds two groups. The core group at its south end carries the core clock, reset and scan pins at a
spacing of 1.344 or 1.392 um. The APB group at its north end, above the west window stores, carries the APB clock,
reset and bus at a spacing of 0.288 or 0.336 um. The table lists the pins from south to north.

.. list-table::
   :header-rows: 1

   * - group
     - first pin
     - y (um)
     - last pin
     - y (um)
   * - core reset and test mode
     - ``rst_n``
     - 9.996
     - ``test_mode``
     - 11.340
   * - scan outputs
     - ``scan_out[7]``
     - 12.732
     - ``scan_out[0]``
     - 22.236
   * - scan inputs
     - ``scan_in[7]``
     - 23.580
     - ``scan_in[0]``
     - 33.084
   * - scan enable
     - ``scan_en``
     - 34.428
     -
     -
   * - core clock
     - ``clk``
     - 35.820
     -
     -
   * - APB response (``pslverr``, ``pready``)
     - ``pslverr``
     - 138.060
     - ``pready``
     - 138.348
   * - read data
     - ``prdata[31]``
     - 138.684
     - ``prdata[0]``
     - 148.428
   * - write data
     - ``pwdata[31]``
     - 148.764
     - ``pwdata[0]``
     - 158.508
   * - address
     - ``paddr[11]``
     - 158.844
     - ``paddr[0]``
     - 162.300
   * - APB control (``pwrite``, ``penable``, ``psel``)
     - ``pwrite``
     - 162.636
     - ``psel``
     - 163.260
   * - APB reset and clock
     - ``presetn``
     - 163.548
     - ``pclk``
     - 163.884

``rst_n`` and ``test_mode`` take the south corner because in test mode both reach the stream handshakes at the far
end of the south edge without a register.

4. Clocks
=========

The block has two clock inputs, each feeding clock trees built inside the block. The table gives their periods and
the uncertainty that the block was closed with.

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - setup uncertainty
     - hold uncertainty
     - driver assumed
   * - ``clk``
     - 1,250 ps
     - 10,000 ps
     - 35 ps
     - 8 ps
     - ``BUFx4_ASAP7_75t_R``
   * - ``pclk``
     - 5,000 ps
     - 10,000 ps
     - 150 ps (35 ps in shift)
     - 8 ps
     - ``BUFx4_ASAP7_75t_R``

In functional mode ``pclk`` is asynchronous to ``clk``. The clocks meet only at the bridge's request and acknowledge
and at the core reset and sector status, each through a two-stage synchronizer, and the address, data and response
that the handshake holds stable are bounded to one ``clk`` period (the specification, section 11.1). The chip
therefore need not balance the two clocks in functional mode. In scan shift both ports are driven from one test clock
(section 10).

The flow builds each tree for zero skew from SLVT buffers, in clusters of up to 32 sinks within 25 um. The SRAM clock
pins are taken off the tree before it is built, and each SRAM is then clocked through a buffer beside its pin, tapped
from the latest net of the ungated ``clk`` tree within 120 um that leaves at least 45 ps of advance at FF. The SRAMs
are clocked ahead of the register leaves because the SRAM's typical-only view asks 50 ps of hold on each input at all
corners (the specification, section 13.2). The chip sees this advance only through the block's hold margin. A clock
gate that sees more than 40 ps of slew at SS after placement gets a buffer of its own near its clock pin, 34 gates in
run 27. The SRAM taps and the buffer at each port that meets logic are held through the later timing repair, so that
no port is left on logic.

After routing the ECO stage balances the trees by Vt. A tree buffer whose branch holds a register more than 27 ps
earlier than the latest register at SS (4 ps on ``pclk``) takes a slower Vt of the same footprint, as long as no
register below it passes the latest. Branches that clock an SRAM keep their buffers, and no wire moves. In run 27 this
slowed 8 buffers of ``clk`` and 3 of ``pclk``.

The table gives the trees of release 1.3 by sign-off's clock check and the project's clock report (run 27), beside
release 1.2's (run 14).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 27)
     - release 1.2 (run 14)
   * - clock latency of ``clk`` at SS (sign-off)
     - 249.6 ps
     - 296.6 ps
   * - clock skew, port skew (sign-off)
     - 25.4 ps, 12.7 ps
     - 29.5 ps, 16.7 ps
   * - clock slew at TT, worst register clock pin (sign-off), against the limit of 60 ps
     - 22.6 ps
     - 58.1 ps
   * - register arrivals of ``clk`` at SS and FF, earliest to latest (clock report)
     - 236.8 to 262.0 ps, 148.8 to 170.9 ps
     - 281.5 to 311.0 ps, 170.4 to 193.2 ps
   * - SRAM clock advance at FF, least over the six SRAMs (clock report), at least 40 ps required
     - 48.3 ps
     - 45.5 ps

The clock report of run 27 also gives the ``pclk`` registers at SS from 109.9 to 112.4 ps, and the worst clock slew at
TT as 29.8 ps at a clock gate and 30.3 ps at an SRAM.

5. Resets
=========

5.1 Each reset alone
--------------------

The block has two active-low resets, ``rst_n`` for the core on ``clk`` and ``presetn`` for the APB bridge on ``pclk``.
Either can be asserted alone, and the outcome at the ports is specified in the interface specification, section 4. The
table gives the outline and the section that holds the rules.

.. list-table::
   :header-rows: 1

   * - reset
     - during reset
     - after release
     - interface specification
   * - ``rst_n`` alone
     - ``smp_ready`` and ``dec_valid`` are 0 from the ``clk`` edge on which the core enters reset. APB accesses other
       than ``BSTATUS`` are refused while ``BSTATUS.CORE_READY`` is 0
     - ``smp_ready`` stays 0 until firmware sets ``CTRL.ENABLE``. A cut sector ends without ``dec_last`` and sets
       ``BSTATUS.SECTOR_CUT``
     - section 4.1
   * - ``presetn`` alone
     - ``pready`` is 0 from the moment ``presetn`` falls, and the bridge's registers take the reset from the third
       ``pclk`` edge after it. The detector keeps running and the streams are not affected
     - the bridge acts again from the fifth ``pclk`` edge after ``presetn`` rises
     - section 4.2
   * - both
     - the block is in its reset state
     - released in either order
     - section 4.3

5.2 Rules for the chip
----------------------

The chip's reset controller must meet the rules below.

* ``rst_n`` must stay low for at least four ``pclk`` cycles (20 ns at 200 MHz), and ``clk`` must run while it is low,
  because both edges of ``rst_n`` pass a two-stage synchronizer on ``clk``.
* At power-up ``smp_ready`` and ``dec_valid`` are unknown until ``clk`` has run three cycles with ``rst_n`` low. The
  front end and the sector decoder must stay in reset until then.
* ``presetn`` clears the APB reset synchronizer asynchronously, so ``pready`` falls without a clock, and the
  specification sets no minimum width for it beyond that of the synchronizer flops' clear pin. The bridge's registers
  take the reset through a second, sampled synchronizer on ``pclk`` edges, so ``pclk`` must run for the bridge to enter
  and leave reset. On the first ``pclk`` edge after ``presetn`` falls the bridge still takes the bus, so the APB
  master, which is reset with the bridge, must keep its outputs synchronous to ``pclk`` and within the protocol there.
  On the second edge the bridge takes no new transfer, so a transfer that the master starts after the first edge is
  taken once the bridge acts again and is performed once. The master must end a transfer that ``presetn`` cuts
  (``psel`` low) before the fifth ``pclk`` edge after ``presetn`` rises, or the bridge takes it as a new access. What
  a cut read returns and whether a cut write is performed is given for each phase of the transfer in the interface
  specification, section 4.2.
* A transfer that the register file has acted on completes with its value, or is refused with ``pslverr``, when a
  core reset follows. Which of the two is given by the edge on which the core enters reset, in the interface
  specification, section 4.1.
* ``pclk`` may stop between transfers, but it must run from four ``pclk`` cycles before ``rst_n`` falls until
  ``BSTATUS.CORE_READY`` reads 1 again (the interface specification, section 4.4).
* ``test_mode`` must be 0 in functional mode, because it bypasses both reset synchronizers.

A power-up sequence that meets these rules is given below.

#. Hold ``rst_n`` and ``presetn`` low, with ``test_mode`` and ``scan_en`` at 0.
#. Run ``clk`` and ``pclk`` until ``clk`` has run three cycles and ``pclk`` four cycles.
#. Release both resets, in either order.
#. Wait until ``BSTATUS.CORE_READY`` reads 1, then configure the block (the interface specification, section 3.3)
   and set ``CTRL.ENABLE``.

6. Timing at the boundary
=========================

Port delays count from the mean clock arrival at the block's registers (249.6 ps after the ``clk`` port at SS in run
27), not from the clock port. A neighbor whose registers see the same edge at that time has the whole budget. The block
was closed against the budgets below at SS (0.63 V, 100 C) and checked for hold at FF (0.77 V, 0 C) and SS, with 5% OCV.
The table gives the functional mode, in which ``scan_en`` and ``test_mode`` are held at 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min
     - output delay, max and min
     - driver or load
   * - ``smp_valid``, ``smp_last``, ``smp_data``, ``dec_ready``
     - ``clk``
     - 500 ps, 0 ps
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``smp_ready``, ``dec_valid``, ``dec_last``, ``dec_data``
     - ``clk``
     -
     - 550 ps, 0 ps
     - 4 fF
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - 2,000 ps, 0 ps
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     -
     - 2,000 ps, 0 ps
     - 10 fF
   * - ``scan_in``
     - ``clk``
     - 500 ps (40% of the period), 0 ps
     -
     - ``BUFx2_ASAP7_75t_R``
   * - ``scan_out``
     - ``clk``
     -
     - 500 ps (40% of the period), 0 ps
     - 10 fF

The two resets are timed as asynchronous inputs, each with a ``BUFx2_ASAP7_75t_R`` driver and an input delay of 40%
of its clock's period. ``rst_n`` reaches only the D pin of the core reset synchronizer's first stage, and
``presetn`` only the clear pins of the APB reset synchronizer and, through them, the first stage of the bridge reset
synchronizer and ``pready``. Each path is bounded by a maximum delay of one period of its clock (1,250 ps and 5,000
ps), which counts the input delay and the wire inside the block, and has no hold check.

In scan shift each port has 2,000 ps of input or output delay against its clock at 10 ns, each output is loaded
with 10 fF, and ``scan_en`` and ``test_mode`` are held at 1.

The table gives the slack with which sign-off's slack check closed the whole block, these budgets included, beside
release 1.2's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 27)
     - release 1.2 (run 14)
   * - setup slack at SS, TT and FF
     - +59.9, +306.1 and +392.7 ps
     - +78.6, +270 and +362 ps
   * - hold slack at FF, TT and SS
     - +7.7, +11.3 and +19.5 ps
     - +7.7 ps at FF, +23.4 ps at SS
   * - stream ports' reset path at SS, from the core reset register to ``dec_valid``
     - +353.7 ps
     -
   * - scan shift setup slack at SS
     - +4.67 ns
     - +4.58 ns

The worst setup path lies in the input unit's branch metric, from ``distance[0][1]`` to ``record[0]`` of
``g_position[0]``. The worst hold path at FF runs from engine 1's ``backward_restart_q`` to a scan input in its
read-out, and the worst from a port is ``pwdata[29]`` into the bridge at +8.6 ps (the project's path report, run 27).
Paths through the SRAMs rest on their typical-only view, so their figures are estimates.

7. Liberty models
=================

7.1 Content
-----------

Each model describes the block as one cell, timed from its ports. The arcs are those of the functional constraints
with propagated clocks and the SPEF of section 2, and they include the constraints' derates (5% on cells and nets, 10%
on the SRAMs). A model holds the items below.

* Setup and hold of each stream input against ``clk`` and of each APB input against ``pclk``.
* Clock-to-output delays of each output from its clock, longest and shortest, as tables over the output load.
* The capacitance, minimum pulse width and insertion delay (shortest and longest clock tree path) of each clock pin.
* The capacitance and slew limit of each input, and the load limit of each output.
* The cell area, which is the sum of the block's cells.

Each model holds the leakage of the whole block at its corner as the cell's leakage (1.261 mW at SS, 0.815 mW at FF in
run 27, against release 1.2's 1.122 mW and 0.800 mW), and no internal or switching power. The power of the workload run
is given in section 9.3. In functional mode no path runs from an input to an output without a register (the
specification, section 13.1). Liberty cannot carry the maximum-delay bounds of ``rst_n``, ``presetn`` and the clock
crossings (section 6). A chip that times the block flat from its netlist and SPEF takes them from the hand-off
constraints.

The SS model uses the SS cell libraries and the FF model the FF ones. The SRAM has a typical view only (0.7 V, 25 C),
which both models use. An arc whose worst path ends at an SRAM pin therefore rests on that view, and its figure is an
estimate.

7.2 Worst port arcs
-------------------

The table holds the worst arc of each port group in each model of run 30, as ``make handoff`` lists them in
``reports/liberty_arcs.txt``, beside release 1.3's from ``reports/liberty_arcs_release_1.3.txt``. Arcs are read at
20 ps transition on clock and data pins and at the output loads of the functional constraints. Setup and hold give the
largest requirement of the group, and clock to output the latest late arc and the earliest early arc. ``paddr[0]`` and
``paddr[1]`` are not read by the design and have no arcs.

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - SS
     - FF
     - release 1.3, SS and FF
   * - ``smp_valid``, ``smp_last``, ``smp_data``, ``dec_ready``
     - setup to ``clk`` rising
     - 326.9 ps (``smp_valid``)
     - 151.8 ps (``smp_valid``)
     - the same
   * - ``smp_valid``, ``smp_last``, ``smp_data``, ``dec_ready``
     - hold to ``clk`` rising
     - 182.4 ps (``smp_data[32]``)
     - 121.0 ps (``smp_data[29]``)
     - the same
   * - ``smp_ready``, ``dec_valid``, ``dec_last``, ``dec_data``
     - ``clk`` to output, latest
     - 540.8 ps (``dec_valid``)
     - 337.3 ps (``dec_valid``)
     - the same
   * - ``smp_ready``, ``dec_valid``, ``dec_last``, ``dec_data``
     - ``clk`` to output, earliest
     - 329.1 ps (``dec_data[10]``)
     - 194.3 ps (``dec_data[10]``)
     - the same
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - setup to ``pclk`` rising
     - 489.2 ps (``psel``)
     - 239.6 ps (``psel``)
     - 348.3 ps (``paddr[4]``), 156.3 ps (``paddr[7]``)
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - hold to ``pclk`` rising
     - 58.8 ps (``pwdata[29]``)
     - 38.2 ps (``pwdata[29]``)
     - the same
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk`` to output, latest
     - 316.9 ps (``pready``)
     - 172.2 ps (``pready``)
     - the same
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk`` to output, earliest
     - 208.2 ps (``prdata[1]``)
     - 112.2 ps (``prdata[28]``)
     - 206.9 ps, 111.8 ps (``prdata[0]``)
   * - ``clk``, ``pclk``
     - pin capacitance
     - 2.46 fF, 4.67 fF
     - 2.96 fF, 5.16 fF
     - the same

The input hold requirements are large because the clock reaches the input registers through the block's tree, about
250 ps at SS, while the data reach them through short paths. ``psel`` reaches the bridge's take gate through the two
spare cells of release 1.4 (section 17), so its setup is the worst of the APB inputs, against the APB input budget of
2.0 ns. Section 16 gives how far the arcs moved from release 1.2's.

8. Abstract and layers
======================

Signals use M2 to M7 inside the block, and M1 carries the cells' pins and rails. M8 and M9 are left to the chip's power
grid, and the routed layouts of runs 06 and 27 have no wire on them. The abstract is written with each occupied layer
obstructed over the whole outline, so it blocks M1 to M7 and leaves M8 and M9 free. Its pins are the signal pins of
section 3 and the supply pins ``VDD`` and ``VSS``, which are the M7 straps of section 9.1. These properties follow from
how the abstract is written, and ``make handoff`` checks them in the LEF (``reports/abstract.txt``). In runs 06, 08 and
27 the LEF obstructs M1 to M7 and the Vt layers over the whole outline, holds nothing on V7, M8, V8 or M9, and has 103
signal pins on M4, 134 on M5, and 22 ``VDD`` and 23 ``VSS`` straps on M7, 0.544 um wide at a pitch of 10.8 um.

ASAP7 has no antenna rules, and sign-off judged no antennas (runs 06, 08 and 27).

9. Power
========

9.1 Supply pins
---------------

The block has one supply, ``VDD`` and ``VSS``. Its pins are the M7 straps of its grid, 0.544 um wide, running north
to south from y = 1.071 um to y = 172.809 um. The straps of each net are 10.8 um apart, and the two nets alternate
every 5.4 um. The table gives the straps as read from the routed layout of run 06, which release 1.3's abstract
repeats (run 27).

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - first centre x (um)
     - last centre x (um)
     - pitch
   * - ``VDD``
     - 22
     - 8.480
     - 235.280
     - 10.8 um
   * - ``VSS``
     - 23
     - 3.080
     - 240.680
     - 10.8 um

Below M7 the grid has M5 and M6 straps at a pitch of 5.4 um and M1 and M2 rails under the rows, and a macro grid on M5
and M6 reaches the SRAMs' supply pins on M4 (the specification, section 12.3).

9.2 Chip grid and sources
-------------------------

The block expects the chip's M8 straps to run east to west at a pitch of 21.6 um for each net, ``VDD`` at
y = 5.4 + 21.6 k um and ``VSS`` at y = 16.2 + 21.6 k um, each joined by vias to each M7 strap of its net that it
crosses. The static drop was judged with a source at each of those crossings, 176 for ``VDD`` and 184 for ``VSS``, as
the power grid stage lists them in ``signoff/power_sources.toml``. A chip grid with a coarser M8 pitch or fewer vias to
the M7 straps must judge the block's drop again.

9.3 Drop and power
------------------

The block's share of the static drop is 3% per rail, measured from its M7 pins. The drops of the chip's grid and of the
block add, so the chip's grid above M7 must keep its drop within the rest of the supply's budget. Sign-off's IR check
read the drop at the power of the workload run at TT (0.7 V), with 3 mW for each SRAM, the power assumed for the SRAMs.
The table gives the drop and that power for release 1.3 beside release 1.2. Both come from the typical cell libraries,
the SRAM's typical-only view, the extracted parasitics and the activity of the testbench's workload run, so they are
estimates, and the power leaves out glitches. No power figure was made at SS or FF.

.. list-table::
   :header-rows: 1

   * - figure at TT
     - release 1.3 (run 27)
     - release 1.2 (run 14)
   * - static drop, ``VDD`` and ``VSS``
     - 0.60% (4.18 mV) and 0.61% (4.26 mV)
     - 0.59% (4.2 mV) at worst
   * - power of the workload run
     - 55.0 mW
     - 54.0 mW
   * - of which the SRAMs
     - 32.2 mW
     - 32.2 mW
   * - leakage
     - 0.86 mW
     - 0.82 mW

10. Test
========

10.1 Modes
----------

The block has two modes. In functional mode ``scan_en`` and ``test_mode`` are 0 and ``scan_out`` is don't-care. In
scan shift ``test_mode`` and ``scan_en`` are 1, both clock ports run at 100 MHz, and eight chains run from
``scan_in[i]`` to ``scan_out[i]``. ``test_mode`` turns all clock gates on and bypasses both reset synchronizers (the
interface specification, section 5). No capture mode is constrained or simulated.

To enter scan shift, set ``test_mode`` and ``scan_en`` to 1 with ``rst_n`` and ``presetn`` held high, and drive both
clock ports from one 100 MHz test clock. Apply ``scan_in`` after a rising edge and sample ``scan_out`` before the next
one. Each chain ends in a ``clk`` flop, which drives its ``scan_out`` port through a dedicated buffer. The scan shift
simulation of run 27 applied ``scan_in`` 4 ns after each rising edge, sampled ``scan_out`` 1 ns before the next, and ran
``pclk`` 2 ns ahead of ``clk``. All eight chains of the routed netlist passed in 6,301 shift cycles at 100 MHz.

10.2 Chains
-----------

The chains hold 15,771 scan flops, stitched anew after placement. The 14 synchronizer flops and the 28 spare flops
(section 12) are on no chain. Chain 0 starts with the 83 ``pclk`` flops, passes through the lockup latch
``scan_lockup_0`` (``DLLx1_ASAP7_75t_R`` on ``pclk``, open while ``pclk`` is low) and continues with ``clk`` flops.
The ASAP7 scan flops have only an inverted output, so a chain with an odd number of flops shows at ``scan_out`` the
complement of what entered at ``scan_in``. The table gives the chains of run 27.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - clocks
     - ``scan_out`` shows
   * - 0
     - 1,972
     - 83 on ``pclk``, lockup latch, 1,889 on ``clk``
     - true value
   * - 1 and 2
     - 1,972 each
     - ``clk``
     - true value
   * - 3 to 7
     - 1,971 each
     - ``clk``
     - complement

The flow writes the chain file ``build/pnr/scan_chains.tsv`` (``trellis_detector_chains.tsv`` of the hand-off), which
holds the cells of each chain in shift order with their chain, position, instance, cell, clock and inversion. Its
instance names match the routed netlist. Its cell column gives each cell as stitched, and the timing repair has since
resized 404 of them (the scan shift report of run 27). It replaces release 1.2's file, and the order of every chain is
new.

11. Known weaknesses and estimates
==================================

The table lists what a chip team must know of the block's limits and estimates, with the run or document that
states it.

.. list-table::
   :header-rows: 1

   * - weakness or estimate
     - effect for the chip
     - source
   * - The SRAM is the kit's ``fakeram7_64x256``, with a typical-only Liberty view and no layout.
     - Its arcs in both models are estimates, derated 10%. Its cells are empty in the GDS, so the chip's DRC and LVS
       see no SRAM layout.
     - the specification, section 13.2, and the layout stream
   * - Hold at FF has +7.7 ps of slack, on a scan input in engine 1's read-out.
     - Little margin remains where the chip's flat timing reads the block's hold worse than the block alone.
     - run 27
   * - The deck reported 45,677 markers in 13 rules that stock ASAP7 blocks also break, and sign-off does not judge
       them. It ran on 90 of the die's 450 windows.
     - The chip's DRC will show them.
     - run 27
   * - The SRAM power for the static drop is the assumed 3 mW each, and the power figures rest on the typical views.
     - The drop of 0.61% and the power of 55.0 mW are estimates. The Liberty models hold leakage only.
     - run 27
   * - No capture mode is timed or simulated, and no test patterns are delivered.
     - The chip's test flow must add them.
     - section 10
   * - The cell count lies well over the estimate of 50,000 cells: 62,609 synthesized and 72,251 standard cells after
       routing and repair, spare cells included. They fill 51.2% of the frozen core with the SRAMs, taps and end caps.
     - None at the boundary, since the outline did not change.
     - run 27 (utilization report)
   * - With the default events every nonzero syndrome has a candidate.
     - ``UNCORRECTED`` counts only when events are disabled.
     - the specification, section 10.4
   * - On equal sums the lowest state is the prior state of a window, even where its branch into position 0 disagrees
       with the decision.
     - The review of the fixes met this 16 times in 27,432 noisy windows, and no correction came out worse.
     - the specification, section 10.4
   * - At three engines the mutant check catches 30 of the 30 mutants of the default draw and 18 of the 20 in
       control. Control mutants 92, in engine 1's error filter, and 108, engine 1's event scorer with ``sum_valid``
       stuck at 1, survive. No run wraps the 32-bit sector count or counters, and the wrap run, which takes
       ``INDEX``, the capture's sector count and the counters' carries across their wraps, runs in the continuous
       integration but not in the sign-off command's mutant check.
     - None at the ports within the specified use. The event scorer's survivor shows only after an ``rst_n`` pulse
       shorter than specified.
     - run 27, the specification, section 10.4
   * - Release 1.3 is a new layout. Against release 1.2's layout, sign-off counts 65,618 cells moved, 6,632 added,
       8,372 removed and 37,473 resized, and 83,657 nets routed anew.
     - Every base layer and every mask from M1 to M7 differs from release 1.2's, so a mask set built for release 1.2
       is not reused. V7, M8, V8 and M9 hold nothing in either release.
     - run 27
   * - The worst port arcs moved with the new clock trees (section 16). The stream inputs' setup rose by 37.0 ps at
       SS, and the earliest ``clk`` to output fell by 41.3 ps at SS and 21.8 ps at FF.
     - A chip timed with release 1.2's Liberty models must be timed again with release 1.3's, its receivers' hold on
       the decision stream included.
     - run 27
   * - Release 1.4 is a change in metal on release 1.3's layout, which changes the masks M1 to M5 and V1 to V4.
     - A mask set built for release 1.3 keeps its base masks and V5 to M9.
     - run 30
   * - The bridge's take gate reads the first stage of the bridge reset synchronizer, through two spare cells.
     - That stage has 4.09 ns of the 5 ns ``pclk`` period to settle at SS, where a second stage would give it the whole
       period.
     - run 30
   * - The port latency of a sector is specified with both streams running without a gap since the last core
       reset.
     - After a gap in either stream the latency is not specified.
     - the specification, section 9.6

12. Spare cells
===============

Release 1.3 carries spare cells, so that a later change can be made in metal alone. The flow places two groups for each
unit, one at the centre of the west half of the unit's registers and one at the centre of the east half, before the
legal placement, which finds them free sites there. Each group holds a tie cell (``TIELOx1_ASAP7_75t_R``) and 18
spares whose inputs, and the flops' clock, scan input and scan enable, are tied to it. Their outputs are open. The
table gives the cells of one group.

.. list-table::
   :header-rows: 1

   * - cell
     - per group
   * - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``, ``INVx1_ASAP7_75t_R``
     - 3 each
   * - ``BUFx2_ASAP7_75t_R``, ``AOI22x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 2 each
   * - ``XNOR2x1_ASAP7_75t_R``
     - 1
   * - ``SDFHx1_ASAP7_75t_R`` (scan flop)
     - 2

The seven units hold 14 groups: 252 spares, of them 28 scan flops, and 14 tie cells. A spare is named
``spare_UNIT_GROUP_INDEX`` and its tie cell ``spare_UNIT_GROUP_tie``, so that a script finds them by name. UNIT is
``input``, ``store`` (the metric store), ``engine0`` to ``engine2``, ``output`` or ``registers``, GROUP is 0 for the
west half and 1 for the east half, and INDEX runs from 0 to 17 in the order of the table, so that the flops are 16 and
17 (for example ``spare_engine1_0_16``). The gates are held through the timing repair. The flops are not, because the
tree builder stops on a held flop, and the repair gave each of their four tied pins a tie cell of its own, named after
the flop with a number appended. The layout therefore holds 126 tie cells whose names start with ``spare_``, 14 for
the groups and 112 for the flops (run 27).

The spare flops are on no chain and no clock tree. A change that uses one joins its clock pin to the nearest leaf of
the tree and stitches it into a chain. The flow's scan enable and floorplan checks leave them out of their counts, and
sign-off's structure check found nothing to list for them, so they stand under no exception of the sign-off
configuration (run 27).

Release 1.4 uses two spares of the register file's east group, the OAI21 ``spare_registers_1_13`` and the inverter
``spare_registers_1_6`` (section 17), which stay held against repair. The other 250, the 28 flops among them, are
free. Release 1.2 made its change with ten spares of release 1.1's layout (section 14), and release 1.3 holds that
change in its RTL.

13. Changes from release 1.0 to release 1.1
===========================================

Release 1.1 changes the function on release 1.0's routed layout. The outline, the pins and their order, the supply
straps and the place of every cell of release 1.0 are kept, and the abstract is equal to release 1.0's in size, pins and
obstructions (``reports/abstract_change.txt`` of run 12). A chip that has integrated release 1.0 takes release 1.1 by
replacing the GDS, the netlist, the SPEF, the Liberty models and the chain file. The table lists what changed for the
chip team.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - ``ID`` (0x000)
     - 0x5444_0001
     - 0x5444_0002
   * - ``CORRECTED`` (0x018)
     - windows corrected, whatever the flipped positions
     - windows whose correction flips at least one known position, counted when the window's last beat enters the
       output unit
   * - ``ERASURE_CORRECTED`` (0x02C)
     - not present (refused)
     - windows whose correction flips only erased positions
   * - ``CAPTURE`` (0x030) and ``CAPTURE_SECTOR`` to ``CAPTURE_RANKED7`` (0x034 to 0x058)
     - not present (refused)
     - the error-event capture of the interface specification, section 3.4
   * - scan chains
     - 15,109 flops, chains of 1,888 and 1,889
     - 15,770 flops, chains of 1,971 and 1,972; each chain gains one run of 82 or 83 new flops after one of its
       flops, and the released order is kept around it
   * - ``scan_out`` polarity
     - complement on chains 0 to 4, true value on 5 to 7
     - true value on chains 0 and 1, complement on 2 to 7
   * - clock trees
     - as built by the flow
     - the released trees, with gated branches for the new registers: the three clock gates of the new RTL, a copy
       of each engine's correction gate, and three more copies for leaves that sat too early, with 6 root buffers
       and 32 leaf buffers. Each gate hangs on a released net that has room for it, at the depth that brings its
       registers inside the released registers' range, and is sized from ``ICGx1`` to ``ICGx3`` (section 4)
   * - SRAMs, ports, supply, outline
     - as in these notes
     - unchanged

The new flops are listed in the chain file of the hand-off, which replaces release 1.0's. A chip's test flow that
shifted release 1.0's chains must be given the new file.

The Liberty models were written for both releases in the same way. The worst port arcs that moved by more than 2 ps
are given below (``reports/liberty_arcs.txt`` of run 07 and run 11). Every other worst arc moved by 2 ps or less.

.. list-table::
   :header-rows: 1

   * - arc
     - corner
     - release 1.0
     - release 1.1
   * - ``clk`` to ``dec_valid``, latest
     - SS
     - 680.5 ps
     - 686.3 ps
   * - ``clk`` to ``dec_valid``, latest
     - FF
     - 414.8 ps
     - 417.6 ps
   * - ``pclk`` to ``prdata[23]``, latest
     - SS
     - 346.8 ps
     - 349.8 ps
   * - cell leakage
     - SS
     - 1.060 mW
     - 1.122 mW

``dec_valid`` is gated at the port by the last stage of the core reset synchronizer (the interface specification,
section 2.2). That stage's clock arrives 5 ps later at SS, with the delay that the change adds to the whole tree, and
its output also drives the reset of the new registers, which adds 1 ps to its path. The arc includes the clock's
insertion delay, so the chip sees the output 6 ps later at SS and 3 ps later at FF against the same clock port. The
output budget of the interface is met in both releases.

14. Changes from release 1.1 to release 1.2
===========================================

Release 1.2 changes the function on release 1.1's routed layout in metal alone. Every cell of release 1.1, fill and
tie cells included, stays the same cell in the same place, the outline, the pins and their order and the supply straps
are kept, and the abstract is equal to release 1.1's in size, pins and obstructions
(``reports/abstract_change.txt``). A chip built with release 1.1 takes release 1.2 by replacing the GDS, the netlist,
the SPEF, the Liberty models and the chain file. Of the mask set, the base layers and V6 to M9 stay as in release 1.1.
The table lists what changed for the chip team.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - ``ID`` (0x000)
     - 0x5444_0002
     - 0x5444_0003
   * - ``CAPTURE`` (0x030)
     - ``ARM`` (bit 0) and ``HELD`` (bit 1)
     - ``MODE`` added at bit 2, which limits the capture to windows left uncorrected (the interface specification,
       section 3.4)
   * - masks
     - as built
     - M1, V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6 change (``reports/masks.txt``); every base layer and V6, M7, V7,
       M8, V8 and M9 are kept
   * - cells
     - 73,991 routed, of them 252 spares and 406 spare tie cells
     - the same cells in the same places; ten spares of the register file now carry logic
   * - scan chains
     - 15,770 flops, chains of 1,971 and 1,972
     - 15,771 flops: the spare flop that holds ``MODE`` enters chain 1 between ``u_regs.active_copy`` and
       ``u_regs.commit``, and chain 1 is 1,973 flops long
   * - ``scan_out`` polarity
     - true value on chains 0 and 1, complement on 2 to 7
     - true value on chain 0, complement on 1 to 7
   * - clock trees
     - as built in release 1.1
     - unchanged but for the spare flop's clock pin on ``clknet_leaf_48_clk``, beside ``active_copy`` and ``commit``
   * - SRAMs, ports, supply, outline
     - as in these notes
     - unchanged

The spare flop is listed in the chain file of the hand-off, which replaces release 1.1's. A chip's test flow that
shifted release 1.1's chains must be given the new file, and it must expect the complement on chain 1's output, as on
chains 2 to 7.

The Liberty models of both releases were written in the same way (``reports/liberty_arcs.txt`` and
``reports/liberty_arcs_release_1.1.txt`` of run 15). One worst port arc moved: the setup of ``smp_valid`` to ``clk``
went from 289.6 to 289.9 ps at SS and from 154.1 to 154.2 ps at FF. Every other worst arc, the clock pin capacitances
and the cell leakage (1.122 mW at SS, 0.800 mW at FF) are release 1.1's.

15. Four-engine derivative
==========================

``trellis_detector_e4`` is the four-engine derivative of the detector. It holds the detector at ``ENGINES`` = 4 as
the instance ``u_detector`` under a top of its own, with release 1.2's ports, pin order, registers and ``ID``. It
delivers 3.2 Gb/s with eight 64x256 SRAMs. It is a macro of its own with a larger outline, so a chip that takes it in
place of release 1.2 must change its floorplan, and nothing of release 1.2's layout is reused. Release e4-1.1 carries
the RTL of release 1.3, whose changes at the ports section 16 lists, laid out anew in e4-1.0's outline with e4-1.0's
pins and with spare cells for a later change in metal alone. Run 28 built its layout and signed it off on commit
deafac9. Release e4-1.2 is e4-1.1 with release 1.4's bridge mend (section 17), made in metal alone on the OAI21
``spare_engine1_1_13`` and the inverter ``spare_engine1_1_6``, nearest to the take gate. Its cells, clock trees, pins,
outline and the masks of the base layers and of V5 to M9 are e4-1.1's, and M1 to M5 and V1 to V4 change. Run 31 signed
it off on commit cc01744, then ran the project's own checks and wrote the hand-off views on the same layout. Figures
come from run 31, or from run 28 where they describe e4-1.1's layout, which e4-1.2 keeps, and run 31 repeated them.
Every sign-off check passes, so e4-1.2 is signed off (section 15.9).

15.1 Differences from release 1.2
---------------------------------

The function, the modes, the clocks, the port budgets and the rules for the chip of sections 4 to 6 are those of
release 1.3. The table lists what differs from release 1.2.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - derivative
   * - window engines
     - 3
     - 4
   * - SRAMs (``fakeram7_64x256``)
     - 6: three metric banks and three window stores
     - 8: four metric banks and four window stores
   * - throughput
     - 2.4 Gb/s
     - 3.2 Gb/s
   * - die
     - 243.058 x 173.880 um (42,263 um2)
     - 289.570 x 206.820 um (59,888.9 um2)
   * - core
     - 240.894 x 171.720 um
     - 287.388 x 204.660 um, 1.08 um inside the die on the south, west and north and 1.102 um on the east
   * - synthesized cells
     - 62,617
     - 84,873 (run 28; 85,515 in the trial synthesis of run 16)
   * - routed standard cells, without taps, end caps and fill
     - 73,991
     - 99,339, with 288 spare cells and their ties (run 28)
   * - scan flops and chains
     - 15,771 in chains of 1,971 to 1,973
     - 20,623 in chains of 2,577 and 2,578 (run 28)
   * - ``ID``, ``CONFIG``
     - 0x5444_0003, 0x0000_0003
     - 0x5444_0003, 0x0000_0004

The outline follows release 1.0's rule on the derivative's synthesized netlist. Its standard cells at the size of their
scan twins (14,417.4 um2), the lockup latch (1.7 um2) and the eight SRAMs (12,448.8 um2) fill a core of 1.4:1 to 46%,
with taps and end caps taking 0.32% of the core, which gives 287.388 x 204.660 um. The die adds a margin of 1.08 um
on every side (289.548 x 206.820 um) and 0.022 um more on the east, so that the east window stores, which stand flush
with the die edge at x = 256.320 um, lie on the M4 grid. The die area is within the specification's bound of 59,895
um2. The outline is frozen in the floorplan settings, and the specification, section 15.2, gives the derivation. The
placed cells, taps and SRAMs fill 45.91% of the core at the floorplan and 48.33% after routing and repair (run 28).

15.2 Pins
---------

The pins keep release 1.2's edges, layers, shapes and order. The 134 stream pins on the south edge (M5) are spread
evenly from x = 10 um to x = 279.57 um, 10 um from each corner, and snapped to the M5 tracks. Adjacent pins are
therefore 2.016 um apart (42 tracks), with a step of 2.064 um (43 tracks) at 30 of the 133 gaps. The boundary between
sample and decision lanes falls at x = 144.78 um, on the die's centre line. The table lists the pin centres of the
south edge from west to east (run 28).

.. list-table::
   :header-rows: 1

   * - group
     - first pin
     - x (um)
     - last pin
     - x (um)
   * - sample valid and last
     - ``smp_valid``
     - 9.996
     - ``smp_last``
     - 12.012
   * - sample ready
     - ``smp_ready``
     - 14.076
     -
     -
   * - sample lane 0
     - ``smp_data[0]``
     - 16.092
     - ``smp_data[7]``
     - 30.252
   * - sample lane 1
     - ``smp_data[8]``
     - 32.316
     - ``smp_data[15]``
     - 46.476
   * - sample lane 2
     - ``smp_data[16]``
     - 48.492
     - ``smp_data[23]``
     - 62.700
   * - sample lane 3
     - ``smp_data[24]``
     - 64.716
     - ``smp_data[31]``
     - 78.924
   * - sample lane 4
     - ``smp_data[32]``
     - 80.940
     - ``smp_data[39]``
     - 95.148
   * - sample lane 5
     - ``smp_data[40]``
     - 97.164
     - ``smp_data[47]``
     - 111.324
   * - sample lane 6
     - ``smp_data[48]``
     - 113.388
     - ``smp_data[55]``
     - 127.548
   * - sample lane 7
     - ``smp_data[56]``
     - 129.564
     - ``smp_data[63]``
     - 143.772
   * - decision lane 0
     - ``dec_data[0]``
     - 145.788
     - ``dec_data[7]``
     - 159.996
   * - decision lane 1
     - ``dec_data[8]``
     - 162.012
     - ``dec_data[15]``
     - 176.220
   * - decision lane 2
     - ``dec_data[16]``
     - 178.236
     - ``dec_data[23]``
     - 192.396
   * - decision lane 3
     - ``dec_data[24]``
     - 194.460
     - ``dec_data[31]``
     - 208.620
   * - decision lane 4
     - ``dec_data[32]``
     - 210.636
     - ``dec_data[39]``
     - 224.844
   * - decision lane 5
     - ``dec_data[40]``
     - 226.860
     - ``dec_data[47]``
     - 241.068
   * - decision lane 6
     - ``dec_data[48]``
     - 243.084
     - ``dec_data[55]``
     - 257.292
   * - decision lane 7
     - ``dec_data[56]``
     - 259.308
     - ``dec_data[63]``
     - 273.468
   * - decision valid and last
     - ``dec_valid``
     - 275.532
     - ``dec_last``
     - 277.548
   * - decision ready
     - ``dec_ready``
     - 279.564
     -
     -

The west edge (M4) keeps its two groups. The core group lies below the west window stores at a spacing of 2.208 or
2.256 um, and the APB group above them at a spacing of 0.480 or 0.528 um. The table lists the pin centres from south
to north (run 28).

.. list-table::
   :header-rows: 1

   * - group
     - first pin
     - y (um)
     - last pin
     - y (um)
   * - core reset and test mode
     - ``rst_n``
     - 9.996
     - ``test_mode``
     - 12.204
   * - scan outputs
     - ``scan_out[7]``
     - 14.460
     - ``scan_out[0]``
     - 30.012
   * - scan inputs
     - ``scan_in[7]``
     - 32.268
     - ``scan_in[0]``
     - 47.820
   * - scan enable
     - ``scan_en``
     - 50.028
     -
     -
   * - core clock
     - ``clk``
     - 52.284
     -
     -
   * - APB response (``pslverr``, ``pready``)
     - ``pslverr``
     - 154.524
     - ``pready``
     - 155.004
   * - read data
     - ``prdata[31]``
     - 155.532
     - ``prdata[0]``
     - 171.516
   * - write data
     - ``pwdata[31]``
     - 172.044
     - ``pwdata[0]``
     - 188.028
   * - address
     - ``paddr[11]``
     - 188.556
     - ``paddr[0]``
     - 194.220
   * - APB control (``pwrite``, ``penable``, ``psel``)
     - ``pwrite``
     - 194.748
     - ``psel``
     - 195.804
   * - APB reset and clock
     - ``presetn``
     - 196.284
     - ``pclk``
     - 196.812

``make e4-views`` writes every pin with its place along its edge, name, direction, edge, layer and centre to
``build/e4/views/trellis_detector_e4_pins.csv``, from which the tables were read. Every position is that of the first
layout (run 19), and run 28's pin file gives every pin at the same place. The floorplan check found every port on its
edge and no south pin out of order on e4-1.0's layout (run 22).

15.3 Supply and static drop
---------------------------

The supply pins are the M7 straps of the block's grid, 0.544 um wide, running north to south from y = 1.071 um to
y = 205.749 um, with the two nets alternating every 5.4 um. The table gives the straps of the abstract (run 28).

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - first centre x (um)
     - last centre x (um)
     - pitch
   * - ``VDD``
     - 26
     - 8.480
     - 278.480
     - 10.8 um
   * - ``VSS``
     - 27
     - 3.080
     - 283.880
     - 10.8 um

The chip's M8 straps are assumed as for release 1.2 (section 9.2): a pitch of 21.6 um for each net, ``VDD`` at
y = 5.4 + 21.6 k um and ``VSS`` at y = 16.2 + 21.6 k um, each joined by vias to every M7 strap of its net that it
crosses. Over the derivative's height that is 10 ``VDD`` and 9 ``VSS`` straps, and the grid stage lists a source at
each crossing, 260 for ``VDD`` and 243 for ``VSS``, in ``signoff/power_sources_e4.toml``. Sign-off's IR check drew
its sources from that list, and the grid stage rebuilt it unchanged (run 28). A chip grid with a coarser M8 pitch or
fewer vias must judge the drop again.

The block's share of the static drop is 3% per rail, measured from its M7 pins, and the chip's grid above M7 must keep
its own drop within the rest of the supply's budget. The table gives the drop at the power of the workload run at TT,
with 3 mW for each SRAM, and that power, beside release 1.2's (run 14). Both rest on the SRAM's typical-only view, so
they are estimates.

.. list-table::
   :header-rows: 1

   * - figure at TT
     - release 1.2
     - derivative (run 28)
   * - static drop, ``VDD`` and ``VSS``
     - 0.59% (4.2 mV) at worst
     - 0.736% (5.15 mV) and 0.639% (4.47 mV)
   * - power of the workload run
     - 54.0 mW
     - 71.2 mW
   * - of which the SRAMs
     - 32.2 mW
     - 43.0 mW
   * - leakage
     - 0.82 mW
     - 1.15 mW

15.4 Latency, throughput and registers
--------------------------------------

The port latency at four engines depends on the engine of the sector's first window, as the specification gives in
section 9.6 under the stream conditions stated there. The table repeats it with the throughput of the specification's
section 10.2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (3 engines)
     - derivative (4 engines)
   * - port latency by engine of the first window
     - 264, 253, 244 cycles
     - 232, 227, 233, 228 cycles
   * - throughput, ``test=workload``
     - 2.400 Gb/s
     - 3.200 Gb/s
   * - sample beats accepted a cycle, on average
     - 3/8
     - 4/8
   * - flush after the last row of sector data
     - 68 frames
     - 60 frames

The throughput at four engines was measured on the RTL by ``make bench ENGINES=4`` in run 18, in which every sector
that the bench checks met the latency of the table. Sign-off's bench on the derivative's top measured the same 3.2 Gb/s
over 5,340 cycles of the workload, and its netlist simulation passed every bench run on the synthesized and the routed
netlist, 24 of 24 items (run 28).
The register map and every access rule are release 1.2's (the interface specification, section 3). ``ID`` reads
0x5444_0003 and ``CONFIG`` reads 4 in ``ENGINES`` (bits 3 to 0), so firmware tells the two macros apart by
``CONFIG``.

15.5 Clocks and timing
----------------------

The SRAM clock pins are tapped ahead of the register leaves, as in release 1.2, but the trees are built in another way,
chosen by the layout trials of run 20. The tree is built for no skew on purpose from SLVT buffers in clusters of 32
sinks within 25 um, and every clock gate that sees more than 40 ps of slew at SS by the placement estimate gets a
buffer of its own near its clock pin. The ECO stage then balances the routed trees by Vt. A tree buffer whose branch
holds an early register takes a slower Vt of the same footprint, as long as no register below it passes the latest.
Branches that clock an SRAM are left as built, and no wire moves. On e4-1.1 this slows 7 buffers of ``clk`` and 3 of
``pclk`` (run 28). The clock-tree stage also gives every port that meets logic a buffer of its own (116 ports) and
holds the 117 buffers and inverters that placement had already put at a port.

The table gives the project's clock report on the routed layout, in which each arrival is midway between the early
and the late one of its corner (run 28).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - register arrivals of ``clk`` at SS, earliest, mean and latest
     - 259.6, 271.0 and 286.2 ps, a spread of 26.6 ps (20,544 registers)
   * - register arrivals of ``clk`` at TT
     - 197.3, 206.5 and 219.0 ps, a spread of 21.7 ps
   * - register arrivals of ``clk`` at FF
     - 163.7, 172.7 and 185.5 ps, a spread of 21.7 ps
   * - register arrivals of ``pclk`` at SS, TT and FF
     - 140.2 to 146.1 ps (5.8 ps), 105.1 to 115.7 ps (10.6 ps), 87.0 to 100.0 ps (13.0 ps), 93 registers
   * - worst clock slew at TT
     - 22.5 ps at a register, 43.9 ps at a clock gate (the input unit's ``u_gate_row``), 30.2 ps at an SRAM
   * - SRAM clock advance, least over the eight SRAMs
     - 46.5 ps at FF and 73.9 ps at SS (bank 0), against at least 40 ps at FF

The next table sets the derivative's trees against release 1.2's. Release 1.2's clock report figures at TT come from
its layout rebuilt and measured by the same script (run 19), and its sign-off figures from run 14.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - derivative
   * - spread and mean of ``clk`` register arrivals at TT (clock report)
     - 24.8 ps, 219.6 ps
     - 21.7 ps, 206.5 ps
   * - worst clock-pin slew at TT (clock report)
     - 58.3 ps at a register
     - 43.9 ps at a clock gate
   * - clock latency of ``clk`` at SS (sign-off)
     - 296.6 ps
     - 271.1 ps
   * - clock skew, port skew (sign-off)
     - 29.5 ps, 16.7 ps
     - 26.4 ps, 13.7 ps
   * - clock slew at TT, worst register clock pin (sign-off)
     - 58.1 ps
     - 22.2 ps

Port delays count from the mean clock arrival at the registers, as in section 6. Sign-off puts it 280.7 ps after the
``clk`` port at SS, against 290 ps in release 1.0's run 06. Sign-off allows 60 ps of clock slew at the register clock
pins, and the worst clock gate stays 16 ps below that. The ``pclk`` tree spreads over 10.6 ps at TT against release
1.2's 5.8 ps, and its port registers lie within 4.5 ps of their mean at every corner.

The table gives the slack of e4-1.2's layout against the budgets of section 6, by sign-off's slack check, which
passed 42 of 42 items in both modes (run 31), and by the router's timer with its own extraction in the change stage.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - router's timer
   * - setup slack at SS, TT and FF
     - +43.0, +283.5 and +370.9 ps
     - +28.9 ps at SS
   * - hold slack at FF, TT and SS
     - +9.5, +15.9 and +27.8 ps
     - +9.0 ps at FF
   * - worst setup path at SS
     - input unit, position 1: ``distance[10][3]`` to ``record[43]``
     - input unit, position 1: ``distance[7][1]`` to ``record[28]``
   * - worst hold path at FF
     - ``pwdata[6]`` to the bridge's ``write_data[6]``
     - the same path

The release's worst setup path is the same branch metric in position 2, at +78.6 ps. Paths through the SRAMs rest on
their typical-only view, so their figures are estimates.

15.6 Scan chains
----------------

The chains hold 20,623 scan flops, 20,540 on ``clk`` and 83 on ``pclk`` (run 28). Chain 0 starts with the 83 ``pclk``
flops, passes through the lockup latch and continues with ``clk`` flops, as in release 1.2. Chains 0 to 6 hold 2,578
flops and show the true value at ``scan_out``, and chain 7 holds 2,577 flops and shows the complement. The 14
synchronizer flops and the 32 spare flops are on no chain. The scan shift simulation passed all eight chains of the routed netlist in 8,119
shift cycles at 100 MHz (run 28). ``make e4-views`` writes the chain file ``trellis_detector_e4_chains.tsv``.

15.7 Hand-off views
-------------------

``make e4-views`` writes the views of e4-1.2's layout (``build/e4/pnr_spare``) into ``build/e4/views``, in the same
way as section 2 describes for release 1.4. The table lists them.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``trellis_detector_e4.gds``, with empty SRAM cells
   * - abstract
     - ``trellis_detector_e4.lef``
   * - timing at SS and FF
     - ``trellis_detector_e4_ss.lib``, ``trellis_detector_e4_ff.lib``
   * - netlist and parasitics
     - ``trellis_detector_e4.v``, ``trellis_detector_e4.spef``
   * - layout database
     - ``trellis_detector_e4.def``
   * - constraints
     - ``trellis_detector_e4_func.sdc``, ``trellis_detector_e4_shift.sdc``
   * - pin order
     - ``trellis_detector_e4_pins.csv``
   * - scan chains
     - ``trellis_detector_e4_chains.tsv``

The abstract is checked as in section 8 and is equal to e4-1.1's in size, pins and obstructions (run 31). It is not
compared with release 1.2's, since the outline differs. In runs 28 and 31 it
obstructs M1 to M7 and the Vt layers over the whole outline, holds nothing on V7, M8, V8 or M9, and has 103 signal pins
on M4, 134 on M5, and 26 ``VDD`` and 27 ``VSS`` straps on M7, 0.544 um wide at a pitch of 10.8 um.

The Liberty models are written as in section 7. The table gives the worst arc of each port group in each model (run
31), read as in section 7.2, beside release 1.2's. e4-1.1's arcs are the same but for the APB input setup, 494.2 ps
at SS and 222.2 ps at FF (``paddr[2]``), and the latest ``pready``, 444.3 ps at SS. ``paddr[0]`` and ``paddr[1]`` are not read and have no arcs.

.. list-table::
   :header-rows: 1

   * - ports
     - arc
     - derivative, SS
     - derivative, FF
     - release 1.2, SS and FF
   * - stream inputs
     - setup to ``clk`` rising
     - 292.5 ps (``smp_valid``)
     - 155.3 ps (``smp_valid``)
     - 289.9 ps, 154.2 ps
   * - stream inputs
     - hold to ``clk`` rising
     - 189.4 ps (``smp_data[7]``)
     - 127.1 ps (``smp_data[32]``)
     - 234.8 ps, 146.7 ps
   * - stream outputs
     - ``clk`` to output, latest
     - 698.8 ps (``dec_valid``)
     - 430.7 ps (``dec_valid``)
     - 686.3 ps, 417.6 ps
   * - stream outputs
     - ``clk`` to output, earliest
     - 367.9 ps (``dec_data[1]``)
     - 223.2 ps (``dec_data[1]``)
     - 370.4 ps, 216.1 ps
   * - APB inputs
     - setup to ``pclk`` rising
     - 563.5 ps (``psel``)
     - 250.0 ps (``psel``)
     - 391.3 ps, 174.7 ps
   * - APB inputs
     - hold to ``pclk`` rising
     - 90.1 ps (``pwdata[12]``)
     - 63.4 ps (``pwdata[6]``)
     - 73.0 ps, 44.6 ps
   * - APB outputs
     - ``pclk`` to output, latest
     - 444.4 ps (``pready``)
     - 235.9 ps (``pready``)
     - 349.8 ps, 184.9 ps
   * - APB outputs
     - ``pclk`` to output, earliest
     - 287.3 ps (``prdata[17]``)
     - 161.7 ps (``prdata[17]``)
     - 226.6 ps, 121.0 ps
   * - ``clk``, ``pclk``
     - pin capacitance
     - 2.46 fF, 2.69 fF
     - 2.96 fF, 3.18 fF
     - 3.58 and 9.87 fF, 4.03 and 10.33 fF
   * - block
     - cell leakage
     - 1.719 mW
     - 1.091 mW
     - 1.122 mW, 0.800 mW

Every APB arc is longer than release 1.2's: the input setup by 172.2 ps at SS and 75.3 ps at FF, since ``psel``
passes the two spare cells of e4-1.2, the input hold by 17.1 and 18.8 ps, and the outputs by up to 94.6 ps at SS
(``pready``, latest) and 51.0 ps at FF. The latest ``clk`` to
``dec_valid`` is 12.5 ps longer at SS and 13.1 ps at FF, and the earliest stream output 7.1 ps longer at FF. Every
other arc is shorter than release 1.2's or at most 2.6 ps longer, and the larger block leaks more. A chip must time
the derivative's APB ports again with these models.

``make e4-handoff`` gathers into ``build/e4/views/reports`` the reports of the last ``make e4-signoff`` on the same
layout: the sign-off report and summary, the scan shift and four-state simulations, the Vt mix, the clock report, the
bank-to-stream report with the channel use, the worst paths, the add-compare-select loops, the utilization, the abstract
check, the comparison of the abstract with e4-1.1's and the worst port arcs of both Liberty models and of e4-1.1's. It
fails when a report is missing or older than the layout. Run 31 gathered every one of them.

15.8 Release 1.2 alongside
--------------------------

Release 1.2 stays buildable and signed off beside the derivative. Its netlist, layout and views are unchanged, and the
derivative's build lies in ``build/e4`` with a sign-off configuration of its own.

15.9 Sign-off state
-------------------

Release e4-1.2 is signed off. Its layout passed every check of the sign-off command with ``--record`` in run 31, 30
checks, and the project's own checks passed on the same layout. Run 32, its release run on commit f586e34, passed 31
checks under the release bars with every recorded figure repeated. e4-1.1 was released by run 29 on commit 29dd6ed.
The table gives the state of each group of checks.

.. list-table::
   :header-rows: 1

   * - checks
     - state
   * - mutants
     - passed: 26 of the 30 mutants of the four-engine draw are caught, against 85%, and 20 of 20 control mutants. The
       four survivors cannot be caught at the ports within the specification (the specification, section 10.4)
   * - bench, coverage, netlist simulation
     - passed: 16 of 16 bench items, lines 99.69% and branches 98.90%, 24 of 24 netlist items
   * - equivalence, crossings, slack, clocks, electrical rules, constraints and exceptions
     - passed. Equivalence was proved with ``scan_en`` and ``test_mode`` at 0. The crossing check did not search the
       shift mode, and left the stability of the held data to the bench
   * - grid, IR drop, power
     - passed. The figures rest on the SRAM's typical-only view and are estimates, and the power leaves out glitches
   * - placement, routing, DRC, LVS, goals, frozen layout
     - passed. The DRC deck ran on 122 of the die's 609 windows, LVS traced the metal to the cells' pins without
       extracting devices, and the die is 59,889 um2 against at most 59,895 um2. The base layers, clock tree, pins,
       pin order, outline and masks V5 to M9 are e4-1.1's
   * - antennas
     - not judged, since the kit has no antenna rules
   * - project's own checks
     - passed on the final layout: scan shift, four-state reset, Vt mix (3.9% SLVT), clock report, add-compare-select
       loops, bank-to-stream report, utilization, abstract and Liberty checks

The survivors lie in the pick of stream register 6, engine 1's scorer limit, the core reset of the input unit's
``present`` flag and engine 2's ranker compare.

16. Changes from release 1.2 to release 1.3
===========================================

Release 1.3 mends four faults of release 1.2's RTL and is laid out anew in release 1.0's outline (section 1). The pins,
their order and the outline are release 1.2's, which sign-off judges frozen against release 1.2's layout, and the
abstract is equal to release 1.2's in size, pins and obstructions (``reports/abstract_change.txt`` of run 27). A chip
built with release 1.2 keeps its floorplan and takes release 1.3, or release 1.4 on the same layout, by replacing the
GDS, the netlist, the SPEF, the Liberty models, the constraints and the chain file. Every mask that holds cells or
wires differs from release 1.2's (section 11). The table lists what changed for the chip team, and where release 1.4
differs from release 1.3 it says so. Section 17 gives the changes from release 1.3 to release 1.4.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - releases 1.3 and 1.4
   * - ``ID`` (0x000)
     - 0x5444_0003
     - 0x5444_0003, unchanged, so firmware cannot tell the releases apart by ``ID``
   * - a sector of one sample beat
     - leaves the input unit's sector open, so the next sector decodes from a warm-up, and ``STATUS.BUSY`` and the
       shadow copy stay held until a core reset
     - decoded as any other sector (the interface specification, section 2.1)
   * - a read or write that the register file has acted on, with a core reset after it
     - a read completes without ``pslverr`` and returns 0 when the core enters reset two to eight ``clk`` edges after
       the act
     - completes with the register's value, or is refused with ``pslverr``, by the edge on which the core enters reset
       (the interface specification, section 4.1)
   * - ``presetn`` falling
     - ``pready`` falls at once, and the bridge's registers take the reset on the next ``pclk`` edge. A fall just
       before the edge that issues a request can send it with the previous transfer's address, data and direction
     - ``pready`` falls at once. The bridge acts on the first ``pclk`` edge after the fall, on the second it finishes
       what is under way but takes no new transfer (release 1.3 takes one there, section 17), and its registers take the
       reset from the third, all on one edge. The outcome of a cut transfer is given for each phase (the interface
       specification, section 4.2)
   * - ``presetn`` rising
     - the bridge leaves reset on the second ``pclk`` edge after the rise
     - the bridge acts again from the fifth ``pclk`` edge after the rise, and the master must end a cut transfer
       before it (the interface specification, section 4.2)
   * - stopped ``pclk``
     - not specified
     - may stop between transfers, and must run from four ``pclk`` cycles before ``rst_n`` falls until
       ``BSTATUS.CORE_READY`` reads 1 again (the interface specification, section 4.4)
   * - ``presetn`` constraints
     - bounded to one ``pclk`` period at the APB reset synchronizer's clear pins, and its paths through the clear
       timed as a synchronous input with 2,000 ps of input delay (16 exceptions over 840 endpoints, run 14)
     - also bounded to one ``pclk`` period, without clock latency or hold check, through the clear to the bridge
       reset synchronizer's first stage and to ``pready`` (section 6), 20 exceptions over 836 endpoints
   * - scan chains
     - 15,771 flops in chains of 1,971 to 1,973
     - 15,771 flops in chains of 1,971 and 1,972, stitched anew in a new order (section 10.2)
   * - ``scan_out`` polarity
     - true value on chain 0, complement on 1 to 7
     - true value on chains 0 to 2, complement on 3 to 7
   * - cells
     - 73,991 routed, release 1.1's cells in place, ten spares used
     - 72,251 routed, 252 spares, none used in release 1.3 and two in release 1.4 (section 12)
   * - clock trees
     - release 1.0's trees with release 1.1's gated branches
     - built by the flow and balanced by Vt after routing (section 4)
   * - SRAMs, ports, supply pins, outline, abstract
     - as in these notes
     - unchanged

A chip's test flow that shifted release 1.2's chains must be given the new chain file, and it must expect the true
value on chains 1 and 2.

The Liberty models of both releases are written in the same way (``reports/liberty_arcs.txt`` and
``reports/liberty_arcs_release_1.2.txt`` of run 27), and section 7.2 gives every worst port arc of both. The arcs
include the clock's insertion delay, which is 47.0 ps shorter at SS than in release 1.2 (section 4), and the paths
behind the ports are new. The table gives the worst arcs that moved by more than 20 ps.

.. list-table::
   :header-rows: 1

   * - arc
     - corner
     - release 1.2
     - release 1.3
   * - ``clk`` to ``dec_valid``, latest
     - SS
     - 686.3 ps
     - 540.8 ps
   * - ``clk`` to ``dec_valid``, latest
     - FF
     - 417.6 ps
     - 337.3 ps
   * - stream input hold to ``clk``
     - SS
     - 234.8 ps
     - 182.4 ps
   * - stream input hold to ``clk``
     - FF
     - 146.7 ps
     - 121.0 ps
   * - APB input setup to ``pclk``
     - SS
     - 391.3 ps
     - 348.3 ps
   * - ``clk`` to stream output, earliest
     - SS
     - 370.4 ps
     - 329.1 ps
   * - ``clk`` to stream output, earliest
     - FF
     - 216.1 ps
     - 194.3 ps
   * - stream input setup to ``clk``
     - SS
     - 289.9 ps
     - 326.9 ps
   * - ``pclk`` to APB output, latest
     - SS
     - 349.8 ps
     - 316.9 ps

The stream input setup at SS is the one worst arc that grew. Every other worst arc moved by 20 ps or less, and every
one of them is shorter than release 1.2's. Release 1.4's APB input setup is longer (section 17). The pin capacitance of ``clk`` fell from 3.58 to 2.46 fF at SS and that of
``pclk`` from 9.87 to 4.67 fF, and the cell leakage rose from 1.122 to 1.261 mW at SS and from 0.800 to 0.815 mW at
FF.

17. Changes from release 1.3 to release 1.4
===========================================

Release 1.4 changes release 1.3's layout in metal alone. Its cells with their places and sizes, the clock trees, the
pins, their order, the outline and the masks of the base layers and of V5 to M9 are release 1.3's, which sign-off
judges frozen against release 1.3's layout rebuilt from commit bbe013c, and the abstract is equal to release 1.3's
(``reports/abstract_change.txt`` of run 30). A chip built with release 1.3 keeps its floorplan and base masks, and
takes release 1.4 by replacing the masks M1 to M5 and V1 to V4, the GDS, the netlist, the SPEF and the Liberty models.
The constraints and the chain file are unchanged. The table lists what changed.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3
     - release 1.4
   * - a transfer whose setup phase is sampled on the second ``pclk`` edge after ``presetn`` falls
     - taken there and performed, dropped by the bridge's reset while the master holds it, then taken again on the
       fifth edge after ``presetn`` rises and performed a second time, completing one edge late
     - not taken before the reset. It is taken on the fifth edge after ``presetn`` rises, performed once and completed
       four edges later (the interface specification, section 4.2)
   * - the bridge's take gate
     - ``psel`` and the state of the transfer under way
     - also the first stage of the bridge reset synchronizer, outside test mode, through the OAI21
       ``spare_registers_1_13`` and the inverter ``spare_registers_1_6`` (section 12)
   * - nets
     - release 1.3's
     - six routed again: the two new nets, ``psel`` after its port buffer, ``test_mode``, the synchronizer's first
       stage with ``test_mode`` and the spares' tie net. Every other net keeps release 1.3's wires
   * - masks
     - release 1.3's
     - M1 to M5 and V1 to V4 changed, the base layers and V5 to M9 release 1.3's
   * - worst APB input setup to ``pclk``
     - 348.3 ps at SS (``paddr[4]``), 156.3 ps at FF (``paddr[7]``)
     - 489.2 ps at SS, 239.6 ps at FF (``psel``)
   * - earliest ``pclk`` to APB output
     - 206.9 ps at SS, 111.8 ps at FF
     - 208.2 ps at SS, 112.2 ps at FF
   * - wire length
     - 599,554 um
     - 599,923 um

Every other worst port arc, the setup and hold slack, the clock trees, the power, the static drop and the scan chains
are release 1.3's (runs 27 and 30). The take gate reads the synchronizer's first stage, which leaves that stage 4.09 ns
of the 5 ns ``pclk`` period to settle at SS, the slack of its worst path through the spares (run 30).
