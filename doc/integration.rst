Integration notes
=================

``mcl_engine`` measures message completion latency on one monitored 400G RoCEv2 link. The monitor chip carries
eight copies, one per link, each placed as a hard macro. A copy is delivered as GDS, a LEF abstract, Liberty
timing models at SS, TT and FF, the scan netlist, SPEF, and the SDC of the ``func`` and ``shift`` modes. Ports
and registers are specified in :doc:`interface`, and the block's own constraints in :doc:`constraints`.

This page describes release 2.1, which replaces release 2.0 in the eight places that the chip holds for the
block. Its RTL mends release 2.0's handling of joined descriptors, resends on unconfirmed flows and the
``OVERFLOW`` count (:doc:`releases`). The mends add logic, and the outline grows with it to 223.56 by 149.04 um
from release 2.0's 213.03 by 142.02 um, so the chip's places for the block must grow by the same amount. The
signal pins keep their edges and their order along each edge, the keep-out keeps its share of the edges, and the
M7 supply pins keep their width, pitch and pairing. ``make abstract-check`` holds the abstract to release 1.1's
in all of this, apart from the outline. Its timing views are new, and the chip times it again with them. Figures
of earlier runs (r07 to r22) are kept where release 2.1 did not change what they describe, and say so.

Outline and pins
----------------

The abstract is 223.56 by 149.04 um, with the west and east edges short and the origin at the south-west corner.
Signal pins are 0.024 by 0.192 um at the die edge, on the block's routing tracks: M4 on the west and east edges,
M5 on the north and south edges. Positions below are pin centres in um, read from the floorplan of run r27. Along the west and east edges the listed order runs from north to south, along the north and
south edges from west to east.

.. list-table::
   :header-rows: 1
   :widths: 30 6 10 26 28

   * - ports, in order along the edge
     - dir
     - side, layer
     - position (um)
     - budget (ps), reference
   * - ``fa0_data[31:16]``, ``fa0_clk``, ``fa0_data[15:0]``, ``fa0_frame``
     - in
     - west, M4
     - y 147.56 to 120.68, clock at 134.51
     - 281 to 344 after either edge of the lane's clock at its pin
   * - the same for ``fa1``
     - in
     - west, M4
     - y 119.87 to 93.04, clock at 106.86
     - as fa0
   * - the same for ``fb0``
     - in
     - west, M4
     - y 92.22 to 65.34, clock at 79.16
     - as fa0
   * - the same for ``fb1``
     - in
     - west, M4
     - y 64.52 to 37.64, clock at 51.52
     - as fa0
   * - ``rec_data[255:128]``, ``rec_valid``, ``rec_ready``, ``rec_mask[3:0]``, ``rec_data[127:0]``
     - out, ``rec_ready`` in
     - east, M4
     - y 147.66 to 1.36, controls at 75.90 to 73.12
     - outputs 0 to 400, ``rec_ready`` 0 to 470, from the mean core_clk arrival
   * - ``apb_paddr[11:0]``, ``apb_pwdata[31:16]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_clk``, ``apb_rst_n``, ``apb_pready``, ``apb_pslverr``, ``apb_pwdata[15:0]``, ``apb_prdata[31:0]``
     - in, out
     - north, M5
     - x 37.50 to 74.32, ``apb_clk`` at 51.42
     - 0 to 4500 in and out, from the mean apb_clk arrival
   * - ``scan_in[12:0]``, ``rst_n``, ``scan_en``, ``core_clk``, ``test_mode``, ``scan_out[12:0]``
     - in, out
     - south, M5
     - x 40.38 to 219.37, ``core_clk`` at 132.97
     - scan ports half a period of their chain's clock, ``scan_en`` and ``test_mode`` half a core_clk
       period, resets asynchronous

Input budgets are arrival times after the clock edge, output budgets the time that the chip's path from the pin
may take, setup included. "Mean arrival" is the mean clock arrival at the block's port registers, given under
`Clocks`_, and the Liberty models carry it. The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input and
5 fF on each output. Every switching port has a buffer of its own inside the block.

``fa0_data[7:0]``, ``fb0_data[3:0]``, ``fb0_data[6]`` and ``apb_paddr[1:0]`` have pins but are read by no
unit (descriptor bits that no unit of that direction uses, and the byte offset of an APB address).

Keep-out
--------

