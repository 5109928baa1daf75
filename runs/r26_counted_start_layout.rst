r26: layout of release 2.1's RTL with the counted-start mend
=============================================================

Run r26 lays out commit b3ebad9, r25's RTL in which an unconfirmed flow counts a start behind E only when it lies
beyond the last start counted, which the word keeps in its first-timestamp field, and queues an open message at
the first counted start. It runs from a clean clone with an empty build folder, ``make final THREADS=8``, on the
same 15-core machine as r25, beside the bench, model and CI runs of the same RTL.

The first start failed at the clock tree stage's last check::

    Warning: There are 25 unclocked register/latch pins.
      u_lane_fa0.entry_prbs[8]$_DFF_P_/CLK
      u_lane_fa0.entry_word[8][40]$_DFF_P_/CLK
      ...
    FAIL: check_setup reports unconstrained or unclocked objects

A copy of the stage with a probe after each step showed the clock pin of ``u_lane_fa0.g_entry[8].u_icg.u_icg``
on ``fa0_clk`` before ``clock_tree_synthesis`` and on no net after it. The builder clustered lane fa0's 16 clock
gates into four groups and reported nothing. The stage now records the sinks on each clock port's net before the
builder runs and joins any that is left without a net to the net of the nearest sink of the same cell type
(0f5cdfb). The second start, pulled to 0f5cdfb, reran from the clock tree stage::

    cts: 1 sinks left without a clock net joined their nearest sibling's: u_lane_fa0.g_entry\[8\].u_icg.u_icg to clknet_leaf_3_fa0_clk

.. list-table::
   :header-rows: 1

   * - stage
     - r26
     - r25
   * - synthesis
     - 68,839 cells, 8,559.0 um2, utilization 53.24%
     - 68,529 cells, 8,520.3 um2, 53.11%
   * - placement, setup WNS
     - +2.5 ps
     - +0.7 ps
   * - clock tree, setup WNS
     - +2.0 ps, hold +7.5 ps
     - -3.8 ps

The run continues.
