Yaupon-CPA specification
========================

Yaupon-CPA is the column-parallel pixel processor of the smart-camera chip.
Thirty-two processing elements (PEs) execute one broadcast instruction per
cycle, each on its own 20 columns of a 640-pixel line, with line memory in
eight 512x32 SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``). The block is a
sky130hd strip between the sensor interface to the north and the host
subsystem to the south, clocked at 80 MHz (12.5 ns). It is built at two
levels. The top level ``yaupon_cpa`` holds the SRAMs and its own control logic
and places the hardened partition ``pe_cluster``, eight PEs, four times in
orientation R0 as ``u_cluster_0`` to ``u_cluster_3`` from west to east.

The ports, the instruction set, the configuration registers and the outcome of
every conflict are given in the interface description. This document gives
the structure and timing behind them, and derives the main sizes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - unit
     - level
     - job
   * - ``pe``
     - partition
     - 16-bit ALU, 8x8 MAC into a 24-bit accumulator, register file of
       ``RF_ENTRIES`` x 16 flops, flag, outbox and receive buffer
   * - ``msg_node``
     - partition
     - one bus node: two lane registers, address compare, delivery and
       injection
   * - ``pe_cluster``
     - partition
     - op register, eight PEs and nodes in bus order, memory request and load
       data registers, OR of stall, pending and outbox flags
   * - ``op_issue``
     - top
     - op link, decode of top-level instructions, issue holds, op broadcast
   * - ``cfg_decoder``
     - top
     - configuration packets, CRC-16/CCITT, staged and committed registers
   * - ``sync_hub``
     - top
     - the stall, pending and outbox-busy registers at the die centre, and
       their broadcast
   * - ``mem_lane``
     - top, x8
     - port-0 arbitration, BIST multiplexer, read capture, loader and reader
       row registers, message drain for its four PEs
   * - ``pix_loader``
     - top
     - sensor words into the lanes' row registers, armed by ``LDLINE``
   * - ``res_reader``
     - top
     - lanes' row registers to the result link, armed by ``RDLINE``, output
       skid buffer
   * - ``bist_ctrl``
     - top
     - March C- and byte-mask test on all eight SRAMs at once
   * - ``sram_512x32``
     - top, x8
     - wrapper of the SRAM macro, instances ``u_mem_0`` to ``u_mem_7`` beside
       the lanes ``u_lane_0`` to ``u_lane_7``, macro ``u_macro`` inside
   * - ``clock_gate``
     - both
     - wrapper of ``sky130_fd_sc_hd__sdlclkp``, test enable on ``test_mode``

There is one clock, ``clk``, and no synchronizer. ``RF_ENTRIES`` (8 to 14)
sets the register-file size; this build uses 8 (see `Sizes`_).

Line memory
-----------

SRAM ``k`` serves PEs ``4k`` to ``4k+3``, and PE ``4k+b`` owns bits
``[8b+7:8b]`` of each word. Partition ``p`` therefore holds PEs ``8p`` to
``8p+7`` and uses SRAMs ``2p`` and ``2p+1``. A line takes 20 words of every
SRAM at addresses ``20 L + slot``, so lines 0 to 24 fill addresses 0 to 499.

Only port 0 is used. Port 1 is tied off (``csb1`` high), because its pins face
the die edge. Each cycle port 0 of each SRAM serves one requester, in this
order:

