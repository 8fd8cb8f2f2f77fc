Yaupon-CPA integration notes
============================

Yaupon-CPA is delivered to the chip as a hard block of 5,999.78 by
1,200.00 um in sky130hd, with its origin at the lower left corner. It has one
clock, ``clk``, at 80 MHz, and one supply pair, ``VDD`` and ``VSS``. The
sensor interface lies to the north and the host subsystem to the south. The
block uses every routing layer up to met5 and carries supply straps on met5
over its whole area, so the chip routes nothing across it.

Both levels pass sign-off in ``make signoff`` at commit 91d9a37, run from a
clean checkout (runs P11 and T16), and the block is not signed off, because
the flat skew over both levels is 0.285 ns against its limit of 0.25 ns (see
`Open items`_). Release 1.0, commit 3525007 (runs P10 and T14), came before
it with the top open on setup and slew. P11 repeats the partition of P8 to
P10 in every sign-off figure.

The sections below were written from run T10b, the top before release 1.0,
and each figure names its run. T16 has the same floorplan, pins, grid, scan
chains and BIST as T10b, and the same clock tree above the leaves but for the
delay cells that its routed repair chose again. Its own figures are under
`Open items`_ and in the run records. Figures that rest on the SRAM's
typical-only view are estimates.

The hand-off set (``make handoff``) holds the LEF with the place of every bit,
the GDS, the netlists of both levels, Liberty and SPEF at ss, tt and ff, the
SDC of each mode and a manifest with the mean clock arrival at each corner.
The closure run wrote it from T16's database and read it back against it
(``check_views: PASS``, mean arrival 5.778 ns at ss, 3.261 ns at tt and
2.161 ns at ff).

Pins
----

Signal pins are on the north, south and west edges. The east edge carries
supply pins only. North and south pins are met2 rectangles of 0.14 by
0.485 um, mostly 0.92 um apart (``clk`` is 0.28 by 1.0 um). West pins are met3
rectangles of 0.8 by 0.3 um on a 1.36 um pitch. The bits of a bus are not
placed in index order, so the tables give the span of each bus, and the LEF
gives each bit. Positions are pin centres, read from T10b's final database.

South edge, met2, y = 0. Every pin lies between x = 2,955.27 and
3,044.51 um, below the centre channel, and the buses interleave.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - pins
     - dir
     - x (um)
   * - ``clk``
     - in
     - 2,999.89
   * - ``rst_n``
     - in
     - 3,039.91
   * - ``op_valid``
     - in
     - 3,029.79
   * - ``op_data[39:0]``
     - in
     - 2,956.19 to 3,043.59
   * - ``op_ready``
     - out
     - 2,972.75
   * - ``res_valid``
     - out
     - 2,959.87
   * - ``res_data[31:0]``
     - out
     - 2,960.79 to 3,044.51
   * - ``res_ready``
     - in
     - 3,016.91
   * - ``status_pending``
     - out
     - 2,964.47
   * - ``status_stall``
     - out
     - 3,022.43
   * - ``status_error[2:0]``
     - out
     - 2,986.55 to 3,017.83
   * - ``status_load_count[7:0]``
     - out
     - 2,957.11 to 3,033.47
   * - ``status_read_count[7:0]``
     - out
     - 2,955.27 to 3,034.39

North edge, met2, y = 1,200.00.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - pins
     - dir
     - x (um)
   * - ``pix_valid``
     - in
     - 3,009.55
   * - ``pix_data[31:0]``
     - in
     - 2,984.71 to 3,014.15
   * - ``pix_ready``
     - out
     - 3,015.07

West edge, met3, x = 0. The scan pins of chains 0 to 7 are in index order.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - pins
     - dir
     - y (um)
   * - ``scan_in[7:0]``
     - in
     - 253.30 to 262.82, bit 0 lowest
   * - ``scan_out[7:0]``
     - out
     - 264.18 to 273.70, bit 0 lowest
   * - ``scan_en``
     - in
     - 275.06
   * - ``test_mode``
     - in
     - 477.70
   * - ``bist_fail[7:0]``
     - out
     - 591.94 to 606.90 (see `Memory BIST`_)
   * - ``scan_out[8]``
     - out
     - 593.30
   * - ``scan_out[9]``
     - out
     - 598.74
   * - ``bist_en``
     - in
     - 600.10
   * - ``bist_start``
     - in
     - 604.18
   * - ``bist_done``
     - out
     - 608.26
   * - ``scan_in[9]``
     - in
     - 748.34
   * - ``scan_in[8]``
     - in
     - 749.70

