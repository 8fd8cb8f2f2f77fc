Release run T38 and P15
=======================

Release 1.4 is commit 8a2bfcc. ``make signoff`` ran once, with eight threads
(``SIGNOFF_THREADS=8``), in a clone made at that commit beside the project
(so that the lock check judges it) and not moved during the run, with
``build/`` an empty folder, from 15:27:40 to 18:20:44 UTC on 2026-12-27
(2 h 53 min, with short measurements and a CI run beside it for part of the
time). The partition's build is run P15 and the top's run T38.

P15's final DEF, netlist, LEF and Liberty views are byte for byte those of
P14, and its SPEF differs only in its date line. The extractions of T38's
matched database, after the routed repair's first session, and of its second
round are those of T36 and of the trial T37, equal but for the SPEF's date
line, and its third session printed the same predicted and extracted arrivals
as T37's.

Verdicts and checks
-------------------

The target ends with its own table (the rows of sign-off checks that read
``n/a`` are left out here):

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
   make signoff: PASS, all 21 rows pass

The target exits with status 0. The note on ``top_repeaters`` is the
summary's own, since that key is measured by the cell census and not by a row
of the target, and it stays open (4,114 repeaters against 4,000).

Sign-off's verdicts are ``SIGNOFF PASS pe_cluster: 29 passed; not applicable:
frozen, macros, rebuilt, levels, faults`` and ``SIGNOFF PASS yaupon_cpa: 31
passed; not applicable: frozen, rebuilt, faults``, with the lock check passed
at both levels. The top's figures: setup +0.134 ns in ``func``, +0.231 ns in
``bist`` and +11.660 ns in ``scan`` at ss, hold +0.057 ns at ff in every
mode, port skew 0.153 ns, clock slew 138.6 ps at tt, no pin over the slew
limit, IR drop 1.145%, 158.3 mW on the workload (an estimate), 2.112 m of wire
and 14,949 placed cells of the top's own. The partition's: setup +0.014 ns,
hold +0.051 ns, as in P14.

Flat timing
-----------

Flat timing over both levels passes in every mode, its skew included:

.. code-block:: text

   mode/check   flat wns   flat tns   pe_cluster   yaupon_cpa   flat-own
   func/setup      0.026      0.000        0.014        0.135      0.013
   func/hold       0.057      0.000        0.048        0.057      0.009
   scan/setup     11.672      0.000       12.752       11.673     -0.001
   scan/hold       0.057      0.000        0.048        0.057      0.009
   bist/setup      0.026      0.000        0.014        0.231      0.013
   bist/hold       0.057      0.000        0.048        0.057      0.009
   clock clk at default: 15272 sinks (8 not reached), insertion delay 6.000 to 6.242 ns, mean 6.094 ns, skew 0.242 ns
   verdict skew 0.242 ns, limit 0.25 ns: pass
   verdict unreached 0 pins, limit 0 pins: pass

The worst setup paths in ``func`` and ``bist`` are the partitions' own, as in
T36. The flat-own column of ``scan`` setup is -0.001 ns, within the check's
tolerance of -0.05 ns but below 0: its worst path starts at the ``scan_en``
input, whose port reference is the register nearest the mean over both levels
flat (6.094 ns) and nearest the mean of the top's own registers in the level
run. The partition's own hold in the level run is now +0.048 ns (T36's table:
+0.063 ns), on the input path into ``load_bytes[31]``, because its port
reference is now picked on the extracted tree as well. Sign-off's own figure
for the partition is +0.051 ns.