1. BIST, in BIST mode only;
2. a PE ``LD`` or ``ST`` (all eight SRAMs, one address, a byte mask from each
   PE's condition);
3. a loader row write (all eight SRAMs, one address);
4. a reader row read (all eight SRAMs, one address);
5. a message drain write (one SRAM, its own address and byte mask).

Pixel word ``j`` of a line holds columns ``4j`` to ``4j+3``, which is SRAM
``j mod 8`` at slot ``j div 8``. The loader therefore puts word ``j`` in the
row register of lane ``j mod 8`` and writes the eight row registers of one slot
as one row. The row registers are double-buffered by slot parity. A row is
complete when its lane-7 word is taken, and must be written before lane 0 of
the slot after next is overwritten, eight cycles later at the full rate. The
reader reads one row into the other set of row registers while it sends the
previous one in column order. So a line takes 20 row cycles to load and 20 to
read.

Port-0 schedule
~~~~~~~~~~~~~~~

A PE request reaches port 0 three cycles after issue and cannot wait there, so
``op_issue`` schedules the port. At cycle ``t`` the ops in stages X and D own
the port in cycles ``t+1`` and ``t+2``, and a load or store issued at I takes
``t+3``. The loader and the reader each place a row in the first port cycle
that no load or store owns, and each gives ``op_issue`` its next-state flag,
which is high from the cycle in which the row places its first request, so
the schedule sees a row before it takes a port cycle. A load or store at I is
held for one cycle when the number of waiting rows (0 to 2) exceeds the number
of cycles ``t+1`` to ``t+3`` that would be left free after it. Each row
therefore costs at most one hold. A waiting loader row is served within
four cycles. A reader row can wait five, because the fixed order lets a loader
row that arrives later take the cycle kept free for it, and the reader asks
for a row set eight cycles before it needs it. At the full pixel and result
rates a line costs at most 40 holds, and neither the sensor nor the host is
ever held off by PE traffic. Message drains take whatever cycles remain. A
drain that is starved fills its receive buffers, and the resulting stall stops
issue, so the drains always finish.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - cycle
     - where
     - what
   * - I
     - ``op_issue``, south centre
     - the word is taken from the link into a two-entry input buffer, decoded
       and held or issued
   * - D
     - ``op_issue`` broadcast register
     - the op is driven to the four partitions and registered at their south
       edge
   * - X
     - ``pe``
     - register read, ALU, register write, flag write; ``MUL`` and ``MAC``
       multiply; ``SEND`` loads the outbox; a load or store request is
       registered at the partition's north edge
   * - X+1
     - ``mem_lane``
     - the request passes arbitration and the BIST multiplexer to the SRAM
       pins; ``MAC`` accumulates
   * - X+2
     - SRAM
     - read data is valid after the falling edge and is captured in
       ``mem_lane``
   * - X+3
     - partition north edge
     - the load byte is registered on entry
   * - X+4
     - ``pe``
     - the load byte is written to the register file
   * - X+5
     - ``pe``
     - the op issued five cycles after the load reads it

The load latency is five cycles and never changes. After issue nothing stalls,
so a stall only stops issue and the message bus.

Issue holds
~~~~~~~~~~~

The sequencer cannot predict the bubbles that stalls, ``SEND`` spacing,
``SYNC``, configuration commits and port scheduling insert, so no result may
depend on issue timing, apart from ``cond`` = ``11`` and the order-free cases
of the interface description. ``op_issue`` holds the word at I while any of
these holds:

- the array stall register is set;
- the op reads or writes the destination register of an ``LD`` issued in the
  last four cycles (a per-register countdown, all PEs alike);
- the op is ``RDACC`` and a ``MUL`` or ``MAC`` issued in the previous cycle;
- the op is a ``SEND`` and a ``SEND`` is in D, X or X+1, or the outbox-busy
  register is set;
- the op is ``LD`` or ``ST`` and the port-0 rule above asks for a hold;
- the op is ``SYNC`` and pending is high;
- the op is ``LDLINE`` or ``RDLINE`` and that queue is full;
- the word is the CRC word of a packet that writes ``RX_LINE``, its CRC
  matches, and pending is high.

A dependent op thus issues five or more cycles after its load, and an older
load never overwrites a younger result. The register file has an ALU write
port and a load write port, and the countdown keeps them from ever naming the
same register in one cycle. ``MAC`` accumulates in X+1, so an op that reads
the accumulator issues at least two cycles after the last ``MAC``. Two
``MAC`` ops in a row need no hold, because each accumulates one cycle after the
other.

``LDLINE`` and ``RDLINE`` travel through D and X like PE ops and arm their
unit in X+1. A store issued before ``RDLINE`` therefore reaches port 0 before
the reader's first row read.

The link
~~~~~~~~

``op_ready`` comes straight from a register, because the link's budget
(6.25 ns in and out) leaves no room for a path from ``op_valid`` or
``op_data`` to it. The input buffer holds two words. ``op_ready`` is high when
the buffer will have room for a word in the next cycle, counted before that
cycle's issue. So a full rate of one op a cycle is sustained whenever nothing
is held.

Message bus
-----------

A message is 26 bits: destination PE ``[25:21]``, column slot ``[20:16]`` and
payload ``[15:0]``.
Every node holds one register per lane, eastbound and westbound, so a message
moves one hop per cycle. Each cycle node ``n`` looks at the message in the
eastbound register of node ``n-1`` and in the westbound register of node
``n+1``. It delivers a message addressed to it, from either lane, into its
receive buffer, and passes the others into its own lane registers. It injects
its outbox message into the lane toward the destination only when that lane's
slot is free in this cycle, so passing traffic always wins. A message to itself
enters on the eastbound side, only in a cycle in which the eastbound lane
delivers nothing to this node, and is delivered at once. When two messages
enter one buffer in one cycle, the eastbound one (or the message to itself)
enters first. The top ties the eastbound input of ``u_cluster_0`` and the
westbound input of ``u_cluster_3`` to zero, so there is no wrap.

A message from PE ``s`` to PE ``d`` takes ``|d - s|`` cycles from injection to
delivery, or one cycle to itself. The lane registers of the edge PEs are the
partition's bus outputs, so every boundary crossing starts at a register.

Receive buffer and stall
~~~~~~~~~~~~~~~~~~~~~~~~

The receive buffer holds five 21-bit entries (slot and payload). Its head is
drained by the ``mem_lane`` of its SRAM without any op: the low byte of the
payload to line ``RX_LINE`` and the high byte to line ``RX_LINE + 1`` at the
message's slot, when port 0 is free. ``mem_lane`` takes the lowest-numbered of
its four PEs with a valid head, together with every other head that has the
same slot, and writes them with one byte mask, so a uniform shift costs two
port-0 cycles per SRAM. Both addresses and the byte mask are fixed when the
group is picked, and the entries are popped at the group's second write. The
next group is picked in that same cycle from the heads that are not popped,
so while another PE's head waits, its first write can take the next port-0
cycle and the lane drains a group every two free cycles. A PE's own next entry
becomes a head only after the pop, and waits for a pick in the idle state.

Each PE registers a stall flag when its buffer will hold two or more entries
after this cycle's deliveries and pops. The flags are ORed inside each
partition and across the top into one register in ``sync_hub``, whose output
holds every lane, every injection and the issue stage in the next cycle. A
held lane delivers nothing. The stall thus acts two cycles after the flag. A
buffer below the threshold holds at most one entry and takes at most two
entries in the flag cycle and two in the next, so five entries suffice.

Pending, outbox-busy and SEND spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A PE's pending bit is set while its outbox, either lane register or its
receive buffer is in use, and a ``mem_lane`` adds one while a drain group is
half written. These bits and the outbox-busy bits are ORed like the stall
flags into registers in ``sync_hub``. A ``SEND`` taken in cycle ``t`` is in
its outboxes from ``t+3`` and in the ``sync_hub`` register from ``t+4``, so
``op_issue`` adds its own record of every ``SEND`` between the link and that
register. The global pending flag is the OR of the two. ``status_pending``,
``cond`` = ``11``, ``SYNC`` and the ``RX_LINE`` commit all use it, so a
communication phase can never look finished before its messages leave.
``status_pending`` also counts a ``SEND`` still waiting in the input buffer.
``cond`` = ``11``, ``SYNC`` and the commit leave those out, because such a
``SEND`` stands behind them in link order, and counting it would hold ``SYNC``
and the commit forever. An illegal ``SEND`` never raises pending.

A ``SEND`` issues only when no other ``SEND`` is in D, X or X+1 and the
outbox-busy register is clear, so an outbox is never asked to hold two
messages. With every lane free the outboxes empty in the cycle after they are
loaded, and a ``SEND`` can issue every five cycles. A shift by one column,
column ``c`` to column ``c + 1`` (PE 31 to PE 0 at the next slot), therefore
sustains one ``SEND`` every five cycles when no line is loaded or read, and
its drains keep up. Each ``SEND`` brings SRAM 0 two groups, PEs 1 to 3 from
PEs 0 to 2 and PE 0 from PE 31 at another slot and time, so four port-0 cycles
in every five, and every other SRAM one group. While the loader and the reader
both run at full rate they leave SRAM 0 six port-0 cycles in eight, less than
the four in five that its drains need, so the shift then stalls the array
from time to time and runs at one ``SEND`` every 5.3 cycles at best.

The two-cycle path of the stall and of pending spans the strip through one
register at the centre, inside the six cycles allowed for any PE to see it.

Model check of the message bus
------------------------------

The bus protocol is checked with a Murphi model (rumur) that ``make model``
runs. One rule firing is one clock cycle of a chain of nodes. Each node has an
eastbound and a westbound lane register, an outbox and a receive buffer kept
as an entry count. The hub holds the stall, outbox-busy and pending registers,
and each shows the OR over the nodes of the state at the start of the previous
cycle. For the stall this is the registered flag taken from the next-state
count. A ``SEND`` issued at I loads the outboxes of any subset of nodes with
any destinations at the end of X, and ``op_issue`` counts it in D, X and X+1
for both the issue hold and the global pending flag. The drain pops at most
one entry of each buffer in a cycle, freely chosen. A message carries its
source and the parity of its ``SEND`` instead of a payload. A record of every
message in flight therefore shows loss, duplication and delivery to the wrong
PE.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - property
     - checked in every state or cycle
   * - receive buffer overflow
     - entries plus the cycle's writes never exceed five, counted before the
       pop as in ``pe``
   * - unstalled cycle starts above three entries
     - with the stall register low, every buffer holds at most three entries,
       so two writes in each of two cycles fit in five for any chain length
   * - message lost or duplicated
     - every message in flight is in exactly one lane register or outbox, and
       is written exactly once, to the buffer of its destination
   * - westbound message written ahead of an eastbound one of its SEND
     - two messages of one ``SEND`` written in one cycle enter eastbound (or
       own) first
   * - outbox loaded while it still holds a message
     - X finds every outbox it loads empty at the start of the cycle
   * - global pending low while the bus is in use
     - the pending register or a ``SEND`` in D, X or X+1 is set in every cycle
       in which an outbox, lane register or buffer is in use
   * - progress
     - without a new ``SEND`` a distance (hops left, writes and entries) never
       grows, and shrinks in every cycle that pops, moves traffic or advances a
       ``SEND``; a stall always leaves an entry to pop, so a drain that keeps
       popping empties the bus
   * - bus drains (three nodes)
     - rumur liveness: from every state a state with pending low is reachable
   * - deadlock
     - every state has a successor other than itself

.. list-table::
   :header-rows: 1
   :widths: 27 7 36 12 18

   * - run
     - nodes
     - restriction
     - states
     - result
   * - ``four_nodes``
     - 4
     - none
     - 3,220,034
     - pass, 115 s
   * - ``three_nodes_liveness``
     - 3
     - none, rumur liveness on
     - 26,158
     - pass, 2 s
   * - ``five_nodes_idle_start``
     - 5
     - ``SEND`` issued only with pending low
     - 65,870
     - pass, 1 s
   * - ``five_nodes_end_targets``
     - 5
     - destinations PE 0, PE 4 or the own PE only; the drain pops every
       buffer or none in a cycle
     - 6,344,778
     - pass, 106 s
   * - ``five_nodes_depth_4``
     - 5
     - four-entry buffer
     - 32,590
     - overflow, 6 cycles
   * - ``four_nodes_send_order``
     - 4
     - order checked within a cycle
     - 239,206
     - reordered, 9 cycles
   * - ``five_nodes_send_order``
     - 5
     - as ``five_nodes_end_targets``
     - 459,598
     - reordered, 9 cycles
   * - ``three_nodes_short_hold``
     - 3
     - ``SEND`` counted in D and X only
     - 87
     - pending low, 3 cycles
   * - ``three_nodes_short_hold_outbox``
     - 3
     - as above, pending check off
     - 509,328
     - outbox loaded twice, 12 cycles

The state counts include the steps in which the model picks a ``SEND``'s
destinations one node at a time. The runs use four threads, or one for the
shortest counterexample. A run fails after 300 s, and the whole set takes
about five minutes. The full five-node space (over 45 million states) does not
fit, so the two cuts above are used. Overlapping ``SEND`` ops and entries left
in a buffer at issue are covered in full at four nodes only, and three or more
``SEND`` ops in flight at once, which the 32-PE chain allows, are never
reached.

The model leaves out the payload and slot (and the drop of slots 20 and
above), the drain's grouping and its two port-0 writes, the half-written
drain group in pending, instructions other than ``SEND``, and reset. Where the
rules leave a choice, we follow the RTL. A write needs room before the cycle's
pop. The pipeline behind I runs on during a stall, so an outbox can be loaded
in a stalled cycle. A loaded outbox injects from X+1. A load needs the outbox
empty at the start of X, even if the old message would leave in that cycle.
Node 0 has no eastbound input, so its message to itself never waits.

Results
~~~~~~~

Five entries are enough for any chain length, and they are reached. One
``SEND`` from five neighbours to the middle one fills the buffer. At three or
four nodes no buffer passes four entries. Two messages of one ``SEND`` written
in one cycle always enter eastbound first. ``SEND`` ops overlap (an older
message still in a lane when the next ``SEND`` loads) from four nodes. An
outbox held by passing traffic needs five nodes, because the older message has
moved at least twice when the next ``SEND`` loads. That outbox can then keep
waiting behind its own ``SEND``'s traffic.

Across ``SEND`` ops the order is not kept. With a stall between them, a later
message is written ahead of an earlier one in the same cycle at four nodes,
and a cycle earlier at five nodes. In the full chain no stall is needed. With
free lanes a ``SEND`` issues five cycles after the previous one, and its own
message is written six cycles after the previous ``SEND`` injected. It is then
ahead of an older message that travels five or more hops westward, or six or
more eastward. This follows from the rules and is not model-checked at
32 nodes. If both messages name one slot, the older payload can stay, which
is the order-free case of the interface description.

The issue hold of D, X and X+1 is the shortest that works. Without X+1 the
global pending flag is low in the cycle after X while the outboxes are full,
and a later ``SEND`` can load an outbox that is still occupied.

Counterexamples as bench cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``messages`` and ``traffic`` bench runs contain the same situations:
many-to-one ``SEND`` ops that fill a buffer to five entries, back-to-back
``SEND`` ops with a stall between them, and ops that test pending right after
a ``SEND``. They do not replay the traces below cycle by cycle. Cycle 1 is the
``SEND`` at I, so X is cycle 3.

A four-entry buffer overflows when PEs 0 to 4 all send to PE 2 with the drains
idle. PE 2 writes its own message in cycle 4, the messages of PEs 1 and 3 in
cycle 5, and those of PEs 0 and 4 in cycle 6, while the stall register still
shows the single entry of cycle 5. The demand is five entries even when the
drain pops in cycle 6, and the lanes stop in cycle 7.

A later ``SEND`` is written ahead when PEs 0 to 3 send to PE 0 twice and PE 0's
drain pops only in cycles 6 and 7. PE 3's first message waits in PE 1's
westbound register during a stall in cycles 7 and 8, and in cycle 9 PE 0
writes its own second message first and PE 3's first message second. With a
common slot the payload of the first ``SEND`` stays.

With the ``SEND`` counted only in D and X, the pending register still shows
the idle cycle 3 in cycle 4, so a ``SYNC`` or a ``cond`` = ``11`` op at I in
cycle 4 sees pending low. Counting X+1 keeps it high.

Configuration
-------------

``cfg_decoder`` follows the packet format of the interface description. The
CRC is computed 40 bits at a time, one word a cycle, and compared when the CRC
word reaches I. Coefficients and the ``MODE`` bits are applied at I:
``op_issue`` places the coefficient in the immediate of the broadcast op and
the ``MODE`` bits in its top two bits, so instructions already issued keep the
values they were issued with. ``RX_LINE`` is read by the drains. It changes
only with pending low, so no message is ever split over two line pairs, and a
drain fixes both addresses when its first write starts.

``RX_LINE`` is limited to 23 because a message uses two lines. With 24, the
high byte of slot 15 would go to address 515, which the 9-bit port truncates
to 3, inside line 0.

Error register
~~~~~~~~~~~~~~

``op_issue`` holds ``status_error`` in three flops. Each sets on its own
event (a dropped packet from ``cfg_decoder``, the OR of the four partitions'
message-drop pulses, an illegal instruction at I) and clears when a ``CLRERR``
is consumed at I with the matching bit of ``imm`` set, so a message dropped
between the host's read and its ``CLRERR`` is never cleared unseen. Each bit's
clear is ANDed with ``imm[k]`` from the head word. The message error is ORed
in after the clear, so it wins at a common edge.
The packet error and the illegal-instruction error pass through the clear, but
only a packet cut short by the ``CLRERR`` itself can meet it.

The clear is decoded only from an instruction word with a legal ``bsel``, so an
illegal ``CLRERR`` sets bit 2 and clears nothing, and configuration words never
clear.

Broadcast op
~~~~~~~~~~~~

``op_issue`` sends PE instructions (opcodes ``0x01`` to ``0x16``) to the
partitions as ``op_valid`` and a 40-bit ``op_data``. It has the instruction
word's layout with these changes: bits ``[39:38]`` carry ``MODE.ACCSAT`` and
``MODE.SAT``, and a coefficient operand is replaced by its value in ``imm``
with ``bsel`` = ``01``. Top-level instructions and bubbles are sent as
``op_valid`` low.

Memory BIST
-----------

``bist_ctrl`` sits at the west end of the SRAM band and drives one address,
data word, write enable and byte mask to all eight lanes. Each ``mem_lane``
switches the SRAM pins to BIST with one multiplexer level after its
arbitration, selected by the static ``bist_en``, and compares its own
captured read data with the expected word two cycles after the read. A
mismatch sets that lane's sticky fail bit.

The March C- elements find stuck-at, transition and coupling faults in the
array and the decoders, but write whole words only. The byte-mask element
writes each byte alone over a zero background, so a byte enable stuck on or off
shows as a wrong byte.

Scan and test
-------------

Scan is full, with mux-D flops, in ten chains: two in each partition (its
``scan_in[1:0]``, ``scan_out[1:0]``) fed by top chains ``2p`` and ``2p+1``,
and chains 8 and 9 over the top's own flops. No chain may exceed 2,000 flops,
so a partition holds at most 4,000 flops. Scan ports stand in the RTL. The
top connects ``scan_in[2p+1:2p]`` and ``scan_out[2p+1:2p]`` to partition
``p`` there, so the top's netlist and RTL agree on chains 0 to 7. Each
partition ties its ``scan_out`` low in the RTL, and the flow stitches its two
chains. The top's ``scan_out[9:8]`` are tied low in the RTL, and the flow
stitches chains 8 and 9 over the top's own flops.

The functional logic that drives the SRAM pins ends at the macro, not at a
flop, so scan cannot see a fault in it, and BIST bypasses it. To observe it,
``test_mode`` switches each lane's read-capture register from the SRAM's read
data to an XOR compression of the lane's own SRAM input pins (chip select,
write enable, address, byte mask and write data). The SRAM's unknown read data
also stays out of the scan chains that way.

