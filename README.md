# Yaupon-CPA

Yaupon-CPA is the column-parallel pixel processor of a smart-camera chip: 32
processing elements that run one broadcast instruction per cycle, each on its
own 20 columns of a 640-pixel line, with a pipelined message bus between them
and line memory in eight 512x32 SRAMs. It is built in sky130hd at 80 MHz as a
strip of 6.0 by 1.2 mm. The top level `yaupon_cpa` holds the SRAMs, the
instruction, pixel and result links, configuration and memory BIST, and places
the hardened partition `pe_cluster` (eight PEs) four times.

![yaupon_cpa routed, run T14b: SRAM row at the north, the SRAM band, the four partitions, the south band](doc/img/yaupon_cpa_routed.png)

The picture is the flow's own (`flow/yaupon_cpa/image_route.tcl`, `final.png`) of run T14b, scaled to 1,600 pixels wide.

This is **release 1.0**, commit 3525007, and the design is **not signed
off**. `make signoff` ran at that commit from a clean checkout in one piece
(runs P10 and T14, record "Release run T14 and P10, and T14b"). The partition
`pe_cluster` passes its whole sign-off run (`SIGNOFF PASS`). The top
`yaupon_cpa` does not: T14 misses setup at ss by 0.106 ns in func and
0.113 ns in bist on the op link's decode, and has 15 pins over the 0.5 ns
transition at ss. The commit after the release changed only the top's routed
repair stage, and run T14b, that stage on T14's routed database, is the best
top database. There setup and hold are met in every mode, and sign-off is
open on electrical slew alone, 10 pins over the limit at ss (worst
0.636 ns). Flat timing over both levels meets setup and hold in every mode on
T14b, and the flat skew is 0.526 ns against 0.25 ns. Every other sign-off
check of the top passes, DRC, LVS, IR drop, antennas, equivalence, port skew,
clock slew, hold, the gate-level runs, the bench, coverage and mutants among
them. Every open item is listed with its figure in `signoff/pending`, and
with those rows sign-off's verdict on T14b is `SIGNOFF OPEN yaupon_cpa (not
signed off): 29 passed; open: electrical`.

## RTL freeze and outline

The RTL is frozen as of commit d63c75a. Its last change, to the assertions'
start after a reset, was asked for by the top's gate-level reset run and
changes no synthesized logic. Later RTL changes need a reason from a report, a review or a failing
test. The die outline is fixed with it and never grows:

| item | value |
|---|---|
| die | 5,999.78 x 1,200.00 um, 7.20 mm2 |
| core | 5,947.34 x 1,139.68 um, from (26.22, 27.20) |
| partition | at most 1,456.82 x 342.72 um, four at a pitch of 1,486.72 um, channels 29.90 um |
| SRAM row | eight SRAMs at a pitch of 743.36 um along the north core edge |

The width is the SRAM row, the height a fifth of the width, and the
partition height comes from 50% utilization of its synthesized cells with
scan. The partition's floorplan derives its row count from the synthesized
area, and since the freeze's assertion change took 352 cells out of
synthesis, runs P8 and P9 are two rows lower, 1,456.82 x 337.28 um.

## Targets and results

The partition figures are run P10's. The top's are run T14b's, with the
release run T14's beside them where they differ (records in
[runs/](runs/README.rst)).

| target | specification | measured | run |
|---|---|---|---|
| clock at ss 1.60 V 100 C, OCV 5%, 375 ps | 12.5 ns, slack >= 0 | partition +0.014 ns; top +0.072 ns in func and bist, +11.665 ns in scan (T14: func -0.106 ns, bist -0.113 ns) | P10, T14b, T14 |
| hold at ff (and every corner) | slack >= 0 | partition +0.051 ns; top +0.047 ns in every mode (T14: +0.051 ns) | P10, T14b, T14 |
| flat timing over both levels | slack >= 0 | setup at ss +0.026 ns in func and bist, +11.601 ns in scan; hold at ff +0.047 ns in every mode (T14: func -0.121 ns) | P10, T14b, T14 |
| SRAM address, write-data, read-capture setup slack | >= 1.0 ns | address 2.325 ns, write data 2.848 ns, read capture 4.035 ns, control 3.546 ns at the least (estimate, typical-only SRAM view, derated) | T14b |
| test pins, 40% of the period | slack >= 0 | func +0.826 ns, bist +0.336 ns, scan +11.665 ns | T14b |
| sustained pixel rate | 160 cycles a line | 160 (`bench_line_cycles`) | bench, RTL |
| load latency | 5 cycles | 5 (bench results and the interlock assertion) | bench, RTL |
| stall and pending reach every PE | within 6 cycles | 2 cycles (assertion in `pe_cluster`) | bench, RTL |
| sustained SEND rate, shift by one column | | one SEND every 5 cycles (`bench_send_cycles`) | bench, RTL |
| partition utilization | 50% | 49.5% of the core (synthesized cells with scan); 53.3% placed | P10 |
| channels between partitions | at most 30 um | 29.90 um, pitch 1,486.72 um on the met4 grid | T14b |
| scan chains | 10, at most 2,000 flops each | 8 partition chains of 1,611, chains 8 and 9 of 1,188; shift and capture simulation of the final netlists pass | T14b |
| routing layers | partition met1 to met4, top to met5 | as specified | P10, T14b |
| static IR drop | 3% per rail (2% top, 1% partition) | top 1.14%, partition 0.008% | P10, T14b |
| cells | about 81,000 placed plus 8 SRAMs (estimate) | partition 34,179 placed; top's own 21,008 placed | P10, T14b |
| electrical, ss | slew 0.5 ns | 10 pins over, worst 0.636 ns (T14: 15 pins, 0.605 ns) | T14b, T14 |
| clock skew, ss | 0.15 ns in a partition, 0.25 ns flat | partition 0.127 ns; top port skew 0.269 ns against 0.5; flat 0.526 ns (5.892 to 6.418 ns over 15,272 clock pins) | P10, T14b |
| clock transition at tt | 150 ps | partition 136 ps; top 132 ps | P10, T14b |
| DRC, LVS, antennas | clean | clean at both levels | P10, T14b |
| gate-level BIST, March C- and byte mask on each SRAM | passes | passes on the final netlists in 11,268 cycles, and each planted fault sets its own `bist_fail` bit | T14, T14b |

Every figure comes from a run in [runs/](runs/README.rst). Figures that rest on
the SRAM's typical-only view are estimates, and so is the top's power
(158.4 mW on the workload, SRAMs at 5 mW each on top of their Liberty, T14b).
The hand-off set of release 1.0 (`build/handoff/`) was written from T14 and
reads back (`check_views: PASS`). None has been written from T14b.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface description, design review |
| `rtl/` | Verilog, one module per file |
| `tb/`, `tests/` | testbench, SRAM bench model, reference-model cases and their generator |
| `model/` | reference model, and the Murphi model of the message bus |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the flow's own Tcl stages for each level |
| `scripts/` | the project's own checks and view generators |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also needs OpenROAD,
OpenROAD-flow-scripts (`FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 and the sky130A PDK with its SRAM macros (`PDK_ROOT`).
`make model` needs the Debian package `rumur`.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the reference model's
unit checks, the generated cases against their generator, the testbench,
coverage and mutants at both levels (`signoff run --only
lock,design,bench,coverage,mutants`), the partition flow through placement,
the top's synthesis, and `signoff run --early` on both levels.

