T13: detours, useful skew and wire buffers in the routed repair
================================================================

T10b left the top with two kinds of miss (record "T9 to T12: repair after
the closure run"). Setup failed at -0.161 ns in ``func`` on the CRC update,
launched in the SRAM band and captured in the south band, and at -0.020 ns in
``bist`` on the op link's decode. Two nets failed the 0.5 ns slew limit, at
1.418 ns and 0.973 ns. Runs T13a to T13g reran only the routed repair stage on
T10's routed database, each in a build of its own, at eight threads (T13d to
T13g at six), and ran sign-off's timing group (``--only timing``) on the
result.

Causes
------

The two slew nets are detours. ``net15344`` runs from ``place15346`` at
x = 3,078 um to lane 3 at x = 2,527 um, both at the band's foot, and
``net20451`` carries the registered reset the same way. The global router sent
both up the centre SRAM channel on met2, west along y = 1,168 um on met1 in
the gcells that straddle the core's edge (6.9 um high, from 1,166.1 um), and
down the channel of slot 3:

.. code-block:: text

   detour net15344: 2049 um routed for 563 um between pins, slew 1.491 ns
   detour net20451: 1951 um routed for 583 um between pins, slew 1.033 ns

Repair on the routed database cannot see this, because it buffers along the
Steiner tree of the pins, which is 563 um long. Ripping the wire up was not
enough either. The incremental global router reroutes only new nets and nets
whose pins move to another gcell. A test session that destroyed the wire and
resized the driver, or named the net to ``grt::add_net_to_route``, ended with
``[INFO GRT-0009] rerouting 0 nets``, and detailed routing took the old
guides again.

The CRC path loses most of its slack to the clock. It launches at 6.136 ns
(late, slot 3) and captures at 5.406 ns (early, south tap), and the two
branches share only the root, so the 5% derate costs about 0.55 ns of the
0.73 ns between them. The registers at the end of these paths launch little:
the CRC registers only their own update (+0.29 ns), and the op link's decode
registers paths with more than 1.2 ns. Their hold at ff has 0.10 to 0.18 ns.

Fixes
-----

All in the routed repair stage (``flow/yaupon_cpa/eco.tcl``):

- A net over the slew limit whose route is longer than 1.5 times its pins'
  box plus 100 um moves to a new net of its own, so that the incremental
  router routes it again from scratch.
- Useful skew. The registers of one leaf net whose setup slack is below the
  target move to a clock buffer of their own, the smallest of ``clkbuf_8``,
  ``clkbuf_4``, ``clkbuf_2`` and ``clkbuf_1`` that brings them to the target,
  as long as every path they launch keeps 0.05 ns at ss and their hold at ff
  keeps 0.05 ns.
- The electrical repair no longer takes ``clkbuf_1``, ``clkbuf_2``, ``buf_1``
  or delay cells as wire buffers.

Runs
----

T13a had the first two with a skew target of 0.05 ns. Six buffers went in, each
adding about 0.22 ns at ss and 0.08 ns at ff:

.. code-block:: text

   useful skew clknet_leaf_2_clk_south_regs: 4 registers from -0.088 ns, clkbuf_8 adds 0.215 ns at ss and 0.077 at ff (room 1.139, hold 0.160)
   useful skew clknet_leaf_11_clk_south_regs: 7 registers from -0.038 ns, clkbuf_8 adds 0.218 ns at ss and 0.076 at ff (room 0.442, hold 0.121)
   Useful skew buffers: 6

Both detours were gone, and the CRC update met setup. The worst path was now
the op link's decode into ``head_decode[13]``, which T10b had at +0.018 ns.
The electrical repair had put two weak wire buffers on it (``clkbuf_1`` and
``clkbuf_2``, 0.32 and 0.25 ns), behind an ``a222oi_1`` that has no larger
size. Twelve other pins stood between 0.50 and 0.60 ns.

T13b added a second electrical repair on the extracted routes of the first
one, with a 20% margin. It changed 235 cells, and the worst slack in the
stage's own session went from -0.223 to -1.260 ns. It was stopped before
sign-off.

T13c kept the second repair without a margin, raised the skew target to
0.15 ns and kept ``clkbuf_1``, ``clkbuf_2`` and ``buf_1`` out of the repair.
The second repair changed 2 cells and left 12 pins over the limit in its own
session, so it does nothing useful, and the repair took a ``dlymetal6s2s_1``
(0.43 ns) as a wire buffer on the decode path instead:

.. code-block:: text

   u_op_issue/_0903_/Y (sky130_fd_sc_hd__a222oi_1)       0.5509    0.6873   15.4044 ^
   u_op_issue/wire20537/X (sky130_fd_sc_hd__dlymetal6s2s_1)   0.1746    0.4341   15.8384 ^

