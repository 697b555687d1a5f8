Interface
=========

``psfp`` receives 802.3br mPackets from eight MAC lanes, reassembles
preempted frames, checks every mCRC and FCS, applies 802.1Qci per-stream
filtering (maximum SDU, gate state and a MEF 10.3 two-rate three-color meter)
to every frame, and hands the frames to the buffer writer on one 128-bit bus.
This chapter gives everything that is seen at the pins and registers of
revision A. Cycles are cycles of ``clk_core``. Edge 0 of a word is the rising
edge of ``clk_core`` at which it is accepted at the pins. Revision B differs
only as the Revision B section at the end of this chapter states.

Pins
----

Vectors of the MAC lanes are packed by port: port p takes bits
``[W*p+W-1 : W*p]`` of a field of width W.

======================= ===== ===== ========== ===============================================
pin                     dir   width clock      function
======================= ===== ===== ========== ===============================================
``clk_core``            in    1                core clock, 75 MHz
``clk_reg``             in    1                register port clock, 25 MHz, asynchronous
``rst_core_n``          in    1                core reset, active low
``rst_reg_n``           in    1                register port reset, active low
``mac_valid``           in    8     clk_core   word valid, per lane
``mac_ready``           out   8     clk_core   word accepted when high with ``mac_valid``
``mac_data``            in    128   clk_core   16 bits a lane, first byte in bits 15:8
``mac_sop``             in    8     clk_core   first word of an mPacket
``mac_eop``             in    8     clk_core   last word of an mPacket
``mac_odd``             in    8     clk_core   with ``mac_eop``: the word holds one byte (bits 15:8)
``mac_smd``             in    32    clk_core   SMD code, with ``mac_sop``
``mac_frag``            in    16    clk_core   fragment count of an SMD-C mPacket, with ``mac_sop``
``mac_handle``          in    64    clk_core   stream handle, with ``mac_sop`` of SMD-E and SMD-S
``mac_err``             in    8     clk_core   receive error, with ``mac_eop``
``out_valid``           out   1     clk_core   beat valid
``out_ready``           in    1     clk_core   beat accepted when high with ``out_valid``
``out_data``            out   128   clk_core   beat data, first byte in bits 127:120
``out_sof``             out   1     clk_core   first beat of a frame
``out_eof``             out   1     clk_core   last beat of a frame
``out_bytes``           out   4     clk_core   with ``out_eof``: bytes in the beat, 0 for 16
``out_port``            out   3     clk_core   receive port of the beat
``out_express``         out   1     clk_core   class of the beat
``out_verdict_valid``   out   1     clk_core   verdict valid, no backpressure
``out_verdict_port``    out   3     clk_core   port of the frame
``out_verdict_express`` out   1     clk_core   class of the frame
``out_verdict_pass``    out   1     clk_core   1: forward the frame, 0: discard it
``out_verdict_yellow``  out   1     clk_core   with pass: the frame is marked yellow
``gate_state``          in    32    clk_core   state of gate g on bit g, 1 for open
``evt_valid``           out   1     clk_core   counter event valid
``evt_code``            out   4     clk_core   event code
``evt_port``            out   3     clk_core   receive port
``evt_handle``          out   8     clk_core   stream handle of the frame, 0 for events without one
``reg_req``             in    1     clk_reg    access request, four-phase
``reg_write``           in    1     clk_reg    1 for a write, held with ``reg_req``
``reg_addr``            in    12    clk_reg    word address, held with ``reg_req``
``reg_wdata``           in    32    clk_reg    write data, held with ``reg_req``
``reg_ack``             out   1     clk_reg    access done
``reg_rdata``           out   32    clk_reg    read data, valid while ``reg_ack`` is high
``scan_en``             in    1     both       scan shift enable, 0 in functional mode
``test_mode``           in    1     both       test mode, 0 in functional mode
``scan_in``             in    8     both       scan chain inputs
``scan_out``            out   8     both       scan chain outputs
======================= ===== ===== ========== ===============================================

