# nith-mcl: message completion latency engine

`mcl_engine` is the message completion latency engine of a passive RDMA monitor. It takes the packet descriptors
of one 400G RoCEv2 link from a parser chiplet on four source-synchronous DDR lanes, follows the messages of up to
96 watched reliable-connection flows, and writes a 64-bit latency record for every message that an
acknowledgement completes. The block is implemented flat in ASAP7 at 1.0625 GHz with 24 SRAM macros, in two
modes (`func` and `shift`). The specification is in [doc/](doc/spec.rst).

![placed layout](runs/place.png)

The picture is the placed database of run r03 (grey: macros; blue: lane logic; red cross-hatch: the keep-out
for the chip's process monitor). It is drawn by `scripts/layout_picture.tcl` and `scripts/layout_picture.py`.

**Not signed off.** The design has been taken through placement only. Clock trees, routing and the whole
`signoff` run are the next work, and every target that needs them is open below.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core_clk setup at SS, 5% OCV, 10% on macros, placed | WNS within 5% of 0.941 ns (-47 ps) on the way to 0 | +2.6 ps, TNS 0 | r03, 7709f8a |
| throughput | one request and one response descriptor per core cycle | bench_rate_pct 100 | bench on RTL, 7709f8a |
| ACK to first record | 9 core cycles or less | met in test=latency | bench on RTL, 7709f8a |
| standard cells | about 47,000 (estimate) | 67,254 synthesized at FLOWS = 96 | r03 |
| utilization (cells and macros over core less keep-out) | 53% | 52.9% at placement | r03 |
| SLVT share | 25% or less | 0.1% at placement | r03 |
| testbench | self-checking, all runs pass | 9 of 9 runs pass | 7709f8a |
| line and branch coverage | 90% | 100% lines, 99.7% branches | 7709f8a |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 15 of 20 | 7709f8a |
| setup and hold slack, every mode and corner, extracted | 0 or more | open: not routed | |
| core clock skew, insertion | 80 ps, 350 ps | open: no clock tree yet | |
| lane capture spread, pin-to-capture spread, insertion, slack | 25 ps, 40 ps, 150 ps, 60 ps at SS and FF | open: no clock tree yet | |
| static IR drop | 3% per rail | open | |
| DRC, LVS, antennas | clean | open | |

## Running it

Tools needed: the `signoff` command (the project's sign-off, installed on this machine), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and its Python module, and rumur for the protocol models. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make ci

It runs the `signoff` checks that need only the sources (lock, design, bench, coverage, mutants), the flow
through global placement with timing repair and the floorplan check, `signoff run --early` on the placed
database, and the floorplan check's own failing cases, and ends with a line `ci: N passed, N failed`.

| command | does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place` | one flow stage each, saving a database under `build/mcl_engine/`; a stage reruns when the content of its inputs changes |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the two Murphi protocol models (outside CI, about 8 minutes) |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | everything to GDS, then the whole `signoff` run (the stages after placement are not finished) |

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

- Routing fails so far (runs/r04): global routing overflows in the lane and classifier band, and detailed
  routing stops on the east record pins. The clock tree misses insertion (375 ps at the macros) and skew.
- Clock tree, routing, GDS and the whole sign-off run in both modes, with the per-lane capture report, the core
  clock report, the scan shift simulation and the four-state reset simulation that go with it.
- RTL freeze is not declared.
- Nine mutants survive (the bars are met); each still needs a better test, listed in `doc/verification.rst`.
- Several modules reuse one integer loop variable across always blocks, which Yosys reports as conflicting
  drivers during elaboration; the mapped netlist is not affected, but the code should use one variable per block.
- `make ci` took 18.5 minutes on a clean clone (commit 7709f8a, 8 threads for the flow beside 6 for mutants).
- A message queued from a resend after the acknowledgement that covers it is measured by a later
  acknowledgement, as `doc/interface.rst` states; the engine has no rule that drops such a record.
- The index-table hash cannot place every set of QPs: a set with many QPs in a few buckets may have no seeds.
