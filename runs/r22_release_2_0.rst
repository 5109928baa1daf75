r22: release 2.0 from an empty build folder
===========================================

Release 2.0 is a new base: release 1.2's overload thresholds and high-water marks in the RTL, 93 spare groups
for metal-only fixes, and release 1.1's outline, pins and M7 supply pins, the pieces built with the grid before
placement. r22 ran in the main checkout on a 15-core AMD EPYC machine with 47 GB, from an empty build folder, at
8 threads: ``make global_route`` on c5e9e2a's flow (with the trial of ``runs/t16_supply_pins_grt.rst`` beside
it), then ``make final`` and ``make signoff RECORD=1`` on 07d255a's, whose later commits change no flow input
before the final stage. ``flow/views.tcl`` of 1af73bb wrote the views. The place stage ran three times before
this one: the first stopped for the review's spare changes (a hold buffer a group, lane flops, a closer fill),
the second on 2,604 supply pins that ``global_connect`` leaves open on ``dont_touch`` cells, and a scratch copy
found that a ``dont_touch`` cell refuses new connections, so the spares' supplies are joined before it is set.

Verdict
-------

- ``signoff run --record``: SIGNOFF PASS, 28 passed, with ``signoff/pending`` empty; the 15 recorded figures are
  the ``mcl_engine`` rows of ``runs/signoff.csv`` (``runs/r22_signoff.txt``).
- Own checks: 13 of 14 passed in ``scripts/signoff.sh``. ``views-selftest`` failed on one case whose expected
  text named r07's length of chain 9 (1174); the chain now holds 1180 flops with its five spare flops, and the
  read-back found the shortened description as intended. With the expected text cut to the chain and the check,
  ``make views-selftest`` failed all 16 cases as intended on the same views. The whole ``scripts/signoff.sh``
  was not run again after that fix.
- The abstract equals release 1.1's: 511 signal pins, 2 supply pins of 30 shapes, 115 obstructions
  (``runs/r22_abstract.txt``).
- All eight view read-backs passed, the early libraries judged too (``runs/r22_views.txt``).
- ``signoff run --release`` on r22's build, after the record: SIGNOFF PASS, 29 passed, the record check finding
  17 of 17 figures equal to ``runs/signoff.csv`` (``runs/r22_release.txt``).

Figures against releases 1.1 and 1.2
------------------------------------

.. list-table::
   :header-rows: 1

   * - figure (signoff unless named)
     - release 1.1 (r15)
     - release 1.2 (r21)
     - release 2.0 (r22)
   * - setup, func, SS
     - +0.6 ps
     - +5.1 ps
     - +5.8 ps (``enq_flow[0]`` to ``u_queue.tail_pending_full``)
   * - setup, func, TT and FF
     - +138.6, +198.8 ps
     - +138.0, +197.9 ps
     - +118.3, +161.5 ps (``rec_ready`` to ``rec_data[4]``)
   * - outputs, func, SS
     - +3.5 ps
     - +7.9 ps
     - +16.5 ps (``scan_out[1]``)
   * - setup, shift, SS
     - +156.7 ps
     - +151.2 ps
     - +134.6 ps
   * - hold, FF / SS / TT
     - +1.5 ps at FF
     - +2.0 / +19.6 / +9.1 ps
     - +8.0 / +36.9 / +19.4 ps
   * - worst slew, SS
     - 299.5 ps
     - 299.1 ps
     - 314.3 ps of 320 (``_113604_/B1``)
   * - static drop, VDD and VSS
     - 1.85%, 1.85%
     - 1.85%
     - 1.85%, 1.85%
   * - power, TT, workload
     - 218.3 mW
     - 218.4 mW
     - 218.7 mW
   * - cell area (signoff), wire length
     - 10,159 um2, 666,491 um
     - 10,217 um2, 678,797 um
     - 10,359 um2, 683,862 um
   * - cells in the layout, fill and taps apart (own)
     - 73,429
     - 73,942 placed
     - 75,584, SLVT 2.6%
   * - synthesized cells and area
     - 66,710, 8,341 um2
     - 67,556, 8,436 um2
     - 67,556, 8,436 um2
   * - utilization as the floorplan check counts it (own)
     - 53.12%
     - not measured
     - 53.45%
   * - core clock skew and insertion, SS (own)
     - 57.1, 305.8 ps
     - 59.6, 309.9 ps
     - 44.2, 294.0 ps (FF 34.8, 196.4 ps)
   * - lane capture spread, pin spread, insertion, SS (own)
     - 5.0 to 6.8, 3.7 to 6.2, 112.3 to 121.6 ps
     - equal to 1.1's
     - 5.0 to 7.7, 3.8 to 6.1, 111.3 to 120.0 ps
   * - scan flops in 13 chains (own)
     - 11,034
     - 11,084
     - 11,177

Spares
------

The place stage made 93 groups (49 by their units' flop counts, 44 for distance), 1,395 cells of 122.0 um2, 1.2%
of the placed standard-cell area and not counted in the utilization. Their flops are on core_clk (77) and on
the lane clocks (fa0 2, fa1 5, fb0 4, fb1 5). On the placed database the farthest sampled row point lies 16.1 um
from a spare NAND2 and 17.7 um from the farthest kind, against the check's 20 um; the floorplan check passed.

From global route to the final database
---------------------------------------

.. list-table::
   :header-rows: 1

   * - stage (flow's own timing, SS)
     - setup WNS, TNS (ps)
     - hold (ps)
     - time (s)
   * - synthesis, floorplan, power grid
     - (not timed)
     -
     - about 270, 100, 40
   * - placement (with the spares)
     - +1.4, 0
     - +28.9
     - 983
   * - clock tree
     - +1.0, 0
     - +8.5
     - 331
   * - global route and repair
     - -155.4, -996.0
     - +5.7
     - 2,555 (beside the trial)
   * - detailed route, 0 violations
     - -141.6, -858.3 (extracted)
     - +5.8
     - 1,498
   * - ECO round 1 (2,487 nets routed again)
     - -9.3, -41.6
     - +8.9
     - 2,032
   * - ECO round 2 (204 nets)
     - -1.7, -3.6
     - +9.4
     - 1,911
   * - buffer at the core_clk pin
     - -4.5, -8.9
     - +8.0
     - 1,856
   * - Vt round (26 cells)
     - +5.8, 0
     - +8.0
     - about 200
   * - final stage, views of three corners
     -
     -
     - about 480

The worst paths at global route ran from ``u_retire.w_head_select[15]`` to the read address of the queue
macros of bank 0: placement's repair had put eight macro pins of two macro rows on one BUFx16f net, and the pin
saw 497 ps of slew after detailed routing. The first ECO round's slew repair buffered it and 15 other nets, and
its timing repair closed the rest. The buffer at the core_clk pin cost 2.8 ps here, where in r21 it gained 3.3 ps,
and the Vt round then closed the block at +5.8 ps.

The four whole-die detailed routes (route, two ECO rounds, the clock-pin buffer) took 122 minutes as stages and
104 in the detailed router itself, against 116 and 101 in r21; an ECO round that changes no net now skips its detailed route, but both rounds changed nets
here. The buffer before the clock tree with a reserved M6 track for the root (``runs/t13_clock_pin.rst``) was not
tried. Stage times were taken with other jobs on the machine (the global-route trial, a CI run and the bench
probes), so they exceed r21's.

Not checked
-----------

- A spare wired into a fix was not timed, so a wired spare flop's hold at FF (review row S-4) and a fix's setup
  cost (S-2) are unmeasured.
- The whole ``scripts/signoff.sh`` was not repeated after the views selftest case was mended.
