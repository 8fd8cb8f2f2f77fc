Rates, the select-to-pop budget pair and the partition's slew: P21, P21b and P22
=================================================================================

Release 1.6 misses two rates that the specification states, and two of the
partition's constraint items did not hold what the README and the hand-off
said. This record gives the tests that showed the misses, the mends, and
the partition runs made on the way. The runs were made on 2026-12-28 in a
working copy with six threads, beside release 1.6's own release run; none of
them is a release run.

The two rates
-------------

``tb/yaupon_cpa_rate_tb.sv`` is a second bench of the top, written from the
specification and the interface description by an engineer who did not
write the RTL. ``make check-bench-rtl`` runs it with the error-register bench
on the RTL. On release 1.6's RTL (commit a36b905, with the ``CLRERR`` patch)
every run fails:

.. code-block:: text

   EXTRA BENCH FAIL: yaupon_cpa_rate_tb +test=shift: BENCH FAIL shift after edge 559: SEND 10 taken 6 cycles after SEND 9, expected 5
   EXTRA BENCH FAIL: yaupon_cpa_rate_tb +test=self_pairs: BENCH FAIL self_pairs after edge 544: SEND 5 taken 6 cycles after SEND 4, expected 5
   EXTRA BENCH FAIL: yaupon_cpa_rate_tb +test=shift_west: BENCH FAIL shift_west after edge 565: SEND 10 taken 6 cycles after SEND 9, expected 5
   EXTRA BENCH FAIL: yaupon_cpa_rate_tb +test=reader: exited 1
   EXTRA BENCH FAIL: yaupon_cpa_rate_tb +test=reader_phase: exited 1

The reader runs stop on ``row_read_within_five`` in ``res_reader``. With the
assertions compiled out they pass: the bench saw no result-link bubble in
these runs, although a row waited six cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - release 1.6's RTL
     - this RTL
   * - ``shift``, SENDs 4 to 19
     - 5 5 5 5 5 6 6 6 3 6 6 6 3 6 6, 79 cycles, stall high 16 cycles
     - 15 intervals of 5, 75 cycles, no stall
   * - ``self_pairs``
     - 15 intervals of 6, 90 cycles, stall high 17 cycles
     - 75 cycles, no stall
   * - ``shift_west``
     - 83 cycles, stall high 12 cycles
     - 75 cycles, no stall
   * - ``reader``, ``reader_phase``
     - stop on ``row_read_within_five``
     - 17 and 48 result lines, each 160 cycles with no bubble; loader lines 160 cycles
   * - ``self_alternate``
     - (added later)
     - 75 cycles, no stall

Cause and mend of the drain: ``mem_lane`` went back to idle after every
group's second write and picked the next group only there, three cycles a
group for two port-0 writes. It now picks from the heads that the write does
not pop, in the write's own cycle. Cause and mend of the schedule:
``op_issue`` counted rows from the registered flags, a cycle after a row had
placed its write or read in the next port cycle. It now takes the loader's
``waiting_next`` and the reader's ``request_next`` and counts the cycles
t+1 to t+3 from the ops in X and D. The planted faults
``tests/faults/drain_idle_cycle.patch`` and ``port_schedule_lag.patch`` put
each cause back, and ``make check-bench-faults`` sees ``shift`` and
``reader_phase`` fail on them.

Sign-off's coverage and mutant builds of Verilator lost the writes of the
bench's inout task arguments, and ``shift`` failed there on every result
word while the plain build passed; the bench now keeps the counters by name.
``signoff run signoff/yaupon_cpa.toml --only coverage`` then passed (3 of 3)
and ``--only mutants`` passed (2 of 2) with one survivor, the slot compare of
a drain head stuck at 1 in ``u_lane_5``. The run ``self_alternate`` was
added for it: with head 1's compare stuck at 1 in every lane, ``shift`` and
``self_alternate`` fail on the landing check. Head 0's compare cannot be
caught, since head 0 is the first head whenever it is a candidate. The mutant
check was not run again after the new run.

