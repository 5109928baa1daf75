r16: the release 1.2 ECO on release 1.1's final database
=========================================================

Release 1.2 makes the overload threshold a register per direction and adds each lane's high-water mark
(``doc/interface.rst``, "Overload"). It is an ECO on the final database of release 1.1 as r15c rebuilt it from an
empty build folder (``runs/r15c_clean_rebuild.rst``): r16 is ``make eco-final THREADS=8`` and then ``make
eco-signoff RECORD=1 THREADS=8`` in a clean clone of 2d0d2b8 with r15c's build folder copied in. Make ran the
patched RTL's synthesis, the patch and the layout stage, and none of release 1.1's stages.

Verdict: SIGNOFF FAIL, 28 passed, failed slack only (``runs/r16_signoff.txt``). Setup at SS misses by 83.4 ps on 97
endpoints. Every other check passed, the frozen table and the ECO's own targets among them, and hold is +2.4 ps
at FF. The miss stands in ``signoff/pending``.

The patch
---------

.. list-table::
   :header-rows: 1

   * - part
     - size
   * - ``eco/rtl.patch``
     - 57 lines added and 4 removed in ``mcl_pair``, ``mcl_regs`` and ``mcl_engine``
   * - ``eco/tb.patch``
     - 836 lines added and 13 removed: the model's thresholds and marks, ``test=thresholds``, and ``test=tables``
       moved off 0x010
   * - synthesis of the patched RTL
     - 67,556 cells and 11,100 flops, against 66,710 and 11,050 for release 1.1
   * - patch (``eco/eco_patch.py``)
     - 11,050 registers matched by name (one by its D word), 50 new, none gone; 129 endpoints changed; 853 cells
       added (50 registers), 351 start cells removed, 501 start nets reused, 1,463 nets touched; its own check on
       a second set of random words found all 14,811 endpoints equal to the synthesis

All 20 changed read-data bits keep their old read multiplexer and take ``old | (select & new terms)``, 114
cells in all, and the error bit takes 2 cells. The pointers, windows and counters behind each lane's pop take a copy of their new cones. A
search for start nets that a new driver could put right as a whole (the lanes' pop terms, 24 nets in 124
endpoints on one trial) is in the generator, but is off: with the limit on logic depth that keeps a new driver
no deeper than the net it replaces, its result failed the generator's own check on 18 endpoints of lane fb1.
After r16 the cause was traced. The patched netlist with the new drivers alone matched the generator's model at
every endpoint on the words that chose them, and a run on another seed failed the check on one read-data bit
instead. The new drivers and the read-data corrections are chosen on one set of random words, and a choice that
agrees with it can still be wrong on inputs that it never drew; the check on a second set refutes such a choice
but does not replace it. Each choice needs a proof, or a second draw before it is taken.

Layout stage
------------

.. code-block:: text

   eco_function: build/mcl_engine_eco/patch.tcl adds 853 cells, 50 of them registers and 0 ties, and removes 351
   eco_function: cells added 916 (853 by the patch, 0 of them ties, 63 by the repair), removed 351, resized 420 (start cells 0)
   eco_function: nets routed again 1879 (963 with their wires removed, 0 more after DRT-1231), routing violations 0, antenna violations 0
   eco_function: slack           start   repaired     routed
   eco_function: setup ss          0.6     -224.6      -90.4
   eco_function: hold ff           9.3        9.2        6.3

