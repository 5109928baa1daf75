Message completion latency engine
=================================

``mcl_engine`` measures, for each RDMA message of up to 128 watched reliable-connection flows, the time from the
first request packet seen at the monitor's tap to the acknowledgement that completes it. A parser chiplet
timestamps and parses every header of one 400G RoCEv2 link and sends one 128-bit descriptor per packet on four
source-synchronous lanes, two for the request direction and two for the response direction. The engine takes one
request and one response descriptor per core cycle and writes 64-bit latency records to the telemetry DMA on the
east edge. The monitor chip carries eight engines, one per link.

The block is built flat in ASAP7 at 1.0625 GHz with 24 macros. Its ports, registers and behaviour are given in
:doc:`interface`, its units and pipeline in :doc:`microarchitecture`, and its timing constraints in
:doc:`constraints`. The protocol models are described in :doc:`models`, the design review in
:doc:`design_review`, and what chip integration needs in :doc:`integration`.

Size
----

``FLOWS`` sets the number of watched flows, accepted from 96 to 128. It sizes the per-flow flops (queue pointers,
the assembler's valid, hold, epoch, resync and unconfirmed bits and its last counted starts), and the macros stay 128 words deep whatever its
value. It is set to 96, the accepted value whose cell count comes nearest the planned
47,000: the synthesis that meets timing gives 71,309 cells at 128 and 67,254 at 96.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - use
     - size (um)
   * - fakeregfile_128x64
     - 18
     - assembler word (1), queue slots (16), ACK context (1)
     - 8.36 x 33.6
   * - fakeregfile_64x64
     - 4
     - record FIFO, one record lane each
     - 8.36 x 28.0
   * - fakeram7_256x32
     - 2
     - index tables, one per direction
     - 8.36 x 42.0

The macros cover 6,695 um2. The standard cells were estimated at 47,000 and 8,500 um2 before synthesis. The first
synthesis gave 53,575 cells and 7,663 um2 at FLOWS = 128, with adders that missed timing. The figures of each
later synthesis are kept in the runs table.

Cell count at FLOWS = 96
~~~~~~~~~~~~~~~~~~~~~~~~

The frozen RTL (commit 9d64e56) synthesizes at FLOWS = 96 to 66,710 standard cells of 8,341 um2 beside the 24
macros (run r07, the same as r06). The 67,254 cells quoted above are those of run r03, before the freeze. The
count is 42% above the estimate of 47,000 cells, while the area is 2% below the estimate of 8,500 um2. The
estimate assumed an average cell of 0.181 um2, and synthesis gives 0.125 um2, because 15,683 of the cells
(23.5%) are single inverters and buffers, which take only 902 um2.

The table counts the cells of the synthesized netlist of run r07 by unit. Each cell is counted with the unit
whose flops, macro inputs or output ports its output reaches through logic, and cells whose output reaches more
than one unit are counted apart.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - unit
     - flops
     - other cells
     - total
     - share
   * - retirement
     - 1,601
     - 16,873
     - 18,474
     - 27.7%
   * - registers and event counters
     - 2,257
     - 11,834
     - 14,091
     - 21.1%
   * - queue pointers
     - 1,079
     - 5,372
     - 6,451
     - 9.7%
   * - lane receivers (4)
     - 3,858
     - 1,078
     - 4,936
     - 7.4%
   * - assembler
     - 723
     - 4,178
     - 4,901
     - 7.3%
   * - pairing (2), with the lane FIFO read multiplexers
     - 250
     - 4,327
     - 4,577
     - 6.9%
   * - record output
     - 808
     - 3,672
     - 4,480
     - 6.7%
   * - classifiers (2)
     - 385
     - 2,657
     - 3,042
     - 4.6%
   * - APB bridge, reset synchronizers and port logic
     - 89
     - 208
     - 297
     - 0.4%
   * - logic that reaches more than one unit
     - 0
     - 5,461
     - 5,461
     - 8.2%
   * - total
     - 11,050
     - 55,660
     - 66,710
     - 100%

The count exceeds the estimate for the reasons below, each measured on that netlist or in the runs named.

* Every flop becomes one of the kit's scan flops, which have only an inverted output, so synthesis maps to their
  inverted-output twins. Of the 8,587 inverters, 6,271 sit directly behind the output of one of the 11,050
  flops.
* Mapping for the 941 ps period adds cells. With the same RTL at FLOWS = 128, area-oriented mapping gave 53,575
  cells and missed timing by 84.2 ps (run r01), and delay-oriented mapping with parallel-prefix adders gave
  73,386 cells (run r02), 37% more. The netlist of r07 holds 7,096 buffers.
* Retirement works on all 16 queue slots of a flow in one cycle. The 16 latency subtractions and the window
  register behind them take 7,806 cells, the selection and packing of four records 4,372, and the 16 PSN
  compares with the run detection 1,384.
* The register bank keeps its state in flops. The 34 event counters of 32 bits take 5,244 cells with their
  incrementers, the 128 seeds, held in 1,024 flops, take 4,532 cells with their write decode, and the read
  selection takes 2,014.
* The per-flow queue state is in flops as well. The queue unit holds the head, tail and full bits of 96 flows in
  1,056 flops and takes 6,451 cells with their 96-way reads. Another 1,428 cells are shared with retirement,
  which reads the pointers of the acknowledgement's flow.
* Each lane FIFO holds its 16 words in flops, 3,858 flops over the four lanes. Their read multiplexers end at
  the descriptor registers and are counted with pairing.

The sign-off size check of run r07 counted 59,612 cells without buffers and ties, against its limit of 94,000,
twice the estimate, and passed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func
     - shift
     - reaches
   * - ``core_clk``
     - chip PLL, south pin
     - 0.941 ns
     - 10 ns
     - every core flop and all 46 macro clock pins
   * - ``fa0_clk``, ``fa1_clk``
     - forwarded with the request lanes
     - 1.25 ns, both edges
     - 10 ns
     - its own lane's capture flops and FIFO
   * - ``fb0_clk``, ``fb1_clk``
     - forwarded with the response lanes
     - 1.25 ns, both edges
     - 10 ns
     - as above
   * - ``apb_clk``
     - control fabric
     - 10 ns
     - 10 ns
     - the APB bridge

The lane clocks are asynchronous to core_clk, and the two clocks of a direction are mesochronous. apb_clk is
asynchronous to all. The core tree is held to 80 ps of skew and 350 ps of insertion delay. Its macro clock pins
are set aside while the tree is built, and each is then driven by a buffer of its own, fed from the net that
feeds the nearest leaf buffer, so that the macros are clocked with the flops. The core_clk pin drives one
buffer beside it, which drives the tree's root in the middle of the die, so that the pin carries one cell input
and a short wire and the timing models time the long wire to the root. Each lane has a tree of its own
inside its placement region. Its capture flops are taken off that tree and hang on one buffer next to them, fed
straight from the clock pin, which keeps them within 150 ps of insertion and 25 ps of spread.

Every crossing follows the brute-force synchronization scheme of the reference on GALS design methods (section
2.5, Design Methods): control passes two-flop synchronizers on the receiving clock, and data are held stable
while the synchronized control says they are valid.

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - lane FIFO write pointer into core_clk, read pointer into the lane clock
     - Gray code, one mcl_sync2 per bit
   * - lane FIFO words into core_clk
     - held in the lane's entry flops, read only below the synchronized write pointer
   * - lane lost-word count into core_clk
     - Gray code, one mcl_sync2 per bit
   * - lane-ready level into core_clk
     - mcl_sync2
   * - APB request and acknowledge levels, core-ready level
     - mcl_sync2, four-phase handshake
   * - APB address, write data and read data
     - held while the request or acknowledge level is up
   * - rst_n, apb_rst_n, lane reset bits
     - asynchronous assertion, two-flop synchronous release per clock

Each domain resets through its own synchronizer. rst_n resets the core and every lane, apb_rst_n the bridge
alone, and a lane reset bit both lanes of one direction. The lane reset synchronizers and the lane-ready flops use
asynchronous-reset flops, so a lane whose clock is stopped still reads as empty in the core. All other flops have
synchronous resets, because the kit's scan flops have no asynchronous reset. What each reset does at the ports is
given in :doc:`interface`.

Floorplan
---------

The outline is 3:2 with the west and east edges short. Utilization is defined here as the synthesized
standard-cell area plus the macro area, over the core area less the keep-out, and the core is sized for 53%. The
project's floorplan check measures it at the floorplan and on the final layout. With the first estimate of
8,500 um2 of cells, 15,195 um2 over 0.53 gives 28,670 um2, and the keep-out (one 24th of the core) raises the core
to 29,920 um2, so about 212 by 141 um. The RTL was frozen at commit 9d64e56 with a die of 213.84 by 142.56 um
and a core of 211.68 by 140.40 um.

The floorplan sizes the outline from the synthesized cells and macros for the 53% target, on whole row pairs, so
a release that adds logic grows the die rather than the utilization. The core lies 0.54 um inside the die on
every side, a row pair. The signal pins keep release 1.1's edges and order, spread along each edge between points
1.08 um inside the die, and the M5 and M6 straps are counted from the die origin. For release 2.1, synthesis gives
10,018.8 um2 of cells and 6,694.7 um2 of macros, and the floorplan makes a die of 223.56 by 149.04 um
(33,319 um2) with a core of 222.48 by 147.96 um, at a utilization of 52.94%, within the floorplan check's
tolerance of 0.5 points. Releases 1.1 to 2.0 had a die of 213.03 by 142.02 um. Spare cells, like the clock tree
and the repair buffers, are not counted in the utilization, and their area is reported beside it. The
specification's limits hold the placed cells and macros to 0.550 to 0.580 of the die area.

The keep-out lies in the south-west corner, a quarter of the west edge tall and a sixth of the south edge wide. It
holds the chip's process monitor next to the lane PHY, so it has a placement blockage and routing blockages on M1
to M4.

.. list-table::
   :header-rows: 1

   * - region (x from the west, um)
     - contents
   * - 0 to 40, above the keep-out
     - the four lane captures and lane FIFOs with their read multiplexers, 26.5 um of edge each, fa0 at the
       north, then fa1, fb0, fb1
   * - 40 to 76
     - pairing, classifiers, index tables (request north, response south), assembler macro (north), ACK context
       macro (south), APB bridge and registers near the north edge
   * - 76 to 157
     - queue banks as four columns of four macros, their pins facing channels that hold the bank reads, window
       register and compare units
   * - 157 to 223
     - latency selection and records register, record FIFO column, output register at the east edge

Each lane's clock pin sits in the middle of its own data and frame pins. APB is on the north edge, records on the
east, core_clk, rst_n and scan on the south. Macro pins are on one long edge (M4), so each column is placed, on the
grid, in the orientation that turns its pins toward its logic. Signals are routed on M1 to M7.

The west edge above the keep-out is about 111 um for 4 x 34 lane pins, one pin every 0.82 um, which the M4 and M6
tracks of that edge take easily. The queue columns are 4 x 33.6 = 134.4 um tall and fit the 148 um core.

Power
-----

The macros dominate the static current: 18 x 3 mW and 6 x 2 mW, 66 mW in all, by the figures the specification
gives for the drop analysis. The grid has M1 and M2 rails under the rows, M5 and M6 straps that are denser over
the macro columns, and block power pins on M7, the top layer, as pairs of straps about 16 um apart. Release 1.1
added them after routing and cut them around its few M7 signal wires. They are now built with the grid, before
placement, a VDD and VSS pair every 16 um from the core's west edge with each strap on an M7 track, so the routers
keep clear of them. Each strap is a pin over the whole core height. The static drop is held to 3% of the supply on
each rail. This block is one level of the chip, so its share is what its own analysis shows and the chip adds its
own grid's drop on top.

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) with 5% OCV on cells and nets and 10% on the macros, whose views are
typical only. Hold is timed at SS and FF. Uncertainty is 28 ps for core_clk, 25 ps for the lanes and 200 ps for
apb_clk in setup, and 10 ps in hold.