Clock gates use ``sky130_fd_sc_hd__sdlclkp`` behind ``clock_gate``, with the
test enable on ``test_mode``, so every gated register is clocked in scan.

Reset
-----

``rst_n`` is synchronous and active low. The top registers it once at the
south centre and distributes the result, which each partition registers once
more. A reset is therefore in force inside the partitions from the second
edge after ``rst_n`` falls, and ``op_ready`` is held low from the first (see
the interface description). The minimum length is two rising edges, enough for
both register stages to carry it. Only control state has a reset. The register
files, accumulators, lane payloads and line memory keep whatever they hold,
because every use of them is guarded by a valid bit or by the program.

Floorplan
---------

The die is 5,999.78 um wide and 1,200.00 um high, 7.20 mm2, with the core
inset by 26.22 um at the west and east and 27.20 um at the south and 33.12 um
at the north. The width is the SRAM row, eight slots of 743.36 um on the
site grid, and the height a fifth of it. The partition row (342.72 um, from
50% utilization of the partition's synthesized cells with scan), the 160 um
SRAM band and the 416.54 um SRAMs leave 220 um for the south band. This outline
was fixed at RTL freeze and never grows.

The SRAM row lies along the north core
edge: eight SRAMs in orientation N at a pitch of 743.36 um, each 683.10 um
wide with a channel of 60.26 um on its west side, where its address and
control pins are. The port-0 data pins face south. Below them a band of
160 um holds the eight ``mem_lane`` units, each under its own SRAM's data pins,
``pix_loader`` and ``res_reader`` at the centre and ``bist_ctrl`` just west
of them. The plan put the BIST controller at the west end, but a fence
there made global placement diverge, and its nets reach all eight lanes
from the middle as well. The band was first 100 um high, and its middle, where every row word
runs between the lanes and the loader and reader, could not be routed (run
T3). The extra 60 um come from the south band, which holds little logic, so
the outline is unchanged.

The four partitions follow in one row at a pitch of two SRAMs, 1,486.72 um
(1,616 met4 pitches and 3,232 sites, so one abstract is on the top's tracks in
all four places). Each is 1,456.82 um wide (3,167 sites), so the channels
between them are 29.90 um. Partition ``p`` sits under SRAMs ``2p`` and
``2p+1``, so a PE's byte lane is a few hundred microns from its SRAM pins.
PEs run west to east in bus order inside each partition. The partition height
follows from 50% utilization of its synthesized cell area with scan.

The south band holds ``op_issue``, ``cfg_decoder`` and ``sync_hub`` at the
die centre, below the sequencer. The top can cross the partition row only in
the three channels, and the centre one, between partitions 1 and 2, holds
about 45 nets. It carries the crossings that have the least time: ``rst_n``,
which the loader, the reader and the BIST controller take unregistered to
close their ports in the first cycle of a reset, the row requests and line
counts between ``op_issue`` and the loader and reader, and the reader's
handshake. The result word has several nanoseconds to spare, so bits 0 to 15
cross in the channel between partitions 0 and 1 and bits 16 to 31 in the one
between partitions 2 and 3, together with status, scan and the registered
reset.

Pins by edge:

- north, above the centre channel: ``pix_*``;
- south, at the centre: ``op_*``, ``status_*``, ``res_*``, ``clk``, ``rst_n``;
- west: ``scan_*``, ``test_mode``, ``bist_*``.

Partition interface
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - ports
   * - south
     - ``clk``, ``rst_n`` (registered by the top), ``op_valid``,
       ``op_data[39:0]``, ``ctl_stall`` and ``ctl_gor`` in,
       ``ctl_stall_req``, ``ctl_pending``, ``ctl_send_busy``,
       ``ctl_msg_error`` out, ``part_id[1:0]``, ``scan_en``,
       ``scan_in[1:0]``, ``scan_out[1:0]``, ``test_mode``
   * - north
     - for SRAM ``m`` of 0 and 1: ``mem<m>_cs``, ``mem<m>_we``,
       ``mem<m>_addr[8:0]``, ``mem<m>_wmask[3:0]``, ``mem<m>_wdata[31:0]``
       out, ``mem<m>_rdata[31:0]`` in; ``rx<m>_valid[3:0]``,
       ``rx<m>_slot[19:0]``, ``rx<m>_data[63:0]`` out, ``rx<m>_pop[3:0]`` in
   * - west
     - ``eb_in_valid``, ``eb_in_msg[25:0]`` in, ``wb_out_valid``,
       ``wb_out_msg[25:0]`` out
   * - east
     - ``eb_out_valid``, ``eb_out_msg[25:0]`` out, ``wb_in_valid``,
       ``wb_in_msg[25:0]`` in, at the same heights as the west pins

``part_id`` is tied by the top, since all four copies share one netlist.
``mem<m>_rdata`` is the ``mem_lane`` capture register. Requests, load bytes
and lane outputs are registered at the edge. The stall, pending and outbox ORs
and their broadcasts (``ctl_stall``, ``ctl_gor``) cross the boundary without a
register, because that is what keeps the receive buffer at five entries.
``ctl_msg_error`` is high in the cycle after each cycle in which the partition
drops one or more messages, and the top makes it sticky. Every ``LD`` or
``ST`` drives ``mem<m>_cs``; a PE whose condition is false has its mask bit
clear.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition SDC gives each group of ports a delay as a share of the period,
taken from the worst of the four placements, so one set of constraints holds
for all four. Flat timing over both levels confirms them.

One path leaves the partition and comes back within the cycle. ``mem_lane``
grants a drain write only when no PE request holds port 0, so ``mem<m>_cs``
runs through the grant logic to ``rx<m>_pop`` and into the same partition's
receive buffers, with no register at the top. The two budgets are therefore
set as a pair whose shares add up to one period: 25% for the partition up to
``mem<m>_cs`` (its request register and the wire to the pin), 40% for the
top's wires and grant logic, and 35% for the partition from ``rx<m>_pop`` (the
pop into the buffer count and the stall flag). The partition's own checks take
the setup uncertainty on each side, so it must drive ``mem<m>_cs`` within
2.75 ns and may take 4.0 ns from ``rx<m>_pop``. The top's part may then use
5.375 ns, the rest of the period less one uncertainty, and ``make
check-pop-pair`` measures it on the routed top in all four placements. A
partition that meets both budgets therefore meets the path wherever it sits.
On run P20's placed partition, timed with placement parasitics, the select
reaches its pin 2.05 ns after the clock and the worst pop path takes 3.0 ns.

