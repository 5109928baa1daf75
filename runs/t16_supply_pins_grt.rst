t16: global route with and without the M7 supply pin pieces
============================================================

Release 2.0 builds release 1.1's 30 M7 supply pin pieces with the power grid, before placement, so that the
routers keep clear of them. An earlier trial (``runs/t14_supply_pins.rst``) lost 44 ps or more at global route
with whole straps built before routing. This trial measures the cut pieces on release 2.0's own netlist.

Run r22 (``make global_route THREADS=8`` on commit c5e9e2a's flow, empty build folder) placed and built the clock
tree with the pieces in place. Its ``4_cts.odb`` was then copied, the pieces with their V6 arrays and pins were
removed from the copy (756 shapes), and ``flow/global_route.tcl`` ran on each, at 8 threads, side by side. Both
databases have the same placement and tree, so the difference is the routes and the repair that follows them.

.. list-table::
   :header-rows: 1

   * - figure (SS, after the stage's repair and reroute)
     - with the pieces (r22)
     - without them
     - release 1.1 (r21)
   * - core_clk setup WNS
     - -155.4 ps
     - -61.6 ps
     - -8.3 ps
   * - setup TNS
     - -996.0 ps
     - -3,935.2 ps
     - -13.2 ps
   * - hold WNS
     - +5.7 ps
     - +4.0 ps
     - +10.0 ps
   * - WNS before repair_timing
     - -377.8 ps
     - -155.9 ps
     - not read
   * - WNS at the end of repair_timing, before the reroute of moved nets
     - -7.6 ps
     - -55.1 ps
     - +0.1 ps
   * - overflow after global route
     - 0 edges
     - 7 edges (M2, M4)
     - 0 edges
   * - wire length
     - 816,762 um
     - 823,841 um
     - 801,140 um
   * - M7 usage
     - 3.62% of 699,357
     - 3.09% of 732,840
     - 3.26% of 732,840
   * - stage time
     - 2,555 s
     - 4,014 s
     - 1,065 s

With the pieces the worst paths run from ``u_retire.w_head_select[15]`` to the read address of the queue
macros of bank 0 (slots 8, 9 and 10): a BUFx16f drives 90 fF over the column and the macro pin sees 530 ps of
slew after the reroute of the moved nets, where the repair itself had left -7.6 ps. Without the pieces the worst
paths run from ``u_retire.g_bank[0].u_bank.cover_psn[3]`` into the retire mask (``w_run``). Neither is the path of
release 1.1's global route, whose worst was ``u_retire.r_flow[0]`` to ``w_stale``.

The pieces take 4.6% of the M7 tracks and cost no wire length. Their effect on timing is within the spread of two
global routes of the same placement: the worst slack is 94 ps worse with them, the total 2,939 ps better. Both
differ from release 1.1's figures mostly through release 2.0's netlist (the overload registers, 1,395 spare cells
and their placement), not through the pieces. The pieces therefore stay before routing, and the closure is left
to the ECO rounds on the extracted database, as in release 1.1. Both stage times were taken with the two routes
and other jobs sharing 15 cores, so they exceed r21's.
