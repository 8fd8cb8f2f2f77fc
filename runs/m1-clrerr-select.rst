M1: the CLRERR fix on release 1.5's routed top
==============================================

Run M1 is the release 1.6 fix made on the routed top of run T42, the build of
``make signoff`` at commit 83e1f1d (release 1.5), which was only read. The
fix changes ``CLRERR`` so that it clears bit ``k`` of ``status_error`` only
when ``imm[k]`` is 1. The RTL, model, case and bench change is
``eco/clrerr_select_source.patch`` on a copy of the sources, and the layout
change is ``eco/clrerr_select.patch``, run by the metal ECO stage with four
threads. The runs were made on 2026-12-28 between 03:50 and 07:00 UTC.

Choice of spares
----------------

In release 1.5's netlist each error bit's next-state gate takes the clear as
``head_decode[10]`` AND ``cfg_consume`` on inputs ``A1`` and ``A2``
(``u_op_issue/_1295_``, ``_1293_`` and ``_1270_``). The fix moves ``A1`` of
each to ``head_decode[10]`` AND ``head_word[k]`` (net ``cfg_word[k]``), so three
AND functions are needed. The gates sit at about (2,990, 60 to 85) um. Spare
group 9, at (2,994, 141) um, is 52 um away, and the next group (10) is 326 um
away, so group 9 was taken. Its mux2 with ``A0`` left on the tie net gives one
AND, and each of its two nand2 and inverter pairs another. The error flops
only feed ``status_error``, so the new paths have room: on the fixed top, at
ss in ``func`` with sign-off's extraction, the worst paths through the three
new select nets keep 9.10 to 9.55 ns of setup slack. The ``head_word`` nets
that gain a load at the group also carry the CRC's paths, whose worst setup
slack through ``cfg_word[0]``, ``[1]`` and ``[2]`` went from 0.49, 0.38 and
0.27 ns to 0.44, 0.25 and 0.18 ns, above the top's worst of 0.109 ns. Group
9's tie net meets no net that the route holds where it runs to the used pins;
a tie net that did (group 26 in the release 1.5 trial) could not be routed.

The first route (five spares) failed sign-off's electrical check:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 5 pins over; worst spare_9_mux2_0/A1 0.5101 ns (at most 0.5),
        spare_9_nand2_0/A 0.5101 ns (at most 0.5)

``head_decode[10]`` is driven by an ``sedfxtp_1``, which then had to reach the
group's three inputs 57 um away. The patch now takes ``head_decode[10]`` to
the group through the group's ``buf_4`` (net ``clrerr_decode``), and the
electrical check passed with 28 of 28 items.

li1 under the access vias
-------------------------