The worst placements are partitions 0 and 3, whose south-centre pins lie about
2.23 mm from the die centre, where ``op_issue`` and ``sync_hub`` sit. A
register-to-register run of 2.25 mm on met4 with two ``buf_8`` repeaters takes
1.71 ns at ss, about 1.8 ns with the 5% derate. The SRAM band lies directly
above every partition, so all four see the same distance on the north edge.
The outside delays of the top's logic are estimates read from its RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - ports
     - share
     - what the top needs outside the partition at ss
   * - ``op_*``, ``rst_n`` in
     - 50%
     - the broadcast register and 2.23 mm of wire, about 2 ns, with room for
       the issue decision should it move
   * - ``ctl_stall``, ``ctl_gor`` in
     - 25%
     - the ``sync_hub`` register and one OR over 2.23 mm, about 2.2 ns
   * - ``ctl_stall_req``, ``ctl_pending``, ``ctl_send_busy``,
       ``ctl_msg_error`` out
     - 40%
     - 2.23 mm, an OR of four and register setup, about 2.5 ns
   * - ``mem*_cs`` out
     - 75%
     - the port multiplexers' select and the SRAM pins, as for the other
       requests, and the grant logic of ``mem_lane``, whose pops come straight
       back (the pair below)
   * - other ``mem*`` requests out
     - 50%
     - arbitration, the BIST multiplexer, about 0.4 mm, the SRAM's derated
       setup and the 1.0 ns margin, about 3.3 ns
   * - ``mem*_rdata`` in
     - 30%
     - the capture register in the band above, about 0.8 ns
   * - ``rx*`` heads out
     - 50%
     - drain group selection and address registers, about 3.5 ns
   * - ``rx*_pop`` in
     - 65%
     - the loader's and the reader's row flags across up to 2.6 mm of the
       band, or ``mem*_cs`` from the partition (25%), and the grant logic of
       ``mem_lane``
   * - lanes in and out
     - 30% and 70%
     - the 29.9 um channel; the outputs leave from registers, and the two
       shares add to one period
   * - ``part_id`` in
     - 10%
     - tie cells beside the pins; the value never changes
   * - ``scan_*``, ``test_mode``
     - 40%
     - the rule for test pins at the top

