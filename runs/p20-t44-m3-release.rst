Release 1.6 run: P20, T44 and M3
================================

``make signoff`` ran for release 1.6 in a clone made at commit a36b905
beside the project and never moved, with ``build/`` an empty folder. It
started at 16:25 UTC on 2026-12-28 with eight threads and was stopped at
about 21:45 UTC by the end of a session, after the metal fix's routing stage
had written its database (M3) and before its GDS. It was started again at
22:01 UTC in the same clone and build folder, with ``SIGNOFF_THREADS=6``,
and ended at 00:54 UTC on 2026-12-29 with every row passed.

The flow decides by content whether a stage is redone, so the second call
redid no stage of P20 or T44 and of M3 only the GDS merge (23 s). What it ran
again is what runs on every call: the sign-off of each level, the fix's
sign-off, the mask list, the project's checks and the hand-off set. The
thread count of the second call reaches only these, and the sign-off and
check figures equal those of the first call and of release 1.5's run.

Verdicts and checks
-------------------

.. code-block:: text

   SIGNOFF PASS pe_cluster: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS yaupon_cpa: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS yaupon_cpa_clrerr_select: 33 passed; not applicable: rebuilt
   mask_diff: PASS, 8 layers differ, all in the metal-only set: mcon 67/44, met1 68/20, via 68/44,
     met2 69/20, via2 69/44, met3 70/20, via3 70/44, met4 71/20
   make signoff: PASS, all 26 rows pass

The record check passed at each level (16 of 16 items), against P18's and
T42's rows and M1's row for the fix. The fix's figures: setup +0.109 ns,
hold +0.082 ns, 15,513 placed cells, wire length 2.1397 m against T42's
2.1394 m, and 8,959 synthesized cells of the patched RTL against 8,929.

The project's checks ran on the fixed top, its extraction and the patched
RTL. Flat timing (ns):

.. code-block:: text

   mode/check   flat wns   flat tns   pe_cluster   yaupon_cpa   flat-own
   func/setup      0.037      0.000        0.025        0.109      0.012
   func/hold       0.076      0.000        0.059        0.082      0.016
   scan/setup     11.005      0.000       12.713       10.989      0.017
   scan/hold       0.076      0.000        0.059        0.082      0.016
   bist/setup      0.037      0.000        0.025        0.109      0.012
   bist/hold       0.077      0.000        0.059        0.082      0.017

The flat skew is 0.231 ns (6.126 to 6.357 ns). Scan shifts 128 bits through
each of the ten chains, capture matches 256 flops in 384 patterns, the
four-state reset run checks 66 cycles, gate-level BIST ends in 11,268
cycles with ``bist_fail`` clear and each planted SRAM fault sets its own bit,
the error-register bench passes its five runs on the fixed top's netlist,
and the hand-off set reads back (``check_views: PASS``).

After the run
-------------

- The integration notes' tables were written with
  ``scripts/integration_tables.py`` of commit a36b905 from the clone's
  build, with the fix's sign-off as the top's.
- ``make handoff-faults`` in the clone, on the fixed top's hand-off set:
  each of the eight wrong sets fails its read-back (exit 0).
- ``make clrerr-select-faults`` in the clone, on the fixed top: a spare
  output put in use outside the patch and a used spare wired otherwise are
  refused by the layout check, the mask list fails on shapes added on poly
  and met5, and the error-register bench fails all five of its runs on
  release 1.5's own top netlist (``clrerr-select-faults: PASS``).

``make check-flat-faults``, ``make measure-census``, ``make measure-power``
and ``make measure-wires`` were not run on this build. The final DEFs were
not compared with those of P18, T42 and M1, whose builds are gone; the
figures above are equal to theirs.
