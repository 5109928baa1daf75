Integration notes
=================

``mcl_engine`` is delivered as a hard block with its GDS, a LEF abstract, Liberty timing views for the slow and
fast corners, the scan netlist, SPEF, and the constraints of each mode. The chip carries eight copies, one per
monitored link. This page lists what the chip must provide and what it can rely on. Ports and registers are
specified in :doc:`interface`.

Placement at the chip level
---------------------------

The block's west edge faces the lane PHY. Its lane pins run from north to south in the order fa0, fa1, fb0, fb1
above the keep-out, each lane's clock pin in the middle of its own data and frame pins, so the PHY's lane routes
must keep that order and length-match within each lane. The keep-out in the south-west corner is left for the
chip's process monitor next to the PHY. The block has no cells there and no wires on M1 to M4, and the chip may
route M5 and above over it.

The record port faces the telemetry DMA on the east edge, APB faces the control fabric on the north edge, and
core_clk, rst_n and the scan ports are on the south edge, toward the PLL.

Clocks
------

core_clk comes from the chip PLL at 1.0625 GHz. Its insertion delay inside the block is given in the Liberty views
and in the runs table, and the chip balances the port registers of the record and APB interfaces against it. The
four lane clocks are forwarded by the PHY and must reach the block's pins with the data of their own lane. The PHY
trains its sampling phase at its own pins, and the block's capture report gives, for each lane, the spread of
pin-to-capture delay that the training does not see. apb_clk is asynchronous to everything.

In shift mode every clock pin is driven at 100 MHz with scan_en and test_mode high.

Resets
------

rst_n resets the core and the lanes, apb_rst_n the APB bridge alone. Both are synchronized inside the block, so
they may be asserted and released at any time. A lane whose clock is stopped while rst_n is applied stays empty
until its clock runs again. After rst_n rises, APB accesses that start within four apb_clk cycles may end with
PSLVERR.

Power
-----

The block has one supply net, VDD, and one ground, VSS, with block pins on the top supply layer. The static drop
inside the block at its own workload is reported in the runs table. The chip's grid adds its own drop, and the two
shares together must stay within the chip's budget.

Test
----

There are 13 scan chains, each within one clock domain: chains 0 to 7 in core_clk, 8 to 11 in fa0_clk, fa1_clk,
fb0_clk and fb1_clk, and 12 in apb_clk. The lane chains start with their falling-edge flops. The kit's scan flops
have only an inverted output, so a chain's output is the inverse of its input shifted by the chain length when the
length is odd. Clock gates take scan_en as their test enable, and test_mode routes each reset synchronizer's
output from rst_n or apb_rst_n directly, so capture cycles control the resets.

Software
--------

After rst_n, software writes the seeds and every index-table entry it uses, writes the other entries invalid, and
then sets the lookup enables in ``CTRL``. Seeds are chosen bucket by bucket so that all watched QPs of a direction
land on distinct table addresses. To move a flow to another QP it follows the order given in :doc:`interface`.
A response-table access that ends with PSLVERR while the record output is stalled is retried.
