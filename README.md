# Yaupon-CPA

Yaupon-CPA is the column-parallel pixel processor of a smart-camera chip: 32
processing elements that run one broadcast instruction per cycle, each on its
own 20 columns of a 640-pixel line, with a pipelined message bus between them
and line memory in eight 512x32 SRAMs. It is built in sky130hd at 80 MHz as a
strip of 6.0 by 1.2 mm. The top level `yaupon_cpa` holds the SRAMs, the
instruction, pixel and result links, configuration and memory BIST, and places
the hardened partition `pe_cluster` (eight PEs) four times.

![yaupon_cpa routed, run T48: SRAM row at the north, the SRAM band, the four partitions, the south band](doc/img/yaupon_cpa_routed.png)

The picture is the flow's own (`flow/yaupon_cpa/image_route.tcl`, `final.png`) of run T48, scaled to 1,600 pixels wide.

## Release status

Release 1.7 (commit 2b0a7ea) is **signed off**. Its release run (P24, T47
and T48) was `make signoff` with eight threads in a clone that started with
`build/` empty and was called again there as the tree moved to 2b0a7ea. It
gave `SIGNOFF PASS` at both levels and passed all 22 rows of its closing
table, with the three regression goals of
`signoff/pending` missed (record "Release 1.7 run: P24, T47 and T48").

Release 1.7 changes release 1.6 as follows:

- `CLRERR` clears only the `status_error` bits that its immediate selects,
  now in the RTL (release 1.6 made it in metal).
- The message drain picks its next group in the cycle of a group's second
  write, so a shift by one column sustains one `SEND` every five cycles.
- The port-0 schedule counts rows from the loader's and the reader's
  next-state flags, so a reader row waits at most five cycles and the result
  link has no bubble.
- The configuration CRC step is computed from registers alone, for the top's
  timing.
- The partition budgets of `mem*_cs` and `rx*_pop` form a pair that adds up
  to one period with the top's drain grant between them.
- The top's flow has a stage after the routed repair that holds the SRAM
  input paths to 1.2 ns of setup slack (`flow/yaupon_cpa/sram_margin.tcl`).

| figure | specification | releases 1.5 and 1.6 | release 1.7 |
|---|---|---|---|
| SEND rate, shift by one column (PE 31 to PE 0 at the next slot) | one `SEND` every 5 cycles | SENDs 4 to 19 taken 79 cycles apart, 75 wanted (rate bench `test=shift` on release 1.6's RTL) | 75 cycles (rate bench, RTL and final netlists) |
| reader row wait | 5 cycles at most | 6 cycles under full pixel and LD/ST traffic (`row_read_within_five` fires in rate bench runs `reader` and `reader_phase`) | 5 at most (rate bench, RTL and final netlists; the port-0 schedule proof gives at most 4) |

Release 1.6's metal fix (`flow/clrerr_select.mk`, `eco/clrerr_select.patch`,
`eco/clrerr_select_source.patch`, `signoff/yaupon_cpa_clrerr_select.toml`,
`tests/gates/error_bench.sh`) stays in the tree for the record and runs at
commit a36b905 (record "M1: the CLRERR fix on release 1.5's routed top");
`make` no longer includes it, since the function is now part of the RTL.

## Releases

