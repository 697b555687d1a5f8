Protocol models
===============

Two Murphi models check the parts of ``psfp`` whose order rules are easiest
to get wrong: the merge protocol of one MAC lane with the request queue
behind it, and the slot and meter pipeline of the engine. Each model holds a
small version of the logic, cycle by cycle, and a reference that the logic
is compared with in each reachable state. Revision B's copy adds a third,
the octet model, which extends the engine model by the octet check.

``make model`` translates each model with rumur (Debian package
``rumur``), compiles the verifier with ``gcc -O2 -mcx16`` and runs it with
four threads. The verifiers and their logs are placed in ``build/model``. A
run fails on a failed assertion or invariant, on a deadlock (a state whose
only transitions lead back to itself) and on a liveness property that some
reachable state can no longer meet. The models are not run in CI.

Merge model
-----------

``model/merge.m`` holds one lane: the head word of the lane FIFO, the merge
unit, the reception registers of both classes, the request queue and the
``accept`` register. The engine takes the head request in any cycle or
leaves it there. On the other side a transmitter sends any sequence of
words, legal or not:

- a first word with SMD-E (handle 0 or 1), SMD-S0 or SMD-S1, SMD-C0 or
  SMD-C1 with the expected or a wrong fragment count, SMD-V, SMD-R or an
  undefined SMD,
- a last word whose check value is the mCRC or the FCS of the bytes sent
  so far, or a bad value,
- a first word while an mPacket is still open, which cuts it,
- a last word outside an mPacket.

An mPacket is two words, or one word with ``mac_sop`` and ``mac_eop``
together, which is a runt. A preemptable frame has at most three fragments.

A CRC value is represented by the bytes that it covers: express frame h,
preemptable frame n after k fragments, a V or R mPacket, or anything else.
Two values are equal only when they cover the same bytes in the same order,
so a check value matches the receiver's CRC only when all bytes of the
frame so far arrived, in order, and the CRC was saved and restored
correctly.

For each word the transmitter works out, from its record of the frame,
what the receiver owes it: a frame, a kill or an event, with its code, its
handle and, for a completed preemptable frame, its number of fragments. These
requests are kept in a list in the order of the words that decide them.

======================== =====================================================
property                 check
======================== =====================================================
ownership                A start finds its class's reception register free,
                         and an end finds the frame that it closes there. The
                         save register is valid only between two fragments of
                         the frame in reception and holds that frame's CRC.
data                     A completed preemptable frame carries the frame
                         number and fragment count of the CRC it was checked
                         with, which must be those of the transmitter's frame.
                         A resume restores the CRC saved for the same frame
                         number.
order                    Each request that the engine takes equals the head
                         of the transmitter's list, so there is one request for
                         each frame, kill and event, in order.
no lost request          From each state the list can still be emptied, and
                         the lane head can still be taken (liveness).
queue                    The request queue does not overflow.
deadlock                 rumur's deadlock check.
======================== =====================================================

Size
~~~~

Requests collide in the request queue, where ends can arrive in consecutive
cycles: a cut closes an mPacket in one cycle and the next cycle decodes the
new SMD, an SMD-S posts the kill of the frame in reception together with its
own start, and a one-word mPacket gives its SMD actions and its end in two
cycles. With two frame numbers, three fragments and a request queue of two
entries, a kill, the next frame's end and an end in the merge unit's output
register already meet at a full queue. ``make model`` runs the model at that
size.

The same model with a queue of three entries also passed (4,288,348 states,
102 s). With the design's four entries it had explored 72.9 million states
when it was stopped after five minutes, so that size is not covered.

Rules on request order
~~~~~~~~~~~~~~~~~~~~~~

The order of requests depends on the rules below. Those marked "model" are
left open by the Interface and Microarchitecture chapters and are settled
here. Each rule's other reading was run as a variant of the model and
failed, and its counterexample is the bench case named.