Spare cells
-----------

Both levels carry groups of spare cells, so that a functional fix found after
tape-out can be made by rewiring in metal alone. A spare's inputs are tied low
by its group's tie cell and its outputs are open. A fix takes a spare's input
off the tie net, connects it to the design's nets and routes the changed nets
on the released base layers. The integration notes give the steps.

One group holds 11 cells in two rows, about 18 um by 5.4 um and 90 um2:

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - master
     - count
     - typical use
   * - ``sky130_fd_sc_hd__inv_2``
     - 2
     - an inverted control, or a delay pair
   * - ``sky130_fd_sc_hd__nand2_2``
     - 2
     - a gated control, an added term in an enable (with an inverter)
   * - ``sky130_fd_sc_hd__nor2_2``
     - 2
     - an added term in an enable or a clear
   * - ``sky130_fd_sc_hd__a21oi_2``
     - 1
     - an enable with a term ANDed and one ORed in
   * - ``sky130_fd_sc_hd__mux2_2``
     - 1
     - a multiplexer on a data or control bit
   * - ``sky130_fd_sc_hd__buf_4``
     - 1
     - a stronger driver for a longer net
   * - ``sky130_fd_sc_hd__sdfxtp_1``
     - 1
     - a new register bit
   * - ``sky130_fd_sc_hd__conb_1``
     - 1
     - the group's tie cell

