T19 to T21: the top's timing after the repeater recovery
========================================================

Run T18b recovered the top's repeaters and diodes and missed setup and hold on
the op link's inputs (record "T18: the top's repeaters and diodes at their
cause"). Runs T19 to T21 rebuild the top with eight threads on the partition
of P12. T19 reran every stage, and its synthesis and band database came out
byte for byte equal to T18b's, since the stages before the clock stage were
unchanged. T20 and T21 rebuilt the top from synthesis.

T19: the clock tree and the repair chains
-----------------------------------------

*Late chains after legalization.* The clock stage matches every tap and part
on placement estimates with its delay cells stacked at their load pins, and
legalization then spreads them. In T18b the latest group came out 0.39 ns
late and every other group was raised to it. The stage now takes cells out of
a late tap's shared chain, refills it with smaller ones and only then
matches the groups again:

.. code-block:: text

   Common arrival at the slow corner: 5.443 ns
   Latest arrival after legalization: 5.880 ns
   Common arrival after legalization, with 20 delay cells taken out: 5.461 ns

T18b had gone on at 5.837 ns.

*clkdlybuf4s50_1.* Its delay falls less from ss to ff than that of the tree's
buffers (2.5 times in the Liberty tables against 2.7 to 2.9, and 2.54 against
2.8 to 2.9 on T18b's placed tree), so a group delayed with it arrives late at
ff. The south tap held three of them, and the op link's inputs into it lost
hold margin. The clock stage and the routed clock match no longer use it.

*Rebuffer chains.* The clock stage's setup repair had put 17 ``buf_2`` cells
in series on one net of the configuration decoder, 4 ns at ss on T18b's worst
path before routing, with 1.8 ns of hold slack at ff through them. A run of
three or more repair buffers, each the only load of the one before, is now
taken out after each setup repair at the clock and global route stages, and
the repair runs again without buffering. T19 took out one run of four.

.. list-table::
   :header-rows: 1

   * - stage
     - T18b setup, hold (ns)
     - T19 setup, hold (ns)
   * - clock tree, after repair
     - -0.391, +0.052
     - +0.006, +0.053
   * - global route, after repair
     - -0.366, +0.080
     - -0.277, +0.056
   * - routed, extracted
     - -0.578, +0.052
     - -0.427, +0.036
   * - sign-off, worst mode
     - -0.213, -0.042
     - -0.344, -0.008

Sign-off of T19 failed on three counts:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.34431 ns (at least 0), op_data[36] to u_op_issue/head_decode[12]$_DFFE_PP_/D; 4 of 6283 endpoints miss
   fail hold/func/ff_n40C_1v95: -0.007767 ns (at least 0), op_data[9] to u_op_issue/next_word[9]$_DFFE_PP_/D; 4 of 6283 endpoints miss
   fail slew/func/ss_100C_1v60: 2 pins over; worst wire25920/A 1.246 ns (at most 0.5), net25919_buffered_buffered_buffer/X 1.108 ns (at most 0.5)

*Setup.* The input path into ``head_decode[12]`` took 4.71 ns from the port
against 4.25 ns on T17's worst op link path. The decode's ``a222oi_1`` cells
come in no larger size, reach 0.5 ns of slew into 4 fF at ss, and repair had
put three small buffers behind each of them, 0.77 ns on a net of 11 um. The
top's synthesis now leaves ``a222oi_1`` out (four cells, three of them on this
decode).

*Hold.* The routed clock match raised the south tap from 5.812 to 6.134 ns at
ss to meet the other taps, after the last hold repair at global route. The
repair on the routes read +0.066 ns at the end, and a fresh session on the
same database +0.000 ns at ``next_word[9]``, because sign-off and a fresh
session choose the register nearest the mean arrival on the matched tree as
the port budget's reference, while the repair's session keeps the one that it
chose before the match. The flow SDC now asks for 0.1 ns more than the budget
on the inputs' hold once the tree is built, so that the hold repairs at the
clock and global route stages leave room for both.

*Slew.* The routed mending gave a long band net repeaters, and one of its
segments, driven by a ``buf_8``, stood at 0.68 ns on its route. The mending's
next two rounds put a ``buf_4`` beside that driver for all its loads, twice,
which took it to 1.11 ns. A buffer over the limit is now made a ``buf_16``
instead.

Every other group of T19's sign-off passed: IR drop 1.146%, 15,000 placed
cells of the top's own, the top's clock power 7.00 mW at tt (sign-off's own
grouping), DRC and LVS clean.

T20: a222oi_1 left out of synthesis
-----------------------------------

T20 took the three fixes above, with ``a222oi_1`` on the top's don't-use
list for synthesis. ABC then mapped the whole top differently (8,934 cells
after synthesis against 8,929), and the worst path moved to the CRC update,
from ``u_pix_loader/waiting[0]`` through the op issue's logic into
``u_cfg_decoder/crc[5]``, a path at +0.062 ns in T17's sign-off that T19's
routed repair had closed:

.. list-table::
   :header-rows: 1

   * - stage
     - setup, hold (ns)
   * - clock tree, after repair
     - -0.180, +0.048
   * - global route, after repair
     - -0.665, +0.037
   * - routed, extracted
     - -0.651, +0.032
   * - routed repair, before its reroute
     - -0.477 (``u_cfg_decoder/crc[5]``)