Port timing
-----------

Every port delay counts from the mean clock arrival at the block's
registers, not from the edge at the ``clk`` pin. A chip register that talks
to the block must therefore be clocked at that arrival, which is the
insertion delay given under `Clock`_. The manifest of the hand-off set lists
it at each corner. Inputs are driven by ``sky130_fd_sc_hd__buf_2``, and
every output sees 20 fF. The modes are ``func`` and ``bist`` at 12.5 ns and
``scan`` at 50 ns. The test pins have 40% of the mode's period in every mode,
which is 5.0 ns at 12.5 ns and 20.0 ns at 50 ns. These are the budgets of the
specification (section Timing).

The slacks are T10b's, setup at ss and hold at ff, in ``func`` unless another
mode is named. Sign-off lists only the worst path of each check, so a port's
own slack is known only where its path is that worst path. Elsewhere the
table gives the bound that the check's worst path sets for every port of the
check ("at least"), or "not listed" where no useful bound exists. The setup
figures of the test pins come from the test-port check of T10b, which times
every west pin at ss in each mode on T10b's database and sign-off's SPEF, and
does not time hold. ``bist_en`` and ``test_mode`` are held constant in every
mode, and ``scan_en`` in all but ``scan``, so those have no slack there.

.. list-table::
   :header-rows: 1
   :widths: 24 11 11 30 24

   * - ports
     - input delay
     - output delay
     - setup slack, ss (T10b)
     - hold slack, ff (T10b)
   * - ``pix_valid``, ``pix_data``
     - 5.0 ns
     -
     - not listed
     - at least +0.033 ns
   * - ``pix_ready``
     -
     - 5.0 ns
     - at least +0.186 ns
     - at least +0.263 ns
   * - ``op_valid``, ``op_data``
     - 6.25 ns
     -
     - **-0.020 ns** in ``bist`` (``op_data[36]``), not listed in ``func``
     - at least +0.033 ns
   * - ``op_ready``
     -
     - 6.25 ns
     - at least +0.186 ns
     - at least +0.263 ns
   * - ``rst_n``
     - 6.25 ns
     -
     - not listed
     - at least +0.033 ns
   * - ``status_*``
     -
     - 6.8 ns
     - at least +0.186 ns
     - +0.263 ns (``status_error[0]``)
   * - ``res_ready``
     - 5.6 ns
     -
     - not listed
     - at least +0.033 ns
   * - ``res_valid``, ``res_data``
     -
     - 5.6 ns
     - +0.186 ns (``res_data[6]``), +0.193 ns in ``bist``
     - at least +0.263 ns
   * - ``scan_in``
     - 40%
     -
     - +1.373 ns (``scan_in[6]``), +1.366 ns in ``bist``, +23.873 ns in
       ``scan``
     - at least +0.033 ns
   * - ``scan_en``
     - 40%
     -
     - +11.679 ns in ``scan``
     - at least +0.033 ns in ``scan``
   * - ``scan_out``
     -
     - 40%
     - +0.920 ns (``scan_out[6]``), +0.926 ns in ``bist``, +23.420 ns in
       ``scan``
     - at least +0.263 ns
   * - ``bist_start``
     - 40%
     -
     - +0.242 ns in ``bist``
     - at least +0.033 ns
   * - ``bist_done``, ``bist_fail``
     -
     - 40%
     - +4.653 ns (``bist_fail[5]``), +4.660 ns in ``bist``, +27.153 ns in
       ``scan``
     - at least +0.263 ns

The op link misses by 0.020 ns in ``bist``, on ``op_data[36]`` into the head
decode of ``op_issue``, with 2 endpoints failing. In ``func`` the worst setup
path is the CRC update inside the block (-0.161 ns, see `Open items`_), so the
op link's own figure is not listed there. In the flat check of T10b the same
endpoint has -0.005 ns in both ``func`` and ``bist``. Of the west pins, those
of partition 3 (``scan_in[6]``, ``scan_out[6]``) and ``bist_start`` have the
least margin.

