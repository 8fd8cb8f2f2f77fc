T37: the routed clock match in three rounds
===========================================

T36 missed the flat skew by 28 ps (0.278 ns). Its earliest pins were slot 7's
four free registers, at 5.968 ns where the repair's second session had put
them at 6.101 ns, and partition 1, centred at 6.055 ns behind a ``buf_16`` tap
that the second round could only size up. T37 reruns the routed repair's later
sessions on T36's matched database (``8_eco_matched.odb`` and its extraction,
copied from the release build) with the repair at commit 8a2bfcc, eight
threads, from 14:53 to 15:19 UTC on 2026-12-27. Phase 1 of the repair is the
same code as in T36, so a release run at that commit goes through the same
matched database.

Cause
-----

We timed slot 7's free registers on T36's matched and final databases, each
with its own extraction, and walked their clock path up to the port:

.. code-block:: text

   matched, with the second round's removal and swaps:  mean 6.101 ns
     clk_slot_7_free_delay_670_buffer  clkbuf_1          A at 4.666 ns
     clk_slot_7_free_delay_696_buffer  clkdlybuf4s15_1   A at 4.925 ns
     clkbuf_regs_0_                    buf_16            A at 5.445 ns
   final, extracted:                                     mean 5.967 ns
     clk_slot_7_free_delay_670_buffer  clkbuf_1          A at 4.609 ns
     clk_slot_7_free_delay_696_buffer  clkdlybuf4s15_1   A at 4.844 ns
     clkbuf_regs_0_                    buf_16            A at 5.328 ns

Everything above ``clk_slot_7_buffer`` agrees to 2 ps. Of the 0.134 ns,
0.057 ns lies on the ``clk_slot_7`` net itself (0.17 pF of wire, five pins):
the swap of cell 670 changed a pin of that net, so the repair routed the whole
net again, and its new route (with an antenna diode that the old one did not
need) reached cell 670 earlier. The rest is the two delay cells, each faster
on its routed nets than the session's figure. A change to the tree therefore
cannot be judged before its nets are routed and extracted again.

Fix
---

The repair now runs in three sessions. The second matches against flat timing
as before (removals of a late group's last cell included), and its changes
are routed and extracted. The third times them flat again, prints each changed
group's predicted and extracted arrival, matches once more by swaps alone and
then repairs. At its end flat timing is read once more on the last extraction,
for the third round's changes.

Partition taps now choose the buffer and the delay cells together, may size
down and, in the second round, gain a delay cell. A partition's clock root
slows with the slew at its clock pin, which the view's latency leaves out:
T36's four offsets (0.048 ns at 0.119 ns of slew, 0.069 ns at 0.163 ns,
0.076 ns at 0.177 and 0.178 ns) fit 0.48 ns per ns of slew within 1 ps, so a
new size moves the offset by that slope, and a size is taken only where the
pin's slew at ss stays within 0.19 ns.

The first attempt had no slew limit. Its second round sized the taps of
partitions 1 and 3 down to ``clkbuf_2``, at 0.50 ns of slew, and the third
session read them 0.155 and 0.108 ns after the second session's figure (flat
skew 0.316 ns after the round). It was stopped there and run again with the
limit.

Results
-------

