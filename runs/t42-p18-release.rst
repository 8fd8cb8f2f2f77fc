Release run T42 and P18
=======================

``make signoff`` ran once for release 1.5, with eight threads
(``SIGNOFF_THREADS=8``), in a clone made at commit 83e1f1d beside the project
(so that the lock check judges it) and not moved during the run, with
``build/`` an empty folder, from 00:24:39 to 03:01:27 UTC on 2026-12-28
(2 h 37 min). The partition's build is run P18 and the top's run T42. Both
levels gave ``SIGNOFF PASS`` and the closing table passed all 21 rows.

Two figures that release 1.4 kept are still missed, the top's repeaters and
its clock tree cells (below), so release 1.5 is not signed off by its own
terms, and they stay in ``signoff/pending``.

P18 printed the same sign-off figures as P17, and T42's stage logs are the
same as T40's through the second round of the routed repair. The third round
differs by the hold repair of commit 83e1f1d:

.. code-block:: text

   Inputs held at ff from the mean 2.183 ns, reference 2.222 ns
   [INFO RSZ-0046] Found 10 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.

Verdicts and checks
-------------------

The target's own table (rows of sign-off checks that read ``n/a`` left out):

.. code-block:: text

   row                  status  result  detail
   -------------------  ------  ------  ------
   pe_cluster sign-off  PASS    PASS
   yaupon_cpa sign-off  PASS    PASS
   pe_cluster-skew      0       PASS
   check-layouts        0       PASS
   check-flat-timing    0       PASS
   check-sram-paths     0       PASS
   check-test-ports     0       PASS
   check-tap-latency    0       PASS
   check-scan           0       PASS
   check-scan-capture   0       PASS
   check-reset-x        0       PASS
   check-bist-gates     0       PASS
   handoff              0       PASS
   note: pending key top_repeaters matches no row that fails, so it is stale once its item is met
   note: pending key flat_hold_margin matches no row that fails, so it is stale once its item is met
   note: pending key top_repeaters_kept matches no row that fails, so it is stale once its item is met
   note: pending key top_clock_cells matches no row that fails, so it is stale once its item is met
   make signoff: PASS, all 21 rows pass

Sign-off's verdicts are ``SIGNOFF PASS pe_cluster: 29 passed; not
applicable: frozen, macros, rebuilt, levels, faults`` and ``SIGNOFF PASS
yaupon_cpa: 31 passed; not applicable: frozen, rebuilt, faults``, with the
lock check and the record check (16 of 16 items) passed at both levels. The
pending notes are project keys that no row of the table measures;
``flat_hold_margin`` has been taken out since the run, because flat hold is
met.

Flat timing
-----------

``make check-flat-timing`` on both levels' final netlists and sign-off's
extraction (ns):

.. code-block:: text

   mode/check   flat wns   flat tns   pe_cluster   yaupon_cpa   flat-own
   func/setup      0.037      0.000        0.025        0.109      0.012
   func/hold       0.075      0.000        0.059        0.082      0.016
   scan/setup     11.005      0.000       12.713       10.989      0.017
   scan/hold       0.075      0.000        0.059        0.082      0.016
   bist/setup      0.037      0.000        0.025        0.109      0.012
   bist/hold       0.076      0.000        0.059        0.082      0.017

The worst flat hold path is op_data[18] into u_op_issue/next_word[18]. The
flat clock skew at ss is 0.231 ns over 15,272 clock pins (6.125 to
6.356 ns, limit 0.25 ns), the latest pins being the committed coefficient
registers of u_cfg_decoder. By group (``scripts/clock_groups.py``):

.. code-block:: text

   level      tap          part             on the way    pins   first    mean    last outside
   partition  u_cluster_0                                 3222   6.125   6.177   6.242       0
   partition  u_cluster_3                                 3222   6.164   6.215   6.280       0
   partition  u_cluster_2                                 3222   6.176   6.227   6.292       0
   partition  u_cluster_1                                 3222   6.181   6.232   6.297       0

Against T40, u_cluster_0 arrives 15 ps earlier (6.140 ns first in T40) and
the other copies 2 to 3 ps earlier. The third round of the routed repair
swaps tap cells once more, and its routes now include the hold buffers; the
trial T41 showed the same shift, and its cause was not read further.

Spare cells
-----------

The layout check's spare sections on the final layouts:

.. code-block:: text

   spare groups: 36, 396 cells (1.2% of 33,285 logic cells)
   spares on the scan chains: none, the traces pass 3222 flops in chains of 1611, 1611
   spare reach: 125.0 um from input2377 to group 5, limit 150 um

   spare groups: 46, 506 cells (3.6% of 14,001 logic cells)
   spares on the scan chains: none, the traces pass 15264 flops in chains of 1611, 1611, 1611, 1611, 1611, 1611, 1611, 1611, 1188, 1188
   spare reach: 283.8 um from wire23939 to group 21, limit 300 um

Each level holds its groups by master as the specification sets them (two
``inv_2``, two ``nand2_2`` and two ``nor2_2`` a group, one of each other
kind). The census finds 506 spares at the top on the final database, as
inserted at ``5_spares``.

Kept figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - kept from release 1.4
     - T42
   * - top setup at ss, func / bist
     - at least +0.100 ns
     - +0.109 / +0.109 ns
   * - top hold at ff, every mode
     - at least +0.050 ns
     - +0.082 ns
   * - partition setup at ss, hold at ff
     - 0, +0.050 ns
     - +0.025, +0.058 ns
   * - partition skew at ss, clock transition at tt
     - 0.15 ns, 150 ps
     - 0.111 ns, 131 ps
   * - flat setup, hold, skew
     - 0, +0.050 ns, 0.25 ns
     - +0.037, +0.075, 0.231 ns
   * - top repeaters
     - about 4,130
     - 4,150 (missed)
   * - top diodes
     - about 1,100
     - 1,006
   * - top clock tree cells
     - 944
     - 964 (missed)
   * - the clock's own power at tt
     - 6.256 mW (T38's 6.133 plus 2%)
     - 6.095 mW (estimate)
   * - IR drop, top and partition
     - 2%, 1%
     - 1.135%, 0.008%

The census gives the same repeater and clock tree counts as T40 (4,150 and
964), with 44 hold buffers against 34. Their causes, as far as they were
found, are in the record "T41 to T41c: hold after the routed clock match,
and the top's tree cells" and in ``signoff/pending``.

After the run
-------------

- ``make handoff-faults`` in the clone: each of the eight wrong sets fails its
  read-back (exit 0).
- ``make measure-census measure-power`` in the clone: the cell classes and
  power by class of the README's table.
- ``signoff run`` on each level with ``--record``, one after the other, each
  with its own ``--out``: ``runs/signoff.csv`` written from this run.
- ``make pe_cluster-image-spares``'s script on P18's build, and the top's
  ``final.png``, both scaled to 1,600 pixels for the README.
- The integration notes' tables written with ``scripts/integration_tables.py``
  from the clone's build.

``make check-flat-faults`` and ``make measure-wires`` were not run on this
build.
