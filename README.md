# nith-mcl: message completion latency engine

`mcl_engine` is the message completion latency engine of a passive RDMA monitor. It takes the packet descriptors
of one 400G RoCEv2 link from a parser chiplet on four source-synchronous DDR lanes, follows the messages of up to
96 watched reliable-connection flows, and writes a 64-bit latency record for every message that an
acknowledgement completes. The block is implemented flat in ASAP7 at 1.0625 GHz with 24 SRAM macros, in two
modes (`func` and `shift`). The specification is in [doc/](doc/spec.rst).

![placed layout](runs/r27_place.png)

The picture is run r27's placed database (release 2.1's RTL, commit b98e47e), drawn by `make picture`: every cell
and macro outline takes the colour of its unit, clock buffers are black and the keep-out for the chip's process
monitor is hatched. Spare cells take the colour of other logic; wires and supply straps are not drawn. Run r25's
final database of the earlier candidate is drawn in `runs/layout.png`.

## Status

**Release 2.0 (commit e401c2a, run r22) is the last release signed off (SIGNOFF PASS). Release 2.1 mends faults
of its RTL, and its RTL is that of commit b98e47e (assembler of b404edd, the record FIFO's full register of
26d8be1). Run r27 laid it out from a clean clone of b98e47e through detailed route and the first ECO round (setup
-8.6 ps, hold +6.1 ps, no routing violation), and was still in the second ECO round when this was written, with
the buffer at the core_clk pin, the Vt round and the final stage to follow. Release 2.1 has no final database, no
views, no abstract and no `signoff` run, and it is not signed off. The last layout that finished is run r25's (RTL
of 72c36ad, whole `signoff` run SIGNOFF FAIL on `crossings` alone). The release 2.1 figures in the table below are
r27's after its first ECO round, by the flow's timing and the project's own checks on that database.**

Release 2.1 mends four faults, each shown by directed cases at the ports. A descriptor joined from two packets
after a lost lane word silenced the flow that it named (an ACK with a cover far ahead made every later ACK stale,
and a request on an emptied flow moved its expected PSN out of reach), and `OVERFLOW` counted a run of lost words
as one event. The first mend of the request side, which started a flow again at any First or Only away from its
expected PSN until a packet arrived there, broke ordinary resends: a go-back-N or timeout resend that reached a
flow after a request-table write, or after the engine started to watch it, queued messages twice, out of PSN
order or timed from the resend, and a start ahead of the expected PSN abandoned the open message. Now such a flow
is handled as a confirmed one and is confirmed by a repeat of the packet that set its expected PSN. It counts a
start behind that PSN only when the start lies beyond the last one counted, which 24 flops per flow keep beside
the assembler word, so resends of the messages in flight count each start once however often they are cut
short, a counted start leaves the open message as it is, and the flow starts again only after 16 counted starts.
The mends and what covers them are rows J-1 to J-4, U-1 to U-6, O-1 and F-1 of
[doc/design_review.rst](doc/design_review.rst), "Release 2.1", and the rules are in
[doc/interface.rst](doc/interface.rst) ("Messages", "Acknowledgements", "Overload").

On a clean clone of f762a5a (RTL of b98e47e), `signoff run --only lock,design,bench,coverage,mutants -j 4`
passed design (14 of 14), bench (12 of 12 runs), coverage (100% of 750 lines, 337 of 338 branches) and mutants
(29 of 30, 19 of 20 in control); `lock` compared nothing there, as the locked limits lie outside the clone.
Survivor 106 is proved equivalent by `tests/cases/mutants/prove.sh`; survivor 19's proof gave no result within
its 1,800 s limit on this RTL (proved on b3ebad9), so it stands on the argument in
[doc/verification.rst](doc/verification.rst). The go-back-N cases of row U-6 fail on b3ebad9 and pass on
b404edd. The two Murphi models pass or end on their named counterexamples (`make model`, on e0437ef, 38 minutes).

The mends add 1,583 um2 of synthesized cells to release 2.0's (10,018.8 against 8,436 um2), most of it the last
counted starts. The floorplan sizes the outline for the 53% target, so the die grows from release 2.0's 213.03 by
142.02 um to 223.56 by 149.04 um, at a utilization of 52.94% (`doc/spec.rst`, "Floorplan"). Pins keep their edges
and order, and the M7 supply pins are 14 regular strap pairs. Layout runs of release 2.1:

