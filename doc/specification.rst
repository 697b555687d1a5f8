Osasco-PSFP specification
=========================

Osasco-PSFP (top module ``psfp``) is the receive side of an eight-port
industrial TSN switch, between the eight GbE MACs and the switch's shared
buffer writer. It merges 802.3br preemptable fragments back into frames,
checks the CRC of every mPacket, applies 802.1Qci stream filtering, gating
and metering to every frame, and hands the frames that pass to the buffer
writer on one 128-bit bus. It is one flat block in the sky130 high-density
library (sky130hd), timed at 75 MHz (13.333 ns) at the slow corner (ss,
1.60 V, 100 C).

Revision A has no per-gate octet limit. Revision B adds it in the same
outline and with the same pins. The behaviour at the pins is given in the
Interface chapter, the units and the signals between them in the
Microarchitecture chapter.

Data flow
---------

A port's words pass the lane input FIFO, the merge unit (SMD decoding,
fragment rules, CRC, byte count and packing into 32-bit words), the port's
buffer SRAM (written on port 0, read on port 1), a read capture register
beside the SRAM, the gather register of the port and the output register.
The stream filter entry is read when a frame starts and kept with the frame.
Each completed frame, each abandoned preemptable frame and each V or R
mPacket makes one request to the shared engine, in completion order. The
engine serves one request in each slot of four cycles, checks the frame,
updates its meter and returns a verdict to the port, which releases it on
the verdict channel in the order that the buffer bus requires.

==================== ====== =================================================
module               copies function
==================== ====== =================================================
``psfp_lane_rx``     8      lane input FIFO of two entries
``psfp_merge``       8      SMD decoding, fragment rules, CRC-32, packing
``psfp_port_buffer`` 8      buffer regions, reception registers, request
                            queue, verdict release, read side
``psfp_lookup``      1      stream filter table reads and writes
``psfp_engine``      1      slot arbiter, checks, verdicts and events
``psfp_meter``       1      meter table and the MEF 10.3 update
``psfp_out_gather``  1      gather registers, output and verdict arbiters
``psfp_regs``        1      register port and its clock crossing
==================== ====== =================================================

Port buffer
-----------

Each port has one 512 x 32 SRAM with two regions.

The express region (words 0 to 63, 256 bytes) is a ring that an express frame
passes through. A word is read in the cycle after it is written, because the
read port has twice the write rate of a lane. The ring only fills when the
bus is held by ``out_ready`` or by other ports.

The preemptable region (words 64 to 511, 1,792 bytes) is a ring of whole
frames. Each frame takes a header word followed by its data, and is read
only after its last fragment and its verdict. A frame's descriptor is freed
when the verdict is written into the header, so the number of frames that
wait for the bus is limited by the region's space alone, and short frames
behind a long one never stall the lane. A 1,536-byte frame takes 385 words,
which leaves 63 words (252 bytes) for the next frame, about 150 cycles of
line-rate arrival while the long frame's verdict is formed.

Frames of either class longer than 1,536 bytes are dropped as too long. The
mCRC bytes of a fragment are written and then overwritten by the next
fragment, because the frame's byte count steps back by four at an mCRC and
the byte mask keeps the earlier bytes of a shared word.

Engine
------

A slot serves one frame, one event, one register access to the meter table
or one meter refresh. A waiting frame goes first, in round robin over the
ports, unless a register access or a refresh has waited sixteen slots. A
refresh falls due once in 256 cycles, one slot in 64, and register accesses
take at most one slot in 17. Frame and event requests therefore get at least
75 MHz / 4 x (1 - 1/17 - 1/64), about 17.3 Mframe/s, against the
11.9 Mframe/s of eight lanes of minimum frames at line rate, and neither
register accesses nor refreshes starve.

The gate bit of a frame is sampled at a fixed edge after its last word and
travels with its request, so traffic on other ports never changes a frame's
gate result. Only frames that pass the CRC, assembly, length and gate checks
take tokens from their meter. The meter of a frame that failed a check is
updated with length zero, which gives the same buckets as if that slot had
not touched the meter, since crediting is additive and saturation is
monotonic.

