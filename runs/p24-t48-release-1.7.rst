Release 1.7 run: P24, T47 and T48
==================================

Release 1.7's run is the release run of P24 and T47 (record "Release run
P24 and T47, stopped before the project's checks"), called again three times
in the same clone and build folder with ``make signoff SIGNOFF_THREADS=8``.
The flow decides by content whether a stage is redone, so no stage of P24 or
T47 was built again.

- At commit 68f09bf, with the top's record renewed from T47, both levels
  gave SIGNOFF PASS (pe_cluster 29 passed, yaupon_cpa 32 passed), and
  ``check-sram-paths`` failed. The run was stopped in gate-level BIST, once
  the other checks up to the reset run had passed.
- At commit 2b0a7ea the new stage ``8_sram_margin`` made T48 from T47's
  routed database, and everything after it ran: the final database and GDS,
  both sign-offs, every project check and the hand-off set.

The SRAM write-data margin
--------------------------

The specification asks for 1.0 ns of setup slack on every functional SRAM
address, write-data and read-capture path. T47 kept 0.653 ns on the write
data of ``u_mem_0``:

.. code-block:: text

   sram          address   write data   read capture      control  verdict
   u_mem_0         4.960        0.653          4.095        5.338  below the limit: write_data
   SRAM PATHS FAIL

The path starts at ``u_pix_loader/row_write_set``, at the band's centre,
runs 2.8 mm west through ten ``buf_16`` wire buffers to the lanes (5.9 ns),
and inside ``u_lane_0`` from an ``a221oi_4`` through six small wire buffers
(``buf_1``, two ``clkbuf_2``, ``buf_4``, two ``buf_6``; 2.0 ns) on a net with
one load. That net is one of the single-load lane nets whose repeaters grew
from T44 to T47 (record "Release run P24 and T47"). T42 had 2.705 ns on the
same check by chance: no constraint of the flow carries the 1.0 ns, and the
routed repair works to the flow SDC's zero.

``flow/yaupon_cpa/sram_margin.tcl`` is a stage on the routed database after
the routed repair. It extracts ``8_eco.odb``, gives the SRAM clock pins 1.2 ns
more setup uncertainty with ``bist_en`` held low, repairs timing with buffer
removal off, legalizes the changed cells with every other cell locked,
routes the changed nets incrementally and extracts again. A trial with
1.0 ns reached only 1.089 ns after routing, since routing took back 0.12 ns
of what repair had gained, so the stage uses 1.2 ns. In the release run:

.. code-block:: text

   With 1.2 ns of SRAM margin
   SRAM write_data  worst setup -0.545 ns from u_pix_loader/row_write_set$_DFF_P_/Q
   [INFO RSZ-0094] Found 7 endpoints with setup violations.
   [INFO RSZ-0038] Inserted 10 buffers.
   [INFO RSZ-0049] Cloned 4 instances.
   SRAM margin: 14 cells changed, 19 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   Routed and extracted, flow SDC
   SRAM address     worst setup 2.603 ns from u_pix_loader/row_write$_SDFF_PN0_/Q
   SRAM write_data  worst setup 1.191 ns from u_pix_loader/row_write_set$_DFF_P_/Q
   worst slack max 0.097
   worst slack min 0.027

The check on T48:

.. code-block:: text

   sram          address   write data   read capture      control  verdict
   u_mem_0         4.959        1.189          4.095        5.337  ok
   u_mem_6         2.602        1.870          4.132        5.885  ok
   SRAM PATHS PASS

.. list-table::
   :header-rows: 1

   * - figure
     - T47
     - T48
   * - least SRAM write-data setup slack (estimate)
     - 0.653 ns, ``u_mem_0``
     - 1.189 ns, ``u_mem_0``
   * - least SRAM address setup slack (estimate)
     - 2.602 ns
     - 2.602 ns
   * - top setup at ss, func and bist
     - +0.099 ns
     - +0.098 ns
   * - top hold at ff
     - +0.083 ns
     - +0.083 ns
   * - flat setup at ss, func
     - +0.041 ns
     - +0.041 ns
   * - placed cells of the top
     - 16,903
     - 16,917
   * - cell area of the top
     - 250,590 um2
     - 250,740 um2

The routing of the changes repeats that of ``eco.tcl``. It was not moved into
a file that both stages share, since that would have changed the inputs of
the routed repair and built it again.

Verdicts and checks
-------------------

The last call ran from 16:58 to 19:14 UTC on 2026-12-29 and ended with
every row passed:

.. code-block:: text

   SIGNOFF PASS pe_cluster: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS yaupon_cpa: 32 passed; not applicable: frozen, rebuilt
   pe_cluster-skew      0       PASS
   check-layouts        0       PASS
   check-flat-timing    0       PASS
   check-sram-paths     0       PASS
   check-test-ports     0       PASS
   check-pop-pair       0       PASS
   check-tap-latency    0       PASS
   check-scan           0       PASS
   check-scan-capture   0       PASS
   check-reset-x        0       PASS
   check-bist-gates     0       PASS
   check-bench-gates    0       PASS
   handoff              0       PASS
   make signoff: PASS, all 22 rows pass

The record check passed at both levels (16 of 16 items each), the top's
against the row recorded from T47, and the top's faults check caught its
three planted faults (``clrerr_select_lost``, ``drain_idle_cycle``,
``port_schedule_lag``).

Flat timing over both levels (ns):

.. code-block:: text

   mode/check   flat wns   flat tns   pe_cluster   yaupon_cpa   flat-own
   func/setup      0.041      0.000        0.028        0.098      0.012
   func/hold       0.072      0.000        0.053        0.092      0.018
   scan/setup     13.810      0.000       10.005       13.821      3.806
   scan/hold       0.072      0.000        0.053        0.092      0.018
   bist/setup      0.041      0.000        0.028        0.098      0.012
   bist/hold       0.072      0.000        0.053        0.092      0.018

The flat skew is 0.222 ns (6.132 to 6.354 ns over 15,271 clock pins). The
top's part of the select-to-pop path is 4.519 ns at the most, against
5.375 ns. The west test pins keep +1.091 ns in ``func``, +0.585 ns in
``bist`` and +13.818 ns in ``scan``. Scan shifts 128 bits through each of
the ten chains, capture matches 256 flops in 384 patterns, the four-state
reset run checks 66 cycles, and gate-level BIST ends in 11,268 cycles with
``bist_fail`` clear while each planted SRAM fault sets its own bit. On the
final netlists the error-register bench passes its five runs and the rate
bench its six: every shift pattern takes 75 cycles for SENDs 4 to 19 with no
stall, and the reader runs give 17 and 48 result lines of 160 cycles with no
bubble. The hand-off set reads back (``check_views: PASS``).

After the run
-------------

- The integration notes' tables were written with
  ``scripts/integration_tables.py`` from the clone's build (run "T48 and
  P24", commit 2b0a7ea).
- ``make measure-census`` on T48: 16,917 cells (4,819 repeaters, 10 of them
  from the new stage, 991 clock tree cells, 66 hold buffers). The three
  regression goals of ``signoff/pending`` stay missed.
- Not run on this build: ``make handoff-faults``, ``make check-flat-faults``,
  ``make measure-power`` and ``make measure-wires``.