The flop is the mux-D scan flop of the design's own registers, so a new bit
needs no other cell and can later join a chain in metal. Its scan multiplexer
also serves as a second 2:1 multiplexer ahead of the register. With ``Q``
fed back to ``SCD``, for example, the flop holds its value while ``SCE`` is
high.

Group ``N`` is named ``spare_N_`` followed by the cell's kind and number
(``spare_12_nand2_1``), its tie cell ``spare_12_tie`` and its tie net
``spare_12_low``. Every input of the ten logic cells is on ``spare_N_low``,
driven by the tie cell's ``LO``, including the flop's ``D``, ``SCD``,
``SCE`` and ``CLK``. The tie cell's ``HI`` is open. The spare flops are in no
scan chain and are not clock sinks, so the ten chains keep their lengths and
the tree its sinks. At the top the partition's spares appear as
``u_cluster_P/spare_N_*``.

Placement and reach
~~~~~~~~~~~~~~~~~~~

Every logic cell must have a whole group within 150 um in the partition and
300 um at the top, counted Manhattan, centre to centre, to the group's
farthest cell. The groups therefore stand on a regular pattern over every
place where logic can go, not only where it sits after placement, since
repair and the tree add cells later.

The partition holds 36 groups on a grid of 12 columns and 3 rows over its
core, 121.4 um by 110.6 um apart. No point of the core is more than
60.7 + 55.3 = 116 um from a group's centre, which leaves room for the
group's own size and for the legalizer. That is 396 cells, 1.2% of the
partition's 31,900 logic cells after placement, and 3,240 um2, 0.7% of its
core, which brings its utilization from 49.5% to 50.2%.

The top holds 46 groups:

- 19 along the middle of the south band, 330 um apart from 8 um inside the
  core's west edge to 8 um inside its east edge;
- 16 along the middle of the SRAM band, 395 um apart over the same span;
- one in the middle of each of the eight SRAM channels;
- one in the middle of each of the three partition channels.

A group on a band's middle line reaches the band's edges with what is left of
the 300 um across it. The south band is 226 um high, so its points lie within
113 + 165 = 278 um of a centre, and the SRAM band (160 um) within
80 + 198 = 278 um. The SRAM channels hold tree branches and repair buffers up
to 416 um above the band, and the partition channels repair buffers, so each
channel has a group of its own. That is 506 cells, 4.1% of the top's 12,440 logic
cells after placement. The top holds few cells over a long strip, so the
reach sets the count and it comes above the 1% to 2% that suits the
partition.

The groups are inserted by a stage of their own after global placement (after
the band stage at the top), fixed while the legalizer moves the design's
cells off them, then locked and marked not to be touched. Repair, resizing,
buffer removal, the tree, antenna repair and the routed repair therefore
leave them, and the cell census counts them by master at every stage. Scan
is stitched before placement, so the spares are never stitched.

Clock and power
---------------

``clk`` enters at the south centre. A trunk runs along the south band,
symmetric about the centre, with taps at each partition's clock pin (south
edge centre) and branches up the SRAM channels to the SRAM clock pins and the
band's flops. The top tree is built with the partitions' clock latency from
their timing views, so that SRAMs, top flops and partition flops share one
mean arrival. The targets are 0.15 ns of skew inside a partition and 0.25 ns
flat over both levels at the slow corner.

Top clock tree
~~~~~~~~~~~~~~

The tree is drawn by the clock stage's script, not left to the tree builder.
Only the leaves below each tap are built by the tool.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - level
     - cells and places
     - drives
   * - root
     - ``buf_16`` above the ``clk`` pin
     - the south tap and the two trunk halves
   * - trunk
     - ``buf_16`` under the clock pins of partitions 1 and 2 and at the mouths
       of the outer channels (x = 1,513 and 4,487 um)
     - the partition taps, and one branch up each outer channel
   * - partition taps
     - ``clkbuf_8`` 6 um below each partition's ``clk`` pin
     - one partition pin each
   * - band roots
     - ``clkbuf_16`` at the top of each outer channel
     - two spine buffers
   * - spine
     - ``clkbuf_16`` midway between SRAM slots 0 and 1, 2 and 3, 4 and 5, 6
       and 7, at the foot of the band
     - two slot taps each, 372 um either side
   * - slot taps
     - ``clkbuf_16`` at the middle of each SRAM slot, mid-band
     - the leaf tree of that slot's registers and clock gates, and the
       SRAM's clock buffer
   * - SRAM clock buffers
     - ``clkbuf_4`` beside each SRAM's ``clk0`` pin in its channel
     - one SRAM
   * - south tap
     - ``buf_8`` 16 um below the root
     - the leaf tree of the south band

Every register and clock gate of the SRAM band joins the slot tap nearest to
it in x, so no leaf tree spans more than half a slot (372 um) by the band's
height (160 um). For example, the lane 0 register ``read_last`` at x = 446 um
joins the tap of slot 0 at x = 428 um. In run T7 the builder had hung it on a
leaf 1.8 mm away, which made it 2 ns late. The builder clusters at most 16
sinks within 50 um below a leaf buffer, and each clock gate's output gets a
tree of its own. Clock wires longer than 600 um get repeaters, the drawn ones
too. These limits keep the transition at every clock pin below 150 ps at the
typical corner.

The branches are balanced by construction only roughly (the spine's two
halves differ by 60 um), so the arrivals are then matched at the slow corner.
An arrival here is the rising edge at a clock pin, midway between early and
late, and a group's arrival is the mean over its pins. Matching only ever adds
delay cells in front of a group's load pin, each step the longest cell that
does not overshoot, and the last gap is closed with the pair of cells that
comes nearest to it. It runs in three passes.

#. Each tap's parts, which are its register tree (at the tree's first buffer)
   and each of its clock gates' trees (at the gate's clock input), are raised
   to the latest part of all taps, the tap first and then each part. A
   partition counts with its pin's arrival plus the insertion delay that its
   timing view gives at that corner, the mean of the view's min and max clock
   tree paths (2.07 ns at ss in run P7). The SRAM pins are matched likewise.
#. After legalization, which moves the delay cells and changes their loads,
   every part, partition and SRAM is raised again to the latest of them.
#. Every leaf net that drives registers only, and every register that shares
   a net with clock gates, is raised to the arrival below which 99% of the
   registers lie, by delay cells and by the size of its leaf buffer, and the
   partitions and SRAMs with them. Legalization moves the new cells again, so
   this pass runs three times.

