Microarchitecture
=================

This chapter gives the units of ``psfp`` and the signals between them. The
behaviour at the pins is in the interface chapter. Cycle numbers count clock
edges of ``clk_core``. Edge 0 is the edge at which a word is accepted at the
pins (``mac_valid`` and ``mac_ready`` both high). A signal "at edge n" is the
output of a register loaded at edge n.

Every unit runs on ``clk_core`` and the core reset ``core_rst_n`` (asserted
asynchronously, released two edges after ``rst_core_n`` rises), except the
register side of ``psfp_regs``. Flops that drive an SRAM of the filter or
meter table have no reset, so that an asynchronous reset can never change an
address, data or write enable between two clock edges.

Receive path of one port
------------------------

``psfp_lane_rx``
   A pin register followed by a two-entry FIFO. ``mac_ready`` is a register,
   high when ``enable`` is high unless the pin register and the FIFO would
   both be full after the edge. With a registered ready, full rate needs
   these three places. ``enable``
   is the engine's ``init_done``, so the lanes stay closed during reset and
   during the meter pass that follows it. The head entry is presented on
   ``word_*`` with ``word_valid``. ``word_take`` pops it in the same cycle.
   A word accepted at edge 0 is at the head at edge 1.

   The pin register also reports the word accepted at edge 0 to the request
   unit during the cycle after that edge: ``pin_start`` for the first word of
   an SMD-E or SMD-S mPacket, with its class and handle, and ``pin_end`` for
   a word with ``mac_eop``, with the class of its mPacket (express for SMD-E,
   preemptable otherwise). The request unit holds a frame from its first word
   at the pins until the merge unit has started it and its filter entry has
   arrived, and it holds at most two. ``mac_ready`` is also low when a start
   accepted at this edge would make three (``lookup_room`` is high for at
   most one frame held after the edge, ``lookup_empty`` for none). At line
   rate no more than one is held, since the next first word comes at least
   32 words later.

``psfp_merge``
   Takes the head word when ``word_valid`` and ``accept`` are high (edge 1 to
   edge 2 for an idle unit), decodes the SMD at ``word_sop``, runs the frame
   and fragment rules, the CRC and the byte counts, and packs bytes into
   32-bit words. All outputs are registers, loaded at edge 2 for the word
   accepted at edge 0.

   ``wr_*`` is one write into the port buffer. ``wr_index`` is the word's
   index within the frame (byte offset divided by four), ``wr_mask`` the bytes
   written (bit 3 is bits 31:24, the first byte), ``wr_express`` the class.
   ``wr_last`` marks the last write of an express frame. Preemptable words
   may be partial, since a fragment can end at any byte and the next one
   continues in the same word; the mask keeps the earlier bytes. The four
   bytes of an mCRC are written like data and then given up, because the
   frame's byte count steps back by four when the check value proves to be
   an mCRC. Bytes past 1,536 are not written.

   ``start_valid`` marks the first word of an SMD-E or SMD-S mPacket, with
   its class for the port buffer. ``end_valid`` closes something, with
   ``end_kind``:

   ============== ========================================================
   ``END_FRAME``  a frame is complete. Express frames always end so, with
                  ``end_code`` 0 or the error found. Preemptable frames end
                  so only without error.
   ``END_KILL``   the preemptable frame in reception is abandoned, with its
                  error code. Posted at the mPacket end that failed, or at
                  the SMD that breaks the frame's order.
   ``END_EVENT``  an event with no frame: V or R mPackets, an SMD-C with no
                  frame, an unknown SMD code.
   ============== ========================================================

   ``end_length`` is the frame's length in bytes with its FCS and without
   mCRCs, at most 1,537 (1,537 stands for any longer frame). A kill and a
   start can come together (SMD-S during a frame). The port buffer applies the
   kill before the start. The unit gates its own
   clock with ``psfp_clock_gate`` while the lane is empty and nothing is in
   flight.

   One running byte count and one CRC register serve both classes, each
   with a save register for the preemptable frame. The CRC runs over every
   byte including the check value and is compared with the residues that a
   good FCS (0xDEBB20E3) and a good mCRC (0x609D321C) leave. At an mCRC end
   the frame's CRC is rebuilt from the received mCRC bytes, which equal the
   expected value. A kill is posted at edge 2 of the word that causes it (the
   SMD-S or SMD-C word, or the last word of a failed fragment). A word with
   ``mac_sop`` that cuts an open mPacket closes it in a cycle of its own, and
   a one-word mPacket gives its SMD actions and its end in two cycles. The
   word stays at the lane head until the second cycle, and each of the two
   cycles needs ``accept``.

   When the last word of a preemptable frame holds two bytes that straddle
   two buffer words (a frame length of 1 mod 4 after an odd-length
   fragment), the second buffer word is written one cycle after
   ``END_FRAME``, at edge 3, with the lane held for that cycle. The port
   buffer keeps the frame's base address until the next start for this
   write.

