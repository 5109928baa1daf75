Runs
====

Each row is one run of the flow on the whole design. Timing is setup at SS with 5% OCV (10% on the macros) and
the specification's uncertainty, with ideal clocks before the clock tree. Cells and area are the standard cells
of the synthesized netlist, macros apart. A record of each run that decided something is in its own file.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - :doc:`r01_first_placement`
     - FLOWS 128, commit 26162c6
     - placement
     - -84.2
     - -4358
     - not run
     - not run
     - not run
     - 53,575
     - 7,663
   * - :doc:`r02_delay_mapping`
     - FLOWS 128, before commit 1dc0359
     - placement; clock tree trial; global route stopped
     - +0.6 placed, +1.3 after the tree trial
     - 0
     - -5.8 placed
     - not converged, stopped after 53 min
     - not run
     - 73,386
     - 9,043
   * - :doc:`r03_flows96`
     - FLOWS 96, commit 44658a3
     - placement
     - +2.6
     - 0
     - -5.4
     - not run
     - not run
     - 67,254
     - 8,386
   * - :doc:`r04_route_trial`
     - FLOWS 96, commit 7709f8a
     - clock tree; global route; detailed route stopped
     - +0.8 after the tree, -131 on the routed estimate
     - -18,100 on the routed estimate
     - +7.2 after the tree, -29 routed
     - 339, 880 after repair
     - stopped with DRT-0206 on 115 nets
     - 67,254
     - 8,386
   * - :doc:`r05_lane_regions`
     - FLOWS 96, commit a3a7790 with RTL before 9d64e56
     - GDS; signoff run (FAIL: gatesim, slack, electrical)
     - -3.0 placed, -143 at global route, -159.7 routed, -14.9 after the ECO (signoff: -14.9)
     - -105 after the ECO
     - +7.4 after the ECO
     - 122
     - 0
     - 67,107
     - 8,385
   * - :doc:`r06_first_signoff`
     - FLOWS 96, RTL 9d64e56, flow f267d78
     - GDS; whole signoff run (FAIL: slack, clocks, electrical)
     - +3.0 placed, -170.7 at global route, -55.7 after the ECO (signoff: -55.7)
     - -595 after the ECO (signoff: -562 over 15 endpoints)
     - +3.4 after the ECO (signoff: +3.4)
     - 198
     - 0 (signoff drc: passed)
     - 66,710
     - 8,341
   * - :doc:`r07_clean_checkout`
     - FLOWS 96, RTL 9d64e56, flow 9ecd73e, clean checkout
     - GDS; whole signoff run (FAIL: clocks, electrical; slack open)
     - +3.0 placed, -149.8 at global route, -35.1 after ECO round 1, -31.8 after round 2 (signoff: -31.8)
     - -86.2 after round 2 (signoff: -86.2 over 13 endpoints)
     - +7.2 after round 2 (signoff: +7.2)
     - 152
     - 0 (signoff drc: passed)
     - 66,710
     - 8,341
   * - :doc:`r08_closure_trials`
     - FLOWS 96, RTL 9d64e56, flows between 9ecd73e and fd2bcc8
     - trials from placement to global route on r07 databases
     - -14.6 placed with a retirement region (dropped); +0.5 after the new tree; -167.2 at global route (fd2bcc8)
     - -4,544 at global route (fd2bcc8)
     - +7.7 after the new tree, -6.4 at global route
     - 244, 128 after repair (fd2bcc8); 18,474 with the retirement region
     - not run
     - 66,710
     - 8,341
   * - :doc:`r10_global_route`
     - FLOWS 96, RTL 9d64e56, clean checkout of 967b5a4; global route and later stages with flows 9b9ce4d and 1928db7
     - GDS; views (7 of 8 read-backs); whole signoff run (FAIL: slack, clocks; electrical open)
     - +3.0 placed, -87.3 at global route (9b9ce4d), -106.4 at global route (1928db7), -120.0 extracted after
       routing, -109.5 after ECO round 1, -79.1 after round 2 (signoff: -79.1); trial with placement on slower
       wires: -8.9 at global route
     - -5,733 at global route, -13,286 routed, -941 after round 2 (signoff: -941 over 69 endpoints); trial: -16.2
       at global route
     - -7.6 at global route, +9.3 after round 2 (signoff: -11.6 at FF); trial: +8.4 at global route
     - 0 (9b9ce4d) and 6 (1928db7) after the first route; trial: 0
     - 0 after detailed routing (signoff drc: passed)
     - 66,710
     - 8,341
   * - :doc:`r11_clean_checkout`
     - FLOWS 96, RTL 9d64e56, flow a751875, clean checkout
     - ECO round 1 (own extraction); stopped, replaced by r12
     - +0.9 placed, -8.9 at global route, -60.8 extracted after routing, -67.9 after ECO round 1
     - -16.2 at global route, -4,129 routed, -492 after ECO round 1
     - +8.4 at global route, -10.0 routed, +6.8 after ECO round 1
     - 0 after the first route
     - 0 after detailed routing
     - 66,710
     - 8,341
   * - :doc:`r12_clean_checkout` (r12)
     - FLOWS 96, RTL 9d64e56, flow f278cf4, clean checkout
     - ECO round 2; signoff stopped after its rtl check
     - +0.9 placed, -8.3 at global route, -11.5 extracted after routing, -2.6 after ECO round 1 and round 2
       (signoff: -2.58, 1 endpoint)
     - -13.2 at global route, -63.2 routed, -2.6 after round 2
     - +10.0 at global route, +4.5 routed, +8.0 after round 2
     - 0 after the first route
     - 0 after detailed routing and each ECO round
     - 66,710
     - 8,341
   * - :doc:`r12_clean_checkout` (r12b)
     - r12's build to ECO round 2, then commit b3f833c
     - GDS; views (7 of 8 read-backs); whole signoff run: SIGNOFF PASS
     - +3.1 after the Vt-swap round (signoff: +3.1)
     - 0
     - +8.0 after the Vt-swap round (signoff: +2.8 at FF)
     - as r12
     - as r12; signoff drc passed
     - 66,710
     - 8,341
   * - :doc:`r13_clean_checkout`
     - FLOWS 96, RTL 9d64e56, flow bcbed70, clean checkout
     - GDS; views (7 of 8 read-backs); whole signoff run: SIGNOFF PASS; release run
     - -8.3 at global route, -11.5 extracted after routing, -2.6 after ECO round 2, +3.1 after the Vt-swap round
       (signoff: +3.1); every database equal to r12's and r12b's
     - -13.2 at global route, 0 at the end
     - +10.0 at global route, +8.0 at the end (signoff: +2.8 at FF)
     - 0 after the first route
     - 0 after detailed routing and each ECO round; signoff drc passed
     - 66,710
     - 8,341
   * - :doc:`t13_clock_pin`
     - FLOWS 96, RTL 9d64e56, flow bcbed70 with a clock-stage change
     - trials from r12's placement to global route: a buffer at the core_clk pin, the root at the pin
     - -35.2 (buffer at the pin), -14.5 (root at the pin) at global route, against -8.3 in r12
     - -59.7, -41.1 at global route
     - -10.9, +10.0 at global route
     - 0
     - not run
     - 66,710
     - 8,341
   * - :doc:`t14_supply_pins`
     - FLOWS 96, RTL 9d64e56, flow bcbed70 with M7 supply straps in the power grid stage or before global route
     - trials to global route: straps every 16 or 43.2 um, 0.288 or 0.16 um wide, built before placement or
       added to r13's clock-stage database; a control without straps on the moved placement
     - -52.3 at global route for the control (r13: -8.3); repair started at -278.9 to -629.3 with straps, none
       finished near r13
     - -1,250.9 for the control
     - +8.9 for the control
     - 0 where global routing finished
     - not run
     - 66,710
     - 8,341
   * - :doc:`r14_supply_pins`
     - FLOWS 96, RTL 9d64e56, flow 0d79651; r13's build folder, final stage run again
     - GDS with the M7 supply pins; views (7 of 8 read-backs); whole signoff run: SIGNOFF PASS; release run
     - +3.0 (signoff), r13's databases up to the Vt-swap round
     - 0 at the end
     - +2.9 at FF (signoff)
     - as r13
     - signoff drc passed
     - 66,710
     - 8,341
   * - r14c (in :doc:`r14_supply_pins`)
     - FLOWS 96, RTL 9d64e56, flow 0d79651, clean checkout, empty build folder
     - GDS and timing models; stopped before its signoff run
     - every database equal to r13's up to the Vt-swap round and to r14's after it
     - as r14
     - as r14
     - 0 after the first route
     - 0 after detailed routing and each ECO round
     - 66,710
     - 8,341
   * - :doc:`t15_clock_pin_buffer`
     - FLOWS 96, RTL 9d64e56, flow 0d79651 with the new stage ``clock_pin`` on r14's Vt-swapped database
     - buffer at the core_clk pin, detailed routing, final stage, views (8 of 8 read-backs)
     - +0.7 (flow's own extraction; +3.1 before)
     - 0
     - +9.3 at FF (flow)
     - as r14
     - 0 after detailed routing
     - 66,710
     - 8,341
   * - :doc:`r15_clock_pin`
     - FLOWS 96, RTL 9d64e56, flow c87e0a4; r14's build folder, stages from ``clock_pin`` on run again
     - GDS with the buffer at the core_clk pin; views (8 of 8 read-backs); whole signoff run: SIGNOFF PASS
     - +0.6 (signoff)
     - 0
     - +1.5 at FF (signoff)
     - as r13
     - signoff drc passed
     - 66,710
     - 8,341
   * - :doc:`r15c_clean_rebuild`
     - FLOWS 96, commit bd7e7ba (release 1.1)
     - GDS from an empty build folder; whole signoff run: SIGNOFF PASS, every figure equal to r15's
     - +0.6 (signoff)
     - 0
     - +1.5 at FF (signoff)
     - as r13
     - signoff drc passed
     - 66,710
     - 8,341
   * - :doc:`r16_eco`
     - release 1.2 patch, commit 2d0d2b8, on r15c's database
     - ECO layout stage and GDS; whole signoff run: SIGNOFF FAIL on setup only
     - -83.4 (signoff)
     - -2,646 (signoff)
     - +2.4 at FF (signoff)
     - not run (incremental route)
     - signoff drc passed
     - 67,556
     - 8,436
   * - r17, r18 (no record of their own; rows in ``r19_eco``)
     - release 1.2 patch with new drivers, commits 0aa17cc and 148319f, on r15c's database
     - ECO layout stage and detailed routing, own extraction only
     - -102.2 and -33.6 (flow)
     - not recorded
     - not recorded
     - not run (incremental route)
     - not run
     - 67,556
     - 8,436
   * - :doc:`r19_eco`
     - release 1.2 patch, commit cffba73, on r15c's database
     - ECO layout stage, Vt round and GDS; whole signoff run: SIGNOFF FAIL on slew and on one output path
     - +5.2 on register paths, -2.1 to ``scan_out[1]`` (signoff)
     - not recorded
     - +1.8 at FF (signoff)
     - not run (incremental route)
     - signoff drc passed
     - 67,556
     - 8,436
   * - r20 (no record of its own; a row in ``r21_eco``)
     - release 1.2 patch, commit c0f5427, on r15c's database
     - ECO layout stage, Vt round and views; cut off with its machine during sign-off
     - +5.1 (flow)
     - not recorded
     - +5.9 at FF (flow)
     - not run (incremental route)
     - not run
     - 67,556
     - 8,436
   * - :doc:`r21_eco`
     - release 1.1 (bd7e7ba's RTL and flow) from an empty build folder, then the release 1.2 patch of c0f5427
     - release 1.1 rebuilt (SIGNOFF PASS, figures equal to r15's); ECO layout stage, Vt round, GDS and views;
       whole signoff run: SIGNOFF PASS
     - +5.1 (signoff)
     - 0
     - +2.0 at FF (signoff)
     - not run (incremental route)
     - signoff drc passed
     - 67,556
     - 8,436
   * - :doc:`t16_supply_pins_grt`
     - release 2.0, r22's clocked database with the M7 supply pin pieces removed
     - global route and its repair
     - -61.6 (flow)
     - -3,935
     - +4.0 (flow)
     - 7 edges
     - not run
     - 67,556
     - 8,436
   * - :doc:`r22_release_2_0`
     - release 2.0 (release 1.2's function in the RTL, spares, supply pins before routing), commit 07d255a, from
       an empty build folder
     - GDS and views; whole signoff run: SIGNOFF PASS
     - +5.8 (signoff); -155.4 at global route
     - 0; -996 at global route
     - +8.0 at FF (signoff)
     - 0
     - signoff drc passed
     - 67,556
     - 8,436
   * - :doc:`r23_mends_first_layout`
     - release 2.1's mends of the joined descriptors and of ``OVERFLOW``, core 0.54 um inside the die, commit
       d8e815e, from a clean clone and an empty build folder
     - first ECO round's repair, stopped in its detailed route
     - -166.4 (flow); -196.1 at global route, -172.1 after detailed route
     - -1,096 after detailed route
     - +2.1 (flow, after detailed route)
     - 8 edges
     - 0 (detailed route)
     - 67,943
     - 8,536
   * - :doc:`r24_mends_layout`
     - release 2.1's mends with the retirement's M loop shortened, commit bb910b8, from a clean clone and an empty
       build folder
     - second ECO round, then stopped
     - -8.5 (flow) after the second ECO round; -34.6 after the first, -85.4 after detailed route
     - -10.8 after the second ECO round
     - +9.4 (flow, after the second ECO round)
     - 0
     - 0 (detailed route)
     - 67,913
     - 8,514
   * - :doc:`r25_resend_mend_layout`
     - release 2.1's RTL with the resend mend (start count in the word, confirmation at E - 1), commit 72c36ad,
       from a clean clone and an empty build folder
     - GDS and views; whole signoff run: SIGNOFF FAIL, crossings alone (unlisted lost-word synchronizers)
     - +5.6 (signoff); -8.6 at global route, -12.7 after detailed route
     - -35.1 at global route, -90.0 after detailed route
     - +9.0 at FF (signoff)
     - 0
     - signoff drc passed
     - 68,505
     - 8,520
   * - :doc:`r26_counted_start_layout`
     - release 2.1's RTL with the counted-start mend, commit b3ebad9, flow of 0f5cdfb, from a clean clone and an
       empty build folder
     - global route, stopped before detailed route
     - -190.2 at global route after the reroute of moved nets; -115.2 after its repair, +2.0 after the clock tree
     - -54,005 at global route
     - -0.2 at global route
     - 12 edges
     - not run
     - 68,839
     - 8,559
   * - :doc:`r27_release_2_1_layout`
     - release 2.1's RTL (last counted starts in flops), commit b98e47e, outline sized for 53%, from a clean clone
       and an empty build folder
     - second ECO round, running when recorded; no final database
     - +0.6 placed, +2.0 after the tree, -30.5 at global route after repair, -15.1 routed, -8.6 after the first
       ECO round
     - -18.2 after the first ECO round
     - +6.1 after the first ECO round
     - 0
     - 0 after detailed route and the first ECO round
     - 80,089
     - 10,019