The south-west corner of the block is left for the chip's process monitor beside the lane PHY. It is 37.314 by
37.260 um from the origin (35.532 by 35.640 um in releases 1.1 to 2.0), a sixth of the south edge by a quarter of
the west edge rounded up to the site and row grid. Inside the block it holds a placement blockage and routing obstructions on M1 to M4, and
no cell or M1 to M4 wire lies there. The lane pins start above it and the south pins east of it.

The block does use M5 and M6 over the keep-out. The layout of r07 has its power straps there (the core's
vertical M5 and horizontal M6 straps run across it) and two signal nets that enter it by at most 0.62 um along
its north edge on M5 and M6. Three of the block's M7 supply pin pairs cross it too (see `Power`_);
M7 carries no signal of the block there, and nothing of the block lies above M7.

The LEF abstract obstructs M1 to M7, the cut layers V1 to V6 and the Vt layers over the whole outline except the
keep-out. Over the keep-out, M1 to M4, V1 to V3 and the Vt layers are open to the chip, and M5 to M7 with V5 and
V6 stay obstructed, since the block's straps and wires cross it; on M7 only the supply pins are open. V4 is obstructed there too, because a chip via
on V4 could only land on the block's M5 and the monitor has no use for it. The monitor's own wiring must
therefore stay on M1 to M4, and it can leave the keep-out across the block's west or south edge.

The kit's technology LEF defines no OVERLAP layer, so the abstract cannot describe an L-shaped outline. It stays
a 223.56 by 149.04 um rectangle, and the keep-out lies inside the block's bounding box. Placement tools see the
whole rectangle as taken by the block, so the monitor can't be placed there by a placer. It must be placed by
hand as a fixed instance within the keep-out coordinates above. Checks that compare instance outlines will
report the monitor as overlapping the block, and that overlap must be checked against the keep-out coordinates.

The abstract of r07 was written before the keep-out was opened and obstructs M1 to M7 over the whole outline.
The abstract of run r10 read back with the keep-out 0% obstructed on every layer up to M4 and 100% on V4 to M7,
and the rest of the outline 100% obstructed on every layer.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 30 26

   * - clock
     - func period (ps)
     - shift period (ps)
     - relation
     - mean arrival at port registers, SS / TT / FF (ps, r15)
   * - ``core_clk``
     - 941
     - 10,000
     - reference, from the chip PLL
     - 255.4 / 199.6 / 169.1
   * - ``fa0_clk``, ``fa1_clk``
     - 1250, both edges
     - 10,000
     - forwarded with the request lanes, asynchronous to core_clk, mesochronous to each other
     - fa0 125.1 / 92.0 / 74.1, fa1 145.2 / 106.2 / 85.1
   * - ``fb0_clk``, ``fb1_clk``
     - 1250, both edges
     - 10,000
     - forwarded with the response lanes, as above
     - fb0 133.5 / 97.9 / 78.8, fb1 141.5 / 103.5 / 83.1
   * - ``apb_clk``
     - 10,000
     - 10,000
     - control fabric, asynchronous to all
     - 63.8 / 48.2 / 39.6

Every clock is defined on its own pin. Setup uncertainty is 28 ps on core_clk, 25 ps on the lanes and 200 ps on
apb_clk, with 10 ps for hold. All crossings between clocks are inside the block, through two-flop synchronizers,
each bounded at 941 ps, so the chip times no path between two of the engine's clocks. The chip times its
record and APB registers against the mean arrivals above. The lane arrivals matter only in ``shift``, since the
functional lane budgets count from the pin.

The core tree is held to 80 ps of skew and 350 ps of insertion delay. Run r15 gave 57.1 ps and 305.8 ps at SS,
and 49.0 ps and 208.6 ps at FF, counted from the ``core_clk`` pin through a modelled BUFx2 driver. The clock-pin
slew at TT was 43.2 ps at worst (limit 60 ps). The ``core_clk`` pin drives one BUFx12_ASAP7_75t_SL placed 4.2 um
from it, which drives the tree's root in the middle of the die over 69 um of wire, so the chip's driver sees one
cell input and a short wire at the pin.

Lanes
-----

