r02: delay mapping, and a clock tree trial
==========================================

With parallel-prefix adders and ABC mapping for delay, the synthesized netlist grew to 73,386 cells and
9,043 um2 (FLOWS = 128), and placement met setup at SS with +0.6 ps of slack and no failing endpoint. Hold at SS
before the clock tree read -5.8 ps. SLVT stayed at 0.1% of the placed cells.

A trial of the clock tree and routing stages on the same netlist (mapping variant with 69,811 cells) gave these
core_clk figures after the tree and its repair.

.. code-block:: text

   Clock core_clk
    362.66 source latency u_regs.counts[241]$_SDFF_PP0_/CLK ^
   -266.41 target latency ack_rdata[17]$_DFFE_PP_/CLK ^

   group          worst_ps
   core_clk            1.3

The insertion delay of 363 ps is over the specification's 350 ps, and the latency spread between these two flops
is 96 ps against the 80 ps skew target, so the tree needs the macro clock pins on the register tree and a
clock-wire setting on M5 before routing. Global routing of that trial did not converge: after 53 minutes it was
still in its extra iterations to remove overflow, and it was stopped. No detailed routing figure exists yet.
