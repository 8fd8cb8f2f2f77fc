T16 hand-off: the views and SDC held to sign-off
================================================

The hand-off set of T16 read back against the top's own timing session, which
set the SDC's OCV derates aside, and not against sign-off. Record "T10b: the
hand-off set" had already seen the op link read +0.764 ns through the view
against -0.020 ns in sign-off. We traced the difference on T16's database
(the closure build, sign-off's SPEF) and moved the view generation and the
read-back onto sign-off's own timing. Everything here was run on that build
with commits 76663eb to 0713149, and the release run repeats it.

Sign-off's port slacks
----------------------

``scripts/port_slack.tcl`` times every port in one mode and corner the way
sign-off does: the final database, sign-off's SPEF read before and after the
mode SDC, propagated clock, OCV analysis, recovery, removal and gating checks.
It gives each port's setup and hold slack with its far end, the insertion
delay, and the early and late arrival of the register that the SDC took as
reference. Against sign-off's own list of endpoint slacks (``sta.tsv``) the
worst port slack agrees to 0.1 ps in ``func`` and ``bist`` at ss and ff
(+0.061 ns setup, +0.015 ns and +0.019 ns hold), and no port reads more
optimistic than sign-off's path through it.

The trace
---------

Two ports in ``func`` at ss, each timed once as sign-off times it and once with
the 5% derates on cells and nets set to 1, as the old view session did. The
SRAM's own derates stay in both.

.. list-table::
   :header-rows: 1

   * - part of the path
     - ``op_data[35]`` setup
     - ``res_data[6]`` setup
   * - slack in sign-off
     - +0.061 ns
     - +0.454 ns
   * - slack without the 5% derates
     - +0.852 ns
     - +0.743 ns
   * - reference register (``u_res_reader/entry_data[0][13]``), late 6.215 ns against 5.919 ns nominal
     - 0.296 ns (input launched late)
     - -0.296 ns (output captured late)
   * - data path, port to register or register to port
     - 0.202 ns (4.247 against 4.044)
     - 0.290 ns (6.086 against 5.797)
   * - capture clock at ``u_op_issue/head_decode[14]``, early 5.554 ns against 5.846 ns
     - 0.292 ns
     -
   * - launch clock at ``u_res_reader/entry_data[0][6]``, late 6.199 ns against 5.904 ns
     -
     - 0.295 ns
   * - sum
     - 0.790 ns
     - 0.289 ns

The rest of the old read-back's path was the same on both sides. The SPEF is
sign-off's own file, copied into the set. The uncertainty (375 ps and 50 ps)
was in both sessions. The mean clock arrival of the old manifest (5.778 ns at
ss) is taken over the same registers as sign-off's (5.919 ns), and the
0.141 ns between them is the budget's ``clkbuf_8`` driver at ``clk``, which the
view session leaves out and sign-off counts. The old wrapper added that driver
back at the view's ``clk`` pin, so this part cancelled. The timer takes a
reference pin's late arrival for every -max port delay and its early arrival
for every -min one, inputs and outputs alike, with no reconvergence credit.

So the whole gap was OCV that the view did not hold. ``write_timing_model``
moves the derating factors out of the way while it builds the model, so no
view written by it can carry them, and the reference register's own spread
(0.59 ns at ss between early and late) is not in any arc at all.

The fix
-------

The views are now written one for each mode and corner, each with its mode's
case analysis, so that no arc of another mode stays in them (the old view kept
the functional pixel path in ``bist``, 0.62 ns pessimistic there). Then
``scripts/view_offsets.py`` puts each view in a one-instance wrapper with the
specification's budgets, counted from the edge at ``clk`` plus sign-off's
insertion delay at that corner (5.919, 3.344 and 2.218 ns), and moves each
port's arcs by the difference to sign-off's slack of that port: setup and hold
checks of inputs, and the clock-to-output tables at ss and tt by the setup
difference and at ff by the hold difference. At ss the moves are +45 to +823 ps
in ``func`` and up to +1,395 ps in ``scan``, where the 5% falls on longer
paths.

The hand-off SDC of each mode is written by ``scripts/handoff_sdc.py`` from the
mode's own SDC, with every port delay a number: the budget plus the reference
register's late arrival at ss for -max, and its early arrival at ff for -min.
Each number's corner stands in a comment above it. The set now holds the
partition's Liberty views, which the top's timing reads.

Before and after
----------------

Worst slack of each port group, view in the wrapper against sign-off's session
(old view: T16's set as the closure run wrote it; new view: this fix).

.. list-table::
   :header-rows: 1

   * - mode and check
     - group
     - sign-off
     - old view
     - new view
   * - ``func`` ss setup
     - ``op_*`` in
     - +0.061
     - +0.847 (+786 ps)
     - +0.061 (+0.0)
   * - ``func`` ss setup
     - ``pix_*`` in
     - +1.418
     - +2.239 (+821 ps)
     - +1.418 (+0.0)
   * - ``func`` ss setup
     - ``res_*`` out
     - +0.454
     - +0.743 (+289 ps)
     - +0.454 (+0.0)
   * - ``func`` ss setup
     - ``rst_n``
     - +0.298
     - +1.081 (+783 ps)
     - +0.298 (+0.0)
   * - ``func`` ff hold
     - ``op_*`` in
     - +0.015
     - +0.253 (+238 ps)
     - +0.015 (+0.0)
   * - ``func`` ff hold
     - ``rst_n``
     - +0.087
     - +0.328 (+241 ps)
     - +0.087 (+0.0)
   * - ``scan`` ss setup
     - west inputs
     - +11.731
     - +13.124 (+1,393 ps)
     - +11.731 (+0.0)
   * - ``bist`` ss setup
     - west inputs
     - +0.282
     - +1.161 (+879 ps)
     - +0.282 (+0.0)

Over all 60 group rows of the three modes the old view was 16 to 1,393 ps
optimistic, and the new one is within 1.0 ps (``bist`` ff hold of the result
word, from the rounding of the moved tables). The hand-off SDC in a fresh
``sta`` session with the hand-off set and the kit's Liberty alone gives every
port's slack within 0.09 ps of sign-off's in every mode, setup at ss and hold
at ff.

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

The read-back was seen to fail on two wrong sets (``make handoff-faults``): a
``func`` view at ss with the op link's setup arcs 50 ps optimistic (42
findings, ``func ss setup op_* input: view 0.111 ns, sign-off 0.061 ns``) and
a ``func`` SDC with the op link's input delay 10 ps smaller (42 findings).
The four older faults (LEF pin, GDS pin, netlist port, manifest line) still
fail as before.

What is not checked
-------------------

- The read-back compares setup at ss and hold at ff, as the specification
  judges them. The tt views are moved likewise but not compared, and a
  clock-to-output table serves both checks, so output hold at ss and tt and
  output setup at ff carry the view's own nominal figure.
- Each port is matched at the budget's driver, load and transition, and for
  the worse of its rising and falling edges. Away from that point the arcs
  keep the slopes of ``write_timing_model``'s tables.
- The views use the functional insertion delay in every mode. Sign-off's
  ``bist`` figure is up to 2.6 ps lower, which the moves absorb.