The eight pins that the clock does not reach are the SRAMs' tied port-1
clocks (``u_mem_0/u_macro/clk1`` to ``u_mem_7/u_macro/clk1``). In ``bist``
another 168 registers sit behind the coefficient staging gates and the op
gate that BIST holds closed (lines "stopped at
``u_cfg_decoder/g_coef[0].u_staged_gate/u_cell`` in mode bist" and the like).

The port reference, picked on the extracted tree and, by the check's short
session without the SPEF, on a tree without wires:

.. code-block:: text

   mode  corner  extracted tree                                            without wires
   func  ss      u_lane_3/load_row_1[1] 6.094 ns (mean 6.094)              u_mem_6/u_macro/clk0 6.136 ns
   scan  ss      u_lane_3/load_row_1[1] 6.094 ns (mean 6.094)              u_mem_6/u_macro/clk0 6.136 ns
   bist  ss      u_lane_4/reader_row_0[9] 6.094 ns (mean 6.094)            u_mem_1/u_macro/clk0 6.070 ns
   func  ff      u_cluster_0/g_pe[5].u_pe/g_entry[5].value[8] 2.245 ns     u_lane_5/drain_addr[1] 2.282 ns
   bist  ff      u_cluster_2/load_write_2[4] 2.246 ns                      u_lane_5/load_row_1[10] 2.304 ns

By group of the tree (``scripts/clock_groups.py`` on the ``func`` arrivals):

.. code-block:: text

   Flat clock arrivals at ss by group, run T38: 15272 clock pins, 6.000 to 6.242 ns, skew 0.242 ns; the 0.25 ns window from 6.000 ns holds 15272
   level      tap          part             on the way    pins   first    mean    last outside
   partition  u_cluster_0                                 3222   6.000   6.061   6.134       0
   partition  u_cluster_3                                 3222   6.037   6.099   6.171       0
   partition  u_cluster_2                                 3222   6.041   6.102   6.175       0
   partition  u_cluster_1                                 3222   6.043   6.104   6.177       0

The latest pins are ``u_lane_5``'s reader row registers behind slot 4's
reader gate, at 6.242 ns, as in T36 (6.246 ns).

Routed repair
-------------

The routed repair's three sessions took 920, 519 and 709 s. The second
round's changes against flat timing on their routes, and the third round's
on the last extraction of the repair (the partitions' lines and the round
figures; the record "T37: the routed clock match in three rounds" lists every
change):

.. code-block:: text

   Flat clock arrivals at ss on the matched routes: 15272 pins, 6.035 to 6.332 ns, skew 0.296 ns
   Flat clock arrivals at ss on the round_2 routes: 15272 pins, 6.009 to 6.234 ns, skew 0.226 ns
   change u_cluster_3      3222 pins, predicted 6.106 ns, extracted 6.109 ns, +0.004 ns
   change u_cluster_2      3222 pins, predicted 6.103 ns, extracted 6.101 ns, -0.002 ns
   change u_cluster_1      3222 pins, predicted 6.100 ns, extracted 6.101 ns, +0.002 ns
   change u_cluster_0      3222 pins, predicted 6.106 ns, extracted 6.104 ns, -0.002 ns
   Flat clock arrivals at ss on the mended_2 routes: 15272 pins, 5.997 to 6.239 ns, skew 0.242 ns
   change leaf_31            16 pins, predicted 6.103 ns, extracted 6.093 ns, -0.010 ns
   change leaf_66            10 pins, predicted 6.041 ns, extracted 6.075 ns, +0.034 ns
   change slot_7_free         4 pins, predicted 6.099 ns, extracted 6.117 ns, +0.018 ns
   change u_cluster_3      3222 pins, predicted 6.102 ns, extracted 6.096 ns, -0.006 ns

Cells and power
---------------

``make measure-power`` (census and power classes) on T38's final database and
sign-off's power table, at tt on the workload (estimates):

.. code-block:: text

   class              cells   internal  switching    leakage      total
   repeaters           4114     1.7369     3.4813     0.0000     5.2183
   antenna diodes      1014     0.0000     0.0000     0.0000     0.0000
   clock tree           926     3.1447     2.9882     0.0000     6.1328
   registers           2433     3.4928     0.1358     0.0000     3.6287
   other logic         5967     0.5608     0.4702     0.0000     1.0310
   rest              310751     0.0341     0.0416     0.0000     0.0756
   top cells         325205     8.9692     7.1171     0.0001    16.0864

Against T36, the clock tree has one cell more (926) and 0.09% more power
(6.1328 against 6.1275 mW), the repeaters 1 uW more, and there is one
antenna diode more. The census counts 51 hold buffers, as in T36.

Hand-off and what was not run
-----------------------------

The hand-off set was written from this run and reads back against sign-off
(``check_views: PASS``). ``make handoff-faults`` ran on it afterwards in the
release clone, and each of its seven wrong sets failed its read-back as it
should (exit status 0). ``runs/signoff.csv`` was recorded with ``signoff run
signoff/yaupon_cpa.toml --record`` in the release clone on its build, with an
output folder of its own, after the run (``SIGNOFF PASS yaupon_cpa: 30
passed``, the record check not applicable there); the partition's rows are
unchanged, since P15 repeats P14. The integration notes' tables were written again from this run
(``scripts/integration_tables.py --run "T38 and P15"``), and the layout
picture is T38's ``final.png``. ``make check-flat-faults`` was run on the
release 1.3 build while the check was written, not on this run's, and
``make measure-wires`` was not run on T38.