The 50 new registers are scan flops on the nearest core_clk leaf net and chain link, 43 links in all; the scan
shift simulation traced 13 of 13 chains and 11,084 of 11,084 scan flops. No start cell moved, and the M7 supply
straps and pins are those of the start. ``make eco-final`` took 27 minutes (layout stage 19, of which detailed
routing 11), against 183 minutes for release 1.1 from an empty build folder to its views.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r15c)
     - release 1.2 (r16)
   * - setup, func, SS / TT / FF (ps)
     - +0.6 / +138.6 / +198.8
     - -83.4 / +135.1 / +198.3
   * - hold, func, FF / SS / TT (ps)
     - +1.5 / +18.6 / +8.5
     - +2.4 / +19.7 / +9.5
   * - setup, shift, SS (ps)
     - +156.7
     - +118.8
   * - static drop
     - 1.85%
     - 1.85%
   * - power, TT workload
     - 218.3 mW
     - 218.5 mW
   * - placed cells; cell area
     - 73,429; 10,159 um2
     - 73,994; 10,228 um2
   * - core clock skew, insertion at SS (own)
     - 57.1, 305.8 ps
     - 59.0, 309.1 ps
   * - lane capture spread, pin-to-capture spread, insertion at SS (own)
     - 5.0 to 6.8, 3.7 to 6.2, 112.3 to 121.6 ps
     - the same
   * - SLVT share (own)
     - 2.5%
     - 3.1%

The ECO's own targets, set from the patch before the layout stage ran (``signoff/mcl_engine_eco.frozen.toml``,
written by ``eco/eco_targets.py``), and ``signoff``'s frozen figures:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - r16
   * - cells added
     - 1,279 or fewer
     - 916
   * - cells removed
     - 351 or fewer
     - 351
   * - start cells resized
     - 0
     - 0
   * - start cells moved
     - 0
     - 0
   * - nets rerouted
     - 4,630 or fewer
     - 2,451

The frozen table kept pins, pin order, outline, clock tree and placement, with the 50 new registers (clock
sinks) and the 351 removed cells listed by name. The abstract comparison found release 1.1's 511 signal pins, 2
supply pins with 30 shapes and 115 obstruction shapes unchanged, and fails both of its cases
(``runs/r16_abstract.txt``).

The miss
--------

.. code-block:: text

   fail setup/func/SS: -0.083429 ns (at least 0), u_lane_fa1.ready$_SDFF_PP0_/QN to u_pair_rq.g_lane[0].span[4]$_DFFE_PP_/D; 97 of 24064 endpoints miss, by 2.646 ns in all
   fail output_setup/func/SS: -0.000846 ns (at least 0), u_class_rq.lookup_psn[13]$_DFF_P_/QN to scan_out[1]; 1 of 308 endpoints miss, by 0.000846 ns in all

The failing paths run from a lane's ready flop through ten start gates of the pairing stage, which carry the new
loads of the copied logic, and then through the copy of the pop term into the window, pointer and counter
flops. The start gates were held during repair, so their slews grew with the new loads (217 ps at the ready flop's
output at placement). In release 1.1 these paths were near-critical already. The one output miss is a
start path whose wire the detailed router moved.

Trials and other findings
-------------------------

- A first attempt reused a start net from an event counter's carry chain in the read multiplexer's new logic, and
  a second fed start nets of the read multiplexer and of the lanes from deeper new logic; after repair at
  placement they left -609 ps and -182 ps. The generator now reuses a start net only if it is at most two levels deeper than the synthesis
  net it stands in for, and the new-driver search stays off. Setup repair there also strung 17 single-fanout
  buffers on one net; setup repair now sizes only.
- Trial t16b put every reused start net's new loads behind a buffer of their own: -127.8 ps at placement, but
  -116.9 ps routed against r16's -90.4 ps, so r16's form was kept.
- The reset simulation's bench read 0x010 as an unmapped address and failed on the ECO (``runs/r16_signoff.txt``
  lists it with the own checks as they ran). It now reads 0x01C through ``eco/xprop_tb.patch``; rerun on r16's
  databases it passed on the patched RTL and the ECO synthesis, and its failing cases, run on release 1.1's
  sources, failed as intended.
- The release run (``signoff run --release``) was not run on r16, since r16 is not signed off.

Next
----

The pop terms must change at their source rather than be copied: a new driver for each lane's discard term of
no greater depth (the disabled search, once its fault is found), or an RTL patch that keeps the discard
decision's depth, such as a threshold held as a registered decode.
