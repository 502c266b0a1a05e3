=========================================
Run 13: release 1.2 made in metal alone
=========================================

Release 1.2 adds ``CAPTURE.MODE`` and sets ``ID`` to revision 3 on release 1.1's layout, whose base layers are
fixed. Every placed cell, fill and tie cells included, stays the same cell in the same place, and the function comes
from release 1.1's spare cells, rewired. This record covers the patch, its proof and the choice of how its nets are
routed. The trials ran at commit 2af1b1f and its successors up to 367aeeb, on release 1.1 rebuilt from commit fff06aa
(``make release-1.1``), whose routed DEF is the one of runs 11 and 12 (MD5 74668773...).

1. Patch
========

The new logic was mapped by hand onto the register file's two spare groups, and the patch (``flow/metal_patch.txt``)
names each spare's pins and the nets that they join. The nets of release 1.1 that carry the signals were found by
simulating their cones in the released netlist and comparing them with the RTL's expressions. Three of the
register file's pins move to new nets. The table gives the function of each spare.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - output
   * - ``spare_registers_0_16``
     - ``SDFHx1``
     - ``MODE``; its ``QN`` gives ``!MODE`` to the logic below and to the next flop's scan input
   * - ``spare_registers_0_12``
     - ``AOI22x1``
     - the next ``MODE`` before the reset: ``!(write & !wdata[2] | !write & !MODE)``, with ``write`` a write of
       ``CAPTURE``
   * - ``spare_registers_0_0``, ``spare_registers_0_6``
     - ``NAND2x1``, ``INVx1``
     - the next ``MODE`` with the core reset, into the flop's ``D``
   * - ``spare_registers_1_6``
     - ``INVx1``
     - the leaving flag of the window, from ``leaves_seen``'s ``QN``
   * - ``spare_registers_1_13``
     - ``OAI21x1``
     - the leaving flag held back where ``MODE`` and ``FOUND`` are both set, into ``u_regs._2243_``, the capture's
       only gate that sees the flag
   * - ``spare_registers_0_14``
     - ``OAI21x1``
     - read multiplexer bit 2 with ``MODE`` added for the ``CAPTURE`` address, into ``u_regs._2892_``
   * - ``spare_registers_0_7``, ``spare_registers_0_3``, ``spare_registers_0_8``
     - ``INVx1``, ``NOR2x1``, ``INVx1``
     - read multiplexer bit 0 with the ``ID`` address added, into ``u_regs._2885_``

The ``FOUND`` net that the capture gate takes is the output unit's multiplexer of the engines' ``FOUND`` bits, which
also folds in the core reset. The reset plays no part there, because the capture's gate and registers are held by
the reset in the same cycle. The spare flop's clock joins ``clknet_leaf_48_clk``, the leaf of ``active_copy`` and
``commit`` 6 um away, which goes from 14 to 15 sinks. Its scan enable joins ``net4970``, a branch of ``scan_en``
3 um away, and it enters chain 1 between ``active_copy`` and ``commit``. The first trials took ``commit``'s scan
enable net, which reaches M7; the nearer branch stays below M5. Ten spares of 36 in the register file are used, and
no cell of another unit.

2. Proof
========

Sign-off's equivalence check of the changed layout with the resynthesized release 1.2 RTL passed on the first
patch (``signoff run ... --only frozen,equiv``, 6 of 6 items). It pairs the spare flop with ``u_regs.mode_q`` by its
function.

A wrong patch, with the write data and the held ``MODE`` swapped on the ``AOI22``'s inputs ``A2`` and ``B2``, was
routed the same way and judged alone:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 112 s
           fail registers: 186 of 15783 registers' next states differ from the synthesised netlist: u_regs.armed_q,
           u_regs.captured_event_q[0], u_regs.captured_event_q[100], u_regs.captured_event_q[101], ... and 181 more
           note: 1 registers of the synthesised netlist have no partner: u_regs.mode_q

3. Routing and masks
====================

The stage tries three ways of routing the changed nets. The free way destroys the wires of every net whose pins
change and lets the router take any signal layer. The upper way guides those nets onto M4 to M7, the change kept on
the upper layers. The held way keeps every released wire and adds branches: the nets that the patch adds stay on M2
and M3, and a released net stays within the layers that its wires already use, since a narrower range makes the
router route it anew. The router still stepped one untouched net aside in the held way, where nothing needed it
(``u_output.u_gate_index._01_``, an M6 jog), and that net's released wires are put back afterwards
(``scripts/restore_nets.py``); the router's check and a wiring check then judge the result. Masks were compared with
``scripts/mask_change.py`` on the two streams.