============================================ ================= ===== ====================================
rule                                         stated in         case  other reading and its failure
============================================ ================= ===== ====================================
``accept`` is high only while the request    model             M1    a free entry alone: a third end
queue has a free entry beyond the end held                           arrives at a full queue
in the merge unit's output register.
A cut mPacket is closed in a cycle of its    Microarchitecture M1    close and decode in one cycle: two
own, and the new SMD is decoded in the next.                         ends in one cycle
The port buffer applies an end before a      model             M2    start first: the new frame finds the
start loaded at the same edge, so a kill                             old one in the reception register
frees the preemptable reception register.
A one-word mPacket gives its end in the      Microarchitecture M3    both in one cycle: an express runt
cycle after its SMD actions.                                         ends before its start is taken
Both cycles of a cut or a one-word mPacket   model             M4    second cycle without ``accept``:
need ``accept``, and the word stays at the                           the request queue overflows
lane head until the second.
After a failed fragment or an SMD-C that     Interface         M5    no silent discard: an event for an
breaks the order, SMD-C mPackets are                                 SMD-C that the transmitter did not
discarded without an event until the next                            owe
SMD-S.
Express, V and R mPackets leave the save     Interface         M6    saving the CRC at an express end:
register untouched.                                                  the save register holds an express
                                                                     CRC
============================================ ================= ===== ====================================

The model also settles that an SMD-C that breaks the order gives one event,
the frame's ``EVT_ASSEMBLY``, and none for the mPacket that it discards. An
orphan SMD-C, an undefined SMD, and a frame that an SMD-S or an
order-breaking SMD-C drops give their event when the SMD is decoded. All
other outcomes are posted at the last word of their mPacket.

Left out
~~~~~~~~

The filter lookup is not modelled, and each request is taken to have its
filter entry. The descriptor queues and the buffer regions always have room.
Byte counts are not modelled, so neither are frames that are too long, the
packing into buffer words and the write that straddles two buffer words.
``mac_err`` on a last word is left out because it takes the same path as a
cut, with the same code. The fragment count does not wrap, since that needs
six fragments. Frame numbers 2 and 3, clock gating and resets are not
modelled.

Engine model
------------

``model/engine.m`` holds the slot arbiter and the meter pipeline, with the
meter table as an SRAM whose reads (port 1) and writes (port 0) take effect
at the edges of the slot table in the Microarchitecture chapter
(``psfp_engine`` and ``psfp_meter``). There are two ports with frame requests, a
register side with one access at a time and a refresh timer that can fall
due at any edge.

One meter (the checked meter) carries values. Slots on any other meter use
the table ports at the same edges without values, and frames without a
meter (events, or frames whose entry has ``meter_en`` low) use neither port.
The kind and payload of a request (its meter, its length, a register read or
write, the word and the data) are chosen when its slot starts, so waiting
requests carry no values.

================================= ================================== ==========================
item                              model                              design
================================= ================================== ==========================
ports                             2                                  8
meters                            1 with values, others without      128
time                              slot counter, modulo 3             cycle counter, 16 bits
``cir``, ``eir``                  0 or 1                             16 bits
``tc``, ``te``                    0 or 1, with both limits at 1      22 bits
frame length                      0 or 1                             0 to 1,536 bytes
waiting limit of access, refresh  2 slots                            16 slots
refresh                           falls due at any edge              every 256 cycles
register write data               two values for each word           32 bits
================================= ================================== ==========================

Time advances by one at each slot start rather than each cycle. Back-to-back
slots on one meter then see an elapsed time of one, so the buckets do not
always saturate, and a timestamp two slots old differs from the right one.

At the start of each slot on the checked meter, the reference applies the
slot in one step as the Interface chapter's Meters section defines it: a
frame updates with its length, a refresh with length zero, a register write
updates with length zero and then replaces its word (``ts`` taking the slot
time), and a register read changes nothing. The slot keeps the reference
state from before and after it.

======================== =====================================================
property                 check
======================== =====================================================
data                     Each word captured equals the state before the slot,
                         each word written equals the state after it, and each
                         frame's color at S+5 equals the reference color.
                         Between slots the table equals the reference.
table ports              At most one read on port 1 and one write on port 0
                         at an edge, and not both on the same word.
stages                   A stage that reads a value not yet captured or
                         computed fails the run.
order                    Slots start in the arbiter's order, which is the
                         order in which the reference applies them. With the
                         waiting limit of 2 slots, a register access waits at
                         most 2 slots, a refresh at most 3 and a frame request
                         at most 4.
deadlock                 rumur's deadlock check.
======================== =====================================================

With the slot table of the Microarchitecture chapter the model finds no
error. The following cases are among the states reached (see Results): a
frame in the slot after a frame, a refresh, a rate write or a bucket write
on its meter, and a register read in the slot after a frame on its meter.

