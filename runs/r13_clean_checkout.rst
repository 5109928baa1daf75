r13: the whole flow from a clean checkout of bcbed70
====================================================

Run r13 is ``make signoff RECORD=1 THREADS=8`` from a clean clone of commit bcbed70 (RTL 9d64e56), with an empty
build folder and the locked limits beside the clone. It started at 06:24 and ended at 09:35 (170 min of wall
time): detailed routing ended at 07:35, the two ECO rounds at 08:08 and 08:41, the Vt-swap round at 08:44, and
the final stage with its views at 08:51. The ``signoff`` run and the project's own checks took the rest. Three
short clock-stage trials (``t13_clock_pin``) ran beside it on 6 threads from 06:30 to 07:48.

Verdict
-------

``SIGNOFF PASS mcl_engine: 28 passed``, with the lock compared (2 of 2) and ``signoff/pending`` empty. All ten
steps of ``scripts/signoff.sh`` passed: lane capture, core clock, cell mix, scan shift, the reset simulation,
and the selftests of the reports, scan shift, reset simulation and floorplan check, each of whose cases failed
as intended. The whole output is in ``runs/r13_signoff.txt``.

Repeatability
-------------

Every database of r13 equals r12's and r12b's byte for byte, checked with ``cmp``: ``2_1_floorplan``,
``2_2_pdn``, ``3_place``, ``4_cts``, ``5_1_global_route``, ``5_2_detail_route`` and ``5_route`` against r12,
``5_3_eco`` against r12, and ``5_4_eco``, ``5_5_eco`` and ``6_final`` against r12b. The GDS differs in its
header (byte 18, the date of writing). The core clock and lane capture reports are the same files as
``runs/r12b_core_clock_*.txt`` and ``runs/r12b_lane_capture_*.txt`` (``diff``: no difference). The ``signoff``
output differs from r12b's only in the order of its lines and in run times, and ``runs/signoff.csv`` was
rewritten with the same figures. So r12b's figures are now those of one clean-checkout run of one commit.

Figures
-------

Setup +3.1 ps at SS (internal and at ``scan_out[1]``), hold +2.8 ps at FF (``scan_in[5]`` to a retirement scan
input), shift setup +165.9 ps, slew worst 297 ps, clock-pin slew 42.4 ps at TT, static IR drop 0.83% (VDD) and
0.98% (VSS), power 218.3 mW (TT, workload), mutants 29 of 30 and 19 of 20, coverage 100% of lines and branches.
Own: core clock skew and insertion 58.3 and 315.1 ps at SS, 50.1 and 204.1 ps at FF; lane pin-to-capture
spread 3.8 to 6.2 ps at SS; SLVT 2.5% of 73,428 cells.

Views
-----

``make views THREADS=3`` in the clone after the run: 7 of 8 read-backs passed. The Liberty models fail as on
r12b, with the same figures (``rec_ready`` setup 2.6 ps optimistic at TT and 3.5 ps at FF); apart from run times,
the read-back excerpts equal ``runs/r12b_views.txt``. The cause is traced in ``runs/t13_clock_pin.rst``.

Release
-------

``signoff run signoff/mcl_engine.toml --release -j 8 --out build/signoff_release`` on r13's build, 24 min 48 s of wall time:
SIGNOFF PASS, 29 passed, the record check among them (17 of 17 figures equal to ``runs/signoff.csv``); whole
output in ``runs/r13_release.txt``. Release 1.0 is still not made, since the views' Liberty read-back fails and
the chip's access to the supply pins is open.

Not checked
-----------

r13 ran at 8 threads only. Its repeat of r12 says nothing about other thread counts.
