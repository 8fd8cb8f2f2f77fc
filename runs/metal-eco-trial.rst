Metal-only ECO trial on the release 1.5 candidate
=================================================

The trial applied a spare inverter pair to the routed top of the release
1.5 candidate (run T40, the build of ``make signoff`` at commit 807e50e) and
ran sign-off on the result with the stage's own configuration. It is a
trial and not part of the release, whose database and build were only read. The stage ran as committed in 807e50e, with four
threads, and every output went to a scratch folder. The release's top was
complete at 22:46 UTC on 2026-12-27 (``final.gds`` written and the line
``yaupon_cpa 9_gds: 6 s`` in its stage times), and the trial ran from 22:59
to 23:37 UTC.

Patch
-----

The net was chosen again on the release's database, in a short timing
session on its own extraction, among the top's nets with a single load and a
driver within 100 um of a spare group. The pair of spare group 9 was
put into ``u_cfg_decoder/_337_``, the net from ``u_cfg_decoder/_563_``
(``mux2i_1``) to input ``B`` of ``u_cfg_decoder/_564_`` (``nor2_1``). The
group is placed 11 um from the driver.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - pin
     - start net
     - patched net
   * - ``spare_9_inv_0/A``
     - ``spare_9_low``
     - ``u_cfg_decoder/_337_``
   * - ``spare_9_inv_0/Y``
     - none
     - ``eco_trial_inverted``
   * - ``spare_9_inv_1/A``
     - ``spare_9_low``
     - ``eco_trial_inverted``
   * - ``spare_9_inv_1/Y``
     - none
     - ``eco_trial_restored``
   * - ``u_cfg_decoder/_564_/B``
     - ``u_cfg_decoder/_337_``
     - ``eco_trial_restored``

Through the net, setup slack at ss in ``func`` went from 4.096 ns to 3.989 ns
and hold slack at ff from 0.394 ns to 0.436 ns, measured on the stage's own
extractions. The other modes have more setup slack on this net.

Two earlier choices did not route. The pair of group 26 in
``u_res_reader/_0078_``, the patch that had routed on T39, stopped at
23:05 UTC with two met1 spacing violations between ``spare_26_low`` and the
held net ``net24692`` over ``spare_26_mux2_0``. The tie net is routed again
whole because it loses two inputs, and the router stayed at two violations
from its fourth iteration to its thirtieth. The pair of group 27 in
``lane_words[182]`` stopped 8 s into the run at 23:07 UTC, when the global
router aborted in its incremental update (an assertion under
``removeWireUsage``). Sessions with parts of that patch showed the abort only
when ``lane_words[182]`` was left with its driver and a spare input alone, and
its cause was not found. Both runs stopped without writing a database, and
the stage was not changed.

On 2026-12-28 a second route was tried for group 26, in a copy of the stage
and a build folder of its own, on the same start database. After the first
route, the held nets that the router's report names in a violation (here
``net24692`` alone) were released, their wires removed and both they and the
patch's nets routed again. The released net's stored guides are those of its
first global route, and the router stopped on them with ``[ERROR DRT-0218]
Guide is not connected to design for net net24692``, warning that none of its
nine pins was covered. An incremental global route gave it no new guides,
since its pins do not change. Guides made from the gcells of its own wire,
marked where they reach a pin, cleared the coverage warnings, but the router
stopped with the same error, both with a guide for each segment and with one
for each gcell. The stage stays as committed, and a patch whose tie net meets
a held net this way has to use another group.

Stage
-----

The stage ran from 23:13:29 to 23:15:48 UTC and took 132 s, with 7 s more
for the GDS. It held 15,636 nets and routed four again:
``u_cfg_decoder/_337_``, the two new nets and ``spare_9_low``. The detailed
router needed two iterations (1 and 0 violations) for 84 um of wire and 38
vias. The jumper repair found no antenna violation on the global routes, so
none was inserted, and ``check_antennas`` found none after the route. The
stage's own figures (ns):

.. code-block:: text

   mode  check  corner  start WNS        WNS  start TNS        TNS
   func  setup  ss        0.1080     0.1080     0.0000     0.0000
   func  hold   ff        0.0582     0.0575     0.0000     0.0000
   scan  setup  ss       10.9833    10.9833     0.0000     0.0000
   scan  hold   ff        0.0582     0.0575     0.0000     0.0000
   bist  setup  ss        0.1080     0.1080     0.0000     0.0000
   bist  hold   ff        0.0598     0.0591     0.0000     0.0000

Sign-off
--------

``make yaupon_cpa-metal-eco-signoff`` ran with four threads from 23:16:29 to
23:30:23 UTC and ended ``SIGNOFF FAIL yaupon_cpa_metal_eco (not signed off):
31 passed; failed: record; not applicable: rebuilt, faults``. The record check
is the only failure. The run table of sign-off figures has no row for this
configuration, and it was left unchanged. Every other check passed, equiv,
frozen, antenna, routing, drc and lvs among them. The frozen check's figures:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - cells_added
     - cells_removed
     - cells_resized
     - cells_moved
     - nets_rerouted
   * - 0
     - 0
     - 0
     - 0
     - 4

Slack against the release's own sign-off of the top (ns):

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - mode
     - corner
     - setup, release
     - setup, patched
     - hold, release
     - hold, patched
   * - func
     - ss
     - +0.1102
     - +0.1102
     - +0.1754
     - +0.1736
   * - func
     - ff
     - +3.9784
     - +3.9783
     - +0.0512
     - +0.0505
   * - scan
     - ss
     - +10.9736
     - +10.9733
     - +0.1754
     - +0.1736
   * - scan
     - ff
     - +22.4134
     - +22.4133
     - +0.0512
     - +0.0505
   * - bist
     - ss
     - +0.1102
     - +0.1102
     - +0.1753
     - +0.1734
   * - bist
     - ff
     - +3.9709
     - +3.9709
     - +0.0579
     - +0.0572

The worst hold path at ff is the same in both, from input ``op_data[12]`` to
``u_op_issue/next_word[12]``. The patched top's clock input carries 0.012 fF
more, and the port reference moved from ``u_lane_2/capture[13]`` to
``u_lane_2/capture[14]``, which together take 0.6 ps. The wire grew by 26 um
and the vias by six. The candidate's own sign-off of the top ended FAIL on its
record check (cell area 240,870 um2 against 235,220 um2 recorded), which the
patch does not change.

Faulty patches and what was not run
-----------------------------------

``make yaupon_cpa-metal-eco-faults`` on the release's top refused all six
faulty patches for the reasons they name, the used output of
``spare_0_tie`` among them, and passed. Sign-off was not run with
``--record``, and neither the flat timing check nor any other row of ``make
signoff`` was run on the patched top. The failed choices of groups 26 and 27
got no sign-off.
