t14: supply pins on M7
======================

Until r13 the block's supply pins were its M6 straps, and the abstract obstructs V6 and M7 over the whole
outline, since the block routes signals on M7. The chip's grid comes from M8 and above, so it could not drop a
via onto the pins. These trials put the pins on M7. The first five built M7 straps before global routing; none
came close to r13's timing there, and the flow now adds the straps on the routed database instead (run r14).

Straps before routing
---------------------

Each strap pair is a VDD and a VSS strap of 0.288 um unless named, 0.096 um apart, with V6 arrays at a cut pitch
of 0.078 um onto every M6 strap crossed. r13's figures at the same point are the reference: 21 rounds against
congestion, 489 s of global routing, 801,140 um of wire, repair starting at -226.8 ps (1,564 endpoints, TNS
-77,617.7 ps) and ending at -8.3 ps.

.. list-table::
   :header-rows: 1

   * - trial
     - straps
     - where built
     - result
   * - earlier, 43.2 um
     - 0.288 um every 43.2 um
     - power grid stage; placement to global route at 6 threads
     - repair started at -275.5 ps (1,192 endpoints) and ended at -95.9 ps; not traced then
   * - earlier, 16 um
     - 0.288 um every 16 um
     - power grid stage, at 6 threads
     - 45 congestion rounds, 1,872 s of global routing; repair started at -629.3 ps (2,061 endpoints);
       stopped at the session's end
   * - t14a
     - 0.288 um every 16 um
     - power grid stage, at 8 threads from r13's floorplan
     - placement changed at the placer's first routability pass: overflow 38.28 on 785 tiles against 33.21 on
       711 in r13; global routing still in congestion rounds after 46; stopped
   * - t14b
     - none: t14a's straps and V6 arrays removed from its clock-stage database
     - control for t14a at 4 threads
     - 16 congestion rounds, 426 s; global route ended at -52.3 ps (TNS -1,250.9 ps, hold +8.9 ps): t14a's
       placement alone cost 44 ps against r13
   * - t14c
     - 0.288 um every 16 um
     - added to r13's clock-stage database, then global route at 8 threads
     - 30 congestion rounds, 912 s; 806,823 um of wire (+0.7%), M5 demand +3.7%, M7 +9%; repair started at
       -278.9 ps (1,775 endpoints, TNS -134,021.1 ps) and stood at -125.7 ps after 3,490 moves; stopped
   * - t14d
     - 0.16 um every 16 um
     - as t14c, at 6 threads
     - still in congestion rounds after 47; stopped
   * - t14e
     - 0.288 um every 16 um, offset 13.4 um
     - as t14c, at 6 threads
     - 38 congestion rounds, 1,248 s; 806,278 um of wire; repair started at -335.2 ps (1,412 endpoints, TNS
       -94,056.6 ps); stopped

t14b separates the two effects of straps built by the power grid stage. The placer's routability pass reads the
straps' M7 blockage as congestion, inflates cells and moves the placement: on t14a's placement and clock tree
with the straps taken away, global route ended 44 ps worse than r13. With r13's placement kept (t14c to t14e),
the straps still cost the router. They took 4.8% of M7's routing resource, where the signal wires use 3.3%
of M7 and lie mostly over the queue columns (x 80 to 152 um) and the record FIFO column (x 176 to 200 um) in
r13's global routes. Global routing then needed 30 congestion rounds instead of 21, the wire grew by 0.7%, and
the repair started 52 ps worse. Which nets took the detours was not traced.

t14e placed the pairs where r13's global routes used the least M7 (the offset that halved the guide length under
the straps, from 1,113 to 477 um). It was no better: 38 congestion rounds, and the repair started at -335.2 ps.

Straps on the routed database
-----------------------------

The final stage now adds the pairs after routing (``flow/pdn_top.tcl``, settings in ``flow/settings/pins.tcl``).
Each pair starts from the nominal 16 um pitch, moves by whole M7 tracks, up to 4 um either way, to the column with
the most length free of signal shapes, and is cut 0.2 um clear of every signal wire and V6 via left in that
column. Pieces shorter than 5.4 um (the M6 strap pitch) are dropped, as are pieces with no V6 array; the rest
become the pins. No cell or signal wire moves, so timing changes only by the straps' coupling to the M7 wires
beside them.

On r13's ``5_5_eco.odb`` (the run before r14): 14 pairs at x 2.304 to 210.112 um, 14 VDD pieces of 1,894.0 um
and 15 VSS pieces of 1,893.4 um out of 14 x 139.86 um, 727 V6 arrays, and the closest signal shape 0.200 um
from a strap (a parse of the DEF). The LEF read-back of that database passed, with a chip grid of M8 straps
landing 182 vias on each net's pins; its new failing case (the M7 obstruction laid whole over the pins) failed
as intended.