``psfp_port_buffer``
   Owns the port's SRAM (``psfp_sram_512x32``), both regions, a reception
   register for each class, the request queue, the verdict release and the
   read side.

   ``accept`` is a register, high when one more word of either class and one
   more end can be taken: at least two free words in the express ring, at
   least two free words in the preemptable region beyond the frame in
   reception, at most one request waiting in the request unit, which leaves
   room for the ends that can still be on their way from the merge unit, and
   a free entry in each descriptor queue. The request unit's part is taken
   from its count alone, so that no path runs from the merge unit through the
   request unit to ``accept`` in one cycle. Lookups do not take part, because
   they are requested at the pins.

   Write side (SRAM port 0). A write from the merge unit goes to the SRAM at
   edge 3 (the merge's registers drive the address adder and the SRAM
   inputs). The express region is words 0 to 63, a ring with one write
   pointer. The preemptable region is words 64 to 511, a ring of whole
   frames. Each preemptable frame starts with a header word, followed by its
   data. The header is written once the frame's verdict is known: bit 31
   pass, bit 30 yellow, bits 10:0 the length. Header writes take cycles in
   which the merge unit writes nothing.

   Lookups. Each ``pin_start`` asks the lookup unit for the frame's filter
   entry at once (``lk_req`` level, ``lk_grant`` pulse, ``lk_resp_valid``
   with the entry three cycles after the grant). The two lookups of a port
   are kept in order of their first words, and the second can be granted in
   the cycle after the first. An entry that arrives before the merge unit
   decodes the frame's start is held as an early entry. When a second early
   entry arrives, the older frame still waits at the lane head with at most
   one word between its first word and the newer one. It is then a runt or
   cut short, ends in error and needs only its meter fields, so only those
   are kept.

   Reception registers. On ``start_valid`` the register of the class of the
   oldest frame held since the pins takes that frame's handle and entry. The
   class and handle are still in the frame's slot of the lookup queue, since
   frames start in the order of their first words and a slot is written
   again only after its frame has started. The entry comes from the early
   entries, from a response in the same cycle, or later from the lookup.
   The merge unit never starts and ends one frame in the same cycle.
   On ``END_FRAME`` the frame enters the class's descriptor queue (depth
   ``QUEUE_DEPTH``) and the request queue. On ``END_KILL`` the region's
   write pointer returns to the frame's header and the request queue gets an
   event. ``END_EVENT`` goes to the request queue.

   Request queue. Four entries, in order of arrival, presented to the engine
   on ``rq_*`` with ``rq_valid``. ``rq_take`` pops the head. An entry is
   loaded at the edge after the merge unit's end, at edge 3 for a frame
   whose last word was accepted at edge 0 and whose words did not wait.
   ``rq_kind`` is ``REQ_FRAME`` for a completed frame and ``REQ_EVENT``
   otherwise. ``rq_entry`` is the frame's filter entry.

   Gate bits. For every ``pin_end`` the request unit takes
   ``gate_q[gate]`` in the cycle after edge 2, which is ``gate_state`` at
   edge 2, with the gate of the reception register of the word's class. A
   frame that is not a runt started at least 31 words before its last word,
   so it is in that register with its entry by then, and a later start of
   the class reaches the register at edge 4 at the earliest. The bits wait
   in a queue of three, one for each word that the lane can hold. Each word
   that the merge unit takes with ``word_eop`` pops a bit, also where no end
   follows, and an end from such a word takes that bit as ``rq_gate_open``,
   or the bit sampled in the same cycle when the queue is empty. An end
   without a last word (an mPacket cut short) is an error, and the engine
   then never reads the bit.

   Revision B only: each word of the request unit's storage (each slot of
   the lookup queue, the early entry, its meter fields, each reception
   register's handle and entry, and each request slot's fields and entry)
   loads through a clock gate of its own (``psfp_clock_gate``), enabled
   where the word is written, in place of a multiplexer on each bit that
   holds it. A word that two writes can load in one cycle takes the later
   one, as before. The behaviour is revision A's; synthesis of revision B
   is 24,275 um2 smaller, most of it in the engine region (run record r24).

   Verdicts. ``vd_valid`` with ``vd_express`` gives the verdict of the oldest
   frame of that class that has none yet. The port offers a verdict on
   ``vrel_*`` when the class's order allows it, and drops the offer when
   ``vrel_grant`` is high at an edge. An express verdict is offered after the
   frame's last beat has been transferred at the pins (``eof_done``). A
   preemptable verdict is offered when the frame is the next one for the read
   side, before its first word is read. When the read side is waiting for
   exactly that frame, the offer is made in the cycle in which ``vd_valid``
   arrives, so that the verdict reaches the pins one edge after the engine's
   verdict register. Otherwise the verdict is stored in the header. A
   preemptable verdict is offered only after the previous frame of the class
   has sent its last beat at the pins (``eof_done_preempt``).

   Read side (SRAM port 1). Express words are read in the cycle after they
   are written, unless the gather unit has no room or the previous express
   frame's verdict has not gone. Preemptable frames are read only after their
   verdict has been offered and granted, whole, from the header's successor
   word. A dropped preemptable frame is skipped. Read data are captured in a
   register beside the SRAM at the next edge and presented on ``rd_*``.
   ``rd_bytes`` gives the valid bytes of the last word (0 for 4). A beat
   holds words of one frame only, and the read side changes class only
   between beats, express first. The read side holds five word slots of the
   gather unit (its beat register and one spare word), so that an express
   frame whose last beat is a single word still leaves by edge 8. A beat
   costs four slots whatever its length, since the port charges the empty
   slots of a frame's last beat, and ``rd_credit`` returns 4 in the cycle
   after a beat leaves the gather register. Express words go to the express
   ring's write pointer (``wr_index`` is used for preemptable frames only).
   An express frame that ends without a last write (cut short, or longer
   than 1,536 bytes) gets one more word of undefined data that carries the
   end marker, so every express frame sends a beat before its verdict.

   A preemptable beat is begun only while the gather unit holds no express
   word of the port. When express words wait while preemptable words of the
   port are in the gather unit or on their way to it, the port raises
   ``rd_flush`` for one cycle. The gather unit then drops the port's beat
   register, its spare word and the word on ``rd_*``, and leaves the port out
   of that cycle's choice. The port drops the word in its read capture, takes
   back all its slots and can read the first express word in the same cycle.
   The dropped words are read again after the express words. To keep them,
   the preemptable region frees a word only when its beat has left the gather
   register. The read pointer that ``accept`` compares with is therefore the
   oldest word not yet out of the gather register, and at most five words are
   read ahead of it. Because the gather unit holds no express word of the
   port while words are read ahead, every ``rd_credit`` in that time belongs
   to a preemptable beat. The read side turns to the next frame's header only
   after the last beat of a frame has left the gather register.

   ``accept`` is computed from registered state, three words behind the
   merge unit. It allows at most 60 words in the express ring, keeps 6 free
   words in the preemptable region (4 while an express frame is in
   reception, which keeps an express beat from waiting behind a full
   preemptable region), and keeps each queue's count with this cycle's push
   at most its depth less two. A filter entry that arrives after its frame
   has ended goes into the request, which is held until then.

