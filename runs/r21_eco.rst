r21: release 1.2 signed off, on release 1.1 rebuilt from an empty build folder
===============================================================================

Release 1.2 makes the overload threshold a register per direction and adds each lane's high-water mark
(``doc/interface.rst``, "Overload"), as an ECO on release 1.1's final database. r21 ran in a clean clone of c0f5427
with an empty build folder, on a 15-core AMD EPYC machine with 47 GB; the clone was brought to 8b0a442 (records
and ``signoff/pending`` only, no flow input) while release 1.1's second ECO round ran. In order:

1. ``make final THREADS=8``: release 1.1 from an empty build folder to its final database and views, with the
   patched RTL's synthesis (``make eco-synth``) beside it;
2. ``make check-floorplan`` and ``RECORD=1 THREADS=8 bash scripts/signoff.sh``, the release 1.1 part of ``make
   signoff``, beside ``make eco-final THREADS=8`` (the patch, the ECO's layout stage and its views);
3. ``make eco-signoff RECORD=1 THREADS=8``;
4. ``signoff run signoff/mcl_engine_eco.toml --release -j 8 --out build/signoff_release_eco``.

Verdict
-------

- Release 1.1 as rebuilt: SIGNOFF PASS, 28 passed, and 10 of 10 own checks (``runs/r21_rebuild_signoff.txt``).
  The run recorded its figures and ``runs/signoff.csv`` came out with every ``mcl_engine`` row unchanged, so
  all 15 recorded figures equal r15's (setup +0.6 ps at SS, hold +1.5 ps at FF, power 218.34 mW, wire length
  666,491 um, cell area 10,159 um2 among them).
- Release 1.2 (``mcl_engine_eco``): SIGNOFF PASS, 29 passed, ``signoff/pending`` empty, and 10 of 10 own checks
  (``runs/r21_signoff.txt``). The abstract equals release 1.1's and its two failing cases fail
  (``runs/r21_abstract.txt``).
- ``signoff run --release`` on r21's build, after the record: SIGNOFF PASS, 30 passed, the record check finding
  17 of 17 figures equal to the ``mcl_engine_eco`` rows of ``runs/signoff.csv`` (``runs/r21_release.txt``).
- ``make picture-eco`` drew the final database as ``runs/layout_eco.png``.

From r16 to r21
---------------

Each change answers a path that a run showed. r17, r18 and t17b have no record of their own; r19's record is
``runs/r19_eco.rst``.

.. list-table::
   :header-rows: 1

   * - run
     - change (commit)
     - setup at SS
     - cause of the worst paths
   * - r16
     - plain copies of the changed endpoints' cones (2d0d2b8)
     - -90.4 ps routed (signoff -83.4 ps)
     - copied pop logic of the pairing stages behind held start gates
   * - r17
     - new drivers for the overload nets (0aa17cc)
     - -116.0 ps repaired, -102.2 ps routed
     - the read multiplexer's address decode ``_090870_`` (NOR2x1, 22 ps of start slack) took 9 new loads: 27
       to 80 ps; the lanes' ready flops took new loads too
   * - t17b
     - new loads of start nets under 100 ps of start slack behind a buffer
     - -114.8 ps repaired (stopped there)
     - lane fa1's ready flop (131 ps of start slack) took 3 new loads and the NOR2 behind it (135 ps) 2, on 9
       and 15 fF of wire: the start path lost 250 ps
   * - t17b
     - the same at 250 ps
     - -68.9 ps repaired (stopped there)
     - read-data corrections gated by a late net of the old cone (``net10833``, 19 ps of start slack)
   * - r18
     - corrections built from start nets at least 3 levels before the endpoint (b8b46dd, 148319f)
     - -17.8 ps repaired, -33.6 ps routed
     - read-data endpoints whose old cone gains the correction's OR gate
   * - r19
     - Vt swaps on the routed database, start cells up to the cells_resized target (cffba73)
     - +5.2 ps after the swaps; signoff +5.2 ps on register paths, -2.1 ps to ``scan_out[1]``: SIGNOFF FAIL
     - the output path, read +5.2 ps by the layout session and +1.6 ps by a fresh one; 6 pins over the slew
       limit on two start nets that were held from repair
   * - r20
     - every start net that keeps start loads isolated; the Vt round in a session of its own (c0f5427)
     - -18.3 ps repaired, -28.4 ps routed, +5.1 ps after the swaps
     - cut off with its machine during its sign-off; its layout stage printed the figures that r21's printed
   * - r21
     - none (c0f5427), on release 1.1 rebuilt from an empty build folder
     - -18.3 ps repaired, -28.4 ps routed, +5.1 ps after the swaps; signoff +5.1 ps
     - ``tbl_addr[5]`` to ``ack_rdata[16]``, a read-data bit with its correction

