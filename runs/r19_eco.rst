r19: the release 1.2 ECO with new drivers, isolated start nets and a Vt round
==============================================================================

r19 is ``make eco-final THREADS=8`` and then ``make eco-signoff RECORD=1 THREADS=8`` in a clean clone of cffba73,
with release 1.1's final database as r15c rebuilt it from an empty build folder (``runs/r15c_clean_rebuild.rst``)
linked into the build folder, and the patched RTL's synthesis of r16 copied in (same patched RTL, same synthesis
script; make's content stamp kept it). Make ran the patch, the layout stage and the views, and none of release
1.1's stages.

Verdict: SIGNOFF FAIL for ``mcl_engine_eco``, 27 checks passed and two failed: ``electrical`` (6 pins over the
slew limit at SS) and ``slack`` (``output_setup`` in ``func`` at SS, -2.1 ps to ``scan_out[1]``). The project's own
checks all passed. The build folder of r19 was lost with its machine before its outputs were copied here, so this
record gives the figures as they were read from its logs and reports, and no excerpt.

What changed since r16
----------------------

Three runs and a trial led here; each change answers a path that a run showed.

.. list-table::
   :header-rows: 1

   * - run
     - change (commit)
     - setup at SS, own extraction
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
     - lane fa1's ready flop (131 ps of start slack) took 3 new loads and the NOR2 behind it (135 ps) 2, 9 and 15
       fF of wire: the start path lost 250 ps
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
     - -17.8 ps repaired, +5.2 ps after the swaps
     - signoff: ``scan_out[1]`` at SS, -2.1 ps (release 1.1: +3.5 ps), and slew on two start nets whose new loads
       stayed on long wires

The patch
---------

``eco/eco_patch.py`` now searches, before it copies any cone, for start nets whose function the change alters
and that a new net can feed as a whole. A net and its complement form one group, the shallowest groups go first,
and a new driver may be up to 5 levels deeper than the net it feeds. On release 1.1's netlist it finds the seven
overload nets of the four lanes (``level > 9`` and its complement, or for lane fb1 the comparison before its
AND with ``ready``) and feeds them from the new comparators ``level >= threshold``; the pairing stages keep every
gate. Each choice rests on the first seed's words; the patched netlist is then checked against the synthesis
on a second seed's, and a new driver whose fan-out differs there is dropped and the patch made again. That
happened twice in the trials before r17, with a depth limit of 4 levels: the driver for lane fb1's comparison was
refuted while lane fb0's overload nets lacked theirs, and the third attempt passed without it. With the limit at
5 no driver was refuted. Whether the choices are right for every input is proved only by ``signoff``'s
equivalence check; the generator's own check stays a simulation.

.. list-table::
   :header-rows: 1

   * - figure
     - r16
     - r19
   * - endpoints changed
     - 129
     - 21 (the read-data bits and the error bit)
   * - start nets fed by a new driver
     - 0
     - 7
   * - cells added by the patch (registers)
     - 853 (50)
     - 407 (50)
   * - start cells removed
     - 351
     - 12
   * - start nets reused, nets touched
     - 501, 1,463
     - 133, 541

The 20 changed read-data bits keep their old read multiplexer and take ``old | (gate & new terms)``, where every
start net in the correction now lies at least 3 levels before the endpoint.

Layout stage
------------

Before the repair, the new loads of the 75 start nets whose setup slack at SS was under 250 ps in the start
database went behind a buffer beside the net's driver, and the 21 new cells that drive a start register's D
started at that register. After routing and extraction, the Vt round swapped 33 cells on the failing paths to a
faster flavour, 29 of them start cells (the cells_resized target allows 105): 27 gates of the read multiplexer's
old cones, one placement buffer, and the launch flop ``u_retire.w_stale`` of release 1.1's own worst path, whose
gates were all SLVT already. A swap keeps the footprint, so no cell moved and no wire changed. ``make eco-final``
took 21 minutes (layout stage 16, of which detailed routing 10), against 183 minutes for release 1.1 from an empty
build folder to its views.

Sign-off
--------

``make eco-signoff RECORD=1 THREADS=8`` on r19's database:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r15)
     - r19
   * - setup, register paths, func SS (signoff)
     - +0.6 ps
     - +5.2 ps (``ptr_flow[4]`` to ``u_retire.r_tail[0]``)
   * - setup to outputs, func SS (signoff)
     - +3.5 ps
     - -2.1 ps to ``scan_out[1]``: FAIL
   * - setup at TT and FF, shift at SS (signoff)
     - in ``runs/r15_signoff.txt``'s logs, not copied here
     - +134.6, +198.3 and +150.4 ps
   * - hold at FF (signoff)
     - +1.5 ps
     - +1.8 ps
   * - slew (signoff ``electrical``)
     - passed
     - 6 pins over, the worst ``_094146_/B1`` at 404.5 ps, on nets ``_018061_`` and ``_004277_``, which the repair had
       held because they were start nets: FAIL
   * - power, static drop
     - 218.5 mW, 1.85%
     - 218.43 mW, 1.85%
   * - cells placed, cell area
     - cell area 10,159.2 um2 (``runs/signoff.csv``)
     - 73,920, 10,216 um2
   * - cells resized, moved, nets rerouted (signoff)
     - no ECO
     - 29, 0, 1,031
   * - frozen table, equivalence, RTL, LVS, DRC
     - no frozen table; the rest passed
     - passed

The flow's layout session had read +5.2 ps on the path to ``scan_out[1]`` and a fresh session on the same
database +1.6 ps; ``signoff`` read -2.1 ps. Commit c0f5427 answers both failures: every start net that keeps
start loads gets its new loads behind a buffer beside its driver, so no start net is held from repair, and the Vt
round runs in a session of its own on the final database and its extraction, where on r19's database it swaps the
output buffer of the ``scan_out[1]`` path and reads +5.2 ps.