All outputs are driven by registers. Every valid/ready transfer happens at a
rising edge at which both signals are high. The sender holds a word or beat
and its valid unchanged until it is accepted.

Clocks and resets
-----------------

``clk_core`` runs at 75 MHz and ``clk_reg`` at 25 MHz, with no phase
relation. Each reset is asserted asynchronously and released synchronously
inside the block. A reset must stay low for at least three ``clk_reg``
cycles (120 ns, which covers nine ``clk_core`` cycles), with both clocks
running. The two resets can be asserted in any order and can overlap.

While ``rst_core_n`` is low, ``mac_ready``, ``out_valid``,
``out_verdict_valid`` and ``evt_valid`` are 0. A core reset discards every
word, fragment, frame, verdict and event inside the core. The buffer writer
must discard its unfinished frames and pending verdicts of all 16 contexts
when ``rst_core_n`` is asserted, because the verdicts of frames that were
inside the block are never sent. After the release the core brings every
meter's timestamp to the current time (one refresh of each meter without
credit, 520 cycles at most) and only then raises ``mac_ready``. The register
side keeps working during a core reset. An access that the core has not
acknowledged when its reset is asserted is withdrawn and issued again after
the release. An access that the core had acknowledged is completed at the
pins and never repeated.

While ``rst_reg_n`` is low, ``reg_ack`` is 0. An access that the core had
begun is finished inside the core, and its acknowledge is discarded. After
the release the register side waits until the core is idle before it takes
the next request. The core keeps working during a register reset.

The filter and meter tables keep their contents through either reset. A
core reset that cuts a meter's slot leaves each word of that meter as it was
before the slot or as the slot wrote it.

MAC lanes
---------

Each lane carries mPackets of one MAC, 16 bits a cycle. An mPacket starts
with ``mac_sop`` and ends with ``mac_eop``. Its bytes run from the first byte
after the SMD (after the fragment count, for an SMD-C) to the last byte of its
check value (mCRC or FCS). ``mac_smd``
gives the SMD:

====== ============ ================================================
code   SMD          meaning
====== ============ ================================================
0      SMD-E        express frame, whole in one mPacket
1..4   SMD-S0..S3   first fragment of preemptable frame 0..3
5..8   SMD-C0..C3   continuation fragment of preemptable frame 0..3
9      SMD-V        verify
10     SMD-R        respond
11..15              not defined
====== ============ ================================================

Check values. Let F be the Ethernet FCS of the frame's bytes received so far
(from the first byte of its first fragment, mCRC bytes left out), as it
would be sent. The last four bytes of an mPacket are compared with the value
computed over the bytes before them: equal to F, the mPacket ends the frame;
equal to F XOR 0x0000FFFF (the mCRC), more fragments follow; anything else is
a CRC error. F is taken with its first byte on the wire in bits 31:24, so
the mCRC is the FCS with its third and fourth bytes inverted. An express
mPacket must end with an FCS, and V and R mPackets with an mCRC computed
over their own bytes. Any other ending is a CRC error. An mCRC's bytes are
not stored. A frame's FCS is stored and forwarded.

Frame assembly, for the preemptable class (express mPackets, V and R
mPackets and mPackets with an undefined SMD interleave freely and never
disturb it):

- SMD-Sn starts frame n. If a frame was in reception, that frame is dropped
  with an assembly error.
- SMD-Cn continues the frame in reception if n is its frame number and
  ``mac_frag`` is its next fragment count (0 for the first continuation,
  then 1, 2, 3, 0 and so on). Otherwise the frame is dropped with an assembly
  error, its only event, and the mPacket is discarded.
- An SMD-C with no frame in reception is discarded with an assembly error,
  unless the lane is discarding the rest of a dropped frame (see below).
- An mPacket ending in an mCRC leaves the frame in reception. One ending in
  an FCS completes it.
- When a fragment fails (CRC error, receive error, runt, too long at an mCRC
  end) or an SMD-C breaks the order, the frame is dropped, and later SMD-C
  mPackets are discarded without an event until the next SMD-S.

