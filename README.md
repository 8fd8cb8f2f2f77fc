# Yaupon-CPA

Yaupon-CPA is the column-parallel pixel processor of a smart-camera chip: 32
processing elements that run one broadcast instruction per cycle, each on its
own 20 columns of a 640-pixel line, with a pipelined message bus between them
and line memory in eight 512x32 SRAMs. It is built in sky130hd at 80 MHz as a
strip of 6.0 by 1.2 mm. The top level `yaupon_cpa` holds the SRAMs, the
instruction, pixel and result links, configuration and memory BIST, and places
the hardened partition `pe_cluster` (eight PEs) four times.

![yaupon_cpa routed, run T36: SRAM row at the north, the SRAM band, the four partitions, the south band](doc/img/yaupon_cpa_routed.png)

The picture is the flow's own (`flow/yaupon_cpa/image_route.tcl`, `final.png`) of run T36, scaled to 1,600 pixels wide.

Release 1.3 is commit d60a38a. Both levels pass sign-off there, and flat
timing over both levels now meets setup and hold in every mode. The design is
still **not signed off**, because the flat clock skew is 0.278 ns against the
specification's 0.25 ns. `make signoff` ran once from a clean clone with
`build/` empty and eight threads, from 09:37 to 13:55 UTC (runs P14 and T36,
record "Release run T36 and P14"). The clone was started at d34f12f and moved
to d60a38a while the partition was being built, before any stage that reads
the files that differ, which are only the top's routed repair; the record
gives the times. Its verdicts are `SIGNOFF PASS pe_cluster: 29 passed` and
`SIGNOFF PASS yaupon_cpa: 31 passed`, with the lock check passed at both
levels. Every other project check passes, and the hand-off set written from
T36 reads back. The open items are in `signoff/pending`. Release 1.2 (commit
8b1afd4, runs P13 and T27), release 1.1 (commit 0713149, runs P12 and T17)
and release 1.0 (commit 3525007, runs P10 and T14) came before it. P14 repeats
P13 and P12, the partition of all three, and release 1.3 changes only the
top's repair on the routed database.

| figure | release 1.2 (T27) | release 1.3 (T36) |
|---|---|---|
| flat setup at ss, func / bist / scan | -0.008 (**missed**) / +0.026 / +11.500 ns | +0.026 / +0.026 / +11.628 ns |
| flat hold at ff, func / bist / scan | +0.016 ns in each | +0.061 ns in each |
| flat skew at ss | 0.360 ns, 5.966 to 6.327 ns (**missed**) | 0.278 ns, 5.968 to 6.246 ns (**missed**, limit 0.25 ns) |
| top setup at ss, func / bist / scan | +0.107 / +0.190 / +11.652 ns | +0.125 / +0.187 / +11.656 ns |
| top hold at ff, worst mode | +0.016 ns | +0.060 ns |
| repeaters of repair at the top | 4,116 | 4,114 (target 4,000, **missed**) |
| antenna diodes at the top | 1,014 | 1,013 |
| clock tree cells at the top | 938 | 925 |
| the top's placed cells | 14,963 | 14,947 |
| the top's own power at tt on the workload (estimate) | 16.085 mW: repeaters 5.220, clock 6.130, registers 3.629, other logic 1.031, rest 0.076 | 16.080 mW: repeaters 5.217, clock 6.128, registers 3.629, other logic 1.031, rest 0.076 |
| IR drop at the top | 1.145% | 1.145% |
| routed wire at the top | 2.110 m | 2.111 m |

The cell classes are those of `make measure-census` on each final database
and the power classes those of `scripts/power_classes.py` on sign-off's power
table, at tt on the workload (estimates). The flat figures are those of
`make check-flat-timing` in each release run.

What changed in the top's flow from release 1.2 to 1.3 (record "T28 to T35:
the reset input and the band's clock spread in flat timing"):

- The routed repair runs in two sessions. A net that the clock match changes
  keeps its extracted wire as its load, where the box estimate had made slots
  2 and 3 come out 0.08 ns early, and no tap may end more than 30 ps above
  the target.
- The second session times both levels flat and matches every part and
  partition tap again with the flat offset. A part still late at its fastest
  loses its last delay cell, which took the one-cell leaves out of the late
  end of the spread.