Clock
-----

``clk`` enters at the south centre (x = 2,999.89 um). The SDC assumes a
``sky130_fd_sc_hd__clkbuf_8`` as its driver, 375 ps of setup and 50 ps of hold
uncertainty and 5% OCV on cells and nets. The insertion delay is the mean
arrival of the rising edge at the top's registers, midway between early and
late, measured from the pin.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - mean arrival (T10b)
     - ss
     - tt
     - ff
   * - hand-off manifest
     - 5.686 ns
     - 3.211 ns
     - 2.128 ns
   * - sign-off, ``func`` and ``scan``
     - 5.828 ns
     - 3.295 ns
     - 2.186 ns
   * - sign-off, ``bist``
     - 5.834 ns
     - 3.296 ns
     - 2.186 ns

The manifest's figure is measured in the session that writes the Liberty
views, after the SDC's derates and uncertainty are taken out, and the views'
port timing is checked against it. Use it with the hand-off views. Sign-off
measures under the full SDC and reads 0.142 ns more at ss, 0.084 ns at tt and
0.058 ns at ff. The cause of that difference was not traced.

The port registers lie within 0.280 ns of the sign-off mean at ss (limit
0.5 ns), and sign-off gives the top's own clock skew as 0.515 ns at ss. Over
both levels the flat check of T10b finds 0.541 ns at ss, from 5.873 to
6.414 ns over 15,272 clock pins, against the specification's 0.25 ns. The
partitions' timing views add 2.043 ns at ss behind their clock pins (P9), and
the top matches their taps to its own sinks. The worst slew at the clock pins
is 125.2 ps at tt, and none of the 2,376 pins exceeds the limit of 150 ps
(T10b).

Power
-----

The rails are ``VDD`` at 1.8 V and ``VSS``. The grid inside the block is
met1 rails, met4 straps of 1.6 um on a 27.14 um pitch per net and met5 straps
of 3.2 um on a 27.2 um pitch per net, both over the whole strip and joined to
the partitions' met4 straps and the SRAM rings. The strap ends on the die
edges are the supply pins.

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 50

   * - layer
     - edge
     - pins per net
     - place
   * - met4
     - south
     - 219
     - x = 39.79 (``VSS``) and 53.36 (``VDD``) onward, 27.14 um apart per net
   * - met4
     - north
     - 16 ``VDD``, 17 ``VSS``
     - in the eight SRAM channels only, four or five a channel
   * - met5
     - west, east
     - 41 ``VDD``, 42 ``VSS``
     - y = 40.80 (``VSS``) and 54.40 (``VDD``) onward, 27.2 um apart per net

IR drop is judged with supply entering at met4 strap ends, where the
neighbours' rings run. On the south edge one end in every 108.56 um is a
source (55 per net), and on the north edge every end is one. The met5 ends on
the west and east edges are pins, but they are not sources in that analysis.

The 3% static drop per rail is split into 2% for the top grid and 1% inside
the partition. T10b measured 1.14% (20.6 mV) on ``VDD`` and 1.13% (20.4 mV) on
``VSS`` in the top grid, at its worst over partitions 0 and 3, and P9 measured
0.0077% (0.14 mV) inside the partition. The block draws 158.3 mW on the
bench's workload run in ``func`` at tt (T10b), about 88 mA at 1.8 V, and each
partition 21.1 mW of it (P9). The power and the IR drop that rests on it are
estimates. Each SRAM is taken at 5 mW on top of its Liberty power, and the
activity comes from a simulation without cell delays, so glitch power is left
out. Current in ``scan`` and ``bist`` was not measured, and in ``bist`` all
eight SRAMs are accessed in every cycle.

Reset
-----

``rst_n`` is synchronous and active low, and must be low for at least two
rising edges of ``clk``. The top registers it once and each partition once
more. The loader, the reader and the BIST controller also take it unregistered
to close their ports in the first cycle. A reset clears every control
register, the op pipeline, the message bus, every receive buffer, the loader
and reader queues, the configuration registers (``RX_LINE``, the coefficients
and ``MODE`` to 0), the status counts, the error bits and the BIST result. It
leaves the register files, the accumulators and the line memory as they are.

