r03: FLOWS = 96
===============

FLOWS was set to 96, the accepted size nearest the planned cell count, and the RTL carried the fixes of the
second design review. Synthesis gave 67,254 cells and 8,386 um2 (11,050 flops). The floorplan sized the core to
53% as the specification defines utilization, and the floorplan check measured it on the placed database.

.. code-block:: text

   utilization 0.5287 (cells 8386.2 um2, macros 6694.7 um2, free core 28525.5 um2), target 0.530 +- 0.005
   scan chain  0 core_clk   901 flops
   scan chain  8 fa0_clk    463 flops
   scan chain  9 fa1_clk   1175 flops
   scan chain 12 apb_clk     84 flops
   floorplan check: passed

   group          worst_ps     total_ps
   core_clk            2.6
   setup               2.6          0.0
   hold               -5.4         -5.4
   RVT           57546 cells  85.0%
   LVT           10116 cells  14.9%
   SLVT             36 cells   0.1%

The worst path is the retirement's tail snapshot, a 96-way read of the per-flow tail pointers at the flow of the
acknowledgement (``ptr_flow`` to ``u_retire.r_tail``). The lane chains differ in length because synthesis removed
the capture flops of descriptor bits that no unit reads: request lane 0 carries only MSN and syndrome bits on its
falling-edge beat, which the request direction ignores.

Not run: the clock tree, routing and everything after. Hold at placement is with ideal clocks and is not a
sign-off figure.
