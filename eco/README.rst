Metal-only patches
==================

A patch reconnects pins of cells that the routed top already holds, its spares
and the design's own, and changes nothing else. It is plain text with one
statement a line, applied in order, and ``#`` starts a comment. Names are the
database's, and a bus bit may also be written without the backslashes that the
database keeps before its brackets. A spare's input leaves its tie net
``spare_N_low`` when it is connected, and returns to it when it is
disconnected.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - statement
     - effect
   * - ``net NAME``
     - declares a new signal net, which must end with two pins or more
   * - ``disconnect INST PIN``
     - takes the pin off its net
   * - ``connect INST PIN NET``
     - puts a free pin on an existing or declared net

The stage refuses any other statement, and with it any that would create,
remove, move or resize a cell. It also refuses a pin that is not free, a
second driver on a net, a spare's output that the start database already uses,
an input left open and a supply pin or net. The patch's nets are then routed
with every other wire held as it was, and the stage stops if a routing or
antenna violation remains, because no diode can be added. A net routed again
can reach a pin that it keeps at another access point, and where the via's
li1 pad reaches past the pin's li1 (on the spare flop's narrow pins, for
example) that would change the li1 mask. Such a via is put back at the start's
place after the route, joined to the new wire by a met1 jog along the pin. It is run with
``make yaupon_cpa-metal-eco METAL_ECO_PATCH=eco/NAME.patch``, checked without
routing by ``yaupon_cpa-metal-eco-check`` and signed off by
``yaupon_cpa-metal-eco-signoff``.

Patches
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - patch
     - change
   * - ``clrerr_select.patch``
     - release 1.6: ``CLRERR`` clears only the ``status_error`` bits that
       ``imm[2:0]`` selects, with six cells of spare group 9; the RTL, model,
       case and bench change is ``clrerr_select_source.patch``, which
       ``make clrerr-select-src`` applies to a copy in the build folder; both
       run at commit a36b905, since the RTL now carries the change
   * - ``trial_inverter_pair.patch``
     - trial: an inverter pair of group 9 into one net, with no change of
       function
   * - ``release_1_4_nand2_swap.patch``
     - trial on release 1.4: a swap of like pins, with no change of function