``op_ready`` and ``pix_ready`` go low in the cycle after the first edge that
samples ``rst_n`` low. An op offered in the first cycle after ``rst_n``
returns high is taken at the second rising edge after the return. Every
status and BIST output holds its reset value from the cycle after the first
low edge and is never unknown after it.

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

Scan is full, with mux-D flops, in ten chains. ``test_mode`` is held high
for the whole of scan. It opens every clock gate and switches each lane's
read-capture register from the SRAM's read data to a compression of that
SRAM's input pins, which keeps the SRAMs' unknown outputs out of the chains.
``scan_en`` is timed only in ``scan``, at 20.0 ns of input delay, and has
+11.679 ns of setup at ss (T10b, sign-off and the test-port check agree). Its
own hold slack is not listed, and sign-off's worst hold path in ``scan`` has
+0.034 ns at ff.

.. list-table::
   :header-rows: 1
   :widths: 10 12 48 15 15

   * - chain
     - flops
     - flops in
     - ``scan_in`` y (um)
     - ``scan_out`` y (um)
   * - 0, 1
     - 1,611 each
     - partition 0 (``u_cluster_0``)
     - 253.30, 254.66
     - 264.18, 265.54
   * - 2, 3
     - 1,611 each
     - partition 1
     - 256.02, 257.38
     - 266.90, 268.26
   * - 4, 5
     - 1,611 each
     - partition 2
     - 258.74, 260.10
     - 269.62, 270.98
   * - 6, 7
     - 1,611 each
     - partition 3
     - 261.46, 262.82
     - 272.34, 273.70
   * - 8
     - 1,188
     - the larger part of every lane, with the capture registers of lanes 0
       to 3, the loader, and parts of the reader and the BIST controller
     - 749.70
     - 593.30
   * - 9
     - 1,188
     - ``cfg_decoder``, ``op_issue``, ``sync_hub``, most of the reader, and
       the rest of the lanes (capture registers of lanes 4 to 7) and of the
       BIST controller
     - 748.34
     - 598.74

The scan check of T10b traced these lengths through the final netlists of
T10b and P9 and shifted 128 bits through each of the ten chains
(``SCAN PASS``).
The split of chains 8 and 9 over the top's units is the scan stage's chain
list, which T10b shares with T8.

With ``test_mode`` high, the scan capture check of T10b compared the 256
capture flops of the eight lanes with their SRAMs' input pins in 384 patterns
on the same netlists and found no mismatch. Every one of the 376 SRAM input
pins was seen at 0 and at 1.

Memory BIST
~~~~~~~~~~~

BIST tests all eight SRAMs at once with March C- and a byte-mask element.

#. Wait until the array is idle, then raise ``bist_en`` and hold it for the
   whole run. ``op_ready``, ``pix_ready`` and ``res_valid`` stay low while it
   is high, and dropping it stops the run.
#. Drive ``bist_start`` high for one cycle. The edge that samples it clears
   ``bist_done`` and ``bist_fail`` and starts the run. A ``bist_start`` still
   high when the run ends starts another.
#. The run takes 22 x 512 port cycles. ``bist_done`` rises 11,268 cycles
   after the edge that took ``bist_start``.
#. Read ``bist_fail``. It and ``bist_done`` hold until the next start or a
   reset. The line memory holds zeros after a run.

The count of 11,268 cycles comes from the gate-level BIST run of T10b on the
final netlists of T10b and P9, 4 cycles of pipeline after the 11,264 port
cycles. In the same run ``bist_fail`` read zero. A planted read-data bit stuck
at 1 in SRAM 6, a byte-mask bit stuck at 1 in SRAM 1 and a chip select held
off for 8 cycles in SRAM 4 each set their own bit alone, and dropping
``bist_en`` in mid-run stopped it without ``bist_done``.

Bit ``k`` of ``bist_fail`` is set when any read of SRAM ``k`` differed from
the expected word. SRAM ``k`` is ``u_mem_k``, the ``k``-th from the west
along the north edge, and it holds the line memory of PEs ``4k`` to
``4k+3``. The pin positions and the order of the SRAMs below are read from
T10b's final database.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - bit
     - pin y (um)
     - SRAM
     - PEs
   * - 0
     - 601.46
     - ``u_mem_0``
     - 0 to 3
   * - 1
     - 594.66
     - ``u_mem_1``
     - 4 to 7
   * - 2
     - 591.94
     - ``u_mem_2``
     - 8 to 11
   * - 3
     - 602.82
     - ``u_mem_3``
     - 12 to 15
   * - 4
     - 605.54
     - ``u_mem_4``
     - 16 to 19
   * - 5
     - 597.38
     - ``u_mem_5``
     - 20 to 23
   * - 6
     - 606.90
     - ``u_mem_6``
     - 24 to 27
   * - 7
     - 596.02
     - ``u_mem_7``
     - 28 to 31