| release | commit | runs | verdict |
|---|---|---|---|
| 1.7 | 2b0a7ea | P21, P21b, P22; P23, T45 (stopped in the top's routed repair); T46 (global route); P24, T47, T48 | signed off; three regression goals missed |
| 1.6 | a36b905 | M1; P19, T43, M2 (stopped); P20, T44, M3 | signed off; three regression goals missed |
| 1.5 | 83e1f1d | P18, T42 | signed off; two regression goals missed |
| 1.4 | 8a2bfcc | P15, T38 | signed off |
| 1.3 | d60a38a | P14, T36 | not signed off: flat skew open |
| 1.2 | 8b1afd4 | P13, T27 | not signed off: flat skew open |
| 1.1 | 0713149 | P12, T17 | not signed off: flat skew open |
| 1.0 | 3525007 | P10, T14 | not signed off: top slack and electrical open |

Each release's record in [runs/](runs/README.rst) gives its run and what
changed.

## RTL freeze and outline

The RTL is frozen as of commit d63c75a. Its last change, to the assertions'
start after a reset, was asked for by the top's gate-level reset run and
changes no synthesized logic. Later RTL changes need a reason from a report, a review or a failing
test. Four have come since: the `CLRERR` bit select (release 1.6), and the
drain's group pick and the port-0 schedule's row flags (design review R40
and R41), each with its failing test, and the configuration CRC step
computed from registers alone, for the top's timing (run T45), proved equal
to the step before by `yosys` equivalence. The die outline is fixed with it and never grows:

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

The figures are those of runs P24 (partition) and T48 (top), the release
1.7 run (record "Release 1.7 run: P24, T47 and T48"). Every target of the
specification below is met.

| target | specification | measured | run |
|---|---|---|---|
| clock at ss 1.60 V 100 C, OCV 5%, 375 ps | 12.5 ns, slack >= 0 | partition +0.028 ns; top +0.098 ns in func and bist, +13.818 ns in scan | P24, T48 |
| hold at ff (and every corner) | slack >= 0 | partition +0.054 ns; top +0.083 ns | P24, T48 |
| flat timing over both levels | slack >= 0 | setup at ss +0.041 ns in func and bist, +13.810 ns in scan; hold at ff +0.072 ns in every mode | P24, T48 |
| SRAM address, write-data, read-capture setup slack | >= 1.0 ns | address 2.602 ns, write data 1.189 ns, read capture 3.955 ns, control 4.716 ns at the least (estimate, typical-only SRAM view, derated) | T48 |
| test pins, 40% of the period | slack >= 0 | func +1.091 ns, bist +0.585 ns, scan +13.818 ns | T48 |
| sustained pixel rate | 160 cycles a line | 160 (`bench_line_cycles`) | bench, RTL |
| load latency | 5 cycles | 5 (bench results and the interlock assertion) | bench, RTL |
| stall and pending reach every PE | within 6 cycles | 2 cycles (assertion in `pe_cluster`) | bench, RTL |
| sustained SEND rate, shift by one column, column c to column c + 1 (PE 31 to PE 0 at the next slot) | one `SEND` every 5 cycles | 5 in the workload's pattern (`bench_send_cycles`); 75 cycles for 15 intervals with PE 31 to PE 0 at the next slot (rate bench `test=shift`) | bench, RTL and final netlists |
| partition utilization | 50% | 50.2% of the core (synthesized cells with scan, and spares); 53.9% placed | P24 |
| channels between partitions | at most 30 um | 29.90 um, pitch 1,486.72 um on the met4 grid | T48 |
| scan chains | 10, at most 2,000 flops each | 8 partition chains of 1,611, chains 8 and 9 of 1,187 and 1,188, no spare flop on a chain; shift and capture simulation of the final netlists pass | T48 |
| routing layers | partition met1 to met4, top to met5 | as specified | P24, T48 |
| static IR drop | 3% per rail (2% top, 1% partition) | top 1.137%, partition 0.007% | P24, T48 |
| cells | about 81,000 placed plus 8 SRAMs (estimate) | partition 34,623 placed; top's own 16,917 placed | P24, T48 |
| electrical, ss | slew 0.5 ns at the top, the kit's limits in the partition | top: no pin over 0.5 ns; partition: no pin over the kit's limits, about 1.49 ns at ss | P24, T48 |
| clock skew, ss | 0.15 ns in a partition, 0.25 ns flat | partition 0.136 ns; top port skew 0.173 ns against 0.5; flat 0.222 ns (6.132 to 6.354 ns over 15,271 clock pins) | P24, T48 |
| clock transition at tt | 150 ps | partition 133 ps; top 125 ps | P24, T48 |
| DRC, LVS, antennas | clean | clean at both levels | P24, T48 |
| gate-level BIST, March C- and byte mask on each SRAM | passes | passes on the final netlists in 11,268 cycles, and each planted fault sets its own `bist_fail` bit | T48 |

The top's SDCs hold it to a 0.5 ns slew; the partition is held only to the
kit's limits, since a run that held it to 0.5 ns (P21b) grew it from 34,398
to 39,312 cells at routing, over its ceiling of 36,000. Every figure comes
from a run in [runs/](runs/README.rst). Figures that rest on the SRAM's
typical-only view are estimates, and so is the top's power (157.8 mW on the
workload, SRAMs at 5 mW each on top of their Liberty, T48). The hand-off set
was written from T48 and reads back (`check_views: PASS`). The [integration
notes](doc/integration.rst) take every figure from T48 and P24 through tables
that `scripts/integration_tables.py` writes from the run's build.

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
`make model` needs the Debian package `rumur`, and `make pe_cluster-image-spares`
ImageMagick's `convert`.

