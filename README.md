# nith-mcl: message completion latency engine

`mcl_engine` is the message completion latency engine of a passive RDMA monitor. It takes the packet descriptors
of one 400G RoCEv2 link from a parser chiplet on four source-synchronous DDR lanes, follows the messages of up to
96 watched reliable-connection flows, and writes a 64-bit latency record for every message that an
acknowledgement completes. The block is implemented flat in ASAP7 at 1.0625 GHz with 24 SRAM macros, in two
modes (`func` and `shift`). The specification is in [doc/](doc/spec.rst).

![final layout](runs/layout.png)

The picture is release 2.0's final database (run r22) without fill, drawn by `make picture-final`: every cell
and macro outline takes the colour of its unit, clock buffers are black and the keep-out for the chip's process
monitor is hatched. Spare cells take the colour of other logic; wires and supply straps are not drawn.

## Status

**Release 2.0 (commit e401c2a, run r22) is the last release signed off (SIGNOFF PASS). Release 2.1, which mends
two faults of its RTL, is in the RTL and bench of the head but not yet laid out to sign-off.**

The two faults, shown by directed cases at the ports: a descriptor joined from two packets after a lost lane word
silenced the flow that it named (an ACK with a cover far ahead made every later ACK stale, and a request on an
emptied flow moved its expected PSN out of reach), and `OVERFLOW` counted a run of lost words as one event. The
mends and what covers them are rows J-1 to J-4, O-1 and F-1 of [doc/design_review.rst](doc/design_review.rst),
"Release 2.1", and the rules are in [doc/interface.rst](doc/interface.rst) ("Messages", "Acknowledgements",
"Overload"). On the head (RTL of bb910b8) the `signoff` checks that need only the sources pass: lock, design,
bench (20 of 20, with the new cases `test=joined_ack`, `test=joined_request` and `test=lost_words`), coverage and
mutants (29 of 30 and 19 of 20), and CI passed on 3a733f8 (6 passed, 0 failed). Each new case fails on release 2.0's RTL.

The mends add 78 um2 of synthesized cells (8,514 against 8,436 um2), so the core now lies 0.54 um inside the die
instead of 1.08 um, with the pins and straps at release 1.1's places, for a utilization of 53.08% (the abstract
written at the supply grid equals the old core's). Layout so far:

