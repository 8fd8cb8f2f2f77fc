Release 1.6 run, stopped: P19, T43 and M2
=========================================

``make signoff SIGNOFF_THREADS=8`` ran once for release 1.6 in a clone made
at commit 4eef780 and not moved, beside the project so that the lock check
judges, with ``build/`` empty. It started at 06:48:34 UTC on 2026-12-28 and
was stopped at the end of the session, at about 09:40 UTC, in the scan
capture check on the fixed top, so its closing table was not
written and release 1.6 is not signed off.

What it reached:

.. code-block:: text

   SIGNOFF PASS pe_cluster: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS yaupon_cpa: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS yaupon_cpa_clrerr_select: 33 passed; not applicable: rebuilt
   mask_diff: PASS, 8 layers differ, all in the metal-only set: mcon 67/44, met1 68/20, via 68/44,
     met2 69/20, via2 69/44, met3 70/20, via3 70/44, met4 71/20

The fix's sign-off passed its record check against run M1's row, and the
lock check at all three levels. The step statuses written before the stop were all 0:
``clrerr-select``, ``clrerr-select-masks``, ``pe_cluster-skew``,
``check-layouts``, ``check-flat-timing`` (on the fixed top: setup +0.037,
+11.005 and +0.037 ns in ``func``, ``scan`` and ``bist``, hold +0.076,
+0.076 and +0.077 ns, skew 0.231 ns), ``check-sram-paths``,
``check-test-ports``, ``check-tap-latency`` and ``check-scan``. The final DEFs of P19, T43 and M2 are byte for byte
those of P18, T42 and M1, so the figures of the release 1.5 run and of M1
stand for them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - T42 (release 1.5)
     - M2 (release 1.6 fix)
   * - top setup at ss, func / bist / scan
     - +0.109 / +0.109 / +10.983 ns
     - +0.109 / +0.109 / +10.983 ns
   * - top hold at ff
     - +0.082 ns
     - +0.082 ns
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 11
   * - DRC, LVS, antennas
     - clean
     - clean
   * - IR drop at the top
     - 1.135%
     - 1.135%

Not reached: the scan capture, reset and gate-level BIST checks on the fixed
top, and the hand-off set from it. They passed on M1's
identical top (record "M1: the CLRERR fix on release 1.5's routed top"), but
a release is signed off only by its own run. The run took 2 h 47 min to the scan shift check, and the whole is expected at
about 3 h 10 min, so the next
release run must start early in a session. It will be made at the commit that
lands with this record, which adds ``check-clrerr-gates`` to the steps.