Placement estimates do not hold on the routes. On run T14's routed database
the taps' means at ss spread from 5.92 ns (slot 0) to 6.31 ns (slot 4), and
the partition pins were up to 0.14 ns apart in an earlier run (T8). The repair
stage on the routed database therefore matches the tree again on the
extracted routes. It finds the delay cells of the clock stage by their names
(``clk_GROUP_delay_N_buffer``) and gives each the delay cell or buffer that
brings its group's mean arrival nearest the target, trying every choice for a
group of one or two cells and one cell at a time otherwise. A cell that drives
a register, gate, SRAM or partition pin stays a buffer. A group that remains
more than 30 ps early gets one cell more where that brings it nearer. The
target is the top's mean arrival at ss, or the mean of a tap without delay
cells where that is later (slot 3 on T14's routes), since such a tap can only
be made later. Each tap is matched first, on its parts that have no cells of
their own, then each leaf driver within its part (family sizes only, with the
clock slew at ss kept within 0.19 ns), then each part, and finally each
partition's tap cells and buffer, so that its registers are centred on the
target.

The match changes the nets at the cells that it adds, and a net whose pins
change loses its extracted parasitics in the session. Each such net is timed
with a load until the next extraction, and that load stays in the session
afterwards. In run T27 the load on the spine net of slots 2 and 3, left by a
cell that was tried and taken out again, was the box estimate, 0.06 pF above
the extracted wire, and the match read both slots 0.08 ns later than sign-off
did. Slot 4's tap cell also overshot the target, from 6.007 to 6.169 ns
against 6.101 ns, which its parts could not undo. The repair stage now runs
in three sessions. The first keeps a changed net's extracted wire capacitance
as its load, lets no tap end more than 30 ps above the target, and writes the
matched database once the match is routed and extracted. The second reads it
afresh, times both levels flat with the partition's netlist and parasitics,
and matches each part and partition tap again, with the difference between
flat timing and its own figure as an offset. A group that stays more than
30 ps late with its cells at their fastest loses the cell nearest its sinks,
where that leaves it at most 60 ps early, and the input net is then timed with
its own and the removed net's extracted wire. Every part is matched twice in
this round, so that the parts beside a removal are matched on the changed
tree. A cell that is put back because its removal did not help keeps its
name, master, place and orientation. The second round's changes are routed
and extracted, and the third session times them flat again, prints each
changed group's predicted and extracted arrival, and matches once more by
swapping cells alone, before the repair that follows.

The session's figure for a swap holds to about 20 ps on the routes, but a
removal can be off by a few tenths of a nanosecond, mostly early. A changed
pin has its whole net routed again, and the new route and the removed cell's
sinks are seen only after extraction. In T36, where a removal was the last
change to slot 7's four free registers, they came out 0.133 ns before the
session's figure, 0.057 ns of that upstream, where a swapped cell had the
whole ``clk_slot_7`` net (0.17 pF of wire) routed again. On the same routes
the second round's removals came out 0.22 ns early to 0.03 ns late (trial
T37), and the third round corrects them by swaps.

A partition's own clock root slows with the slew at its pin, which its view
leaves out. Flat timing put the four copies' registers 0.048 to 0.076 ns after
the view's latency in T36, at 0.119 to 0.178 ns of slew at the pin, and the
four fit 0.48 ns per ns of slew within 1 ps. The later rounds choose each
partition's tap buffer and its delay cells together, moving the offset by that
slope for a new size and keeping the pin's slew at ss within the leaves'
0.19 ns, and the second round can give the tap one delay cell more. Without
the slew limit a trial's second round sized two taps down to ``clkbuf_2``, at
0.50 ns of slew, and their registers came out 0.11 and 0.16 ns after its
figure.

The south tap and the band's slots share only the root, so 5% OCV costs about
0.55 ns on paths between them, and the CRC update and the op link's decode
missed setup by up to 0.16 ns on the band's launches (run T10b). The repair
stage therefore applies useful skew, after its electrical repair, to the
registers whose setup slack is still below 0.15 ns. Matching the taps on the
routes removes most of that loss, so little of it is left to do. Those of one leaf net
move to a clock buffer of their own (``clkbuf_1`` to ``clkbuf_8``, or a
``clkdlybuf4s*`` for a single register), of the smallest delay that brings
them to 0.15 ns, provided that every path they launch keeps 0.05 ns at ss,
their hold at ff keeps 0.05 ns, their clock pins stay within 0.19 ns of slew
at ss, a register on a port path stays within 0.4 ns of the mean arrival
of the port registers, and no register ends more than 0.22 ns after the
earliest register of either level, which keeps 30 ps of the flat skew limit
for the routes of the change. The delay is measured with the new net's wire
estimated on met3. Before the routed matching, on run T10's routes, this put 11
buffers in front of 1 to 11 registers each, most of them in the south band,
each adding 0.14 to 0.36 ns at ss (run T13g). With the tree matched on T14's
routes, one buffer went in (run T15c).

The partition's own skew is 0.124 ns at ss (run P7). The flat skew is the
spread of the late rising arrivals at ss, with the 5% derate, over every
register and macro clock pin of both levels, and its limit is 0.25 ns. The
top's sinks must then lie within about 0.1 ns of the partitions' mean. OCV
between branches that share only the root is part of setup and hold, not of
the skew.

The SDC counts the port delays from the register nearest the mean arrival of
the top's own registers, in the session that reads it. On the routes that mean
and the mean over both levels are close but not equal. In run T27 the top's
2,384 register and SRAM clock pins had a mean late arrival of 6.129 ns at ss,
the four partitions' registers 6.119 to 6.194 ns, and all 15,272 pins
together 6.164 ns. Sign-off reads the parasitics before the SDC, so its
reference was ``u_pix_loader/word[12]`` at 6.129 ns. The flat check read the
same SDC before the parasitics, over both levels, and there it picked
``u_lane_0/capture[0]``, which arrives at 6.281 ns on the routes. Its input
paths were therefore 0.152 ns tighter than at sign-off and its output paths
0.152 ns looser. The flat check now reads the parasitics first, so its
reference is the register nearest the mean over both levels on the extracted
tree. On T36's routes that is a register of ``u_cluster_2`` at 6.086 ns, the
mean itself, where the old order picked ``u_mem_6/u_macro/clk0`` at 6.136 ns.
The check prints both. The routed repair keeps its 0.15 ns of setup margin on
the op link and ``rst_n`` inputs over the top's mean (section Timing).

