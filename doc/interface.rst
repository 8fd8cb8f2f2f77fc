Yaupon-CPA interface
====================

This is what a user of ``yaupon_cpa`` sees at its ports: the signals, the words
on each link, the instruction set, the configuration registers, and the outcome
wherever two requests can meet on one address or resource. A testbench can be
written from this page and the pipeline timing in the specification alone.

All signals are synchronous to the rising edge of ``clk``. A bus is written
``name[msb:0]`` and its bit 0 is the least significant.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 12 60

   * - port
     - dir
     - edge
     - meaning
   * - ``clk``
     - in
     - south
     - 80 MHz clock (12.5 ns), the only clock
   * - ``rst_n``
     - in
     - south
     - synchronous reset, active low
   * - ``pix_valid``
     - in
     - north
     - a pixel word is offered
   * - ``pix_data[31:0]``
     - in
     - north
     - four pixels, byte ``b`` is column ``4j+b`` of word ``j``
   * - ``pix_ready``
     - out
     - north
     - the loader takes the word at this edge
   * - ``op_valid``
     - in
     - south
     - an op word is offered
   * - ``op_data[39:0]``
     - in
     - south
     - instruction or configuration word
   * - ``op_ready``
     - out
     - south
     - the word is taken at this edge; driven straight from a register
   * - ``res_valid``
     - out
     - south
     - a result word is offered
   * - ``res_data[31:0]``
     - out
     - south
     - four pixels, byte ``b`` is column ``4j+b`` of word ``j``
   * - ``res_ready``
     - in
     - south
     - the host takes the word at this edge
   * - ``status_pending``
     - out
     - south
     - global pending flag (see `Pending and SYNC`_)
   * - ``status_stall``
     - out
     - south
     - the array stall register
   * - ``status_load_count[7:0]``
     - out
     - south
     - lines completed by the loader since reset, modulo 256
   * - ``status_read_count[7:0]``
     - out
     - south
     - lines completed by the reader since reset, modulo 256
   * - ``status_error[2:0]``
     - out
     - south
     - sticky error bits (see `Errors`_)
   * - ``scan_en``
     - in
     - west
     - scan shift enable
   * - ``scan_in[9:0]``
     - in
     - west
     - scan chain inputs
   * - ``scan_out[9:0]``
     - out
     - west
     - scan chain outputs, held low in the RTL until the chains are stitched
   * - ``test_mode``
     - in
     - west
     - held high in scan mode, low otherwise
   * - ``bist_en``
     - in
     - west
     - memory BIST mode, static
   * - ``bist_start``
     - in
     - west
     - starts a BIST run
   * - ``bist_done``
     - out
     - west
     - the last BIST run has finished
   * - ``bist_fail[7:0]``
     - out
     - west
     - bit ``k`` is set when SRAM ``k`` failed the last run

A word moves on a valid/ready link at a rising edge where valid, ready and
``rst_n`` are all high. A word offered in a cycle in which ``rst_n`` is low is
never taken, whatever ready shows. The sender may change or withdraw a word
that has not been taken, and ``res_valid`` and ``res_data`` stay unchanged until
the host takes the word.

Reset
-----

``rst_n`` is sampled at each rising edge. It must be low for at least two
rising edges. The reset clears every control register, the op pipeline, the
message bus, every receive buffer, the PE flags, the loader and reader queues,
the configuration registers (``RX_LINE`` 0, coefficients 0, ``MODE`` 0), the
status counts, the error bits and the BIST result. It does not clear the
register files, the accumulators or the line memory. A reset in mid-traffic
drops every word that has been taken but not finished: ops in flight, messages,
a partly loaded or partly read line, and a configuration packet.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - output
     - behaviour around reset
   * - ``op_ready``
     - low in the cycle after the first edge that samples ``rst_n`` low, and
       until the second consecutive edge that samples it high
   * - ``pix_ready``
     - as ``op_ready``, and then low until an ``LDLINE`` has armed the loader
   * - ``res_valid``
     - low from the cycle after the first edge that samples ``rst_n`` low
       until a ``RDLINE`` produces a word
   * - ``status_*``, ``bist_done``, ``bist_fail``
     - reset values (all zero) from the cycle after the first edge that
       samples ``rst_n`` low; none is ever unknown after that edge