Meter pipeline
--------------

The update of the Interface chapter's Meters section is spread over the
slot. The slot reads the meter's four words on SRAM port 1, one a cycle from
its start edge, timestamp first and rates next, so that the elapsed time and
the rate products are formed while the buckets are still being read. It
writes each word back on port 0 one edge before the next slot can read the
same word, since the next slot starts four edges later at the earliest and
reads its words in the same order. Back-to-back slots on one meter, a frame
after a refresh of its meter and a frame after a register write to its
meter therefore see exactly the state that a sequential update would give,
without a forwarding path. The plan forwarded the state between slots
instead; writing back in read order makes that unnecessary.

Latency budgets
---------------

Cycles count from the edge at which the word is accepted at the pins.

================================================== =====
express beat                                       edge
================================================== =====
lane input FIFO head                               1
merge and CRC registers                            2
word written (SRAM port 0)                         3
word read (SRAM port 1)                            4
read capture                                       5
gather register complete                           6
output register, ``out_valid``                     7
================================================== =====

The budget is 8.

================================================== =========== =============
verdict                                            engine idle refresh began
                                                               at edge 3
================================================== =========== =============
lane input FIFO head                               1           1
last CRC and length                                2           2
request queue entry, gate bit sampled              3           3
slot start                                         4           7
verdict register in the engine                     9           12
``out_verdict_valid`` and ``evt_valid``            10          13
================================================== =========== =============

The budget is 13. A slot leaves six cycles from its start to the verdict at
the pins.

Memories
--------

================ ================================== ===== ================ ===============
use              macro                              count read port        write port
================ ================================== ===== ================ ===============
port buffer      sky130_sram_2kbyte_1rw1r_32x512_8  8     1, output side   0, merge side
meter table      sky130_sram_2kbyte_1rw1r_32x512_8  1     1, engine        0, engine
stream filter    sky130_sram_1kbyte_1rw1r_32x256_8  1     1, lookup and    0, register
table                                                     register reads   writes
================ ================================== ===== ================ ===============

The macros are 683.1 x 416.5 um and 479.8 x 397.5 um. They take the address
at the rising edge and give read data after the falling edge (0.38 to 0.53 ns
typical). A read therefore leaves 13.333 - 6.667 - 0.58 - 0.4 - 0.3 = 5.4 ns
(half period, access with its 10% derate, uncertainty and setup) for the wire
into the capture register, which is placed beside the data pins. A word
written in one cycle is read at the earliest in the next. The macros have a
typical Liberty view only, so the sign-off derate on them is 10%, and every
figure that rests on them is an estimate. Their 0.04 ns slew limit on address
and mask pins is met by no cell of the library, so synthesis, layout and
sign-off read copies of the views that hold those pins to 0.5 ns, the views'
own default limit. Their pins are on met3 and met4 and
they block met1 to met4, so every signal passes between them.