The routed repair changed 328 cells and 681 nets, and its detailed route did
not converge: 17,055 violations in the first pass (9,746 of them met1
shorts), 4,350 after ten passes at about six minutes each. T20 was stopped
there, and ``make signoff`` at the same commit (7a9b2d9), which had started
from a clean checkout at 21:56 UTC, was stopped with it at 23:40 UTC in its
top's routed repair, since it would have repeated T20. An earlier
``make signoff`` at commit 5542fea (T19's flow) had been stopped after 74
minutes, in its top's clock tree stage, once T19's sign-off showed its
misses. Neither is a release run.

The change is taken back. The floorplan stage rebuilds each ``a222oi_1``
from three ``nand2_1`` and an ``and3_2`` instead, as the routed slew mending
already did, so that synthesis stays as in T19.

T21: a222oi_1 rebuilt before placement
--------------------------------------

T21 is the flow at commit a95515b: T19's synthesis, its clock and chain fixes,
the four ``a222oi_1`` cells rebuilt in the floorplan stage, the inputs' hold
margin in the flow SDC and the mending's ``buf_16``. Its sign-off on the
partition of P12 (``signoff run signoff/yaupon_cpa.toml -j 8`` on
``/var/cache/yaupon-r8``) fails:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.4724 ns (at least 0), u_op_issue/head_word[1]$_DFFE_PP_/Q to u_cfg_decoder/crc[13]$_DFFE_PP_/D; 14 of 6283 endpoints miss, by 4.373 ns in all
   fail slew/func/ss_100C_1v60: 3 pins over; worst wire22958/A 0.7666 ns (at most 0.5), ANTENNA_261/DIODE 0.7662 ns (at most 0.5)
   fail slew/func/tt_025C_1v80: 150.77 ps (at most 150), u_lane_7/read_last$_SDFF_PN0_/CLK; 1 of 2376 pins over

The op link's inputs now pass setup and hold in every mode: the decode paths
into ``head_decode`` no longer appear among the misses, and the hold misses
at ff are gone. What is left is the configuration decoder's CRC update. Its
worst path runs from ``u_op_issue/head_word[1]`` through the op issue's packet
decode into ``u_cfg_decoder/crc[13]``, both ends on the south tap, 11.5 ns
of data path at ss. About 3 ns of it are repair buffers on short nets, such
as ``wire25704`` to ``wire25706``, three buffers in series on a net of 90 um
(0.75 ns), and three pairs of ``rebuffer`` cells, which the rule for runs of
three does not take. The same update from ``u_pix_loader/waiting[0]`` had
stood at +0.062 ns in T17 and was met in T19's sign-off, so its margin moves
with the placement and the repair.

.. list-table::
   :header-rows: 1

   * - stage
     - T19 setup, hold (ns)
     - T21 setup, hold (ns)
   * - clock tree, after repair
     - +0.006, +0.053
     - -0.348, +0.055
   * - global route, after repair
     - -0.277, +0.056
     - -0.076, +0.052
   * - routed, extracted
     - -0.427, +0.036
     - -0.342, -0.008
   * - routed repair, at its end
     - -0.545, +0.066
     - -0.483, +0.024
   * - sign-off, worst mode
     - -0.344, -0.008
     - -0.472, hold met

The flow's hold figures from the clock stage on include the inputs' 0.1 ns
margin. The routed mending's new rule sized one ``buf_12`` up to ``buf_16``.
One net was still over the limit after its four rounds, and sign-off found
three pins over it.

The top's cells by class, from ``make measure-census`` on T21's final
database (record "T17: where the top's repeaters, diodes and power come
from" gives the classes):

.. list-table::
   :header-rows: 1

   * - class
     - T17
     - T18b
     - T19
     - T21
   * - repeaters
     - 8,227
     - 4,216
     - 4,210
     - 4,131
   * - hold buffers
     - 42
     - 35
     - 4
     - 51
   * - antenna diodes
     - 2,968
     - 1,026
     - 983
     - 1,014
   * - clock tree
     - 902
     - 1,123
     - 965
     - 937
   * - placed cells of the top's own
     - 20,981
     - 15,236
     - 15,000
     - 14,978

The project's checks on T21's build, each run once with ``make -k
THREADS=8``, pass:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-sram-paths``
     - address 5.082 ns, write data 2.945 ns, read capture 4.048 ns, control 3.432 ns at the least (estimates, typical-only SRAM view, derated)
   * - ``check-test-ports``
     - every west pin met in every mode, the least ``bist_start`` at +0.157 ns
   * - ``check-tap-latency``
     - all sinks at ff 2.145 to 2.345 ns
   * - ``check-scan``
     - 10 chains shifted, 128 bits each
   * - ``check-reset-x``
     - 66 cycles checked from the first reset edge
   * - ``check-bist-gates``
     - ``bist_done`` at cycle 11,268, ``bist_fail`` clear, and each planted fault sets its own bit
   * - ``check-layouts``
     - floorplan, pin sides, chains and supplies of both layouts

``check-flat-timing`` fails, as above (setup -0.472 ns, skew 0.330 ns). Not
run on T21: the scan capture simulation and the hand-off. T21 is not a
release run.
