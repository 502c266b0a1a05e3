======================================================
Run 10: release 1.1 with the clock skew of release 1.0
======================================================

Release 1.1 as signed off in runs 08 and 09 read a clock skew of 41 ps against release 1.0's 31 ps. This run is the
whole sign-off, from a clean checkout of commit 1e2b936, of the change stage that hangs the new clock gates where the
released tree has room. The command was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It took 25 minutes.

1. Cause
========

The register arrivals of release 1.0 and of run 08's changed layout were compared register by register on extracted
parasitics at SS. Every released register came 1.5 ps later or more, and about 1,950 came 9 to 16 ps later. The
delays stacked along the paths from the root, where several new loads sat on one path:

.. list-table::
   :header-rows: 1

   * - released net
     - new load in run 08
     - wire (um)
     - delay added below it at SS
   * - ``clknet_4_1__f_clk``
     - the capture gate
     - 95.9 to 97.0
     - 1.2 ps
   * - ``clknet_leaf_4_clk``
     - the output unit's index gate, on a net already at 43 ps of slew
     - 186.8 to 196.3
     - 5.3 ps
   * - ``clknet_leaf_15_clk``
     - a copy of the counter gate
     - 1.7 to 10.1
     - 2.8 ps
   * - ``clknet_leaf_19_clk``
     - the fourth counter's gate, 60 um from the net's driver
     - 101.1 to 162.7
     - 10 ps to the input unit's assembly registers

The last row set the skew: the assembly registers of the input unit are the latest of the tree (307.4 ps at SS in
release 1.0), and they came at 317.2 ps. The tap choice of run 08 looked only at the arrival that a tap gives the new
registers, and it could not see what the tap's own subtree could bear.

About 1.5 ps of the delay is common to every register and comes from the two top nets of the tree, whose wires did
not change: the wires routed beside them in the change add coupling capacitance. It does not change the skew.

2. Fix
======

The change stage (commit 1e2b936) now measures the released tree first, on the release's routed wires:

- Each released clock net gets a room at SS and at FF, the distance from the latest register below it to the
  release's latest register, and for an SRAM below it the distance to its clock advance budget less 2 ps.
- Each new load is charged along its whole path from the root: 1.5 ps at SS (1 ps at FF) for a new gate's pin and
  0.2 ps (0.13 ps) for each um of wire to it, and 1 ps (0.7 ps) for a new register on a released leaf. A tap or leaf
  is taken only where no register below it would then pass the release's latest.
- A gate's registers are kept inside the band of the released registers at SS and at FF, 2 ps and 1.5 ps from its
  edges, instead of at the FF mean alone. Taps within 60 um of the gate compete on that fit and on the wire.
- On the routed wires, the new gates, root buffers and leaves take the size that brings their registers nearest to
  the band (gates from ``ICGx1`` to ``ICGx3``), with only the resized cells legalized and their nets routed again.

The stage's log lines of the change in this run:

.. code-block:: text

   released clock tree: 845 nets, latest register at SS 307.4 ps, at FF 191.5 ps
   routed, released registers at SS 280.6 to 309.3 ps, at FF 169.9 to 192.6 ps
   nets routed again after the correction: 43
   released registers: latest at SS 309.9 ps (release 307.4), at FF 193.0 ps (release 191.5); most delayed by
   14.4 ps at SS, 6.9 ps at FF

The most delayed registers are those whose branches had room: none of them passes the release's latest by more than
the common 2.5 ps.

3. Result
=========

The run passed every check, ``frozen`` included. The figures that it recorded in its checkout were not committed,
because run 11 renewed them after the fix of section 4.

.. code-block:: text

   figures: synth_cells=63118 die_area_um2=42263 cell_area_um2=11829 wire_length_um=6.2737e+05 power_mw=53.969
            setup_slack_ns=0.045506 hold_slack_ns=0.0078 timed_endpoints=66521
   SIGNOFF PASS trellis_detector: 30 passed; not applicable: antenna, levels, faults, record

The table compares the clock figures of sign-off and of the project's clock report with release 1.0 and run 08.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 07)
     - run 08
     - run 10
   * - clock skew (sign-off)
     - 31.1 ps
     - 41 ps
     - 29.6 ps
   * - port skew (sign-off)
     - 19.2 ps
     - 23 ps
     - 16.8 ps
   * - clock slew at TT, worst (sign-off)
     - 28.1 ps
     - 57.8 ps
     - 57.0 ps
   * - register arrivals at SS (clock report)
     - 279.1 to 307.4 ps
     - 279.0 to 317.2 ps
     - 281.3 to 310.1 ps
   * - register arrivals at FF (clock report)
     - 168.7 to 191.5 ps
     - 170.4 to 196.6 ps
     - 170.3 to 193.1 ps
   * - least SRAM clock advance at FF
     - 44.4 ps
     - 45.8 ps
     - 45.5 ps

Release 1.0's sign-off figures were read from a clock check (``signoff run --only clocks``) of its rebuilt layout.
The clock report's spread at SS is 28.8 ps against release 1.0's 28.3 ps, because the common 2.5 ps at the latest
registers is 1.7 ps at the earliest. The new registers lie from 288.6 to 306.3 ps at SS, inside the released band.

The frozen check counted 2,901 cells added, 82 removed, 1 resized and 1 moved (the gate placed again) and 4,406 nets
routed again. The own checks passed: scan shift 8 of 8 chains, four-state, Vt mix (3.1% SLVT of 73,657 cells), the
clock report and the bank-to-stream report (worst slack +873.6 ps).

4. Setup slack
==============

The setup slack at SS fell from +58.4 to +45.5 ps. The worst path is no longer the input unit's branch metric but the
register file's read data, from ``smp_valid`` through the read multiplexer that the capture registers lengthen to
``read_data[16]`` (45.0 ps in the worst-path report). The repair of run 08 stopped at zero slack, and in run 08 the
path had more slack only because the register file's clock came about 14 ps later. Commit dc675b9 repairs the new
logic up to 60 ps, release 1.0's worst slack with a little over. The change stage alone then read +78.6 ps of setup
slack, 29.5 ps of clock skew and 16.7 ps of port skew at sign-off (``signoff run --only clocks,slack``), with no
released cell resized or moved. Run 11 signs that commit off.

5. Tried and left out
=====================

Each was tried on the change stage alone and judged by the register arrivals on extracted parasitics.

- Gates placed at their tap, so that only a pin loads the released net: the gate's output wire to its branch then
  moved each time the tap moved, and the gates never settled (their registers from 223 to 338 ps at SS in the last
  round).
- A leaf size bound of 55 ps of clock slew: the slew of the capture leaves comes from their wires, up to 170 um,
  and no size brought it down; the skew rose to 29.1 ps.
- Splitting each branch's registers again by where legalizing put them: the slew fell to 59 ps at SS, but the new
  leaves moved up to 27 um in the crowded register file, and four gate copies found no tap with room near the band
  (new registers from 230 to 363 ps at SS).
- A preference for taps above the earliest registers, to narrow the spread from below: no new gate lies within reach
  of those taps.

The clock slew of the capture leaves, 57 ps at TT against the limit of 60 ps, stays as a weakness: legalizing the new
registers in the crowded register file spreads the capture registers up to 48 um from where they were grouped.