- `rst_n`'s port buffer drives the south band's loads itself, and a `buf_16`
  beside it the centre channel alone. Timing repair gives the op link and
  `rst_n` 0.15 ns of input margin over the top's mean, since the flat check
  picks its port reference before it reads the parasitics (in T27 0.152 ns
  after sign-off's).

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

The figures are those of runs P14 (partition) and T36 (top) of release 1.3's
run. P14 repeats P13 and P12 byte for byte (records in [runs/](runs/README.rst)).

| target | specification | measured | run |
|---|---|---|---|
| clock at ss 1.60 V 100 C, OCV 5%, 375 ps | 12.5 ns, slack >= 0 | partition +0.014 ns; top +0.125 ns in func, +0.187 ns in bist, +11.656 ns in scan | P14, T36 |
| hold at ff (and every corner) | slack >= 0 | partition +0.051 ns; top +0.060 ns | P14, T36 |
| flat timing over both levels | slack >= 0 | setup at ss +0.026 ns in func and bist, +11.628 ns in scan; hold at ff +0.061 ns in every mode | P14, T36 |
| SRAM address, write-data, read-capture setup slack | >= 1.0 ns | address 5.084 ns, write data 2.959 ns, read capture 4.091 ns, control 3.434 ns at the least (estimate, typical-only SRAM view, derated) | T36 |
| test pins, 40% of the period | slack >= 0 | func +1.096 ns, bist +0.239 ns, scan +11.656 ns | T36 |
| sustained pixel rate | 160 cycles a line | 160 (`bench_line_cycles`) | bench, RTL |
| load latency | 5 cycles | 5 (bench results and the interlock assertion) | bench, RTL |
| stall and pending reach every PE | within 6 cycles | 2 cycles (assertion in `pe_cluster`) | bench, RTL |
| sustained SEND rate, shift by one column | | one SEND every 5 cycles (`bench_send_cycles`) | bench, RTL |
| partition utilization | 50% | 49.5% of the core (synthesized cells with scan); 53.3% placed | P14 |
| channels between partitions | at most 30 um | 29.90 um, pitch 1,486.72 um on the met4 grid | T36 |
| scan chains | 10, at most 2,000 flops each | 8 partition chains of 1,611, chains 8 and 9 of 1,188; shift and capture simulation of the final netlists pass | T36 |
| routing layers | partition met1 to met4, top to met5 | as specified | P14, T36 |
| static IR drop | 3% per rail (2% top, 1% partition) | top 1.14%, partition 0.008% | P14, T36 |
| cells | about 81,000 placed plus 8 SRAMs (estimate) | partition 34,179 placed; top's own 14,947 placed | P14, T36 |
| electrical, ss | slew 0.5 ns | no pin over the limit | P14, T36 |
| clock skew, ss | 0.15 ns in a partition, 0.25 ns flat | partition 0.127 ns; top port skew 0.154 ns against 0.5; flat 0.278 ns (5.968 to 6.246 ns over 15,272 clock pins), **missed** | P14, T36 |
| clock transition at tt | 150 ps | partition 136 ps; top 139 ps | P14, T36 |
| DRC, LVS, antennas | clean | clean at both levels | P14, T36 |
| gate-level BIST, March C- and byte mask on each SRAM | passes | passes on the final netlists in 11,268 cycles, and each planted fault sets its own `bist_fail` bit | T36 |

Every figure comes from a run in [runs/](runs/README.rst). Figures that rest on
the SRAM's typical-only view are estimates, and so is the top's power
(158.3 mW on the workload, SRAMs at 5 mW each on top of their Liberty, T36).
The hand-off set (`build/handoff/`) was written from T36 and reads back
(`check_views: PASS`), and `make handoff-faults` fails each of its seven wrong
sets on it. The [integration notes](doc/integration.rst) take
every figure from T36 and P14 through tables that `scripts/integration_tables.py`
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
| `make check-flat-timing` | flat timing of both levels in `sta` with each level's final netlist and sign-off SPEF, every mode, setup at ss and hold at ff, and the flat clock skew against 0.25 ns; each slow session also writes every clock pin's arrival, which `python3 scripts/clock_groups.py` sums up by group of the tree |
| `make check-sram-paths` | setup slack of every SRAM's address, write-data and read-capture paths against 1.0 ns |
| `make check-scan`, `make check-scan-capture` | shift through all ten chains, and the test-mode capture of every SRAM's input pins (384 patterns, Verilator, about 20 minutes) |
| `make check-reset-x` | four-state simulation in Icarus: no control output unknown after reset |
| `make check-bist-gates` | gate-level simulation of the final netlists in which BIST passes March C- on every SRAM |
| `make cases`, `make model` | the bench cases from the reference model, and the Murphi model of the message bus (outside CI) |

Each project check was seen to fail once on a broken input (`tests/faults/`
and `make ci-faults`). The SDC sets no clock-path slew limit
(`set_max_transition -clock_path`), so no clock-pin slew report of our own is
needed; sign-off's own clock slew check at tt applies.
`make signoff` ran through in one piece at commit d60a38a, release 1.3, in
4 h 17 min (runs P14 and T36, in a clone moved to d60a38a from d34f12f before
the top's repair, whose script alone differs; see its record), from a clean
checkout at commit 8b1afd4, release 1.2, in 3 h 42 min (runs P13 and T27, with other runs beside
it for part of the time), at commit 0713149, release 1.1, in 2 h 54 min (runs P12 and T17), before that at commit
91d9a37 in 2 h 50 min (runs P11 and T16), and at commit 3525007, release 1.0,
in 2 h 26 min (runs P10 and T14).

`build/` is a scratch folder; point it at a cache with a symbolic link if
you like. Every stage is redone when the content of its inputs changes.