Each lane carries 32 data bits and a frame bit in two beats per period of its forwarded clock, centre-aligned.
The budget is given at the engine's pins: data change 281 to 344 ps after the launching edge, as seen at the
lane's clock pin. This window is the centre of the 625 ps bit time with the sender's skew of ±31 ps on either
side, so none of it is left for chip wiring. The PHY trains its sampling phase at its own pins and never sees any
delay after them. Chip wires and buffers between the PHY's pins and the engine's pins must therefore be matched
within each lane, clock against every data and frame bit, so that the window holds at the engine's pins.

Inside the engine each lane is held to the targets below. Run r15 measured them on the final layout with
extracted parasitics (``runs/r15_lane_capture_SS.txt`` and ``_FF.txt``).

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - figure (ps)
     - limit
     - SS, r15
     - FF, r15
   * - capture-flop clock spread
     - 25
     - 5.0 to 6.8
     - 1.9 to 5.4
   * - bit-to-bit spread of pin-to-capture delay
     - 40
     - 3.7 to 6.2
     - 0.8 to 2.1
   * - forwarded-clock insertion delay
     - 150
     - 112.3 to 121.6
     - 62.1 to 70.4
   * - setup slack, worst lane
     - 60 or more
     - 283.9
     - 278.1
   * - hold slack, worst lane
     - 60 or more
     - 145.8
     - 200.1

Resets and bring-up
-------------------

Each reset is asserted asynchronously and released through a synchronizer of the clock it serves, so it may be
asserted and released at any time. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n``
     - Resets the core and all four lanes. Lane words and records not yet taken are lost. ``rec_valid`` is low
       from the third core_clk edge after rst_n falls. APB accesses end with ``apb_pslverr`` during the reset
       and may do so for four apb_clk cycles after it. A lane whose clock is stopped stays empty until its
       clock runs.
   * - ``apb_rst_n``
     - Resets the APB bridge alone. The core and lanes go on.
   * - ``CTRL`` bit 2, bit 3
     - Holds both request lanes (bit 2) or both response lanes (bit 3) in reset and empties their FIFOs. After
       the bit clears, each lane drops its first six words and the pair is realigned.

The bring-up order is:

#. Start core_clk and apb_clk, and release ``apb_rst_n`` and ``rst_n``. Wait four apb_clk cycles after rst_n
   rises, or retry an access that ends with ``apb_pslverr``. ``ID`` reads 0x4D434C31 and ``PARAM`` reads 96.
#. Set both lane reset bits (``CTRL`` = 0x00C) while the PHY trains, and clear them (``CTRL`` = 0x000) once
   it has finished. ``STATUS`` bits 3:0 show the four lanes ready. Bits 4 and 5 rise with the first descriptor
   of each direction.
#. Write the 64 seeds of each direction, then every entry of both index tables, 256 each: the watched QPs
   valid with their flows, every other entry invalid. The tables are not reset.
#. Write ``CTRL`` = 0x103, which sets both lookup enables and clears the counters.
#. Start traffic. Descriptors that arrive before the enables are set are only counted as misses.

``CTRL`` is written whole, so every write must carry the intended lane reset bits and enables. Keep
``rec_ready`` high while the response table is written, because a response-table access that is held for 64
cycles is cancelled. To move a flow to another QP at run time, software follows the order in :doc:`interface`.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are on M7, the block's top layer, for the
chip's grid on M8 and above. There are 14 pairs of 0.288 um straps, VDD west of VSS with 0.096 um between them,
16 um apart: the VDD straps' west edges lie at x = 2.304 + 16 k um for k from 0 to 13, each strap centred on an
M7 track. Each runs the core's height (VDD y 1.833 to 147.921 um, VSS y 1.449 to 147.537 um) without a break,
and each is one pin. The abstract shows every strap as pin metal cut out of the M7 obstruction, and V7 is open
above the whole block, so the chip's M8 straps drop V7 vias onto the straps they cross. Under the pins the block
has M1 and M2 rails, M5 and M6 straps on a 5.4 um pitch, extra M5 straps on a 2.16 um pitch over the macro
columns, and V6 arrays from each M7 strap onto every M6 strap of its net that it crosses. The grid was sized for
the specification's macro power of 3 mW per 128x64 and 2 mW per 64x64 or 256x32 macro, 66 mW for the 24 macros.