| run | RTL | reached | setup WNS at SS (flow) |
|---|---|---|---|
| r23 ([record](runs/r23_mends_first_layout.rst)) | d8e815e | first ECO round, stopped | -196.1 ps at global route, -172.1 ps after detailed route, -166.4 ps after the ECO repair (register read `tbl_addr` to `ack_rdata`) |
| r24 ([record](runs/r24_mends_layout.rst)) | bb910b8 (M loop of the retirement shortened) | second ECO round, stopped | -119.1 ps at global route, -85.4 ps after detailed route, -34.6 and -8.5 ps after the two ECO rounds |
| r25 ([record](runs/r25_resend_mend_layout.rst)) | 72c36ad (the resend mend) | GDS and views; whole signoff run: SIGNOFF FAIL on `crossings` alone | -8.6 ps at global route, -12.7 ps after detailed route, -5.6 and -3.2 ps after the two ECO rounds, -3.9 ps after the core_clk pin buffer, +5.6 ps after the Vt round (signoff +5.6 ps, hold +9.0 ps at FF) |
| r26 ([record](runs/r26_counted_start_layout.rst)) | b3ebad9 (the counted-start mend), flow of 0f5cdfb | global route, stopped (12 overflowing edges) | +2.5 ps after placement, +2.0 ps after the clock tree, -438.4 ps at global route, -115.2 ps after its repair, -190.2 ps after the reroute of moved nets (`u_outq.fifo_level[2]` to a queue macro's read address) |
| r27 ([record](runs/r27_release_2_1_layout.rst)) | b98e47e (last counted starts in flops, outline sized for 53%) | second ECO round, running (no final database) | +0.6 ps after placement, +2.0 ps after the clock tree, -224.3 ps at global route, -30.5 ps after its repair, -15.1 ps after detailed route (0 violations), -8.6 ps after the first ECO round (hold +6.1 ps, 0 violations) |

The figures below are release 2.1's (run r27 after its first ECO round, RTL of b98e47e, function checks on
f762a5a) beside release 2.0's (run r22, signed off); "own" marks the project's scripts, "flow" the flow's timing
report on the extracted database, the rest is `signoff`. The lane and clock figures of r27 are from
`make lane-capture core-clock cell-mix ODB=build/mcl_engine/5_3_eco.odb SPEF=build/mcl_engine/5_3_eco.spef`.

