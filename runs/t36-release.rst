Release run T36 and P14
=======================

Release 1.3 is commit d60a38a. ``make signoff`` ran once, with eight threads
(``SIGNOFF_THREADS=8``), in a clean clone beside the project (so that the
lock check judges it) with ``build/`` an empty folder, from 09:37:34 to
13:54:35 UTC on 2026-12-27 (4 h 17 min, with trial runs beside it for part of
the time). The partition's build is run P14 and the top's run T36.

The clone was made at commit d34f12f. While the partition was being built it
was moved, by ``git pull``, to f7e3bac at 10:28:26, to b6f0544 at 10:36:36 and
to d60a38a at 10:51:20 UTC, as the trials T33 to T35 found faults in the
second session of the routed repair (record "T28 to T35"). The three commits
change only ``flow/yaupon_cpa/eco.tcl``, which the top's routed repair alone
reads, and that stage started at 11:42 with its inputs hashed from d60a38a.
Every earlier stage read the same files at all four commits, so the run is
the one that a clean clone at d60a38a gives. No file was changed by hand.

P14's final DEF, netlist, LEF and Liberty views are byte for byte those of P13
and P12. T36's flat clock arrivals on the repair's own extraction are those of
the trial T35 to 0.1 ps (5.966 to 6.243 ns), which ran the same second session
on T29's matched routes.

Verdicts and checks
-------------------

The target ends with its own table (the rows of sign-off checks that read
``n/a`` are left out here):

.. code-block:: text

   row                  status  result            detail
   -------------------  ------  ----------------  ------
   pe_cluster sign-off  PASS    PASS
   yaupon_cpa sign-off  PASS    PASS
   pe_cluster-skew      0       PASS
   check-layouts        0       PASS
   check-flat-timing    2       open (flat_skew)  0.360 ns flat skew over all 15,272 register and macro clock pins at ss agains...
   check-sram-paths     0       PASS
   check-test-ports     0       PASS
   check-tap-latency    0       PASS
   check-scan           0       PASS
   check-scan-capture   0       PASS
   check-reset-x        0       PASS
   check-bist-gates     0       PASS
   handoff              0       PASS
   note: pending key top_repeaters matches no row that fails, so it is stale once its item is met
   make signoff: FAIL on 1 of 21 rows: check-flat-timing open (flat_skew)

The target exits with status 2. The open row's detail is the text of
``signoff/pending`` at the release commit, still T27's; the file now holds
T36's figures. The note on ``top_repeaters`` is the summary's own, since that
key is measured by the cell census and not by a row of the target.

Sign-off's verdicts are ``SIGNOFF PASS pe_cluster: 29 passed; not applicable:
frozen, macros, rebuilt, levels, faults`` and ``SIGNOFF PASS yaupon_cpa: 31
passed; not applicable: frozen, rebuilt, faults``. The lock check passed at
both levels. The top's figures: setup +0.125 ns in ``func``, +0.187 ns in
``bist`` and +11.656 ns in ``scan`` at ss, hold +0.060 ns at ff in every mode,
port skew 0.154 ns, clock slew 138.6 ps at tt, no pin over the slew limit, IR
drop 1.145%, 158.3 mW on the workload (an estimate), 2.111 m of wire and
14,947 placed cells of the top's own. The partition's: setup +0.014 ns, hold
+0.051 ns, as in P13.

Flat timing over both levels meets setup and hold in every mode, and misses
only on its skew:

.. code-block:: text

   mode/check   flat wns   flat tns   pe_cluster   yaupon_cpa   flat-own
   func/setup      0.026      0.000        0.014        0.125      0.013
   func/hold       0.061      0.000        0.063        0.060      0.000
   scan/setup     11.628      0.000       12.747       11.552      0.076
   scan/hold       0.061      0.000        0.063        0.060      0.000
   bist/setup      0.026      0.000        0.014        0.184      0.013
   bist/hold       0.061      0.000        0.063        0.060      0.000
   clock clk at default: 15272 sinks (8 not reached), insertion delay 5.968 to 6.246 ns, mean 6.086 ns, skew 0.278 ns
   port reference u_mem_6/u_macro/clk0: late arrival 6.136 ns, mean of all sinks 6.086 ns

The worst flat setup paths are the partitions' own (``select_fields[2]`` into
``g_pe[1]``'s register file, +0.026 ns flat, +0.014 ns in the partition
alone). The 20 worst endpoints in ``func`` are all inside the partitions, so
the op link and ``rst_n`` inputs keep more than +0.066 ns flat. The flat
session's reference register is 0.050 ns after the mean (T27: 0.117 ns).

.. code-block:: text

   Flat clock arrivals at ss by group, run T36: 15272 clock pins, 5.968 to 6.246 ns, skew 0.278 ns; the 0.25 ns window from 5.996 ns holds 15261
   level      tap          part             on the way    pins   first    mean    last outside
   top        slot_7       slot_7_free                       4   5.968   5.969   5.970       4
   partition  u_cluster_1                                 3222   5.994   6.055   6.128       7
   partition  u_cluster_0                                 3222   6.019   6.080   6.153       0
   partition  u_cluster_3                                 3222   6.031   6.092   6.164       0
   partition  u_cluster_2                                 3222   6.041   6.102   6.175       0

The skew stands in ``signoff/pending`` under ``flat_skew`` with this figure
and its two limiting groups: slot 7's four free registers, which the second
session put at 6.101 ns after taking out their delay cell, and partition 1,
centred 0.046 ns early behind a ``buf_16`` tap that the second round only
sizes up, with no delay cell to swap.

Cells and power
---------------

``make measure-power`` (census and power classes) on T36's final database and
sign-off's power table, at tt on the workload (estimates):

.. code-block:: text

   class              cells   internal  switching    leakage      total
   repeaters           4114     1.7369     3.4802     0.0000     5.2171
   antenna diodes      1013     0.0000     0.0000     0.0000     0.0000
   clock tree           925     3.1475     2.9800     0.0000     6.1275
   registers           2433     3.4928     0.1358     0.0000     3.6286
   other logic         5967     0.5608     0.4703     0.0000     1.0311
   rest              310748     0.0341     0.0416     0.0000     0.0756
   top cells         325200     8.9720     7.1078     0.0001    16.0799

Against T27 (5.2199, 6.1297, 3.6286, 1.0311 and 0.0755 mW), every class is
at or below release 1.2's but the rest of the cells (fill, taps and ties),
0.1 uW above. The census counts 51 hold buffers, as in T27.

Hand-off and what was not run
-----------------------------

The hand-off set was written from this run and reads back against sign-off
(``check_views: PASS``). ``make handoff-faults`` ran on it afterwards in the
release clone, from 13:58 to 14:00 UTC, and each of its seven wrong sets
(LEF, GDS, netlist, manifest, the ss and tt Liberty views, the SDC) failed its
read-back as it should (exit status 0). ``runs/signoff.csv`` was recorded with
``signoff run signoff/yaupon_cpa.toml --record`` in a clone at d60a38a beside
the project, on a copy of this run's build (``SIGNOFF PASS yaupon_cpa: 30
passed``, the record check not applicable there); the partition's rows are
unchanged, since P14 repeats P13. The integration notes' tables were written
again from this run (``scripts/integration_tables.py --run "T36 and P14"``),
and the layout picture is T36's ``final.png``. ``make measure-wires`` was not
run on T36.
