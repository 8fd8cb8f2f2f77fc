T28 to T35: the reset input and the band's clock spread in flat timing
======================================================================

Release 1.2 (runs P13 and T27) passes sign-off at both levels, and its flat
check over both levels misses on two items:

.. code-block:: text

   mode/check   flat wns   flat tns   pe_cluster   yaupon_cpa   flat-own
   func/setup     -0.008     -0.011        0.014       -0.035      0.027
   clock clk at default: 15272 sinks (8 not reached), insertion delay 5.966 to 6.327 ns, mean 6.164 ns, skew 0.360 ns

T28 to T35 change only the top's repair on the routed database, and run it on
T27's routes (its ``8_route.odb``, copied with the partition's views of P13).
The flat check's arrival files (``func_slow.arrivals``, new here) are summed
up by ``scripts/clock_groups.py``.

T27's clock spread by group
---------------------------

``scripts/clock_groups.py`` on T27's flat session at ss. It shows the four
partitions and every group with a pin outside the 0.25 ns window that holds
the most pins:

.. code-block:: text

   Flat clock arrivals at ss by group, run T27: 15272 clock pins, 5.966 to 6.327 ns, skew 0.360 ns; the 0.25 ns window from 6.008 ns holds 15055
   level      tap          part             on the way    pins   first    mean    last outside
   top        slot_2       gate_25          gate            32   5.966   5.995   6.024      22
   top        slot_2       leaf_35                          10   5.988   5.992   5.994      10
   top        slot_2       gate_24          gate            32   5.999   6.008   6.017      15
   top        slot_3       leaf_49                          16   6.002   6.003   6.005      16
   top        slot_2       leaf_37                           7   6.004   6.005   6.006       7
   top        slot_3       leaf_54                          16   6.005   6.007   6.009      12
   top        slot_2       leaf_33                          11   6.006   6.008   6.010       3
   top        slot_3       leaf_55                          16   6.006   6.009   6.010       5
   partition  u_cluster_0                                 3222   6.058   6.119   6.191       0
   partition  u_cluster_3                                 3222   6.120   6.181   6.253       0
   partition  u_cluster_1                                 3222   6.127   6.188   6.261      23
   partition  u_cluster_2                                 3222   6.133   6.194   6.266      54
   top        slot_0       leaf_238         gate             8   6.278   6.280   6.281       8
   top        slot_4       leaf_60                           5   6.281   6.281   6.281       5
   top        slot_4       leaf_59                           7   6.291   6.292   6.292       7
   top        slot_6       leaf_72                           7   6.306   6.307   6.308       7
   top        slot_4       leaf_145         gate             7   6.310   6.310   6.311       7
   top        slot_6       leaf_70                           8   6.313   6.317   6.320       8
   top        slot_4       leaf_146         gate             8   6.325   6.326   6.327       8

*Early end.* Every part of slots 2 and 3 came out 0.08 to 0.09 ns below the
routed match's own figure (slot 3's tap 6.074 ns flat against 6.166 ns in the
match, lane 2's ``load_row_0`` at 5.966 ns against 6.045 ns in the repair's
last report), while the spine and tap inputs above them had not moved
(``clk_slot_2_buffer/A`` 3.729 ns on the routes before the repair, 3.716 ns
after). The two slots share the spine net ``clk_spine_2_3``. The match had
tried one cell more in front of slot 2's tap buffer and taken it out again.
A net whose pins change loses its extracted parasitics in the session, so the
match gave both nets a load of met3 over 1.5 times their pins' box, and that
load stays over every later extraction of the session. On the spine net it
was 0.26 pF against 0.21 pF extracted. In a scratch session on T27's final
routes, a cell put in front of ``clk_slot_2_buffer`` and taken out again with
no load left lane 2's ``load_row_0`` at 5.912 ns instead of 5.966 ns, and a
load of 0.05 pF set on its leaf net took it to 6.041 ns.

