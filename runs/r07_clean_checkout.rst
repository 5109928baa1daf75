r07: whole run from a clean checkout
====================================

Run r07 built the RTL of commit 9d64e56 with the flow of commit 9ecd73e from a fresh clone (empty build folder)
to GDS, with ``make signoff RECORD=1 THREADS=10``, which then ran the ``signoff`` command in both modes beside the
project's own checks. The whole command took 5 hours 8 minutes: synthesis 3 minutes, floorplan and power grid 5,
placement 30, clock tree 10, global route 20, detailed route 65, the two ECO rounds 71 and 63, final with GDS 7,
and the sign-off run with the project's own checks 34.

The run tried three changes that the r06 record called for:

- port buffers at placement (``buffer_ports``; 180 input and 308 output buffers, BUFx2 in SLVT), for the 130
  ports that met logic directly in r06;
- trimmed lane trees: each lane's gates (one size up, ICGx4 in SLVT) drive their leaf buffers directly, single
  and paired buffer levels go, and the capture buffer is fed through buffers added one at a time until the
  capture flops lie within 40 ps of the lane's mean arrival (cap 125 ps of capture insertion);
- two ECO rounds on the routed database with no setup margin, a 10% slew margin and clock buffers grown one size
  where their sinks see over 60 ps at SS; Vt swaps keep their wires, and the nets of every cell whose
  connections changed are routed again.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - note
   * - placement
     - +3.0
     - 0
     - +28.5
     - ideal clocks; lane port paths 87 to 97 ps of slack
   * - clock tree
     - +0.1
     - 0
     - +7.5
     - lane means 137 to 155 ps, capture 113 to 124 ps (two chain buffers a lane)
   * - global route, after repair
     - -149.8
     - -12,408
     - -17.4
     - overflow 152 (r06: -170.7 ps, overflow 198)
   * - detailed route
     -
     -
     -
     - 0 violations, finished at 06:13
   * - ECO round 1, before repair
     - -130.5
     - -15,423
     - -12.8
     - extracted (r06 before its ECO: -208)
   * - ECO round 1, routed again
     - -35.1
     - -388.5
     - -21.9
     - 186 resizes (156 Vt swaps), 194 hold buffers, 12 clock buffers upsized, 1,614 nets routed again
   * - ECO round 2, routed again
     - -31.8
     - -86.2
     - +7.2
     - 25 resizes (18 Vt swaps), 245 hold buffers, 1,120 nets routed again

The lane clocks, at the clock stage's estimate (SS, placement parasitics), came out as follows; the chain
buffers were added one at a time:

.. code-block:: text

   cts: fa0, 2 chain buffers, mean 136.7 ps, capture 113.1 to 121.6 ps, gap 23.7 ps
   cts: fa1, 2 chain buffers, mean 155.0 ps, capture 114.2 to 122.0 ps, gap 40.7 ps
   cts: fb0, 2 chain buffers, mean 147.1 ps, capture 115.1 to 120.7 ps, gap 32.0 ps
   cts: fb1, 2 chain buffers, mean 154.6 ps, capture 115.3 to 124.2 ps, gap 39.3 ps

In r06 the capture flops were 111 to 118 ps ahead of the lane mean at sign-off, and a clock stage trial on the
r06 placement put the other lane flops at 181 to 190 ps.

The first ECO round's repair met setup and hold on the extracted wires of the routed database, but the routed
result was 35.1 ps short. The worst path, ``u_retire.r_flow[0]`` to ``u_retire.w_stale``, runs through
``place6064``, a BUFx6f placed at (161.0, 59.4) um that drives one OR3 input at (91.8, 21.3) um, 107 um away:
the net is 33.6 fF and the OR3 takes 133 ps. The buffer and its load were placed that far apart before the
clock tree; the ECO resizes and swaps pins but moves no cell. The hold misses after the reroute are at SRAM
write-data pins (worst ``u_queue.g_slot[1].u_ram.u_macro/wdata_in[7]``, -21.9 ps). The repair times the nets
that it makes without wires (EST-0027 in its log); whether that accounts for both misses was not traced.

