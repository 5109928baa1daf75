# nith-mcl: message completion latency engine

`mcl_engine` is the message completion latency engine of a passive RDMA monitor. It takes the packet descriptors
of one 400G RoCEv2 link from a parser chiplet on four source-synchronous DDR lanes, follows the messages of up to
96 watched reliable-connection flows, and writes a 64-bit latency record for every message that an
acknowledgement completes. The block is implemented flat in ASAP7 at 1.0625 GHz with 24 SRAM macros, in two
modes (`func` and `shift`). The specification is in [doc/](doc/spec.rst).

![final layout](runs/layout.png)

The picture shows every cell and macro outline in the colour of its unit, clock buffers in black and the keep-out
for the chip's process monitor hatched, without wires, supply straps or fill. Until a new one is drawn it is the final database of release 1.1 (run r15), drawn by `make picture-final`.

## Status

**Release 2.0, not signed off yet: its flow run is in progress.** Release 2.0 is a new base. It carries release
1.2's overload thresholds and high-water marks in the RTL proper, spare cells for metal-only fixes
([doc/spec.rst](doc/spec.rst), "Spare cells"), and release 1.1's outline, pins and M7 supply pins exactly, so its
LEF abstract must equal release 1.1's. Releases 1.1 (bd7e7ba, run r15) and 1.2 (25cec9c, run r21, an ECO) are
signed off (see [doc/releases.rst](doc/releases.rst)).

| target | specification | measured |
|---|---|---|
| core_clk setup, SS, 5% OCV, extracted | 0 or more | pending (run in progress) |
| hold, every mode and corner | 0 or more | pending (run in progress) |
| setup in `shift`, every corner | 0 or more | pending (run in progress) |
| slew | Liberty's 320 ps | pending (run in progress) |
| buffer at each switching port | every port | pending (run in progress) |
| port registers within 5% of the period of their clock's mean arrival | 62.5 ps (lanes), 47.05 ps (core_clk) | pending (run in progress) |
| clock-pin slew at TT | 60 ps | pending (run in progress) |
| core clock skew, insertion | 80 ps, 350 ps | pending (run in progress) |
| lane capture-flop clock spread | 25 ps | pending (run in progress) |
| lane pin-to-capture spread | 40 ps | pending (run in progress) |
| lane forwarded-clock insertion | 150 ps | pending (run in progress) |
| lane setup and hold slack | 60 ps | pending (run in progress) |
| SLVT share | 25% or less | pending (run in progress) |
| utilization (cells and macros over core less keep-out) | 53% | pending (run in progress) |
| die area | 29,800 to 30,710 um2 | pending (run in progress) |
| throughput | one request and one response descriptor per core cycle | pending (run in progress) |
| ACK to first record | 9 core cycles or less | pending (run in progress) |
| standard cells | about 47,000 (estimate) | pending (run in progress) |
| testbench | self-checking, all runs pass | pending (run in progress) |
| line and branch coverage | 90% | pending (run in progress) |
| mutants | 26 of 30, 14 of 20 in control | pending (run in progress) |
| scan shift through all 13 chains | pattern out as shifted in | pending (run in progress) |
| no control output unknown after reset | Icarus, four-state | pending (run in progress) |
| equivalence, crossings, LVS, DRC, routing, IR drop (3%), power | clean | pending (run in progress) |

## Building each release

Release 2.0 is built from the head by `make signoff THREADS=8`: the flow to GDS, then `signoff` beside the
project's own checks, the views' read-back and the abstract comparison. `make final` stops at the views.

Release 1.1 is built from commit bd7e7ba, and release 1.2 from commit 25cec9c, each by `make signoff THREADS=8` in
a clean checkout of that commit, with the locked limits beside it unchanged. At 25cec9c this builds release 1.1
first and then runs the ECO on it.

## Running it

The test command, which CI runs, is

    make ci

It runs the `signoff` checks that need only the sources (lock, design, bench, coverage, mutants) on the RTL, the
flow through placement and the floorplan check, which now includes the spare cells, the four-state reset
simulation on the RTL and its failing cases, `signoff run --early` on the placed database, and the floorplan
check's own failing cases. It ends with a line `ci: N passed, N failed`. The whole `make signoff` is not part of CI.

Tools needed: the `signoff` command (the project's sign-off, installed on this machine), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and its Python module, and rumur for the protocol models. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| command | does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `global_route`, `route`, `eco` (two ECO rounds, the buffer at the core_clk pin and the Vt-swap round), `final` | one flow stage each, saving a database under `build/mcl_engine/`; a stage reruns when the content of its inputs changes |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the two Murphi protocol models (outside CI, about 8 minutes) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `check-floorplan-selftest` | the floorplan, scan and spare-cell rules on the placed database, and their failing cases |
| `make signoff` | everything to GDS, then the whole `signoff` run beside the project's own checks (`scripts/signoff.sh`); `RECORD=1` records the figures |
| `make lane-capture`, `core-clock`, `cell-mix`, `scan-shift`, `reset-xprop` | one of the project's own checks; each has a selftest target (`reports-selftest`, `scan-shift-selftest`, `reset-xprop-selftest`) that runs its failing cases |
| `make views`, `views-selftest` | the hand-off views of the final database in `build/mcl_engine/views/`, each read back, and their failing cases |
| `make abstract-check`, `abstract-selftest` | the LEF abstract against release 1.1's (`tests/cases/abstract/release_1_1.lef`), and its failing cases |
| `make eco-patch`, `eco-patch-selftest` | the patch generator kept for a later metal-only fix, on `ECO_START_NETLIST` (the routed netlist) and `ECO_SYNTH` (the changed RTL's synthesis), and its failing cases; not run by CI |
| `make picture`, `picture-final` | the layout pictures in `runs/` (placed, final) |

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
| `eco/` | the patch generator for a metal-only fix |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `scripts/` | the project's own checks and CI |
| `tests/cases/` | failing cases of the own checks, release 1.1's abstract |
| `doc/` | specification, interface, microarchitecture, constraints, models, verification, design review, integration notes, releases |
| `runs/` | the runs table and a record of each run that decided something |

## Open items

- The patch generator's choices of new drivers and corrections rest on random words, so only `signoff`'s
  equivalence check proves a patch for every input.
- The bench does not separate overload threshold 2 from 3 in simulation (review row E-1).
- The runs of record (r13 to r21) used 8 threads. Other thread counts were not tried and need not repeat the
  databases.
- The LEF abstract obstructs M1 to M7 over the outline, except the M7 supply pins and M1 to M4 over the keep-out.
  With no OVERLAP layer in the kit it stays a rectangle, so the monitor is placed by hand inside it (`doc/integration.rst`).
- The own utilization figures (53.12% in r07) take the free core from the extent of the rows (210.87 x 139.86 um),
  not the core area.
- The Vt counts in the flow's stage timing reports count fillers and taps after routing. The cell mix script
  leaves them out.
- The lane budgets in the `shift` mode are counted from the mean clock arrival, because the limits allow
  pin timing in `func` only.
- Two mutants survived in releases 1.1 and 1.2 (the bars are met). `doc/verification.rst` shows each to be
  equivalent (`tests/cases/mutants/prove.sh`, run outside CI).
- A message queued from a resend after the acknowledgement that covers it is measured by a later
  acknowledgement, as `doc/interface.rst` states. The engine has no rule that drops such a record.
- The index-table hash cannot place every set of QPs. A set with many QPs in a few buckets may have no seeds.

The history of each release, with its results and earlier verdicts, is in [doc/releases.rst](doc/releases.rst).