*Late end.* Eight leaves of slots 0, 4 and 6 stay 0.18 to 0.23 ns above the
target behind one delay cell of the clock stage each. The match can only swap
a cell that drives sinks among buffers, and each is at its fastest there.

*Partitions.* The match centres each partition's registers on the target with
the view's insertion delay after its pin, which the view gives for a pin
driven at a slew of 0. Flat timing put the four copies 0.02 to 0.09 ns later
(6.119 to 6.194 ns against 6.100 to 6.103 ns in the match).

*Which change moved the skew.* The same table on the release runs before:

.. list-table::
   :header-rows: 1

   * - run
     - skew (ns)
     - earliest groups
     - latest groups
     - slot 2's tap in the routed match
   * - T17 (release 1.1)
     - 0.285
     - south ``gate_12``, slot 4 ``gate_41`` (6.119 ns)
     - slot 5 ``leaf_135`` (6.404 ns)
     - 2 cells, matched to 6.228 ns, 6.231 ns flat
   * - T18b
     - 0.356
     - slots 0 to 3 (6.504 ns)
     - south band and slot 4 (6.860 ns)
     - 1 cell, matched to 6.602 ns, 6.560 ns flat
   * - T21
     - 0.330
     - slot 2 ``gate_25`` (5.972 ns)
     - slots 0, 4 and 6, one delay cell each (6.302 ns)
     - no cell, a cell tried and taken out
   * - T27 (release 1.2)
     - 0.360
     - slots 2 and 3 (5.966 ns)
     - slots 0, 4 and 6, one delay cell each (6.327 ns)
     - no cell, a cell tried and taken out

The rise came with T18b, the first top of release 1.2, whose new placement
and tree left slot 2's tap with fewer delay cells than its target needed. From
then on the routed match tried a cell there and took it out again, and the box
load that this left on the spine net made slots 2 and 3 early by about
0.08 ns. T17's slot 2 had two cells and no trial.

The reset input and the port reference
--------------------------------------

The failing path runs from ``rst_n``'s port buffer (``input256``, a
``clkbuf_16``), which drove both the south band's buffer 160 um away and the
560 um net up the centre channel to the SRAM band's one (0.181 pF, 0.360 ns),
through the south buffer (0.325 ns), an ``and3_1`` (0.545 ns) and five repair
buffers of the head register's enable (1.7 ns) into ``head_word[19]``.

Sign-off reads the parasitics and then the SDC, so its port reference is the
register nearest the top's mean on the routes, ``u_pix_loader/word[12]`` at
6.129 ns late at ss. The flat check and the level export read the SDC first,
and their sessions pick the reference on wires without parasitics. T27's
flat session picked ``u_lane_0/capture[0]``, which arrives at 6.281 ns on the
routes (the check now prints this):

.. code-block:: text

   port reference u_lane_0/capture[0]$_DFF_P_/CLK: late arrival 6.281 ns, mean of all sinks 6.164 ns

The top's own 2,384 clock pins have a mean of 6.129 ns, the partitions' 6.119
to 6.194 ns and all 15,272 6.164 ns. So the flat check times every input
0.152 ns tighter than sign-off, and every output that much looser; the path
itself is +0.144 ns at sign-off. T17's flat session had picked a register
0.040 ns before the mean, which is part of why release 1.1 met flat setup.

Changes
-------

Commit 7cdacc0:

- The routed repair runs in two sessions. The first matches the clock as
  before and writes ``8_eco_matched.odb`` once the match is routed and
  extracted. A net that the match changes keeps its extracted wire
  capacitance as its load instead of the box estimate, and no tap may end
  more than 30 ps above the target (slot 4's tap cell had gone to 6.169 ns
  against 6.101 ns, and its parts could not come back).
- The second session starts afresh on the matched database, times both levels
  flat (``flow/yaupon_cpa/flat_arrivals.tcl``, the partition's netlist and
  parasitics from its views), and matches each part and partition tap again
  by swapping cells, with the difference between flat timing and its own
  figure as an offset. A partition's tap buffer is sized only up there.
