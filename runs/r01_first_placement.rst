r01: first placement
====================

The first synthesis of the whole design (FLOWS = 128) gave 53,575 cells and 7,663 um2 of standard cells, 89%
RVT and 11% LVT, with 11,448 flops and the 24 macros. Global placement with timing repair at SS ended with 59,481
cells, of which 5.6% SLVT, and missed the period.

.. code-block:: text

   group          worst_ps     total_ps
   core_clk          -84.2
   all               -84.2      -4358.3

The worst paths all ran from a queue macro's read data through a chain of fifteen AO221 cells into the latency
field of the retirement window (``u_retire.w_candidate``). The 32-bit latency subtraction behind the macro had
been mapped as a ripple chain: ABC's default script recovers area wherever its own timing shows slack, and it
does not know that the macro data arrive 240 ps into the cycle.

The next run mapped adders and comparators with Yosys's parallel-prefix (Kogge-Stone) carry logic and used ABC's
delay-oriented classic mapping script with the clock period as its target.

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r02
   * - setup WNS, placed (ps)
     - -84.2
     - +0.6
   * - TNS (ps)
     - -4358
     - 0
   * - synthesized cells
     - 53,575
     - 73,386
