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
   * - placement, setup WNS; HPWL after the clock tree
     - +2.5 ps; 565,041 um
     - +0.7 ps; 541,748 um
   * - clock tree, setup WNS
     - +2.0 ps, hold +7.5 ps
     - -3.8 ps
   * - global route overflow, wire
     - 12 edges (10 on M6), 849,902 um (3,299 s)
     - 0, 787,350 um (1,454 s)
   * - global route, WNS before ``repair_timing``
     - -438.4 ps, 1,195 endpoints (``u_retire.w_msn_left[3]``)
     - -312.7 ps, 610 endpoints
   * - global route, WNS after ``repair_timing``
     - -115.2 ps, 200 endpoints (RSZ-0062, 4,987 s)
     - +0.1 ps
   * - global route, after the reroute of moved nets
     - -190.2 ps, TNS -54,005 ps, hold -0.2 ps
     - -8.6 ps, TNS -35.1 ps, hold +10.0 ps

The same flow placed the new netlist 4.3% longer than r25's, and global routing left single-track overflows
along the west edges of the queue macro columns (x = 119 to 126 um), among the macros' read-data nets. Its
runtime more than doubled, and so did that of each incremental reroute during repair (``repair_design`` 1,481 s
against 245 s). The worst path after the reroute runs from the output FIFO's level at the east edge through the
retirement's level compare to a queue macro's read address, with three wires of 173, 134 and 121 ps::

    Startpoint: u_outq.fifo_level[2]$_SDFF_PP0_
    Endpoint: u_queue.g_slot[13].u_ram.u_macro
         1    1.5   28.4  172.8  731.1 v rebuffer22525/Y (BUFx2_ASAP7_75t_SL)
         3   11.5   27.5  133.6  985.4 v place13396/Y (BUFx12f_ASAP7_75t_SL)
         2   14.3   27.6  120.8 1252.3 v rebuffer22494/Y (BUFx12f_ASAP7_75t_SL)
                                1316.3 v u_queue.g_slot[13].u_ram.u_macro/raddr_in[5] (fakeregfile_128x64)
                                -190.2   slack (VIOLATED)

r25's worst path after its first ECO round started at the same register (to queue slot 9's write side,
-5.6 ps). Between the two placements the retirement's
level register ``u_retire.w_level[3]`` moved from x = 163.7 um to 104.7 um, while ``u_outq.fifo_level[2]``
stayed at the east edge (198.6 and 199.6 um), so the path crosses most of the die before it fans out to the 16
queue macros. The placement picture is ``runs/r26_place.png`` (``make picture`` on r26's placed database). The
mend of the assembler did not touch this path, and the change of placement follows from a different netlist
under the same settings. No placement setting was tried against it.

The run was stopped at the start of detailed routing: with 12 overflowing edges and -190.2 ps it was not near
enough to closure for a detailed route. Not run: detailed route, the ECO rounds, the final stage, the views,
``signoff`` and the own checks on this RTL. The layout of b3ebad9 is still to be made.