The mask list of the second route (``scripts/mask_diff.py``, a layer XOR of
the fixed GDS against release 1.5's) failed on li1:

.. code-block:: text

   li1                   67/20         4       0.002800       -  FAIL

The four shapes are slivers of 5 to 55 nm beside pins ``D`` and ``SCD`` of
``spare_9_sdfxtp_0``. The patch takes nine inputs off the tie net
``spare_9_low``, which the stage then routed again whole, and the new route
reached both flop pins 0.17 and 0.34 um lower on the pin. The li1 pad of each
mcon via reaches a few nanometres past these narrow pins, so the pad's move
shows on li1.

A first change to the stage kept the tie net's own wire and cut off only the
paths to the pins that left it. The detailed router then stopped with 12
met1 shorts between the new nets and ``spare_9_low``, whose met1 trunk at
y = 142.63 um runs over every gate input of the group's upper row, so no
input that leaves the net can be reached under it. That change was taken out.
The stage now routes such a net again as before and then puts each access via
whose li1 pad would change back at the start's place, joined to the new wire
by a met1 jog along the pin:

.. code-block:: text

   Net spare_9_low: access via on spare_9_sdfxtp_0/SCD moved back from (2995750 139910) to (2995750 140250)
   Net spare_9_low: access via on spare_9_sdfxtp_0/D moved back from (2994600 139910) to (2994600 139920)

The stage checks that the rewritten wire decodes as written, and sign-off's
DRC and LVS passed on the result. The mask list then passed:

.. code-block:: text

   mcon                  67/44        23       0.664700       -  changed
   met1                  68/20        32      32.918050       -  changed
   via                   68/44        41       0.922500       -  changed
   met2                  69/20        29      29.630300       0  changed
   via2                  69/44        11       0.440000       -  changed
   met3                  70/20        10      16.518300       -  changed
   via3                  70/44         9       0.360000       -  changed
   met4                  71/20         4      58.421100       -  changed
   mask_diff: PASS, 8 layers differ, all in the metal-only set

Stage and sign-off
------------------

The stage took about 4 minutes and routed 11 nets again, with no antenna
violation. Its own timing on its extractions (ns):

.. code-block:: text

   mode  check  corner  start WNS        WNS
   func  setup  ss        0.1069     0.1069
   func  hold   ff        0.0821     0.0821
   scan  setup  ss       10.9898    10.9897
   bist  setup  ss        0.1069     0.1069

Sign-off of the fix's configuration, against release 1.5's sign-off of the
top (T42):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - T42
     - M1
   * - setup at ss, func / bist / scan
     - +0.1090 / +0.1090 / +10.9833 ns
     - +0.1090 / +0.1090 / +10.9833 ns
   * - hold at ff
     - +0.0819 ns
     - +0.0819 ns
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 11
   * - vias, wire
     - 140,424, 2,139,382 um
     - 140,468, 2,139,739 um
   * - IR drop
     - 1.135%
     - 1.135%

The frozen check held ports, clock tree, placement, base layers, pins, pin
order, outline, met5 and via4 to release 1.5's routed top with no change.
Equivalence of the fixed layout with the patched RTL, synthesized with the
top's own settings, passed (6 of 6 items), and so did the RTL check.

The project's checks on the fixed top, with release 1.5's partition, passed:
layouts (the spare section with the patch: 6 spares used in group 9, the
reach over the 45 unused groups 425.9 um, reported against 300 um and no
limit once spares are used), flat timing (setup +0.037, +11.005 and +0.037 ns
in ``func``, ``scan`` and ``bist``, hold +0.076, +0.076 and +0.077 ns, skew
0.231 ns from 6.126 to 6.357 ns), SRAM paths, test pins, taps, scan shift
(ten chains) and capture, the four-state reset run on the patched RTL, and
gate-level BIST. The flat clock arrivals at ss by group (``python3
scripts/clock_groups.py`` on the ``func`` session):

.. code-block:: text

   Flat clock arrivals at ss by group, run M1: 15272 clock pins, 6.126 to 6.357 ns, skew 0.231 ns
   level      tap          pins   first    mean    last outside
   partition  u_cluster_0  3222   6.126   6.177   6.242       0
   partition  u_cluster_3  3222   6.165   6.216   6.281       0
   partition  u_cluster_2  3222   6.176   6.228   6.293       0
   partition  u_cluster_1  3222   6.181   6.232   6.298       0

The whole configuration then ran once with eight threads and ``--record``,
which wrote its first row in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS yaupon_cpa_clrerr_select: 32 passed; not applicable: rebuilt, record

Its function checks ran on the patched copy. The top bench with the cases
that the patched model made passed 15 of 15 items, on the patched RTL and, in
gate simulation, on the patched synthesis and the fixed netlist (24 of 24).
The error-register bench, which sign-off runs under coverage and mutants,
passed its five runs. Coverage passed, and 50 of 51 drawn mutants were caught
and one proved equivalent, so no mutant survived; none of the draw fell in
the changed lines of ``op_issue``. The planted fault
``tests/faults/clrerr_clear_all.patch`` (every bit cleared whatever ``imm``
holds, as in release 1.5) failed the bench, and the faults check passed.

The function change
-------------------

The error-register bench (``tb/yaupon_cpa_error_tb.sv`` in the source patch)
was written from the interface description. Its five runs and what release
1.5's RTL does under them:

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - run
     - checks
     - release 1.5 RTL
   * - ``select``
     - every ``imm[2:0]`` with all bits set, with ``imm[15:3]`` zero and not;
       every start state against every ``imm[2:0]``; two ``CLRERR`` on
       consecutive edges; header, data and CRC words with the ``CLRERR``
       opcode in bits ``[37:32]`` and ``111`` in ``[2:0]``
     - 134 of 10,233 checks fail
   * - ``drops``
     - ``CLRERR`` with ``imm[1]`` = 0 while drops from every PE still land
     - 22 of 2,759 fail
   * - ``same_edge``
     - a sweep of one drop against the ``CLRERR``'s edge (the common edge hit
       three times with ``imm[1]`` = 1 and once with 0), a ``CLRERR`` that is
       itself the word cutting a packet short, an illegal instruction next to
       a ``CLRERR``, and an illegal ``CLRERR``
     - 78 of 7,276 fail
   * - ``packet``
     - 24 packets cut short by a ``CLRERR``, ``imm[0]`` 0 and 1
     - 90 of 5,075 fail
   * - ``reset``
     - a ``CLRERR`` offered in the first cycle after each of seven resets
       (2, 3 and 4 low edges), and a reset that cuts a taken ``CLRERR``
     - 5 of 2,301 fail