SRAM read time
--------------

The SRAM (``sky130_sram_2kbyte_1rw1r_32x512_8``) has a typical Liberty view
only, at 1.8 V and 25 C. It gives read data 0.38 to 0.53 ns after the falling
clock edge. We derate the macro's delays and checks by the ratio of
standard-cell delays between the corners, taken from the kit's Liberty views,
as the functional SDC sets them:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - derate on the SRAM
     - value
     - basis
   * - late cell delay and late check
     - 1.775
     - slow over typical, 1.334 to 2.408 over the cells sampled
   * - early cell delay
     - 0.691
     - fast over typical, 0.462 to 0.818
   * - early check
     - 1.000
     - the view's hold checks are negative and keep their typical values

The functional address, write-data and read-capture paths must keep 1.0 ns of
setup slack after the derate (specification, section SRAM timing). The SRAM
path check of T10b times them at ss in ``func`` with sign-off's SPEF, and all
eight SRAMs pass. Every figure in this table is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SRAM pins (T10b)
     - least setup slack
     - most
   * - address
     - 2.345 ns (``u_mem_0``)
     - 6.203 ns
   * - write data
     - 2.895 ns (``u_mem_7``)
     - 4.958 ns
   * - read capture
     - 4.026 ns (``u_mem_1``)
     - 4.267 ns
   * - chip select, write enable, byte mask
     - 3.578 ns (``u_mem_0``)
     - 6.669 ns

The control pins are reported beside the others and are not held to the
1.0 ns. With the derate the view's read time is at most 0.94 ns at ss. Every
read-capture path has at least 4.03 ns, so the real read time at ss could be
about 3 ns longer than the derated view's before the 1.0 ns margin is used up
(an estimate from T10b). Only a slow-corner view of the macro would settle
this.

Partition budgets
-----------------

The partition ``pe_cluster`` is placed four times. Its ports carry the budgets
derived in the specification (section Partition budgets), as a share of the
period taken from the worst of the four placements. The slacks are P8's, setup
at ss in ``func`` and hold the worst at ff over ``func`` and ``scan``. P9 is
the same build and repeats P8 in every figure of its sign-off report. Where
that report lists a port path, it gives the table's figure (``rx*`` heads out
+1.147 ns, ``mem*`` requests out +0.226 ns of hold, ``mem*_rdata`` in +0.051
ns of hold).

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - ports
     - share
     - setup slack, ss (P8)
     - hold slack, ff (P8)
   * - ``op_*``, ``rst_n`` in
     - 50%
     - +3.532 ns
     - +0.123 ns
   * - ``ctl_stall``, ``ctl_gor`` in
     - 25%
     - +1.661 ns
     - +0.228 ns
   * - ``ctl_stall_req``, ``ctl_pending``, ``ctl_send_busy``,
       ``ctl_msg_error`` out
     - 40%
     - +2.006 ns
     - +0.292 ns
   * - ``mem*`` requests out
     - 50%
     - +2.875 ns
     - +0.226 ns
   * - ``mem*_rdata`` in
     - 30%
     - +5.983 ns
     - +0.051 ns
   * - ``rx*`` heads out
     - 50%
     - +1.147 ns
     - +0.347 ns
   * - ``rx*_pop`` in
     - 50%
     - +1.614 ns
     - +0.080 ns
   * - lanes in
     - 30%
     - +0.573 ns
     - +0.171 ns
   * - lanes out
     - 70%
     - +1.505 ns
     - +0.297 ns
   * - ``part_id`` in (tied)
     - 10%
     - +1.52 ns
     - not a path in use
   * - ``scan_*``, ``test_mode`` in
     - 40%
     - +4.851 ns (+27.351 in ``scan``)
     - +0.187 ns
   * - ``scan_out`` out
     - 40%
     - +4.250 ns (+26.750 in ``scan``)
     - +0.362 ns

