# nith-mcl: message completion latency engine

`mcl_engine` is the message completion latency engine of a passive RDMA monitor. It takes the packet descriptors
of one 400G RoCEv2 link from a parser chiplet on four source-synchronous DDR lanes, follows the messages of up to
96 watched reliable-connection flows, and writes a 64-bit latency record for every message that an
acknowledgement completes. The block is implemented flat in ASAP7 at 1.0625 GHz with 24 SRAM macros, in two
modes (`func` and `shift`). The specification is in [doc/](doc/spec.rst).

![final layout](runs/layout.png)

The picture is the final database of run r15 without fill, drawn by `make picture-final`: each cell takes the
colour of its unit (lanes, classifiers, assembler, queue, retirement, record FIFO, registers), macros are outlined
in their unit's colour, clock buffers are black, and the keep-out for the chip's process monitor is hatched.
Wires and supply straps are not drawn.

**SIGNOFF PASS; release 1.1.** Run r15, `make signoff RECORD=1 THREADS=8` in a clean clone of commit c87e0a4 with
r14's build folder copied in, gave SIGNOFF PASS for `mcl_engine` in both modes: 28 checks passed, the locked
limits compared beside the clone, `signoff/pending` empty, and all ten of the project's own checks and selftests
passed (`runs/r15_signoff.txt`, record `runs/r15_clock_pin.rst`). Make ran the stages from the new buffer at the
core_clk pin on (81 minutes); the earlier stages kept r14's databases, which r14c had rebuilt equal from a clean
checkout of 0d79651 with an empty build folder. `make views` read back all eight hand-off views
(`runs/r15_views.txt`). `signoff run --release` on r15's build gave SIGNOFF PASS, 29 passed, its record check
finding all 17 recorded figures equal (`runs/r15_release.txt`).

Run r15c rebuilt release 1.1 from a clean checkout of bd7e7ba with an empty build folder: SIGNOFF PASS, 28
passed, 10 of 10 own checks, and every figure equal to r15's (`runs/r15c_clean_rebuild.rst`).