The second repair was taken out, and delay cells joined the cells kept out of
the repair. That is the stage as committed (3525007), run on T10's routes as
T13d.

.. list-table::
   :header-rows: 1

   * - sign-off figure (ss unless named)
     - T10b
     - T13a
     - T13c
     - T13d
     - T13e
     - T13f
     - T13g
   * - setup ``func`` (ns)
     - -0.161
     - -0.089
     - -0.253
     - -0.106
     - -0.025
     - -0.035
     - +0.072
   * - setup ``bist`` (ns)
     - -0.020
     - -0.100
     - -0.260
     - -0.113
     - -0.034
     - -0.043
     - +0.072
   * - worst setup path
     - CRC update
     - ``op_data[36]`` to ``head_decode[13]``
     - ``op_data[36]`` to ``head_decode[12]``
     - ``op_data[36]`` to ``head_decode[13]``
     - ``op_data[35]`` to ``head_decode[12]``
     - ``op_data[35]`` to ``head_decode[12]``
     - met
   * - hold at ff (ns)
     - +0.034
     - +0.053
     - +0.046
     - +0.051
     - +0.049
     - +0.046
     - +0.047
   * - pins over 0.5 ns slew, worst (ns)
     - 25, 1.418
     - 14, 0.603
     - 12, 0.566
     - 15, 0.605
     - 15, 0.605
     - 8, 0.636
     - 10, 0.636
   * - port skew, clock skew (ns)
     - 0.280, 0.515
     - 0.244, 0.477
     - 0.336, 0.561
     - 0.327, 0.549
     - 0.325, 0.557
     - 0.329, 0.556
     - 0.269, 0.501

T13d put 11 skew buffers in, closed the CRC update and both detours, and is
otherwise close to T13a. Its worst path is the op link's decode again, into
``head_decode[13]``, a register that the skew step did not choose: before the
repair it was above the 0.15 ns target, and the repair then buffered the
``a222oi_1`` on its path (``wire20526``, a ``buf_2`` of 0.39 ns). The slew
pins left are mostly the inputs of wire buffers that the global route stage
put on long band nets, such as ``wire20299`` at 0.605 ns. T10b had them too
(``wire20297/A`` 0.619 ns, ``wire20299/A`` 0.584 ns), behind the two detours.
Their routes are longer than their pins' box, but by less than the detour
rule's 1.5 times plus 100 um.

T13e moved the useful skew after the electrical repair, so that it sees what
the repair did to the decode path. Setup came to -0.025 ns, with one endpoint
left: ``head_decode[12]`` alone on its leaf, where a ``clkbuf_1`` driving one
register added only 0.156 ns. T13f also gave each band net still over the
limit that is not a detour a repeater for every 500 um (6 of 40 such nets),
and the slew pins fell to 8.

Before T13g the skew step was read by a reviewer who had only the
specification and the script (rows R26 to R32 of the design review). The
step had chosen its cells with no wire on the new nets, in a fixed order that
is not one of rising delay, with no bound for registers on port paths, and it
compared the late change with a need that only the early change meets. T13g
estimates each new net's wire on met3 before measuring, measures every cell
(``clkdlybuf4s*`` too, for single registers), takes the smallest delay that
reaches the need or else the largest that fits, keeps the 369 port registers
within 0.4 ns of their mean, and compares the need with the early change.
Its buffers now add 0.14 to 0.36 ns at ss:

.. code-block:: text

   Registers at the ports: 369, mean clock 6.117 ns at ss
   useful skew clknet_leaf_2_clk_south_regs: 6 registers from -0.137 ns, clkbuf_4 adds 0.328 ns at ss and 0.123 at ff (room 0.571, hold 0.160)
   useful skew clknet_leaf_3_clk_south_regs: 1 registers from -0.132 ns, clkdlybuf4s15_1 adds 0.359 ns at ss and 0.128 at ff (room 0.567, hold 0.177)
   Useful skew buffers: 11

Sign-off's setup is met in every mode (+0.072 ns), and hold, port skew and
clock slew pass. Ten pins on six nets stay over the slew limit, worst
``wire20297/A`` at 0.636 ns, a band net of 1 mm whose repeater did not bring
it under, and the outputs of two ``a222oi_1`` gates in the op link's decode
(0.577 and 0.506 ns), which have no larger size.

Not checked
-----------

These runs ran only sign-off's timing group and none of the project's
checks. T13d to T13g ran at six threads, and the stage is pinned at eight in
``make``, so their routes of the changed nets are not what ``make`` gives. The routed length of the nets into ``wire20299`` and its
neighbours was not measured, so how far short of the detour rule they fall is
not known. The stage's own
session times the nets that it changed on placement estimates. It read
-0.271 ns after T13d's repair, against -0.106 ns at sign-off, so its figures
decide nothing here.