So an op offered in the first cycle after ``rst_n`` returns high is taken at
the third rising edge that samples ``rst_n`` high, and it executes as on a
newly reset array.

Op link
-------

Each 40-bit op word carries its kind in ``op_data[39:38]``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``[39:38]``
     - kind
   * - ``00``
     - instruction
   * - ``01``
     - configuration header
   * - ``10``
     - configuration data
   * - ``11``
     - configuration CRC

Instruction word
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - ``[37:32]``
     - ``opcode``
     - see the table below
   * - ``[31:28]``
     - ``rd``
     - destination register
   * - ``[27:24]``
     - ``ra``
     - first source register
   * - ``[23:20]``
     - ``rb``
     - second source register
   * - ``[19:18]``
     - ``bsel``
     - operand B: ``00`` register ``rb``, ``01`` immediate, ``10``
       coefficient ``COEF[imm[2:0]]``, ``11`` illegal
   * - ``[17:16]``
     - ``cond``
     - ``00`` always, ``01`` if the PE flag is set, ``10`` if it is clear,
       ``11`` if the global pending flag is set
   * - ``[15:0]``
     - ``imm``
     - immediate

Every PE has ``RF_ENTRIES`` 16-bit registers (8 in this build), a flag ``F``
and a 24-bit accumulator ``ACC``. A register index at or above ``RF_ENTRIES``
reads as zero and is never written. Each PE runs the same instruction on its
own registers. ``cond`` is judged in each PE, and a PE whose condition is false
changes nothing: no register, flag, accumulator, memory byte or message.

.. list-table::
   :header-rows: 1
   :widths: 9 11 80

   * - opcode
     - name
     - operation in each PE (``A`` is register ``ra``, ``B`` is operand B, 16 bits)
   * - ``0x00``
     - ``NOP``
     - nothing
   * - ``0x01``
     - ``ADD``
     - ``rd = A + B``; with ``MODE.SAT`` the sum saturates to the signed
       16-bit range
   * - ``0x02``
     - ``SUB``
     - ``rd = A - B``; saturates as ``ADD``
   * - ``0x03``
     - ``AND``
     - ``rd = A & B``
   * - ``0x04``
     - ``OR``
     - ``rd = A | B``
   * - ``0x05``
     - ``XOR``
     - ``rd = A ^ B``
   * - ``0x06``
     - ``SHL``
     - ``rd = A << B[3:0]``
   * - ``0x07``
     - ``SHR``
     - ``rd = A >> B[3:0]``, logical
   * - ``0x08``
     - ``SRA``
     - ``rd = A >>> B[3:0]``, arithmetic
   * - ``0x09``
     - ``MIN``
     - ``rd`` = the smaller of ``A`` and ``B``, signed
   * - ``0x0A``
     - ``MAX``
     - ``rd`` = the larger of ``A`` and ``B``, signed
   * - ``0x0B``
     - ``ABSD``
     - ``rd`` = the low 16 bits of ``|A - B|``, with ``A`` and ``B`` signed
   * - ``0x0C``
     - ``MOV``
     - ``rd = B``
   * - ``0x0D``
     - ``CMPEQ``
     - ``F = (A == B)``
   * - ``0x0E``
     - ``CMPLT``
     - ``F = (A < B)``, signed
   * - ``0x0F``
     - ``CMPLTU``
     - ``F = (A < B)``, unsigned
   * - ``0x10``
     - ``MUL``
     - ``ACC = A[7:0] * B[7:0]``, ``A[7:0]`` unsigned and ``B[7:0]`` signed,
       the product sign-extended to 24 bits
   * - ``0x11``
     - ``MAC``
     - ``ACC = ACC + A[7:0] * B[7:0]`` as ``MUL``, modulo 2\ :sup:`24`
   * - ``0x12``
     - ``RDACC``
     - ``rd`` = the low 16 bits of ``ACC >>> B[3:0]`` (arithmetic); with
       ``MODE.ACCSAT`` the shifted value saturates to the signed 16-bit range
   * - ``0x13``
     - ``PEID``
     - ``rd`` = the PE's index, 0 to 31
   * - ``0x14``
     - ``LD``
     - ``rd`` = the PE's byte at line-memory address ``B[8:0]``, zero-extended
   * - ``0x15``
     - ``ST``
     - the PE's byte at address ``B[8:0]`` = ``A[7:0]``
   * - ``0x16``
     - ``SEND``
     - a message with payload ``A`` to PE ``B[4:0]``, column slot ``B[9:5]``
   * - ``0x20``
     - ``LDLINE``
     - arms the loader for line ``imm[4:0]``
   * - ``0x21``
     - ``RDLINE``
     - arms the reader for line ``imm[4:0]``
   * - ``0x22``
     - ``SYNC``
     - holds every later word until the global pending flag is low
   * - ``0x23``
     - ``CLRERR``
     - clears each bit ``k`` of ``status_error`` whose ``imm[k]`` is 1
       (see `Errors`_)