The straps are built with the grid, before placement (``flow/pdn_top.tcl``), so the routers keep clear of them.
Releases 1.1 to 2.0 had 15 pairs at places that release 1.1's routing had chosen, some cut around its M7 signal
wires. Release 2.1's larger outline moves every pair, so the chip's M8 grid must be checked against the new
places.

The specification limits the static drop to 3% of the supply on each rail for the chip as a whole, and the
drops of the chip's grid and of the block add. ``signoff`` analysed the final database of run r15 at 0.7 V (TT)
on the testbench's workload, with each net held at the supply over its M7 pin pieces, where the chip's vias
land.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - figure
     - r15
     - note
   * - power on the workload, TT
     - 218.3 mW
     - Estimate. The macros draw 200.6 mW of it, from their Liberty and the specification's 66 mW.
   * - static drop on VDD
     - 1.85% (12.9 mV)
     - Estimate. Worst at queue slot 10's macro, x 123.5 um. It takes 62% of the 3% budget and leaves 1.15%
       to the chip.
   * - static drop on VSS
     - 1.85% (13.0 mV)
     - Estimate. Worst at queue slot 10's macro, x 123.5 um. It takes 62% of the 3% budget and leaves 1.15%
       to the chip.

The worst points lie on the queue macros of the middle channel, between the pin pairs at 113.7 and 132.9 um, where the current runs sideways along the M6 straps. The analysis holds every point of the M7 pins at
the supply, so the drop along the pins between the chip's vias (every 10.8 um in the read-back's grid) belongs
to the chip's share, with that of its own grid. Until
run r13 the pins were the M6 straps and the figures (0.83% and 0.98%) held the whole of every M6 strap at the
supply, which the chip could not do. In r14 the pair east of those macros stood at 130.8 um and the drops were
1.59% and 1.72%; in r15 the rerouted M7 signal wires moved it to 132.9 um.

Scan
----

The 13 chains each stay inside one clock. In shift every clock pin runs at 100 MHz with ``scan_en`` and
``test_mode`` high, and the tester holds ``rst_n`` and ``apb_rst_n`` high. ``test_mode`` takes each reset
synchronizer's output straight from its pin, so capture cycles control the resets, and clock gates take
``scan_en`` as their test enable. Each scan port has half a period of its chain's clock on either side, 5 ns in
shift, counted from the mean clock arrival. A lane chain begins with its falling-edge flops, so its scan input
counts from the falling edge. Both test controls are constant in each sign-off mode and must be low in operation.
In the ``shift`` SDC, ``scan_en`` is held high on the SE pins of the scan flops rather than on its port, and the
SE pins of the 64 lane clock gates end no path. Held on the port, it would make OpenSTA pass no rising edge
through the gates, and the FIFO entry flops behind them would go untimed (:doc:`constraints`).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each (r07)
     - clock periods from ``scan_in`` to ``scan_out`` (r07)
   * - 0 to 7
     - core_clk
     - 901
     - 901
   * - 8
     - fa0_clk
     - 463
     - 462
   * - 9
     - fa1_clk
     - 1175
     - 1174
   * - 10
     - fb0_clk
     - 929
     - 928
   * - 11
     - fb1_clk
     - 1175
     - 1174
   * - 12
     - apb_clk
     - 84
     - 84

The kit's scan flops have only an inverted output, and each chain inverts once per flop. A chain of odd length
therefore delivers its pattern inverted, which in r07 is every chain except chain 12. The chains of r07 hold
11,034 flops, and the 16 flops with asynchronous resets (reset synchronizers and lane-ready flops) are on none.
A shift simulation of the final netlist of r07 through all 13 chains gave no mismatch, and ``shift`` met setup
by 36.8 ps at SS. Release 2.1's chains, on the placed database of run r27, hold 1,237 or 1,238 flops each on
core_clk, 457 on fa0_clk, 1,172 on fa1_clk, 925 on fb0_clk, 1,172 on fb1_clk and 84 on apb_clk. The shift
simulation has not run on them.