The patch
---------

.. list-table::
   :header-rows: 1

   * - part
     - size
   * - ``eco/rtl.patch``, ``eco/tb.patch``
     - as in r16 (``runs/r16_eco.rst``)
   * - synthesis of the patched RTL
     - 67,556 cells and 11,100 flops, against 66,710 and 11,050 for release 1.1
   * - patch (``eco/eco_patch.py``, 82 s of search)
     - 11,050 registers matched by name (one by its D word), 50 new, none gone; 21 endpoints changed; 7 start
       nets fed by new drivers put right 108 endpoints; 407 cells added (50 registers), 12 start cells removed,
       133 start nets reused, 541 nets touched; its own check on a second set of random words found all 14,811
       endpoints equal to the synthesis

The seven new drivers are the lanes' overload nets (``level > 9`` and its complement, or for lane fb1 the
comparison before its AND with ``ready``), now fed from the comparators ``level >= threshold``; the pairing stages
keep every gate. The 20 changed read-data bits keep their old read multiplexer and take ``old | (gate & new
terms)``, with every start net in the correction at least 3 levels before the endpoint. The choices rest on the
first seed's words and the check on the second; ``signoff``'s equivalence check (``equiv``, 6 of 6) proves the
ECO's netlist against the patched synthesis.

Layout stage
------------

.. code-block:: text

   eco_function: start slack setup ss 0.6 ps, hold ss 34.0 ps, setup ff 185.6 ps, hold ff 9.3 ps
   eco_function: build/mcl_engine_eco/patch.tcl adds 407 cells, 50 of them registers and 0 ties, and removes 12
   eco_function: 21 new cells start at the start register that they drive
   eco_function: 519 new cells legalized, 112 start nets isolated
   eco_function: 898 nets to route, 373 of them with their wires removed
   eco_vt_stage: before the swaps setup ss -28.4 ps, hold ss 24.7 ps, setup ff 193.7 ps, hold ff 5.9 ps
   eco_vt_stage: 44 Vt swaps, on 38 start cells of 105 allowed
   eco_function: cells added 525 (407 by the patch, 0 of them ties, 118 by the repair), removed 12, resized 53 (start cells 38)
   eco_function: 0 start nets with their new loads behind a buffer, 0 nets held from repair
   eco_function: nets routed again 898 (373 with their wires removed, 0 more after DRT-1231), routing violations 0, antenna violations 0
   eco_function: slack           start   repaired     routed
   eco_function: setup ss          0.6      -18.3        5.1
   eco_function: hold ss          34.0       34.0       24.7
   eco_function: setup ff        185.6      185.6      193.7
   eco_function: hold ff           9.3        9.3        5.9

