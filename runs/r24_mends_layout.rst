r24: layout of the mended RTL with the shorter M loop
=====================================================

Run r24 lays out commit bb910b8, r23's RTL with the retire selects and the longer runs' hold written without the
stale bit and the head check (:doc:`r23_mends_first_layout`). It runs from a clean clone of bb910b8 with an empty
build folder, ``make final THREADS=8``, on the same machine as r23 and beside it until r23 was stopped. The make
process was stopped by mistake during global route; the stage's OpenROAD process ran on and saved its database,
and ``make final THREADS=8`` was started again in the same folder, where it went on from detailed route because
no input of the earlier stages had changed.

.. list-table::
   :header-rows: 1

   * - stage
     - r24
     - r23
     - r22 (release 2.0)
   * - synthesis
     - 67,913 cells, 8,513.7 um2, utilization 53.08%
     - 67,943 cells, 8,536.3 um2, 53.16%
     - 67,556 cells, 8,435.6 um2, 53.45%
   * - placement, setup WNS
     - +1.7 ps (1,354 s)
     - +2.2 ps (1,140 s)
     - +1.4 ps (983 s)
   * - clock tree, setup WNS
     - +3.8 ps (448 s)
     - +1.9 ps (421 s)
     - +1.0 ps (331 s)
   * - global route overflow
     - 0
     - 8 edges
     - 0
   * - global route, WNS before ``repair_timing``
     - -232.4 ps (``msn_err``)
     - -466.6 ps (``u_retire.w_entry_select[8]``)
     - -377.8 ps
   * - global route, WNS after ``repair_timing``
     - -2.9 ps, 1 endpoint
     - -88.3 ps, 6 endpoints
     - -7.6 ps
   * - global route, after the reroute of moved nets
     - -119.1 ps, TNS -584.3 ps, hold -11.9 ps (2,812 s; wire 812,626 um)
     - -196.1 ps, TNS -948.5 ps, hold +10.0 ps (4,373 s)
     - -155.4 ps, TNS -996 ps, hold +5.7 ps (2,555 s)
   * - detailed route, extracted
     - -85.4 ps, TNS -546.5 ps, hold -9.7 ps; 0 violations, 674,797 um (2,014 s)
     - -172.1 ps, TNS -1,095.9 ps, hold +2.1 ps; 0 violations, 686,983 um (2,004 s)
     - -141.6 ps; 683,862 um (1,498 s)
   * - first ECO round, after its repair
     - +0.0 ps (0.015), hold +10.0 ps
     - -166.4 ps (stopped there)
     - not recorded
   * - first ECO round, routed and extracted
     - -34.6 ps, TNS -1,673.5 ps, hold +2.3 ps; 0 violations (2,426 s)
     - not run
     - -9.3 ps
   * - second ECO round, after its repair
     - -5.5 ps, 1 endpoint (``msn_err``), hold +10.0 ps
     - not run
     - not recorded
   * - second ECO round, routed and extracted
     - -8.5 ps, TNS -10.8 ps, hold +9.4 ps; 0 violations (2,388 s)
     - not run
     - -1.7 ps

With the head check off the M loop, the retirement's loop no longer leads: the worst path at global route is the
context compare of the C stage, ``u_retire.r_flow[0]`` to ``u_retire.w_stale`` (-119.1 ps), then
``u_retire.w_msn_far`` (-117.6 ps) and the queue macro's write side from ``enq_flow[1]`` (-65.2 ps). The first
runs through the same-flow compare and a bypass select whose buffers drive 55 fF and take 210 ps on one wire,
where r06 and r07 lost 31 to 56 ps on the same endpoint. The register read, r23's worst, is not among the worst
three. The hold miss of -11.9 ps is on a scan input of the retirement (``u_retire.w_candidate[7][38]``, SI),
which the global route's hold repair left. Both are for the ECO rounds, which took release 2.0 from -141.6 ps
after detailed route to +5.8 ps. After detailed route the same three lead: ``w_msn_far`` (-85.4 ps),
``w_stale`` (-80.6 ps) and the queue macro of slot 10 from ``enq_flow[0]`` (-68.1 ps). The first ECO round's repair
met every endpoint on the extracted wires, and after its routes the record packing leads, from
``u_retire.w_entry_select[0]`` to ``rr_data[72]`` (-34.6 ps), through the entry and pass-over multiplexers of the
M stage. After the second round the worst path is a queue macro's read into the C stage, ``u_queue.g_slot[4]`` to
``u_retire.w_candidate[4][43]`` (-8.5 ps), where r22 stood at -1.7 ps before the core_clk pin buffer (-4.5 ps)
and the Vt round (+5.8 ps).

Not run yet
-----------

The run was stopped after the second ECO round, which saved its database. The core_clk pin
buffer, the Vt round, the final stage, ``signoff``, the own checks, the views, the per-lane capture report at SS and
FF and the abstract comparison have no figures here yet.