The ``part_id`` figure comes from a report of every port's worst path on P8's
database and sign-off's SPEF, because no ``part_id`` path is the worst at its
endpoint in sign-off's list. That report's input setup slacks at ss read 0.052
ns higher than sign-off's on the paths that both list. The partition as a
whole has +0.014 ns of setup and +0.051 ns of hold (P9). Its outline in P9 is
1,456.82 by 337.28 um, two rows lower than the frozen 342.72 um, because the
floorplan derives the row count from the synthesized area, which lost 352
cells at the freeze. The top's floorplan check of T10b passes with it.

Flat timing over P9 and T10b lists only the 20 worst endpoints of each mode and
corner, so the flat slack of each boundary group was not extracted. One
boundary path is among them. ``ctl_pending`` of partition 0 reaches
``u_sync_hub/status_pending`` 0.016 ns late at ss in ``func`` and ``bist``,
where the budget leaves the partition's side +2.006 ns. The other failing flat
paths are the top's own CRC update and op link. Flat hold is +0.034 ns at ff
in every mode, on a path inside the top.

Open items
----------

Both levels pass sign-off in T16, and of the project's checks only flat
timing fails, on the flat skew.

.. list-table::
   :header-rows: 1
   :widths: 24 25 25 26

   * - item
     - T14 (release 1.0)
     - T16
     - limit
   * - sign-off verdict of the top
     - open on setup and electrical slew
     - ``SIGNOFF PASS``, 31 passed
     - pass
   * - setup at ss, ``func`` and ``bist``
     - -0.106 and -0.113 ns
     - +0.021 ns
     - 0
   * - hold at ff
     - +0.051 ns
     - +0.015 ns, ``op_valid`` into ``u_op_issue/head_valid``
     - 0
   * - electrical slew at ss
     - 15 pins over
     - none over
     - 0.5 ns
   * - flat setup at ss and hold at ff
     - -0.121 ns setup in ``func`` and ``bist``
     - +0.019 ns setup in ``func`` and ``bist``, +0.040 ns hold in ``bist``
     - 0
   * - flat skew at ss
     - 0.576 ns
     - 0.285 ns, 6.119 to 6.405 ns over 15,272 clock pins
     - 0.25 ns

The routed repair of T16 matched the top's clock tree again on its extracted
routes, so the taps' mean arrivals at ss lie within 0.06 ns of one another
(0.40 ns in T14), and one register is clocked late on purpose for setup (11
in T14b). The flat skew that is left comes from the spread of the leaves below
single clock gates: lane 5's capture registers at 6.405 ns and the op link's
input registers at 6.119 ns are the ends.

The smallest margins at the ports are the op link's hold at ff (+0.015 ns on
``op_valid``) and ``bist_start`` in ``bist`` (+0.282 ns of setup at ss, from
the test-port check of T16). The op link's input registers hang on the same
clock gate as its decode, whose leaves lie 0.19 ns apart at ss (T15c, whose
repair stage T16 repeats).

Every other check of T16 passes: setup and hold in every mode and corner,
clock slew (130 ps at tt), port skew (0.181 ns), capacitance, parasitics, DRC,
LVS, antennas, power and IR drop (1.15%), equivalence, the gate-level runs,
the bench, coverage and mutants. Its project checks pass but for the flat
skew: floorplan and supply, tap latency, SRAM paths (address 2.580 ns, write
data 2.904 ns, read capture 4.078 ns, control 3.801 ns at the least,
estimates), test ports (+0.851 ns in ``func``, +0.282 ns in ``bist``,
+11.731 ns in ``scan``), scan shift and capture, the four-state reset and the
gate-level BIST (``bist_done`` at cycle 11,268).

The hand-off read-back compares each Liberty view with the top's own timing
session on the same database, not with sign-off's figures. The view is timed
from the manifest's mean clock arrival, and the top session reads the SDC
and then sets its OCV derates aside. The views therefore match the top within
20 ps, but they do not reproduce sign-off's port slacks, which count the port
delays from sign-off's own mean arrival and carry the 5% derate. In T10b the op
link read +0.764 ns at ss in the read-back and -0.020 ns in sign-off. That cause is read from the
two reports and was not proved.
