Runs
====

One row per run that reached a stage worth recording. Slack is at the slow
corner (ss, 1.60 V, 100 C) with 5% derates and 375 ps of setup uncertainty,
from placement parasitics and an ideal clock until a tree is built. Hold is at
the fast corner. Figures that involve the SRAMs rest on their typical-only view
and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 9 9 9 9 8 12 14

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - P1
     - ``pe_cluster``
     - placement
     - -7.889
     -
     -
     -
     -
     - 24,377
     - 243,840 synth
   * - P2
     - ``pe_cluster``
     - placement
     - +0.333
     - 0
     -
     -
     -
     - 33,883
     - 238,322 synth
   * - P3
     - ``pe_cluster``
     - placement
     - +0.432
     - 0
     - -0.004
     -
     -
     - 35,587 synth
     - 310,052 placed
   * - T1
     - ``yaupon_cpa``
     - placement
     - -0.206
     - -0.206
     -
     -
     -
     - 8,971 synth
     - 5,999.78 x 1,200.00 die
   * - T2
     - ``yaupon_cpa``
     - placement
     - +0.441
     - 0
     -
     -
     -
     - 15,270 placed
     - 5,999.78 x 1,200.00 die
   * - P4
     - ``pe_cluster``
     - placement
     - +0.817
     - 0
     - -0.002
     -
     -
     - 31,867 synth
     - 1,456.82 x 337.28 die
   * - P5
     - ``pe_cluster``
     - sign-off
     - +0.111
     - 0
     - +0.040
     - 0
     - 0
     - 34,132 placed
     - 1,456.82 x 337.28 die
   * - P6
     - ``pe_cluster``
     - sign-off
     - +0.093
     - 0
     - +0.035
     - 0
     - 0
     - 34,101 placed
     - 1,456.82 x 342.72 die
   * - P7
     - ``pe_cluster``
     - sign-off
     - +0.036
     - 0
     - +0.023
     - 0
     - 0
     - 34,244 placed
     - 1,456.82 x 342.72 die
   * - T3
     - ``yaupon_cpa``
     - detailed route, stopped
     -
     -
     -
     - 0
     - 8,728 (router)
     - 16,240 placed
     - 5,999.78 x 1,200.00 die
   * - T4
     - ``yaupon_cpa``
     - global route
     - -4.812
     - -539.382
     - -0.119
     - 0
     -
     -
     - 5,999.78 x 1,200.00 die
   * - T5
     - ``yaupon_cpa``
     - global route
     - -4.065
     - -103.097
     - +0.044
     - 0
     -
     -
     - 5,999.78 x 1,200.00 die
   * - T6
     - ``yaupon_cpa``
     - sign-off
     - -0.391
     - -0.812
     - -0.043 (scan, ss)
     - 0
     - 0
     - 20,289 placed
     - 5,999.78 x 1,200.00 die
   * - T7
     - ``yaupon_cpa``
     - sign-off
     - -0.530
     - -1.203
     - -0.076 (scan, ss)
     - 0
     - 0
     - 20,966 placed
     - 5,999.78 x 1,200.00 die
   * - P8
     - ``pe_cluster``
     - sign-off
     - +0.014
     - 0
     - +0.051
     - 0
     - 0
     - 34,179 placed
     - 1,456.82 x 337.28 die
   * - P9
     - ``pe_cluster``
     - sign-off (closure run)
     - +0.014
     - 0
     - +0.051
     - 0
     - 0
     - 34,179 placed
     - 1,456.82 x 337.28 die
   * - T8
     - ``yaupon_cpa``
     - sign-off (closure run)
     - -0.439
     - -2.318
     - +0.041
     - 0
     - 0
     - 20,928 placed
     - 5,999.78 x 1,200.00 die
   * - T9
     - ``yaupon_cpa``
     - sign-off
     - -0.227
     - -0.427
     - +0.038
     - 0
     - 0
     - 20,919 placed
     - 5,999.78 x 1,200.00 die
   * - T10
     - ``yaupon_cpa``
     - sign-off
     - -0.171
     - -0.740
     - +0.033
     - 0
     - 0
     - 21,055 placed
     - 5,999.78 x 1,200.00 die
   * - T10b
     - ``yaupon_cpa``
     - sign-off
     - -0.161
     - -0.656
     - +0.034
     - 0
     - 0
     - 21,056 placed
     - 5,999.78 x 1,200.00 die
   * - T11
     - ``yaupon_cpa``
     - global route, stopped
     -
     -
     -
     -
     -
     -
     - 5,999.78 x 1,200.00 die
   * - T12
     - ``yaupon_cpa``
     - global route, stopped
     -
     -
     -
     - 0
     -
     -
     - 5,999.78 x 1,200.00 die
   * - T13a
     - ``yaupon_cpa``
     - sign-off timing
     - -0.100
     - -0.107
     - +0.053
     - 0
     -
     -
     - 5,999.78 x 1,200.00 die
   * - T13b
     - ``yaupon_cpa``
     - routed repair, stopped
     -
     -
     -
     -
     -
     -
     - 5,999.78 x 1,200.00 die
   * - T13c
     - ``yaupon_cpa``
     - sign-off timing
     - -0.260
     - -0.326
     - +0.046
     - 0
     -
     -
     - 5,999.78 x 1,200.00 die
   * - T13d
     - ``yaupon_cpa``
     - sign-off timing
     - -0.113
     - -0.106
     - +0.051
     - 0
     -
     -
     - 5,999.78 x 1,200.00 die
   * - T13e
     - ``yaupon_cpa``
     - sign-off timing
     - -0.034
     - -0.025
     - +0.049
     - 0
     -
     -
     - 5,999.78 x 1,200.00 die
   * - T13f
     - ``yaupon_cpa``
     - sign-off timing
     - -0.043
     - -0.035
     - +0.046
     - 0
     -
     -
     - 5,999.78 x 1,200.00 die
   * - T13g
     - ``yaupon_cpa``
     - sign-off timing
     - +0.072
     - 0
     - +0.047
     - 0
     -
     -
     - 5,999.78 x 1,200.00 die
   * - P10
     - ``pe_cluster``
     - sign-off (release run)
     - +0.014
     - 0
     - +0.051
     - 0
     - 0
     - 34,179 placed
     - 1,456.82 x 337.28 die
   * - T14
     - ``yaupon_cpa``
     - sign-off (release run)
     - -0.113
     - -0.106
     - +0.051
     - 0
     - 0
     - 21,005 placed
     - 5,999.78 x 1,200.00 die
   * - T14b
     - ``yaupon_cpa``
     - sign-off
     - +0.072
     - 0
     - +0.047
     - 0
     - 0
     - 21,008 placed
     - 5,999.78 x 1,200.00 die
   * - T15b
     - ``yaupon_cpa``
     - routed repair
     - -0.063
     -
     -
     - 0
     -
     -
     - 5,999.78 x 1,200.00 die
   * - T15c
     - ``yaupon_cpa``
     - sign-off
     - +0.021
     - 0
     - +0.015
     - 0
     - 0
     - 20,981 placed
     - 5,999.78 x 1,200.00 die
   * - P11
     - ``pe_cluster``
     - sign-off
     - +0.014
     - 0
     - +0.051
     - 0
     - 0
     - 34,179 placed
     - 1,456.82 x 337.28 die
   * - T16
     - ``yaupon_cpa``
     - sign-off
     - +0.021
     - 0
     - +0.015
     - 0
     - 0
     - 20,981 placed
     - 5,999.78 x 1,200.00 die
   * - P12
     - ``pe_cluster``
     - sign-off
     - +0.014
     - 0
     - +0.051
     - 0
     - 0
     - 34,179 placed
     - 1,456.82 x 337.28 die
   * - T17
     - ``yaupon_cpa``
     - sign-off
     - +0.021
     - 0
     - +0.015
     - 0
     - 0
     - 20,981 placed
     - 5,999.78 x 1,200.00 die
   * - T18a
     - ``yaupon_cpa``
     - sign-off
     - -0.066
     - -0.083
     - -0.027
     - 0
     - 0
     - 15,249 placed
     - 5,999.78 x 1,200.00 die
   * - T18b
     - ``yaupon_cpa``
     - sign-off
     - -0.213
     - -0.331
     - -0.042
     - 0
     - 0
     - 15,236 placed
     - 5,999.78 x 1,200.00 die
   * - T19
     - ``yaupon_cpa``
     - sign-off
     - -0.344
     - -0.814
     - -0.008
     - 0
     - 0
     - 15,000 placed
     - 5,999.78 x 1,200.00 die
   * - T20
     - ``yaupon_cpa``
     - routed repair (stopped)
     - -0.651
     - -5.645
     - +0.032
     - 0
     - 4,350
     -
     - 5,999.78 x 1,200.00 die
   * - T21
     - ``yaupon_cpa``
     - sign-off
     - -0.472
     - -4.373
     - +0.025
     - 0
     - 0
     - 14,978 placed
     - 5,999.78 x 1,200.00 die
   * - T22
     - ``yaupon_cpa``
     - sign-off
     - +0.101
     - 0
     - +0.030
     - 0
     - 0
     - 14,950 placed
     - 5,999.78 x 1,200.00 die
   * - T23
     - ``yaupon_cpa``
     - sign-off
     - +0.102
     - 0
     - +0.029
     - 0
     - 0
     - 14,969 placed
     - 5,999.78 x 1,200.00 die
   * - T24
     - ``yaupon_cpa``
     - routed repair (stopped)
     - +0.101
     - 0
     - +0.024
     - 0
     - -
     - -
     - 5,999.78 x 1,200.00 die
   * - T25
     - ``yaupon_cpa``
     - sign-off
     - +0.102
     - 0
     - +0.032
     - 0
     - 0
     - 14,969 placed
     - 5,999.78 x 1,200.00 die
   * - T26
     - ``yaupon_cpa``
     - sign-off
     - +0.107
     - 0
     - +0.016
     - 0
     - 0
     - 14,963 placed
     - 5,999.78 x 1,200.00 die
   * - P13
     - ``pe_cluster``
     - sign-off
     - +0.014
     - 0
     - +0.051
     - 0
     - 0
     - 34,179 placed
     - 1,456.82 x 337.28 die
   * - T27
     - ``yaupon_cpa``
     - sign-off
     - +0.107
     - 0
     - +0.016
     - 0
     - 0
     - 14,963 placed
     - 5,999.78 x 1,200.00 die
   * - T29
     - ``yaupon_cpa``
     - routed repair (trial)
     - +0.029
     - 0
     - +0.063
     - 0
     - -
     - -
     - 5,999.78 x 1,200.00 die
   * - T31
     - ``yaupon_cpa``
     - routed repair (trial)
     - +0.108
     - 0
     - -0.016
     - 0
     - -
     - -
     - 5,999.78 x 1,200.00 die
   * - T33
     - ``yaupon_cpa``
     - sign-off (trial)
     - +0.128
     - 0
     - +0.060
     - 0
     - 196
     - -
     - 5,999.78 x 1,200.00 die
   * - T35
     - ``yaupon_cpa``
     - routed repair (trial)
     - +0.127
     - 0
     - +0.000
     - 0
     - -
     - 14,947 placed
     - 5,999.78 x 1,200.00 die
   * - P14
     - ``pe_cluster``
     - sign-off
     - +0.014
     - 0
     - +0.051
     - 0
     - 0
     - 34,179 placed
     - 1,456.82 x 337.28 die
   * - T36
     - ``yaupon_cpa``
     - sign-off
     - +0.125
     - 0
     - +0.060
     - 0
     - 0
     - 14,947 placed
     - 5,999.78 x 1,200.00 die
   * - T37
     - ``yaupon_cpa``
     - routed repair (trial)
     - +0.128
     - 0
     - +0.036
     - 0
     - -
     - 14,949 placed
     - 5,999.78 x 1,200.00 die
   * - P15
     - ``pe_cluster``
     - sign-off
     - +0.014
     - 0
     - +0.051
     - 0
     - 0
     - 34,179 placed
     - 1,456.82 x 337.28 die
   * - T38
     - ``yaupon_cpa``
     - sign-off
     - +0.134
     - 0
     - +0.057
     - 0
     - 0
     - 14,949 placed
     - 5,999.78 x 1,200.00 die
   * - P16
     - ``pe_cluster``
     - routed, clock ECO (trial)
     - +0.026
     - 0
     - +0.070
     - 0
     - 0
     - 34,554 placed
     - 1,456.82 x 337.28 die
   * - T39
     - ``yaupon_cpa``
     - routed repair (trial)
     - +0.136
     - 0
     - +0.011
     - 0
     - -
     - 15,442 placed
     - 5,999.78 x 1,200.00 die
   * - P17
     - ``pe_cluster``
     - sign-off
     - +0.025
     - 0
     - +0.058
     - 0
     - 0
     - 34,554 placed
     - 1,456.82 x 337.28 die
   * - T40
     - ``yaupon_cpa``
     - sign-off (record check failed)
     - +0.110
     - 0
     - +0.051
     - 0
     - 0
     - 15,503 placed
     - 5,999.78 x 1,200.00 die
   * - T41
     - ``yaupon_cpa``
     - routed repair (trial)
     - +0.107
     - 0
     - +0.020
     - 0
     - 0
     - 15,513 placed
     - 5,999.78 x 1,200.00 die
   * - T41b
     - ``yaupon_cpa``
     - clock tree, leaf match (trial)
     - -
     - -
     - -
     - -
     - -
     - -
     - 5,999.78 x 1,200.00 die
   * - T41c
     - ``yaupon_cpa``
     - global route, no spares (trial)
     - -
     - -
     - -
     - 0
     - -
     - -
     - 5,999.78 x 1,200.00 die
   * - P18
     - ``pe_cluster``
     - sign-off
     - +0.025
     - 0
     - +0.058
     - 0
     - 0
     - 34,554 placed
     - 1,456.82 x 337.28 die
   * - T42
     - ``yaupon_cpa``
     - sign-off
     - +0.109
     - 0
     - +0.082
     - 0
     - 0
     - 15,513 placed
     - 5,999.78 x 1,200.00 die
   * - M1
     - ``yaupon_cpa``
     - metal ECO, sign-off
     - +0.109
     - 0
     - +0.082
     - 0
     - 0
     - 15,513 placed
     - 5,999.78 x 1,200.00 die
   * - P19
     - ``pe_cluster``
     - sign-off
     - +0.025
     - 0
     - +0.058
     - 0
     - 0
     - 34,554 placed
     - 1,456.82 x 337.28 die
   * - T43
     - ``yaupon_cpa``
     - sign-off
     - +0.109
     - 0
     - +0.082
     - 0
     - 0
     - 15,513 placed
     - 5,999.78 x 1,200.00 die
   * - M2
     - ``yaupon_cpa``
     - metal ECO, sign-off
     - +0.109
     - 0
     - +0.082
     - 0
     - 0
     - 15,513 placed
     - 5,999.78 x 1,200.00 die
   * - P20
     - ``pe_cluster``
     - sign-off
     - +0.025
     - 0
     - +0.058
     - 0
     - 0
     - 34,554 placed
     - 1,456.82 x 337.28 die
   * - T44
     - ``yaupon_cpa``
     - sign-off
     - +0.109
     - 0
     - +0.082
     - 0
     - 0
     - 15,513 placed
     - 5,999.78 x 1,200.00 die
   * - M3
     - ``yaupon_cpa``
     - metal ECO, sign-off
     - +0.109
     - 0
     - +0.082
     - 0
     - 0
     - 15,513 placed
     - 5,999.78 x 1,200.00 die
   * - P21
     - ``pe_cluster``
     - global route, stopped
     - -0.257
     -
     - +0.067
     -
     -
     -
     - 1,456.82 x 337.28 die
   * - P21b
     - ``pe_cluster``
     - routing and clock ECO, stopped
     - +0.105
     - 0
     - +0.038
     - 0
     - 0
     - 39,312 routed
     - 319,712 at global route
   * - P22
     - ``pe_cluster``
     - global route (stopped in routing)
     - +0.033
     - 0
     - +0.063
     -
     -
     -
     - 1,456.82 x 337.28 die
   * - P23
     - ``pe_cluster``
     - clock skew ECO (run stopped before sign-off)
     - +0.030
     - 0
     - +0.053
     - 0
     - 0
     -
     - 1,456.82 x 337.28 die
   * - T45
     - ``yaupon_cpa``
     - routed repair, stopped
     - -0.669
     - -5.894
     - +0.001
     - 0
     - 0
     -
     - 5,999.78 x 1,200.00 die
   * - T46
     - ``yaupon_cpa``
     - global route
     - +0.075
     - 0
     - +0.049
     - 0
     -
     - 16,377 placed
     - 5,999.78 x 1,200.00 die
   * - P24
     - ``pe_cluster``
     - sign-off
     - +0.028
     - 0
     - +0.054
     - 0
     - 0
     - 34,623 placed
     - 1,456.82 x 337.28 die
   * - T47
     - ``yaupon_cpa``
     - sign-off passed, SRAM write data 0.653 ns
     - +0.098
     - 0
     - +0.027
     - 0
     - 0
     - 16,903 placed
     - 5,999.78 x 1,200.00 die
   * - T48
     - ``yaupon_cpa``
     - sign-off (SRAM input margin stage on T47)
     - +0.097
     - 0
     - +0.027
     - 0
     - 0
     - 16,917 placed
     - 5,999.78 x 1,200.00 die