The flops that drive the write ports of the filter and meter tables have no
reset, and no flop whose output reaches their D inputs has an asynchronous
reset or set. The state that the writes are decoded from is reset
synchronously, by a flop that samples ``core_rst_n`` at each ``clk_core``
edge (the engine's slot stages and meter commands, the register port's filter
request), or has no reset and is cleared while no filter request is up (the
lookup's taken flag, write wait and copy of the lookup requests). A core reset therefore changes the
write inputs only at clock edges. At the first two edges after it is
asserted, the write flops can still load a write of the slot or access in
progress, each time one whole word, and never a word mixed from two writes.
The tables keep their contents through either reset. ``make
check-table-inputs`` holds the synthesized netlist to this, from each write
pin through its flop to the flops behind that flop's D input.

Clocks and resets
-----------------

``clk_core`` enters at the middle of the south edge and drives one tree for
every register and the ten SRAMs, with insertion delay at most 3.5 ns and
skew within 0.7 ns at every corner, because the MAC and buffer-writer trees
are balanced to it. ``clk_reg`` drives the register port's registers, which
stand in the table row with the engine, and its synchronizers.

The ``clk_core`` tree follows the floorplan. A root buffer beside the pin
drives one wire up the column gap to a hub halfway between the south channel
and C0. The channels within 600 um of the pin (the south channel and C4) take
their feed buffers from that wire at their own height. At the hub, one feed
buffer for each other channel and each side of the gap drives a wire up or
down the gap to that channel and along it. Along the channel the feed drives
segment buffers and up to twelve of the channel's clock gates on its side,
those nearest the gap. Further groups of up to twelve gates along the
channel take feed buffers of their own beside it, from the same wire, which
revision B's 33 octet-count gates in C3 need. Each segment buffer drives up
to twelve leaf buffers, and each leaf buffer a cluster of at most 24
register or SRAM clock pins within an 80 um strip and 160 um along it. A
cluster of six pins or fewer takes a clkbuf_8 leaf, and a larger one a
clkbuf_16. Every clock gate is moved to the middle of its registers before
the tree is built. A gate with more than one cluster drives a buffer beside
it, which drives leaf buffers over the gate's registers in the same way,
and a gate with one cluster drives its leaf buffer itself.

The root's wire, the feeds' wires and the segment buffers' wires are held to
met3 and met4. The tree is
balanced in two passes on estimates from the kit's extraction rules.
The first puts delay buffers ahead of the feeds of the channels that the
tree reaches early, and then ahead of each segment buffer and clock gate
along them, one stage a round, until the latest pin below each is within
0.25 ns of the latest of the whole tree. The second adds delay
buffers, a round at a time for up to eight rounds, ahead of each leaf net
whose registers or SRAM pins are clocked more than 0.2 ns ahead of that
latest pin, and takes out again any that would carry its pins more than
0.05 ns past it.

``clk_reg`` has a tree of its own. Its registers lie at both ends of the
table row, 1,100 um apart. A clock gate of ``clk_reg`` is copied for every
group of its registers within 200 um, and each copy stands amid its group. A
copy drives up to four registers itself, and more through a leaf buffer.
Synthesis of the present RTL puts no gate on ``clk_reg`` (run record r18),
where that of the RTL before its repairs put five. The registers without a gate
take leaf buffers over clusters as above. Each group of gate copies
and leaf buffers within 200 um takes a branch buffer, a hub buffer at the
median of the branches drives the branch buffers, and a root buffer beside
the pin drives the hub. The root's and the hub's wires are held to met3 and
met4, and the same balance passes follow.

Two earlier trees missed the insertion limit. One let the tool build three
levels below a buffer at each end of a channel: 4.162 ns at ss in runs/r11.
The next fed every channel from the hub and balanced with strings of delay
buffers ahead of the leaves, on estimates from the wire values alone. The
routed tree came out 0.16 ns later than its aim, and the delayed branches up
to 0.4 ns later (3.809 ns and 0.770 ns of skew in runs/r12). The tree of
run record r13 met the limits for revision A's ``clk_core`` only: one gate
and one hub over both ends of the table row left ``clk_reg`` at 3.625 ns,
and revision B's gates on two feeds left its ``clk_core`` at 3.531 ns. The
present tree is that of run record r14; its figures on the latest routed
layouts are in run records r21 (revision A) and r24 (revision B) and in the
integration notes.

Insertion delay is the late arrival from the clock pin at each register and
SRAM clock pin, derates included. Skew is the spread of those arrivals over
one clock at one corner. Both are measured on the routed layout at the slow
and fast corners in both modes.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. The core reset is also synchronized into
``clk_reg`` so that the register side can withdraw an access that the core
will not finish. The minimum reset length of three ``clk_reg`` cycles covers
that synchronizer (two ``clk_reg`` edges) with one edge of margin, and nine
``clk_core`` edges, more than the core's two-flop synchronizer and the three
edges that the table-driving flops need to leave their write state.

After a core reset the engine runs one refresh slot for each of the 128
meters without credit, 512 cycles, before the lanes open. The time counter
restarts at the reset, so without this pass a stored timestamp from before
the reset would give a wrong elapsed time.

Test
----

All flops are scan flops. Clock gates are sky130 ``sdlclkp`` cells behind
``psfp_clock_gate``, with their test enable on ``scan_en``. One gate stops
each port's merge unit while its lane is idle. In test mode the reset
synchronizers are bypassed from the pins and the SRAM chip selects are held
inactive. Eight chains are stitched by placement: chains 0 to 6 hold the
``clk_core`` flops, balanced within 1%, and chain 7 the ``clk_reg`` flops. No
chain ends on a synchronizer's first stage, and every chain ends on a flop
with a reset, so that ``scan_out`` is known after reset in functional mode.
``scan_en`` and each reset reach their pins through a buffer tree of at most
24 loads a buffer. The trees are built with 22 loads a buffer, because
antenna repair adds diodes to their nets later (one net of 23 flops took two
in runs/r11).

Floorplan
---------

The outline is a rectangle of 1.6:1, taller than wide, with the MAC lanes on
the west edge, the buffer bus on the east edge and every other pin on the
south edge. Utilization is standard-cell area (taps, fill and decap
excluded) over the core area less the SRAM footprints. It is 43.5% in
revision A, so the core area is the SRAM area (2.75 mm2) plus the cell area
divided by 0.435.

The eight port buffers stand in four rows of two, with a fifth row that
holds the two tables between the second and the third. Rows of port buffers
face each other in pairs, so that each SRAM's write side faces a write
channel and its read side a read channel. No region's cell density may
exceed 55%.

The outline is fixed at RTL freeze by the specification's limits: a die of
at most 4,150,000 um2, which is 43.5% for the routed cell area of
566,465 um2 beside 2,751,559 um2 of SRAM. On the row and site grid it is a
die of 1610.36 x 2574.56 um with a core of 1589.76 x 2551.36 um. Revision B
keeps it, with every pin.

A cut through an SRAM row offers about 715 vertical tracks (met2, and met4
between its straps) in the west strip, the column gap and the east strip
together, whatever their widths, because the SRAM columns take the rest of
the core. A channel offers about three horizontal tracks per micron. The
nets that must cross each row come from the data flow: every port's read
data to the gather, the merge units' requests to the request units beside
the engine, the south pins' wires to the registers and the engine, and each
port buffer's nets between its write and read sides. With the tables in the
south row, every port's requests cross every row below it. With the tables
in the middle row, none crosses more than two rows. The counts come from
``scripts/route_cuts.py`` (``make route-report``) and are listed in the run
records.

The widths, from the west:

=================== ========= ==========================================
part                width     holds
=================== ========= ==========================================
west strip          75.4 um   lane inputs and merge units, fenced by port
                              beside each port's pins, reaching 280 um
                              into the channel beside them
SRAM column         683.1 um  port buffers 0, 2, 4, 6 and the filter table
column gap          37.7 um   vertical wires and the clock trunk
SRAM column         683.1 um  port buffers 1, 3, 5, 7 and the meter table
east strip          110.4 um  gather registers, output and verdict mux
=================== ========= ==========================================

and the heights, from the north:

=================== ========== ==========================================
part                height     holds
=================== ========== ==========================================
C0                  42.9 um    read capture of ports 0 and 1
rows 0-1            416.5 um   port buffers, write side to C1
C1                  101.0 um   write control of ports 0 to 3
rows 2-3            416.5 um   port buffers, write side to C1
C2                  94.1 um    read side of ports 2 and 3, engine region
table row           416.5 um   filter table, engine logic, meter table
C3                  94.1 um    engine region, read side of ports 4 and 5
rows 4-5            416.5 um   port buffers, write side to C4
C4                  101.0 um   write control of ports 4 to 7
rows 6-7            416.5 um   port buffers, write side to C4
south channel       35.7 um    read capture of ports 6 and 7
=================== ========== ==========================================

Revision B's layout takes C2 and C3 27.6 um taller, 121.6 um each, and C1
and C4 as much shorter, 73.3 um each, so that its larger engine has room in
the engine region; the rows between move with the channels and the screens
below with their rows, and the outline, every pin and all other settings
are revision A's (``flow/settings_revb.mk``, run record r24). Revision B's
RTL patch also loads each storage word of the request units through a clock
gate of its own (Microarchitecture chapter), which takes their hold
multiplexers, about 24,000 um2 in synthesis, out of the engine region.

The engine region holds the engine, the lookup, the registers and the
request units of all ports. It takes the table row's band and the halves of
C2 and C3 beside it, short of a 14 um band along the port rows where their
read capture stands. The gather is fenced in the east strip within 500 um of
the die's middle and reaches 150 um into C2 and C3, and the out pins lie
within 300 um of the middle, so that each port's read data meets the bit
slices near the middle rather than along the whole strip.

Global placement keeps three kinds of stretch below full density
(screens): C3 under the meter table's write port (data pins at x 897 to 1102
on its foot), from x 780 to 1120 at 30%, where the engine's meter logic, the
request units, port 5's read side and the channel's through traffic meet;
the west halves of C1 to C4 (x 150 to 600), beside the west column's write
pins, at 30%; and C3's east end with the east strip beside it (x 1,380 to
1,600 um, y 940 to 1,115 um), where C3's wires turn into the strip past port
5's read pins and the meter table's corner, at 35%. The flow's settings name
the run record behind each screen. The paths that the screens push apart
are repaired on the global routes only where they are under -0.5 ns, since
that estimate reads about 0.9 ns below sign-off's extraction. Where the
router takes a net far round its pins, the ECO stage takes its wires away
and routes it again with a greatest length, and then recovers area by
downsizing cells with setup slack.