.. list-table::
   :header-rows: 1

   * - way
     - masks changed
     - nets whose wires changed
     - of them untouched by the patch
     - changed area on M4, M5, M6, M7 (um2)
   * - free
     - 13: M1 to M7, V1 to V6
     - 47
     - 7
     - 3.23, 6.11, 6.47, 0.54
   * - upper
     - 13: M1 to M7, V1 to V6
     - 52
     - 12
     - 2.66, 6.31, 7.13, 1.86
   * - held, as routed
     - 13: M1 to M7, V1 to V6
     - 41
     - 1
     - 0.95, 1.98, 1.90, 0.004
   * - held, untouched wires put back (kept)
     - 11: M1 to M6, V1 to V5
     - 40
     - 0
     - 0.95, 1.98, 1.86, 0

The held way is kept: V6 and M7 stay as in release 1.1, with V7 to M9. Keeping the change on the upper layers helped
nothing, because the spares' pins lie on M1, so every branch needs V1 to V3 and landing metal on M2 and M3 whichever
layer carries it. The masks from M1 to M6 change because released nets that gain or lose a pin have wires up to M6,
and the router trims the dangling end of each net that loses one. No way kept M1: the router redraws small M1 pieces
where pins are entered.

Two other tries stopped early. The detailed router limited to M2 and M3 for the whole block left 866,976 violations,
and limited to M4 to M7 left 15,465: it judges the released wires outside its range again, so the range now stays
M2 to M7 and only the changed nets are limited. The restore of untouched wires is checked: with the wrong patch
above, the router moved ``_3895_`` and a spare tie net to make way, the restore gave two shorts on M2 and M3, and the
stage stopped at the router's check.

4. Result of the stage
======================

.. code-block:: text

   spares used: 10
   nets left with their driver alone: 15
   nets whose wires change: 40
   restore: 40 changed nets kept as routed, 1 other nets put back to their released wires: u_output.u_gate_index._01_
   cells added, removed, moved or resized: 0
   metal change: 15 s

The fifteen nets left with their driver alone are the tie nets of the used spares' inputs and the output of the
inverter ahead of ``u_regs._2892_``. Their drivers stay connected, so that no cell leaves the netlist.

The stage's own timing in the functional mode at the slow and fast corners, through each used spare:

.. code-block:: text

   spare_registers_0_0      Y    setup at SS   467.0 ps   hold at FF    95.2 ps
   spare_registers_0_12     Y    setup at SS   467.0 ps   hold at FF    95.2 ps
   spare_registers_0_14     Y    setup at SS   217.0 ps   hold at FF    74.8 ps
   spare_registers_0_16     QN   setup at SS   574.0 ps   hold at FF    60.6 ps
   spare_registers_0_3      Y    setup at SS   298.1 ps   hold at FF   126.5 ps
   spare_registers_0_6      Y    setup at SS   467.0 ps   hold at FF    95.2 ps
   spare_registers_0_7      Y    setup at SS   519.3 ps   hold at FF       none
   spare_registers_0_8      Y    setup at SS   298.1 ps   hold at FF   126.5 ps
   spare_registers_1_13     Y    setup at SS   245.5 ps   hold at FF   147.0 ps
   spare_registers_1_6      Y    setup at SS   531.1 ps   hold at FF   160.7 ps

The address decode reaches ``spare_registers_0_7`` only from the APB side, whose paths have no hold check. The
block's worst setup slack in the stage's timing is +69.3 ps and its worst hold slack +7.9 ps, as in release 1.1. The
scan shift simulation of the changed netlist with the renewed chain file passed on all eight chains, chain 1 now
1,973 cells long.

5. Sign-off item for the frozen layers
======================================

Sign-off's ``[frozen]`` table lists under ``layers`` the layers whose wires, vias and fill must stay as at the start
(``signoff help logic``), and a run with the changed layers M2 and M3 listed failed on exactly those two. The
configuration therefore lists the held masks, V6, M7, V7, M8, V8 and M9, and the changed masks are their complement.