The model was also run with the write-back after the color stage (word 1 at
S+5, word 2 at S+6 and word 3 at S+7) and no forwarding, the schedule behind
case R1 in the Design review chapter. It failed after eight steps, when a frame slot started at S+5
behind a frame slot on the same meter and sampled word 1 at the edge at
which it was written. With that check taken out, it failed when a frame
slot started at S+4 behind a register write of word 1 on the same meter and
captured the old timestamp. Cases E1 and E2 replay these.

Left out
~~~~~~~~

The checks ahead of the meter (error code, maximum SDU, gate) appear only
as a length of zero. Gate sampling, verdict and event routing, the meter
pass after a core reset, the reserved bits of word 1 and the burst sizes in
words 2 and 3 are not modelled, and revision B's octet check is left to the
octet model. The register side's clock crossing is replaced by an access
that can arrive at any edge.

Results
-------

The figures below are from one run of ``make model`` on four threads, which
took 3 minutes 30 seconds with the compilation of both verifiers. The times
in the table are those of the verifiers alone.

====== ========== ============= ====== ==============
model  states     rules fired   time   result
====== ========== ============= ====== ==============
merge  158,161    443,507       2 s    no error found
engine 12,557,832 31,535,400    177 s  no error found
====== ========== ============= ====== ==============

Output of the merge model::

   cover "express mPacket between fragments" hit 1120 times
   cover "kill and start in one cycle" hit 1120 times
   cover "one-word SMD-S during a frame" hit 560 times
   cover "third fragment" hit 280 times
   cover "SMD-C discarded after a dropped frame" hit 140 times
   cover "fragment cut by a start" hit 8280 times
   cover "lane held by a full request queue" hit 141775 times
   No error found.
   158161 states, 443507 rules fired in 2s.

Output of the engine model::

   cover "frame in the slot after a frame on its meter" hit 172800 times
   cover "frame in the slot after a refresh of its meter" hit 72576 times
   cover "frame in the slot after a rate write" hit 116352 times
   cover "frame in the slot after a bucket write" hit 116352 times
   cover "register read in the slot after a frame" hit 39168 times
   cover "register access ahead of a waiting frame" hit 815616 times
   cover "refresh ahead of a waiting frame" hit 220368 times
   cover "yellow frame" hit 205488 times
   cover "red frame" hit 67056 times
   No error found.
   12557832 states, 31535400 rules fired in 177s.

Octet model (revision B)
------------------------

``model/octets.m`` exists in revision B's copy only. It keeps the engine
model's slot choice, with its waiting limit of 2 slots and the register
access and refresh that can arrive at any edge, and replaces the meter
table by the octet state of one gate as the RTL holds it: the gate bit
sampled at the last edge and at the edge before, the restart flag, the
count, the latch and the limit register. A slot loads its slot registers at
its start from the frame that the round robin picks, also when the slot
serves a register access or a refresh, and judges at S+1. A frame request
is on the gate or has ``gate_en`` clear. One on the gate may fail rule 1 or
2, and carries its length and the gate bit sampled when it is made. The
gate input, a latch clear and a limit write can change at any edge.

================================= ================================== ==========================
item                              model                              design
================================= ================================== ==========================
ports                             1                                  8
gates                             1                                  32
count                             0 to 3, held at 3                  0 to 262,143, held there
``limit``                         1 or 2                             0 to 4,095
frame length                      1 or 2                             64 to 1,536 octets
limit register writes             every value of ``limit``,          any 32-bit value
                                  ``latch_en`` and ``limit_en``
waiting limit of access, refresh  2 slots                            16 slots
================================= ================================== ==========================

Lengths, counts and limits are in units of 64 octets. The model leaves the
count undefined while the restart flag is set, because the check never
reads it then.

The reference applies each frame at its check edge C = S+1 by rule 4 of
the Interface chapter's Revision B section, with the changes at the same
edge in the order of the Specification's Octet check section: a latch clear
written at C before the frame, a limit write at C after it, and an opening
sampled at C-1 after it, so that a frame counts in the last opening at or
before C-2.

======================== =====================================================
property                 check
======================== =====================================================
verdict                  Each frame's result at C (passed, dropped by rule 1
                         or 2, by rule 3 or by rule 4) equals the
                         reference's.
state                    Between edges the count (zero while the restart flag
                         is set), the latch and the limit register equal the
                         reference.