Errors of one mPacket, in order of precedence: receive error (``mac_err``
with ``mac_eop``), runt (fewer than 64 bytes including the check value), CRC
error, too long. A frame longer than 1,536 bytes (with its FCS, without its
mCRCs) is dropped as too long.
For a preemptable frame this is decided at the end of the mPacket that
passes 1,536 bytes: at an mCRC end the rest of the frame is then discarded
as after a failed fragment, and at an FCS end the frame is dropped without a
verdict, and a later SMD-C finds no frame in reception. A word with
``mac_sop`` ends any open mPacket of the lane with a receive error. A word
without ``mac_sop`` outside an mPacket is discarded without an event.
An SMD-C with no frame and an undefined SMD give their event at once, and
errors inside such an mPacket give none. The event of a frame that an SMD-S
or an order-breaking SMD-C drops also comes at once.

Each dropped frame and each V, R or discarded mPacket gives exactly one
counter event (codes below). A preemptable frame that is dropped before it
completes sends no verdict and no beats. An express frame is cut through, so
its beats may leave before its verdict says that it is dropped.

``mac_ready`` falls when the port's buffer, request queue or descriptor
queues are full, when two frames of the port wait for their filter entry or
their decode, during a core reset and during the meter pass after it.
With ``out_ready`` high, line-rate traffic on all eight lanes never lowers
``mac_ready``.

Buffer bus
----------

Beats. A frame's beats carry 16 bytes each, first byte in bits 127:120, and
the last beat ``out_bytes`` bytes (0 for 16). Unused bytes of a last beat are
undefined. An express frame that is dropped carries every byte received
for it up to the first 1,536, and may end with up to four undefined bytes
more, since an error can cut it at any word. The writer discards it. ``out_bytes`` is 0 on beats without ``out_eof``. The beats of one
frame are sent in order, and no other frame of the same port and class is
sent between them. Beats of different ports and classes interleave.

Verdicts. One verdict is sent for every frame that completed: frames that
pass (``out_verdict_pass`` 1, with ``out_verdict_yellow`` for yellow ones)
and frames that are dropped after they completed (pass 0). At most one
verdict is sent a cycle, with no backpressure.

Order within one port and class (16 contexts):

- Preemptable frames are sent whole after their verdict. The verdict comes
  before the frame's first beat, or in the same cycle. A dropped frame sends
  its verdict and no beats.
- Express frames are cut through. The verdict comes after the frame's last
  beat has been transferred, and the next express frame's first beat comes
  at a later edge than that verdict.

So verdicts and frames alternate on each context, and each context has at
most one verdict outstanding. Express beats go before preemptable beats at
the bus, and ports take turns in round robin within a class.

Counter events
--------------

One event is sent for each dropped frame, each red frame, each V or R
mPacket and each discarded mPacket, at most one every four cycles. Their
order, also within one port, is free.

===== ====================== ==========================================
code  name                   cause
===== ====================== ==========================================
1     ``EVT_CRC``            check value matches neither the FCS nor the mCRC, or the wrong one for its SMD
2     ``EVT_ASSEMBLY``       frame order broken, SMD-C without frame, undefined SMD
3     ``EVT_TOO_LONG``       frame longer than 1,536 bytes
4     ``EVT_RUNT``           mPacket shorter than 64 bytes
5     ``EVT_RX_ERROR``       ``mac_err``, or an mPacket cut short by ``mac_sop``
6     ``EVT_MAX_SDU``        frame longer than its filter's maximum SDU
7     ``EVT_GATE_CLOSED``    frame's gate closed
8     ``EVT_RED``            meter color red
9     ``EVT_VERIFY``         good SMD-V mPacket
10    ``EVT_RESPOND``        good SMD-R mPacket
===== ====================== ==========================================

Code 11 is revision B's octet limit. Codes 0 and 12 to 15 are not sent.
``evt_handle`` is the frame's stream handle (from its first mPacket), and 0
for V, R, undefined-SMD and orphan SMD-C events.

