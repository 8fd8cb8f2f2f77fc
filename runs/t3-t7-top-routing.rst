T3 to T7: routing the top
=========================

T3: the SRAM band at 100 um
---------------------------

The first clock tree and global route of the top (band 100 um high, every
layer's tracks counted in full by the global router) ended with no overflow,
but detailed routing did not converge. It stood at 8,728 violations after
seven passes and was stopped. One pass of the router on the same guides
showed where they were:

.. code-block:: text

   20,477 markers: short met1 7,716, spacing met1 3,375, spacing met3 2,430,
                   short met2 1,786, spacing met2 1,377, ...
   y 650 to 750 um (the SRAM band): 17,789 of them
   x 2,250 to 3,500 um (the band's middle): 10,655

The global router had planned a metre of met1 over the band's rows, where
cell pins and rails leave few usable tracks, and the band's middle carries
every row word between the eight lanes and the loader and reader at the
centre. The band was raised to 160 um by moving the partition row 60 um into
the south band, which holds little logic, so the outline is unchanged
(review row R17), and the global router now keeps half of met1's tracks in
reserve.

T4: detours across the partition row
------------------------------------

With the taller band the global route had no overflow, yet setup at the
global route was -4.8 ns (TNS -539 ns). Nets of a few hundred microns were
routed over several millimetres (977 nets over twice their half-perimeter).
``rst_n`` ran from the south centre through the east channel, up an SRAM
channel, along the die's north edge and down the centre SRAM channel:

.. code-block:: text

   input254/X        (3038.8,   35.4)  12.725
   wire20092/X       (3852.5,  149.6)  13.485
   wire20091/X       (4489.1,  478.7)  14.004   east partition channel
   wire20090/X       (3832.3,  718.1)  14.527
   rst_n_sram_buffer (3041.1,  593.0)  14.833
   ... u_res_reader, then back to u_op_issue  -3.155 ns

The only way across the partition row is the three 29.9 um channels, and the
global router gave the centre one about 41 nets (met2 with a reduction of
0.3 and partial tiles at the partitions' edges). The vertical layers now keep
nearly all their tracks, and ``rst_n`` gets a buffer of its own at the top
of the centre channel (review row R18). Setup repair at the global route ran
for over an hour without converging in its last phase and was stopped.

T5: the partition with its skew ECO
-----------------------------------

On the views of P7, the global route reached -2.417 ns before repair and
-4.065 ns after it. The centre channel was full of the result word, and the
loader's row request to ``op_issue``, which feeds the configuration CRC in
the same cycle, went round through an outer channel:

.. code-block:: text

   u_pix_loader/waiting[0] -> 14 wire repeaters -> u_op_issue -> u_cfg_decoder/u_crc -> crc[14]
   slack -4.065 ns

The result word has several nanoseconds to spare on its way to the south
pins, so each of its bits gets a buffer at the top of an outer channel (bits
0 to 15 west, 16 to 31 east) and leaves the centre channel to the control
nets.

T6: routed, and the first whole sign-off run
--------------------------------------------

The global route then reached -0.617 ns before repair, and setup repair
without its last phase took seconds (-0.982 ns, TNS -1.5 ns, all on the scan
ports). Detailed routing converged in 17 minutes at ten threads, from 15,392
markers after the first pass to none, with two rounds of antenna repair.
The flow's own extraction gave -0.324 ns at ss and +0.018 ns of hold at ff.

``signoff run signoff/yaupon_cpa.toml`` then passed 26 checks, DRC (20
minutes of the run), LVS, IR drop (1.17% against the top's 2%), antennas,
equivalence, crossings, the bench, coverage, mutants and the levels check
among them, and failed these:

.. code-block:: text

   FAIL  electrical  slew/func/ss_100C_1v60: 939 pins over; worst u_cluster_0/op_data[21] 1.219 ns (at most 0.5)
                     capacitance/func/ss_100C_1v60: 1 pins over; worst u_mem_6/u_macro/dout0[23] 31.02 fF (at most 27.56)
   FAIL  slack       setup/func/ss_100C_1v60: -0.3875 ns, scan_in[7] to u_cluster_3/scan_in[1]
                     output_setup/func/ss_100C_1v60: -0.3909 ns, u_cluster_3/scan_out[0] to scan_out[6]
                     hold/scan/ss_100C_1v60: -0.042602 ns, scan_en to u_lane_0/read_last$_SDFF_PN0_/SCE
   FAIL  clocks      port_skew/func/ss_100C_1v60/clk: 0.72924 ns (at most 0.5), u_pix_loader/word[28]
                     slew/func/tt_025C_1v80: 204.31 ps (at most 150); 148 of 2376 pins over
   FAIL  gatesim     synth/test=reset: fails from seed2, seed3: pe.v:354: receive_buffer_bound
   ERROR record      runs/signoff.csv has no row for yaupon_cpa

The slews are long nets (the op broadcast to the outer partitions, antenna
diodes on them) whose routed lengths and diodes came after the last repair.
The gate-level reset run starts from random flops, and the bench's first
edge samples ``rst_n`` low once. That is below the two-edge minimum, so only
part of the state is cleared, yet it armed the assertions. The assertions now
start after a reset of the minimum length. The RTL's function is unchanged,
and the synthesized netlists with it.

T7: repair on the routed database
---------------------------------

A stage after routing (``flow/yaupon_cpa/eco.tcl``) extracts both corners
with the kit's rules, runs electrical repair against them, legalizes the
changed cells with the rest locked and routes their nets again. Timing repair
could not run there: its first move, on the path into a partition's scan
input, stopped the incremental router (GRT-0703). 485 cells changed (217
buffers, 268 resized), 1,227 nets were routed again, and three antenna rounds
left none. By the flow's extraction, pins over the transition limit fell
from 940 to 133, and setup went from -0.827 to -1.026 ns (TNS -3.2 ns).

The whole sign-off run on the result (``signoff run signoff/yaupon_cpa.toml
--record``, 27 checks passed, DRC in 19 minutes of it) gives:

.. code-block:: text

   FAIL  slack       setup/func/ss_100C_1v60: -0.53006 ns, scan_in[7] to u_cluster_3/scan_in[1]; 5 of 6283 endpoints
                     output_setup/func/ss_100C_1v60: -0.40936 ns, u_cluster_3/scan_out[0] to scan_out[6]
                     hold/scan/ss_100C_1v60: -0.0763 ns, scan_en to u_lane_0/read_last$_SDFF_PN0_/SCE
   FAIL  clocks      port_skew/func/ss_100C_1v60/clk: 0.757 ns (at most 0.5), u_pix_loader/word[28] at 5.987, mean 5.23
                     slew/func/tt_025C_1v80: 198.24 ps (at most 150); 175 of 2376 pins over
   FAIL  electrical  slew/func/ss_100C_1v60: 136 pins over; worst wire17453/A 1.181 ns (at most 0.5)
                     capacitance/func/ss_100C_1v60: 1 pins over; worst u_mem_5/u_macro/dout0[17] 28.41 fF (at most 27.56)
   PASS  gatesim     24 of 24 items passed

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - T6
     - T7
   * - setup slack, ss (func, bist, scan)
     - -0.391, -0.391, +8.579 ns
     - -0.530, -0.526, +8.561 ns
   * - hold slack (func at ff, scan at ss)
     - +0.028, -0.043 ns
     - +0.028, -0.076 ns
   * - pins over the transition limit, ss
     - 939
     - 136
   * - clock latency and port skew, ss
     - 5.206, 1.617 ns
     - 5.230, 1.643 ns
   * - clock slew, tt
     - 204 ps
     - 198 ps
   * - placed cells, utilization
     - 20,289, 67.2%
     - 20,966, 67.3%
   * - IR drop, power
     - 1.17%, 158 mW
     - 1.17%, 158 mW (estimate)
   * - DRC, LVS, antennas
     - 0, clean, clean
     - 0, clean, clean

The project's checks on T7's databases: SRAM paths pass (write data 2.60 ns
at the least, read capture 3.47 ns, estimates), scan shift through all ten
chains passes, the scan capture run passes (384 patterns, all 256 capture
flops equal to the compression of their SRAM's pins, each of the 376 pins
seen at 0 and at 1), the gate-level BIST run passes and finds the stuck bit
in SRAM 3, and the floorplan, chain and supply checks pass on both final
layouts. Flat timing with both levels' netlists and sign-off SPEF:

.. code-block:: text

   mode/check   flat wns   flat tns   pe_cluster   yaupon_cpa   flat-own  verdict
   func/setup     -1.508    -16.722        0.036       -1.027     -0.480  below the limit of 0.0 ns
   scan/setup      7.781      0.000       12.196        8.064     -0.283  more than 0.05 ns below the levels' own
   bist/setup     -1.508    -14.046        0.036       -1.310     -0.198  below the limit of 0.0 ns
   func/hold       0.028      0.000        0.035        0.029     -0.000  ok
   scan/hold       0.028      0.000        0.035        0.029     -0.000  ok
   bist/hold       0.028      0.000        0.035       -0.002      0.031  ok
   clock clk at default: 15272 sinks (8 not reached), insertion delay 4.995 to 7.217 ns, mean 5.404 ns, skew 2.221 ns

The flat worst path is the scan input into partition 3, which the Liberty
view times only to its pin. Flat skew is 2.2 ns against 0.25: the top's
tree matches each tap's mean arrival, but not the leaves below it, and a few
registers of lanes 0, 1 and 7 come 1.5 to 2 ns late. ``u_lane_0/read_last``,
at x = 446 um, hangs on a leaf buffer at x = 2,236 um through five repeaters
that clock-net repair added, so the tree builder's clustering left it far from
its leaf. Where the checks read
the top's database rather than its netlist (each level's own figures and the
SRAM paths), the decode nets of ``op_issue`` whose Yosys names hold a colon
(``op_issue.v:155``) are read without parasitics, because the SPEF reader
takes the colon as a pin delimiter.

What is left, and not run: timing repair on the routed top (the incremental
router stops on it), balancing of the top's leaf trees, and ``make signoff``
from a clean checkout in one piece. P7 and T7 were built from the RTL before
its last change (assertions only), and their netlists are the same.