P1 and P2 compare synthesis settings on one RTL revision (record
`p1-p2-synthesis.rst`). P3 is the partition at ``RF_ENTRIES`` = 12 with scan
stitched, and T2 the top placed on P3's abstract in all three modes (func
+0.441, bist +0.507, scan +18.199 ns). T1 used a stand-in partition view and
only shows the reset path that T2 no longer misses (record
`t1-t2-top-placement.rst`). P4 is the partition at ``RF_ENTRIES`` = 8, the
value of this build, with 3,222 flops in two chains of 1,611 and the repair
buffers joined to the supply.

P5 is the first whole sign-off run of the routed partition (record
`p5-partition-signoff.rst`): gatesim, clock slew at tt, electrical slew and
capacitance at ss and the record fail, everything else passes, DRC and LVS
included.

P6 repeats P5 on the final RTL with the repairs that P5 asked for: electrical
repair with slew and load margins at global route, and a leaf-slew limit in
the tree balancing. Every check then passes in substance (clock slew at tt
136 ps, no electrical miss, gate-level runs 24 of 24, DRC 0, LVS clean); the
record stays open, and skew is 0.216 ns against 0.15.

P7 is P6 with a clock skew ECO on the routed database (record
`p7-partition-skew-eco.rst`): skew 0.124 ns at ss against 0.15, and the
whole sign-off run gives SIGNOFF PASS.

