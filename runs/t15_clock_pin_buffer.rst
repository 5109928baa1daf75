t15: a buffer at the core_clk pin, on the routed database
=========================================================

Until r14 the Liberty read-back of ``make views`` failed on one arc: ``rec_ready`` setup, 2.6 ps optimistic at TT
and 3.5 ps at FF (``runs/r14_views.txt``). ``runs/t13_clock_pin.rst`` traced it to the core_clk pin, whose only
load was the tree's root 69 um away, and tried a buffer at the pin and the root at the pin, both in the clock
stage; both lost the root net's M6 track and 6 to 27 ps of setup at global route. This record adds two probes
and the fix that the flow now takes: the buffer put in on the routed database (``flow/clock_pin.tcl``,
c87e0a4).

Probes on r14's views
---------------------

Both on r14's final database, netlist and SPEF, in OpenSTA and OpenROAD at 4 threads.

- One corner a session. The flat port figures were computed with SS, TT and FF each loaded alone and again with
  all three in one session, as ``scripts/views/flat_ports.tcl`` does: all 18 figures were equal (``rec_ready``
  setup 107.9, 67.8 and 53.0 ps). The TT and FF models, each read back in a session of its own, gave the same
  figures as with three corners loaded. The miss does not come from mixed corners.
- Derates. The TT model written with ``unset_timing_derate`` after the constraints was byte for byte equal to
  the one written with the 5% derates, so ``write_timing_model`` leaves the derates out and they are not the
  cause.
- The arc taken apart, TT, to ``rec_data[17]``:

  .. list-table::
     :header-rows: 1

     * - figure
       - flat, port driver BUFx2
       - session that writes the model
     * - data path, port to D
       - 249.1 ps (after the driver's 1.8 ps)
       - 249.1 ps
     * - core_clk at the pin
       - driver 32.6 ps into the net, the wire's delay included; slew 61.6 ps
       - no driver; the capture clock is an early path and has no slew at the pin
     * - pin to the root's input
       - 0.0 ps (in the driver's figure); slew 81.8 ps at the root
       - 14.3 ps; slew 45.3 ps at the root
     * - root's own delay
       - 29.0 ps
       - 25.3 ps
     * - latency from the pin to the flop
       - 196.5 - 32.6 = 163.9 ps
       - 174.2 ps

  In a top, the same driver takes 25.0 ps into the pin's lumped 11.8 fF, so driver and model come to 199.2 ps
  against 196.5 ps flat. The wire's delay is counted twice, once in the model and in part again by a driver
  that sees its capacitance without its resistance. No setting of the session that writes the model fixes
  that for every driver; a pin that carries one cell input and a short wire does, as the data inputs show:
  their input buffers sit at the pins, and their arcs were 1.1 to 8.1 ps pessimistic in r14.

Trial t15
---------

``flow/clock_pin.tcl`` run at 8 threads on a copy of r14's ``5_5_eco.odb`` (that is, after the Vt-swap round;
the flow puts it before that round). It places a BUFx12_ASAP7_75t_SL on the first row at the pin, moves only
that cell in legalisation, connects it between the pin and the root, and routes the port's net and the new
net again with the rest of the routing kept.

- Placement: the buffer at x 129.6, y 1.08 um, 3.3 um from where it was put, 4.2 um from the pin.
- Routing: ``core_clk_pin_buffered`` took 69.1 um, 67.9 um of it on M3, straight north to the root. The
  detailed router passed over the whole die as in every ECO round (25,542 violations after its first pass, 0
  after its last) and took 35 minutes; the stage took 39.
- Timing on the stage's own extraction: setup at SS +3.1 ps before, +0.7 ps after (the worst path changed to
  ``u_retire.w_stale`` to an event counter); hold at FF +8.0 ps before, +9.3 ps after. The buffer is on the
  common part of every core_clk path, so the loss comes from wires that the router moved; hence the flow runs
  the Vt-swap round after this stage.
- The final stage and the models, then ``make views`` on the result: 8 of 8 read-backs passed. The model arcs
  beside the flat figures:

  .. list-table::
     :header-rows: 1

     * - corner
       - rec_ready setup, model / flat
       - rec_ready hold, model / flat
       - records out, longest delay, model / flat
     * - SS
       - 120.1 / 116.7 ps (r14: 109.5 / 107.9)
       - 119.3 / 117.1 ps (r14: 137.0 / 125.7)
       - 576.1 / 576.1 ps (r14: 589.6 / 580.5)
     * - TT
       - 66.1 / 64.1 ps (r14: 65.2 / 67.8)
       - 100.9 / 99.4 ps (r14: 108.1 / 98.7)
       - 423.4 / 423.4 ps (r14: 427.1 / 419.2)
     * - FF
       - 43.8 / 42.7 ps (r14: 49.5 / 53.0)
       - 92.7 / 91.6 ps (r14: 95.2 / 87.6)
       - 339.6 / 339.6 ps (r14: 339.0 / 332.4)

  Every judged arc is now on the pessimistic side or equal; the largest difference is 8.2 ps (fa0 setup at SS,
  as before). The record outputs, which r14's models put 6.6 to 9.1 ps late, now equal flat timing.
- Core clock on the result (``make core-clock``): skew 57.1 ps and insertion 305.8 ps at SS (r14: 58.4 and
  315.1 ps), 49.0 and 208.6 ps at FF (r14: 50.1 and 204.1 ps). Insertion counts from the port, through the
  modelled BUFx2 driver, which now drives one input instead of the 69 um wire.

Run r15 takes the stage into the flow ahead of the Vt-swap round.