A macro read takes about 240 ps after the derate. The critical core paths are the queue read through the compare
units into the window register, the assembler read-modify-write into the macro write port, and the retire mask
loop from the registered covered bits through the rotation by the head, the run length and the head write. Each is
one stage with no other work, and each stage's estimate is kept with its unit's timing in the runs.

rec_ready arrives 470 ps into the cycle and drives only the enables of the output register and its skid
register. The output register sits at the east edge. The APB ports have 4.5 ns budgets on a 10 ns clock.

The lane capture budget is derived in :doc:`constraints`. The per-lane targets are capture-flop clock spread of
25 ps or less, bit-to-bit spread of pin-to-capture delay of 40 ps or less, forwarded-clock insertion of 150 ps or
less, and setup and hold slack of 60 ps or more at both corners. The PHY trains its phase at its own pins and never
sees the engine's delays.

Latency and throughput
----------------------

The request direction never holds. The response direction holds for ceil(k/4) - 1 cycles behind an acknowledgement
that retires k entries. An acknowledgement reaches the output register at edge 6 after it enters the descriptor
register when the record FIFO is empty, so three cycles of the 9-cycle budget remain for holds of
acknowledgements ahead of it (one that retires 16 entries) or for an index-table access, which takes its cycle as
a bubble ahead of the descriptor register. Through a non-empty FIFO the output register loads at edge 8.

