r15: the buffer at the core_clk pin in the flow, and sign-off
=============================================================

Run r15 is ``make signoff RECORD=1 THREADS=8`` in a clean clone of c87e0a4, with r14's build folder copied in.
The stages up to the second ECO round had unchanged inputs and kept r14's databases (which r14c had rebuilt
equal from an empty build folder); the new stage ``clock_pin`` (``flow/clock_pin.tcl``, record
``runs/t15_clock_pin_buffer.rst``), the Vt-swap round, the final stage and the whole ``signoff`` run beside the
project's own checks ran again. Wall time 81 minutes: 40 for ``clock_pin``, of which 36 in detailed routing,
about 10 for the final stage and its three models, and the rest for ``signoff`` and the own checks.

Flow
----

- ``clock_pin``: the BUFx12_ASAP7_75t_SL at x 129.6, y 1.08 um, 4.2 um from the pin; its net to the root
  69.1 um (67.9 um on M3). The router passed over the whole die as in every ECO round and ended with 0
  violations.
- Timing on the flow's own extraction, setup at SS and hold at FF: -2.6 and +8.0 ps on the second ECO round's
  database, +0.7 and +9.3 ps after ``clock_pin``. The worst path before, to the write enable of the queue's slot 2
  macro, came out positive after the reroute, and ``u_retire.w_stale`` to an event counter became the worst.
- Vt-swap round: 4 cells swapped, no gain: that path's stages are SLVT already, so it ended at +0.7 ps.
- Final stage: 14 supply pin pairs, VDD and VSS 15 pieces of 1,889.5 um each (r14: 14 and 15 pieces). The pairs
  follow the block's own M7 signal wires, which the reroute moved: four of them stand elsewhere (130.816 to
  132.864, 146.880 to 148.160, 175.744 to 175.808 and 195.776 to 196.544 um), so the gap over the queue's middle
  macro column, between 113.728 and 132.864 um, grew from 17.1 to 19.1 um.

Sign-off
--------

``runs/r15_signoff.txt``: SIGNOFF PASS, 28 passed, lock compared (2 of 2), ``signoff/pending`` empty, and the own
checks 10 of 10.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r14
   * - setup, func, SS
     - +0.6 ps (0.64)
     - +3.0 ps
   * - hold, FF
     - +1.5 ps
     - +2.9 ps
   * - setup, shift, SS
     - +156.7 ps
     - +165.9 ps
   * - clock-pin slew, TT
     - 43.2 ps
     - 42.4 ps
   * - core_clk port registers from their mean arrival, SS
     - 15.8 ps (mean 255.4 ps)
     - 16.5 ps (mean 263.0 ps)
   * - static drop, VDD and VSS
     - 1.85% (12.9 mV) and 1.85% (13.0 mV), both at the queue's slot 10 macro
     - 1.59% and 1.72%
   * - power, TT
     - 218.3 mW
     - 218.3 mW
   * - core clock skew and insertion (own)
     - 57.1 and 305.8 ps at SS, 49.0 and 208.6 ps at FF
     - 58.4 and 315.1 ps at SS, 50.1 and 204.1 ps at FF
   * - lane pin-to-capture spread (own)
     - 3.7 to 6.2 ps at SS, 0.8 to 2.1 ps at FF
     - 3.7 to 6.2 ps at SS, 0.8 to 2.1 ps at FF

The worst setup path at sign-off is the flow's (``u_retire.w_stale`` to ``u_regs.g_event[31]``'s counter). The
worst hold path runs from ``scan_in[5]`` to the first flop of chain 5, ``u_retire.w_candidate[14][27]``, the
core_clk port register clocked latest (180.0 ps at FF against the port registers' mean of 169.1 ps, in
``signoff``'s port skew item); the flow's own figure for hold was +9.3 ps. Both slacks are thinner than r14's. The buffer is common to every core_clk path; the loss comes from the wires
that the reroute moved, on paths whose cells are already the fastest flavour. The static drop rose by 0.26 and
0.13 points, to 62% of the 3% budget; its worst point lies in the widened gap between the pin pairs.

Views
-----

``make views THREADS=3`` in the clone: all eight read-backs passed (``runs/r15_views.txt``). The Liberty models
against flat timing: ``rec_ready`` setup 3.3, 2.1 and 1.2 ps pessimistic at SS, TT and FF (r14: 1.6 pessimistic,
2.6 and 3.5 optimistic), ``rec_ready`` hold 2.2, 1.5 and 1.1 ps pessimistic (r14: 11.3, 9.4 and 7.6), the record
outputs' longest delay equal to flat timing at every corner (r14: 6.6 to 9.1 ps pessimistic). The largest judged
difference is 8.2 ps, lane fa0's setup at SS.

``make views-selftest THREADS=3`` in the clone: 14 of 14 cases failed as intended. With the case added in
a936763 (``tests/cases/views/liberty_setup_optimistic.py``, the TT model's ``rec_ready`` setup values 5 ps
shorter), run from the main checkout on r15's views: 15 of 15, that case with "TT rec_ready in setup: model
65.9 ps, flat 68.8 ps, 2.9 ps optimistic".