The 112 start nets that keep start loads got their new loads behind a buffer beside the driver before the
repair (the ``isolated`` line); the later line counts the buffers that the repair would add for a start net it
may not size, and none was needed, so no net was held. The ``routed`` column is after the Vt round, which ran in
its own session on the final database and its extraction: 44 swaps, 33 to LVT and 11 to SLVT, 38 of them start
cells (the launch flop ``u_retire.w_stale`` of release 1.1's own worst path among them) and 6 new cells. A swap
keeps the footprint, so no cell moved and no wire changed. The 50 new registers are scan flops on the nearest
core_clk leaf net and chain link; the scan shift simulation passed on all 13 chains.

Before and after
----------------

``signoff``'s figures; release 1.1's are r15c's, which r21's rebuild equals.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r15c, r21 rebuild)
     - release 1.2 (r21)
   * - setup, func, SS / TT / FF (ps)
     - +0.6 / +138.6 / +198.8
     - +5.1 / +138.0 / +197.9
   * - setup to outputs, func, SS (ps)
     - +3.5
     - +7.9 (``scan_out[2]``)
   * - hold, func, FF / SS / TT (ps)
     - +1.5 / +18.6 / +8.5
     - +2.0 / +19.6 / +9.1
   * - setup, shift, SS (ps)
     - +156.7
     - +151.2
   * - slew, worst pin at SS
     - within 320 ps
     - 299.1 ps (``place18085/A``), 0 pins over
   * - static drop
     - 1.85%
     - 1.85% (VDD 1.847%, VSS 1.851%)
   * - power, TT workload
     - 218.3 mW
     - 218.4 mW
   * - placed cells; cell area; wire length
     - 73,429; 10,159 um2; 666,491 um
     - 73,942; 10,217 um2; 678,797 um
   * - core clock skew, insertion at SS (own)
     - 57.1, 305.8 ps
     - 59.6, 309.9 ps
   * - lane capture spread, pin-to-capture spread, insertion at SS (own)
     - 5.0 to 6.8, 3.7 to 6.2, 112.3 to 121.6 ps
     - the same
   * - SLVT share of the cells (own)
     - 2.5%
     - 2.5% (1,882 cells)

The worst setup path at SS is now ``tbl_addr[5]`` to ``ack_rdata[16]`` (+5.1 ps); release 1.1's
(``u_retire.w_stale`` to an event counter) gained from the launch flop's swap. The worst hold path at FF is release
1.1's, ``scan_in[5]`` to ``u_retire.w_candidate[14][27]``.

Targets and frozen table
------------------------

The ECO's own targets, set from the patch before the layout stage (``signoff/mcl_engine_eco.frozen.toml``, written
by ``eco/eco_targets.py``), against ``signoff``'s ``goals`` and ``frozen`` figures:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - r21
   * - cells added
     - 610 or fewer
     - 525
   * - cells removed
     - 12 or fewer
     - 12
   * - start cells resized
     - 105 or fewer
     - 38
   * - start cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,894 or fewer
     - 1,067

The frozen table kept pins, pin order, outline, clock tree and placement, with the 50 new registers (clock sinks)
and the 12 removed cells listed by name: 6 of 6 passed, 0 changes outside the list. The abstract comparison found
release 1.1's 511 signal pins, 2 supply pins with 30 shapes and 115 obstruction shapes unchanged.

Run time
--------

From the file times of each stage's output, rounded to the minute, with 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - release 1.1: synthesis, floorplan, power grid, placement
     - 22
   * - clock tree
     - 5
   * - global route
     - 18
   * - detailed route
     - 25
   * - first and second ECO round
     - 28 and 30
   * - buffer at the core_clk pin
     - 33
   * - Vt-swap round, final stage and views
     - 13
   * - release 1.1 to its views (make's own time)
     - 173
   * - release 1.2: synthesis of the patched RTL (beside release 1.1's placement)
     - 2
   * - patch
     - 2
   * - ECO layout stage (detailed routing 13, Vt round 2) and GDS
     - 22
   * - views
     - 6
   * - ``make eco-final``, with release 1.1's sign-off beside it
     - 30
   * - ``make eco-signoff``
     - 25

The ECO takes 30 minutes against 173 for release 1.1 from an empty build folder to its views.