A reviewer with only the requirements, the changed specification and the
RTL ran an exhaustive model of the hold rule (980 states) and 20,000-cycle
RTL runs of the schedule on three seeds, and found the row bounds held
(loader write at most 3 cycles after its flag, reader read at most 5). Three
smaller points are design review rows R44 to R46. No formal proof of the
schedule was made.

P21 and P21b: the partition at 0.5 ns
-------------------------------------

P21 is the partition with the new budget pair and a 0.5 ns maximum
transition in its SDCs. It stopped at global route, as the flow does when
setup misses by more than 0.1 ns:

.. code-block:: text

   Error: grt.tcl, 70 global route: setup slack -0.257 ns, hold slack 0.067 ns; detailed routing would not close

Every failing path started at ``scan_en``, which the flow leaves free and
times at the functional period. At 0.5 ns, repair had built its net to the
partition's 3,222 scan flops as a chain of about 20 buffers, 6.6 ns at ss from
the pin (at the clock
tree stage, with placement parasitics). P21b gave the flow SDC a false path
from ``scan_en`` and ``test_mode``, as the top's flow SDC has. It reached
global route at +0.055 ns setup and +0.057 ns hold, routed with no
violations, and after extraction stood at +0.116 ns and +0.037 ns, +0.105 ns
after the clock ECO's second round. It was stopped there, since it had
outgrown the partition:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - P20 (release 1.6's limits)
     - P21b (0.5 ns)
   * - buffers added by placement repair
     - 270
     - 1,311
   * - cells at routing, without fill, taps and decaps
     - 34,398
     - 39,312
   * - design area at global route
     - 268,226 um2, 55%
     - 319,712 um2, 66%
   * - setup and hold at global route
     - +0.034, +0.088 ns
     - +0.055, +0.057 ns

39,312 cells is over the partition's ceiling of 36,000, a locked limit, so
the partition keeps the kit's own slew limits and the README states the limit
that each level is held to. The cell counts were read from each run's
``8_route.odb`` with a short script; sign-off's size check was not run on
P21b.

The budget pair
---------------

On run P20's placed partition (release 1.6's constraints), timed with
placement parasitics at ss, ``mem0_cs`` reaches its pin at 2.054 ns and
``mem1_cs`` at 1.579 ns, and the worst pop path (``rx0_pop[0]`` to the stall
flag of PE 0) takes 2.99 ns. The pair gives the partition 2.75 ns and 4.0 ns
and the top 5.375 ns. In P21 the pop paths kept +0.563 ns at placement and
+0.108 ns at the clock tree stage. ``scripts/pop_pair.tcl`` ran on T44, release 1.6's top at global route
with P20's views and placement parasitics, since no top has the new RTL yet.
Release 1.6's grant and pop logic is the same gate for gate as this RTL's,
which adds only the next group's pick, behind registers:

.. code-block:: text

   u_cluster_0  mem0_cs       8.820     11.311      2.491  u_cluster_0/rx0_pop[3]
   u_cluster_1  mem1_cs       7.672     10.277      2.605  u_cluster_1/rx1_pop[3]
   worst top part 2.605 ns against 5.375 ns
   POP PAIR PASS

With the limit cut by 5 ns the same run ends in POP PAIR FAIL. It has not run
on a routed and extracted top with these budgets.

P22 is the partition with the budget pair alone and the kit's slew limits.
At global route it stands at +0.033 ns setup and +0.063 ns hold, with a
design area of 268,595 um2 (56%, P20 268,226). Its worst setup path is now
the pop into PE 0's stall flag:

.. code-block:: text

   g_pe[0].u_pe/stall_flag$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   13.847   13.814    0.033 (MET)
   mem0_cs (output)                        5.057    4.637    0.420 (MET)

It was stopped in detailed routing, to leave the cores to release 1.6's run.

What was not run
----------------

No top was laid out with the new RTL, so the top's timing with the drain's
new pick logic and the schedule's next-state flags, ``make check-pop-pair``
and flat timing are not yet known, nor is any sign-off verdict of the new
tree. The release run of this tree is the next step.