Shared units
------------

``psfp_lookup``
   Reads the stream filter table (``psfp_sram_256x32``) on port 1 for one
   port a cycle, in round robin. ``lk_grant`` is one-hot. The response
   (``lk_resp_valid`` one-hot, with ``lk_resp_express`` and
   ``lk_resp_entry``) follows the grant by a fixed latency. Register accesses
   to the table arrive on ``tbl_*`` (level request, ``tbl_ack`` a one-cycle
   pulse). A write goes to port 0 in a cycle in which port 1 reads no entry,
   so a lookup is held for that cycle. A read takes a port 1 cycle between
   lookups.

   A lookup is granted at most 17 cycles after its first word was accepted
   at edge 0. The word reaches the request unit at edge 1. An older lookup
   of the same port waits behind at most seven other ports and one register
   access, and this one behind seven more ports and one more access. The
   table samples the address two edges after the grant, so the entry is read
   by edge 19. ``tbl_req`` rises at least 5 edges after a ``reg_req`` that
   rose after edge 0 (a ``clk_reg`` edge, two synchronizer flops, then the
   decode), when that lookup has been requested. A write therefore waits
   while any port requested a lookup at the last edge (``lookups_seen``, a
   copy without reset, so that no flop with a reset reaches the table's write
   enable), for 15 cycles at most. The lookup is seen at edge 3, before
   ``tbl_req`` can rise. The write then reaches the table after the read, at
   edge 22 at the earliest when it waited the full 15 cycles.

