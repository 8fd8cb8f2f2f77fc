T15: the clock tree matched on its routes, and the last slew misses
===================================================================

T14b left the top open on two items (record "Release run T14 and P10, and
T14b"): 10 pins over the 0.5 ns slew limit at ss, and a flat skew of
0.526 ns against 0.25 ns. Runs T15a to T15c reran only the routed repair
stage on T14's routed database, each from the stage's own script, and T15c
went on to ``final``, a whole ``signoff run`` of the top and the flat timing,
SRAM path and test-port checks. None of them is a ``make signoff`` run.

Causes
------

Flat skew. The clock stage matches each tap and each part below a tap (its
register tree and each clock gate's tree) with delay cells on placement
estimates. The routes then move the taps apart. On T14b's database the taps'
mean arrivals at ss were:

.. list-table::
   :header-rows: 1

   * - tap
     - T14b mean (ns)
     - T14b span (ns)
     - T15c mean (ns)
     - T15c span (ns)
   * - south
     - 6.009
     - 5.907 to 6.350
     - 6.185
     - 6.119 to 6.320
   * - slot 0
     - 5.917
     - 5.890 to 6.075
     - 6.225
     - 6.201 to 6.239
   * - slot 1
     - 5.998
     - 5.926 to 6.198
     - 6.249
     - 6.218 to 6.370
   * - slot 2
     - 6.138
     - 6.044 to 6.416
     - 6.228
     - 6.156 to 6.337
   * - slot 3
     - 6.185
     - 6.113 to 6.327
     - 6.215
     - 6.174 to 6.370
   * - slot 4
     - 6.313
     - 6.223 to 6.405
     - 6.203
     - 6.118 to 6.292
   * - slot 5
     - 6.255
     - 6.162 to 6.317
     - 6.265
     - 6.194 to 6.402
   * - slot 6
     - 6.069
     - 6.032 to 6.176
     - 6.235
     - 6.198 to 6.343
   * - slot 7
     - 6.041
     - 5.972 to 6.106
     - 6.218
     - 6.151 to 6.284
   * - SRAMs
     - 5.896 to 6.348
     -
     - 6.165 to 6.271
     -

These are late arrivals with the 5% derate, read in an OpenROAD session on the
stage's own extraction. The spans include T14b's 11 useful-skew registers. The
outer slots and the south tap were early and slots 3 to 5 late. The useful
skew then made up for the loss between the late band and the early south tap
on the CRC and op link paths, and widened the skew further.

Slew. Seven of T14b's ten pins are on four nets. ``net20498`` and
``u_res_reader/net20255`` are band nets of about 1 mm, routed 709 um and
719 um on met1 along y = 1,163 um, from wire buffers that the electrical repair
of the same stage put in on its placement estimates (met1's estimate gave
0.265 ns less wire delay than the extraction). ``u_op_issue/_0635_`` and
``_0634_`` are driven by ``a222oi_1`` cells of the op link decode, which reach
0.58 ns into 6 fF and have no larger size. ``u_res_reader/_0356_`` is driven
by an ``a22oi_4`` at 0.51 ns into 39 fF.

Fixes
-----

All in the routed repair stage (``flow/yaupon_cpa/eco.tcl`` and
``flow/yaupon_cpa/clock_match.tcl``):

- The tree is matched again on the extracted routes. The clock stage's delay
  cells are found by name and each group's cells are given the options that
  bring its mean arrival nearest one target, as the specification's Top clock
  tree section describes. The target is 6.196 ns on T14's routes, the mean of
  slot 3, which has no delay cells and can only be made later.
- Useful skew may not end a register more than 0.22 ns after the earliest
  register of either level.
- Once the changes are routed and extracted, each net with a pin over the slew
  limit is mended on its route and routed again, three rounds at most: an
  ``a222oi_1`` becomes three ``nand2_1`` and an ``and3_2``, another driver over
  the limit gets a ``buf_4`` beside it, and a net whose driver meets the limit
  gets a repeater every 400 um.

Runs
----

T15a stopped at its first legalization. The matching code reused the name of
the stage's snapshot of cell masters for a number, so every cell counted as
changed and none was locked (``ECO repaired: 54267 cells changed``, largest
move 328 um). It was stopped, and the snapshots were renamed.

T15b (eight threads) also had a hold repair at a 0.05 ns margin after the
setup repair, in case the moved taps cost hold at ff. It found two endpoints
at +0.040 ns and put a ``dlygate4sd3_1`` behind the ``op_data[29]`` input,
although delay cells are on the stage's dont-use list, and a fresh session
then read setup at -0.063 ns on that input's path:

.. code-block:: text

     1    0.008    0.153    1.241   13.758 v hold20115/X (sky130_fd_sc_hd__dlygate4sd3_1)
                                    -0.063   slack (VIOLATED)

One round of slew mending left four pins between 0.53 and 0.54 ns: the split
cells' new positions lengthened the net of the driver ahead of them, and a
rerouted neighbour went over. The tap means at ss were within 0.06 ns of each
other, as in T15c.

T15c (six threads, 25 min) has no hold repair, since hold needed none, and
three mending rounds. The matching put every tap within 0.06 ns of the
target, and only one useful-skew buffer went in (T14b: 11):

.. code-block:: text

   Clock target at ss: 6.196 ns for 2384 register and SRAM pins
   tap south    592 pins 5.997 ns, 5 cells, matched to 6.198 ns
   tap slot_4   438 pins 6.295 ns, 2 cells, matched to 6.228 ns
   Useful skew buffers: 1
   Nets over the slew limit before mending round 1: 4
   Nets over the slew limit before mending round 2: 1
   Nets over the slew limit before mending round 3: 1
   Nets over the slew limit before mending round 4: 0

Its whole ``signoff run`` (15 min at six threads) passed every group but one,
and that one asks for the pending slew row to go:

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 154 s
           fail pending/slew/*: nothing fails under the pending row yaupon_cpa:electrical:slew/*: remove the row
   SIGNOFF FAIL yaupon_cpa (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

The row was removed in the commit after 9542aec.

.. list-table::
   :header-rows: 1

   * - figure
     - T14b
     - T15c
   * - setup at ss, func and bist (ns)
     - +0.072
     - +0.021
   * - setup at ss, scan (ns)
     - +11.665
     - +11.731
   * - hold at ff (ns)
     - +0.047
     - +0.015
   * - pins over the slew limit at ss
     - 10
     - 0
   * - port skew (ns)
     - 0.269
     - 0.181
   * - clock skew, sign-off's (ns)
     - 0.501
     - 0.272
   * - clock slew at tt (ps)
     - 132
     - 130
   * - useful-skew buffers
     - 11
     - 1
   * - top's own placed cells
     - 21,008
     - 20,981
   * - DRC, LVS
     - clean
     - clean

The project's checks on T15c: SRAM paths pass (address 2.580 ns, write data
2.904 ns, read capture 4.078 ns, control 3.801 ns at the least, estimates on
the typical-only view), the test ports pass in every mode, and flat timing
meets setup (+0.019 ns in func and bist, +11.714 ns in scan) and hold (+0.040
ns in bist, +0.047 ns in func and scan) but fails on the flat skew:

.. code-block:: text

   clock clk at default: 15272 sinks (8 not reached), insertion delay 6.119 to 6.405 ns, mean 6.272 ns, skew 0.285 ns
   clock_skew: clk skew 0.285 ns at default exceeds the limit of 0.250 ns

That is 0.526 ns down to 0.285 ns. The latest pins are lane 5's capture
registers (6.405 ns), whose gate got one cell more and came to 6.243 ns on
average from 6.123 ns, the nearest that it could come, and the earliest are
the op link's input registers in the south band (6.119 ns). On T14b the trees
below these two clock gates spanned 0.155 ns (lane 5's capture gate) and
0.205 ns (the op link's gate) over their own registers.

What was not done
-----------------

The matching works on late arrivals at ss only. At ff the taps stay within
0.04 ns of their mean on T15c, but not in the same order: the south tap is
0.028 ns before the mean at ss and 0.034 ns after it at ff. No step matches
ff, and hold at ff fell from +0.047 to +0.015 ns at sign-off. A group's cells are
tried one or two at a time from a fixed list, so the finest step is about
0.03 ns, and the leaf drivers found no size that both kept the clock slew
within 0.19 ns and moved their registers nearer. The spread below one clock
gate, up to 0.2 ns, is left as it is, and with the partition's own 0.13 ns it
leaves little of the 0.25 ns for the taps. Its cause is read in the record
"Closure run T16 and P11".