Spare cells
-----------

Release 2.0 carries spare cells, so that a fix after tape-out can be made in the metal layers alone. The fixes
that this block can be expected to need are an inverted or added term in a decode or an enable, a missing
qualifier on a counter or a register write, a register bit, and a compare or parity term. A spare group holds
the cells for one or two such fixes.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per group
     - used for
   * - nand2, nor2
     - NAND2xp5, NOR2xp33
     - 2 each
     - an added or changed term of a decode or an enable
   * - inv
     - INVx1
     - 2
     - an inverted term, and with an AOI22 the hold multiplexer of a register bit (the kit has no MUX2)
   * - aoi21, oai21
     - AOI21xp5, OAI21xp5
     - 1 each
     - a qualifier on a counter or a register write enable
   * - aoi22, oai22
     - AOI22xp5, OAI22xp5
     - 1 each
     - a two-way select, or two qualified terms
   * - xor2
     - XOR2xp5
     - 1
     - a compare or parity term
   * - buf
     - BUFx2
     - 1
     - a long or slow wire of a fix
   * - delay
     - HB1xp67
     - 1
     - a hold miss once a spare flop is wired
   * - flop
     - SDFHx1, on core_clk or, in a lane's own groups, on the lane's clock
     - 1
     - a register bit or a pipeline stage