order                    A frame request waits at most 4 slots.
deadlock                 rumur's deadlock check.
======================== =====================================================

With the enables of the Specification's Octet check section the model finds
no error.

Changes that fail
~~~~~~~~~~~~~~~~~

The model was also run with each of four changes, made in copies that are
not part of ``model/``, and each failed:

===== ================================================= ============================================
case  change                                            failure
===== ================================================= ============================================
G1    count and latch written in any slot whose         count differs after 14 edges: a refresh slot
      registers hold a frame on the gate                that had waited 2 slots started while a
                                                        frame on the gate waited, and counted it
G2    count kept with the slot and written back at      verdict differs after 6 edges, for a frame
      S+5                                               in the slot after a frame on the gate
G3    latch clear acting after the frame at its check   latch differs after 3 edges
      edge
G4    the frame's clear of the restart flag winning     count differs after 6 edges: the frame
      over an opening sampled at C-1                    counted in the new opening
===== ================================================= ============================================

G1 and G2 are bench cases below. G3 and G4 have none, because at the pins
both fall where the Interface chapter leaves the outcome free: the clear
comes after the frame's last word and before its verdict, and the opening
six edges before the verdict.

Results
~~~~~~~

``make model`` in revision B's copy runs the three models. One run on four
threads took 4 minutes 9 seconds with the compilation of the verifiers. The
octet model gave::

   cover "register slot with a frame on the gate waiting" hit 184320 times
   cover "refresh slot with a frame on the gate waiting" hit 221184 times
   cover "frame in the slot after a frame on the gate" hit 3133440 times
   cover "opening at the check edge" hit 345600 times
   cover "opening one edge before the check edge" hit 483840 times
   cover "latch clear at the check edge" hit 1105920 times
   cover "limit write at the check edge" hit 3932160 times
   cover "frame that latches the gate" hit 414720 times
   cover "count held" hit 414720 times
   No error found.
   20367360 states, 91726336 rules fired in 63s.

Left out
~~~~~~~~

Other gates, event requests, reads of the gate registers, the core reset
and the clock gates of the count and limit registers are not modelled. The
gate bit is taken when the request is made rather than at edge 2, and the
edges of a frame's end and verdict at the pins are not modelled.

Bench cases
-----------

Each counterexample above is a case for the testbench. An mPacket of 64
bytes is 32 lane words, and the words of one port follow each other in
consecutive cycles unless ``mac_ready`` is low. Each event below is for the
port named, in the order given, and appears once.

M1, ends in consecutive cycles at a nearly full request queue
   Port 0 sends three one-word mPackets with an undefined SMD (code 11),
   then the first word of an SMD-E mPacket (handle 0x21) without
   ``mac_eop``, then a one-word SMD-C0 mPacket with count 0. Ports 1 to 7
   send one-word undefined-SMD mPackets at the same time, to keep the engine
   busy. Expected: three ``EVT_ASSEMBLY`` with handle 0, ``EVT_RX_ERROR``
   with handle 0x21 and an express verdict with pass 0, then
   ``EVT_ASSEMBLY`` with handle 0.

M2, kill and start together
   Port 1 sends an SMD-S0 mPacket of 64 bytes (handle 0x10) ending in its
   mCRC, followed at once by an SMD-S1 mPacket of 64 bytes (handle 0x11)
   ending in its FCS. Expected: ``EVT_ASSEMBLY`` with handle 0x10, then a
   preemptable verdict with pass 1 and the 64-byte frame 0x11. Frame 0x10
   gets no verdict.

M3, one-word mPackets
   Port 2 sends a one-word SMD-E mPacket (handle 0x20), an SMD-S0 mPacket of
   64 bytes (handle 0x22) ending in its mCRC, a one-word SMD-S1 mPacket
   (handle 0x23), and an SMD-C1 mPacket of 64 bytes with count 0 ending in
   an FCS. Expected: ``EVT_RUNT`` with handle 0x20 and an express verdict
   with pass 0, ``EVT_ASSEMBLY`` with handle 0x22, ``EVT_RUNT`` with handle
   0x23, and nothing for the SMD-C1 mPacket.

