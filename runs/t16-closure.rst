Closure run T16 and P11
=======================

``make signoff`` ran once at commit 91d9a37 from a clean clone, with
``build/`` an empty folder and eight threads, from 04:03 to 06:53 UTC (2 h 50 min).
The partition's build is run P11 and the top's run T16. The commit's flow is
that of 9542aec, the routed repair of record "T15: the clock tree matched on
its routes, and the last slew misses"; 91d9a37 only took the top's slew row out
of ``signoff/pending``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pe_cluster: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS yaupon_cpa: 31 passed; not applicable: frozen, rebuilt, faults

Both levels pass every sign-off check. Of the project's own checks, flat
timing fails on the flat skew alone:

.. code-block:: text

   clock clk at default: 15272 sinks (8 not reached), insertion delay 6.119 to 6.405 ns, mean 6.272 ns, skew 0.285 ns
   clock_skew: clk skew 0.285 ns at default exceeds the limit of 0.250 ns
   check-flat-timing: FAIL

Every other project check passes: floorplan and supply on both layouts, the
partition's skew (0.133 ns), tap latency, SRAM paths (address 2.580 ns, write
data 2.904 ns, read capture 4.078 ns, control 3.801 ns at the least), test
ports (``func`` +0.851 ns, ``bist`` +0.282 ns, ``scan`` +11.731 ns), scan
shift (10 chains, 128 bits each) and capture (256 capture flops in 384
patterns), the four-state reset (66 cycles from the first reset edge) and the
gate-level BIST (``bist_done`` at cycle 11,268 with ``bist_fail`` clear, and
each planted fault setting its own bit). The hand-off set was written from
T16 and read back (``check_views: PASS``, mean clock arrival 5.778 ns at ss,
3.261 ns at tt and 2.161 ns at ff).

The make target exited with status 2, from that check alone. Sign-off was then
run again on each level with ``--record`` on the same build (``SIGNOFF PASS
pe_cluster: 28 passed`` and ``SIGNOFF PASS yaupon_cpa: 30 passed``, the
record check being the one not applicable), and its figures are the block's
record in ``runs/signoff.csv``.

Repeats
-------

P11's partition views are byte for byte those of P10. T16's routed repair
stage gave the same counts as T15c, which ran it on T14's routed database at six
threads (the same target of 6.196 ns, one useful-skew buffer, 4, 1 and 1 nets
mended in three rounds), and sign-off reads the same setup and hold slacks to
the picosecond on both.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - T14 (release 1.0)
     - T14b
     - T16
   * - sign-off verdict, top
     - open: slack, electrical
     - open: electrical
     - PASS
   * - setup at ss, func and bist (ns)
     - -0.106, -0.113
     - +0.072
     - +0.021
   * - hold at ff (ns)
     - +0.051
     - +0.047
     - +0.015
   * - pins over the slew limit at ss
     - 15
     - 10
     - 0
   * - port skew (ns)
     - 0.327
     - 0.269
     - 0.181
   * - clock slew at tt (ps)
     - 132
     - 132
     - 130
   * - flat setup at ss, func (ns)
     - -0.121
     - +0.026
     - +0.019
   * - flat hold at ff (ns)
     - +0.051
     - +0.047
     - +0.040
   * - flat skew at ss (ns)
     - 0.576
     - 0.526
     - 0.285
   * - SRAM paths, least (ns)
     - 2.325
     - 2.325
     - 2.580
   * - test ports, bist (ns)
     - +0.345
     - +0.336
     - +0.282
   * - top's own placed cells
     - 21,005
     - 21,008
     - 20,981

The figures of T16 are sign-off's but for the flat ones, the SRAM paths and
the test ports, which are the project's checks. The SRAM figures rest on the
typical-only view and are estimates.

Still open
----------

The flat skew, 0.285 ns against 0.25 ns. Three attempts have missed it: the
tree drawn per SRAM slot and matched on placement estimates (T8), the
partition taps resized on the routes (T8 to T14b) and the whole tree matched on
the routes (T15c, T16). What is left is the spread below single clock gates.
The clock stage's third pass put a delay cell in front of some leaf buffers,
and on the routes those leaves come 0.03 to 0.16 ns after the rest of their
gate's tree. Lane 5's capture gate has one leaf at 6.401 ns and three at 6.25 ns,
the op link's gate two leaves at 6.12 ns and two at 6.31 ns. In a scratch
session on T15c's database, taking such a cell out moved its leaf 0.2 to
0.5 ns earlier, far past the target, so a finer step (a smaller cell or the
leaf buffer's size) would be needed there. It was not tried in a run.