- The reset's port buffer drives the south band's loads itself, and a
  ``buf_16`` beside it drives the centre channel net alone. Timing repair
  runs with the op link's and ``rst_n``'s input delay raised by 0.15 ns over
  the top's mean arrival, and sets it back afterwards.

Commit d34f12f: a group still more than 30 ps late at its fastest in the
second round loses the cell nearest its sinks, where that leaves it at most
60 ps early and within its registers' setup guard.

Commit f7e3bac: the input net of a removed cell takes the sum of its own and
the removed net's extracted wire as its load, and the second round matches
every part twice, so that the parts beside a removal are matched on the
changed tree.

Trials
------

All ran the second session, or both, on copies of T27's build, six threads for
T29 and T33 and four for T30 and T31, beside other runs.

*T28* (both sessions, the change of commit 7cdacc0 without the tap ceiling
and the tap sizes of its second round). The first session
read slot 3's tap at 6.084 ns, against 6.176 ns in T27's match on the same
routes, and the fresh second session agreed with flat timing on every one of
the 206 top parts (``Flat timing against this session on 206 parts: -0.000 to
0.000 ns``). It put the partitions 0.05 to 0.08 ns after the view's figure.
T28 stopped in its mending with ``STA-0341 incomplete command at end of
file``, because the script was edited in place while the session ran, and
OpenSTA reads a sourced file as it goes. A script that a run reads is no
longer edited in place.

*T29* (commit 7cdacc0). The repair ended at +0.029 ns of setup in its own
session, with no slew miss. Flat arrivals at ss on its final routes (the
arrivals script on the repair's last extraction): 5.993 to 6.342 ns, a skew
of 0.349 ns. The partitions' means came to 6.053 to 6.123 ns. The late end was
the same one-cell leaves as in T27, lane 4's ``reader_row_0`` at 6.342 ns.

*T30* ran the removal of commit d34f12f without the early limit and was
stopped in favour of T31. *T32*, the wire sum of commit f7e3bac without its
second pass, was stopped at its start in favour of T33.

*T31* (commit d34f12f, second session on T29's matched routes). The removals
took the late leaves out of the late end, but the box estimate on their input
nets made their neighbours look late in the session, and the match made those
early:

.. code-block:: text

   func/setup      0.026      0.000        0.014        0.123      0.013
   func/hold       0.062      0.000        0.063        0.062     -0.000
   clock clk at default: 15272 sinks (8 not reached), insertion delay 5.959 to 6.324 ns, mean 6.087 ns, skew 0.365 ns

   top        slot_6       slot_6_free                      29   5.959   5.987   6.032      15
   top        slot_7       slot_7_free                       4   5.987   5.988   5.989       4
   top        slot_3       leaf_48                          16   6.255   6.256   6.258      16
   top        slot_2       gate_23          gate            32   6.271   6.308   6.324      32

Flat setup in ``func`` is met (+0.026 ns, with the top's own paths at
+0.123 ns) and the flat session's reference is the SRAM 6 clock pin at
6.134 ns, 0.047 ns after the mean. ``slot_6_free`` was 6.238 ns in the
session once the leaves beside it had lost their cells, and was made faster
to 6.102 ns; it is 5.987 ns on the routes. ``gate_23`` was matched before the
leaf of slot 2 beside it lost its cell, and came out 0.18 ns late.

*T33* (commit f7e3bac, second session on T29's matched routes, six
threads). The flat check on its repair's last extraction (``make
check-flat-timing`` with the partition of P13):

.. code-block:: text

   func/setup      0.026      0.000        0.014        0.129      0.013
   func/hold       0.060      0.000        0.063        0.060      0.000
   port reference u_mem_6/u_macro/clk0: late arrival 6.134 ns, mean of all sinks 6.085 ns
   FLAT FAIL: func skew 0.278 ns over 0.25 ns

   Flat clock arrivals at ss by group, run T33: 15272 clock pins, 5.966 to 6.244 ns, skew 0.278 ns; the 0.25 ns window from 5.994 ns holds 15265
   level      tap          part             on the way    pins   first    mean    last outside
   top        slot_7       slot_7_free                       4   5.966   5.967   5.968       4
   partition  u_cluster_1                                 3222   5.994   6.055   6.128       1
   partition  u_cluster_0                                 3222   6.018   6.079   6.151       0
   partition  u_cluster_3                                 3222   6.030   6.091   6.163       0
   partition  u_cluster_2                                 3222   6.042   6.103   6.175       0
   top        slot_4       leaf_125         gate             9   6.243   6.244   6.244       2

Seven pins lie outside the best 0.25 ns window. ``slot_7_free`` lost a cell
in the second round, where the session put it at 6.101 ns, and came out
0.135 ns earlier on the routes. Partition 1 is centred 0.046 ns early, with
a ``buf_16`` tap and no delay cell to swap, and the second round adds no cell
and sizes the tap only up.

.. list-table::
   :header-rows: 1

   * - figure
     - T27
     - T29
     - T31
     - T33
   * - flat skew at ss (ns)
     - 0.360
     - 0.349
     - 0.365
     - 0.278
   * - earliest, latest clock pin (ns)
     - 5.966, 6.327
     - 5.993, 6.342
     - 5.959, 6.324
     - 5.966, 6.244
   * - flat func setup at ss (ns)
     - -0.008
     - not run
     - +0.026
     - +0.026
   * - flat func hold at ff (ns)
     - +0.016
     - not run
     - +0.062
     - +0.060
   * - flat session's reference against the mean (ns)
     - +0.117
     - not run
     - +0.047
     - +0.049

Sign-off of T33's top (``signoff run signoff/yaupon_cpa.toml`` on its final
database, with the partition of P13) passed setup (+0.128 ns), hold
(+0.060 ns), slews, clocks and the bench, and failed five checks on the cells
that the second round had put back after a rejected removal:

