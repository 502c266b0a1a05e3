===================================
Run 20: the derivative's clock tree
===================================

Run 19's layout met timing, but its clock tree came out wider, later and with a slower clock-gate edge at TT than
release 1.2's. This run is the set of layout trials that decided the derivative's tree. Each trial ran the stages from
the clock tree to the repaired layout (``make e4-eco``) in a scratch checkout with one change, and the clock report
measured the result on extracted parasitics. Release 1.2's layout, rebuilt from a clean build (DEF MD5 87a54c47...),
was measured by the same report. The trials ran at four threads, the chosen tree at eight (commits c6867a3 and
1f18353).

1. Cause
========

The tree builder hangs the 66 clock gates on its upper nets. Fourteen of them sit far from the buffer that drives
them, up to 77 um on nets with eight loads, and see up to 72.8 ps of slew at SS. Their registers come late, the latest
being the 76 read-out registers of engine 3 behind ``u_gate_beat``, 20 ps after the bulk of the tree. The builder
estimated 21.8 ps of skew after placement and 43.8 ps came out at SS once routed, most of it between gated branches:
the run gates of engines 2 and 3, on the east flank, were clocked 27 to 35 ps after those of engines 0 and 1, on the
side of the clock pin, and each gated branch was built behind its gate alone.

2. Trials
=========

The table gives the register arrivals of ``clk`` at TT (spread, and mean as the insertion delay) and the worst
clock-pin slew at TT over registers, clock gates and SRAMs, from the clock report, with the router's setup slack at
SS after the repair.

.. list-table::
   :header-rows: 1

   * - tree
     - spread (ps)
     - mean (ps)
     - worst slew (ps)
     - setup (ps)
   * - release 1.2 (the release's layout)
     - 24.8
     - 219.6
     - 58.3 (a register), 49.1 (a gate)
     - \-
   * - run 19: LVT buffers, skew limit 30 ps
     - 36.9
     - 231.0
     - 64.4 (a gate)
     - +61.2
   * - skew limit 15 ps, or no useful skew, or a slew aim of 30 ps with buffers at most 60 um apart
     - the same tree as run 19
     - \-
     - \-
     - \-
   * - the router's own evening of the tree, after the tree and after routing
     - no round kept
     - \-
     - \-
     - \-
   * - gate feeds half way along the wire
     - 23.3
     - 253.9
     - 39.5
     - +33.2
   * - gate feeds at 0.7 of the wire
     - 44.4
     - 234.5
     - 30.0
     - +38.3
   * - gate feeds at 0.9 of the wire
     - 26.1
     - 240.7
     - 32.1
     - +36.6
   * - no skew on purpose (limit 0)
     - 46.5
     - 234.3
     - 30.0
     - +48.7
   * - no skew on purpose, gate feeds at 0.9
     - 37.3
     - 225.4
     - 34.5
     - +124.5
   * - SLVT buffers, gate feeds at 0.9
     - 45.5
     - 217.4
     - 35.8
     - +64.4
   * - SLVT buffers, gate feeds half way
     - 41.6
     - 215.7
     - 34.1
     - +84.9
   * - LVT, no skew on purpose, clusters of 32 sinks within 25 um, gate feeds at 0.9
     - 36.7
     - 229.7
     - 30.1
     - +32.1
   * - SLVT, no skew on purpose, clusters of 32 sinks within 25 um, gate feeds at 0.9
     - 35.7
     - 206.4
     - 33.4
     - +43.3
   * - the same, with gates moved to the tree net that the placement estimate found best (25 gates)
     - 35.3
     - 204.5
     - 51.5
     - +69.3
   * - SLVT, no skew on purpose, clusters, gate feeds at 0.9, eight threads (commit c6867a3)
     - 32.2
     - 204.9
     - 45.0 (a gate), 24.8 (a register)
     - +92.9
   * - chosen: the same, balanced on the routed tree by Vt, spread aimed at 30 ps at SS
     - 25.4
     - 210.4
     - 45.0
     - +92.9
   * - chosen: the same, spread aimed at 27 ps at SS (commit 1f18353)
     - 23.5
     - 211.6
     - 45.0
     - +92.9

With a skew limit above 0, the tree builder lets timing repair spend skew on purpose, and repair rebuilt parts of the
tree after the gate feeds. The spread then moved from 23.3 to 44.4 ps between feeds placed at half, 0.7 and 0.9 of
the wire, which no reason in the layout explains, so none of those trees was taken. A limit of 0 keeps the tree as
built, and the results repeat. SLVT buffers take about 25 ps out of the insertion delay. Moving the late gates to
other tree nets, judged by the placement estimate, evened the estimate but not the routed tree.

3. Decision
===========

The derivative's tree is built for no skew on purpose, from SLVT buffers (``BUFx12f``, ``BUFx16f`` at the root) in
clusters of 32 sinks within 25 um, and a clock gate whose clock pin sees more than 40 ps of slew at SS by the
placement estimate gets a buffer of its own at 0.9 of the way from the net's driver (30 gates on the derivative).

The routed tree is then balanced in the ECO stage (commit 1f18353). Its buffers are taken from the root down, and a
buffer whose branch holds a register earlier than the latest arrival less the aimed spread takes a slower Vt of the
same footprint, SLVT to LVT to RVT, as long as no register below passes the latest. Branches that clock an SRAM are
left as built. No cell moves and no wire is routed again. On the derivative 15 buffers of ``clk`` and 2 of ``pclk``
changed:

.. code-block:: text

   clk register arrivals at SS before the clock balance: latest 292.6 ps, earliest aimed at 265.6 ps
   clock balance clkbuf_leaf_2_clk                                        BUFx12f_ASAP7_75t_R,  1871 registers ...
   clk clock buffers slowed: 15, register arrivals at SS 266.4 to 292.5 ps
   pclk clock buffers slowed: 2, register arrivals at SS 129.7 to 133.5 ps

The table sets the chosen tree against release 1.2's, both measured by the clock report at TT.

.. list-table::
   :header-rows: 1

   * - figure at TT
     - derivative (commit 1f18353)
     - release 1.2
   * - spread of ``clk`` register arrivals
     - 23.5 ps (199.5 to 222.9 ps)
     - 24.8 ps (210.0 to 234.8 ps)
   * - mean ``clk`` register arrival (insertion delay)
     - 211.6 ps
     - 219.6 ps
   * - spread and mean of ``pclk`` register arrivals
     - 5.8 ps, 96.8 ps
     - 5.8 ps, 99.6 ps
   * - worst clock-pin slew
     - 45.0 ps (a clock gate), 24.8 ps at a register
     - 58.3 ps (a register)
   * - least SRAM clock advance at FF
     - 50.9 ps
     - 45.5 ps

The slew margin against sign-off's 60 ps limit is 15 ps, where the release had 1.7 ps. The spread at FF is 23.9 ps
for ``clk`` and 9.7 ps for ``pclk``, against the release's 22.7 and 7.1 ps, since the balance is judged at SS.

4. Not checked
==============

Each trial is a single layout at one thread count, and the spread moved by 3.5 ps between four and eight threads for
the same tree before the balance. Sign-off's clock check was not run on the trials. The balance is judged on one corner
and aims at one spread; the TT and FF spreads follow from it without being aimed at.