Limits of operation
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - condition
     - behaviour
   * - ``rec_ready`` held low
     - Transfers wait in a record FIFO of 64 transfers, and ``STALL`` counts the cycles. Once the FIFO is
       full, retirement holds and the response direction stops taking descriptors. Its lane FIFOs (16 words)
       fill, and from 10 words on the waiting pairs are dropped, both halves together, and counted in
       ``DROPS``. Each word that finds its FIFO full is lost and counts one in ``OVERFLOW``. No record already
       made is lost, a message whose acknowledgement was dropped is retired by the next one that covers it, and
       the request direction never holds.
   * - response-table access held for 64 cycles
     - Only retirement held by ``rec_ready`` can keep a response-table access waiting this long. The
       access is cancelled and ends with ``apb_pslverr`` high and no effect, and software retries it. A
       request-table access is never cancelled, because after 16 cycles of waiting it forces a one-cycle
       bubble in the lanes.
   * - QP set that the hash can't place
     - A seed moves a whole bucket, so two QPs with equal bucket and equal address before the seed can never
       be watched in the same direction, and a set with many QPs in a few buckets may have no seeds at all.
       The engine reports nothing. Software must leave such a QP unwatched, and its packets count as misses.
   * - a flow's queue holds 16 entries
     - A further message or marker of that flow is dropped and counted in ``QFULL``.
   * - resends before a flow's first packet at E
     - A flow that has started since reset, a request-table write or a resynchronization, and has not been
       confirmed since, takes resent packets as retransmissions until it has counted 16 First or Only packets
       behind E - 1, each beyond the one before. Resends reach that count only with more than 16 messages in
       flight. The next First or Only at any PSN but E and E - 1 then starts the flow again and abandons a
       message still open, and messages resent from there on can be queued twice (:doc:`interface`,
       "Messages").
   * - lane offset beyond 15 words
     - Follows only a stopped lane clock. Both head words are dropped every cycle until the lane reset bit
       of the direction is set and cleared.
   * - descriptor joined from two packets
     - Follows a word lost or gained on one lane, until the lanes realign, and is shown by the pairing error
       count. The flow that it names can lose the records of its next 16 messages, or of one round trip beyond
       the messages in flight, and it records again without software, as :doc:`interface` states in "Messages"
       and "Acknowledgements".

Estimates
---------

The three SRAM macros (``fakeregfile_128x64``, ``fakeregfile_64x64``, ``fakeram7_256x32``) have one
Liberty view each in the kit, typical at 0.7 V and 25 C, and the repository holds only their simulation models.
SS and FF timing use that view with a 10% derate on the macros' delays. These figures of run r07 rest on it and
are estimates: setup and hold on every path to or from a macro, the core clock skew and insertion delay (set by
the macro clock pins), the power, and both static drops. The engine's Liberty models take their arcs from the same
analysis.

The Liberty models are written one corner at a time, without the ports' driving cell, which the chip's own timing
adds. Each arc is a single value that depends on the output load only, so it holds for one input slew. Late
paths are taken at the slew that a ``BUFx2_ASAP7_75t_R`` gives each input (21.0 ps at ``core_clk`` at SS in r15),
and early paths at no slew. On the final database of run r10 the models were then 0.9 to 11.7 ps pessimistic
against flat timing with that driver across the three corners. With no slew on any port they had been up to
12.8 ps optimistic, and with the driver's slew on early paths too, up to 5.8 ps optimistic on lane setup.

Until release 1.0 (r14) the ``core_clk`` pin's only load was the tree's root, 69 um away. The models gave the pin
that wire's capacitance as one lump and also counted the wire's delay in their clock latency, so their clock came
2.7 ps late at TT, and the ``rec_ready`` setup arc was 2.6 ps optimistic at TT and 3.5 ps at FF
(``runs/t13_clock_pin.rst``, ``runs/t15_clock_pin_buffer.rst``). Since r15 the pin drives one buffer beside it
(see `Clocks`_). On r15's views every judged arc is equal to flat timing or pessimistic, by 8.2 ps at most:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - arc, model against flat (ps)
     - SS
     - TT
     - FF
   * - ``rec_ready`` setup
     - 121.3 / 118.0
     - 70.9 / 68.8
     - 46.9 / 45.7
   * - ``rec_ready`` hold
     - 119.3 / 117.1
     - 100.9 / 99.4
     - 92.7 / 91.6
   * - record outputs, longest delay
     - equal
     - equal
     - equal
   * - record outputs, shortest delay
     - 411.3 / 393.6
     - 304.4 / 292.5
     - 244.9 / 236.2
   * - lane inputs, setup and hold
     - 3.9 to 8.2 pessimistic
     - 2.3 to 4.8 pessimistic
     - 1.1 to 3.0 pessimistic