.. code-block:: text

   fail connected/VDD: 32 pins and shapes are cut off: ANTENNA_1011/VPWR, clk_slot_0_free_delay_202_buffer/VPWR, ...
   fail shorts: 1 shorts: VDD to VSS on met1 at 592.020 660.960 um
   fail rule/npc.2: 8 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' ...
   (and hvtp.1 30, nwell.1 60, nwell.2a 72, psdm.1 3, psdm.2 23)
   SIGNOFF FAIL yaupon_cpa (not signed off): 26 passed; failed: grid, routing, ir, drc, lvs

Each of the 16 put-back cells had been made again in R0 on a flipped row, and
kept its name and master, so the legalization left it there; one antenna
diode beside them came out the same way, and every npc.2 marker sits between
such a cell and its flipped neighbour. Commit b6f0544 gives a put-back cell
its old orientation. *T34* (that commit, second session on T29's matched
routes) stopped in the repair's legalization with ``DPL-0033`` on 13
overlaps: set after the place, the orientation moved a flipped cell's box one
row down. Commit d60a38a sets the orientation first. *T35* (commit d60a38a,
the same routes, six threads) has no cell out of its row's orientation (17 in
T33), passes sign-off's grid, routing, IR, LVS and DRC checks (``--only
grid,routing,lvs,ir`` and ``--only drc``), and its flat arrivals on the repair's last extraction
run from 5.966 to 6.243 ns, a skew of 0.277 ns, as in T33.

What was not checked on the trials: T29's flat check, T31's in ``scan`` and
``bist``, T35's flat check beyond its arrivals, sign-off of T29, T31 and
T34, and T35's sign-off checks other than those five. The flat figures of the trials rest
on the repair's own extraction, which sets no via resistance; sign-off's
extraction put T27's clock pins 2 to 6 ps later.
