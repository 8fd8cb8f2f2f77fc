Release run T14 and P10, and T14b
==================================

Release 1.0 is commit 3525007. ``make signoff`` ran once at that commit from a
clean clone, with ``build/`` empty and eight threads pinned. It started at
23:16 UTC on 2026-12-25 and ended at 01:42 UTC on 2026-12-26, 2 h 26 min in
one piece, with exit status 2 from the flat timing check. The clone's working
tree was still clean at the end. The partition's build is run P10 and the
top's run T14.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - partition synthesis to clock tree and global route
     - 6 min
   * - partition detailed routing
     - 26 min
   * - partition skew ECO and reroute, GDS and views
     - 16 min
   * - top synthesis to band placement
     - 5 min
   * - top clock tree
     - 9 min
   * - top global route
     - 3 min
   * - top detailed routing
     - 12 min
   * - top repair on the routed database
     - 10 min
   * - sign-off runs, project checks and hand-off set
     - about 55 min

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS pe_cluster: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN yaupon_cpa (not signed off): 29 passed; open: slack, electrical;
                not applicable: frozen, rebuilt, faults

P10 repeats P8 and P9 in every sign-off figure: setup +0.014 ns, hold
+0.051 ns, skew 0.127 ns, clock slew 136 ps at tt, 21.1 mW, 34,179 placed
cells, IR drop 0.0077%.

T14's global route came out as T10's, to the last figure (-0.026 ns, no
overflow), and its repair stage then matched run T13d (record "T13: detours,
useful skew and wire buffers in the routed repair"):

.. code-block:: text

   fail setup/func/ss_100C_1v60 -0.10564 ns (at least 0), op_data[36] to u_op_issue/head_decode[13]$_DFFE_PP_/D; 2 of 6283 endpoints miss
   fail setup/bist/ss_100C_1v60 -0.11341 ns (at least 0), op_data[36] to u_op_issue/head_decode[13]$_DFFE_PP_/D; 2 of 5600 endpoints miss
   fail slew/func/ss_100C_1v60 15 pins over; worst wire20299/A 0.6046 ns (at most 0.5), wire20297/A 0.5831 ns (at most 0.5)

Both are listed in ``signoff/pending`` at that commit, so the verdict is open
and not failed. Hold is +0.051 ns, port skew 0.327 ns, clock slew 132 ps at
tt, power 158.4 mW, IR drop 1.15%, and DRC, LVS, antennas, equivalence, the
gate-level runs, the bench, coverage and mutants pass. The top has 21,005
placed cells of its own.

The project checks pass but for flat timing: floorplan and supply, partition
skew, SRAM paths (address 2.325 ns, write data 2.831 ns, read capture
4.036 ns, control 3.549 ns at the least, estimates), test ports (+0.935 ns in
``func``, +0.345 ns in ``bist``, +11.653 ns in ``scan``), tap latencies, scan
shift, scan capture (256 capture flops in 384 patterns), the four-state reset
(66 cycles), and the gate-level BIST (``bist_done`` at cycle 11,268, and each
planted fault sets its own bit). Flat timing failed on setup (-0.121 ns in
``func`` and ``bist``), on the flat skew (0.576 ns), and on the comparison
with each level's own figures, which is explained below. The hand-off set was
written from T14 and read back:

.. code-block:: text

   manifest: 13 files, mean clock arrival ss_100C_1v60 5.698 ns, tt_025C_1v80 3.220 ns, ff_n40C_1v95 2.133 ns
   check_views: PASS

T14b
----

Commit 26ac7ff changed the routed repair stage as run T13g had tried it on
T10's routes: useful skew after the electrical repair, with estimated wire,
a bound at the ports and a measured choice of cell, and a repeater every
500 um on band nets still over the slew limit. T14b is that stage run on
T14's routed database, at eight threads, in a build of its own whose other
stages are T14's, followed by ``final``, ``signoff run --record`` and the
project checks. It is not a ``make signoff`` run. Its figures repeat T13g's:

.. code-block:: text

   SIGNOFF OPEN yaupon_cpa (not signed off): 29 passed; open: electrical;
                not applicable: frozen, rebuilt, faults, record

Setup is +0.072 ns in ``func`` and ``bist`` and +11.665 ns in ``scan``, hold
+0.047 ns, port skew 0.269 ns, clock slew 132 ps at tt. Ten pins stay over
the slew limit at ss, worst ``wire20297/A`` at 0.636 ns, and none at tt or ff.

Level figures of the flat check
-------------------------------

The flat check compares its figures with each level timed alone, and on T14
it gave the top alone -0.486 ns of setup and -0.427 ns of hold, against
sign-off's -0.106 and +0.051 ns on the same database and SPEF. The level run
read each corner's SPEF with ``read_spef -name``, and the timing did not use
parasitics stored under that name. Its clock nets carried no wire, the top's
tree came out about 2.5 ns faster than the partition views assume, and every path
across the two levels moved. Read as sign-off reads it (``-corner`` only), the
top alone gives +0.034 ns of setup and +0.046 ns of hold on T14b. The same
reading is the likely cause of the level figures that T10b's flat check could
not explain, which were not rerun. With the corrected level run, T14b's flat timing meets setup and hold
in every mode and fails on the flat skew alone:

.. code-block:: text

   mode/check   flat wns   flat tns   pe_cluster   yaupon_cpa   flat-own  verdict
   func/setup      0.026      0.000        0.014        0.034      0.012  ok
   func/hold       0.047      0.000        0.063        0.046      0.001  ok
   scan/setup     11.601      0.000       12.747       11.601     -0.000  ok
   bist/setup      0.026      0.000        0.014        0.072      0.012  ok
   clock_skew: clk skew 0.526 ns at default exceeds the limit of 0.250 ns

The other project checks of T14b pass: SRAM paths (address 2.325 ns, write
data 2.848 ns, read capture 4.035 ns, control 3.546 ns, estimates), test
ports (+0.826 ns in ``func``, +0.336 ns in ``bist``, +11.665 ns in ``scan``),
and the rest as in T14.

.. list-table::
   :header-rows: 1

   * - figure (ss unless named)
     - T10b
     - T14 (release 1.0)
     - T14b
   * - setup ``func``, ``bist`` (ns)
     - -0.161, -0.020
     - -0.106, -0.113
     - +0.072, +0.072
   * - hold at ff (ns)
     - +0.034
     - +0.051
     - +0.047
   * - pins over 0.5 ns slew, worst (ns)
     - 25, 1.418
     - 15, 0.605
     - 10, 0.636
   * - flat setup ``func`` (ns)
     - -0.161
     - -0.121
     - +0.026
   * - flat skew (ns)
     - 0.541
     - 0.576
     - 0.526
   * - port skew (ns), clock slew at tt (ps)
     - 0.280, 125
     - 0.327, 132
     - 0.269, 132

Not checked
-----------

No hand-off set was written from T14b, and its gate-level BIST and scan runs
used T14b's netlist with P10's. The level figures of T14's own flat check
were not rerun with the corrected level run. The fault check of the level
run (``check-parasitics-faults``) was run on T14b after the correction.
