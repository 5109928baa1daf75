r23: first layout of the mended RTL
===================================

Run r23 laid out the RTL that mends the two faults of release 2.0 (:doc:`../doc/design_review`, rows J-1 to J-3
and O-1) with the core a row pair inside the die (row F-1). It ran from a clean clone of commit d8e815e with an
empty build folder, ``make final THREADS=8``, on a 15-core AMD EPYC machine with 47 GB. It was stopped in the
first ECO round, because that round's repair could not mend its worst path, and the next paths ran through a
longer M loop of the retirement that the RTL could shorten. Run r24 followed with the M loop mended in the RTL.

Utilization first
-----------------

A first start on the RTL of 32a9244 with release 2.0's floorplan synthesized 8,536.3 um2 of cells against
release 2.0's 8,435.6 um2, and the floorplan read a utilization of 53.81%, off the floorplan check's 53% +- 0.5
points. The mends' flops account for about half of the 101 um2: 96 ``unconfirmed`` flops in the assembler, 16
``w_pass`` flops in the retirement, 29 flops a lane for the lost-word count less the 16 flag bits of its FIFO,
and the second increment bit of four counters. That start was stopped during placement. With the core 0.54 um inside
the die instead of 1.08 um, and the pins and the M5 and M6 straps at release 1.1's places, the free core grows
from 28,307 to 28,650 um2 and the floorplan read 53.16%. The LEF abstract written from that supply grid's
database equalled the one from the old core's, both differing from release 1.1's only in the SLVT layers, which
no cell uses before placement.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r23
     - r22 (release 2.0)
   * - synthesis
     - 67,943 cells, 8,536.3 um2
     - 67,556 cells, 8,435.6 um2
   * - placement, setup WNS
     - +2.2 ps (1,140 s)
     - +1.4 ps (983 s)
   * - clock tree, setup WNS
     - +1.9 ps (421 s)
     - +1.0 ps (331 s)
   * - global route overflow
     - 8 edges (4 on M4, 4 on M6), beside the queue columns near x = 120 um
     - 0
   * - global route, WNS before ``repair_timing``
     - -466.6 ps, TNS -56,512 ps, 1,868 endpoints
     - -377.8 ps
   * - global route, WNS after ``repair_timing``
     - -88.3 ps, 6 endpoints
     - -7.6 ps
   * - global route, after the reroute of moved nets
     - -196.1 ps, TNS -948.5 ps (4,373 s: route 1,868, slew repair 888, timing repair 1,617)
     - -155.4 ps, TNS -996 ps (2,555 s)
   * - detailed route, extracted
     - -172.1 ps, TNS -1,095.9 ps, hold +2.1 ps; 0 violations, 686,983 um (2,004 s)
     - -141.6 ps; 683,862 um (1,498 s)
   * - first ECO round, after its repair
     - -166.4 ps, 4 endpoints
     - -9.3 ps after the round

Worst paths
-----------

The worst path at global route and after detailed route is the register read: ``tbl_addr[3]`` (``addr_q``) to
``ack_rdata[10]``, through the read multiplexer of the 34 counters, seeds and registers. Its cells zigzag across
the die (x = 57, 71, 109, 117, 105, 93, 147, 129, 109 and 74 um), and one AND5x2 drives 17 fF of wire in 380 ps
(extracted report, ``5_3_eco_before``):

::

     1   60.9   22.7   34.7  801.6 ^ place11701/Y (BUFx12_ASAP7_75t_SL)
     1   17.0  130.2  380.2 1181.8 ^ _099368_/Y (AND5x2_ASAP7_75t_SL)
     1   27.1  176.7  102.5 1284.3 ^ _099374_/Y (AND5x2_ASAP7_75t_SL)
                            -172.1   slack (VIOLATED)

The ECO round's repair took it from -172.1 to -166.4 ps and stopped. This path was release 1.2's worst at
sign-off (+5.1 ps) and r07's (-130.5 ps extracted), so the register read is long in every layout, and r23's
placement spread it further.

The next two paths are the retirement's M loop: ``u_retire.w_run[0][11]`` to ``u_retire.w_entry_select[8]``
(-118.9 ps) and ``u_retire.w_head_select[12]`` to ``u_retire.w_head_select[8]`` (-114.0 ps). At global route the
repair stopped on ``w_entry_select[8]`` at -88.3 ps. In this RTL the head check of the stale exception
(``m_head``, a reduction of ``w_head_select & w_run[0]``) fed ``m_ack``, which gated the retire selects and the
hold, so the check sat in series with the runs. Every run of retirable entries starts at the head entry, so a run
implies the head check, and the retire selects and the longer runs' hold need neither it nor the stale bit.
Synthesis cannot see that, because the runs are separate registers. Commit bb910b8 writes the selects and the
hold that way, and run r24 lays it out.

Not run
-------

r23 was stopped 8 minutes into the first ECO round's detailed route. The second round, the core_clk pin buffer,
the Vt round, the final stage, ``signoff`` and the own checks were not run on it.