The second round's changes against the flat timing of their routes (third
session, excerpt). Swaps hold to about 20 ps, removals (``0 cells`` or one
cell fewer in the second session's lines) do not, and the partitions hold to
4 ps:

.. code-block:: text

   Flat clock arrivals at ss on the matched routes: 15272 pins, 6.035 to 6.332 ns, skew 0.296 ns
   Flat clock arrivals at ss on the round_2 routes: 15272 pins, 6.009 to 6.234 ns, skew 0.226 ns
   change gate_24            32 pins, predicted 6.077 ns, extracted 6.067 ns, -0.010 ns
   change leaf_198            8 pins, predicted 6.291 ns, extracted 6.069 ns, -0.221 ns
   change leaf_60             5 pins, predicted 6.092 ns, extracted 6.009 ns, -0.083 ns
   change leaf_70             8 pins, predicted 6.083 ns, extracted 6.109 ns, +0.025 ns
   change slot_7_free         4 pins, predicted 6.101 ns, extracted 6.045 ns, -0.056 ns
   change u_cluster_3      3222 pins, predicted 6.106 ns, extracted 6.109 ns, +0.004 ns
   change u_cluster_2      3222 pins, predicted 6.103 ns, extracted 6.101 ns, -0.002 ns
   change u_cluster_1      3222 pins, predicted 6.100 ns, extracted 6.101 ns, +0.002 ns
   change u_cluster_0      3222 pins, predicted 6.106 ns, extracted 6.104 ns, -0.002 ns

The third round's changes, routed with the repair, on the last extraction:

.. code-block:: text

   Flat clock arrivals at ss on the mended_2 routes: 15272 pins, 5.997 to 6.239 ns, skew 0.242 ns
   change leaf_31            16 pins, predicted 6.103 ns, extracted 6.093 ns, -0.010 ns
   change leaf_32            11 pins, predicted 6.108 ns, extracted 6.090 ns, -0.019 ns
   change gate_41            32 pins, predicted 6.052 ns, extracted 6.070 ns, +0.018 ns
   change leaf_60             5 pins, predicted 6.027 ns, extracted 6.049 ns, +0.021 ns
   change leaf_61             6 pins, predicted 6.098 ns, extracted 6.125 ns, +0.028 ns
   change leaf_62             8 pins, predicted 6.080 ns, extracted 6.113 ns, +0.033 ns
   change leaf_63             7 pins, predicted 6.090 ns, extracted 6.116 ns, +0.026 ns
   change leaf_64             9 pins, predicted 6.053 ns, extracted 6.078 ns, +0.025 ns
   change leaf_65            12 pins, predicted 6.085 ns, extracted 6.110 ns, +0.024 ns
   change leaf_66            10 pins, predicted 6.041 ns, extracted 6.075 ns, +0.034 ns
   change slot_7_free         4 pins, predicted 6.099 ns, extracted 6.117 ns, +0.018 ns
   change u_cluster_3      3222 pins, predicted 6.102 ns, extracted 6.096 ns, -0.006 ns

``make check-flat-timing`` on T37's repaired database with the repair's last
extraction as the top's SPEF and P14's sign-off SPEF for the partition
(``CHECKS_BUILD`` of its own) passes in every mode:

.. code-block:: text

   mode/check   flat wns   flat tns   pe_cluster   yaupon_cpa   flat-own
   func/setup      0.026      0.000        0.014        0.137      0.013
   func/hold       0.058      0.000        0.048        0.058      0.010
   scan/setup     11.672      0.000       12.752       11.675     -0.003
   scan/hold       0.058      0.000        0.048        0.058      0.010
   bist/setup      0.026      0.000        0.014        0.228      0.013
   bist/hold       0.058      0.000        0.048        0.058      0.010
   clock clk at default: 15272 sinks (8 not reached), insertion delay 5.999 to 6.239 ns, mean 6.093 ns, skew 0.241 ns
   verdict skew 0.241 ns, limit 0.25 ns: pass
   check-flat-timing: PASS

By group (``scripts/clock_groups.py`` on the check's arrivals):

.. code-block:: text

   Flat clock arrivals at ss by group, run T37: 15272 clock pins, 5.998 to 6.239 ns, skew 0.241 ns; the 0.25 ns window from 5.998 ns holds 15272
   level      tap          part             on the way    pins   first    mean    last outside
   partition  u_cluster_0                                 3222   5.998   6.060   6.132       0
   partition  u_cluster_3                                 3222   6.037   6.098   6.170       0
   partition  u_cluster_2                                 3222   6.042   6.103   6.175       0
   partition  u_cluster_1                                 3222   6.043   6.104   6.176       0

.. list-table:: T36 against T37
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - T36
     - T37
   * - flat skew at ss
     - 0.278 ns, 5.968 to 6.246 ns
     - 0.241 ns, 5.999 to 6.239 ns
   * - partitions centred at (flat)
     - 6.055 to 6.102 ns
     - 6.060 to 6.104 ns
   * - flat setup at ss, func / bist / scan
     - +0.026 / +0.026 / +11.628 ns
     - +0.026 / +0.026 / +11.672 ns
   * - flat hold at ff
     - +0.061 ns
     - +0.058 ns
   * - repeaters, hold buffers, diodes, clock tree cells (census of 8_eco)
     - 4,114, 51, 1,013, 925
     - 4,114, 51, 1,014, 926
   * - the top's placed cells (census of 8_eco)
     - 14,947
     - 14,949

What is left and what was not run
---------------------------------

The skew is met by 9 ps. The third round's swaps came out 10 to 34 ps late,
mostly in slot 4, and partition 0 came out 0.046 ns earlier than on the second
round's routes without a change on its path: its trunk nets ``net25121`` and
``clk_partition_0`` were routed again by the repair's detailed routing, and
``net25122``, whose route is the same, reads 15 ps faster on the last
extraction. Its first registers are now the earliest pins. The flat-own
column of scan setup is -0.003 ns: its worst path is the ``scan_en`` input,
whose port reference is the register nearest the mean over both levels flat
(6.093 ns) and over the top's own registers alone in the level run.

T37 is a trial of the repair alone. Its final stage, GDS, sign-off and the
other project checks were not run on it. The flat figures rest on the
repair's own extraction of the top, not on sign-off's.