Stream filtering
----------------

The stream filter table has 256 entries, one for each stream handle. The
entry is read once for each frame, after its first word is accepted (within
20 cycles), and that copy is used for the frame.

======= ============ =========================================================
bits    field        meaning
======= ============ =========================================================
10:0    ``max_sdu``  longest frame in bytes, FCS included
11      ``sdu_en``   check the length
16:12   ``gate``     gate number
17      ``gate_en``  check the gate
24:18   ``meter``    meter number
25      ``meter_en`` meter the frame
31:26                reserved, stored, ignored
======= ============ =========================================================

The gate bit of a frame is ``gate_state[gate]`` as sampled at the rising edge
two cycles after the frame's last word is accepted (edge 2).

A completed frame of length L (bytes, FCS included) is judged in this order,
and the first rule that applies gives the verdict:

1. An express frame with an error (CRC, receive error, runt, too long) is
   dropped with that error's event.
2. ``sdu_en`` and L greater than ``max_sdu``: dropped, ``EVT_MAX_SDU``.
3. ``gate_en`` and the gate bit 0: dropped, ``EVT_GATE_CLOSED``.
4. ``meter_en``: the meter gives the color. Green passes, yellow passes
   marked yellow, red is dropped with ``EVT_RED``.
5. Otherwise the frame passes.

A frame dropped by rule 1 to 3 updates its meter (if ``meter_en``) with
length zero, so it takes no tokens.

Meters
------

The meter table holds 128 meters of four words. Word k of meter m is at
register address 0x200 + 4m + k.

===== ======== ============ ================================================
word  bits     field        meaning
===== ======== ============ ================================================
0     15:0     ``cir``      committed rate, 1/256 byte a ``clk_core`` cycle
0     31:16    ``eir``      excess rate, same unit
1     15:0     ``ts``       time of the last update
1     30:16                 reserved, read as 0
1     31       ``cf``       coupling flag
2     21:0     ``tc``       committed bucket, 1/256 byte
2     31:22    ``cbs``      committed burst size, 16 bytes
3     21:0     ``te``       excess bucket, 1/256 byte
3     31:22    ``ebs``      excess burst size, 16 bytes
===== ======== ============ ================================================

One unit of rate is 75 MHz x 8 / 256 = 2.34375 Mbit/s, so the largest rate is
153.6 Gbit/s. The time is a 16-bit counter of ``clk_core`` cycles. Each meter
is visited by a refresh at least every 41,500 cycles, so the elapsed time of
an update is always below 65,536 cycles and is taken modulo 65,536.

An update of meter m at time T with a frame of length L (L = 0 for a
refresh and for frames that failed an earlier check) computes, in unbounded
integers:

.. code-block:: text

   dt      = (T - ts) mod 65536
   cmax    = cbs * 4096
   emax    = ebs * 4096
   sum_c   = tc + dt * cir
   tc'     = min(sum_c, cmax)
   over    = cf ? sum_c - tc' : 0
   te'     = min(te + dt * eir + over, emax)
   if L > 0 and L * 256 <= tc':  green,  tc' = tc' - L * 256
   elif L > 0 and L * 256 <= te': yellow, te' = te' - L * 256
   elif L > 0:                   red
   ts' = T

and stores ``ts'``, ``tc'`` and ``te'``. The time T of a slot is the time
counter at the slot's start. The engine serves one request a slot of four
cycles, so T of frames on one meter grows by at least 4 from one frame to
the next. The result of an update never depends on the SRAM's timing: a
slot sees every earlier slot's update, also the one just before it.

A refresh is an update with L = 0. One refresh falls due every 256 cycles
from the end of the meter pass, for meters 0, 1, ... 127 in turn, and an
idle engine runs it at once. Since these updates only add credit that a
later update would add anyway, refreshes never change any frame's color. The
pass after a core reset sets ``ts`` of every meter to the current time and
leaves the buckets as they were, so an interval that included the reset is
not credited.

