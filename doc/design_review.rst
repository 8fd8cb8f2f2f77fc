Design review
=============

Before any design work the plan was worked through concrete cases, and every
finding below failed it as first written. The fix is in the specification and
the interface description, and the last column names the test or run that
shows it. Rows R11 to R16 come from a second pass over the plan, and R17
and R18 from the first routing of the top, which changed the floorplan. Rows
R19 to R25 come from a review of the top clock tree's plan (Clock and power in
the specification) by a reviewer who had only the specification, before the
tree was built. Rows R26 to R32 come from a review of the useful skew that the
top's routed repair stage applies (Top clock tree in the specification), by a
reviewer who had only the specification and that stage's script. Rows R33
to R39 come from a review of the release 1.6 change to ``CLRERR`` (the
interface description's Errors section and the fix plan) by a reviewer who
had only the requirements, that text and the plan. Rows R40 to R43 are
faults of the message drain, the port-0 schedule and the partition
constraints found against the specification's own rates and budgets, and R44
to R46 come from a review of their fixes by a reviewer who had only the
requirements, the changed sections of the specification and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With the stall flag taken from the registered count, a PE that holds
       one entry and receives on both lanes every cycle, plus a message to
       itself, reaches six or seven entries before the lanes stop.
     - The flag comes from the next-state count after deliveries and pops. A
       message to itself enters only in a cycle with no eastbound delivery at
       its node. A held lane delivers nothing.
     - Bench run ``test=messages`` (flood of one PE from both lanes and
       itself), the receive-buffer assertions in ``pe``, and the bus model
       checked in Murphi.
   * - R2
     - high
     - ``RX_LINE`` = 24 sends the high byte of slot 15 to address 515, which
       the 9-bit port truncates to 3, inside line 0.
     - ``RX_LINE`` is 0 to 23. A packet with a larger value is dropped whole
       and sets the configuration error bit.
     - Bench run ``test=config`` (``RX_LINE`` 24 and 31, line 0 read back
       unchanged).
   * - R3
     - high
     - A stall moves an op into or out of a load's five-cycle shadow, so
       ``LD r2`` then ``ADD r2`` gives different results with and without a
       stall, and an older load can overwrite a younger ALU result.
     - ``op_issue`` holds any op that reads or writes the destination of a
       load in flight until the byte is written, and holds ``RDACC`` after
       ``MUL`` or ``MAC``.
     - Bench run ``test=loaduse`` (distances 1 to 6, quiet and stalling),
       and the interlock assertion in ``pe_cluster``.
   * - R4
     - high
     - Nine or more memory ops in a row keep a full loader row from being
       written, so ``pix_ready`` drops and a line takes more than 160 cycles.
     - ``op_issue`` schedules port 0 three cycles ahead and holds a load or
       store when a row request would miss its window.
     - Bench run ``test=portsched`` (runs of 20 load and store pairs during
       line loads), ``FIGURE line_cycles`` at most 160.
   * - R5
     - medium
     - One ``mem_lane`` drains its four PEs one at a time, two writes each,
       so a uniform ``SEND`` costs eight port-0 cycles per SRAM.
     - Heads with the same slot are written together with one byte mask.
       The specification gives the ``SEND`` spacing and rate.
     - Bench run ``test=workload``, ``FIGURE send_cycles``.
   * - R6
     - medium
     - A packet that changes ``RX_LINE`` while a message is half drained
       splits the message over two line pairs.
     - ``RX_LINE`` is committed only with pending low, and a drain fixes
       both addresses at its first write.
     - Bench run ``test=messages`` (packet during a communication phase).
   * - R7
     - medium
     - A loader armed one line at a time cannot be re-armed before the line
       ends, so every line takes at least 163 cycles.
     - The loader and the reader each queue two lines.
     - Bench run ``test=workload`` (four or more lines back to back).
   * - R8
     - medium
     - The SRAM's address and mask pins carry a 0.04 ns slew limit that no
       sky130hd cell meets, so the electrical check fails and repair stops.
     - The flow reads a run-time copy of the view without it, the SDC sets a
       maximum transition, and sign-off lists the pins with the reason.
     - Electrical check of the top at sign-off, and the flow's repair runs.
   * - R9
     - medium
     - A partition pitch of 1,486.2 um puts copies 1 to 3 up to 0.8 um off
       the top's met4 and met2 tracks.
     - Pitch 1,486.72 um (1,616 met4 pitches, 3,232 sites), width
       1,456.82 um, channels 29.90 um.
     - The floorplan check in CI (pitch on track, channel width).
   * - R10
     - medium
     - The centre channel holds about 60 to 74 tracks and the plan sent 70 to
       79 signals through it.
     - Only the result word and its handshake use the centre channel.
     - Top global route with no overflow (not yet run).
   * - R11
     - high
     - A ``SEND`` taken in cycle 0 reaches the ``sync_hub`` register only in
       cycle 4, so ``status_pending``, a ``cond`` = ``11`` op issued right
       after it and an ``RX_LINE`` commit all see the phase as finished.
     - ``op_issue`` keeps its own record of every ``SEND`` between the link
       and that register, and the global pending flag is the OR of both.
     - Bench run ``test=messages`` (``cond`` = ``11`` right after a
       ``SEND``) and the bench's check of ``status_pending``.
   * - R12
     - high
     - After a good CRC on a packet that changes ``RX_LINE`` with messages in
       flight, later ops ran before the commit, so a ``MAC`` used the old
       coefficient only when the bus was busy.
     - The CRC word of such a packet waits at the link until pending is low,
       and every later word waits behind it.
     - Bench run ``test=messages`` (packet with a coefficient during a
       communication phase, then a ``MAC``).
   * - R13
     - medium
     - Two messages for one PE and slot had no defined winner, so the RTL and
       the model could disagree.
     - Same-cycle arrivals enter eastbound first, so the westbound message
       stays. Otherwise, without a ``SYNC`` between the ``SEND`` ops, the
       order is free and the model marks those bytes.
     - Bench run ``test=messages`` (PE 4 and PE 6 to PE 5, slot 3).
   * - R14
     - high
     - A 10% derate does not turn the typical SRAM view into a slow-corner
       one, because the standard cells slow down by far more between those
       corners.
     - The SRAM's delays and checks are derated by the standard-cell delay
       ratio between the corners, and the 1.0 ns margin is kept after that.
     - Placed timing of the top at ss (SRAM path slack report).
   * - R15
     - medium
     - A fault in the logic that drives the SRAM pins escapes scan, because
       those paths end at the macro, and escapes BIST, which bypasses them.
     - In ``test_mode`` each lane's read-capture register takes an XOR
       compression of its own SRAM input pins instead of the read data.
     - Scan capture simulation of the netlists (``make check-scan-capture``):
       384 patterns, every capture bit equal to the compression of its SRAM's
       pins, and each of the 376 SRAM input pins seen at 0 and at 1.
   * - R16
     - medium
     - March C- writes whole words, so a byte write enable stuck on passes
       BIST and later corrupts the neighbouring PE's byte on a message drain.
     - A byte-mask element after the march writes each byte alone and checks
       that only that byte changed.
     - Bench runs ``test=bist`` with a stuck data bit and with a stuck byte
       enable in the SRAM model.
   * - R17
     - high
     - A 100 um SRAM band cannot carry the row words between the eight lanes
       and the loader and reader at the centre. Detailed routing of the top
       stopped at 8,700 shorts and spacing violations in its middle (run T3).
     - The band is 160 um high. The partition row moves 60 um south into the
       south band, which holds little logic, and the outline stays.
     - Top global and detailed routing with no overflow and no violation.
   * - R18
     - high
     - The loader, the reader and the BIST controller take ``rst_n``
       unregistered, and with the reset crossing in an outer channel its
       path to the centre of the SRAM band ran 3.1 ns over its budget
       (run T3).
     - ``rst_n`` crosses in the centre channel, from a buffer at the south
       centre to one at the channel's top. The result word, which has time
       to spare, leaves the centre channel for the outer two, so that the
       row requests between ``op_issue`` and the loader and reader cross
       there too (run T5).
     - Top timing at ss in every mode, and flat timing.
   * - R19
     - high
     - A slot's register tree and its gated trees share one tap buffer, and a
       gated tree is a gate's delay (about 0.3 ns) later. Matching only the tap
       leaves either the gated or the ungated registers 0.3 ns off the
       partitions' sinks, over the 0.25 ns flat skew limit.
     - Each tap's register tree and each gated tree are matched on their own,
       at the register tree's first buffer and at each gate's clock input, and
       after legalization every leaf net and every register that shares a net
       with gates is raised to the latest of them.
     - Clock stage table and flat skew of run T8.
   * - R20
     - high
     - Port delays read against an ideal clock would charge every output
       the 3.4 ns insertion delay, and ``status_*`` would miss by 1 ns.
     - No change. The SDC counts port delays from the mean clock arrival at
       the registers, and sign-off's port skew check holds the port registers
       to it. The insertion delay at the ``clk`` pin is given to integration.
     - Sign-off port budget checks at both levels.
   * - R21
     - medium
     - With 5% OCV, two branches that share only the root differ by 0.3 ns
       from the derate alone, so the 0.25 ns flat skew limit was undefined.
     - The flat skew is the spread of the late rising arrivals at ss, with the
       derate, over every register and macro clock pin of both levels. OCV on
       paths between branches is part of setup and hold, not of skew.
     - Flat skew check of ``make signoff``.
   * - R22
     - medium
     - The boundary between the taps of slots 3 and 4 runs through the loader
       and the reader, so registers a few microns apart share only the root,
       and a short path between them can miss hold at ff.
     - No change to the tree. Hold is repaired at the clock and routing stages
       at both corners, and checked at ff in every mode.
     - Hold at ff of run T8, and flat hold.
   * - R23
     - medium
     - A new partition view with another insertion delay moves the partitions'
       sinks against the top's, by more than the skew limit leaves.
     - The clock stage reads the view's latency and runs again whenever a view
       changes, since the views are among its inputs.
     - The stage's inputs in the build, and the flat skew check.
   * - R24
     - low
     - The plan took partitions 0 and 3 as the latest group, which a band
       gated tree with more levels can exceed.
     - The common arrival is the latest of all measured groups.
     - Clock stage table of run T8.
   * - R25
     - low
     - The drawn wires of the trunk and spine are 450 to 940 um, against the
       plan's own 400 um repeater rule.
     - Clock wires longer than 600 um get repeaters, drawn ones too. At 400 um
       the rule split some leaf nets and made their sinks 0.2 ns late.
     - Clock transition check at tt of run T8.
   * - R26
     - high
     - The new clock net of a skew buffer had no wire when its cell was
       chosen. A ``clkbuf_4`` before 11 registers, chosen at 0.278 ns at ss
       and 0.109 ns at ff, comes to about 0.384 and 0.157 ns with 30 fF of
       wire, so a launch kept at 0.05 ns ends at -0.056 ns.
     - Each new net gets the wire capacitance of 1.5 times its pins' box on
       met3 before any cell is measured.
     - Sign-off setup and hold of run T13g.
   * - R27
     - high
     - With no wire, a ``clkbuf_1`` before four registers passes the 0.19 ns
       slew bound at ss and reaches 0.213 ns at tt with 10 fF, against
       150 ps. Nothing after the step repairs clock nets.
     - The slew bound is applied with the estimated wire.
     - Sign-off clock slew at tt of run T13g.
   * - R28
     - high
     - The delayed registers sit up to 0.25 ns after the others, so the flat
       skew cannot meet 0.25 ns while they count.
     - No change to the limit. The specification says that these registers
       are clocked apart on purpose and widen the flat skew, which already
       misses for other causes and stays open.
     - Flat skew check of ``make signoff``.
   * - R29
     - medium
     - The cells were tried in a fixed order taken as rising delay, which it
       is not with a light load, so a group could get less delay than a cell
       that fitted would give, or none.
     - Every cell is measured, and the group takes the smallest delay that
       reaches its need, or else the largest that fits.
     - The stage's log of run T13g.
   * - R30
     - medium
     - A register on a port path could be moved past sign-off's 0.5 ns window
       around the port registers' mean arrival.
     - A register on a port path keeps within 0.4 ns of that mean.
     - Sign-off port skew of run T13g.
   * - R31
     - low
     - The added delay was measured late, but setup gains only the early
       change, about 0.905 times as much.
     - The need is compared with the early change.
     - The stage's log of run T13g.
   * - R32
     - low
     - A group's own feedback paths count against its room although both
       ends move, so a group can be refused the delay it needs.
     - No change. The error refuses delay and so errs on the safe side.
     - None.
   * - R33
     - high
     - An illegal ``CLRERR`` (``bsel`` of ``11``, ``imm`` = 7) on
       ``status_error`` = ``011`` would end at ``000`` if the clear were
       decoded from the opcode alone, losing two unread errors and its own.
     - The clear is decoded only from an instruction word with a legal
       ``bsel`` (as in release 1.5). The interface description and the
       specification say that an illegal ``CLRERR`` sets bit 2 and clears
       nothing.
     - Config case step "CLRERR with bsel 11 is illegal and clears nothing",
       the reference model's unit checks, and equivalence of the fixed layout
       with the patched RTL.
   * - R34
     - medium
     - A header or data word carries ``0x23`` in its free bits ``[37:32]`` and
       ``111`` in ``[2:0]``; with a clear not qualified by the word's kind it
       would clear errors.
     - The interface description says that a header, data or CRC word never
       clears an error.
     - Error-register bench run ``test=select``, group ``config_opcode``
       (six packet cases with ``0x23`` and ``111`` in those bits, each bit
       checked at every edge), which fails on an RTL copy that clears on any
       word with that opcode field.
   * - R35
     - high
     - ``SEND`` with slot 21, ``SYNC``, ``CLRERR`` with ``imm`` = 2: the text
       gave no latency from a drop to bit 1 and said nothing of a
       ``CLRERR`` against a drop still in flight.
     - The pending flag covers a message until it is dropped, and bit 1 is set
       no later than the edge at which the flag falls, so a word behind a
       ``SYNC`` sees every earlier drop. A ``CLRERR`` with ``imm[1]`` = 1
       against a drop still in flight is listed as order free.
     - Messages case step "a bad CRC and an illegal opcode, then CLRERR of bit
       1 alone", the model's refusal of that ``CLRERR`` without a ``SYNC``,
       and error-register bench run ``test=drops``.
   * - R36
     - low
     - A ``CLRERR`` with ``imm[0]`` = 1 that cuts a packet short clears that
       packet's error before the host can read it.
     - No change of function. The interface description says so, and that a
       ``CLRERR`` should not be sent inside a packet.
     - Config case step "a packet cut short by CLRERR of bit 1 alone" and
       error-register bench run ``test=packet``.
   * - R37
     - low
     - The specification named three spare cells where the plan used five.
     - The specification gives the cells that the metal patch uses (six, with
       the buffer that the slew limit asked for at sign-off).
     - The metal ECO stage's log and the spare section of the layout check.
   * - R38
     - medium
     - The plan checked the metal change only by equivalence, with no timing,
       DRC, LVS or antenna run on the new paths to the spare group.
     - The fix has its own sign-off configuration with the same limits and a
       frozen table against release 1.5's routed top.
     - Sign-off of ``yaupon_cpa_clrerr_select`` in runs M1 and M2.
   * - R39
     - low
     - The cases were written for a ``CLRERR`` that cleared every bit. Made
       again with ``imm`` = 0, illegal, ``CLRERR``, illegal ends at ``100``
       whether or not the second illegal instruction sets bit 2.
     - Every ``CLRERR`` of the earlier cases takes ``imm`` = 7.
     - The cases of the patched copy, which fail on release 1.5's RTL in
       messages and config.
   * - R40
     - medium
     - A shift by one column (PE 31 to PE 0 at the next slot) took SENDs 4 to
       19 79 cycles apart instead of 75. The drain went idle after every
       group and picked the next one there, so a group held it three cycles
       for two port-0 writes, and SRAM 0 needs two groups a ``SEND``.
     - The drain picks the next group from the heads that are not popped in
       the cycle of the second write.
     - Rate bench runs ``test=shift``, ``test=self_pairs`` and
       ``test=shift_west``; the planted fault ``drain_idle_cycle``.
   * - R41
     - medium
     - A reader row waited six cycles. ``op_issue`` read the loader's and the
       reader's registered row flags, a cycle after each had placed its row
       in the next port cycle, so a hold decision missed a loader row that
       took the cycle it had counted free.
     - The row units give their next-state flags, and ``op_issue`` counts the
       free cycles t+1 to t+3 from the ops in X and D.
     - ``row_read_within_five`` in ``res_reader``; rate bench runs
       ``test=reader`` and ``test=reader_phase`` (RDLINE at eight phases of a
       loader row); the planted fault ``port_schedule_lag``; ``make
       formal-schedule``, a proof with abc pdr that the row and queue
       assertions of ``op_issue``, ``pix_loader`` and ``res_reader`` hold for
       every op, pixel and result sequence with ``bist_en`` static, with a
       reader wait of at most four and a loader wait of at most two, and that
       fails on the planted fault; ``make formal-schedule-cover``, covers that
       reach both waits, the holds for each kind of row, full queues and whole
       lines.
   * - R42
     - medium
     - ``mem*_cs`` was budgeted at 50% out and ``rx*_pop`` at 50% in, while
       the top's drain grant sends the pops straight back: a partition within
       both budgets left the top 0.375 ns.
     - A pair of 75% out and 65% in: 2.75 ns for the partition to the select,
       4.0 ns after the pop, 5.375 ns for the top.
     - ``make check-pop-pair`` on the routed top, and the flat timing.
   * - R43
     - low
     - The README gave a 0.5 ns slew target for both levels, but only the
       top's SDCs set it, so the partition was judged at the kit's 1.49 ns.
     - The README states the limit that each level is held to: 0.5 ns at the
       top, the kit's limits in the partition. Held to 0.5 ns, the partition
       grew from 34,398 to 39,312 cells at routing (run P21b), over its
       ceiling of 36,000, and its scan enable tree took 6.6 ns.
     - Sign-off's electrical check at each level, against the limit stated.
   * - R44
     - low
     - A PE with two entries and no other head waiting: after the first
       group's pop no candidate is left, the drain goes idle and picks the
       PE's next entry one cycle later, so that group takes three free
       cycles.
     - No change of function; the five-entry bound does not rest on the drain
       rate. The specification says the two-cycle rate holds while another
       PE's head waits.
     - Text only.
   * - R45
     - medium
     - With the loader and the reader at full rate, SRAM 0 has six port-0
       cycles in eight, and the shift's drains need four in five, so the
       shift stalls from time to time.
     - No change of function. The specification states the rate of one
       ``SEND`` every five cycles with no line moving, and at best one every
       5.3 while both links run.
     - Rate bench runs with no line moving; the rate with both links running
       is not measured (open).
   * - R46
     - low
     - ``res_reader`` counts a row read as served when no loader row took the
       cycle, but ``mem_lane`` also needs no PE request and ``bist_en`` low.
       A ``bist_en`` that rises in the cycle of a placed read leaves the
       reader with a set it never filled.
     - Not changed here. The interface description allows ``bist_en`` to
       change only while the array is idle; the two terms are listed as an
       open item.
     - None yet (open).

