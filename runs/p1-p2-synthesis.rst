P1 and P2: synthesis settings of the partition
==============================================

The first placement of ``pe_cluster`` with the stock sky130hd settings (the
ABC speed script and the kit's adder map) missed by 7.9 ns at ss:

.. code-block:: text

   ORFS default (speed script, kit adder map)  24,377 cells  WNS -7.889 ns

The worst paths ran through the X stage of a PE: register read, then the ALU's
signed compare and saturation. The kit's adder map builds every adder and
comparator as a ripple chain of ``fa_1`` cells, about 1.1 ns each at ss, and
the 16-bit compare alone took most of the period. We kept the RTL as it was and
changed synthesis: an empty ``ADDER_MAP_FILE`` lets ABC build the adders, and
``ABC_AREA = 1`` selects the script that maps for delay. The same RTL revision
then placed with margin:

.. list-table::
   :header-rows: 1

   * - setting
     - cells
     - area (um2)
     - WNS (ns)
   * - ORFS default
     - 24,377
     - 243,840
     - -7.889
   * - ``ABC_AREA = 1``, no adder map (kept)
     - 33,883
     - 238,322
     - +0.333
   * - the above and ``SYNTH_ARGS = -noabc``
     - 38,769
     - 251,812
     - +0.411

The kept setting costs 40% more cells for less area, because ABC uses many
small gates where the adder map used large full-adder cells. The third row
gains 80 ps for 5,000 more cells, which is not worth it. An empty adder map
with the speed script gave -2.16 ns on an earlier RTL revision. Global routing
and the clock tree were not run in these trials.
