r25: layout of release 2.1's RTL with the resend mend
=====================================================

Run r25 lays out commit 72c36ad, r24's RTL with the resend mend of the assembler: an unconfirmed flow holds ahead
of E, counts its starts behind E in the word's packet-count field and is confirmed by a repeat of E - 1. It runs
from a clean clone of 72c36ad with an empty build folder, ``make final THREADS=8``, on the same 15-core machine
as r24, beside the bench, model and CI runs of the same RTL. A first start on de80675, which held the count in
480 flops, was stopped after synthesis: its utilization of 54.44% lay outside the floorplan target of 53% +-
0.5%, and the count moved into the word (72c36ad), which gave 53.11%.

.. list-table::
   :header-rows: 1

   * - stage
     - r25
     - r24
   * - synthesis
     - 68,529 cells, 8,520.3 um2, utilization 53.11%
     - 67,913 cells, 8,513.7 um2, 53.08%
   * - placement, setup WNS
     - +0.7 ps (1,310 s)
     - +1.7 ps (1,354 s)
   * - clock tree, setup WNS
     - -3.8 ps (496 s)
     - +3.8 ps (448 s)
   * - global route overflow
     - 0
     - 0
   * - global route, WNS before ``repair_timing``
     - -312.7 ps (``u_retire.w_run[2][6]``)
     - -232.4 ps (``msn_err``)
   * - global route, WNS after ``repair_timing``
     - +0.1 ps, hold +10.0 ps
     - -2.9 ps, 1 endpoint
   * - global route, after the reroute of moved nets
     - -8.6 ps, TNS -35.1 ps, hold +10.0 ps (2,143 s)
     - -119.1 ps, TNS -584.3 ps, hold -11.9 ps (2,812 s)
   * - detailed route, extracted
     - -12.7 ps, TNS -90.0 ps, hold +4.4 ps; 0 violations, 654,568 um (2,315 s)
     - -85.4 ps, TNS -546.5 ps, hold -9.7 ps; 0 violations, 674,797 um (2,014 s)
   * - first ECO round, after its repair
     - +1.2 ps, hold +10.0 ps
     - +0.0 ps, hold +10.0 ps
   * - first ECO round, routed and extracted
     - -5.6 ps, TNS -9.9 ps, hold +8.7 ps; 0 violations (2,686 s)
     - -34.6 ps, TNS -1,673.5 ps, hold +2.3 ps
   * - second ECO round, after its repair
     - +2.6 ps, hold +10.0 ps
     - -5.5 ps, 1 endpoint (``msn_err``), hold +10.0 ps
   * - second ECO round, routed and extracted
     - -3.2 ps, TNS -3.8 ps, hold +9.3 ps; 0 violations, 654,494 um (2,741 s)
     - -8.5 ps, TNS -10.8 ps, hold +9.4 ps; 0 violations (2,388 s)
   * - core_clk pin buffer, routed and extracted
     - -3.9 ps, hold +9.0 ps (2,478 s)
     - not run
   * - Vt round, extracted
     - +5.6 ps, hold +9.0 ps (8 cells swapped)
     - not run

The resend mend adds one bit of the word's count field to the A stage's decisions and a second word bypass, and
the global route's first timing read -312.7 ps against r24's -232.4 ps. Its repair met every endpoint, and where
r24's reroute of the moved nets lost 116 ps on the C stage's context compare, r25's lost 8.7 ps: the worst path at
global route is the request pairing stage into lane fa0's FIFO occupancy, ``u_pair_rq.g_lane[0].span[1]`` to
``u_lane_fa0.occupancy[1]`` (-8.6 ps). No setting of the flow changed between the runs, and the cause of the
smaller loss was not studied. After detailed route the
queue macro of slot 0 into the retirement's longer runs leads, ``u_queue.g_slot[0]`` to ``u_retire.w_run[4][13]``
(-12.7 ps). The first ECO round left the output FIFO's level into the queue macro's write side,
``u_outq.fifo_level[2]`` to ``u_queue.g_slot[9]`` (-5.6 ps), and the second a queue macro's read into the C stage,
``u_queue.g_slot[8]`` to ``u_retire.w_candidate[8][53]`` (-3.2 ps), the endpoint at which r24 and r22 stood at the
same point. The core_clk pin buffer cost 0.7 ps there, and the Vt round's eight swaps took the worst path to
``ptr_flow[2]`` to ``u_retire.r_head[2]`` (+5.6 ps). Hold stayed at +9.0 ps or more from the first ECO round on.

Sign-off
--------

``make signoff RECORD=1 THREADS=8`` ran in the same clone, pulled to 445d717 for the bench of the mended rules
(no flow input differs from 72c36ad's, and no stage ran again). The floorplan check passed (utilization 53.11%,
93 spare groups, farthest row point 17.1 um). ``signoff run --record`` gave SIGNOFF FAIL with 26 items passed and
one failed (``runs/r25_signoff.txt``)::

    FAIL  crossings    7 of 8 items passed, 917 s
            fail unlisted/func: 20 crossings with no [[crossing]] entry: u_lane_fa0.g_pointer_sync[4].u_lost_sync.d
            (fa0_clk) to u_lane_fa0.g_pointer_sync[4].u_lost_sync.stage1 (core_clk), ...
    figures: ... synth_cells=68505 ... cell_area_um2=10318 wire_length_um=6.5439e+05 power_mw=219.2
             setup_slack_ns=0.005641 hold_slack_ns=0.008993 timed_endpoints=49632 ...

The 20 bits are the Gray lost-word counts of the four lanes, each through ``mcl_sync2``, which the count of every
lost word added and the configuration did not list; ``signoff/mcl_engine.common.toml`` lists them with the FIFO
pointers from 39cc70a on. Its figures were written to the clone's ``runs/signoff.csv`` and are not committed,
since the run did not pass. The 13 own checks passed (lane capture at SS and FF, ``runs/r25_lane_capture_SS.txt``
and ``runs/r25_lane_capture_FF.txt``; core clock 56.1 ps of skew and 295.1 ps of insertion at SS; SLVT 2.7%; scan
shift with 0 mismatches over 11,345 flops; the reset simulation; views and their failing cases), and the abstract
equals release 1.1's (``runs/r25_abstract.txt``). With the mended configuration, ``signoff run
signoff/mcl_engine.toml --only crossings -j 8`` on the same database passed::

    PASS  crossings    8 of 8 items passed, 120 s
    SIGNOFF PARTIAL mcl_engine (not signed off): 1 passed; not run: lock, design, bench, ...

Not run in this session: the whole ``signoff`` run with the mended configuration, its record, and ``signoff run
--release``.
