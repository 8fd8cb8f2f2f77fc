Yaupon-CPA integration notes
============================

Yaupon-CPA is delivered to the chip as a hard block in sky130hd, with its
origin at the lower left corner. It has one clock, ``clk``, and one supply
pair, ``VDD`` and ``VSS``. The sensor interface lies to the north and the
host subsystem to the south. Inside, eight SRAMs run along the north edge,
the partition ``pe_cluster`` is placed four times in a row below them, and
the op link, configuration and status logic sit at the south centre. The
block uses every routing layer up to met5 and carries supply straps on met5
over its whole area, so the chip routes nothing across it.

Every table below that holds a figure of the layout, the timing or a check
is written by a generator from one run's build, and the text quotes a figure
only where it states a thin margin. The tables in this revision come from
run |run|, and the first table names the run, its commit and its build.
After a release run, the tables are written again from its build and
committed with it:

.. code-block:: text

   python3 scripts/integration_tables.py --build build --run "T27 and P13" --commit HASH --out doc/generated

The generator stops with a message when an input is missing or a line of it
is missing or not understood, so a table is never left short. It also stops
when a constraint file in the checkout differs from the one that sign-off
read in the run.

.. include:: generated/run.rst

The hand-off set (``make handoff``) holds the LEF with the place of every
bit, the GDS, the netlists of both levels, Liberty and SPEF at ss, tt and
ff, the SDC of each mode and a manifest with the insertion delay at each
corner. It is written from the top's final database and read back against
that database and against sign-off's port slacks (see `Views and
constraints`_).

Pins
----

Signal pins are on the north, south and west edges. The east edge carries
supply pins only. The bits of a bus are not placed in index order, so the
tables give the span of each bus, and the LEF gives each bit. Positions are
pin centres, read from the hand-off LEF, which the read-back compares with
the final database pin by pin. The south pins lie below the centre channel,
and the buses there interleave.

.. include:: generated/pins.rst

Port timing
-----------

Every port budget counts from the clock's arrival at the block's registers,
not from the edge at the ``clk`` pin. A chip register that talks to the block
must therefore be clocked at the edge at ``clk`` plus the insertion delay
given under `Clock`_. Inputs are driven by ``sky130_fd_sc_hd__buf_2``, and
every output sees 20 fF. The modes are ``func`` and ``bist`` at 12.5 ns and
``scan`` at 50 ns. The test pins on the west edge have 40% of the mode's
period in every mode. These are the budgets of the specification (section
Timing), and the minimum delay is 0 on every port.

The slacks are sign-off's, timed port by port on the hand-off SPEF with
sign-off's constraints, so every port has its own figure. Setup is judged at
ss and hold at ff. The first table gives the worst port of each group in
each mode, and the second each west pin on its own. "held" marks a pin that
case analysis holds in that mode. ``bist_start`` has no timed path outside
``bist``, because the BIST controller takes it only while ``bist_en`` is
high.

.. include:: generated/ports.rst

The op link's inputs have the least margin of all ports in both checks. Their
paths end in the head registers and the head decode of ``op_issue``, and
their hold path is the top's least hold path (see `Thin margins and clock
uncertainty`_).

Clock
-----

``clk`` enters at the south centre. The SDC assumes a
``sky130_fd_sc_hd__clkbuf_8`` as its driver, 375 ps of setup and 50 ps of
hold uncertainty and 5% OCV on cells and nets.

The chip uses the views with one reference, the edge at the block's ``clk``
pin plus the insertion delay of the corner. Sign-off measures the insertion
delay as the mean arrival of the rising edge at the top's registers, midway
between early and late, and the manifest's ``insertion_delay`` is the same
figure. ``bist`` clocks a smaller set of registers, so its mean differs from
that of ``func`` by a few ps. The views and the manifest use the figure of
``func`` in every mode.

The view session's own clock arrival, from an ideal edge at ``clk``, is given
in the table beside sign-off's, and it is less at every corner. The cause is
the driver. Sign-off counts from the input of the budget's ``clkbuf_8`` at
``clk``, while the session that writes the views has no driver there. A chip
that times the views with the manifest's figure and the budget's driver at
``clk`` therefore sees sign-off's port slacks (see the read-back under `Views
and constraints`_).

.. include:: generated/clock.rst

The top's clock tree is built with the partitions' clock latency from their
timing views and matched on the routes against flat timing, so that the SRAMs,
the top's registers and the partitions' registers come close to one mean
arrival (specification, section Top clock tree). The
flat skew is the spread of the late rising arrivals at ss, with the 5% derate,
over every register and macro clock pin of both levels, and it is an open item
of the block (see `Open items`_). OCV between branches that share only the
root is part of setup and hold, not of the skew.

Views and constraints
---------------------

The top has one Liberty view per mode and corner
(``yaupon_cpa_MODE_PVT.lib``). Each port's arcs are moved
(``scripts/view_offsets.py``) so that the view gives sign-off's port slack at
the budget, with sign-off's OCV. The input setup and hold arcs match sign-off
at every corner. An output carries one delay table for setup and hold alike,
so the output delays of each view match the check judged at its corner. The
ss and tt views are right for output setup, and the ff view for output hold.
The views carry no clock uncertainty, so the chip's own applies to the port
paths in its STA.

The other output check of each view is optimistic. Sign-off derates the
launch clock and the data path late for setup and early for hold, while the
view's table gives one clock-to-output delay. At ss and tt an output's hold
slack through the view is therefore larger than sign-off's, and at ff its
setup slack is. A chip must time output setup with the ss or tt view and
output hold with the ff view.

The hand-off SDC of each mode states every port delay as a number, the budget
with the clock's arrival at a reference register near the registers' mean
folded in. That reference is the one that sign-off uses, the register nearest
the mean arrival of the top's own registers with the routes' parasitics read
(``u_pix_loader/word[12]`` at 6.129 ns late at ss in run T27). The mean over
both levels is a few tens of ps later, since the partitions hold most of the
registers (6.164 ns in T27). A chip timed flat that counts the block's port
budgets from its own register nearest the mean of every register, picked with
the routes' parasitics read, therefore sees the block's input paths up to that
difference tighter and its output paths that much looser. One that picks the
register before reading the parasitics may land anywhere in the tree's spread:
the block's own flat check does so, and in T27 it picked a register 0.152 ns
after sign-off's. The ``-max`` delays use the late arrival at ss and the ``-min``
delays the early arrival at ff, so each holds at its own corner only. The
read-back times every port with each view in a wrapper at ss, tt and ff, and
with each hand-off SDC at ss for setup and at ff for hold, and compares the
slacks with sign-off's port by port. The second table gives the largest
difference of each mode.

.. include:: generated/views.rst

The read-back holds every arc of the views to sign-off at every corner except
the output check that a view's table does not serve, which it measures and
prints without comparing.

.. list-table:: Arcs of the views that the read-back holds to sign-off, in every mode
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - corner
     - input setup
     - input hold
     - output setup
     - output hold
   * - ss
     - compared
     - compared
     - compared
     - measured only
   * - tt
     - compared
     - compared
     - compared
     - measured only
   * - ff
     - compared
     - compared
     - measured only
     - compared

The next table gives how much larger the view's slack is than sign-off's on
the checks that are measured only, over every timed output.

.. include:: generated/output_checks.rst

Power
-----

The rails are ``VDD`` at 1.8 V and ``VSS``. The grid inside the block is met1
rails, met4 straps and met5 straps, both over the whole strip and joined to
the partitions' met4 straps and the SRAM rings. The strap ends on the die
edges are the supply pins. On the north edge, met4 straps end only in the
SRAM channels. IR drop is judged with supply entering at the strap ends,
where the neighbours' rings run, and the last column of the first table gives
how many of each edge's ends sign-off takes as sources.

.. include:: generated/power.rst

The 3% static drop per rail is split into 2% for the top grid and 1% inside
the partition. The top's power holds that of the four partitions and the
eight SRAMs in its hard macro column. The power and the IR drop that rests on
it are estimates. Each SRAM is taken at 5 mW on top of its Liberty power, and
the activity comes from a simulation without cell delays, so glitch power is
left out. Current in ``scan`` and ``bist`` was not measured, and in ``bist``
all eight SRAMs are accessed in every cycle.

Reset
-----

``rst_n`` is synchronous and active low, and must be low for at least two
rising edges of ``clk``. The top registers it once and each partition once
more. The loader, the reader and the BIST controller also take it unregistered
to close their ports in the first cycle. What the reset clears, and what each
output does around it, are given in the interface description, section Reset.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``bist_en``
     - clock
   * - ``func``
     - 0
     - 0
     - 0
     - 80 MHz
   * - ``scan``
     - shift 1, capture 0
     - 1
     - 0
     - 20 MHz, shift and capture
   * - ``bist``
     - 0
     - 0
     - 1
     - 80 MHz

Scan
~~~~

Scan is full, with mux-D flops, in ten chains. Chains ``2p`` and ``2p+1``
run through partition ``p``, and chains 8 and 9 over the top's own flops.
``test_mode`` is held high for the whole of scan. It opens every clock gate
and switches each lane's read-capture register from the SRAM's read data to
a compression of that SRAM's input pins, which keeps the SRAMs' unknown
outputs out of the chains. ``scan_en`` is timed only in ``scan``.

The first table gives each chain's length as traced through the final
netlists of both levels, and the pins at its ends. The second gives the
units of the top in chains 8 and 9, from the scan stage's chain list. The
shift run pushes bits through all ten chains, and the capture run compares
the lanes' capture flops with their SRAMs' input pins with ``test_mode``
high.

.. include:: generated/scan.rst

Memory BIST
~~~~~~~~~~~

BIST tests all eight SRAMs at once with March C- and a byte-mask element.

#. Wait until the array is idle, then raise ``bist_en`` and hold it for the
   whole run. ``op_ready``, ``pix_ready`` and ``res_valid`` stay low while it
   is high. Dropping ``bist_en`` stops a run; ``bist_done``, ``bist_fail`` and
   the line memory then hold any values until a run completes.
#. Drive ``bist_start`` high for one cycle. The edge that samples it clears
   ``bist_done`` and ``bist_fail`` and starts the run. A ``bist_start`` still
   high when the run ends starts another after ``bist_done`` has been high for
   one cycle.
#. The run takes 22 x 512 port cycles, and ``bist_done`` rises a few cycles
   of pipeline after the last of them. The clean run in the second table
   gives the count from the edge that took ``bist_start``.
#. Read ``bist_fail``. It and ``bist_done`` hold until the next start or a
   reset. The line memory holds zeros after a run.

Bit ``k`` of ``bist_fail`` is set when any read of SRAM ``k`` differed from
the expected word. SRAM ``k`` is ``u_mem_k``, the ``k``-th from the west
along the north edge, and it holds the line memory of PEs ``4k`` to
``4k+3``. The order of the SRAMs is read from the final DEF.

The gate-level runs use the final netlists of both levels. Each fault run
plants one fault and is judged against its own expected ``bist_fail``, or
against a clean run to show that the checks see it.

.. include:: generated/bist.rst

Spare cells and metal-only fixes
--------------------------------

Both levels carry groups of spare cells for functional fixes in metal alone
(specification, section Spare cells). A group holds two ``inv_2``, two
``nand2_2``, two ``nor2_2``, an ``a21oi_2``, a ``mux2_2``, a ``buf_4``, an
``sdfxtp_1`` and its tie cell ``conb_1``. Every input is on the group's tie
net ``spare_N_low``, held low by the tie cell's ``LO``, and every output is
open. The spare flops are in no scan chain and their clocks are tied, so they
are no clock sinks. Each partition copy holds 36 groups and the top 46 of its
own, so every logic cell has a whole group within 150 um in a partition and
within 300 um at the top.

The hand-off set lists every spare cell of each level (``spares_pe_cluster.tsv``
in the partition's own frame, ``spares_yaupon_cpa.tsv`` in the die's with
the four partition origins), with its master, group, place, orientation,
tied pins and open outputs. The read-back compares both lists with the final
databases cell by cell.

.. include:: generated/spares.rst

A fix is a patch of plain statements on the released routed database
(``eco/README.rst`` gives the format): a new net, a pin taken off its net, a
pin put on a net. A spare's input leaves its tie net when it is connected.
The stage then routes the patch's nets alone, with every other wire, every
cell and the fill as released, and signs the result off with a
configuration of its own whose frozen check holds the base layers to the
released database:

.. code-block:: text

   make yaupon_cpa-metal-eco METAL_ECO_PATCH=eco/NAME.patch METAL_ECO_RELEASE=RELEASE_BUILD
   make yaupon_cpa-metal-eco-signoff METAL_ECO_PATCH=eco/NAME.patch METAL_ECO_RELEASE=RELEASE_BUILD

No cell can be added, so an antenna violation on a patched net must be
mended by the route itself, and the stage stops when one remains. A fix
inside the partition needs the partition's own database and views and is
not covered by the stage, which works on the top.

ECO change record: release 1.6
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - change
   * - function
     - ``CLRERR`` clears bit ``k`` of ``status_error`` exactly when ``imm[k]``
       is 1 and leaves the other bits (interface description, section
       Errors). Up to release 1.5 it cleared all three.
   * - source change
     - ``eco/clrerr_select_source.patch``: ``rtl/op_issue.v`` (the clear ANDed
       with ``head_word[k]`` for each bit), the reference model, the case
       generator and its unit checks, and the error-register bench
       ``tb/yaupon_cpa_error_tb.sv``, applied to a copy in
       ``build/yaupon_cpa_clrerr_select/src``
   * - cells touched
     - inputs ``A1`` of ``u_op_issue/_1295_`` (``a211oi``, bit 0),
       ``u_op_issue/_1293_`` (``a311oi``, bit 1) and ``u_op_issue/_1270_``
       (``a211oi``, bit 2), moved from ``u_op_issue/head_decode[10]`` to the
       spare gates
   * - spares used
     - six of group 9, at (2,994, 141) um, 52 um north of the gates:
       ``spare_9_buf_0`` (``head_decode[10]`` at the group),
       ``spare_9_mux2_0`` (bit 0, ``A0`` left on the tie net),
       ``spare_9_nand2_0`` and ``spare_9_inv_0`` (bit 1),
       ``spare_9_nand2_1`` and ``spare_9_inv_1`` (bit 2); the top's spare list
       in the hand-off set marks them
   * - nets
     - 6 new (``clrerr_decode``, ``clrerr_select_0``, ``clrerr_select_1_n``,
       ``clrerr_select_1``, ``clrerr_select_2_n``, ``clrerr_select_2``), 4 that
       gain loads (``cfg_word[0]`` to ``cfg_word[2]``, ``head_decode[10]``)
       and the tie net ``spare_9_low``, 11 rerouted in all
   * - masks changed
     - mcon, met1, via, met2, via2, met3, via3 and met4, by a layer XOR of the
       fixed GDS against release 1.5's (``make clrerr-select-masks``); every
       layer below mcon, via4 and met5 unchanged
   * - cells added, removed, resized, moved
     - none (sign-off's frozen check, with ports, pins, pin order, outline,
       placement, base layers and the clock tree held to release 1.5)
   * - run on the result
     - the fix's own sign-off (``signoff/yaupon_cpa_clrerr_select.toml``),
       equivalence of the fixed layout with the patched RTL synthesized with
       the top's settings, the project's checks on the fixed top (layouts and
       spares, flat timing, SRAM paths, test pins, taps, scan shift and
       capture, reset, gate-level BIST) and the error-register bench on the
       fixed netlist (``make check-clrerr-gates``)

The top's routed database for integration is then
``build/yaupon_cpa_clrerr_select/eco/final.odb``, with its GDS beside it, and
the hand-off set is written from it.

These steps run at release 1.6's commit, a36b905. From release 1.7 the
function is part of the RTL, and the metal fix is no longer built.

SRAM read time
--------------

The SRAM (``sky130_sram_2kbyte_1rw1r_32x512_8``) has a typical Liberty view
only, at 1.8 V and 25 C, and it gives read data shortly after the falling
clock edge. We derate the macro's delays and checks by the ratio of
standard-cell delays between the corners, taken from the kit's Liberty views,
as the functional SDC sets them. The functional address, write-data and
read-capture paths must keep 1.0 ns of setup slack after the derate
(specification, section SRAM timing). The SRAM path check times them at ss in
``func`` with sign-off's SPEF. Every figure that rests on the SRAM view is an
estimate. The top's flow holds the address, write-data and control paths to
1.2 ns in a stage of its own after the routed repair, since the repair works
to zero slack and left 0.653 ns on one write-data path in run T47.

.. include:: generated/sram.rst

The control pins are reported beside the others and are not held to the
1.0 ns. The read-capture row's room over the limit is how much longer the
real read time at ss could be than the derated view's before the margin is
used up. Only a slow-corner view of the macro would settle this.

Partition budgets
-----------------

The partition's ports carry the budgets derived in the specification
(section Partition budgets), as a share of the period taken from the worst
of the four placements, so one set of constraints holds for all four. The
table gives each boundary group's share from the partition's own SDC and its
worst flat slack, from the flat timing of both levels with each level's final
netlist and sign-off SPEF. Each slack is the worst path through any pin of the
group on any of the four copies, with the pin where that path crosses the
boundary. ``bist`` runs the partition in ``func``, so the table gives
``func`` and ``scan``. ``part_id`` is tied by the top and held constant.

``mem*_cs`` has 75% of the period outside the partition and ``rx*_pop``
65%, a pair that adds up to one period with the top's drain grant between
them (specification, section Partition budgets), and ``make check-pop-pair``
holds the top's part to the 5.375 ns that the two budgets leave. In run T48
the top's worst part is 4.519 ns, from ``u_cluster_2/mem0_cs`` to its
``rx0_pop[2]``.

.. include:: generated/partition.rst

Thin margins and clock uncertainty
----------------------------------

The block's least margins in run |run| come from sign-off's worst paths:

- the top's least setup at ss, |top setup|, from |top setup path|
- the top's least hold at ff, |top hold|, from |top hold path|
- the partition's least setup at ss, |partition setup|, from
  |partition setup path|
- the partition's least hold at ff, |partition hold|, from
  |partition hold path|

.. include:: generated/margins.rst

The block was closed with 375 ps of setup and 50 ps of hold uncertainty
inside. The views carry none, so the chip's own uncertainty applies to the
port paths in its STA. Nothing in the chip's STA times the paths inside the
block, so any uncertainty that the chip assumes at ``clk`` beyond the block's
own eats the internal margins one for one. With the margins of run |run|, an
excess of more than |setup excess| over 375 ps of setup uncertainty, or more
than |hold excess| over 50 ps of hold uncertainty, can make the block fail
inside. A chip should therefore keep its uncertainty at ``clk`` within
|setup limit| for setup and |hold limit| for hold.

Where the least margin belongs to a path from or to a port of the block
(marked "port"), the chip's STA also times that path with its own
uncertainty. Every path inside the block has at least that margin, so the
limit holds there too but may be lower than the block could take. The
partition's ports lie inside the block.

Open items
----------

The table gives the flat skew, a check of the project, with its verdict in
the run, and two limits of the design data.

.. include:: generated/open_items.rst

The flat skew passes in run |run|, as do flat setup and hold over both levels
in every mode. The routed repair matches the top's tree on the routes in
three rounds, the last two against flat timing, and the second round's
changes are routed and extracted before the third round matches by swaps
alone. The earliest clock pins are partition 0's first registers and the
latest are registers of the configuration decoder. The earliest and the
latest pins of each mode are in the flat clock skew table under `Clock`_.

Three items are open in the project's list of open items, all of them
regression goals of the project rather than targets of the specification.
The top's repeaters are 4,819 in run T48 against about 4,130 kept from
release 1.4 and 4,000 set earlier, and its clock tree cells 991 against 944.
Most of the repeaters that came with release 1.7 sit in the ``mem_lane``
units, on the drain's register enables that the group pick now gates with
the port-0 grant and on single-load nets inside the lanes (runs record
"Release run P24 and T47"). Flat hold, which the block keeps at +0.050 ns
or more, is +0.072 ns in every mode in run T48. Release 1.7's release run
(P24, T47 and T48) passes every row of its closing table, so release 1.7 is
signed off with these three goals missed.

With the loader and the reader both at full rate, a shift by one column runs
at one ``SEND`` every 5.3 cycles at best (design review R45), and a
``bist_en`` that rises in the cycle of a placed row read leaves the reader a
set it never filled (R46); ``bist_en`` must therefore change only while the
array is idle. The partition is held only to the kit's slew limits, and the
top to 0.5 ns.

The partition's floorplan derives its row count from the synthesized area,
which lost cells at the RTL freeze, so its outline is lower than the frozen
1,456.82 by 342.72 um. The table gives the outline and the area goal that
sign-off judges.

The SRAM has a typical Liberty view only, so every SRAM path figure is an
estimate (see `SRAM read time`_).
