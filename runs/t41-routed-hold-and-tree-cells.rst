T41 to T41c: hold after the routed clock match, and the top's tree cells
=======================================================================

Release 1.5's candidate T40 missed three figures that release 1.4 kept: flat
hold (+0.045 ns against +0.050), the top's clock tree cells (964 against 944)
and its repeaters (4,150 against about 4,130). This record covers what was
found at each cause and the two trials that followed. Both trials ran from
T40's own databases with P17's views and eight threads, in build folders of
their own, on 2026-12-28. T41c ran later, beside the release run.

Flat hold and the routed repair
-------------------------------

T40's worst flat hold path at ff was op_data[12] into
u_op_issue/next_word[12] (sign-off's own top-level figure +0.051 ns). Its
capture clock runs through ``clk_leaf_10_delay_3153_buffer``, a leaf delay
cell that the routed clock match added after the last hold repair, which
runs at global route. The repair after routing mends setup and slew only.

A hold repair was added at the end of the routed repair's third session, once
the setup repair is done. Its first form found no hold misses at all, because
the session counts the inputs from the register nearest the mean at both
corners, and at ff that register is 39 ps later than the mean that sign-off
counts from when it reads one corner at a time:

.. code-block:: text

   Op link and rst_n repaired at 6.376 ns of input delay, reference u_lane_7/drain_mask[2]$_DFFE_PP_/CLK at 6.266 ns, top mean 6.242 ns
   Inputs held at ff from the mean 2.183 ns, reference 2.222 ns
   [INFO RSZ-0046] Found 10 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10 hold buffers.

The inputs are therefore shifted by that difference, and counted 0.03 ns
beyond their sign-off budget with a hold margin of 0.05 ns, so that port paths
under about 0.08 ns are repaired. Trial T41 ran this third session on T40's
second-round database (``8_eco_round_2.odb``), then the final stage: 742 s and
24 s. The flat check below ran on each run's final database with the routed
repair's own last extraction for the top (not sign-off's) and P17's sign-off
extraction for the partition, so T40's figures differ by a picosecond from
its release record.

.. list-table::
   :header-rows: 1

   * - flat, own extraction
     - T40
     - T41
   * - setup at ss, func / scan / bist (ns)
     - +0.037 / +10.993 / +0.037
     - +0.037 / +11.005 / +0.037
   * - hold at ff, func / scan / bist (ns)
     - +0.044 / +0.044 / +0.045
     - +0.075 / +0.075 / +0.076
   * - worst hold path
     - op_data[12] to next_word[12]
     - op_data[18] to next_word[18]
   * - flat skew at ss (ns)
     - 0.221 (6.138 to 6.358)
     - 0.233 (6.123 to 6.356)
   * - routed repair session, setup / hold (flow SDC)
     - +0.095 / -0.012
     - +0.107 / +0.020

The flat skew grew by 12 ps at its early end, u_cluster_0's PE 0 registers,
and stays under its 0.25 ns. The change went into the flow (commit 83e1f1d)
before the release run.

The top's clock tree cells
--------------------------

Counted by name at each stage, T40's extra tree cells are all delay cells that
the clock stage puts in, and the routed match keeps them:

.. list-table::
   :header-rows: 1

   * - delay cells at 6_cts
     - T38
     - T40
   * - leaf
     - 196
     - 227
   * - clock gate
     - 41
     - 57
   * - SRAM
     - 33
     - 36
   * - tap chains (south and slots)
     - 32
     - 36
   * - partition taps
     - 17
     - 17

The leaf match raises every leaf group to the arrival below which 99% of the
top's registers lie, and that target moved 51 ps:

.. code-block:: text

   T38: Leaf match round 1 to 5.563 ns: 273 of 283 groups changed, groups now 5.285 to 5.651 ns
   T40: Leaf match round 1 to 5.614 ns: 274 of 279 groups changed, groups now 5.380 to 5.703 ns

The clock stage was run again up to the leaf match, with a print of the
latest leaves, on four inputs: T40's spare stage with P17's views, T40's band
stage (no spares) with P17's views, T40's spare stage with P15's views, and
T38's band stage with P15's views. The first three give the same late leaves,
within 14 ps: the register leaves of slot 4 (``clkbuf_3_*__f_clk_slot_4_regs``,
up to 5.625 ns) and the leaves below the cfg_decoder coefficient gates (up to
5.625 ns). On T38's input the latest leaf is 5.574 ns. So neither the spares
nor the partition's new views move them; the band stage's placement does. The
cfg_decoder gates come out late because the match after legalization closes
their last gap of about 0.085 ns to the nearest pair of cells, which
overshoots by 0.07 ns (gate_1 5.376 to 5.535 ns against 5.461).

Trial T41b changed that last-gap rule so that no choice ends more than the
tolerance above the target. The target rose instead, to 5.652 ns, set now by
the south tap's register leaves (up to 5.653 ns), so the rule was not kept and
the run was stopped after the leaf match. The figure stays open in
``signoff/pending``.

The top's repeaters
-------------------

By the first stage that holds them, T40 has 19 fewer repeaters than T38 from
the band stage (3,527 against 3,546), 38 more from the repair after global
route (379 against 341) and 18 more from the routed repair (68 against 50).
Of the 38, the new wire buffers in the SRAM band account for 37 (250 against
213). Traced back to the cell that drives each buffered net, they sit on the
mem_lane units' nets (191 against 172) and the res_reader's (24 against 12).
Neither global route overflows on any layer, and the SRAM band's spare groups
take 16 of its free spots.

Trial T41c, run during the release run, took T40's band stage without its
spares (``5_bands.odb`` in place of ``5_spares.odb``) through the clock stage
and global route with P17's views and four threads (485 s and 128 s). It
placed 372 new repeaters at global route, against 379 with the spares and
341 in T38, and the clock stage left 984 tree cells, against 980 with the
spares and 934 in T38 (leaf match to 5.619 ns). The spares therefore account
for a few repeaters at most and none of the tree cells. Both figures follow
the band stage's placement, which differs from T38's because the partition's
views changed (P17's clock ECO in two rounds puts its registers 53 ps earlier
after the clock pin), and the band stage's repair on them placed 19 fewer
repeaters. No fix at that point was found, and both figures stay open in
``signoff/pending``.