A register write to a meter word first updates the meter at its old settings
(as a refresh), then replaces the word's fields with the written value, with
two exceptions: ``ts`` becomes the time of the write and word 1's reserved
bits become 0. A register read returns the word as every earlier slot left
it.

Register port
-------------

An access is a four-phase handshake on ``clk_reg``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the
block raises ``reg_ack`` when the access is done (with ``reg_rdata`` for a
read), the host lowers ``reg_req``, and the block lowers ``reg_ack``. The host
holds its signals until it has seen ``reg_ack`` high, and starts the next
access only after it has seen ``reg_ack`` low.

=============== ========= ===================================================
address         access    contents
=============== ========= ===================================================
0x000 to 0x0FF  RW        stream filter table, entry = handle
0x100           RO        identification, 0x50534641
0x101           RO        status: bit 0 set when the meter pass after reset is done, bits 31:1 read 0
0x102           RO        time counter in bits 15:0, bits 31:16 read 0
0x103 to 0x11F  reserved  read 0, writes ignored
0x120 to 0x15F  reserved  revision B's gate limits: read 0, writes ignored
0x160 to 0x1FF  reserved  read 0, writes ignored
0x200 to 0x3FF  RW        meter table
0x400 to 0xFFF  reserved  read 0, writes ignored
=============== ========= ===================================================

An access to the meter table takes one engine slot, in turn with the frames.
An access is acknowledged within 2 us while the core is out of reset. A
table access made during the meter pass after a core reset waits for the
pass. The identification, status and time registers and the reserved
addresses answer at once. An access counts as acknowledged when the
register side has seen the core's acknowledge, so an access that the core
finished just before its reset may be done twice, which leaves the table as
once.

Requests that meet
------------------

================================================ =============================================
case                                             outcome
================================================ =============================================
write of filter entry h, frame with handle h     the frame uses the new entry if ``reg_ack`` of
                                                 the write rose before the frame's first word was
                                                 accepted, and the old one if its first word was
                                                 accepted before ``reg_req`` rose. Between, either.
write of a word of meter m, frame on meter m     the frame sees the new word if ``reg_ack`` rose
                                                 before its last word was accepted, and the old
                                                 one if its verdict was sent before ``reg_req``
                                                 rose. Between, either, and the meter is always in
                                                 a state that some order of the two gives.
refresh and frame on one meter                   the frame's color is the same in either order
frames of several ports ending together          each gets its own slot, in round robin from the
                                                 port after the one whose frame or event request
                                                 was served last (refresh and register slots do
                                                 not count), starting at port 0 after reset
verdicts of several ports ready together         sent one a cycle, express first, then round robin
beats of several ports ready together            express first, then round robin
gate change and frame end                        the gate bit sampled at edge 2 decides
verdicts and beats of one port and class         alternate, as stated under Buffer bus
================================================ =============================================

Performance
-----------

The engine takes one request every four cycles. A sustained load of
minimum frames (64 bytes and 20 bytes of preamble and gap at 1 Gbit/s, one
frame every 50.4 cycles) on all eight lanes, 11.9 Mframe/s, is served with
``mac_ready`` high throughout.

Latencies without other traffic, from edge 0 of the last word concerned:

- an express beat has ``out_valid`` high at most 8 edges after the last input
  word of its data is accepted,
- a frame's verdict has ``out_verdict_valid`` high at most 13 edges after
  its last word is accepted, also when a refresh slot is in progress.

Test
----

In functional mode ``test_mode`` and ``scan_en`` are 0. In test mode the
reset pins drive the flops directly, the SRAMs are deselected, and eight
scan chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 hold
the ``clk_core`` flops and chain 7 the ``clk_reg`` flops. In shift mode both
clocks run at 25 MHz from one tester clock.

Revision B
----------

Revision B adds a per-gate octet limit. This section applies to revision B
only. The rest of the chapter applies to both revisions, except where this
section replaces a rule and names it.

Octet counts
~~~~~~~~~~~~