``LD`` and ``ST`` use one address for every PE, so their ``bsel`` must be
``01`` or ``10``. ``LDLINE`` and ``RDLINE`` take lines 0 to 24. Any other
opcode, ``bsel`` of ``11``, ``LD`` or ``ST`` with ``bsel`` of ``00``, or a line
above 24 makes the instruction illegal: it does nothing and sets
``status_error[2]``. ``rd``, ``ra``, ``rb`` and ``cond`` are not judged where an
instruction does not use them, and the top-level instructions (``0x20`` to
``0x23``) ignore ``cond``.

Results never depend on issue timing. An instruction that reads or writes the
destination of an earlier ``LD``, or reads the accumulator after a ``MUL`` or
``MAC``, sees the earlier instruction's result, however the link is paced.
The only exceptions are ``cond`` of ``11`` (see `Pending and SYNC`_) and the
cases listed as order-free below.

Line memory
~~~~~~~~~~~

Each PE owns a 512-byte line memory. Column ``c`` of a 640-pixel line belongs
to PE ``c mod 32`` at slot ``c div 32`` (0 to 19), and line ``L`` (0 to 24)
keeps it at address ``20 L + slot``. Addresses 500 to 511 are free for the
program's own use. ``LD`` and ``ST`` reach the same address in all 32 PEs in
one instruction.

Messages
~~~~~~~~

``SEND`` makes a message in each PE whose condition holds. A message reaches
its destination PE on the message bus, enters that PE's receive buffer, and is
written without any further instruction to the destination's line memory: the
low byte of the payload at address ``20 RX_LINE + slot`` and the high byte at
``20 (RX_LINE + 1) + slot``. A PE may send to itself. A message with a slot of
20 or more is dropped at its destination and sets ``status_error[1]``.

Pending and SYNC
~~~~~~~~~~~~~~~~

The global pending flag is high from the cycle after a ``SEND`` is taken on
the link until every message is written to line memory or dropped. It is high whenever
any ``SEND`` has been taken and not yet placed in its outboxes, any outbox,
bus register or receive buffer holds a message, or any message is partly
written. It falls at most two cycles after the last message is written.
``status_pending`` shows this flag, and ``SYNC`` waits for it to be low. A
dropped message sets ``status_error[1]`` no later than the edge at which the
flag falls, so every word behind a ``SYNC`` sees the errors of the messages
sent before it.

``cond`` of ``11`` tests the flag in each PE. An op with ``cond`` of ``11``
sees the flag as it stands when the op executes, so its outcome depends on
timing. It counts a ``SEND`` issued in the next cycle and never one still
waiting at the link. A ``SEND`` with ``cond`` of ``11`` always sends.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is a header, ``N`` data words and a CRC word, sent in that order with
any gaps between them.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - word
     - bits
     - meaning
   * - header
     - ``[3:0]``
     - ``N``, the number of data words, 1 to 15
   * - data
     - ``[19:16]``
     - register address
   * - data
     - ``[15:0]``
     - value
   * - CRC
     - ``[15:0]``
     - CRC of the header and data words

Other bits of the header and data words are free, and are covered by the CRC.
Other bits of the CRC word are ignored. The CRC is CRC-16/CCITT with
polynomial 0x1021, initial value 0xFFFF, no reflection and no final
inversion. It runs over the header and each data word, each taken as five
bytes from ``op_data[39:32]`` down to ``op_data[7:0]``, most significant bit
first. The check value of the nine ASCII bytes ``123456789`` is 0x29B1.

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 50

   * - address
     - register
     - legal values
     - use
   * - 0
     - ``RX_LINE``
     - 0 to 23
     - messages are written to lines ``RX_LINE`` and ``RX_LINE + 1``
   * - 1 to 8
     - ``COEF0`` to ``COEF7``
     - any
     - operand B when ``bsel`` is ``10``
   * - 9
     - ``MODE``
     - bits ``[15:2]`` zero
     - bit 0 ``SAT``, bit 1 ``ACCSAT``