``psfp_engine`` and ``psfp_meter``
   ``gate_q`` is ``gate_state`` registered at every edge. A slot lasts four
   cycles. A slot starts at the edge after the previous one ends, or at the
   first edge at which a request is visible while the engine is idle. A
   frame request loaded into a port's queue at edge 3 starts a slot at edge
   4 when the engine is idle. The choice at each slot start is: a register
   access or a refresh that has waited sixteen slots, else a frame or event
   request in round robin over the ports (starting after the port served
   last), else a register access, else a refresh. A refresh falls due every
   256 cycles and visits the meters in turn. After each reset the engine
   first runs one refresh slot for each of the 128 meters, back to back, and
   only then raises ``init_done``.

   A frame slot checks, in order: the request's error code, length against
   max SDU, the sampled gate bit, then the meter. The meter of a frame that
   failed a check is updated with length zero. ``vd_*`` and the event for
   the slot are registers loaded at edge S+5 for a slot that started at edge
   S, and ``evt_*`` at the pins at edge S+6. Event requests give their event
   and no verdict.

   The meter table (``psfp_sram_512x32``) holds four words for each meter.
   Port 1 reads the slot's meter and port 0 writes it back. Register
   accesses to the meter table arrive on ``mtr_*`` and take a slot each.
   ``time_now`` is the 16-bit core cycle counter used for the timestamps.
   The round robin of the engine and of the lookup starts at port 0 after
   reset, and the refresh timer starts at ``init_done`` with meter 0. A
   register access and a refresh that have both waited sixteen slots are
   served in that order, so a refresh can wait seventeen.

   A slot that starts at edge S runs as below. The read address of the
   first word comes straight from the slot choice made in the cycle before
   S, so the SRAM's own input register samples it. This is safe on port 1
   because a read never changes the table. Port 0 is driven from flops
   without reset.

   ===== ===================== =============================== ===============================
   edge  port 1 read sampled   captured or computed            port 0 write sampled
   ===== ===================== =============================== ===============================
   S     word 1 (ts, cf)       slot registers, T               
   S+1   word 0 (rates)        word 1                          
   S+2   word 2 (cbs, tc)      word 0, dt = T - ts             
   S+3   word 3 (ebs, te)      word 2, rate products           word 1 (ts)
   S+4                         word 3, committed bucket, green word 0 (register writes only)
   S+5                         ``vd_*``, ``mtr_ack``           word 2
   S+6                         ``evt_*`` at the pins           word 3
   ===== ===================== =============================== ===============================

   Each word is written one edge before the next slot, which starts at S+4
   at the earliest, reads it. The next slot on the same meter therefore
   always reads the previous slot's result from the SRAM, and no forwarding
   path is needed. Words 0, 2 and 3 are read only for slots that update or
   read the meter. Sums are held at 2^23, above both bucket limits, so the
   update is exact.

``psfp_out_gather``
   Assembles the words of each port (``rd_*``) into a 128-bit gather
   register, first word in bits 127:96. A beat is complete at four words or
   at a frame's last word. The output register takes one complete beat a
   cycle while it is empty or being transferred, express beats first, then in
   round robin over the ports. A port with ``rd_flush`` high is left out of
   the choice. ``rd_credit`` returns a beat's four slots when it leaves the
   gather register. ``eof_done`` and ``eof_done_preempt``
   pulse when a port's last beat of an express or a preemptable frame is
   transferred at the pins. The verdict channel picks
   one of the ports' ``vrel_*`` offers a cycle (express first, then round
   robin), raises that port's ``vrel_grant`` in the same cycle and loads
   ``out_verdict_*`` at the next edge.

``psfp_regs``
   The register side (``clk_reg``) runs the four-phase handshake at the pins
   and passes each access to the core side by a request and acknowledge
   through two-flop synchronizers. Address, write data and direction are held
   while the request is high, and read data while the acknowledge is high.
   The core side decodes the address and passes table accesses on ``tbl_*``
   and ``mtr_*``. ``core_rst_seen_n`` is the core reset pin synchronized to
   ``clk_reg``: while it is low, an access that the core has not yet
   acknowledged is withdrawn, and it is issued again after the core reset
   ends.
