# nith-mcl: message completion latency engine

`mcl_engine` is the message completion latency engine of a passive RDMA monitor. It takes the packet descriptors
of one 400G RoCEv2 link from a parser chiplet on four source-synchronous DDR lanes, follows the messages of up to
96 watched reliable-connection flows, and writes a 64-bit latency record for every message that an
acknowledgement completes. The block is implemented flat in ASAP7 at 1.0625 GHz with 24 SRAM macros, in two
modes (`func` and `shift`). The specification is in [doc/](doc/spec.rst).

![final layout](runs/layout.png)

The picture is the final database of run r13 (the same database as r12b's) without fill, drawn by
`make picture-final`: each cell takes the colour of its unit (lanes, classifiers, assembler, queue, retirement,
record FIFO, registers), macros are outlined in their unit's colour, clock buffers are black, and the keep-out for
the chip's process monitor is hatched.

**SIGNOFF PASS, release 1.0 not made.** Run r13, `make signoff RECORD=1 THREADS=8` from a clean checkout of
commit bcbed70 (RTL 9d64e56) with an empty build folder, gave SIGNOFF PASS for `mcl_engine` in both modes: 28
checks passed, the locked limits compared beside the clone, `signoff/pending` empty, and all ten of the project's
own checks and selftests passed (`runs/r13_signoff.txt`, record `runs/r13_clean_checkout.rst`). It took 170
minutes. Each of its databases equals that of the earlier runs r12 and r12b byte for byte, so r13 repeats r12b's
figures. Since bcbed70 only records and documents changed; no file that the flow reads did.

The design is not released: the Liberty models are 2.6 and 3.5 ps optimistic on one arc at TT and FF, and the
chip's access to the block's supply pins is not settled (see Open items). `signoff run --release` on r13's
build gave SIGNOFF PASS (`runs/r13_release.txt`); those two items are the project's own bars, outside `signoff`.

RTL freeze: the RTL of commit 9d64e56 is frozen. The die is 213.03 x 142.02 um (30,255 um2, within the
specification's 29,800 to 30,710 um2).
A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

Since r10 the flow changed in four ways (commit f278cf4 unless named). The clock tree's root and level-1
buffers sit between two M6 supply strap pairs, so the root's route to the west half runs straight; in r10 and
r11 it detoured over the die's north edge and left the west half of the tree 37 to 56 ps late. Global-route
timing uses the upper layers' wire capacitance as fitted on r11's extraction, 13 to 25% above the platform's.
Slew repair at global route and in the ECO buffers its violators on wires scaled to their routed length, and the
ECO upsizes clock buffers over the clock-pin slew limit. A Vt-swap round after the second ECO round (40b4d60)
closes the last few ps without touching a wire. The timing models are written at the port drivers' slews
(4a1c135).

## Targets and results

Figures are from run r13 (equal to r12b's) unless another run is named; "signoff" marks a figure that the `signoff` command
measured, "own" one from the project's scripts on the final database and its extracted parasitics.

| target | specification | measured | source |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, extracted | 0 or more | +3.1 ps (internal and at `scan_out[1]`); r10: -79.1 ps on 69 endpoints | signoff |
| hold, every mode and corner | 0 or more | +2.8 ps at FF, `scan_in[5]` to a retirement scan input; r10: -11.6 ps | signoff |
| setup in `shift`, every corner | 0 or more | +165.9 ps (SS) | signoff |
| slew | Liberty's 320 ps | met, worst 297 ps at SS; r10: 50 pins over, worst 700.1 ps | signoff |
| buffer at each switching port | every port | met | signoff |
| port registers within 5% of the period of their clock's mean arrival | 62.5 ps (lanes), 47.05 ps (core_clk) | met for every clock at every corner, core_clk 16.5 ps at SS | signoff |
| clock-pin slew at TT | 60 ps | 42.4 ps; r10: 65.7 ps | signoff |
| core clock skew, insertion | 80 ps, 350 ps | 58.3 ps, 315.1 ps at SS; 50.1 ps, 204.1 ps at FF; r10: 90.3 ps, 358.5 ps at SS | own |
| lane capture-flop clock spread | 25 ps | 5.1 to 6.8 ps at SS | own |
| lane pin-to-capture spread | 40 ps | 3.8 to 6.2 ps at SS, 0.9 to 2.1 ps at FF | own |
| lane forwarded-clock insertion | 150 ps | 111.9 to 121.6 ps at SS | own |
| lane setup and hold slack | 60 ps | setup 283.5 ps, hold 145.5 ps or more at SS | own |
| SLVT share | 25% or less | 2.5% of 73,428 cells | own |
| utilization (cells and macros over core less keep-out) | 53% | 53.12% (floorplan check and cell mix) | own |
| die area | 29,800 to 30,710 um2 | 30,255 um2 | signoff, own |
| throughput | one request and one response descriptor per core cycle | bench_rate_pct 100 | signoff |
| ACK to first record | 9 core cycles or less | met in test=latency | signoff |
| standard cells | about 47,000 (estimate) | 66,710 synthesized at FLOWS = 96; 73,428 in the final layout, fill and taps apart | signoff, own |
| testbench | self-checking, all runs pass | 19 of 19 bench items, 22 of 22 gate-level items | signoff |
| line and branch coverage | 90% | 100% of 692 lines, 100% of 300 branches | signoff |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff |
| scan shift through all 13 chains | pattern out as shifted in | 0 mismatches, 11,034 flops | own |
| no control output unknown after reset | Icarus, four-state | passed on RTL and synthesized netlist | own |
| equivalence, crossings, LVS, DRC, routing, IR drop (3%), power | clean | passed; static drop 0.83% (VDD), 0.98% (VSS); power 218.3 mW (TT, workload) | signoff |

The lock check compared the locked limits, which lay beside the clone (PASS, 2 of 2). The figures written by
`signoff run --record` are in `runs/signoff.csv`. r13's core clock and lane capture reports and the read-backs of
its hand-off views are the same as r12b's (`runs/r12b_*.txt`, `runs/r12b_views.txt`; equal by `diff` apart from
run times in the views). Earlier verdicts: r10 in
`runs/r10_signoff.txt` (SIGNOFF FAIL, setup -79.1 ps among others) and r07 in `runs/r07_signoff.txt`.

## Running it

Tools needed: the `signoff` command (the project's sign-off, installed on this machine), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and its Python module, and rumur for the protocol models. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make ci

It runs the `signoff` checks that need only the sources (lock, design, bench, coverage, mutants), the flow
through placement and the floorplan check, the four-state reset simulation on the RTL and its failing cases,
`signoff run --early` on the placed database, and the floorplan check's own failing cases, and ends with a
line `ci: N passed, N failed`. The whole `make signoff` is not part of CI: from a clean checkout on 8 threads, r13 took
71 minutes to the end of detailed routing, 66 minutes for the two ECO rounds, 3 for the Vt-swap round, 7 for the
final stage and 44 for `signoff` and the own checks, 170 minutes in all.

| command | does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `global_route`, `route`, `eco` (two ECO rounds and the Vt-swap round), `final` | one flow stage each, saving a database under `build/mcl_engine/`; a stage reruns when the content of its inputs changes |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the two Murphi protocol models (outside CI, about 8 minutes) |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | everything to GDS, then the whole `signoff` run beside the project's own checks (`scripts/signoff.sh`); `RECORD=1` records the figures |
| `make lane-capture`, `core-clock`, `cell-mix`, `scan-shift`, `reset-xprop` | one of the project's own checks; each has a selftest target (`reports-selftest`, `scan-shift-selftest`, `reset-xprop-selftest`) that runs its failing cases |
| `make picture`, `picture-final` | the layout pictures in `runs/` |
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

## Open items

- Release 1.0 is not made. `signoff run --release` on r13's build gave SIGNOFF PASS, 29 passed, with the
  recorded figures compared (`runs/r13_release.txt`). The project holds the release until the views' Liberty
  read-back passes and the chip can reach the supply pins (both below).
- r13 ran at 8 threads only; other thread counts were not tried and need not repeat its databases.
- Sign-off margins are thin: setup +3.1 ps at SS and hold +2.8 ps at FF. The Vt-swap round works to 5 ps of
  setup slack and stopped at +3.1 ps, since the remaining paths had no stage left to swap.
- The Liberty models of r13 (as of r12b) fail their read-back (`runs/r12b_views.txt`): the `rec_ready` setup arc
  is 2.6 ps optimistic at TT and 3.5 ps at FF against flat timing. Every other judged arc, and every arc at SS, is
  pessimistic, by up to 11.3 ps. The other seven read-backs passed. Cause, traced on r12b's views
  (`runs/t13_clock_pin.rst`): the core_clk pin's only load is the tree's root 69 um away, so the model gives the
  pin that wire's capacitance as one lump and counts the wire's delay in its clock latency too; its clock comes
  2.7 ps late at TT. A buffer at the pin, and the root moved to the pin, were tried on r12's placement: both cost
  the root's net its one M6 track along the middle band, and global route ended at -35.2 and -14.5 ps against
  -8.3 ps, so neither went further. The fix needs that track kept for the root's net; not tried.
- The supply pins are stripes on M6, and the abstract obstructs V6 and M7 over the whole outline, since the block
  routes signals on M7. The chip cannot drop vias onto the pins from above, and a connection at the stripes'
  west and east ends was not worked out. The block's IR figure assumes supplies along the whole of each stripe.
  M7 supply straps with the pins on M7 were tried as far as the power grid. In an own estimate with uniform
  activity and ideal supplies on the pins, the drop was about 5% at a 43.2 um pitch, 1.4 to 1.5% at 16 um, and
  1.1 to 1.2% with the M6 pins of r12. A run of the 43.2 um grid to global route ended at -95.9 ps, not traced.
  None of it is in the flow.
- The LEF abstract obstructs M1 to M7 over the whole outline but leaves M1 to M4 open over the keep-out, where
  the block's M5 and M6 straps keep V4 and above obstructed. With no OVERLAP layer in the kit the abstract
  stays a rectangle, so the monitor is placed by hand inside it (`doc/integration.rst`).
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
