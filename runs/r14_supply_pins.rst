r14: supply pins on M7, SIGNOFF PASS
====================================

Run r14 is ``make signoff RECORD=1 THREADS=8`` in a clean clone of commit 0d79651, into which r13's build folder
was copied, with the locked limits beside the clone. 0d79651 changed only the final stage's inputs
(``flow/final.tcl``, the new ``flow/pdn_top.tcl`` and ``flow/settings/pins.tcl``, ``flow/abstract.tcl``) and the
views' scripts, so make found every earlier stage's inputs unchanged by their content hashes and ran the final
stage alone, then ``signoff`` and the project's own checks. The final stage now puts the supply pins on M7
(``runs/t14_supply_pins.rst``). The run took 35 min of wall time, from 16:24 to 16:59; the final stage took
9 min of it, its timing models included.

Supply pins
-----------

From the final stage's log: 2,899 signal shapes on M7; 14 pairs, with the VDD straps' west edges at 2.304,
18.304, 34.304, 50.304, 66.304, 82.304, 97.152, 113.728, 130.816, 146.880, 162.304, 175.744, 195.776 and
210.112 um, each built where it was chosen; 14 VDD pieces of 1,894.0 um with 364 V6 arrays, and 15 VSS pieces of
1,893.4 um with 363 V6 arrays (one removed, outside every piece). Both nets passed ``check_power_grid``.

Verdict
-------

``SIGNOFF PASS mcl_engine: 28 passed``, with the lock compared (2 of 2) and ``signoff/pending`` empty. All ten
steps of ``scripts/signoff.sh`` passed, each selftest's cases failing as intended. Whole output:
``runs/r14_signoff.txt``.

Figures against r13
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - setup, SS (signoff)
     - +3.1 ps
     - +3.0 ps
   * - hold, FF (signoff)
     - +2.8 ps
     - +2.9 ps
   * - static drop, VDD (signoff)
     - 0.83%, fed along the M6 pins
     - 1.59% (11.1 mV at queue slot 10's macro), fed over the M7 pins
   * - static drop, VSS (signoff)
     - 0.98%, fed along the M6 pins
     - 1.72% (12.0 mV at queue slot 14's macro), fed over the M7 pins
   * - power, TT workload (signoff)
     - 218.3 mW
     - 218.3 mW
   * - core clock skew and insertion, SS (own)
     - 58.3 and 315.1 ps
     - 58.4 and 315.1 ps
   * - core clock skew and insertion, FF (own)
     - 50.1 and 204.1 ps
     - 50.1 and 204.1 ps
   * - lane pin-to-capture spread, SS and FF (own)
     - 3.8 to 6.2 ps, 0.9 to 2.1 ps
     - 3.7 to 6.2 ps, 0.8 to 2.1 ps

The timing figures moved by 0.1 ps, from the straps' coupling to the M7 wires beside them in the extraction.
The static drop doubled, since the supplies now enter at the M7 pins and reach the macros through the M6
straps, where r13's analysis held the whole of every M6 strap at the supply. The worst points lie on the queue
macros of the middle channel, between the pairs at 113.7 and 130.8 um.

Views
-----

``make views THREADS=3`` in the clone after the run: 7 of 8 read-backs passed (``runs/r14_views.txt``). The
LEF abstract has its supply pins on M7, cut out of the M7 obstruction (85 rectangles), and a chip grid of M8
straps every 10.8 um landed 182 vias on each net's pins in the read-back. The Liberty models fail as on r13, with
the same figures: ``rec_ready`` setup 2.6 ps optimistic at TT and 3.5 ps at FF. Apart from the supply pins and
0.1 ps in a few arcs, the excerpts equal r12b's. ``make views-selftest`` passed: each of its 14 cases, the new
one that lays the M7 obstruction over the pins among them, failed its read-back with the finding that it names.

Release
-------

``signoff run signoff/mcl_engine.toml --release -j 4 --out build/signoff_release`` on r14's build, 47 min 22 s of
wall time beside the views: SIGNOFF PASS, 29 passed, the record check among them (17 of 17 figures equal to
``runs/signoff.csv``); whole output in ``runs/r14_release.txt``. Release 1.0 is made on this database, with the
Liberty miss stated.

Clean checkout: r14c
--------------------

Run r14c was ``make signoff THREADS=8`` from a clean clone of 0d79651 with an empty build folder and the locked
limits beside the clone, from 16:44. Every file that it built was compared with ``cmp``: ``1_synth.v`` and the
databases up to ``5_3_eco`` equal r13's, and ``5_4_eco``, ``5_5_eco``, ``6_final.odb``, ``6_final.def``,
``6_final.v``, ``6_final.lef`` and the three timing models equal r14's byte for byte. ``5_4_eco.spef`` and
``6_final.spef`` differ only in their ``*DATE`` line, and the GDS in its header (byte 18, the date of writing).
The final stage ended at 19:19 (155 min); r14c was then stopped, since its ``signoff`` run would have judged the
same files as r14's.

Not checked
-----------

r14c's own ``signoff`` run and project checks were stopped before they ended, so r14's verdict rests on one
``signoff`` run. Both runs used 8 threads only.