On revision A's layout (run record r21) the global route overflows by 5,085
tracks, and the router's count is 0 at the end of the detailed-route stage
and after the repair and ECO stages. The lane fences fill the west strip to
75.9% and the engine the table row to 74.6%, over the 55% above. Revision
B's larger engine does not fit revision A's floorplan (run record r21).
With C2 and C3 34.5 um taller (run record r23) its table row was 80.9% full
and its west strip 78.9%, its global route overflowed by 9,260 tracks, and
its route ended with 2,866 violations, most where C2 crosses the meter
table's north-west corner and in C3 between the meter table's write pins
and port 5's read pins. With the request units' clock gates and C2 and C3
27.6 um taller (run record r24) the table row is 71.7% full and the west
strip 72.8% at placement, and the detailed-route stage ends with 0
violations; the repair and ECO stages that follow leave 21 and 26. The floorplans tried
and why each changed are in run records r08, r10, r15, r16, r21, r23 and
r24.

SRAM top edges sit 0.8 um above a multiple of 6.9 um, a grid that routes into
their top pins, and each SRAM has a 6 um keep-out. The channel heights are a
grid step short of a multiple of 6.9 um, so that no height is lost to that
grid. C0 and the south channel hold little more than the read capture, so
global placement keeps them to 25% density, except at their west ends where
the lane fences reach. Soft blockages of 30 um cover the mouths of the
channels where they meet the strips and the gap. Lane pins lie in the band
of their port's SRAM row, and the out pins are interleaved by beat slot.
Every port that switches has a buffer beside its pin.

