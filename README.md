# Yaupon-CPA

Yaupon-CPA is the column-parallel pixel processor of a smart-camera chip: 32
processing elements that run one broadcast instruction per cycle, each on its
own 20 columns of a 640-pixel line, with a pipelined message bus between them
and line memory in eight 512x32 SRAMs. It is built in sky130hd at 80 MHz as a
strip of 6.0 by 1.2 mm. The top level `yaupon_cpa` holds the SRAMs, the
instruction, pixel and result links, configuration and memory BIST, and places
the hardened partition `pe_cluster` (eight PEs) four times.

![yaupon_cpa routed, run T17: SRAM row at the north, the SRAM band, the four partitions, the south band](doc/img/yaupon_cpa_routed.png)

The picture is the flow's own (`flow/yaupon_cpa/image_route.tcl`, `final.png`) of run T17, scaled to 1,600 pixels wide.

Release 1.1 is commit 0713149. Both levels pass sign-off there, and the
design is **not signed off** because one of the project's own checks fails.
`make signoff` ran at that commit from a clean checkout in one piece, with
eight threads, from 12:04 to 14:59 UTC (runs P12 and T17, record "Release run
T17 and P12"). Its verdicts are `SIGNOFF PASS pe_cluster: 29 passed` and
`SIGNOFF PASS yaupon_cpa: 31 passed`. Flat timing over both levels meets setup
and hold in every mode, and the flat skew is 0.285 ns against 0.25 ns, which
fails the flat timing check. That item stands in `signoff/pending` with its
figure and cause after three attempts, and the target's closing table shows it
as the one open row. Every other project check passes, and the hand-off set
written from T17 reads back against sign-off's port slacks. Release 1.0
(commit 3525007, runs P10 and T14) came before it, with the top open on setup
and slew. The commits after 0713149 change the top's flow, as the next
section describes, and `make signoff` at the head of `main` does not rebuild
release 1.1's top.

What release 1.1 closes and leaves open:

| item | state |
|---|---|
| sign-off of both levels | `SIGNOFF PASS` at both (P12, T17) |
| hand-off views against sign-off | each port group within 1.0 ps in every mode, setup at ss and hold at ff (the old views were up to 1.39 ns optimistic); record "T16 hand-off: the views and SDC held to sign-off" |
| hand-off SDC | port delays as numbers, each port's sign-off slack within 0.09 ps in a fresh session with the hand-off set alone |
| budgets | every top port group and west pin, and every partition boundary group in flat timing, with its worst slack and port ([integration notes](doc/integration.rst)) |
| flat skew over both levels | **open**: 0.285 ns against 0.25 ns; the leaves below single clock gates that the clock stage gave a delay cell come 0.03 to 0.16 ns after the rest of their gate's tree on the routes (measured on T16, whose final DEF T17 repeats byte for byte) |
| thin margins | top hold at ff +0.015 ns (`op_valid` into `u_op_issue/head_valid`), partition setup at ss +0.014 ns; both pass, and the notes say what a chip's own clock uncertainty at `clk` does to them |

## After release 1.1

The flow at the head of `main` rebuilds the top to recover its repeaters and
antenna diodes at their cause, and it does not sign off yet. Its last run,
T21, built the top on the partition of P12 (records "T18: the top's repeaters
and diodes at their cause" and "T19 to T21: the top's timing after the
repeater recovery"). Sign-off of `yaupon_cpa` fails on setup of the
configuration decoder's CRC update, on the slew of one band net and on one
clock pin 0.77 ps over the clock slew limit, and every other sign-off group
passes. The op link's setup and hold misses of T18b and T19 are closed.
Release 1.2 is not made: `make signoff` was started twice from a clean
checkout and stopped both times, once a run of the same flow had shown that
its top misses. Release 1.1 stays the signed-off design. The open items are in
`signoff/pending`.

| figure | release 1.1 (T17) | T18b | head of `main` (T21) |
|---|---|---|---|
| repeaters of repair at the top | 8,227 | 4,216 | 4,131 (target 4,000, **missed**) |
| antenna diodes at the top | 2,968 | 1,026 | 1,014 (target 1,500) |
| clock tree cells at the top | 902 | 1,123 | 937 |
| the top's placed cells | 20,981 | 15,236 | 14,978 |
| the top's own power at tt on the workload (estimate) | 16.21 mW: repeaters 5.34, clock 6.16, registers 3.71, other logic 0.88 | 16.67 mW: repeaters 5.24, clock 6.69, registers 3.63, other logic 1.03 | 16.07 mW: repeaters 5.24, clock 6.09, registers 3.63, other logic 1.03 |
| top setup at ss, worst mode | +0.021 ns | -0.213 ns | -0.472 ns (**missed**) |
| top hold at ff, worst mode | +0.015 ns | -0.042 ns | +0.025 ns |
| flat setup and hold | +0.019 ns, +0.040 ns | -0.353 ns, -0.006 ns | -0.472 ns (**missed**), +0.025 ns |
| flat skew | 0.285 ns | 0.356 ns | 0.330 ns |
| IR drop at the top | 1.145% | 1.148% | 1.144% |
| routed wire at the top | 2.138 m | 2.132 m | 2.112 m |

The clock stage now trims a tap's delay chain that legalization left late
instead of raising every group to it, which took the tree's common arrival
from 5.837 ns (T18b) back to 5.468 ns, and it no longer uses
`clkdlybuf4s50_1`, which is slow at ff against the tree. The CRC update's
path runs 11.5 ns at ss, about 3 ns of it in repair buffers strung in series
on short nets, and its margin has moved between +0.062 ns (T17) and
-0.472 ns (T21) with the placement and repair.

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

The figures are those of runs P12 (partition) and T17 (top) of the release
run, which repeat the closure run's P11 and T16 in every figure (records in
[runs/](runs/README.rst)).

| target | specification | measured | run |
|---|---|---|---|
| clock at ss 1.60 V 100 C, OCV 5%, 375 ps | 12.5 ns, slack >= 0 | partition +0.014 ns; top +0.021 ns in func and bist, +11.731 ns in scan | P12, T17 |
| hold at ff (and every corner) | slack >= 0 | partition +0.051 ns; top +0.015 ns | P12, T17 |
| flat timing over both levels | slack >= 0 | setup at ss +0.019 ns in func and bist, +11.715 ns in scan; hold at ff +0.040 ns in bist, +0.047 ns in func and scan | P12, T17 |
| SRAM address, write-data, read-capture setup slack | >= 1.0 ns | address 2.580 ns, write data 2.904 ns, read capture 4.078 ns, control 3.801 ns at the least (estimate, typical-only SRAM view, derated) | T17 |
| test pins, 40% of the period | slack >= 0 | func +0.851 ns, bist +0.282 ns, scan +11.731 ns | T17 |
| sustained pixel rate | 160 cycles a line | 160 (`bench_line_cycles`) | bench, RTL |
| load latency | 5 cycles | 5 (bench results and the interlock assertion) | bench, RTL |
| stall and pending reach every PE | within 6 cycles | 2 cycles (assertion in `pe_cluster`) | bench, RTL |
| sustained SEND rate, shift by one column | | one SEND every 5 cycles (`bench_send_cycles`) | bench, RTL |
| partition utilization | 50% | 49.5% of the core (synthesized cells with scan); 53.3% placed | P12 |
| channels between partitions | at most 30 um | 29.90 um, pitch 1,486.72 um on the met4 grid | T17 |
| scan chains | 10, at most 2,000 flops each | 8 partition chains of 1,611, chains 8 and 9 of 1,188; shift and capture simulation of the final netlists pass | T17 |
| routing layers | partition met1 to met4, top to met5 | as specified | P12, T17 |
| static IR drop | 3% per rail (2% top, 1% partition) | top 1.15%, partition 0.008% | P12, T17 |
| cells | about 81,000 placed plus 8 SRAMs (estimate) | partition 34,179 placed; top's own 20,981 placed | P12, T17 |
| electrical, ss | slew 0.5 ns | no pin over the limit | P12, T17 |
| clock skew, ss | 0.15 ns in a partition, 0.25 ns flat | partition 0.127 ns; top port skew 0.181 ns against 0.5; flat 0.285 ns (6.119 to 6.405 ns over 15,272 clock pins), **missed** | P12, T17 |
| clock transition at tt | 150 ps | partition 136 ps; top 130 ps | P12, T17 |
| DRC, LVS, antennas | clean | clean at both levels | P12, T17 |
| gate-level BIST, March C- and byte mask on each SRAM | passes | passes on the final netlists in 11,268 cycles, and each planted fault sets its own `bist_fail` bit | T17 |

Every figure comes from a run in [runs/](runs/README.rst). Figures that rest on
the SRAM's typical-only view are estimates, and so is the top's power
(158.4 mW on the workload, SRAMs at 5 mW each on top of their Liberty, T17).
The hand-off set (`build/handoff/`) was written from T17 and reads back
(`check_views: PASS`). The [integration notes](doc/integration.rst) take
every figure from T17 and P12 through tables that `scripts/integration_tables.py`
writes from the run's build.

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
| `make signoff` | both levels from the checkout to GDS with eight threads, `signoff run` on each, the project's own checks below and the hand-off set, ending with a table of every verdict and check (PASS, FAIL, or open with its `signoff/pending` key); it runs outside CI |
| `make handoff` | the top's hand-off set in `build/handoff/`: GDS, LEF, a Liberty view for each mode at ss, tt and ff, SPEF at each corner, the netlists of both levels, the partition's Liberty views, the SDC of each mode with its port delays as numbers, and a manifest with the insertion delay; read back against the layout and against each port's slack as sign-off times it (views within 20 ps at ss, tt and ff, SDC within 1 ps); `make handoff-faults` shows the read-back failing on seven wrong sets |
| `make measure-census measure-wires measure-power` | the top's cells by class and by the stage that inserted them, its long nets' layer shares and placement estimate against sign-off's extraction, and its own power by cell class from sign-off's power table, in `build/measure/` |
| `python3 scripts/integration_tables.py` | the tables of the integration notes (`doc/generated/`) from one run's build |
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
0713149, release 1.1, in 2 h 54 min (runs P12 and T17), before that at commit
91d9a37 in 2 h 50 min (runs P11 and T16), and at commit 3525007, release 1.0,
in 2 h 26 min (runs P10 and T14).

`build/` is a scratch folder; point it at a cache with a symbolic link if
you like. Every stage is redone when the content of its inputs changes.
