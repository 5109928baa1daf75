Releases
========

Each release of ``mcl_engine`` is one commit, which ``make signoff`` builds from a clean checkout, and one run of
record that signed it off. Releases 1.0 to 1.2 have the RTL of commit 9d64e56, frozen at RTL freeze, and the
same die of 213.03 by 142.02 um (30,255 um2, within the specification's 29,800 to 30,710 um2), signal pins and
keep-out. Release 1.2 changed that RTL only through ``eco/rtl.patch``, applied to a copy. A later RTL change needs
a reason from a report, a review or a failing test, named in its commit.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - run of record
     - verdict
     - record
   * - 1.0
     - f0e8004
     - r14
     - SIGNOFF PASS, one of the project's own bars missed
     - ``runs/r14_supply_pins.rst``
   * - 1.1
     - bd7e7ba
     - r15, rebuilt equal by r15c
     - SIGNOFF PASS, every bar met
     - ``runs/r15_clock_pin.rst``
   * - 1.2 (ECO)
     - 25cec9c
     - r21
     - SIGNOFF PASS for ``mcl_engine_eco``
     - ``runs/r21_eco.rst``
   * - 2.0
     - e401c2a
     - r22
     - SIGNOFF PASS, every bar met once a stale selftest expectation was mended
     - ``runs/r22_release_2_0.rst``

Release 1.0
-----------

Release 1.0 is commit f0e8004, with the flow of 0d79651 and the figures of run r14 (``runs/r14_supply_pins.rst``,
``runs/r14_release.txt``: SIGNOFF PASS, 29 passed). It missed one of the project's own bars, the Liberty
read-back, whose ``rec_ready`` setup arc was 2.6 and 3.5 ps optimistic at TT and FF (``runs/r14_views.txt``).
Release 1.1 replaces it.

Release 1.1
-----------

Release 1.1 is commit bd7e7ba, the one that adds the release run's output (``runs/r15_release.txt``). Its RTL is
that of 9d64e56 and its flow and scripts those of c87e0a4. The commits after c87e0a4 change records, documents and
one selftest case of the views (a936763) only. Its database and figures are those of run r15
(``runs/r15_clock_pin.rst``).

Release 1.1 is release 1.0's design with one change on the routed database. A BUFx12 goes in beside the core_clk
pin, so that the pin carries one cell input and the timing models time the 69 um wire to the tree's root
(``runs/t15_clock_pin_buffer.rst``). This closed release 1.0's optimistic ``rec_ready`` arc, at the cost of setup
and hold margin (+0.6 and +1.5 ps against +3.0 and +2.9 ps).

Run r15, ``make signoff RECORD=1 THREADS=8`` in a clean clone of commit c87e0a4 with r14's build folder copied
in, gave SIGNOFF PASS for ``mcl_engine`` in both modes. 28 checks passed, the locked limits were compared beside
the clone, ``signoff/pending`` was empty, and all ten of the project's own checks and selftests passed
(``runs/r15_signoff.txt``). Make ran the stages from the new buffer at the core_clk pin on (81 minutes). The
earlier stages kept r14's databases, which r14c had rebuilt equal from a clean checkout of 0d79651 with an empty
build folder.

- ``signoff run signoff/mcl_engine.toml --release`` on r15's build gave SIGNOFF PASS, 29 passed, the record check
  among them (17 of 17 figures equal to ``runs/signoff.csv``). The whole output is in ``runs/r15_release.txt``.
- ``make views`` wrote GDS, the LEF abstract with the M7 supply pins, Liberty at SS, TT and FF, the scan netlist
  with its chain description, the SDC of both modes, SPEF and the per-lane capture reports, and read each back.
  All 8 read-backs pass (``runs/r15_views.txt``), and ``make views-selftest`` fails all 15 of its cases as
  intended (``runs/r15_clock_pin.rst``).
- Against flat timing every judged arc of the Liberty models is equal or pessimistic, by 8.2 ps at most. The
  ``rec_ready`` setup arc is 3.3, 2.1 and 1.2 ps pessimistic at SS, TT and FF.
- The integration notes for the chip team are :doc:`integration`.
- Run r15c rebuilt release 1.1 from a clean checkout of bd7e7ba with an empty build folder. It gave SIGNOFF PASS,
  28 passed, 10 of 10 own checks, and every recorded figure equal to r15's (``runs/r15c_clean_rebuild.rst``).

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures are from run r15 unless another run is named. "signoff" marks a figure that the ``signoff`` command
measured, "own" one from the project's scripts on the final database and its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - core_clk setup, SS, 5% OCV, extracted
     - 0 or more
     - +0.6 ps; r14: +3.0 ps; r10: -79.1 ps on 69 endpoints
     - signoff
   * - hold, every mode and corner
     - 0 or more
     - +1.5 ps at FF; r14: +2.9 ps; r10: -11.6 ps
     - signoff
   * - setup in ``shift``, every corner
     - 0 or more
     - +156.7 ps (SS)
     - signoff
   * - slew
     - Liberty's 320 ps
     - met, worst 299.5 ps at SS; r10: 50 pins over, worst 700.1 ps
     - signoff
   * - buffer at each switching port
     - every port
     - met
     - signoff
   * - port registers within 5% of the period of their clock's mean arrival
     - 62.5 ps (lanes), 47.05 ps (core_clk)
     - met for every clock at every corner, core_clk 15.8 ps at SS
     - signoff
   * - clock-pin slew at TT
     - 60 ps
     - 43.2 ps; r10: 65.7 ps
     - signoff
   * - core clock skew, insertion
     - 80 ps, 350 ps
     - 57.1 ps, 305.8 ps at SS; 49.0 ps, 208.6 ps at FF; r10: 90.3 ps, 358.5 ps at SS
     - own
   * - lane capture-flop clock spread
     - 25 ps
     - 5.0 to 6.8 ps at SS
     - own
   * - lane pin-to-capture spread
     - 40 ps
     - 3.7 to 6.2 ps at SS, 0.8 to 2.1 ps at FF
     - own
   * - lane forwarded-clock insertion
     - 150 ps
     - 112.3 to 121.6 ps at SS
     - own
   * - lane setup and hold slack
     - 60 ps
     - setup 283.9 ps, hold 145.8 ps or more at SS
     - own
   * - SLVT share
     - 25% or less
     - 2.5% of 73,429 cells
     - own
   * - utilization (cells and macros over core less keep-out)
     - 53%
     - 53.12% (floorplan check and cell mix)
     - own
   * - die area
     - 29,800 to 30,710 um2
     - 30,255 um2
     - signoff, own
   * - throughput
     - one request and one response descriptor per core cycle
     - bench_rate_pct 100
     - signoff
   * - ACK to first record
     - 9 core cycles or less
     - met in test=latency
     - signoff
   * - standard cells
     - about 47,000 (estimate)
     - 66,710 synthesized at FLOWS = 96; 73,429 in the final layout, fill and taps apart
     - signoff, own
   * - testbench
     - self-checking, all runs pass
     - 19 of 19 bench items, 22 of 22 gate-level items
     - signoff
   * - line and branch coverage
     - 90%
     - 100% of 692 lines, 100% of 300 branches
     - signoff
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 19 of 20
     - signoff
   * - scan shift through all 13 chains
     - pattern out as shifted in
     - 0 mismatches, 11,034 flops
     - own
   * - no control output unknown after reset
     - Icarus, four-state
     - passed on RTL and synthesized netlist
     - own
   * - equivalence, crossings, LVS, DRC, routing, IR drop (3%), power
     - clean
     - passed; static drop 1.85% (VDD), 1.85% (VSS), fed over the M7 pins; power 218.3 mW (TT, workload)
     - signoff

The lock check compared the locked limits, which lay beside the clone (PASS, 2 of 2). The figures written by
``signoff run --record`` are in ``runs/signoff.csv``. r15's core clock and lane capture reports are in
``runs/r15_*.txt``, and the read-backs of its hand-off views in ``runs/r15_views.txt``.

Margins and views
~~~~~~~~~~~~~~~~~

The sign-off margins are thin, setup +0.6 ps at SS and hold +1.5 ps at FF (r14: +3.0 and +2.9 ps). The buffer's
detailed route moved wires elsewhere, and the worst setup path (``u_retire.w_stale`` to an event counter) has no
stage left that the Vt-swap round could make faster. A sizing round after the buffer was not tried. The worst
hold path at sign-off runs from ``scan_in[5]`` to the first flop of chain 5, ``u_retire.w_candidate[14][27]``,
the core_clk port register clocked latest (10.9 ps after the port registers' mean at FF). The flow's own
extraction read +9.3 ps of hold where ``signoff`` read +1.5 ps.

The static drop is 1.85% on both nets, 62% of the 3% budget (r14: 1.59% and 1.72%, and 0.83% and 0.98% with every
M6 strap held at the supply, before the pins moved to M7). Pairs closer together over the queue columns, where
the worst points lie, were not tried. Straps built before routing cost 44 ps or more at global route
(``runs/t14_supply_pins.rst``).

The timing models of releases 1.0 to 1.2 hold one delay for each output arc, its longest, so the record outputs'
shortest delay is up to 17.7 ps (SS) below the model's. The read-back shows it but does not judge it, and
:doc:`integration` tells the chip to allow for it in hold. The APB and scan arcs are checked for presence, not
against flat timing.

Release 1.2 (ECO)
-----------------

Release 1.2 adds ``RQ_THRESHOLD`` (0x010) and ``RS_THRESHOLD`` (0x014), reset to 10, and ``HIGH_WATER`` (0x018)
to the register map (:doc:`interface`, "Overload"). It is an ECO on release 1.1's final database. Release 1.1's
RTL, bench and flow scripts stay as they are in commit 25cec9c, and ``make signoff`` there still builds release
1.1 exactly before it builds release 1.2.

In that commit the change is a set of patches and a scripted stage in ``eco/``. ``rtl.patch`` and ``tb.patch``
(with ``xprop_tb.patch`` for the reset simulation) are applied by ``make eco-src`` to copies in
``build/mcl_engine_eco/src/``. ``eco_patch.py`` compares release 1.1's final netlist with the synthesis of the
patched RTL register by register and writes the cells and connections to add and remove. ``eco_function.tcl``
applies them to release 1.1's final database with every start cell locked, routes the touched nets, repairs only
the new logic and writes the final database, GDS and views. ``make eco-signoff`` runs ``signoff`` on
``signoff/mcl_engine_eco.toml``, which includes the locked limits, beside the own checks on the ECO's database and
the comparison of its abstract with release 1.1's. Its frozen table and own targets
(``signoff/mcl_engine_eco.frozen.toml``) are written from the patch before the layout stage. ``make signoff`` runs
both. The design review of the change is in :doc:`design_review` (rows E-1 to E-5), and its bench run
``test=thresholds`` in :doc:`verification`.

Release 1.2 is commit 25cec9c, the one that adds the release run's output (``runs/r21_release.txt``). Its flow and
scripts are those of c0f5427, and the commits after it change records, documents, ``signoff/pending`` and the
``picture-eco`` target only. Its database and figures are those of run r21 (``runs/r21_eco.rst``). r21 rebuilt
release 1.1 from an empty build folder with ``make final THREADS=8`` (SIGNOFF PASS, 28 passed, every recorded
figure equal to r15's, ``runs/r21_rebuild_signoff.txt``). It then ran ``make eco-final THREADS=8`` and ``make
eco-signoff RECORD=1 THREADS=8`` on it, which gave SIGNOFF PASS for ``mcl_engine_eco`` in both modes, 29 checks
passed with the locked limits compared beside the clone, ``signoff/pending`` empty, the frozen table and the ECO's
own targets met, the abstract equal to release 1.1's, and 10 of 10 own checks (``runs/r21_signoff.txt``).
``signoff run signoff/mcl_engine_eco.toml --release`` on r21's build gave SIGNOFF PASS, 30 passed, the record check
among them (17 of 17 figures equal to ``runs/signoff.csv``, ``runs/r21_release.txt``).

.. list-table::
   :header-rows: 1

   * - ECO target or check
     - bar
     - r21
   * - cells added, from the patch's 407
     - 610 or fewer
     - 525 (118 of them isolation and repair buffers)
   * - cells removed
     - 12 or fewer
     - 12
   * - start cells resized
     - 105 or fewer
     - 38 (Vt swaps in place)
   * - start cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,894 or fewer
     - 1,067
   * - frozen pins, pin order, outline, clock tree, placement
     - unchanged, 50 new clock sinks and 12 removed cells listed
     - passed, 6 of 6
   * - abstract against release 1.1's
     - equal
     - equal: 511 signal pins, 2 supply pins of 30 shapes, 115 obstructions (``runs/r21_abstract.txt``)
   * - setup, func, SS
     - 0 or more (release 1.1: +0.6 ps)
     - +5.1 ps (``tbl_addr[5]`` to ``ack_rdata[16]``); outputs +7.9 ps (1.1: +3.5 ps)
   * - setup, func, TT and FF; shift, SS
     - 0 or more (1.1: +138.6, +198.8; +156.7 ps)
     - +138.0, +197.9; +151.2 ps
   * - hold, every mode and corner
     - 0 or more (release 1.1: +1.5 ps at FF)
     - +2.0 ps at FF, +19.6 at SS, +9.1 at TT
   * - slew and capacitance, every corner
     - within the limits
     - 0 pins over; worst slew 299.1 ps of 320 at SS
   * - equivalence with the patched synthesis, RTL, LVS, DRC, routing
     - clean
     - passed
   * - static drop; power
     - 3% or less (1.1: 1.85%); measured (1.1: 218.3 mW)
     - 1.85%; 218.4 mW
   * - bench, coverage, mutants on the patched design
     - all pass, 90%, 85% and 70%
     - 20 of 20, 100% lines and branches, 29 of 30 and 19 of 20
   * - scan shift, 13 chains
     - no mismatch
     - 11,084 flops, passed
   * - lane capture, core clock, cell mix (own)
     - as release 1.1
     - passed; lane figures equal to 1.1's; core skew 59.6 ps, insertion 309.9 ps at SS

``make eco-final`` took 30 minutes, against 173 for release 1.1 from an empty build folder to its views (r21).
``make picture-eco`` drew r21's final database as ``runs/layout_eco.png``, in the colours of the release 1.1
picture. The 525 new cells take their unit's colour and lie among release 1.1's.

Before r21, run r16 (plain copies of the changed cones) missed setup by 83.4 ps, and run r19 missed an output path
by 2.1 ps and the slew limit on 6 pins (``runs/r16_eco.rst``, ``runs/r19_eco.rst``). The runs between them and
what each change answered are in ``runs/r21_eco.rst``.

Margins and the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~

The margins are thin too, setup +5.1 ps at SS and hold +2.0 ps at FF (r21). The worst setup path is a read-data
bit with its correction (``tbl_addr[5]`` to ``ack_rdata[16]``), and the layout stage's Vt round stops at its 5 ps
margin as the flow's extraction reads it.

The Vt round of the ECO swaps start cells in place (38 in r21, of 105 that the targets allow), one of them the
launch flop of release 1.1's own worst path. Release 1.2 therefore changes the Vt of cells that release 1.1
placed, though no start cell moves and no start wire changes.

The layout stage's summary line ``start nets with their new loads behind a buffer`` counts only the buffers that
the repair adds for a start net it may not size (0 in r21). The 112 isolation buffers of r21 are counted in the
earlier ``start nets isolated`` line. The wording was left as it is so that r21's stage script is the release's.

The patch generator's new drivers (the seven overload nets of the four lanes) and the read-data corrections are
chosen on one set of random words and checked on a second, and a choice that a second set refutes is dropped.
Only ``signoff``'s equivalence check proves them for every input, and it passed in r19 and r21.

The release 1.2 bench does not separate threshold 2 from 3 in simulation (review row E-1), and no drawn mutant
fell in the new register logic, apart from the compare, which a bench run caught.

Release 2.0
-----------

Release 2.0 is a new base rather than an ECO. Release 1.2's function, the overload thresholds
(``RQ_THRESHOLD``, ``RS_THRESHOLD``) and the lanes' high-water marks (``HIGH_WATER``), is in the RTL and bench
proper, and the flow synthesizes and lays it out from the start. The patches, the ECO stage and the ECO's sign-off
configuration are gone. The patch generator stays in ``eco/`` for a later metal-only fix.

The layout carries spare cells, so that a fix after tape-out can be made in the metal layers alone
(:doc:`spec`, "Spare cells"). They are placed after global placement, and the floorplan check holds their groups,
ties, clocks, chains and spacing.

The outline, the keep-out, the signal pins and their order, the routing obstructions and the M7 supply pins are
exactly those of release 1.1, so that the release drops into the places that the chip holds for the block. The
outline is now an input of the floorplan, and the supply pins are built with the power grid at release 1.1's
places. ``make abstract-check`` compares the LEF abstract with release 1.1's
(``tests/cases/abstract/release_1_1.lef``), which it must equal.

Run r22 built release 2.0 from an empty build folder and signed it off (SIGNOFF PASS, setup +5.8 ps at SS, hold
+8.0 ps at FF, the abstract equal to release 1.1's). Its figures are in the README and in
``runs/r22_release_2_0.rst``, and the global-route trial with and without the supply pin pieces in
``runs/t16_supply_pins_grt.rst``.

Release 2.1 (not yet signed off)
---------------------------------

Release 2.1 mends faults of release 2.0's RTL, which directed cases at the ports showed: a descriptor joined from
two packets silenced the flow that it named, and ``OVERFLOW`` counted a run of lost words as one event
(:doc:`design_review`, "Release 2.1"). Releases 2.0 and earlier carry both. The first form of the request-side mend
started an unconfirmed flow again at any start away from E and E - 1, which queued ordinary resends twice (rows U-1
to U-4). The second form, commit 72c36ad, handled an unconfirmed flow as a confirmed one until it had counted 16
starts behind E in its word's packet-count field, and confirmed it at a repeat of E - 1, but resends cut short
before E - 1 added up to 16 with 13 messages in flight (row U-5). The third form, commit b3ebad9, counted only
starts beyond the last counted one but kept that start in the word in place of the open message (row U-6). The
release's RTL, commit b404edd, counts the same starts and keeps the last one in 24 flops per flow beside the word,
and a counted start leaves the open message as it is, so the message is queued at its Last as on a confirmed flow.
The flops number 2,304 at ``FLOWS`` of 96. With them the mends add 1,583 um2 of synthesized cells to release
2.0's (10,018.8 against 8,436 um2, 80,089 cells, run r27), which release 1.1's die would hold only at 58%
utilization. The floorplan therefore sizes the outline for the 53% target again (223.56 by 149.04 um, 52.94%), the
core lies one row pair inside the die, the pins keep their edges and order, and the M7 supply pins are 14 regular
strap pairs 16 um apart. The abstract equals release 1.1's apart from the outline. The record FIFO's full flag is
a register of its own (26d8be1), with the same behaviour, so that the placer can put it beside the retirement that
it stalls. The mends of b3ebad9 had added 123 um2 of synthesized cells (8,559 against 8,436 um2, run r26), which
put the core one row pair (0.54 um) inside release 1.1's die. Runs r23 and r24 laid out earlier forms of the mends and were
stopped in the ECO rounds (``runs/r23_mends_first_layout.rst``, ``runs/r24_mends_layout.rst``). Run r25 laid out
72c36ad to GDS (``runs/r25_resend_mend_layout.rst``). Its whole ``signoff`` run failed ``crossings`` alone, on the
lanes' lost-word synchronizers that the configuration did not list (mended in 39cc70a), and passed the other 26
items; the own checks, the views and the abstract comparison passed. Run r26 laid out b3ebad9 as far as global
route and was stopped there at -190.2 ps with 12 overflowing edges (``runs/r26_counted_start_layout.rst``). Run r27
lays out the release's RTL (``runs/r27_release_2_1_layout.rst``).

Flow changes since r10
----------------------

Since r10 the flow changed in nine ways (commit f278cf4 unless named).

- The clock tree's root and level-1 buffers sit between two M6 supply strap pairs, so the root's route to the west
  half runs straight. In r10 and r11 it detoured over the die's north edge and left the west half of the tree 37 to
  56 ps late.
- Global-route timing uses the upper layers' wire capacitance as fitted on r11's extraction, 13 to 25% above the
  platform's.
- Slew repair at global route and in the ECO buffers its violators on wires scaled to their routed length, and
  the ECO upsizes clock buffers over the clock-pin slew limit. A Vt-swap round at the end of the ECO stages
  (40b4d60) closes the last few ps without touching a wire.
- The timing models are written at the port drivers' slews (4a1c135).
- The final stage puts the supply pins on M7 (0d79651). They are pairs of straps about 16 um apart, added to the
  routed database and cut around the block's few M7 signal wires, so that the chip's grid on M8 can reach them.
- After the second ECO round a BUFx12 goes in beside the core_clk pin on the routed database (c87e0a4), so that
  the pin carries one cell input and the timing models time the 69 um wire to the tree's root. Only its two nets
  lose their wires, though the detailed router moves some others, and the Vt-swap round follows.
- The clock tree stage joins a sink that the tree builder left without a clock net to the net of its nearest
  sink of the same cell type and names it in the log (0f5cdfb). On r26's placement the builder left one of lane
  fa0's clock gates unconnected, and 25 FIFO entry flops had no clock.
- The outline is sized for the utilization target again, and the M7 supply pins are built with the grid as
  regular strap pairs every 16 um (26d8be1), in place of release 1.1's listed pieces.
- The macro clock pins are tapped on the second tree level above the leaves, counted from the leaves (b98e47e),
  since the tree builder names its levels by their branch count and skipped levels 4 and 5 on r27's placement.

Run times
---------

Run r15c rebuilt release 1.1 from a clean checkout of bd7e7ba with an empty build folder in 210 minutes on 8
threads of a 15-core AMD EPYC machine with 47 GB, beside other runs (``runs/r15c_clean_rebuild.rst``).

.. list-table::
   :header-rows: 1

   * - stage (r15c)
     - minutes
   * - synthesis to placement
     - 16
   * - clock tree
     - 5
   * - global routing
     - 15
   * - detailed routing
     - 28
   * - first and second ECO round
     - 36 and 37
   * - buffer at the core_clk pin
     - 35
   * - Vt-swap round and final stage
     - 6
   * - views
     - 6
   * - ``signoff`` and the own checks
     - 28

The three stages that run the detailed router over the whole die again take 108 of those minutes, so a shorter
rebuild would start there. Run r21, on the same kind of machine with nothing else running for most of it, took
173 minutes from an empty build folder to release 1.1's views, 24 for its ``signoff`` and own checks, 30 for
``make eco-final`` (beside that sign-off) and 25 for ``make eco-signoff``, about 4 hours in all
(``runs/r21_eco.rst``). Other runs beside it make it longer.

Earlier verdicts
----------------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - output
   * - r14
     - SIGNOFF PASS, release 1.0
     - ``runs/r14_signoff.txt``
   * - r13
     - SIGNOFF PASS, supply pins on M6
     - ``runs/r13_signoff.txt``
   * - r10
     - SIGNOFF FAIL, setup -79.1 ps among others
     - ``runs/r10_signoff.txt``
   * - r07
     - SIGNOFF FAIL
     - ``runs/r07_signoff.txt``

Every run and its record are listed in ``runs/runs.rst``.