Each of the 32 gates counts the octets of the frames that it admits from its
opening. A frame is on gate g when its filter entry has ``gate_en`` set and
``gate`` equal to g, whatever its port and class. A frame whose entry has
``gate_en`` clear is never counted, limited or discarded by a latch.

Gate g opens at edge n when ``gate_state[g]`` is 0 at edge n-1 and 1 at edge
n, and its count then restarts at zero. A count runs from one opening to the
next. A closing changes neither the count nor the latch.

A frame on gate g is compared with, and added to, the count of one opening.
That is the last opening at or before edge 2, where its gate bit is sampled,
or an opening after edge 2 and at least 6 edges before the first of the
frame's verdict and counter event reaches the pins. An opening in that
window may or may not include the frame, and either outcome is correct. An
opening later than that never includes it. This is the only freedom in the
counts. It exists because the edge at which the engine judges a frame moves
with refresh slots and register accesses, which cannot be seen at the pins.

The counted length is the L of the verdict rules: the frame's bytes with its
FCS and without mCRCs, which are the bytes stored and forwarded. Preamble,
SMD and gap are not counted. A frame is counted when it passes rule 4 below,
whatever its meter then decides, so yellow and red frames count. A frame
dropped by rules 1 to 4 counts nothing, and neither does a preemptable frame
that never completes.

The count holds at 262,143 (2^18 - 1). Every limit is below that, so a held
count compares as the whole sum would.

Verdict
~~~~~~~

Revision B inserts one rule after rule 3 of the Stream filtering section, so
that revision A's rules 4 and 5 become 5 and 6:

4. ``gate_en``, and either gate g is latched or ``limit_en`` is set and
   count + L > 64 x ``limit``: dropped, ``EVT_OCTET_LIMIT``.

The comparison is exact in integers. A frame that brings the count to
64 x ``limit`` exactly passes, and one that would carry it past is dropped.
A frame dropped by rule 4 adds nothing to the count, updates its meter (if
``meter_en``) with length zero, so it takes no tokens, and has
``out_verdict_pass`` 0 and ``out_verdict_yellow`` 0. It is not red. If it
was dropped for crossing the limit while the gate was not latched, and
``latch_en`` is set, gate g latches.

For example, with ``limit_en`` set, frames on gate g after an opening, with
the gate not latched at the start of each limit's rows, give:

======= ===== ======= ================================ ================================
limit   frame L       ``latch_en`` 0                   ``latch_en`` 1
======= ===== ======= ================================ ================================
24      1     1,000   passes, count 1,000              passes, count 1,000
24      2     537     dropped (1,537 > 1,536),         dropped, gate latches,
                      count 1,000                      count 1,000
24      3     536     passes (1,536), count 1,536      dropped (latched), count 1,000
24      4     64      dropped (1,600 > 1,536),         dropped (latched), count 1,000
                      count 1,536
1       1     65      dropped (65 > 64), count 0       dropped, gate latches, count 0
1       2     64      passes (64), count 64            dropped (latched), count 0
======= ===== ======= ================================ ================================

While gate g is latched, every frame on it is dropped, by rule 3 with
``EVT_GATE_CLOSED`` when its gate bit is 0 and by rule 4 with
``EVT_OCTET_LIMIT`` when it is 1. The latch holds through closings and
openings of the gate, which still restart its count, and through writes of
the gate's limit register, also one that clears ``limit_en`` or
``latch_en``. Only a 1 written to the gate's bit of ``GATE_LATCHED`` or a
core reset clears it. Without ``latch_en`` only the frames that would cross
the limit are dropped, and a later frame that fits passes.

Each frame dropped by rule 4 gives one event, code 11 (``EVT_OCTET_LIMIT``),
with its receive port on ``evt_port`` and its stream handle on
``evt_handle``, at the same edge as any other event of a frame. Latching
gives no event of its own.

Registers
~~~~~~~~~

Revision B uses these addresses of the register map:

=============== ========= ======= ==============================================
address         access    reset   contents
=============== ========= ======= ==============================================
0x100           RO                identification, 0x50534642
0x120 + g       RW        0       ``GATE_LIMIT`` of gate g, g = 0 to 31
0x140           RW1C      0       ``GATE_LATCHED``: bit g reads 1 while gate g is
                                  latched. Writing 1 to bit g clears it, writing 0
                                  leaves it.
0x141           RW1C      1       ``LIMIT_STATUS``: bit 0 (core reset seen) reads
                                  1 after every core reset until 1 is written to
                                  it. Writing 0 leaves it. Bits 31:1 read 0.
0x142 to 0x15F  reserved          read 0, writes ignored
=============== ========= ======= ==============================================

The reset column gives the value that a core reset leaves.

======= ============ =========================================================
bits    field        meaning
======= ============ =========================================================
11:0    ``limit``    limit in units of 64 octets (0 to 262,080 octets)
29:12                reserved, read as 0
30      ``latch_en`` latch the gate when a frame crosses the limit
31      ``limit_en`` check the limit
======= ============ =========================================================

These registers answer at once, like the identification register, also
during the meter pass after a core reset. A write takes effect at one
``clk_core`` edge before ``reg_ack`` rises. The counts cannot be read.

A core reset sets every ``GATE_LIMIT`` and ``GATE_LATCHED`` to 0, sets bit 0
of ``LIMIT_STATUS`` and restarts every count at zero, as an opening would,
so a gate that is open after the reset counts from the reset's end. Unlike
the tables, the limits must therefore be written again after each core
reset. The host clears bit 0 of ``LIMIT_STATUS`` first, then writes the
limits and reads the bit again, and repeats this while the bit reads 1,
because a core reset in the meantime sets it again. In this order a clear
that the core repeats after its reset is harmless, since the limit writes
follow it. A register reset changes none of these registers. A write
that the core repeats after its reset (see Register port) leaves them as one
write would.

Requests that meet in revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B adds these cases to the table of the Requests that meet section.

================================================ =============================================
case                                             outcome
================================================ =============================================
opening of gate g after a frame's gate sample    the frame counts in that opening or an
                                                 earlier one, within the window of the Octet
                                                 counts section
closing of gate g and a frame on g               the gate bit sampled at edge 2 decides, as in
                                                 revision A, and the count is unchanged
write of ``GATE_LIMIT`` of g, frame on g         the frame uses the new value if ``reg_ack`` of
                                                 the write rose before its last word was
                                                 accepted, and the old one if its verdict was
                                                 sent before ``reg_req`` rose. Between, either.
clear of the latch of g, frame on g              the frame finds the latch cleared if ``reg_ack``
                                                 of the write rose before its last word was
                                                 accepted, and as it was if its verdict was sent
                                                 before ``reg_req`` rose. Between, either. A
                                                 frame that finds it cleared is judged with the
                                                 count and latch that the clear and the earlier
                                                 slots left. With g latched, a clear, and then
                                                 frame A that crosses the limit, A latches g
                                                 again and frame B after A is dropped with code
                                                 11.
read of ``GATE_LATCHED``, frame that latches g   bit g reads 1 if ``reg_req`` rose after the
                                                 frame's verdict was sent, and as before the
                                                 frame if ``reg_ack`` rose before its last word
                                                 was accepted. Between, either.
frames on gate g in back-to-back slots           each is judged with the count and latch that
                                                 the earlier slots left, in slot order, exactly
                                                 as if served one after the other. Frames of
                                                 several ports on g that end together take
                                                 their slots in round robin as in revision A.
register reset and a write of 0x120 to 0x141     the write is done once or not at all, and the
                                                 host must write it again after the reset. A
                                                 testbench accepts either outcome.
core reset and a clear of ``LIMIT_STATUS``       bit 0 reads 0 after the reset if the core repeats
                                                 the clear or issues it again after the release,
                                                 and 1 otherwise. The order of the Registers
                                                 section keeps the limits right in both cases.
================================================ =============================================

The octet check adds no cycle, so the figures of the Performance section
hold for revision B unchanged.