Signals route on met1 to met4. Power uses met1 rails, met4 straps and met5
straps, and reaches each SRAM's ring from met5. A met4 strap stands every
54.28 um, each net's 108.56 um apart, since the straps and their vias take
tracks in the strips and the gap, where every net between the SRAM rows
runs (run record r21). The grid is fed at the ends of
its met5 straps on the west and east edges, and the static drop stays within
2% per rail with 5 mW for each SRAM. The core straps stop 4 um short of every
SRAM, so that the SRAM pins on its edges can be reached on met4.

RTL freeze
----------

The RTL of revision A is frozen at commit ``ef2f2a7``, the last change that
the whole sign-off runs called for (the request unit's room, taken from its
counts alone). A later change to ``rtl/`` needs a reason from a report, a
review or a failing test, named in its commit message. Revision B's octet
limit comes as a patch on this RTL.

Revision B
----------

Revision B adds the per-gate octet limit, which revision A ships without.
This section and the Revision B section of the Interface chapter apply to
revision B only, and every other section of this chapter applies to both.
Each of the 32 gates counts the octets that it admits from its opening and,
past its configured limit, discards frames and, if enabled, latches itself
closed until software clears it. The RTL of revision B is a patch on
revision A's frozen RTL, built in revision A's outline with every pin in
place. It needs no new pin, and its registers take the addresses 0x120 to
0x15F that revision A reserves.