| target | what it builds or checks |
|---|---|
| `make pe_cluster-gds pe_cluster-abstract` | the partition to GDS (with its clock skew ECO) and its hand-off views: LEF, netlist, and Liberty and SPEF at slow, typical and fast, each corner written in a session of its own, in `build/pe_cluster/` |
| `make yaupon_cpa-final` | the top through its repair on the routed database to `final.odb`, `final.def`, `final.v`, `final.spef` and the merged `final.gds` in `build/yaupon_cpa/` |
| `make signoff` | both levels from the checkout to GDS with eight threads, `signoff run` on each, the project's own checks below and the hand-off set; it took 2 h 26 min in the release run and runs outside CI |
| `make handoff` | the top's hand-off set in `build/handoff/`: GDS, LEF, Liberty and SPEF at ss, tt and ff, the netlists of both levels, the SDC of each mode and a manifest, read back against the layout and the top's timing |
| `make check-test-ports`, `make check-tap-latency` | every west test pin's slack in each mode, and the arrival of each clock tap group at ss, tt and ff |
| `make check-layouts` | utilization, channels, pin sides, macro orientation, chain lengths and supply connection on the final layouts |
| `make check-flat-timing` | flat timing of both levels in `sta` with each level's final netlist and sign-off SPEF, every mode, setup at ss and hold at ff, and the flat clock skew against 0.25 ns |
| `make check-sram-paths` | setup slack of every SRAM's address, write-data and read-capture paths against 1.0 ns |
| `make check-scan`, `make check-scan-capture` | shift through all ten chains, and the test-mode capture of every SRAM's input pins (384 patterns, Verilator, about 20 minutes) |
| `make check-reset-x` | four-state simulation in Icarus: no control output unknown after reset |
| `make check-bist-gates` | gate-level simulation of the final netlists in which BIST passes March C- on every SRAM |
| `make cases`, `make model` | the bench cases from the reference model, and the Murphi model of the message bus (outside CI) |

Each project check was seen to fail once on a broken input (`tests/faults/`
and `make ci-faults`). The SDC sets no clock-path slew limit
(`set_max_transition -clock_path`), so no clock-pin slew report of our own is
needed; sign-off's own clock slew check at tt applies.
`make signoff` ran through from a clean checkout in one piece at commit
3525007, release 1.0, in 2 h 26 min (runs P10 and T14). Run T14b was built
from T14's routed database with the repair stage of commit 26ac7ff, in a
build of its own, so the top's best figures do not come from a
clean-checkout run, and a `make signoff` at the present commit has not been
run.

`build/` is a scratch folder; point it at a cache with a symbolic link if
you like. Every stage is redone when the content of its inputs changes.