Data words are staged and take effect together when the CRC word matches. A
register written twice in one packet takes the later value. The packet is
dropped whole, and ``status_error[0]`` is set, when:

- the CRC does not match;
- a data word names address 10 or above, or a value out of range;
- the header gives ``N`` = 0;
- a CRC word arrives before ``N`` data words;
- a data word arrives after ``N`` data words;
- an instruction or a header arrives before the CRC word.

In the last case the interrupting word is then taken as it stands: an
instruction runs, and a header starts a new packet. A data or CRC word outside
any packet is ignored and sets ``status_error[0]``. ``status_error[0]`` sets at
the edge at which the word that ends the packet acts (the CRC word, a data
word beyond ``N``, or an interrupting instruction or header), and at the
header's own edge when ``N`` = 0.

Every instruction taken after a good CRC word sees the new values, and every
instruction taken before it sees the old ones. A packet that writes
``RX_LINE`` is committed only when the global pending flag is low, so every
message is written whole to one line pair: its CRC word, and every word behind
it, waits at the link until then.

Loader and reader
-----------------

``LDLINE L`` queues line ``L`` for the loader, and ``RDLINE L`` queues it for
the reader. Each takes a queue of two lines, the line in progress included; a
line leaves the queue when it is counted. The instruction waits at the link
while its queue is full. The loader takes 160 pixel words for each line,
word ``j`` holding columns ``4j`` to ``4j+3``. A line is complete when its last
row is written to line memory, and ``status_load_count`` then counts it. The
reader sends 160 words for each line in the same order, and
``status_read_count`` counts a line when its last word is taken. With the
sensor and the host never waiting, one line takes 160 cycles at each link,
and the next queued line follows without a gap. With the unit idle, nothing
ahead on the link and port 0 free, the first pixel word can be taken at the
fifth rising edge after the one that takes ``LDLINE``, and the first result
word at the eleventh after the one that takes ``RDLINE``.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bit
     - set by
   * - ``status_error[0]``
     - a dropped configuration packet, or a data or CRC word outside a packet
   * - ``status_error[1]``
     - a message with a slot of 20 or more
   * - ``status_error[2]``
     - an illegal instruction

A bit stays set until a reset, or until a ``CLRERR`` clears it. ``CLRERR``
clears bit ``k`` exactly when ``imm[k]`` is 1 (``k`` = 0, 1, 2) and leaves the
other bits as they are. ``imm`` is the word's own field whatever ``bsel`` holds
(a coefficient is never read), and ``imm[15:3]`` is ignored. A ``CLRERR`` with
``imm[2:0]`` = 7 clears all three bits.

The host therefore clears only the bits that it has read. For example, the host
reads ``status_error`` = ``100`` and sends ``CLRERR`` with ``imm`` = 4. A message
with slot 21 that is dropped between the read and the ``CLRERR`` sets bit 1,
which stays set and is seen at the next read.

A ``CLRERR`` acts at the first rising edge, after the one that takes it, at
which every word taken before it has issued and ``status_stall`` is low, and
``status_error`` shows the result after that edge. With nothing ahead of it
that is the next edge. A word taken earlier can still be held inside the
block, for example a ``SEND`` held for its spacing, and ``op_ready`` is then
low. Only an instruction word with a legal ``bsel`` clears errors,
so a header, data or CRC word never does, whatever its bits ``[37:32]`` hold,
and a ``CLRERR`` whose ``bsel`` is ``11`` is illegal: it sets bit 2 and clears
nothing. A ``CLRERR`` with ``imm[0]`` = 1 also clears the error of a packet
that it cuts short, so it should not be sent inside a packet. The outcome when an error sets at the edge where a
``CLRERR`` acts is given in `Where requests meet`_.

Memory BIST
-----------

