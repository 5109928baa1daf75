t13: the core_clk pin's wire and the rec_ready model arc
========================================================

The Liberty read-back of r12b found one arc optimistic: ``rec_ready`` setup, 2.6 ps at TT and 3.5 ps at FF
(``runs/r12b_views.txt``). These probes traced it on r12b's views, and three trials tried a fix in the clock
stage on r12's placement. None of them is in the flow; r13 ran without them.

Cause
-----

Probes at TT, in OpenSTA on r12b's netlist and SPEF, and in OpenROAD on its final database:

- Flat timing with the port drivers: the ``core_clk`` pin lies on the south edge at x 126.7 um, and its only load
  is the tree's root, ``clkbuf_0_core_clk``, at y 69.1 um. The net is about 69 um of M3. The modelled BUFx2
  driver takes 32.6 ps into it (11.5 fF; slew 61.6 ps at the pin, 81.8 ps at the root's input), and the capture
  latency at ``rec_data[17]`` is 196.5 ps. The same figures with one corner loaded and with three were equal
  (67.8 ps for the group at TT), so the flat reference does not depend on the corners in the session.
- The model in a top of its own: the same driver takes 25.0 ps into the pin's lumped 11.8 fF. The setup arc is
  88.4 ps (rise); with the flat data delay (249.2 ps) and setup time (13.4 ps) it implies 174.2 ps of clock
  latency inside the block, where flat timing has 196.5 - 32.6 = 163.9 ps past the driver's figure.
- So the wire's capacitance reaches the top as one lump at the pin, and its delay sits in the model's clock
  latency as well. Driver and block together come to 199.2 ps against 196.5 ps flat: the clock is 2.7 ps late
  in the model, which makes every setup arc of a core_clk input optimistic by that much and every hold arc
  pessimistic (rec_ready hold: 9.4 ps at TT). The lane and APB clock pins were not traced; their arcs were
  pessimistic in r12b.
- In the session that writes the model the core_clk port has no slew on its early (capture) paths, since the
  views give inputs their late slews only. The data path's stage delays there were 5% above flat, the OCV
  derate of the constraints; the arc's value matches the flat delays without derate, so the derate does not
  appear in it. Neither point was followed further.

The fix that follows is a buffer at the pin: the pin then carries one input and a short wire, and the long wire
lies behind a cell that the model times.

Trials
------

Each trial ran the clock stage and global route at 6 threads from r12's ``3_place.odb``, with the flow of
bcbed70 and one change in ``flow/cts.tcl``. r12's figures at the same stage are the reference.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - clock stage (estimate, SS)
     - global route, after repair and reroute
     - root net at global route
   * - r12
     - none
     - flops 269.8 to 292.4 ps, median 278.7 ps
     - setup -8.3 ps, TNS -13.2 ps, hold +10.0 ps
     - 71 um of M6 guides, straight along the middle band
   * - t13a
     - BUFx12 at the pin (``core_clk_port_buffer``), driving the root
     - flops median 255.8 ps, macros 237.1 to 252.2 ps
     - setup -35.2 ps, TNS -59.7 ps, hold -10.9 ps; repair started at -297.0 ps
     - about 240 um on M4 to M7; the buffer's net rose to M7 and came down through M6 at the root's cell
   * - t13b
     - as t13a, the new net given the port net's signal type
     - as t13a
     - identical to t13a
     - identical to t13a: the router took the net as a clock net all the same
   * - t13c
     - the root itself moved to the pin
     - flops 239.6 to 262.6 ps, median 248.8 ps
     - setup -14.5 ps, TNS -41.1 ps, hold +10.0 ps; repair reached +0.8 ps before the reroute
     - about 255 um on M4 to M7, in steps through M4 and M5 to both level-1 buffers

The worst paths were those of r12's kind: the retirement's stale and far-sequence compares (t13a, -35.2 ps,
through a 56 fF net) and the queue slots' write enables (t13c, ``enq_flow[6]`` to slot 8, -14.5 ps).

Both trials moved about 25 to 30 ps of the driver's delay out of the tree, as intended, but each lost the root
net's straight run along the middle band. In r12 that run had one M6 track; a net that crosses M6 at the root
(t13a) or joins the band from the south (t13c) did not leave it to the root. With r12 at -8.3 ps after global
route and the rule that detailed routing starts within -10 ps, neither trial went on to routing. The fix needs
the trunk's M6 track kept for the root (a reserved track or a route made before global routing). That was not
tried. The model arc stays open: ``make views`` fails its Liberty read-back on r13 as on r12b, with the same
figures.
