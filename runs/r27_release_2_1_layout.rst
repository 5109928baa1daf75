r27: layout of release 2.1
==========================

Run r27 lays out release 2.1's RTL, in which an unconfirmed flow keeps its last counted start in 24 flops per
flow beside the assembler word, so that a counted start leaves the open message as it is. It runs from a clean
clone with an empty build folder, ``make global_route`` and then ``make final``, both with ``THREADS=8``, on a
new 15-core machine, beside the bench, model, mutant-proof and CI runs of the same RTL.

Outline
-------

The flops add 1,460 um2 of synthesized cells to b3ebad9's (10,018.8 against 8,559.0 um2, 80,089 cells), which
release 1.1's die of 213.03 by 142.02 um would hold only at 58% utilization. The floorplan now sizes the outline
for the 53% target on whole row pairs, as it did before release 2.0::

    utilization 0.5294 of the free core at 223.560 x 149.040 um
    die 223.560 x 149.040 um, core 222.480 x 147.960 um

The M7 supply pins, which release 2.0 cut to release 1.1's 30 listed pieces, are a VDD and VSS pair every 16 um
from the core's west edge, each strap on an M7 track and each a pin::

    pdn_top: supply pins VDD 14 straps, 2045.2 um; VSS 14 straps, 2045.2 um

Run r26's worst path started at the record FIFO's level by the east edge, whose full compare stalled the
retirement and through it the queue macros' read addresses. The full flag is now a register of its own, set
from the next level, which the placer is free to put beside the retirement.

Clock tree
----------

The first start stopped at the clock tree stage::

    cts: 572 core_clk tree buffers placed by their loads, farthest load 45.5 um
    FAIL: the core_clk tree has no buffer of level 4

A copy of the stage that listed the tree buffers showed levels 0 to 3 and then 64 buffers named level 6: with
9,902 core_clk sinks the builder went from 8 to 64 branches in one step and named the level by its branch count.
The macro clock pins had always been tapped on level 4, the second level above the leaves. The stage now counts
the tap level up from the leaves (b98e47e), and the second start, pulled to b98e47e, went on from the clock tree
stage::

    cts: macro clock taps on level 3 of 2, 3, 6 (8 buffers)
    cts: 46 macro clock pins at 276.2 to 294.8 ps, flops 282.6 to 310.1 ps, median 295.6 ps

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - r27
     - r26
   * - synthesis
     - 80,089 cells, 10,018.8 um2, utilization 52.94%
     - 68,839 cells, 8,559.0 um2, 53.24%
   * - die
     - 223.56 by 149.04 um
     - 213.03 by 142.02 um
   * - placement, setup WNS, hold; HPWL
     - +0.6 ps, +26.7 ps; 580,320 um
     - +2.5 ps; 565,041 um after the clock tree
   * - clock tree, setup WNS, hold
     - +2.0 ps, +8.0 ps
     - +2.0 ps, +7.5 ps
   * - global route overflow, wire, runtime
     - 0 edges after 12 extra iterations, 885,192 um, 388 s
     - 12 edges (10 on M6), 849,902 um, 3,299 s
   * - global route, WNS before ``repair_timing``
     - -224.3 ps, 877 endpoints
     - -438.4 ps, 1,195 endpoints
   * - global route, after repair
     - -30.5 ps, TNS -2,071.6 ps, hold +10.0 ps (stage 1,021 s)
     - -190.2 ps after the reroute, TNS -54,005 ps, hold -0.2 ps

The larger die removed the overflow along the queue macro columns, and the output FIFO's level no longer starts
a failing path. The worst paths at global route lie inside the retirement, from its entry select register
``u_retire.w_entry_select[3]`` through a buffered net of 21 loads (118 ps on one buffer) to ``u_retire.w_msn_left``
and to the records register ``rr_data``, and from a spare flop that ends a scan chain to ``scan_out[0]``::

    Startpoint: u_retire.w_entry_select[3]$_DFF_P_
    Endpoint: u_retire.w_msn_left[2]$_DFFE_PP_
        21   30.1   44.7  118.0  711.6 ^ place19024/Y (BUFx12f_ASAP7_75t_SL)
                                1228.2   data arrival time
                                 -30.5   slack (VIOLATED)

With no overflow and 30 ps to recover, the detailed route was started.

Detailed route and ECO rounds
-----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - r27
     - r25
   * - detailed route, setup WNS, TNS, hold (extracted)
     - -15.1 ps, -157.4 ps, +3.7 ps; 0 violations after 64 minutes
     - -12.7 ps
   * - first ECO round
     - 15 cells resized, 3 tree buffers upsized, 18 slew buffers, 225 hold buffers; -8.6 ps, TNS -18.2 ps,
       hold +6.1 ps, 0 violations
     - -5.6 ps
   * - second ECO round
     - 6 cells swapped in Vt, 64 hold buffers, 311 nets to route again (repair estimate +0.5 ps); its detailed
       route was running when this record was written
     - -3.2 ps

The detailed router reroutes the whole die in every round that changes a net, and each pass took as long as the
first detailed route (the first round's reached 32,095 violations after its first iteration, against 32,353),
so a round costs about 65 minutes on this netlist against about 35 on release 1.1's. After the first round the
worst paths were::

    Startpoint: enq_flow[1]$_DFF_P_                 Endpoint: u_queue.g_slot[15].u_ram.u_macro   -8.6 ps
    Startpoint: rs_desc[80]$_DFFE_PN_               Endpoint: u_class_rs.u_table.u_macro         -3.5 ps
    Startpoint: u_retire.w_head_select[11]$_DFF_P_  Endpoint: u_retire.w_candidate[9][24]        -3.4 ps

The project's own checks ran on the first round's database and its SPEF (``make lane-capture core-clock
cell-mix ODB=build/mcl_engine/5_3_eco.odb SPEF=build/mcl_engine/5_3_eco.spef``), and every lane figure passed at
SS and FF (``runs/r27_lane_capture_SS.txt``, ``runs/r27_lane_capture_FF.txt``)::

    lane fa0: setup slack 281.3  hold slack 163.9   (SS)    277.3  210.9   (FF)
    lane fa1: setup slack 294.4  hold slack 145.6   (SS)    281.9  199.7   (FF)
    lane fb0: setup slack 292.8  hold slack 146.8   (SS)    281.0  201.1   (FF)
    lane fb1: setup slack 292.3  hold slack 148.9   (SS)    281.1  201.5   (FF)
    core_clk skew 43.3 ps, insertion delay 316.8 ps (SS); 39.2 ps, 198.3 ps (FF)
    SLVT share 1.7% of the cells; placed standard cells 12,249.1 um2

The floorplan check and its failing cases passed on the placed database, and ``signoff run --early`` on it gave
PARTIAL with placement, constrained, exceptions and sdc passed.

Stage times on 8 threads, beside the other runs: synthesis to the power grid about 10 minutes, placement 34,
clock tree 14, global route 17, detailed route 64, first ECO round 89 (extraction 5, repair 3, pin access 9, and
the detailed route over the whole die the rest).

Not reached in this session: the end of the second ECO round, the buffer at the core_clk pin, the Vt round, the
final stage, the views and their read-back, the abstract comparison, ``signoff`` in both modes and the scan
shift. Release 2.1 has no final database from this run.
