Release run T17 and P12
=======================

Release 1.1 is commit 0713149. ``make signoff`` ran once at that commit from a
clean clone, with ``build/`` an empty folder and eight threads
(``SIGNOFF_THREADS=8``), from 12:04:56 to 14:59:24 UTC on 2026-12-26
(2 h 54 min). The partition's build is run P12 and the top's run T17. The flow
is that of the closure run (commit 91d9a37, runs P11 and T16). The commits
between them changed the hand-off set, the flat check's report and the
target's closing table, none of which the databases depend on.

Verdicts and checks
-------------------

The target ends with its own table (the rows of sign-off checks that read
``n/a`` are left out here) and exits with status 2:

.. code-block:: text

   row                  status  result            detail
   pe_cluster sign-off  PASS    PASS
   yaupon_cpa sign-off  PASS    PASS
   pe_cluster-skew      0       PASS
   check-layouts        0       PASS
   check-flat-timing    2       open (flat_skew)  0.285 ns over all 15,272 register and macro clock pins of both levels at ss a...
   check-sram-paths     0       PASS
   check-test-ports     0       PASS
   check-tap-latency    0       PASS
   check-scan           0       PASS
   check-scan-capture   0       PASS
   check-reset-x        0       PASS
   check-bist-gates     0       PASS
   handoff              0       PASS
   make signoff: FAIL on 1 of 21 rows: check-flat-timing open (flat_skew)

Sign-off's verdicts are ``SIGNOFF PASS pe_cluster: 29 passed; not applicable:
frozen, macros, rebuilt, levels, faults`` and ``SIGNOFF PASS yaupon_cpa: 31
passed; not applicable: frozen, rebuilt, faults``. Every figure of both
reports equals the closure run's (P11 and T16): partition setup +0.014 ns and
hold +0.051 ns, top setup +0.021 ns in ``func`` and ``bist`` and +11.731 ns in
``scan``, hold +0.015 ns, port skew 0.181 ns, clock slew 130 ps at tt, IR drop
1.145%, 158.4 mW, 20,981 placed cells of the top's own. The final DEF and
netlist of both levels are byte for byte those of the closure run, and so is
the top's layout picture.

The flat check fails on the skew alone, and now says so:

.. code-block:: text

   verdict setup 0.019 ns, limit 0.0 ns: pass
   verdict gap 0.005 ns, limit -0.05 ns: pass
   verdict skew 0.285 ns, limit 0.25 ns: FAIL
   FLAT FAIL: func skew 0.285 ns over 0.25 ns

Flat setup is +0.019 ns in ``func`` and ``bist`` and +11.715 ns in ``scan``,
flat hold +0.047 ns in ``func`` and ``scan`` and +0.040 ns in ``bist``. The
other project checks pass: floorplan and supply on both layouts, the
partition's skew (0.133 ns), tap latency, the SRAM paths (address 2.580 ns,
write data 2.904 ns, read capture 4.078 ns, control 3.801 ns at the least,
estimates on the typical-only view), the test pins (least ``func`` +0.851 ns
on ``scan_out[6]``, ``bist`` +0.282 ns on ``bist_start``, ``scan`` +11.731 ns
on ``scan_en``), scan shift (10 chains, 128 bits each) and capture (256 flops
in 384 patterns), the four-state reset (66 cycles) and the gate-level BIST
(``bist_done`` at cycle 11,268, ``bist_fail`` clear, and each planted fault
setting its own bit).

Hand-off set
------------

The hand-off set was written from T17's final database with sign-off's SPEF,
as record "T16 hand-off: the views and SDC held to sign-off" describes, and
read back (``check_views: PASS``). Each view in its wrapper gives every port
group's sign-off slack within 1.0 ps, and each hand-off SDC gives every port's
within 0.09 ps:

.. code-block:: text

   Hand-off SDC against sign-off, port by port, within 1.0 ps
   mode  check     ports no path  worst ns largest ps  port
   func  ss setup    161       4     0.061      +0.09  op_data[22]
   func  ff hold     161       4     0.015      -0.07  status_load_count[6]
   scan  ss setup    162       3    11.731      -0.09  op_ready
   scan  ff hold     162       3     0.015      -0.07  status_load_count[6]
   bist  ss setup    162       3     0.061      -0.07  status_read_count[5]
   bist  ff hold     162       3     0.019      -0.07  bist_fail[2]
   check_views: PASS

The insertion delay in the manifest is sign-off's, 5.919 ns at ss, 3.344 ns
at tt and 2.218 ns at ff. ``make handoff-faults`` on this set then ended with
status 1 on each of its six wrong sets (LEF pin 1 finding, GDS pin 2,
netlist port 1, manifest 2, an op link view 50 ps optimistic 42, an op link
SDC delay 10 ps smaller 42).

The integration notes' tables (``doc/generated/``) were written from this
build by ``scripts/integration_tables.py --run "T17 and P12" --commit
0713149``. Against the tables written earlier from the closure build, only
the heads, the open-items row's run and the top's count of passed checks
changed (the closure build's report was from its ``--record`` run).

Record
------

Sign-off was then run once more on each level of this build with
``--record`` (``SIGNOFF PASS pe_cluster: 28 passed`` and ``SIGNOFF PASS
yaupon_cpa: 30 passed``, the record check being the one not applicable). It
wrote ``runs/signoff.csv``, whose 28 figures equal the closure run's record
byte for byte, so the committed file stands as it was. The notes' tables were
written from the reports of the ``make signoff`` run, kept aside before these
runs rewrote the build's sign-off folders, and written once more after the
open-items row named T17 as its run.

Still open
----------

The flat skew, 0.285 ns against 0.25 ns, stands in ``signoff/pending`` with
its cause after three attempts (record "Closure run T16 and P11"). The top's
hold at ff is +0.015 ns, on ``op_valid`` into ``u_op_issue/head_valid``, and
the partition's setup at ss +0.014 ns. Both are stated with their paths in
the integration notes.
