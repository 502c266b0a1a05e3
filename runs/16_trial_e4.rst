=====================================================
Run 16: trial synthesis of the four-engine derivative
=====================================================

The derivative ``trellis_detector_e4`` was synthesized to count its cells and to size its outline. It ran ``make
trial-e4 THREADS=4`` on a clean tree of commit b5c8193, from an empty ``build/syn/trial_e4``, at SS 0.63 V 100 C with
the flow's synthesis script, constraints, libraries, dont-use list, register policy and clock gates, before scan and
layout (16 s). ``make synth`` on the same tree gave release 1.2's netlist byte for byte (62,617 cells, SHA-256
6d15579f...). No layout was made.

1. Result
=========

The report by unit:

.. code-block:: text

   unit          cells   flops   area um2      RVT      LVT     SLVT  macros
   input         15024    3021     2188.2    12318     2094      612       0
   store         11719    3463     1946.8    11670       18       31       4
   engine 0      13803    3341     2068.8    12409     1051      343       1
   ...
   engine 3      13788    3341     2069.3    12427      969      392       1
   total         85515   20635    12914.0    77197     6212     2106       8

The outline by release 1.0's rule:

.. code-block:: text

   standard cells with scan twins    14417.4 um2 (20623 scan flops)
   SRAMs                             12448.8 um2 (8 of 33.25 x 46.80 um)
   core                              287.388 x 204.660 um
   die                               289.548 x 206.820 um, aspect 1.400
   channel at 55 % density            54.71 um wide, halos included
   span at 1.68 um pitch              223.44 um
   room between the corners           269.55 um (10.0 um kept at each corner)

The table sets the derivative against the release's synthesis of the same commit.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, 3 engines
     - derivative, 4 engines
   * - cells, flops
     - 62,617, 15,783
     - 85,515, 20,635
   * - SRAMs
     - 6
     - 8
   * - synthesized cell area
     - 9,610 um2
     - 12,914 um2
   * - SLVT share
     - 2.4%
     - 2.5%
   * - core by release 1.0's rule
     - 248.724 x 177.120 um (frozen at 240.894 x 171.720 um)
     - 287.388 x 204.660 um
   * - clock at SS by the synthesis estimate of the layout
     - met, 3 ps to spare
     - met, 0 ps to spare
   * - worst slack, ideal clocks and fan-out wires
     - -261.7 ps, TNS -26,544 ps
     - -125.2 ps, TNS -18,542 ps
   * - worst slack at the flops of input, store, engines, output, control (ps)
     - -59.5, +74.1, -75.8 to -79.7, -33.1, -261.7
     - -38.9, +68.8, -63.2 to -112.2, +16.3, -125.2
   * - nets over the slew, capacitance limit
     - 152, 11
     - 191, 8

2. Diagnosis
============

The derivative is 51% over the architecture plan's 56,500 cells for four engines and 37% over the release. Each engine
is the release's engine, at 3,341 flops against the 1,100 planned. The store grows from 6,617 to 11,719 cells with
three more stream registers and four-way selects.

Timing looks like the release's. Synthesis meets the clock by its layout estimate in both, with no margin, and the
worst ideal-clock paths are of the same kinds. The latest estimated paths of the derivative run from the register
file's tap copies into the input unit's ideal values (``u_regs.g_copy[0].taps_q[0]`` to ``u_input.ideal[61]``, +0.4
ps), from a stream register's slot into an engine's forward collection (``u_store.g_stream[5].slot_q[1]`` to
``g_engine[1].u_engine.forward_collect_q[159]``, +2.2 ps) and from ``rst_n`` to a stream clock gate's enable (+2.3 ps).
The release's were ``rst_n`` into the register file's counters (+3.5 ps) and the input unit's branch metric (+8.8 ps).
With ideal clocks the worst ends are the register file's event copies from ``smp_valid`` (-125.2 ps, against -261.7 ps
from ``rst_n`` in the release) and engine 3's scorer, ``margin_shift`` to ``rank11_q`` (-112.2 ps), where engines 0 to 2
of the same RTL stay near -65 ps. None of these paths is the bank-to-stream path.

3. Decision
===========

The derivative's figures, its outline and a first floorplan sketch are kept in the specification, section 15. The
outline is not frozen by this run. The released design, its constraints and its flow are unchanged.

4. Not checked
==============

Nothing of the derivative was placed, routed, simulated or proved equivalent, and the sign-off command was not run on
it. Scan, the clock trees and repair are estimated by the rule alone. The timing is that of synthesis, at SS only, with
ideal clocks. The released constraints find their cells from the detector's own top. Synthesis reads them inside
``u_detector``, but a layout of the derivative, whose flat netlist names every cell below ``u_detector``, will need
them found there too. The outline script repeats the floorplan stage's rule rather than sharing it, and leaves out the
stage's widening of the die by less than one M4 pitch. Why engine 3's scorer is 45 ps slower than the other engines
was not traced.