Octet check
~~~~~~~~~~~

The check sits in the engine's check stage, the cycle from a slot's start
edge S to S+1, after the max SDU and gate checks and ahead of the judgement
registers, which are loaded at S+1 as in revision A. A frame that it
discards is loaded there as failed, with code 11 and length zero. The meter
uses the length first in its bucket stage (word 2 captured at S+3), so a
discarded frame updates its meter with length zero and takes no tokens, and
the verdict and event registers at S+5 treat it as any other failed frame.
The slot stays four cycles long, and no stage is added.

Each gate has the following state:

================= ===== ====================================================
item              bits  function
================= ===== ====================================================
count             18    octets admitted since the opening, held at 262,143
restart flag      1     set by an opening, the count is then taken as zero
limit register    14    ``limit`` (64 octets a unit), ``latch_en``,
                        ``limit_en``
latch             1     gate latched closed
previous sample   1     ``gate_q`` of the edge before, to find openings
================= ===== ====================================================

The function is rule 4 of the Interface chapter's Revision B section, which
this section maps onto the engine. In the check cycle the slot's gate
number, registered at S from the filter entry, selects the gate's count,
restart flag, limit register and latch. The check forms the 19-bit sum of L
and the count (zero when the restart flag is set) and compares it exactly
with 64 x ``limit``. The sum is greater when sum[18:6] > ``limit``, or when
sum[18:6] = ``limit`` and sum[5:0] is not zero. The six low bits cannot be
left out, because a first frame of 65 octets must be dropped at ``limit`` 1.
When rules 1 to 3 pass, the check gives

.. code-block:: text

   discard = gate_en & (latched | (limit_en & sum > 64 x limit))
   set     = gate_en & limit_en & (sum > 64 x limit) & ~latched & latch_en

where ``latched`` is the gate's latch after any clear written at the same
edge (see below). A frame that fails rule 1, 2 or 3 neither discards by this
rule nor sets the latch.

Revision A loads its slot registers at every slot start, also when the slot
serves a register access or a refresh (``take_frame`` 0), so the gate number
and length of such a slot belong to a frame that is still waiting. Every
write of the octet state is therefore enabled as follows, at the slot's
write edge S+1:

- The count is written with the sum (held at 262,143) and the restart flag
  is cleared only in a frame slot (``slot_frame``) whose frame passes rules
  1 to 4 and has ``gate_en``.
- The latch is set only in a frame slot, by ``set`` above.
- A limit register is written only by the write decode of its address, and
  a latch is cleared only by a 1 in its bit of a ``GATE_LATCHED`` write.

A clock gate in front of these flops is enabled by every term that writes
them, the core reset included. For the limit registers that is their write
decode or the core reset, because without the reset term their synchronous
clear would never reach them.

An opening sets the restart flag at the edge after it is sampled, where
``gate_q`` is 1 and the previous sample 0.

The count is read and written back within one cycle, so no slot holds a copy
of it and no bypass is needed. The next slot starts at S+4 at the earliest
and selects at S+4 to S+5, so back-to-back slots on one gate read the
values that the previous slot wrote at S+1 from the registers themselves,
and see exactly what one slot after the other gives. Three other changes
can take effect at a slot's write edge S+1:

- An opening that sets the restart flag at S+1 wins over the frame's clear,
  so the frame stays in the count of the earlier opening. A frame is
  therefore counted in the last opening at or before edge C-2, where C = S+1
  is its check edge. C is edge 5 after the frame's last word with the engine
  idle, edge 8 behind a refresh slot that began at edge 3, and later while
  other requests wait. The Interface chapter gives the freedom that this
  leaves at the pins.
- A latch clear written at S+1 acts before the frame. The check sees the
  latch masked by the clear, and the frame's ``set`` wins over the clear at
  that edge, so the frame is judged as if the clear had come first.
- A limit register written at S+1 is used from the next slot on, so the
  write acts after the frame.