The release 1.5 figures are from the bench's own runs in Verilator before the
``config_opcode`` group was added to ``select``. On an RTL copy that clears on
any word with ``0x23`` in bits ``[37:32]``, that group fails in all six of
its cases. The cases of the top bench (every earlier ``CLRERR`` given
``imm`` = 7, and new steps that clear one bit, clear with ``imm[1]`` = 0 while
a drop is in flight, cut a packet with ``imm[0]`` 0 and 1, and send an illegal
``CLRERR``) fail on release 1.5's RTL in ``messages`` (final error ``010``
against ``110``) and ``config`` (``100`` against ``101``).

A four-state run of the error-register bench on the fixed netlists in Icarus
was tried first and left out. It compiled once the bench read the SRAM
model's package by import, but ``status_error[1]`` went unknown after the
first ``SEND``: the partition's drop logic took unknown values from register
file words that no instruction had written. ``make check-clrerr-gates``
(``tests/gates/error_bench.sh``) now runs the bench two-state in Verilator on
the final netlists, with cell models that Yosys writes from the kit's tt
Liberty view, our own model of the integrated clock gate (which has no
function there), and registers started from random values. On M1's fixed top
and P18's partition all five runs pass (select 11,243 checks, drops 2,745,
same_edge 6,920, packet 4,977, reset 2,301, none failed); on T42's own
netlist all five fail at their first partial clear, for example:

.. code-block:: text

   ERROR BENCH FAIL: select: BENCH FAIL select/all_set after edge 68: status_error[0] is 0, expected 1 (CLRERR imm[0]=0 taken at edge 67)

The build takes about two minutes and the runs a few seconds. The target was
added after commit 4eef780, so the release 1.6 run at that commit does not
include it.

Hand-off and other checks
-------------------------

The hand-off set written from M1's fixed top reads back (``check_views:
PASS``) with the top's spare list marking the six used spares, and ``make
handoff-faults`` fails each of its eight wrong sets on it. The read-back
also fails on the same list with the used spares marked free (18 findings).
``make clrerr-select-faults`` fails the layout check on a spare output used
outside the patch and on a used spare wired otherwise, and the mask list on a
GDS with a box added on poly and on met5. On T42's build, which the release
1.5 run did not cover with them, ``make check-flat-faults`` passed (the flat
check fails on ``reset_n$_DFF_P_/CLK``, not reached) and ``make
measure-wires`` passed.

Not compared on M1: the hand-off's views against release 1.5's.
