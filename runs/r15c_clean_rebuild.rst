r15c: release 1.1 rebuilt from an empty build folder
====================================================

Run r15, the run of record of release 1.1, took r14's databases and ran only the stages from the buffer at the
core_clk pin on. r15c is ``make signoff RECORD=1 THREADS=8`` in a clean clone of bd7e7ba (release 1.1) with an
empty build folder and the locked limits beside the clone, on a 15-core AMD EPYC machine with 47 GB, with other
runs of 2 to 8 threads beside it for most of the time.

Result
------

``signoff`` gave SIGNOFF PASS, 28 passed, and the project's own checks passed 10 of 10 (``runs/r15c_signoff.txt``).
The run recorded its figures, and ``runs/signoff.csv`` came out unchanged, so all 17 recorded figures equal r15's.
The other figures of the report equal r15's as well, among them:

.. code-block:: text

   setup_slack_func_SS_ns 0.00064    hold_slack_func_FF_ns 0.001486    setup_slack_shift_SS_ns 0.156655
   ir_drop_pct 1.8508571428571432    power_mw 218.3368005075287        placed_cells 73429
   clock_skew_ns 0.051667            port_skew_ns 0.039037             wire_length_um 666491.414

The core clock and lane capture reports of r15c are byte for byte those of r15 (``runs/r15_core_clock_*.txt``,
``runs/r15_lane_capture_*.txt``). Release 1.1 therefore rebuilds from its committed files, and r15c's build
folder is the start of the release 1.2 ECO (run r16).

Run time
--------

From the stage logs' times, each row rounded to the minute. The three stages that run the detailed router over the whole die again (both ECO
rounds and the buffer at the core_clk pin) take 108 of the 183 minutes to the views.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis, floorplan, power grid, placement
     - 16
   * - clock tree
     - 5
   * - global route
     - 15
   * - detailed route
     - 28
   * - first ECO round
     - 36
   * - second ECO round
     - 37
   * - buffer at the core_clk pin
     - 35
   * - Vt-swap round and final stage
     - 6
   * - views
     - 6
   * - floorplan check, own checks and ``signoff``
     - 28
   * - whole run
     - 210