The octet model of the Protocol models chapter extends the engine model by
the check. It holds the count, restart flag, limit register and latch of
one gate with small ranges, frames of two lengths on that gate, openings
and closings of the gate at any edge, and limit writes and latch clears at
any edge. Its reference applies each frame at its check edge by rule 4 and
the order above for changes at the same edge, and the model checks that the
count and latch after each slot equal the reference, also for back-to-back
slots on the gate.

The limit registers sit beside the counts in the engine. The core side of
the register port writes and reads them, ``GATE_LATCHED`` and
``LIMIT_STATUS`` in its decode cycle, as it reads the identification
register, so these accesses take no slot. A core reset clears the limit
registers and latches, and sets the restart flags and the flop behind bit 0
of ``LIMIT_STATUS``, at every ``clk_core`` edge while it is asserted. These
flops therefore need no asynchronous reset, and the nine edges of the
minimum reset length are enough. The counts and previous samples have no
reset, because the restart flags mask the counts and ``gate_q`` is loaded
through the reset. The new flops join scan chains 0 to 6.

Timing
~~~~~~

The check adds to the cycle from S to S+1 a select of one in 32 (three
cell levels), an add of 18 and 11 bits, the compare and the check order,
where revision A had only the max SDU compare and the order. By an estimate
from the slow-corner cell delays the path is about 9 ns from the clock, and
the exact compare adds one cell level to it, of the 12.9 ns that the cycle
leaves after uncertainty. The sum also fans out to 576 count flops, and the
write enables to 32 clock gates.

The latencies and the frame rate follow as in revision A:

- An express beat does not pass the engine. It leaves at edge 7, within 8.
- A verdict is loaded at S+5 and reaches the pins at S+6: edge 10 with the
  engine idle and 13 behind a refresh slot that began at edge 3, within 13.
- The frame rate bound of the Engine section holds, because accesses to the
  gate registers take no slot.

Area
~~~~

The added logic is estimated from the library's cell areas: 26.28 um2 for
a scan flop, 274 um2 a bit for a select of one in 32 (ten four-input and
one two-input multiplexers) and 18.77 um2 for a clock gate.

=============================================== ====== ==========
part                                            cells  area (um2)
=============================================== ====== ==========
flops: counts 576, limit registers 448,         1,120  29,400
latches, restart flags, previous samples 96
select for the check, 34 bits                   370    9,300
select for register reads, 14 bits, decode      200    4,400
clock gates for the counts and limit registers  64     1,200
add, compare, hold at 262,143, check order      150    1,300
flag, latch and write-enable logic              250    1,300
total                                           2,150  46,900
=============================================== ====== ==========

That is 8.3% of revision A's routed cell area (566,465 um2), near the 8%
of logic that the requirements expect. A synthesis of the octet check gave
about 47,400 um2 with scan. It inferred 132 clock gates of about 9 bits each
rather than 64, which adds about 1,240 um2 at most, and the flop of
``LIMIT_STATUS`` adds 26 um2. The estimate below takes all three, about
48,700 um2, as an upper bound.

Revision A grew by about 15% from its sizing synthesis (432,228 um2, plus
about 62,400 um2 when its 9,972 registers become scan flops) to its routed
layout, by repair and the clock, scan and reset trees. With the same growth
revision B adds about 55,700 um2.

The core of the outline that the Floorplan section fixes, 4,056,050 um2,
leaves 1,304,491 um2 beside the 2,751,559 um2 of SRAM. Revision A fills
43.4% of it. The bar of 48% allows 626,156 um2, 59,691 um2 more than
revision A. Revision B at about 622,200 um2 comes to 47.7%, a margin of 0.3
points (about 4,000 um2), so the estimate leaves little room for error. The
added cells are placed with the engine in the engine region, and the
floorplan check holds revision B's final layout to the 55% cap per region
(``make check-layout-revb``). Revision
B's routed layout of commit 36f9dc7 had 640,846 um2 of cells, 49.1%, over
the bar by 14,690 um2, on a route that is open (run record r23). Its layout
of commit 20a20c7, with the request units' clock gates, has 654,722 um2,
50.2% (run record r24).