| target | specification | release 2.1 (r27, first ECO round) | release 2.0 (r22) |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, extracted | 0 or more | -8.6 ps, TNS -18.2 ps (flow); not met yet | +5.8 ps |
| hold, every mode and corner | 0 or more | +6.1 ps (flow, `func`); signoff not run | +8.0 ps at FF, +36.9 at SS, +19.4 at TT |
| setup in `shift`, every corner | 0 or more | not run | +134.6 ps (SS) |
| slew | Liberty's 320 ps | not run | 0 pins over, worst 314.3 ps at SS |
| buffer at each switching port | every port | not run (the core_clk pin buffer is a later stage) | met |
| port registers within 5% of the period of their clock's mean arrival | 62.5 ps (lanes), 47.05 ps (core_clk) | not run | met at every corner, core_clk 11.4 ps, lanes 24.3 to 37.7 ps at SS |
| clock-pin slew at TT | 60 ps | not run | 36.0 ps |
| core clock skew, insertion | 80 ps, 350 ps | 43.3 ps, 316.8 ps at SS; 39.2 ps, 198.3 ps at FF (own) | 44.2 ps, 294.0 ps at SS; 34.8 ps, 196.4 ps at FF (own) |
| lane capture-flop clock spread | 25 ps | 6.0 to 7.3 ps at SS, 1.9 to 4.4 ps at FF (own) | 5.0 to 7.7 ps at SS (own) |
| lane pin-to-capture spread | 40 ps | 3.7 to 6.0 ps at SS, 0.8 to 2.0 ps at FF (own) | 3.8 to 6.1 ps at SS, 0.8 to 2.0 ps at FF (own) |
| lane forwarded-clock insertion | 150 ps | 109.6 to 121.1 ps at SS, 61.1 to 69.2 ps at FF (own) | 111.3 to 120.0 ps at SS (own) |
| lane setup slack | 60 ps | 281.3 to 294.4 ps at SS, 277.3 to 281.9 ps at FF (own, [SS](runs/r27_lane_capture_SS.txt), [FF](runs/r27_lane_capture_FF.txt)) | 283.2 ps or more at SS (own) |
| lane hold slack | 60 ps | 145.6 to 163.9 ps at SS, 199.7 to 210.9 ps at FF (own) | 147.0 ps or more at SS (own) |
| SLVT share | 25% or less | 1.7% of 88,378 cells (own) | 2.6% of 75,584 cells (own) |
| utilization (synthesized cells and macros over core less keep-out) | 53% | 52.94%; spares 135.2 um2 apart (own) | 53.45% |
| placed cells and macros over the die | 0.550 to 0.580 | 0.569: 12,249.1 um2 of cells, fill and taps apart, and 6,694.7 um2 of macros on 33,319 um2 (own figures); signoff not run | 0.557 to 0.564 over releases 1.1 to 2.1's candidate (specification) |
| LEF abstract | release 1.1's pins, order and obstructions, apart from the outline | not made yet | equal to release 1.1's |
| spare cells | every row point within 20 um of each kind | 103 groups, 1,545 cells, farthest 18.3 um (own) | 93 groups, 1,395 cells, farthest 17.7 um (own) |
| throughput | one request and one response descriptor per core cycle | bench_rate_pct 100 | bench_rate_pct 100 |
| ACK to first record | 9 core cycles or less | met in test=latency | met in test=latency |
| standard cells | about 47,000 (estimate) | 80,089 synthesized; 88,378 in the layout, fill and taps apart | 67,556 synthesized; 75,584 in the layout |
| testbench | self-checking, all runs pass | 20 of 20 bench items | 20 of 20 bench items |
| line and branch coverage | 90% | 100% of 750 lines, 337 of 338 branches | 100% of 715 lines, 100% of 316 branches |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| scan shift through all 13 chains | pattern out as shifted in | not run | 0 mismatches, 11,177 flops (own) |
| no control output unknown after reset | Icarus, four-state | passed on RTL and synthesized netlist (own, CI on 6559ff6) | passed |
| timing views | safe for the chip's setup and hold | not made yet | every judged arc equal or pessimistic; early margin of the outputs 1.4 ps or more (own) |
| equivalence, crossings, LVS, DRC, routing, IR drop (3%), power | clean | not run; detailed route and the first ECO round ended with 0 violations | passed; static drop 1.85% on both nets; 218.7 mW (TT, workload) |

## Building each release

