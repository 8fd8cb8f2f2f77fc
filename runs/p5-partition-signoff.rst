P5: first whole sign-off run of the routed partition
====================================================

The partition at ``RF_ENTRIES`` = 8 went from placement through the clock
tree, timing repair at both corners, global and detailed routing on met1 to
met4, antenna repair, fill and GDS, and then through every check of
``signoff run signoff/pe_cluster.toml``. Routing took 53 minutes at four
threads and ended with no router violation.

.. code-block:: text

   FAIL  gatesim     synth/test=workload ... res_reader.v:229: Assertion failed
                     in yaupon_cpa_tb.dut.u_res_reader.row_load_after_send
   FAIL  clocks      slew/func/tt_025C_1v80: 153.3 ps (at most 150),
                     g_pe[2].u_pe/product_valid$_SDFF_PN0_/CLK; 7 of 3222 pins over
   FAIL  electrical  slew/func/ss_100C_1v60: 190 pins over; worst 1.719 ns
                     (at most 1.491); capacitance/func/ss_100C_1v60: 12 pins over
   ERROR record      runs/signoff.csv has no row for pe_cluster

Every other check passed: equivalence, RTL match, structure, placement, grid,
routing, antennas, power, IR drop, DRC, LVS, corners, parasitics, slack, SDC,
constraints and exceptions.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ss
     - +0.111 ns (func), +11.855 ns (scan)
   * - hold slack, ff
     - +0.040 ns
   * - clock latency and skew, ss
     - 2.145 ns and 0.235 ns
   * - placed cells, utilization
     - 34,132, 54.6% of the core
   * - wire length
     - 1.114 m, 254,450 vias
   * - power on the workload
     - 19.0 mW (clock 6.1 mW)
   * - IR drop
     - 0.007% (the partition is fed over all its met4 pins)
   * - DRC, LVS
     - 0 violations, clean

The gate-level failure was the testbench's RTL part, not the netlist: sign-off
starts those runs from random and all-ones states, and the assertion fired at
the first edge, before any reset. The assertions now wait for the first
reset (commit "Start the RTL assertions at the first reset"), and the twelve
gate-level runs on the synthesized netlist then pass. The clock-slew and
electrical misses come from the last routing and antenna passes, which are
not followed by a repair yet. They stand in ``signoff/pending``. The skew of
0.235 ns is over the specification's 0.15 ns inside a partition.