``bist_en`` selects the BIST mode, and it must be changed only while the
array is idle. Dropping ``bist_en`` stops a run; ``bist_done``, ``bist_fail``
and the line memory then hold any values until a run completes. With
``bist_en`` high, ``op_ready``, ``pix_ready`` and ``res_valid`` stay low, and
a rising edge that samples ``bist_start`` high while no run is in progress
starts a run on all eight SRAMs at once. The run clears ``bist_done`` and
``bist_fail``, then performs the March C- elements over addresses 0 to 511,
with all-zero and all-one data words:

1. ascending, write 0;
2. ascending, read 0 then write 1;
3. ascending, read 1 then write 0;
4. descending, read 0 then write 1;
5. descending, read 1 then write 0;
6. ascending, read 0.

A byte-mask element follows, for byte ``b`` from 0 to 3: ascending, write
all-ones with only byte ``b`` enabled, read back expecting ``0xFF`` in byte
``b`` and zero in the others, then write 0. A stuck write mask therefore
shows. The run takes 22 x 512 port cycles and a few cycles of pipeline, and
then ``bist_done`` rises, with ``bist_fail[k]`` set if any read of SRAM ``k``
differed from the expected word. Both hold until the next start or a reset.
The line memory holds zeros after a run.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``ST`` then ``LD`` of one address, in link order
     - the ``LD`` reads the stored byte
   * - ``LD`` then an instruction that reads or writes its ``rd``
     - the later instruction sees the loaded byte, and a later write is never
       overwritten by the load
   * - ``MUL`` or ``MAC`` then ``RDACC``
     - ``RDACC`` sees the accumulator after every earlier ``MUL`` and ``MAC``
   * - ``ST`` to a line that the loader is filling
     - order free; wait for ``status_load_count`` before touching the line
   * - ``LD`` of a line that the loader is filling
     - order free, as above
   * - ``RDLINE`` of a line that the loader is filling
     - order free; wait for ``status_load_count``
   * - ``ST`` before a ``RDLINE`` of that line
     - the reader sends the stored byte
   * - ``ST`` after a ``RDLINE`` of that line, before the line is sent
     - order free
   * - ``LDLINE`` of a line that the reader is sending
     - order free; wait for ``status_read_count``
   * - ``LD`` or ``ST`` on lines ``RX_LINE`` or ``RX_LINE + 1`` while pending
       is high
     - order free; use ``SYNC`` first
   * - ``LDLINE`` or ``RDLINE`` of line ``RX_LINE`` or ``RX_LINE + 1`` while
       pending is high
     - order free; use ``SYNC`` first
   * - two messages for one PE and slot from one ``SEND``, arriving in one cycle
     - the one that travelled westward is written last and stays
   * - two messages for one PE and slot otherwise, with no ``SYNC`` between
       the ``SEND`` instructions that made them
     - order free: either whole payload may stay
   * - a configuration packet against instructions in flight
     - instructions taken before the CRC word use the old values, those after
       it the new ones
   * - a packet that writes ``RX_LINE`` while messages are in flight
     - committed once pending is low; every message lands in the old line pair
   * - ``LDLINE`` or ``RDLINE`` with a full queue
     - waits at the link
   * - a dropped message sets ``status_error[1]`` at the edge where a
       ``CLRERR`` with ``imm[1]`` = 1 acts
     - bit 1 is set after the edge: the message error wins
   * - a ``CLRERR`` cuts a configuration packet short, so the packet is
       dropped and sets ``status_error[0]`` at the edge where the ``CLRERR``
       acts
     - with ``imm[0]`` = 1, bit 0 is clear after the edge; with ``imm[0]`` = 0
       it is set
   * - a ``CLRERR`` with ``imm[1]`` = 1 while a message with a slot of 20 or
       more may still be in flight (no ``SYNC`` between its ``SEND`` and the
       ``CLRERR``)
     - order free: bit 1 may end set or clear; put a ``SYNC`` before the
       ``CLRERR``
   * - an illegal instruction and a ``CLRERR``
     - they never act at one edge, since at most one word acts per edge; an illegal
       instruction sets bit 2 at its own edge, and a later ``CLRERR`` with
       ``imm[2]`` = 1 clears it; an illegal ``CLRERR`` sets bit 2 and clears
       nothing
   * - an error sets while a ``CLRERR`` that does not select its bit acts
     - the bit is set after the edge, as with no ``CLRERR``
