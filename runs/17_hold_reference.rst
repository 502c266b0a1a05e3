=====================================================
Run 17: the input ports' hold slack in release 1.2
=====================================================

Sign-off read the worst hold slack of release 1.2 at FF as +7.7 ps on ``smp_data[31]`` into the input unit, against
release 1.1's +8.1 ps on engine 1's error filter, while the project's own worst-path report gave both releases the
same figures. The input path lies far from every net that the metal change touched. This run timed release 1.1's
layout again with release 1.2's sign-off configuration, so that both releases' reports could be read side by side.

The command was ``signoff run signoff/trellis_detector.toml --only timing -j 3 -D
layout=build/release_1.1/source/build/pnr_change -D start=build/release_1.1/source/build/pnr_change/final.def`` at
commit 0806c13, on release 1.1 rebuilt from commit fff06aa. The constraints are those of release 1.1, since release 1.2
changed none. Release 1.2's report is that of run 15.

1. Cause
========

The constraints set every port delay against the clock arrival at one register, which the sign-off command's helper
picks as the register nearest the mean arrival of ``clk`` at every corner. A hold path from a ``clk`` input is
launched at that register's early arrival. Release 1.2 put one more register on the ``clk`` tree (the spare flop that
holds ``MODE``) and routed 40 nets again, which moved the mean, and the pick went to a register whose arrival at FF is
0.5 ps earlier. The capture side of the path did not change.

.. code-block:: text

   release 1.1   set_input_delay ... -reference_pin g_engine[0].u_engine.lane_flags_q[0]$_DFFE_PP_/CLK
                 0.1668 ^ g_engine[0].u_engine.lane_flags_q[0]$_DFFE_PP_/CLK
   release 1.2   set_input_delay ... -reference_pin g_engine[0].u_engine.forward_collect_q[24]$_DFF_P_/CLK
                 0.1663 ^ g_engine[0].u_engine.forward_collect_q[24]$_DFF_P_/CLK
   both          0.1940 ^ u_input.g_ring_slot[0].lanes_q[31]$_SDFF_PP1_/CLK

Every hold path from a ``clk`` input therefore lost 0.5 ps at FF, and the error filter's path, which does not start at
a port, kept its slack. The table gives the worst paths of both reports.

.. list-table::
   :header-rows: 1

   * - hold path at FF
     - release 1.1 (this run)
     - release 1.2 (run 15)
   * - ``smp_data[31]`` to ``u_input.g_ring_slot[0].lanes_q[31]``
     - +8.2 ps
     - +7.7 ps
   * - ``smp_data[2]`` to ``u_input.g_ring_slot[0].lanes_q[2]``
     - +8.6 ps
     - +8.1 ps
   * - engine 1's error filter to ``tail_samples_start_q[7]``
     - +8.1 ps
     - +8.1 ps
   * - worst of the block
     - +8.1 ps (error filter)
     - +7.7 ps (``smp_data[31]``)

The project's own path report picks its reference register in the router's timer, from its own extraction, and that
pick (a launch at 165.1 ps) did not change between the releases. That is why it gave both releases +8.5 ps on
``smp_data[31]``.

2. Result
=========

The 0.4 ps fall of the worst hold slack is explained, and it is no fault of the change. A port budget at the mean clock
arrival moves by a fraction of a picosecond whenever a register is added to the tree, so a chip that abuts the block
sees the same window within the clock skew of the port registers (16.7 ps). Which register sign-off would pick was not
computed before the change, and the mean arrival itself was not read from either run.