M4, second cycle held by ``accept``
   Port 3 runs with the other ports as in M1. It sends the first word of an
   SMD-E mPacket (handle 0x30) without ``mac_eop``, then an SMD-S0 mPacket
   of 64 bytes (handle 0x31) ending in its mCRC, then a one-word SMD-S1
   mPacket (handle 0x32). Expected: ``EVT_RX_ERROR`` with handle 0x30 and an
   express verdict with pass 0, ``EVT_ASSEMBLY`` with handle 0x31,
   ``EVT_RUNT`` with handle 0x32.

M5, silent discard after a dropped frame
   Port 4 sends an SMD-S0 mPacket of 64 bytes (handle 0x40) with a bad check
   value, then SMD-C0 mPackets of 64 bytes with counts 0 and 1, the second
   ending in an FCS. It then sends an SMD-S1 mPacket of 64 bytes (handle
   0x41) ending in its mCRC, an SMD-C1 mPacket with count 1 and an SMD-C1
   mPacket with count 0. Expected: ``EVT_CRC`` with handle 0x40,
   ``EVT_ASSEMBLY`` with handle 0x41, and no other event or verdict.

M6, save register across express traffic
   Port 5 sends an SMD-S0 mPacket of 64 bytes (handle 0x50) ending in its
   mCRC, an SMD-E mPacket of 64 bytes (handle 0x51) with a good FCS, an
   SMD-V mPacket of 64 bytes with a good mCRC, and an SMD-C0 mPacket of 64
   bytes with count 0 ending in the frame's FCS. Expected: an express
   verdict with pass 1 for 0x51, ``EVT_VERIFY`` with handle 0, and a
   preemptable verdict with pass 1 for the 124-byte frame 0x50.

E1, back-to-back frames on one meter
   Meter 5 is written with ``cir`` 256 (one byte a cycle), ``eir`` 0,
   ``cf`` 0, ``cbs`` 250 (4,000 bytes), ``ebs`` 0 and ``te`` 0, and word 2
   last with ``tc`` 0. Handles 0x60 and 0x61 have ``meter_en`` with meter 5
   and no other check. About 1,200 cycles after the last write is
   acknowledged (1,000 to 1,900 cycles work), ports 0 and 1 end preemptable
   frames of 1,000 bytes with these handles in the same cycle. Expected: the
   frame served first passes green, and the second is red with ``EVT_RED``.
   A stale timestamp makes both green.

E2, frame after a register write of word 1
   Meter 6 is set up as meter 5 in E1, and handle 0x62 on port 2 uses it. A
   write of word 1 of meter 6 (``cf`` 0) is made about 1,200 cycles after
   the write of word 2, and port 2 ends a preemptable frame of 1,300 bytes
   with handle 0x62. The frame's end is swept over 40 cycles around the
   acknowledge of the word 1 write, one trial each, so that in one trial its
   slot directly follows the write's slot. Expected: red with ``EVT_RED`` in
   each trial. A stale timestamp makes it green in the trial with
   back-to-back slots.

G1 and G2 are in the octets run of revision B's bench.

G1, frames waiting on their gates through refresh and register slots
   Gates 19 to 22 have limits of 48 units (3,072 octets), gates 20 and 22
   with ``latch_en``, and each gate is closed and opened again. Ports 0 to 7
   then send 24 frames of 64 octets each, back to back, express on the even
   ports and preemptable on the odd ones, with ports 2k and 2k+1 on gate
   19+k and the first frames of the ports ending four edges apart. The
   register side reads word 0 of meter 63 four times, 200 cycles apart,
   during the burst. The frames reach the engine at its full rate, so each
   refresh and each read takes its slot only after waiting 16 slots, while
   a frame waits. Expected: all 192 frames pass, then one more frame of 64
   octets on each gate is dropped with code 11 and gates 20 and 22 latch. A
   frame counted in a refresh or register slot drops a frame of the burst.

G2, back-to-back frames on one gate
   Gate 3 has a limit of 4 units (256 octets). Port 5 ends a verify
   mPacket so that it is the port served last, and ports 1, 3, 6 and 7 end
   frames of 100, 66, 100 and 90 octets on gate 3 in the same cycle, which
   take back-to-back slots in the order 6, 7, 1, 3. Expected: the frames of
   ports 6 and 7 pass, port 1's is dropped with code 11 (290 octets) and
   port 3's passes with the count at 256 exactly. A count written back late
   lets the frame of port 1 pass.

Mutants that no input reaches
-----------------------------

