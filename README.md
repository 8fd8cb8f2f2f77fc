# Yaupon-CPA

Yaupon-CPA is the column-parallel pixel processor of a smart-camera chip: 32
processing elements that run one broadcast instruction per cycle, each on its
own 20 columns of a 640-pixel line, with a pipelined message bus between them
and line memory in eight 512x32 SRAMs. It is built in sky130hd at 80 MHz as a
strip of 6.0 by 1.2 mm. The top level `yaupon_cpa` holds the SRAMs, the
instruction, pixel and result links, configuration and memory BIST, and places
the hardened partition `pe_cluster` (eight PEs) four times.

![yaupon_cpa routed: SRAM row at the north, the SRAM band, the four partitions, the south band](doc/img/yaupon_cpa_routed.png)

The design is **not signed off**. Both levels are routed to GDS on the
designed floorplan. The partition `pe_cluster` passes its whole sign-off run
(`SIGNOFF PASS`, run P7). The top's whole run (T7) passes 27 checks, DRC,
LVS, IR drop, antennas, equivalence, gate-level simulation, the bench,
coverage and mutants among them. It fails on setup and hold of a few scan
port paths, on its clock tree's port skew and slew, and on electrical slew
of 136 pins. Flat timing over both levels misses setup on the same scan
input path and the flat skew target. Every open item is listed with its
figure in `signoff/pending`.

## RTL freeze and outline

The RTL is frozen as of commit d63c75a. Its last change, to the assertions'
start after a reset, was asked for by the top's gate-level reset run and
changes no synthesized logic. Later RTL changes need a reason from a report, a review or a failing
test. The die outline is fixed with it and never grows:

| item | value |
|---|---|
| die | 5,999.78 x 1,200.00 um, 7.20 mm2 |
| core | 5,947.34 x 1,139.68 um, from (26.22, 27.20) |
| partition | 1,456.82 x 342.72 um, four at a pitch of 1,486.72 um, channels 29.90 um |
| SRAM row | eight SRAMs at a pitch of 743.36 um along the north core edge |

The width is the SRAM row, the height a fifth of the width, and the
partition height comes from 50% utilization of its synthesized cells with
scan (49.6% measured on the final layout).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock at ss 1.60 V 100 C, OCV 5%, 375 ps | 12.5 ns, slack >= 0 | partition +0.036 ns; top func -0.530 ns, bist -0.526 ns, scan +8.561 ns (sign-off, extracted) | P7, T7 |
| hold at ff (and every corner) | slack >= 0 | partition +0.023 ns; top +0.028 ns at ff in func and bist; scan -0.076 ns at ss and -0.009 ns at ff (one path) | P7, T7 |
| flat timing over both levels | slack >= 0 | setup at ss -1.508 ns in func and bist, +7.781 ns in scan; hold at ff +0.028 ns in every mode | T7 |
| SRAM address, write-data, read-capture setup slack | >= 1.0 ns | address 3.42 to 6.29 ns, write data 2.60 to 5.05 ns, read capture 3.47 to 4.63 ns, chip select and write enable 4.35 to 6.40 ns (estimate, typical-only SRAM view, derated) | T7 |
| sustained pixel rate | 160 cycles a line | 160 (`bench_line_cycles`) | bench, RTL |
| load latency | 5 cycles | 5 (bench results and the interlock assertion) | bench, RTL |
| stall and pending reach every PE | within 6 cycles | 2 cycles (assertion in `pe_cluster`) | bench, RTL |
| sustained SEND rate, shift by one column | | one SEND every 5 cycles (`bench_send_cycles`) | bench, RTL |
| partition utilization | 50% | 49.6% of the core (synthesized cells with scan); 52.8% placed | P7 |
| channels between partitions | at most 30 um | 29.90 um, pitch 1,486.72 um on the met4 grid | T7 |
| scan chains | 10, at most 2,000 flops each | 8 partition chains of 1,611, chains 8 and 9 of 1,188; shift simulation of the final netlists passes | T7 |
| routing layers | partition met1 to met4, top to met5 | as specified | P7, T7 |
| static IR drop | 3% per rail (2% top, 1% partition) | top 1.17%, partition 0.007% | P7, T7 |
| cells | about 81,000 placed plus 8 SRAMs (estimate) | partition 34,244 placed; top's own 20,966 placed; 131,613 logic cells over both levels | P7, T7 |
| clock skew, ss | 0.15 ns in a partition, 0.25 ns flat | partition 0.124 ns; flat 2.221 ns (4.995 to 7.217 ns over 15,272 clock pins) | P7, T7 |
| DRC, LVS, antennas | clean | clean at both levels | P7, T7 |
| gate-level BIST, March C- on each SRAM | passes | passes on the final netlists, and finds a stuck bit in SRAM 3 | T7 |

Every figure comes from a run in [runs/](runs/README.rst). Figures that rest on
the SRAM's typical-only view are estimates, and so is the top's power
(158 mW on the workload, SRAMs at 5 mW each on top of their Liberty).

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
| `make signoff` | both levels from the checkout to GDS, `signoff run` on each, then the project's own checks below; it takes about two hours and runs outside CI |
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
`make signoff` has not yet run through from a clean checkout in one piece;
its stages and checks have each run on the databases of the runs above.

`build/` is a scratch folder; point it at a cache with a symbolic link if
you like. Every stage is redone when the content of its inputs changes.
