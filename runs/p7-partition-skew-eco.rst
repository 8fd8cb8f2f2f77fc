P7: clock skew ECO on the routed partition
==========================================

P6 left the partition's skew at 0.216 ns against the specification's 0.15 ns
inside a partition. The tree had been balanced on placement estimates, and
routing added about 70 ps to the gated register-file branches, so the
receive-buffer registers came out earliest and the register-file entries
latest:

.. code-block:: text

   clock clk at slow: 3222 sinks (0 not reached), insertion delay 2.218 to 2.445 ns, mean 2.318 ns, skew 0.227 ns
     earliest 2.218 ns  g_pe[6].u_pe/g_buffer[4].value[8]$_DFFE_PP_/CLK
     latest   2.445 ns  g_pe[1].u_pe/g_entry[7].value[2]$_DFF_P_/CLK

A new stage, ``flow/pe_cluster/eco.tcl``, runs on the routed database
(``8_route.odb``) and writes ``final.odb``. It extracts both corners, groups
the sinks by leaf buffer, and delays each early group into a window of
0.125 ns below the latest sink, by resizing the leaf buffer or by a buffer
in front of it. The gated branches that hold the latest sinks are never
touched, so the partition's latency in its timing views moves by 12 ps at
ss, 23 ps at ff and 37 ps at tt. Unchanged cells stay locked, the nets of
the changed cells are routed again, and antennas, fill and extraction
follow. 143 buffers went in and 11 leaf buffers were resized; routing ended
with no violation.

The whole sign-off run on the result, ``signoff run signoff/pe_cluster.toml``,
gives SIGNOFF PASS, with the first record in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - P6
     - P7
   * - clock skew, ss
     - 0.216 ns
     - 0.124 ns
   * - setup slack, ss
     - +0.093 ns
     - +0.036 ns
   * - hold slack, ff
     - +0.035 ns
     - +0.023 ns
   * - clock slew, tt
     - 136 ps
     - 135 ps
   * - power on the workload (clock)
     - 19.4 mW (6.2)
     - 21.0 mW (7.8)
   * - placed cells
     - 34,101
     - 34,244
   * - DRC, LVS
     - 0, clean
     - 0, clean

The skew was bought with 1.6 mW more clock power and 23 ps of setup and
12 ps of hold margin. The stage tunes at ss only, and a second pass over its
own output did not repeat exactly (one group came out 33 ps off), so it
checks the limit after routing rather than tuning again.

The worst setup path at ss after the ECO (sign-off's report) runs from an op
field copy through a PE's register-file write decode:

.. code-block:: text

   Startpoint: g_op_copy[3].select_fields[9]$_DFF_P_
   Endpoint:   g_pe[6].u_pe/g_entry[3].value[3]$_DFF_P_
   clock at the start point 2.405 ns (through eco_clk_delay2679)
   slack +0.036 ns