## Building and testing

The test command is `.ci/run`, which runs `make ci`: the reference model's
unit checks, the generated cases against their generator, the port-0
schedule proof, its covers and their planted faults (`make formal-schedule
formal-schedule-fault formal-schedule-cover formal-schedule-cover-fault`), the testbench,
coverage and mutants at both levels (`signoff run --only
lock,design,bench,coverage,mutants`, with the extra benches of the top under
coverage and mutants), the extra benches on the RTL (`make check-bench-rtl`),
the partition flow through placement,
the top's synthesis, and `signoff run --early` on both levels.

| target | what it builds or checks |
|---|---|
| `make pe_cluster-gds pe_cluster-abstract` | the partition to GDS (with its clock skew ECO) and its hand-off views: LEF, netlist, and Liberty and SPEF at slow, typical and fast, each corner written in a session of its own, in `build/pe_cluster/` |
| `make yaupon_cpa-final` | the top through its repair on the routed database and the stage that holds the SRAM input paths to 1.2 ns of setup slack, to `final.odb`, `final.def`, `final.v`, `final.spef` and the merged `final.gds` in `build/yaupon_cpa/` |
| `make signoff` | both levels from the checkout to GDS with eight threads, `signoff run` on each, the project's own checks below and the hand-off set, ending with a table of every verdict and check (PASS, FAIL, or open with its `signoff/pending` key); it runs outside CI |
| `make handoff` | the top's hand-off set in `build/handoff/`: GDS, LEF, a Liberty view for each mode at ss, tt and ff, SPEF at each corner, the netlists of both levels, the partition's Liberty views, the SDC of each mode with its port delays as numbers, the spare-cell list of each level, and a manifest with the insertion delay; read back against the layout and against each port's slack as sign-off times it (views within 20 ps at ss, tt and ff, SDC within 1 ps, spare lists cell by cell); `make handoff-faults` shows the read-back failing on eight wrong sets |
| `make yaupon_cpa-metal-eco METAL_ECO_PATCH=eco/NAME.patch` | a metal-only fix on a released routed top (`METAL_ECO_RELEASE`, the release's build folder): the patch's pin connections applied and its nets routed with every other wire and cell as released, in `build/yaupon_cpa_metal_eco/`; `yaupon_cpa-metal-eco-check` checks a patch without routing, `yaupon_cpa-metal-eco-faults` shows six wrong patches refused, and `yaupon_cpa-metal-eco-signoff` runs the fix's own sign-off configuration with its frozen check against the release (see `eco/README.rst`) |
| `make pe_cluster-image-spares` | a picture of the routed partition with a box round each spare group |
| `make measure-census measure-wires measure-power` | the cells of both levels by class (spares by master, and the same on the final database as where they were inserted) and by the stage that inserted them, its long nets' layer shares and placement estimate against sign-off's extraction, and its own power by cell class from sign-off's power table, in `build/measure/` |
| `python3 scripts/integration_tables.py` | the tables of the integration notes (`doc/generated/`) from one run's build |
| `make check-test-ports`, `make check-tap-latency` | every west test pin's slack in each mode, and the arrival of each clock tap group at ss, tt and ff |
| `make check-layouts` | utilization, channels, pin sides, macro orientation, chain lengths and supply connection on the final layouts, and each level's spare cells: groups and cells by master, every spare input on its tie net, no spare output in use, no spare on a chain, and the reach from every logic cell to its nearest whole group against 150 um (partition) and 300 um (top) |
| `make check-flat-timing` | flat timing of both levels in `sta` with each level's final netlist and sign-off SPEF, every mode, setup at ss and hold at ff, the flat clock skew against 0.25 ns, and every register or macro clock pin that the clock does not reach, named (the SRAMs' tied port-1 clocks and, in BIST, registers behind gates that the mode holds are expected); the SPEF is read before the SDC, so the port reference is picked on the extracted tree, and the pick without parasitics is printed beside it; each slow session also writes every clock pin's arrival, which `python3 scripts/clock_groups.py` sums up by group of the tree; `make check-flat-faults` shows it failing on a netlist with one flop's clock tied low |
| `make check-sram-paths` | setup slack of every SRAM's address, write-data and read-capture paths against 1.0 ns |
| `make check-scan`, `make check-scan-capture` | shift through all ten chains, and the test-mode capture of every SRAM's input pins (384 patterns, Verilator, about 20 minutes) |
| `make check-reset-x` | four-state simulation in Icarus: no control output unknown after reset |
| `make check-bench-rtl`, `make check-bench-gates` | the top's extra benches (`tb/yaupon_cpa_error_tb.sv`, the error register; `tb/yaupon_cpa_rate_tb.sv`, the SEND rate of message patterns and the reader's rows under full pixel and LD/ST traffic) on the RTL and on the final netlists, two-state in Verilator with cell models written by Yosys from the kit's Liberty view; `make check-bench-faults` shows them failing on three planted RTL faults |
| `make check-pop-pair` | the top's part of the path from each partition's `mem<m>_cs` through the drain grant to its `rx<m>_pop`, in all four placements, against what the partition's two budgets leave (5.375 ns), and the same check failing with its limit cut by 5 ns |
| `make formal-schedule` | an unbounded proof (SymbiYosys, abc pdr) that the ten assertions of `op_issue`, `pix_loader` and `res_reader` hold for every input sequence with `bist_en` static: a loader row written within four cycles, a reader row read within five, and the line queues, the link buffer and the reader's output buffer never overrun; 24 invariants of the harness are proved with them, and none is assumed. `make formal-schedule-cover` shows with covers (smtbmc) that the states of these assertions are reached: a reader row read after four cycles of waiting and a loader row written after two, the longest waits found, a load or store held at I for a loader row, for a reader row and for both, both line queues full at once, and the reader's output buffer and the op link buffer full, all within 19 cycles, and then a whole line loaded and a whole line read, at cycles 170 and 174 with the reset, the links and the op words fixed. The blocks' own wait checks are looser than the schedule, so the harness also proves a reader wait of at most four cycles and a loader wait of at most two (`read_wait_within_four`, `load_wait_within_two`), and the covers above reach both. `make formal-schedule-bounds` covers a reader wait of five and a loader wait of four, the blocks' bounds, and fails because neither is reached; it runs outside CI. `make formal-schedule-fault` shows the proof failing on the planted fault `port_schedule_lag`, and `make formal-schedule-cover-fault` the covers failing on `port_schedule_cover` |
| `make check-bist-gates` | gate-level simulation of the final netlists in which BIST passes March C- on every SRAM |
| `make cases`, `make model` | the bench cases from the reference model, and the Murphi model of the message bus (outside CI) |

Each project check was seen to fail once on a broken input (`tests/faults/`
and `make ci-faults`). The SDC sets no clock-path slew limit
(`set_max_transition -clock_path`), so no clock-pin slew report of our own is
needed; sign-off's own clock slew check at tt applies.
`make signoff` takes about two and a half hours with eight threads; the
releases table gives its runs.

`build/` is a scratch folder; point it at a cache with a symbolic link if
you like. Every stage is redone when the content of its inputs changes.