The second round repeated the first round's mistake on the same path. Its repair again reported setup met on the
extracted wires, and it had swapped the OR3's inputs back (A to C): the database of round 1 has ``net6064`` on
``_115359_/A``, that of round 2 on ``_115359_/C``. A pin swap leaves the net's extracted parasitics naming the old
pin, so the repair most likely timed the new pin without the 107 um wire (not traced further), and the routed
result missed by 31.8 ps. The next
step is an ECO repair without pin swaps on extracted nets, and a buffer on that wire or cells moved along it.

The ``signoff`` verdict was SIGNOFF FAIL with 24 checks passed: slack open (its pending row), clocks and electrical
failed. Two of the failures are pending rows that nothing fails under any more, and the rows are removed:

- every port now has a buffer (electrical ``port_buffers`` passed);
- the clock pin slew at TT is 44.6 ps at worst, limit 60 ps (r06: 79 ps on the request-seed leaf).

The lane capture flops now meet the port-register check at every corner. At SS they are 23.5 to 39.9 ps
ahead of their clock's mean arrival, limit 62.5 ps (r06: 111 to 118 ps):

.. code-block:: text

   port_skew/func/SS/fa0_clk  0.023531 ns (at most 0.0625), mean 0.1233; 0 of 26 port registers over
   port_skew/func/SS/fa1_clk  0.039914 ns (at most 0.0625), mean 0.1459; 0 of 67 port registers over
   port_skew/func/SS/fb0_clk  0.033301 ns (at most 0.0625), mean 0.1366; 0 of 53 port registers over
   port_skew/func/SS/fb1_clk  0.03897 ns (at most 0.0625), mean 0.1455; 0 of 67 port registers over

The same check now fails on core_clk: one register, ``u_regs.counts[406]``, arrives 61.8 ps after the mean of the
286 core_clk port registers at SS (63.4 ps at FF), limit 47.05 ps. It is one of the late register-bank flops
that also set the core clock skew. The pending row for port skew now names it.

Setup at SS missed by 31.8 ps on 13 endpoints (-86.2 ps in all); hold met at every corner (+7.2 ps at FF, SS
+36.2 ps); the ``shift`` mode met setup (+36.8 ps at SS). Slew: 31 pins over 320 ps at SS, worst 394 ps (r06: 58
pins, 558 ps). Power on the workload at TT: 218.5 mW.

The project's own checks (``runs/r07_lane_capture_SS.txt``, ``r07_lane_capture_FF.txt``,
``r07_core_clock_SS.txt``):

- lane capture at SS misses on one figure: the pin-to-capture spread of fb0 is 41.5 ps, limit 40 ps (fa0 39.7,
  fa1 37.8, fb1 33.6; r06: 7.8 to 18.0). The port buffers put a buffer and its wire ahead of each capture flop.
  At FF every lane passes (12.3 to 16.8 ps). Capture clock spread 7.3 to 12.5 ps, forwarded-clock insertion
  116.8 to 124.6 ps, setup slack 196.9 ps and hold slack 187.0 ps or more at SS.
- the core clock misses both limits at SS: skew 113.3 ps, insertion 374.6 ps, set by the clock pins of the
  SRAMs of queue slots 1 and 2 (374.6 ps) and the register bank (351.2 ps); at FF skew 99.5 ps and insertion
  256.6 ps. r06 gave 92.0 and 350.3 ps at SS. The first ECO round grew twelve buffers of the core tree, among them
  its root; whether that moved those branches was not traced.
- SLVT share 2.4% of 71,223 cells; utilization 53.12% (cell mix and floorplan check agree).
- scan shift through 13 of 13 chains, 11,034 scan flops, 0 mismatches; the reset simulation in Icarus passed.

