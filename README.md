# Yaupon-CPA

Yaupon-CPA is the column-parallel pixel processor of a smart-camera chip: 32
processing elements that run one broadcast instruction per cycle, each on its
own 20 columns of a 640-pixel line, with a pipelined message bus between them
and line memory in eight 512x32 SRAMs. It is built in sky130hd at 80 MHz as a
strip of 6.0 by 1.2 mm. The top level `yaupon_cpa` holds the SRAMs, the
instruction, pixel and result links, configuration and memory BIST, and places
the hardened partition `pe_cluster` (eight PEs) four times.

![yaupon_cpa placed: SRAM row at the north, the four partitions, the south band](doc/img/yaupon_cpa_placed.png)

The design is **not signed off**. Both levels are placed at full size on the
designed floorplan with timing met at the slow corner. The partition is routed
to GDS and its whole sign-off run (P6) passes every check but the record,
with skew of 0.216 ns over the specification's 0.15 ns. The top's
clock tree, routing, GDS and sign-off run are the next work. Every open item
is listed in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock at ss 1.60 V 100 C, OCV 5%, 375 ps | 12.5 ns, slack >= 0 | partition routed and extracted +0.093 ns (sign-off); top placed, ideal clock: func +0.441, bist +0.507, scan +18.199 (on the `RF_ENTRIES` 12 partition) | P6, T2 |
| SRAM address, write-data, read-capture setup slack | >= 1.0 ns | 4.39 to 4.62 ns, capture 3.63 ns (estimate, typical-only SRAM view, derated) | T2 |
| sustained pixel rate | 160 cycles a line | 160 (`bench_line_cycles`) | bench, RTL |
| load latency | 5 cycles | 5 (bench results and the interlock assertion) | bench, RTL |
| stall and pending reach every PE | within 6 cycles | 2 cycles (assertion in `pe_cluster`) | bench, RTL |
| sustained SEND rate, shift by one column | | one SEND every 5 cycles (`bench_send_cycles`) | bench, RTL |
| partition utilization | 50% | 50% of the core (synthesized cells with scan), 1,456.82 x 337.28 um | P4 |
| channels between partitions | at most 30 um | 29.90 um, pitch 1,486.72 um on the met4 grid | T2 |
| scan chains | 10, at most 2,000 flops each | 2 per partition of 1,611, chains 8 and 9 of 1,188 (shift simulation passes on the placed netlists) | P4, T2 |
| routing layers | partition met1 to met4, top to met5 | partition routed on met1 to met4 only | P5 |
| static IR drop | 3% per rail (2% top, 1% partition) | partition 0.007% fed over its met4 pins; top not run | P5 |
| cells | about 81,000 placed plus 8 SRAMs (estimate) | partition 31,867 synthesized at `RF_ENTRIES` 8; top's own 15,270 placed; about 143,000 in all | P4, T2 |
| hold at ff | slack >= 0 | partition +0.035 ns (sign-off); top not routed | P6 |
| clock skew, ss | 0.15 ns in a partition, 0.25 ns flat | partition 0.216 ns, latency 2.209 ns; top has no tree yet | P6 |
| DRC, LVS, antennas | clean | partition clean; top not routed | P5 |

Every figure comes from a run in [runs/](runs/README.rst). Figures that rest on
the SRAM's typical-only view are estimates.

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

| target | what it builds |
|---|---|
| `make pe_cluster-place` | partition synthesis, floorplan, grid, scan and placement in `build/pe_cluster/` |
| `make pe_cluster-abstract` | the partition's LEF and Liberty for the top |
| `make yaupon_cpa-place` | the top through placement in `build/yaupon_cpa/` |
| `make cases` | the bench cases from the reference model |
| `make model` | the Murphi model of the message bus (outside CI) |

`build/` is a scratch folder; point it at a cache with a symbolic link if
you like. Every stage is redone when the content of its inputs changes.