Three mutants of the sign-off mutant check survive every testbench run
because no sequence of inputs makes them change a pin. The check keeps them
as survivors because its proof does not finish on the whole design. The
models settle the part of each argument that rests on the order of starts,
ends and slots. The merge model was run once with the assertion and the two
invariants below added, and the engine model once with the change below, each
at the size given above. These additions were made in copies of the models and
are not part of ``model/``.

========================================= ========================================= =====================================
mutant                                    why no pin changes                        model run
========================================= ========================================= =====================================
``psfp_merge``: bit 6 of ``byte_count``   The comparison differs only at a count    Merge model with an assertion that
stuck at 0 in its comparison with         of exactly 1,600 bytes, in an end that    every end posted in a cycle that
``LENGTH_LIMIT``, for the length of an    takes no word. Such an end is a cut or    takes no word carries a code: no
end that takes no word                    an SMD action at decode, so its code is   error, 158,161 states. The cut and
                                          ``EVT_RX_ERROR`` or ``EVT_ASSEMBLY``.     the decoded end were reached 46,632
                                          The engine reads a request's length only  and 1,864 times.
                                          under ``EVT_NONE``, and the port buffer
                                          reads it only for a preemptable frame
                                          that passed its FCS and for the last
                                          bytes of an express frame whose closing
                                          write took place, which needs a count
                                          below 1,536.
``psfp_buffer_request``: the end of a     The slot keeps the ``request_tail`` of    Merge model with two invariants: an
frame with its lookup outstanding does    the frame's start, which equals that of   express start is loaded with no end,
not rewrite ``lookup_slot``               its end. Only an express frame can end    and while an express frame is in
                                          with its lookup outstanding (see below),  reception the only end loaded is its
                                          and no request enters the queue between   own: no error, 158,161 states.
                                          an express start and its end.
``psfp_meter``: ``length != 11'd0``       With a length of zero ``ge_c`` and        Engine model with ``green`` set by
stuck at 1 in ``green_now``               ``fits_c`` always hold, so refreshes,     ``length <= tc`` for slots of every
                                          register writes and failed frames come    kind: no error, 12,557,832 states,
                                          out green. The committed bucket then      as many as the model as written.
                                          loses a length of zero, and ``red`` and
                                          ``yellow`` are gated by the length
                                          themselves, so the table, the verdict
                                          and the event stay the same.
========================================= ========================================= =====================================

The filter lookup is not modelled, so the claim that a preemptable frame's
lookup is answered before its end rests on the RTL. A preemptable frame ends
as a frame, not as a kill, only if each of its mPackets holds at least 64
bytes, so its end comes at least 32 words after its start. ``accept`` falls
while two lookups of the port are outstanding, so from the third word on the
frame's words are taken only while its own lookup is the only one. That
lookup is then granted after at most seven grants to other ports and one
cycle held by a register access, and answered three cycles after its grant,
well before the last word.

The errors run cuts an express frame after exactly 1,600 bytes on every
port, which reaches the first change. With each of the three changes
applied by hand to a copy of the RTL, every run passed. In the mutant
check's own build, the testbench's trace of verdicts, beats, events and
``mac_ready`` with each mutant on was the same line for line as with none
(errors and meter runs for the meter, errors and random2 runs for the
request unit, errors run for the merge unit).

Revision B
~~~~~~~~~~

Revision B's mutant check leaves the same three survivors and no other
(29 of 30 and 18 of 20). A frame that rule 4 drops reaches the meter as one
that rules 1 to 3 drop: the judgement registers mark it failed and load a
length of zero, so the argument for ``green_now`` holds as it stands. The
octets run drops such frames, by a latched gate and by a crossing, on a
meter whose committed bucket holds 1,000 bytes, and then expects a frame
of 1,000 octets on that meter to be green and word 2 to read an empty
bucket. With each of the three changes applied by hand to a copy of
revision B's RTL, every run of revision B's bench passed, and with the
meter change the trace of the octets and meter runs was the same line for
line as without it.

Revision B's bench has the octets run in place of random2, which alone
caught two mutants of revision A's logic: the ready bit that a lookup
answer sets for a waiting request (``response_done && response_target ==
TARGET_REQUEST`` inverted) and the closing write of a cut express mPacket
(``flush_in_range`` inverted). The octets run ends its traffic with short
and broken mPackets of every kind on all lanes, among them express mPackets
cut after a byte count that leaves half a buffer word, and catches both.