Release 2.0 is commit e401c2a, the one that adds the release run's output (`runs/r22_release.txt`). It is built
from a clean checkout by `make signoff THREADS=8`: the flow to GDS, then `signoff` beside the project's own checks,
the views' read-back and the abstract comparison. `make final` stops at the views. The head builds release 2.1 the
same way; no such build has finished yet.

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
| `make model` | the two Murphi protocol models (outside CI, about 38 minutes) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan`, `check-floorplan-selftest` | the floorplan, scan and spare-cell rules on the placed database, and their failing cases |
| `make signoff` | everything to GDS, then the whole `signoff` run beside the project's own checks (`scripts/signoff.sh`); `RECORD=1` records the figures |
| `make lane-capture`, `core-clock`, `cell-mix`, `scan-shift`, `reset-xprop` | one of the project's own checks; each has a selftest target (`reports-selftest`, `scan-shift-selftest`, `reset-xprop-selftest`) that runs its failing cases |
| `make views`, `views-selftest` | the hand-off views of the final database in `build/mcl_engine/views/`, each read back, and their failing cases |
| `make abstract-check`, `abstract-selftest` | the LEF abstract against release 1.1's (`tests/cases/abstract/release_1_1.lef`) apart from the outline, and its failing cases |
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

- Release 2.1 is not signed off. Run r27 (clean clone of b98e47e, empty build folder, `THREADS=8`) reached the
  second ECO round. Each ECO round's detailed route runs over the whole die again (about 65 minutes on this
  netlist, against 64 for the first detailed route), so the rounds, the core_clk pin buffer, the Vt round, the
  final stage, the views, the abstract comparison, `signoff` in both modes and the scan shift were not reached.
  After the first ECO round the flow read -8.6 ps from `enq_flow[1]` (the assembler's enqueue flow register) to
  queue slot 15's macro, -3.5 ps from `rs_desc[80]` to the response index table and -3.4 ps inside the
  retirement. The lane and core clock figures above are on that database, not on a final one.
- The clock tree builder left one clock gate of lane fa0 without a clock net on r26's placement, without a
  message. The clock tree stage joins such a sink to its nearest sibling's net (0f5cdfb); the cause inside
  the builder was not studied. On r27's placement it joined none.
- The M7 supply pins moved with the outline, so the chip's M8 grid and places for the block must follow release
  2.1's abstract (`doc/integration.rst`, "Power").
- Releases 2.0 and earlier carry the faults of rows J-1, J-2 and O-1.
- A flow that has taken its expected PSN E since reset, a request-table write or a resynchronization, and is not
  yet confirmed, counts the starts behind E that lie beyond its last counted one, and starts again after 16. Resends
  reach 16 only with more than 16 messages in flight, when the queue already drops records, and messages resent
  from there on can then be queued twice. A joined E ahead of a flow's PSNs costs its next 16 new messages, and as
  many more packets as its own resends in that window, and a joined start behind them the messages of one round
  trip beyond those in flight. The bench ran at `FLOWS` = 96 only.
- The retirement reports one retired marker a cycle, the youngest, while the bench's model resynchronizes on every
  retired marker of the held flow's number. They differ only when a marker four holds old retires in the same
  cycle as a younger one. This was found by reading and is not simulated.
- `test=lanes` fails at `+seed=3` and `+seed=4` on release 2.0's RTL and on the head alike (`RS_PAIR_ERR rose by
  23, the alignment rule gives 25`): the model's lane-alignment rule is not exact for every lane timing. The
  default seed passes.
- One branch is not covered: the cap of the lost-word count at three a cycle (`rtl/mcl_lane_rx.v`), reached only
  by a lane more than three times as fast as core_clk. The pipeline model takes stale acknowledgements on one
  flow only, into an empty queue. The lost-word count is 5 bits, so more than 31 words lost while core_clk stands
  still are miscounted.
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
  runs beside the function checks. On 6559ff6, with release 2.1's larger netlist and beside run r27's detailed
  route, `.ci/run` on a clean clone passed all six steps in 57 minutes.
- The patch generator's choices of new drivers and corrections rest on random words, so only `signoff`'s
  equivalence check proves a patch for every input.
- The runs of record used 8 threads. Other thread counts were not tried and need not repeat the databases.
- The LEF abstract obstructs M1 to M7 over the outline, except the M7 supply pins and M1 to M4 over the keep-out.
  With no OVERLAP layer in the kit it stays a rectangle, so the monitor is placed by hand inside it (`doc/integration.rst`).
  The abstract comparison holds release 2.1's abstract to release 1.1's apart from the outline; it has not yet run
  on a release 2.1 abstract.
- The own utilization figures leave out the spares, the tree and repair buffers.
- The Vt counts in the flow's stage timing reports count fillers and taps after routing. The cell mix script
  leaves them out.
- The lane budgets in the `shift` mode are counted from the mean clock arrival, because the limits allow
  pin timing in `func` only.
- Two mutants of the draw survive (the bars are met). Survivor 106 is proved equivalent by
  `tests/cases/mutants/prove.sh` (run outside CI); the proof of survivor 19 gave no result within its 1,800 s on
  b404edd's RTL (it passed on b3ebad9's), so that survivor stands on the argument in `doc/verification.rst`.
- The bench's runs take 50 s in all, over the 40 s at which `signoff` notes that gatesim and the mutants slow down.
- A message queued from a resend after the acknowledgement that covers it is measured by a later
  acknowledgement, as `doc/interface.rst` states. The engine has no rule that drops such a record.
- The index-table hash cannot place every set of QPs. A set with many QPs in a few buckets may have no seeds.

The history of each release, with its results and earlier verdicts, is in [doc/releases.rst](doc/releases.rst).