The partition grid is met1 rails and met4 straps, which are its supply pins.
The top adds met5 straps over the whole strip, joined to the partitions' met4
pins and to the SRAM rings' met4 bars, and met4 straps in the channels and
bands. Supply enters at the strap ends on the die edges, where the
neighbours' rings run, and those points are the sign-off sources. The 3% drop
per rail is split as 2% for the top grid and 1% inside the partition. Each
SRAM is taken at 5 mW, which sign-off adds to the SRAM's own Liberty power
(about 2.2 mW at 80 MHz), so the top grid is sized for about 7.2 mW per SRAM.

Timing
------

The corners are ss 1.60 V 100 C for setup and ff 1.95 V -40 C for hold, with
5% OCV on cells and nets. Setup uncertainty is 375 ps and hold 50 ps. The
modes are ``func`` (12.5 ns), ``scan`` (shift at 20 MHz, 50 ns) and ``bist``
(12.5 ns); the partition has ``func`` and ``scan``.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ports
     - input delay
     - output delay
   * - ``pix_*``
     - 5.0 ns
     - 5.0 ns
   * - ``op_*``, ``rst_n``
     - 6.25 ns
     - 6.25 ns
   * - ``status_*``
     -
     - 6.8 ns
   * - ``res_*``
     - 5.6 ns
     - 5.6 ns
   * - ``scan_*``, ``test_mode``, ``bist_*``
     - 40% of the mode's period
     - 40% of the mode's period

Inputs are driven by ``sky130_fd_sc_hd__buf_2`` (the clock by ``clkbuf_8``)
and outputs see 20 fF.

Every port delay counts from the mean clock arrival at the top's registers.
The SDC names the register nearest that mean as the delays' reference pin, and
the timer takes its late arrival for a ``-max`` delay and its early arrival for
a ``-min`` one, so the 5% OCV of the reference's own clock path falls on the
port paths too. At ss that register's arrival spreads by about 0.6 ns between
early and late. The hand-off views and SDC carry the same reference, counted
from the edge at ``clk`` plus the insertion delay of each corner (integration
notes, section Views and constraints).

Up to release 1.3 the flat check picked its reference before it read the
parasitics (section Top clock tree), in T27 0.152 ns after sign-off's. It now
reads them first, as sign-off does, and prints the register that it would
have picked without them as well. The routed repair
times the op link and ``rst_n`` inputs, which share the tightest input budget,
with 0.15 ns more input delay over the top's mean arrival than the budget, and
sets the budget back after its timing repair. The reset's port buffer drives
the south band's loads itself, and a ``buf_16`` beside it drives the net up
the centre channel to the SRAM band's buffer alone.

SRAM timing
~~~~~~~~~~~

The SRAM has a typical Liberty view only, and gives read data after the
falling edge. Standard cells in this kit are much slower at ss 1.60 V 100 C
than at typical, and the SRAM periphery uses the same devices, so a flat 10%
derate does not make the typical view safe. We derate the macro's delays and
checks by the ratio of standard-cell delays between the corners (slow over
typical for late paths, fast over typical for early ones), taken from the
kit's Liberty views, and keep 1.0 ns of setup slack on the functional address,
write-data and read-capture paths after that. Every figure that rests on the
SRAM view is an estimate.

The SRAM's address and mask pins carry a 0.04 ns slew limit that no sky130hd
cell meets. The flow reads a run-time copy of the view without that limit,
the SDC sets a maximum transition instead, and the pins are listed for
sign-off with that reason.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - level
     - cell estimate
     - locked ceiling
     - flops
   * - ``pe_cluster``
     - 18,000
     - 36,000
     - at most 3,900
   * - top's own
     - 9,000
     - 18,000
     - about 2,000
   * - whole
     - 81,000, plus 8 SRAMs
     -
     -

Each PE holds ``16 x RF_ENTRIES`` register-file flops, the 24-bit accumulator,
the flag, the outbox (27), two lane registers (54), the receive buffer
(5 x 21 and its pointers) and its share of the load path. Two scan chains of
at most 2,000 flops cap a partition at 4,000 flops, which caps ``RF_ENTRIES``
at 14.

``RF_ENTRIES`` was set at the first synthesis. The counts below come from
Yosys with the flow's settings (the ABC script that maps for delay and no
adder map, which the partition needs to meet 12.5 ns) on one RTL revision,
clock gates included:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - ``RF_ENTRIES``
     - cells
     - flops
     - clock gates
   * - 8
     - 30,146
     - 3,222
     - 64
   * - 12
     - 33,714
     - 3,734
     - 96
   * - 14
     - 34,986
     - 3,990
     - 112

The top's own logic synthesizes to 8,971 cells with 2,376 flops. Placement and
repair add about 4% in the partition, so the placed total is about 136,000
cells at 8 and 150,000 at 12, both far above the estimate of 81,000. The
estimate assumed about 2,250 cells per PE, and the 8x8 multiplier and 24-bit
accumulator alone take about 1,000 in this mapping. We therefore use 8, the
value that brings the total nearest the estimate. Each partition then holds
3,222 flops, two chains of about 1,611.

Mutants
-------

Sign-off runs the bench on mutants of the RTL. Two of them change nothing that
the results of a zero-delay simulation show, so the bench checks them at the
SRAM pins and in scan mode.

A partition request register that ignores the reset keeps an ``LD`` or ``ST``
that reached X at the second edge of the reset, and its SRAM is then read
while the partition is in reset. The reset passes two registers before it
clears the request register, and the SRAM samples that register one edge
later. No SRAM may therefore see an access at the third edge after an edge
that sampled ``rst_n`` low, and the SRAM bench model flags any such access.
The ``reset`` run cuts a stream of ``LD`` and ``ST`` ops with a reset twice,
right after the edge that takes an ``ST`` and right after one that takes an
``LD``.

A register-file entry whose gated clock is inverted is written at the falling
edge. In functional mode no port shows this, because the op that writes an
entry registers nothing else that is used, and the load countdown keeps other
ops from reading an entry while a load writes it. In scan mode every clock
gate is open and each entry takes the ALU result at every rising edge, so the
op in X reads an entry in the cycle that writes it. The ``reset`` run issues
a stream of ``ADD`` ops that reads every entry, with scan mode on for most of
it, and reads the register files back through the line memory after a reset.
All 32 PEs must hold the same bytes, and these must differ from the bytes that
the same ops give with scan mode off.

Two mutants of bit 5 of the opcode, stuck at 0 in the partition's ``ST``
decode and in a PE's ``SEND`` decode, survive at the partition level and
cannot be caught. ``op_issue`` sets the op's valid bit only for PE ops
(opcodes 0x01 to 0x16), and both decodes are used only together with that
bit, so bit 5 is 0 wherever they matter. Only opcode 0x35 or 0x36 at the
partition's own op port would show them, and only ``op_issue`` drives that
port.