Every cell is RVT, so that a fix does not change the Vt mix. The spares are made by ``flow/spares.tcl`` after global
placement and before the scan chains are stitched. Each unit (the instance prefix, such as ``u_retire``, with
top-level cells as one more unit) gets a group for every 300 of its flops and at least one, placed at the
medians of equal parts of the unit's placed cells, so control and register-heavy logic holds more spares. More
groups then go to the row point farthest from any group until none lies farther than 15.5 um. A group's cells
stand side by side, centred on its point, about 5.2 um in all. The floorplan check holds every point of the
placement rows to 20 um from a spare of each kind, which leaves 4.5 um for half a group's width (2.6 um), for
legalization and for the check's sampling (every fourth row, every 2.16 um, so a point between samples can lie
up to 1.2 um farther than the figure). The keep-out has no rows and no spares.

The gates' inputs are tied low through a tie cell of the group, their outputs are open, and the gates and tie cells
carry ``dont_touch``, so repair neither sizes nor removes them. A fix disconnects an input from the tie and
connects it to the net it needs. The spare flops are scan flops (SDFHx1), with D tied low, scan_en on their scan
enable, and a place in their clock's chain like any other flop. They are left free for the tree builder, which
stops on a ``dont_touch`` sink, so they hang on leaf nets of their clock and a fix can use one without new clock
or scan wiring. Their clock pins and scan connections count in the trees' skew and in the chains' lengths.

A lane's own groups (those placed by the lane's flop count, inside its region) take their flop on the lane's clock,
for the FIFO write side, whose control (frame, full check, Gray write pointer, Gray lost-word count) is lane logic.
These flops hang on the lane's write-side tree, not on the capture flops' buffer, so the capture spread is not
changed by them. Groups added for distance inside a lane region take core_clk flops, for the FIFO read side. The
APB domain gets gate spares but no apb_clk flops, because it holds only the bridge's handshake, and the registers
that software sees are in the core_clk domain.

A metal-only fix adds wire, and the spare's own delay, to the path it changes. A fix at 20 um from its spare can
add 100 ps or more at SS (two legs of up to 28 um of routed wire behind an xp5 gate), so a fix inside the
one-cycle stages that set the clock (the queue compare into the window register, the assembler's
read-modify-write, the retire mask loop) is feasible in metal only where its path has that slack. The spares
are not placed to a setup reserve.

Scan
----

Shift runs at 100 MHz on every clock pin with scan_en and test_mode high. The 13 chains stay inside one domain:
eight in core_clk, one per lane clock with its falling-edge flops first, and one in apb_clk. The reset
synchronizer flops and lane-ready flops are left out, and no chain ends on a synchronizer's first stage. Clock
gates take scan_en on their test enable. The project's scan script swaps the flops after the floorplan and stitches
the chains by location after global placement.

Verification
------------

The testbench is self-checking and compares every record and counter with a transaction-level reference model
written from :doc:`interface`. Its runs and what each covers are listed in :doc:`verification`. Sign-off is the
installed ``signoff`` command with the configuration in ``signoff/``. The project's own scripts cover what it
does not measure: the per-lane capture report, core clock skew and insertion, Vt mix, utilization and the
floorplan rules, a scan shift simulation through every chain, and a four-state reset simulation.