Up to release 1.2 the models held one delay for each output arc, its longest, so the shortest delay of the
record outputs was 17.7 ps shorter than the model's at SS, 11.9 ps at TT and 8.7 ps at FF, and the chip had to
allow that much in its hold checks. From release 2.0 on each corner has a second, early library beside the model
(``mcl_engine_ss_early.lib`` and so on), with the same arcs and the shortest arrival at every clocked output.
The chip reads both for each corner::

    read_liberty -corner ss -max mcl_engine_ss.lib
    read_liberty -corner ss -min mcl_engine_ss_early.lib

A tool that reads only the model gets the longest delays for hold too, which is optimistic. The read-back judges
every output arc both ways: the model's delay no earlier than flat timing's longest, and the early library's no
later than its shortest. The lane inputs and ``rec_ready`` are judged by figure, the APB and scan inputs for
the presence of their arcs only.

Release 2.0 at its pins
-----------------------

The chip times release 2.0 again with its own views. The clock arrivals at the port registers and the port arcs
of its models are given here, from run r22 (``runs/r22_views.txt``, ``runs/r22_signoff.txt``). Arrivals are
measured from each clock pin, with the port's ``BUFx2_ASAP7_75t_R`` driver.

.. list-table::
   :header-rows: 1

   * - clock
     - port registers
     - mean arrival SS / TT / FF (ps)
     - largest distance from the mean, SS (ps)
   * - ``core_clk``
     - 286
     - 258.7 / 202.9 / 172.3
     - 11.4
   * - ``fa0_clk``
     - 26
     - 122.5 / 90.0 / 72.7
     - 24.3
   * - ``fa1_clk``
     - 67
     - 141.4 / 103.5 / 83.1
     - 37.7
   * - ``fb0_clk``
     - 53
     - 134.5 / 98.5 / 79.1
     - 31.1
   * - ``fb1_clk``
     - 66
     - 143.0 / 104.5 / 83.8
     - 37.7
   * - ``apb_clk``
     - 78
     - 66.0 / 49.9 / 41.0
     - 3.5

The models' arcs against flat timing, in ps, the model first. For inputs the setup and hold constraints are
given, for the record outputs the longest delay from the model and the shortest from the early library.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - arc
     - SS
     - TT
     - FF
   * - lane inputs, setup
     - -25.4 to -36.6 (flat -33.4 to -43.9)
     - -24.4 to -31.1 (flat -29.2 to -35.2)
     - -22.6 to -26.8 (flat -25.7 to -29.7)
   * - lane inputs, hold
     - 106.2 to 121.1 (flat 102.2 to 117.0)
     - 75.8 to 88.4 (flat 73.0 to 85.4)
     - 59.5 to 69.2 (flat 57.4 to 67.0)
   * - ``rec_ready`` setup / hold
     - 110.8 / 152.4 (flat 107.5 / 150.2)
     - 87.3 / 129.7 (flat 85.2 / 128.1)
     - 79.2 / 118.3 (flat 78.1 / 117.2)
   * - record outputs, longest delay
     - 566.5 (flat 566.5)
     - 422.8 (flat 422.8)
     - 344.0 (flat 344.0)
   * - record outputs, shortest delay (early library)
     - 397.1 (flat 400.9)
     - 295.2 (flat 297.6)
     - 238.6 (flat 240.1)

The port budgets of the specification hold at the pins in r22: the lane captures meet 60 ps of setup and hold
slack with 283 ps and 147 ps or more at SS, and ``signoff`` met every port budget at every corner.

Open items
----------

Run r22 gave SIGNOFF PASS for release 2.0, its views' read-backs all passed, and its abstract equals release
1.1's, so no figure of the block that concerns the chip is open. Its slack at sign-off is +5.8 ps for setup at SS
and +8.0 ps for hold at FF; the chip's own flat timing adds the paths between the block and the rest of the chip.
The early libraries give the record outputs 1.4 ps of margin at FF against flat timing. The static drop is
1.85% on each net, 62% of the chip's 3% budget (see `Power`_).

Release 1.0 had one open item, the ``rec_ready`` setup arc above, and told the chip to add 4 ps to it. That
allowance is not needed with release 1.1.

The supply pins were the other open item until run r13: they lay on M6, under the abstract's M7 obstruction.
Since r14 they are on M7 (see `Power`_).
