# nith-mcl: message completion latency engine

`mcl_engine` is the message completion latency engine of a passive RDMA monitor. It takes the packet descriptors
of one 400G RoCEv2 link from a parser chiplet on four source-synchronous DDR lanes, follows the messages of up to
96 watched reliable-connection flows, and writes a 64-bit latency record for every message that an
acknowledgement completes. The block is implemented flat in ASAP7 at 1.0625 GHz with 24 SRAM macros, in two
modes (`func` and `shift`). The specification is in [doc/](doc/spec.rst).

![final layout](runs/layout.png)

The picture is the final database of run r07 without fill (grey: macros and unnamed logic; blue: lane logic;
red cross-hatch: the keep-out for the chip's process monitor). It is drawn by `make picture-final`.

**Not signed off.** Run r07 (flow of commit 9ecd73e, RTL of commit 9d64e56) went from a clean checkout through
RTL to GDS and the whole `signoff` run in both modes with one `make signoff`. The verdict and every miss are
listed below and in `signoff/pending`.

RTL freeze: the RTL of commit 9d64e56 is frozen, with a die of 213.84 x 142.56 um (core 211.68 x 140.40 um).
A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are from run r07 unless another run is named; "signoff" marks a figure that the `signoff` command
measured, "own" one from the project's scripts on the final database and its extracted parasitics.

| target | specification | measured | source |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, extracted | 0 or more | -31.8 ps, 13 endpoints, -86.2 ps in all (r06: -55.7 ps) | signoff |
| hold, every mode and corner | 0 or more | met, worst +7.2 ps (FF) | signoff |
| setup in `shift`, every corner | 0 or more | met, worst +36.8 ps (SS) | signoff |
| slew | Liberty's 320 ps | 31 pins over at SS, worst 394 ps (r06: 58, 558 ps) | signoff |
| buffer at each switching port | every port | met: 180 input and 308 output buffers | signoff |
| port registers within 5% of the period of their clock's mean arrival | 62.5 ps (lanes), 47.05 ps (core_clk) | lanes met, 23.5 to 39.9 ps at SS; core_clk: `u_regs.counts[406]` 61.8 ps late at SS, 63.4 ps at FF | signoff |
| clock-pin slew at TT | 60 ps | met, 44.6 ps | signoff |
| core clock skew, insertion | 80 ps, 350 ps | 113.3 ps, 374.6 ps at SS; 99.5 ps, 256.6 ps at FF (r06: 92.0 ps, 350.3 ps at SS) | own |
| lane capture-flop clock spread | 25 ps | 7.3 to 12.5 ps at SS | own |
| lane pin-to-capture spread | 40 ps | 33.6 to 41.5 ps at SS, fb0 over; 12.3 to 16.8 ps at FF (r06: 7.8 to 18.0 ps at SS) | own |
| lane forwarded-clock insertion | 150 ps | 116.8 to 124.6 ps at SS | own |
| lane setup and hold slack | 60 ps | setup 196.9 ps, hold 187.0 ps or more at SS | own |
| SLVT share | 25% or less | 2.4% of 71,223 cells | own |
| utilization (cells and macros over core less keep-out) | 53% | 53.12% (floorplan check and cell mix) | own |
| throughput | one request and one response descriptor per core cycle | bench_rate_pct 100 | signoff |
| ACK to first record | 9 core cycles or less | met in test=latency | signoff |
| standard cells | about 47,000 (estimate) | 66,710 synthesized at FLOWS = 96, 71,223 in the final layout | signoff, own |
| testbench | self-checking, all runs pass | 19 of 19 bench items, 22 of 22 gate-level items | signoff |
| line and branch coverage | 90% | 100% lines, 99.7% branches | signoff |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff |
| scan shift through all 13 chains | pattern out as shifted in | 0 mismatches, 11,034 flops | own |
| no control output unknown after reset | Icarus, four-state | passed on RTL and synthesized netlist | own |
| equivalence, crossings, LVS, DRC, routing, IR drop (3%), power | clean | passed; power 218.5 mW (TT, workload) | signoff |

The `signoff` verdict of run r07 was SIGNOFF FAIL: 24 checks passed, slack was open under its pending row, and
clocks and electrical failed. Part of those two failures were pending rows of r06 that nothing failed under any
more (port buffers, clock-pin slew at TT); they are removed, and the other misses (setup, slew, the core_clk port
register) are rows of `signoff/pending` with their r07 figures. With those rows, `signoff run --only
lock,clocks,electrical,slack` on the r07 database gave lock PASS and clocks, electrical and slack OPEN: every
miss that `signoff` finds stands under a pending row. Equivalence, crossings, LVS, DRC, routing, IR
drop, power, gate-level simulation, coverage and mutants passed. The lock check compared nothing in that run,
since the clone had no copy of the locked limits beside it; `signoff run --only lock` passed on the same sources.
The summary is in `runs/r07_signoff.txt`, the record in `runs/r07_clean_checkout.rst`, and the figures, written
by `signoff run --record`, in `runs/signoff.csv`.

## Running it

Tools needed: the `signoff` command (the project's sign-off, installed on this machine), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and its Python module, and rumur for the protocol models. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make ci

It runs the `signoff` checks that need only the sources (lock, design, bench, coverage, mutants), the flow
through placement and the floorplan check, the four-state reset simulation on the RTL and its failing cases,
`signoff run --early` on the placed database, and the floorplan check's own failing cases, and ends with a
line `ci: N passed, N failed`. The whole `make signoff` from a clean checkout took 5 hours 8 minutes on 10 threads (r07) and is not part of CI.

| command | does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `global_route`, `route`, `eco`, `final` | one flow stage each, saving a database under `build/mcl_engine/`; a stage reruns when the content of its inputs changes |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the two Murphi protocol models (outside CI, about 8 minutes) |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | everything to GDS, then the whole `signoff` run beside the project's own checks (`scripts/signoff.sh`); `RECORD=1` records the figures |
| `make lane-capture`, `core-clock`, `cell-mix`, `scan-shift`, `reset-xprop` | one of the project's own checks; each has a selftest target (`reports-selftest`, `scan-shift-selftest`, `reset-xprop-selftest`) that runs its failing cases |
| `make picture`, `picture-final` | the layout pictures in `runs/` |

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

- Setup at SS misses by 31.8 ps on 13 endpoints (r07). Both ECO rounds reported setup met on the extracted
  wires, and each swapped the inputs of the same OR3 (`_115359_`, at the end of a 107 um net from `place6064`);
  the extracted parasitics still name the old pin, so the repair most likely timed the new one without the
  net's wire (not traced further); the rerouted result missed by 35.1, then 31.8 ps. The
  next step is ECO repair without pin swaps on extracted nets, and a repeater on that wire or cells moved
  along it (runs/r07_clean_checkout.rst).
- 31 pins exceed the 320 ps slew limit at SS, worst 394 ps (r07).
- Core clock skew is 113.3 ps and insertion 374.6 ps at SS (limits 80 and 350 ps), set by the clock pins of the
  SRAMs of queue slots 1 and 2 and by the register bank; at FF skew is 99.5 ps. The same late register branch
  puts `u_regs.counts[406]` 61.8 ps after the mean of the core_clk port registers, limit 47.05 ps. r06 gave
  92.0 and 350.3 ps; the first ECO round of r07 grew twelve core tree buffers, and whether that moved the
  late branches was not traced.
- The pin-to-capture spread of lane fb0 is 41.5 ps at SS, limit 40 ps (r07; the other lanes 33.6 to 39.7 ps).
  The port buffers added in r07 put a buffer and its wire ahead of each capture flop; r06, without them,
  gave 7.8 to 18.0 ps. The lane port-register check of `signoff` now passes at every corner.
- The floorplan check lists one open fault (`tests/cases/floorplan.open`): the cells of queue slot 14 lie east
  of bank 2, whose pins face west.
- The own utilization figures (53.12% in r07) take the free core from the extent of the rows (210.87 x 139.86 um),
  not the core area stated above.
- The Vt counts in the flow's stage timing reports count fillers and taps after routing; the cell mix script
  leaves them out.
- The lane budgets in the `shift` mode are counted from the mean clock arrival, because the limits allow
  pin timing in `func` only.
- Three mutants survive (the bars are met); `doc/verification.rst` gives the reason for each.
- A message queued from a resend after the acknowledgement that covers it is measured by a later
  acknowledgement, as `doc/interface.rst` states; the engine has no rule that drops such a record.
- The index-table hash cannot place every set of QPs: a set with many QPs in a few buckets may have no seeds.