| run | RTL | reached | setup WNS at SS (flow) |
|---|---|---|---|
| r23 ([record](runs/r23_mends_first_layout.rst)) | d8e815e | first ECO round, stopped | -196.1 ps at global route, -172.1 ps after detailed route, -166.4 ps after the ECO repair (register read `tbl_addr` to `ack_rdata`) |
| r24 ([record](runs/r24_mends_layout.rst)) | bb910b8 (M loop of the retirement shortened) | second ECO round | -119.1 ps at global route, -85.4 ps after detailed route, -34.6 and -8.5 ps after the two ECO rounds, hold +9.4 ps (release 2.0's r22: -155.4, -141.6, -9.3 and -1.7 ps, then +5.8 ps after the core_clk pin buffer and the Vt round) |

The figures below are release 2.0's (run r22); "own" marks the project's scripts, the rest is `signoff`.

| target | specification | release 2.0 (r22) |
|---|---|---|
| core_clk setup, SS, 5% OCV, extracted | 0 or more | +5.8 ps (1.1: +0.6; 1.2: +5.1) |
| hold, every mode and corner | 0 or more | +8.0 ps at FF, +36.9 at SS, +19.4 at TT (1.1: +1.5 at FF; 1.2: +2.0) |
| setup in `shift`, every corner | 0 or more | +134.6 ps (SS) |
| slew | Liberty's 320 ps | 0 pins over, worst 314.3 ps at SS |
| buffer at each switching port | every port | met |
| port registers within 5% of the period of their clock's mean arrival | 62.5 ps (lanes), 47.05 ps (core_clk) | met at every corner, core_clk 11.4 ps, lanes 24.3 to 37.7 ps at SS |
| clock-pin slew at TT | 60 ps | 36.0 ps |
| core clock skew, insertion | 80 ps, 350 ps | 44.2 ps, 294.0 ps at SS; 34.8 ps, 196.4 ps at FF (own) |
| lane capture-flop clock spread | 25 ps | 5.0 to 7.7 ps at SS (own) |
| lane pin-to-capture spread | 40 ps | 3.8 to 6.1 ps at SS, 0.8 to 2.0 ps at FF (own) |
| lane forwarded-clock insertion | 150 ps | 111.3 to 120.0 ps at SS (own) |
| lane setup and hold slack | 60 ps | setup 283.2 ps, hold 147.0 ps or more at SS (own) |
| SLVT share | 25% or less | 2.6% of 75,584 cells (own) |
| utilization (synthesized cells and macros over core less keep-out) | 53% | 53.45%; spares 122.0 um2 apart (own) |
| die area | 29,800 to 30,710 um2 | 30,255 um2, release 1.1's outline |
| LEF abstract | equal to release 1.1's | equal: 511 signal pins, 30 supply pin shapes, 115 obstructions (own) |
| spare cells | every row point within 20 um of each kind | 93 groups, 1,395 cells, farthest 17.7 um (own) |
| throughput | one request and one response descriptor per core cycle | bench_rate_pct 100 |
| ACK to first record | 9 core cycles or less | met in test=latency |
| standard cells | about 47,000 (estimate) | 67,556 synthesized; 75,584 in the layout, fill and taps apart (1.1: 73,429) |
| testbench | self-checking, all runs pass | 20 of 20 bench items |
| line and branch coverage | 90% | 100% of 715 lines, 100% of 316 branches |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 |
| scan shift through all 13 chains | pattern out as shifted in | 0 mismatches, 11,177 flops (own) |
| no control output unknown after reset | Icarus, four-state | passed on RTL and synthesized netlist (own) |
| timing views | safe for the chip's setup and hold | every judged arc equal or pessimistic; early margin of the outputs 1.4 ps or more (own) |
| equivalence, crossings, LVS, DRC, routing, IR drop (3%), power | clean | passed; static drop 1.85% on both nets; 218.7 mW (TT, workload) |

## Building each release

Release 2.0 is commit e401c2a, the one that adds the release run's output (`runs/r22_release.txt`). It is built
from a clean checkout by `make signoff THREADS=8`: the flow to GDS, then `signoff` beside the project's own checks,
the views' read-back and the abstract comparison. `make final` stops at the views. The head builds release 2.1's
candidate the same way.

Release 1.1 is built from commit bd7e7ba, and release 1.2 from commit 25cec9c, each by `make signoff THREADS=8` in
a clean checkout of that commit, with the locked limits beside it unchanged. At 25cec9c this builds release 1.1
first and then runs the ECO on it.

## Running it

The test command, which CI runs, is

    make ci

It runs the `signoff` checks that need only the sources (lock, design, bench, coverage, mutants) on the RTL, the
flow through placement and the floorplan check with the spare cells, the four-state reset
simulation on the RTL and its failing cases, `signoff run --early` on the placed database, and the floorplan
check's own failing cases. It ends with a line `ci: N passed, N failed`. The whole `make signoff` is not part of CI.

Tools needed: the `signoff` command (the project's sign-off, installed on this machine), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout and its Python module, and rumur for the protocol models. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

| command | does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `global_route`, `route`, `eco` (two ECO rounds, the buffer at the core_clk pin and the Vt-swap round), `final` | one flow stage each, saving a database under `build/mcl_engine/`; a stage reruns when the content of its inputs changes |
| `make bench` | the testbench on the RTL through `signoff` |
| `make model` | the two Murphi protocol models (outside CI, about 15 minutes) |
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

- Release 2.1 is not laid out to sign-off. Run r24 (RTL of bb910b8, from a clean clone and an empty build folder)
  was stopped after its second ECO round (-8.5 ps). The core_clk pin buffer, the Vt round, the final stage,
  `signoff`, the own checks, the views, the per-lane capture report with the lane slack at SS and FF, and the
  abstract comparison are still to run for release 2.1, by `make signoff THREADS=8` from a clean checkout of the
  head (about 4.5 hours at r24's stage times). Run r23, on the first form of the mends, stopped in the first ECO
  round at -166.4 ps on the register read (`tbl_addr` to `ack_rdata`), which its repair could not mend; that path
  was release 1.2's worst at sign-off and is not among r24's worst, but it is long in every layout.
- Releases 2.0 and earlier carry both faults that release 2.1 mends (J-1, J-2, O-1).
- A go-back-N resend from further back than E - 1 that reaches a flow before its first packet at E can give a
  message two records, a record out of PSN order, or a record timed from the resend without its gap flag (row J-4).
  The message model's default run ends on that counterexample, and `message-near-resends` passes without such
  resends. A joined start behind a flow's PSNs can cost the messages of one round trip beyond those in flight.
- The retirement reports one retired marker a cycle, the youngest, while the bench's model resynchronizes on every
  retired marker of the held flow's number. They differ only when a marker four holds old retires in the same
  cycle as a younger one. This was found by reading and is not simulated.
- `test=lanes` fails at `+seed=3` and `+seed=4` on release 2.0's RTL and on the head alike (`RS_PAIR_ERR rose by
  23, the alignment rule gives 25`): the model's lane-alignment rule is not exact for every lane timing. The
  default seed passes.
- One branch is not covered: the cap of the lost-word count at three a cycle (`rtl/mcl_lane_rx.v`), reached only
  by a lane more than three times as fast as core_clk. The pipeline model has no stale acknowledgements, so the
  stale exception is modelled in the message model only. The lost-word count is 5 bits, so more than 31 words
  lost while core_clk stands still are miscounted.
- The run still makes four whole-die detailed routes (route, two ECO rounds, the core_clk pin buffer: 122
  minutes of stages in r22), and r23's global route took 73 minutes against r22's 43. The buffer before the
  clock tree with a reserved M6 track for the root was not tried.
- No spare was wired into a fix and timed: a wired spare flop's hold at FF and a fix's setup cost (review rows
  S-4 and S-2) are unmeasured, and a fix inside the one-cycle stages that set the clock needs that much slack.
- The timing views' early margin on the outputs was 1.4 ps at FF in r22. The APB, scan and reset inputs are
  checked for their arcs, not by figure.
- At the skews tested, threshold 2 loses no descriptor with the request lanes apart and nothing held, although
  `doc/interface.rst` tells software not to use 0 to 2. The bench tells 2 from 3 by the other passes of
  `test=thresholds` (review row E-1).
- A probe draw of mutants (seed 12) left a survivor on the clear of a queue's full bit, and a reset one edge long
  in test mode is not tested (`doc/verification.rst`).
- The floorplan check passes a queue macro whose mirrored pin nets would be under 5% shorter: slot 6 of bank 2
  mirrored saved only 4.8% on r22's placement, so the check's failing case mirrors slot 10.
- CI takes about 27 to 31 minutes against the aim of 20: the flow through placement alone takes about 22, and
  runs beside the function checks.
- The patch generator's choices of new drivers and corrections rest on random words, so only `signoff`'s
  equivalence check proves a patch for every input.
- The runs of record used 8 threads. Other thread counts were not tried and need not repeat the databases.
- The LEF abstract obstructs M1 to M7 over the outline, except the M7 supply pins and M1 to M4 over the keep-out.
  With no OVERLAP layer in the kit it stays a rectangle, so the monitor is placed by hand inside it (`doc/integration.rst`).
- The own utilization figures leave out the spares, the tree and repair buffers.
- The Vt counts in the flow's stage timing reports count fillers and taps after routing. The cell mix script
  leaves them out.
- The lane budgets in the `shift` mode are counted from the mean clock arrival, because the limits allow
  pin timing in `func` only.
- Two mutants of the draw survive (the bars are met). `doc/verification.rst` shows each to be
  equivalent (`tests/cases/mutants/prove.sh`, run outside CI, passing on bb910b8's RTL).
- A message queued from a resend after the acknowledgement that covers it is measured by a later
  acknowledgement, as `doc/interface.rst` states. The engine has no rule that drops such a record.
- The index-table hash cannot place every set of QPs. A set with many QPs in a few buckets may have no seeds.

The history of each release, with its results and earlier verdicts, is in [doc/releases.rst](doc/releases.rst).
