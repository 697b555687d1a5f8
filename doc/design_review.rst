Design review
=============

The plan was reviewed twice against the requirements, and its revision B
part once more, by working concrete cases through it. Each row gives the
failing case, its severity, the change made or the reason for none, and the
test or run that covers it. Rows R1 to R9 come from the first review, S1 to
S6 from the second and B1 to B9 from the review of revision B. The revision
B bench cases named below are in the octets run of revision B's bench, which
passes in sign-off's bench check of revision B, and the octet model is the
engine model's extension in revision B's copy (Protocol models chapter).
Cases cover B1 to B7. B8 and B9 concern figures of the documents, which
``make check-doc-figures`` holds to one source in CI.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Frame B on the same meter as frame A in the next slot read the
       timestamp before A's write-back, so its multiply credited the interval
       twice and about twice CIR passed as green. The same after a refresh or
       a rate write.
     - high
     - Each meter word is written back one edge before the next slot reads
       it, in the order in which slots read, so every slot reads the
       previous slot's result.
     - engine model; bench runs ``test=meter`` and ``test=models``
       (cases E1 and E2)
   * - R2
     - One descriptor queue in start order held express frames behind a
       preempted frame, so they missed the verdict budget, and at depth 4
       the lane deadlocked.
     - high
     - Each class has its own reception register and queue, entered at the
       frame's end.
     - bench run ``test=preemption``
   * - R3
     - Verdicts of one port and class ran ahead of their frames' beats, and
       the writer, with one context for each, matched them to the wrong
       frames.
     - high
     - Verdicts and frames alternate on each context: preemptable verdict
       before the first beat, express verdict after the last beat.
     - the writer scoreboard of every bench run; ``test=backpressure``
   * - R4
     - Reading an express beat only once complete put ``out_valid`` at edge
       10 against a budget of 8.
     - high
     - Each express word is read in the cycle after it is written.
     - ``test=latency``, figure ``express_latency_cycles``
   * - R5
     - A request behind a slot grid phase or a refresh slot gave its verdict
       at edge 14 or 18 against a budget of 13.
     - high
     - A slot starts at once when idle, frames go before refreshes, and the
       slot reaches the pins six cycles after its start.
     - ``test=latency``, figure ``verdict_latency_cycles``
   * - R6
     - A core reset during a register handshake repeated a write, and a
       stale acknowledge completed the next read.
     - high
     - The register side owns each access, withdraws one that the core has
       not acknowledged, and each side waits to see the other idle.
     - ``test=resets`` (each reset at every phase of an access)
   * - R7
     - The channels between the SRAM rows could not hold the logic put in
       them (63% before halos), while the strips beside the SRAMs stood
       nearly empty.
     - high
     - A west strip holds the lane inputs and merge units, and the
       floorplan check holds every region to 55%.
     - floorplan check in CI
   * - R8
     - A 1,522-byte frame left 3 free words in a 384-word region, so eight
       ports ending such frames together stalled the lanes.
     - medium
     - Express region 64 words, preemptable region 448 words.
     - ``test=preemption`` (eight long frames together)
   * - R9
     - A frame killed by SMD-S shared one request with the new frame, so an
       event was lost.
     - medium
     - The kill is posted as its own request when the SMD is decoded.
     - merge model; ``test=errors`` and ``test=models``
   * - S1
     - Short preemptable frames after a long one filled a descriptor queue
       that held every frame until read-out, and lowered ``mac_ready``
       although the buffer had space.
     - high
     - A descriptor is freed at its verdict, which is kept in a header word
       in the frame's ring space.
     - ``test=preemption`` (short frames after long ones)
   * - S2
     - The gate was sampled at the slot, so traffic on other ports decided
       whether a frame passed.
     - high
     - The gate bit is sampled two edges after the frame's last word and
       travels with its request.
     - ``test=errors`` (a gate closing at edge 2 drops the frame, at edge 3
       it does not)
   * - S3
     - Frames dropped by the gate or another check still took tokens from a
       shared meter.
     - high
     - Only frames that pass the earlier checks debit tokens. The others
       update the meter with length zero.
     - ``test=meter`` (frames failing a check on a shared meter)
   * - S4
     - ``rst_core_n`` fell just before an edge at which the meter write
       flops load a write (S+4 for word 2 of a frame's meter, and every
       other write of frame, refresh and register slots). The write flops
       have no reset, but their D inputs are decoded from the slot stages
       and meter commands, which the core reset cleared asynchronously.
       Over paths of different depth the edge could load a write enable of
       1 with address and data bits from two writes, and the SRAM wrote that
       word, possibly into another meter's rates or burst sizes, which no
       update rewrites.
     - high
     - The flops that drive the filter and meter tables have no reset, and
       the state that their D inputs are decoded from is reset
       synchronously, one ``clk_core`` edge after the core reset, so each
       write is a whole word or none.
     - ``make check-table-inputs`` on the synthesized netlist, which also
       rejects an asynchronous reset or set on any flop ahead of a write
       flop's D input, and ``make check-table-inputs-bad`` with a bad
       netlist for each rule; ``test=resets``
   * - S5
     - After a core reset the time counter restarted while the stored
       timestamps stayed, which credited a burst wrongly.
     - high
     - After each core reset the engine sets every meter's timestamp to the
       current time before the lanes open.
     - ``test=resets`` (a meter's first frame after a core reset)
   * - S6
     - A core reset lost a verdict that the writer was waiting for, and the
       next frame's verdict was applied to the old frame.
     - medium
     - The buffer writer discards unfinished frames and pending verdicts of
       all contexts when ``rst_core_n`` is asserted.
     - ``test=resets`` with a writer model that obeys only this rule
   * - B1
     - With ``limit`` 1 (64 octets), a first frame of 65 octets after an
       opening passed, because only sum[18:6] was compared and 1 is not
       above 1, though rule 4 drops it (65 > 64).
     - high
     - The compare is exactly sum > 64 x ``limit``: sum[18:6] above the
       limit, or equal to it with sum[5:0] not zero. The Interface's
       example adds frames that cross the limit by one octet and that land
       on it exactly with L not a multiple of 64.
     - revision B bench, frames that cross the limit by one octet and frames
       that land on it exactly
   * - B2
     - The Specification's octet check omitted ``limit_en``, the latch and
       the earlier rules, so it discarded a frame whose limit was not
       enabled, and a frame dropped by rule 2 on a gate past its limit
       latched the gate.
     - medium
     - Rule 4 of the Interface is the one statement of the function. The
       Specification refers to it and writes the discard as
       ``gate_en & (latched | (limit_en & sum > 64 x limit))``, applied
       only when rules 1 to 3 pass, and the latch set as that crossing with
       ``~latched & latch_en & limit_en``.
     - revision B bench, frames with ``limit_en`` clear and frames too long
       for their maximum SDU on a gate past its limit
   * - B3
     - Which opening counted a frame depended on its check edge, which
       refresh slots and register accesses move and the pins do not show,
       so no testbench could predict the count of a frame that met a second
       opening.
     - medium
     - The Interface gives a window at the pins: an opening after the gate
       sample and at least 6 edges before the frame's verdict or event
       reaches the pins may or may not include the frame, a later one never
       does, and nothing else is free. The Specification keeps the check
       edge for the RTL.
     - revision B bench, openings at each edge from 4 to 13 after the last
       word of frames that wait 0 to 3 edges behind a refresh slot (50
       trials) or a meter access (90 trials), each judged against the
       window at its verdict edge
   * - B4
     - The slot registers are loaded at every slot start, also in a slot
       that serves a register access or a refresh, so a frame waiting on
       the gate could be counted in a slot that did not serve it. The
       enables of the new flops were not stated.
     - medium
     - Count write and restart-flag clear only in a frame slot that passes
       rules 1 to 4 with ``gate_en``, latch set only in a frame slot by a
       crossing, and the limit registers' clock gate enabled by their write
       decode or the core reset, so that the synchronous clear takes
       effect.
     - revision B bench, frames of all ports at the engine's full rate on
       gates whose limits equal the octets sent, so that refresh and meter
       read slots start with a frame waiting (case G1), and limits read
       after a core reset. Octet model.
   * - B5
     - A register reset during a write of ``GATE_LIMIT`` or
       ``GATE_LATCHED`` had no defined outcome.
     - medium
     - A write to 0x120 to 0x141 in flight when ``rst_reg_n`` falls is
       done once or not at all. The host writes it again after the reset,
       and a test accepts either outcome.
     - revision B bench, register reset in each phase of a gate register
       write
   * - B6
     - A core reset alone cleared every limit, so the gates ran without
       limits and the host could not tell.
     - medium
     - The core reset still clears the limits, latches and counts. It also
       sets bit 0 of ``LIMIT_STATUS`` (0x141), which reads 1 until the
       host writes 1 to it. The host clears the bit, writes the limits and
       reads the bit again.
     - revision B bench, core reset alone with limits set, and a clear of
       ``LIMIT_STATUS`` in flight at a core reset
   * - B7
     - The latch-clear row allowed either order of a clear and a frame,
       while the Specification made a clear at the frame's check edge act
       after the frame and the back-to-back row asked for slot order, so the
       documents disagreed for gate g latched, a clear, frame A crossing the
       limit and frame B after A.
     - low
     - A clear acts before the check of a frame that it meets, and the frame
       is judged with the state that the clear and the earlier slots left.
       A latches g again and B is dropped with code 11.
     - revision B bench, latch clears at each edge around a crossing frame
       followed by a second frame on the gate
   * - B8
     - The Engine section gave at least 17.6 Mframe/s and the Revision B
       section 17.3 Mframe/s.
     - low
     - The bound is stated once in the Engine section, 75 MHz / 4 x
       (1 - 1/17 - 1/64), about 17.3 Mframe/s, and revision B refers to it.
     - ``make check-doc-figures``: the derivation stands once, in the
       Engine section, no other bound figure stands, and revision B refers
       to the Engine section
   * - B9
     - The outline was given twice, in the Floorplan section and rounded in
       the revision B Area section.
     - low
     - The Area section takes the frozen core of the Floorplan section. With
       a synthesis estimate of the octet check (47,400 um2 with scan, 132
       clock gates rather than 64) revision B comes to about 47.7% against
       the 48% bar.
     - ``make check-doc-figures``: the Floorplan section's core is the
       flow's core, and the Area section's core, SRAM and free areas follow
       from it and the SRAM LEFs