**SIGNOFF PASS; release 1.2 (ECO), commit 25cec9c.** Release 1.2 makes the overload threshold a register per direction and adds
the lanes' high-water marks, as an ECO on release 1.1's final database (see its section below). Run r21 rebuilt
release 1.1 from an empty build folder (SIGNOFF PASS, every recorded figure equal to r15's), then ran the ECO on
it: SIGNOFF PASS for `mcl_engine_eco` in both modes, 29 checks passed with the locked limits compared beside the
clone and `signoff/pending` empty, the frozen table and the ECO's own targets met, the abstract equal to release
1.1's, and all ten of the project's own checks passed (`runs/r21_eco.rst`, `runs/r21_signoff.txt`). Setup at SS
is +5.1 ps and hold at FF +2.0 ps, against release 1.1's +0.6 and +1.5 ps. `signoff run --release` on r21's
build gave SIGNOFF PASS, 30 passed, its record check finding all 17 recorded figures equal
(`runs/r21_release.txt`).

Release 1.1 (see its section below) is this design with r15's figures, and meets every target and every one of
the project's own bars. Release 1.0 (run r14) had the same RTL, outline and pins, and missed one bar: its Liberty
models were 2.6 and 3.5 ps optimistic on the `rec_ready` setup arc at TT and FF. The buffer at the core_clk pin,
put in on the routed database, closed that (`runs/t15_clock_pin_buffer.rst`), at the cost of setup and hold
margin (+0.6 and +1.5 ps against +3.0 and +2.9 ps).

RTL freeze: the RTL of commit 9d64e56 is frozen. The die is 213.03 x 142.02 um (30,255 um2, within the
specification's 29,800 to 30,710 um2).
A later RTL change needs a reason from a report, a review or a failing test, named in its commit. Release 1.2
changes it only through `eco/rtl.patch`, applied to a copy.

Since r10 the flow changed in six ways (commit f278cf4 unless named). The clock tree's root and level-1
buffers sit between two M6 supply strap pairs, so the root's route to the west half runs straight; in r10 and
r11 it detoured over the die's north edge and left the west half of the tree 37 to 56 ps late. Global-route
timing uses the upper layers' wire capacitance as fitted on r11's extraction, 13 to 25% above the platform's.
Slew repair at global route and in the ECO buffers its violators on wires scaled to their routed length, and the
ECO upsizes clock buffers over the clock-pin slew limit. A Vt-swap round at the end of the ECO stages (40b4d60)
closes the last few ps without touching a wire. The timing models are written at the port drivers' slews
(4a1c135). The final stage puts the supply pins on M7 (0d79651): pairs of straps about 16 um apart, added to
the routed database and cut around the block's few M7 signal wires, so that the chip's grid on M8 can reach
them. After the second ECO round a BUFx12 goes in beside the core_clk pin on the routed database (c87e0a4), so
that the pin carries one cell input and the timing models time the 69 um wire to the tree's root; only its two
nets lose their wires, though the detailed router moves some others, and the Vt-swap round follows.

## Targets and results

Figures are from run r15 unless another run is named; "signoff" marks a figure that the `signoff` command
measured, "own" one from the project's scripts on the final database and its extracted parasitics.

| target | specification | measured | source |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, extracted | 0 or more | +0.6 ps; r14: +3.0 ps; r10: -79.1 ps on 69 endpoints | signoff |
| hold, every mode and corner | 0 or more | +1.5 ps at FF; r14: +2.9 ps; r10: -11.6 ps | signoff |
| setup in `shift`, every corner | 0 or more | +156.7 ps (SS) | signoff |
| slew | Liberty's 320 ps | met, worst 299.5 ps at SS; r10: 50 pins over, worst 700.1 ps | signoff |
| buffer at each switching port | every port | met | signoff |
| port registers within 5% of the period of their clock's mean arrival | 62.5 ps (lanes), 47.05 ps (core_clk) | met for every clock at every corner, core_clk 15.8 ps at SS | signoff |
| clock-pin slew at TT | 60 ps | 43.2 ps; r10: 65.7 ps | signoff |
| core clock skew, insertion | 80 ps, 350 ps | 57.1 ps, 305.8 ps at SS; 49.0 ps, 208.6 ps at FF; r10: 90.3 ps, 358.5 ps at SS | own |
| lane capture-flop clock spread | 25 ps | 5.0 to 6.8 ps at SS | own |
| lane pin-to-capture spread | 40 ps | 3.7 to 6.2 ps at SS, 0.8 to 2.1 ps at FF | own |
| lane forwarded-clock insertion | 150 ps | 112.3 to 121.6 ps at SS | own |
| lane setup and hold slack | 60 ps | setup 283.9 ps, hold 145.8 ps or more at SS | own |
| SLVT share | 25% or less | 2.5% of 73,429 cells | own |
| utilization (cells and macros over core less keep-out) | 53% | 53.12% (floorplan check and cell mix) | own |
| die area | 29,800 to 30,710 um2 | 30,255 um2 | signoff, own |
| throughput | one request and one response descriptor per core cycle | bench_rate_pct 100 | signoff |
| ACK to first record | 9 core cycles or less | met in test=latency | signoff |
| standard cells | about 47,000 (estimate) | 66,710 synthesized at FLOWS = 96; 73,429 in the final layout, fill and taps apart | signoff, own |
| testbench | self-checking, all runs pass | 19 of 19 bench items, 22 of 22 gate-level items | signoff |
| line and branch coverage | 90% | 100% of 692 lines, 100% of 300 branches | signoff |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff |
| scan shift through all 13 chains | pattern out as shifted in | 0 mismatches, 11,034 flops | own |
| no control output unknown after reset | Icarus, four-state | passed on RTL and synthesized netlist | own |
| equivalence, crossings, LVS, DRC, routing, IR drop (3%), power | clean | passed; static drop 1.85% (VDD), 1.85% (VSS), fed over the M7 pins; power 218.3 mW (TT, workload) | signoff |

The lock check compared the locked limits, which lay beside the clone (PASS, 2 of 2). The figures written by
`signoff run --record` are in `runs/signoff.csv`. r15's core clock and lane capture reports are in
`runs/r15_*.txt`, and the read-backs of its hand-off views in `runs/r15_views.txt`. Earlier verdicts: r14 in
`runs/r14_signoff.txt` (SIGNOFF PASS, release 1.0), r13 in
`runs/r13_signoff.txt` (SIGNOFF PASS, supply pins on M6), r10 in `runs/r10_signoff.txt` (SIGNOFF FAIL, setup
-79.1 ps among others) and r07 in `runs/r07_signoff.txt`.

## Running it

Tools needed: the `signoff` command (the project's sign-off, installed on this machine), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and its Python module, and rumur for the protocol models. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make ci

It runs the `signoff` checks that need only the sources (lock, design, bench, coverage, mutants) for release 1.1
and, on the patched copies, for release 1.2; the flow through placement and the floorplan check; the four-state
reset simulation on the RTL and its failing cases; `signoff run --early` on the placed database; the floorplan
check's own failing cases; and the ECO patch generator on the two syntheses with its failing cases. It ends with a
line `ci: N passed, N failed`.

The whole `make signoff` is not part of CI. Run r15c rebuilt release 1.1 from a clean checkout of bd7e7ba with an
empty build folder in 210 minutes on 8 threads of a 15-core AMD EPYC machine with 47 GB, beside other runs: 16
minutes to placement, 5 for the clock tree, 15 for global and 28 for detailed routing, 36 and 37 for the two ECO
rounds, 35 for the buffer at the core_clk pin, 6 for the Vt-swap round and the final stage, 6 for the views and 28
for `signoff` and the own checks (`runs/r15c_clean_rebuild.rst`). The three stages that run the detailed router
over the whole die again take 108 of those minutes, so a shorter rebuild would start there. Run r21, on the same
kind of machine with nothing else running for most of it, took 173 minutes from an empty build folder to release
1.1's views, 24 for its `signoff` and own checks, 30 for `make eco-final` (beside that sign-off) and 25 for `make
eco-signoff`, about 4 hours in all (`runs/r21_eco.rst`); other runs beside it make it longer.

| command | does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `global_route`, `route`, `eco` (two ECO rounds, the buffer at the core_clk pin and the Vt-swap round), `final` | one flow stage each, saving a database under `build/mcl_engine/`; a stage reruns when the content of its inputs changes |
| `make eco-final` | release 1.2: the patched RTL and bench copied to `build/mcl_engine_eco/src/` (`eco-src`), their synthesis (`eco-synth`), the patch against release 1.1's final netlist (`eco-patch`), and the layout stage on release 1.1's final database, each rerun when its inputs' content changes |
| `make eco-signoff` | `signoff` on `signoff/mcl_engine_eco.toml` beside the own checks on the ECO's final database, then the abstract comparison with release 1.1 and its failing cases |
| `make eco-targets` | rewrites the ECO's frozen table and own targets (`signoff/mcl_engine_eco.frozen.toml`) from the patch |
| `make eco-bench`, `eco-patch-check`, `eco-patch-selftest` | the release 1.2 bench through `signoff`; the patch generator on the two syntheses, and its failing cases |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the two Murphi protocol models (outside CI, about 8 minutes) |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | everything to GDS, then the whole `signoff` run beside the project's own checks (`scripts/signoff.sh`) for release 1.1, then `make eco-signoff`; `RECORD=1` records the figures |
| `make lane-capture`, `core-clock`, `cell-mix`, `scan-shift`, `reset-xprop` | one of the project's own checks; each has a selftest target (`reports-selftest`, `scan-shift-selftest`, `reset-xprop-selftest`) that runs its failing cases |
| `make picture`, `picture-final`, `picture-eco` | the layout pictures in `runs/` (placed, release 1.1 final, release 1.2 final) |
| `make views`, `views-selftest` | the hand-off views of the final database in `build/mcl_engine/views/`, each read back, and their failing cases |

`build/` is a link made by hand to a folder under /var/cache and is not committed.

## Layout of the repository

| folder | holds |
|---|---|
| `rtl/` | the Verilog, one module per file; SRAMs, clock gates and synchronizers behind `mcl_sram_*`, `mcl_icg`, `mcl_sync2` and `mcl_reset_sync` |
| `macros/` | simulation models of the three macro types |
| `tb/` | the testbench and its reference model |
| `model/` | Murphi models of the message protocol and the response pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `scripts/` | the project's own checks and CI |
| `doc/` | specification, interface, microarchitecture, constraints, models, verification, design review, integration notes |
| `runs/` | the runs table and a record of each run that decided something |

## Release 1.2 (ECO)

Release 1.2 adds `RQ_THRESHOLD` (0x010) and `RS_THRESHOLD` (0x014), reset to 10, and `HIGH_WATER` (0x018) to the
register map (`doc/interface.rst`, "Overload"). Release 1.1's RTL, bench and flow scripts stay as they are, and
`make signoff` still builds release 1.1 exactly. The change is a set of patches and a scripted stage in `eco/`:
`rtl.patch` and `tb.patch` (with `xprop_tb.patch` for the reset simulation), which `make eco-src` applies to copies
in `build/mcl_engine_eco/src/`; `eco_patch.py`, which compares release 1.1's final netlist with the synthesis of
the patched RTL register by register and writes the cells and connections to add and remove; and
`eco_function.tcl`, which applies them to release 1.1's final database with every start cell locked, routes the
touched nets, repairs only the new logic and writes the final database, GDS and views. `make eco-signoff` runs
`signoff` on `signoff/mcl_engine_eco.toml`, which includes the locked limits, with its frozen table and own
targets written from the patch before the layout stage (`signoff/mcl_engine_eco.frozen.toml`), beside the own
checks on the ECO's database and the comparison of its abstract with release 1.1's. `make signoff` runs both.

Its design review is in `doc/design_review.rst` (rows E-1 to E-5), and its bench run `test=thresholds` in
`doc/verification.rst`.

Release 1.2 is commit 25cec9c, the one that adds the release run's output (`runs/r21_release.txt`); its flow and scripts are
those of c0f5427, and the commits after it change records, documents, `signoff/pending` and the `picture-eco`
target only. Its database and figures are those of run r21 (`runs/r21_eco.rst`), which rebuilt release 1.1 from an empty build folder with
`make final THREADS=8` (SIGNOFF PASS, 28 passed, every recorded figure equal to r15's:
`runs/r21_rebuild_signoff.txt`) and then ran `make eco-final THREADS=8` and `make eco-signoff RECORD=1
THREADS=8` on it: SIGNOFF PASS for `mcl_engine_eco`, 29 passed, with `signoff/pending` empty, and 10 of 10 own
checks (`runs/r21_signoff.txt`). `signoff run signoff/mcl_engine_eco.toml --release` on r21's build: SIGNOFF PASS, 30
passed, the record check among them (17 of 17 figures equal to `runs/signoff.csv`; `runs/r21_release.txt`).

| ECO target or check | bar | r21 |
|---|---|---|
| cells added, from the patch's 407 | 610 or fewer | 525 (118 of them isolation and repair buffers) |
| cells removed | 12 or fewer | 12 |
| start cells resized | 105 or fewer | 38 (Vt swaps in place) |
| start cells moved | 0 | 0 |
| nets rerouted | 1,894 or fewer | 1,067 |
| frozen pins, pin order, outline, clock tree, placement | unchanged, 50 new clock sinks and 12 removed cells listed | passed, 6 of 6 |
| abstract against release 1.1's | equal | equal: 511 signal pins, 2 supply pins of 30 shapes, 115 obstructions (`runs/r21_abstract.txt`) |
| setup, func, SS | 0 or more (release 1.1: +0.6 ps) | +5.1 ps (`tbl_addr[5]` to `ack_rdata[16]`); outputs +7.9 ps (1.1: +3.5 ps) |
| setup, func, TT and FF; shift, SS | 0 or more (1.1: +138.6, +198.8; +156.7 ps) | +138.0, +197.9; +151.2 ps |
| hold, every mode and corner | 0 or more (release 1.1: +1.5 ps at FF) | +2.0 ps at FF, +19.6 at SS, +9.1 at TT |
| slew and capacitance, every corner | within the limits | 0 pins over; worst slew 299.1 ps of 320 at SS |
| equivalence with the patched synthesis, RTL, LVS, DRC, routing | clean | passed |
| static drop; power | 3% or less (1.1: 1.85%); measured (1.1: 218.3 mW) | 1.85%; 218.4 mW |
| bench, coverage, mutants on the patched design | all pass, 90%, 85% and 70% | 20 of 20, 100% lines and branches, 29 of 30 and 19 of 20 |
| scan shift, 13 chains | no mismatch | 11,084 flops, passed |
| lane capture, core clock, cell mix (own) | as release 1.1 | passed; lane figures equal to 1.1's; core skew 59.6 ps, insertion 309.9 ps at SS |

`make eco-final` took 30 minutes, against 173 for release 1.1 from an empty build folder to its views (r21).
`make picture-eco` drew r21's final database as `runs/layout_eco.png`, in the colours of the picture at the top;
the 525 new cells take their unit's colour and lie among release 1.1's.

To build each release: `make signoff THREADS=8` builds release 1.1 from an empty build folder, signs it off, and
then runs `make eco-signoff`, which builds release 1.2 on it; `make final` and `make eco-final` stop at each
release's final database and views.

Before r21, run r16 (plain copies of the changed cones) missed setup by 83.4 ps and run r19 missed an output path
by 2.1 ps and the slew limit on 6 pins (`runs/r16_eco.rst`, `runs/r19_eco.rst`); the runs between them and what
each change answered are in `runs/r21_eco.rst`.

## Release 1.1

Release 1.1 is commit bd7e7ba, the one that adds the release run's output (`runs/r15_release.txt`). Its RTL is
that of 9d64e56 and
its flow and scripts those of c87e0a4; the commits after c87e0a4 change records, documents and one selftest case of
the views (a936763) only. Its database
and figures are those of run r15 (`runs/r15_clock_pin.rst`).

- `signoff run signoff/mcl_engine.toml --release` on r15's build: SIGNOFF PASS, 29 passed, the record check
  among them (17 of 17 figures equal to `runs/signoff.csv`); whole output in `runs/r15_release.txt`.
- `make views`: GDS, LEF abstract with the M7 supply pins, Liberty at SS, TT and FF, scan netlist with its
  chain description, SDC of both modes, SPEF and the per-lane capture reports, each read back; all 8 read-backs
  pass (`runs/r15_views.txt`) and `make views-selftest` fails all 15 of its cases as intended
  (`runs/r15_clock_pin.rst`).
- The Liberty models against flat timing: every judged arc equal or pessimistic, by 8.2 ps at most; the
  `rec_ready` setup arc 3.3, 2.1 and 1.2 ps pessimistic at SS, TT and FF.
- The integration notes for the chip team are `doc/integration.rst`.
- Run r15c rebuilt it from a clean checkout of bd7e7ba with an empty build folder: SIGNOFF PASS, 28 passed, 10 of
  10 own checks, and every recorded figure equal to r15's (`runs/r15c_clean_rebuild.rst`). `make signoff` still
  builds release 1.1 this way; the ECO of release 1.2 leaves its RTL, scripts and stages as they are.

## Release 1.0

Release 1.0 is commit f0e8004, with the flow of 0d79651 and the figures of run r14
(`runs/r14_supply_pins.rst`, `runs/r14_release.txt`: SIGNOFF PASS, 29 passed). It missed one of the project's
own bars: the Liberty read-back, whose `rec_ready` setup arc was 2.6 and 3.5 ps optimistic at TT and FF
(`runs/r14_views.txt`). Release 1.1 replaces it.

## Open items

- Release 1.2's margins are thin too: setup +5.1 ps at SS and hold +2.0 ps at FF (r21). Its worst setup path is a
  read-data bit with its correction (`tbl_addr[5]` to `ack_rdata[16]`), and the layout stage's Vt round stops at
  its 5 ps margin as the flow's extraction reads it.
- The layout stage's summary line `start nets with their new loads behind a buffer` counts only the buffers that
  the repair adds for a start net it may not size (0 in r21); the 112 isolation buffers of r21 are counted in the
  earlier `start nets isolated` line. The wording was left as it is so that r21's stage script is the release's.
- The patch generator's new drivers (the seven overload nets of the four lanes) and the read-data corrections
  are chosen on one set of random words and checked on a second; a choice that a second set refutes is dropped.
  Only `signoff`'s equivalence check proves them for every input, and it passed in r19 and r21.
- The Vt round of the ECO swaps start cells in place (38 in r21, of 105 that the targets allow), one of them the
  launch flop of release 1.1's own worst path: release 1.2 changes the Vt of cells that release 1.1 placed, though
  no start cell moves and no start wire changes.
- The release 1.2 bench does not separate threshold 2 from 3 in simulation (review row E-1), and no drawn mutant
  fell in the new register logic, apart from the compare, which a bench run caught.
- The runs of record (r13 to r21) used 8 threads; other thread counts were not tried and need not repeat the
  databases.
- Release 1.1's sign-off margins are thin: setup +0.6 ps at SS and hold +1.5 ps at FF (r14: +3.0 and +2.9 ps). The buffer's
  detailed route moved wires elsewhere, and the worst setup path (`u_retire.w_stale` to an event counter) has no
  stage left that the Vt-swap round could make faster. A sizing round after the buffer was not tried. The worst
  hold path at sign-off runs from `scan_in[5]` to the first flop of chain 5, `u_retire.w_candidate[14][27]`, the
  core_clk port register clocked latest (10.9 ps after the port registers' mean at FF); the flow's own extraction
  read +9.3 ps of hold where `signoff` read +1.5 ps.
- The static drop is 1.85% on both nets, 62% of the 3% budget (r14: 1.59% and 1.72%; 0.83% and 0.98% with every
  M6 strap held at the supply, before the pins moved to M7). Pairs closer together over the queue columns, where
  the worst points lie, were not tried; straps built before routing cost 44 ps or more at global route
  (`runs/t14_supply_pins.rst`).
- The timing models hold one delay for each output arc, its longest, so the record outputs' shortest delay is
  up to 17.7 ps (SS) below the model's. The read-back shows it but does not judge it, and the integration notes
  tell the chip to allow for it in hold. The APB and scan arcs are checked for presence, not against flat timing.
- The LEF abstract obstructs M1 to M7 over the whole outline, the M7 supply pins apart, but leaves M1 to M4 open
  over the keep-out, where the block's M5 to M7 straps keep V4 and above obstructed. With no OVERLAP layer in
  the kit the abstract stays a rectangle, so the monitor is placed by hand inside it (`doc/integration.rst`).
- The own utilization figures (53.12% in r07) take the free core from the extent of the rows (210.87 x 139.86 um),
  not the core area.
- The Vt counts in the flow's stage timing reports count fillers and taps after routing; the cell mix script
  leaves them out.
- The lane budgets in the `shift` mode are counted from the mean clock arrival, because the limits allow
  pin timing in `func` only.
- Two mutants survive (the bars are met). `doc/verification.rst` shows each to be equivalent, by an sby proof of
  part of the logic (`tests/cases/mutants/prove.sh`, run outside CI) and a written argument for the rest.
- A message queued from a resend after the acknowledgement that covers it is measured by a later
  acknowledgement, as `doc/interface.rst` states; the engine has no rule that drops such a record.
- The index-table hash cannot place every set of QPs: a set with many QPs in a few buckets may have no seeds.