T3 to T7 take the top from its clock tree to GDS (record
`t3-t7-top-routing.rst`). T3 to T5 found and removed the causes that kept
the top from routing or from timing at the global route: a 100 um SRAM band,
and detours of up to 5 mm around a full centre channel. T6 is the first
routed top and its first whole sign-off run, and T7 the same after a repair
stage on the routed database.

P8 rebuilds the partition on the frozen RTL, and P9 is the same build from
the closure run, identical to P8 in every figure (records "P8: the partition
rebuilt from the frozen RTL" and "Closure run T8 and P9"). Their outline is
two rows lower than P7's, because the row count follows the synthesized area.

T8 is the top of the closure run, ``make signoff`` from a clean checkout at
commit 73c68be, with the clock tree drawn per SRAM slot and the test-port
repeaters drawn before routing (records "T8: the top clock tree drawn per SRAM
slot", "T8: test-port paths and electrical repair", "T8: what the top's placed
cells are" and "Closure run T8 and P9"). T9 to T12 start from T8's clock tree
database and change the global route and the routed repair stage (record "T9
to T12: repair after the closure run"). T10b reruns only T10's repair stage,
and it is the best top database and the one the hand-off set is written from
(record "T10b: the hand-off set"). T11 and T12 stopped in their global route
stage. T13a to T13g rerun only the routed repair stage on T10's routed
database and stop at sign-off's timing group (record "T13: detours, useful
skew and wire buffers in the routed repair"). TNS is the sign-off total of the
failing setup endpoints in ``func``, and from T13a on WNS is the worst over
the modes.

P10 and T14 are the release run, ``make signoff`` from a clean checkout at
commit 3525007, release 1.0, and T14b is the routed repair stage of commit
26ac7ff run again on T14's routed database (record "Release run T14 and P10,
and T14b"). T14b was the best top database before T15c.

T15a to T15c rerun only the routed repair stage of commit 9542aec on T14's
routed database, with the clock tree matched again on the extracted routes and
the last slew misses mended on their routes (record "T15: the clock tree
matched on its routes, and the last slew misses"). T15a was stopped at its
first legalization. T15b's WNS is from a fresh session on its own extraction,
with a hold buffer on an input that T15c no longer puts in. T15c ran the whole
sign-off and the project's timing checks.

P11 and T16 are the closure run, ``make signoff`` from a clean checkout at
commit 91d9a37 (record "Closure run T16 and P11"). Both levels give
``SIGNOFF PASS``, and T16 repeats T15c's sign-off figures. T16 is the best top
database and the one the hand-off set is written from.

The hand-off set of T16 was written again with the views and SDC held to
sign-off's own port timing (record "T16 hand-off: the views and SDC held to
sign-off"). That record changes no database.

P12 and T17 are the release run of release 1.1, ``make signoff`` from a clean
checkout at commit 0713149 (record "Release run T17 and P12"). Both levels
give ``SIGNOFF PASS``, every sign-off figure and both final DEFs equal those
of P11 and T16, and the hand-off set and the integration notes' tables are
written from T17.

T18a and T18b rebuild the top from synthesis on P12's partition, with the
placement repeaters taken out before the band repair, the wire estimate fitted
to sign-off's extraction, long nets driven from a strong source buffer, and the
partition's antenna values read from its database (record "T18: the top's
repeaters and diodes at their cause"). T18b is the flow as committed: its
repeaters fall from 8,227 to 4,216 and its diodes from 2,968 to 1,026, and it
misses setup and hold on the op link's inputs, so the top is not signed off at
that commit. T17 stays the best top database.

T19 to T21 rebuild the top on P12's partition to close its timing after the
repeater recovery (record "T19 to T21: the top's timing after the repeater
recovery"). The clock stage's trim of late delay chains and the removal of
rebuffer chains (T19) brought the tree's common arrival back to that of T17,
and the rebuilt ``a222oi_1`` cells and the inputs' hold margin (T21) closed
the op link. T20, with ``a222oi_1`` left out of synthesis, was stopped in its
routed repair's reroute. T21 misses setup on the configuration decoder's CRC
update and the slew of one band net, so the top is not signed off at that
commit either. Two ``make signoff`` runs, at 5542fea and 7a9b2d9, were
stopped in their top's flow, since each would have repeated a run that
missed. T17 stays the best top database.

T22 to T26 change only the top's repair on the routed database and run it on
T21's routes (record "T22 to T26: the CRC update and the last slews in the
routed repair"). The routed clock match no longer moves the CRC registers'
leaf early, a weak driver gets one buffer instead of a chain, a far clock sink
gets a copy of its leaf driver, and band nets across the partition row get a
buffer at the channel. T25 and T26 pass sign-off of ``yaupon_cpa``; T26 also
routes the split leaf before the match, which brought the flat skew from
0.402 ns (T23) to 0.360 ns. Flat timing of T26 misses on its skew and by
8 ps on one input path.

P13 and T27 are the release run of release 1.2, ``make signoff`` from a clean
checkout at commit 8b1afd4 (record "Release run T27 and P13"). Both levels
pass sign-off. P13 repeats P12 and T27 repeats T26 byte for byte in their
final DEF and netlist, and flat timing fails on the skew and on one input
path, as in T26.

T28 to T35 change only the top's repair on the routed database and run it on
T27's routes, the last five only its second session on T29's matched routes
(record "T28 to T35: the reset input and the band's clock spread in flat
timing"). The slack and hold of T29, T31 and T35 are the repair session's own
at its end, with the flow SDC, whose inputs carry 0.1 ns of hold margin beyond
the budget; T33's are sign-off's. T33's DRC count is the markers of its
misoriented cells (hvtp.1, nwell.1, nwell.2a, psdm.1, psdm.2 and npc.2), which
T35 no longer has. T28,
T30, T32 and T34 were stopped or stopped on their own before the end.

P14 and T36 are the release run of release 1.3, ``make signoff`` at commit
d60a38a in a clone moved there from d34f12f before the top's routed repair,
whose script alone differs (record "Release run T36 and P14"). Both levels
pass sign-off with the lock check passed. P14 repeats P13. Flat timing meets
setup and hold in every mode and misses only on its skew, 0.278 ns.

T37 runs the routed repair's second and third sessions, at commit 8a2bfcc, on
T36's matched routes (record "T37: the routed clock match in three rounds").
Its slack and hold are the repair session's own at its end, with the flow
SDC. The flat check on its repaired database and the repair's own extraction
passes in every mode, with 0.241 ns of flat skew. A first attempt without the
slew limit on the partition taps was stopped after its second round.

P15 and T38 are the release run of release 1.4, ``make signoff`` in a clone
made at commit 8a2bfcc and not moved (record "Release run T38 and P15"). Both
levels pass sign-off with the lock check passed, and every row of the
target's table passes, the flat skew (0.242 ns) included. P15 repeats P14, and
T38's routed repair repeats T37.

P16 and T39 carry the spare cells, P16 from P15's placed database and T39
from T38's band stage on P15's views with four threads (record "P16 and T39:
spare cells at both levels"). Their slack and hold are the clock ECO's and
the routed repair's own at their end, with the flow SDC. P16's first run
stopped at the clock ECO's guard with 0.149 ns of skew; the figures are those
of its second run, with the ECO's second round (0.116 ns). Sign-off on P16,
run from a snapshot of the tree without the lock, gave SIGNOFF PASS (setup
+0.025 ns, hold +0.058 ns).

P17 and T40 are the release 1.5 run, ``make signoff`` in a clone made at
commit 807e50e and not moved (record "Release candidate run T40 and P17").
P17 repeats P16 and passes sign-off. T40's sign-off fails its record check
alone, on the top's cell area (2.4% over T38's record), so release 1.5 is not
signed off. Every project check passes; flat hold (+0.045 ns), the top's
repeaters (4,150) and its clock tree cells (964) miss what release 1.4 kept.

T41 is the routed repair's third session on T40's second-round database with
a hold repair at its end, and T41b the clock stage on T40's spare stage with
another rule for the last gap of a delay chain, stopped after the leaf match
(record "T41 to T41c: hold after the routed clock match, and the top's tree
cells"). T41's slack and hold are the session's own with the flow SDC, whose
inputs count 0.1 ns beyond their budget; flat hold at ff on its own
extraction rose from +0.044 to +0.075 ns. T41b raised the leaf target from
5.614 to 5.652 ns and was not kept. T41c took T40's band stage without its
spares through the clock stage and global route: 372 new repeaters at global
route and 984 tree cells, so neither missed figure comes from the spares.

P18 and T42 are the release 1.5 run, ``make signoff`` in a clone made at
commit 83e1f1d and not moved (record "Release run T42 and P18"). Both levels
give SIGNOFF PASS and the closing table passes all 21 rows. P18 repeats P17,
and T42 repeats T40 up to the routed repair's third round, which now repairs
hold. Flat hold is +0.075 ns; the top's repeaters (4,150) and clock tree
cells (964) still miss what release 1.4 kept, so the release is not signed
off by its own terms.

M1 is the release 1.6 fix, ``CLRERR`` clearing only the error bits that its
immediate selects, made in metal alone on T42's routed top with six spares of
group 9 (record "M1: the CLRERR fix on release 1.5's routed top"). No cell
is added, removed, resized or moved, 11 nets are routed again, and only mcon,
met1 to met4 and their vias change. The stage now puts an access via back at
the start's place where its li1 pad would otherwise move.

P19, T43 and M2 are the release 1.6 run, ``make signoff`` in a clone at
commit 4eef780, stopped at the end of the session after all three sign-offs
gave SIGNOFF PASS and the mask list and the project's checks through scan
shift passed, before scan capture, reset, BIST and the hand-off set (record "Release 1.6 run, stopped"). Their final DEFs
equal those of P18, T42 and M1.

P20 and T44 are release 1.6's second release run, ``make signoff`` with
eight threads in a clone at commit a36b905, started at 16:25 UTC on
2026-12-28 with ``build/`` empty on a new machine, beside the runs below. P20
gave SIGNOFF PASS pe_cluster: 29 passed, with its record check against P18's
row, and T44 SIGNOFF PASS yaupon_cpa: 31 passed. Their figures equal P18's
(setup +0.025 ns, hold +0.058 ns, 34,554 placed cells) and T42's (setup
+0.109 ns, hold +0.082 ns, 15,513 placed cells, IR drop 1.135%). The session
ended there, in the metal fix (M3). The same ``make signoff`` was started
again at 22:01 UTC in the same clone and build folder with six threads, and
redid only what the stop had cut off or what runs at every call, since no
stage's inputs had changed (record "Release 1.6 run: P20, T44 and M3"). All
26 rows of its closing table pass, with SIGNOFF PASS at all three levels, so
release 1.6 is signed off.

P21, P21b and P22 are the partition with the budgets of ``mem*_cs`` and
``rx*_pop`` as a pair (record "Rates, the select-to-pop budget pair and the
partition's slew"). P21 and P21b also held it to a 0.5 ns slew: P21 stopped at
global route on the scan enable's tree, and P21b, with the flow no longer
timing that tree at the functional period, routed clean but grew to 39,312
cells, over the ceiling of 36,000, and was stopped in its ECO stage. P22 has
the budget pair alone and the kit's slew limits.

P23 and T45 are the first release run of the RTL with the rate mends and the
budget pair (record "Release run P23 and T45, and the CRC step (T46)"). P23
routed clean and met timing after its clock ECO; T45's routed repair ended
0.669 ns short on a path from the reader's next-state row flag through the
issue decision into the configuration CRC step, and the run was stopped
before sign-off. T46 is the top with both CRC steps computed from registers,
on P23's views, to global route with six threads.

P24 and T47 are the release run of commit 3fce53d (RTL of fd7fbdd), ``make
signoff`` with eight threads in a clone with ``build/`` empty, stopped by the
end of a session before the project's checks (record "Release run P24 and
T47, stopped before the project's checks"). P24 repeats P23 and gave SIGNOFF
PASS pe_cluster: 29 passed. T47 repeats T46 to global route and ended its
routed repair at +0.098 ns setup and +0.027 ns hold.

T48 is T47 with the stage that holds the SRAM input paths to 1.2 ns of setup
slack after the routed repair, made when the run was called again in the
same clone at commit 2b0a7ea. T47 had passed both sign-offs and failed the
SRAM path check on ``u_mem_0``'s write data (0.653 ns against 1.0); T48 has
1.189 ns. P24 and T48 are release 1.7 (record "Release 1.7 run: P24, T47 and
T48"). The WNS and hold of T48's row are the flow's figures after the
stage.
