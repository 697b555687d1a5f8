Integration
===========

``psfp`` is delivered as one flat hard block in sky130hd. It sits on the
receive side of the switch, with the eight MAC lanes on its west edge, the
buffer writer's bus on its east edge, and the gate scheduler, the statistics
block, the register host, both clocks, both resets and the scan pins on its
south edge. Nothing connects on the north edge. The die is 1610.36 x
2574.56 um, which the specification's Floorplan section fixes for both
revisions, with every pin.

Revision A's layout in that outline routes clean and is signed off (run
record r21); revision B's route is open, with 26 of the router's violations
(run record r24). The
edge, layer and position of every pin are
those of the layout of commit 5829aa4, which revision B copies pin for pin,
and they stay as they are. Every figure that is measured on a layout names
its run record. Figures from run record r07 were taken in the first, larger
outline (1672 x 2675.2 um).

Pins
----

Signal pins are on met3 on the west and east edges and on met2 on the south
edge. Each switching pin meets one ``sky130_fd_sc_hd__buf_4`` beside it,
which the flow keeps from resizing, and the two clock pins feed the root
buffers of their trees. The chip therefore sees one buffer input on each
input pin and one buffer output driving each output pin.

=========== ================================================ ====== =========================================
edge        pins                                             count  placement
=========== ================================================ ====== =========================================
west        ``mac_valid``, ``mac_ready``, ``mac_data``,      288    by port, port 0 at the north. Each port
            ``mac_sop``, ``mac_eop``, ``mac_odd``,                  takes a band level with its own SRAM row
            ``mac_smd``, ``mac_frag``, ``mac_handle``,              (the west port of a row the upper half)
            ``mac_err``                                             and the flow orders its 36 pins in it
east        ``out_data``                                     128    over 600 um centred on the edge, four
                                                                    beat slots interleaved (bits j+96, j+64,
                                                                    j+32 and j side by side)
east        ``out_valid``, ``out_ready``, ``out_sof``,       19     in the middle of the ``out_data`` span
            ``out_eof``, ``out_bytes``, ``out_port``,
            ``out_express``, ``out_verdict_*``
south       ``clk_core``                                     1      middle of the edge
south       ``scan_in[0:6]``, ``scan_out[0:6]``              14     the two ends of chain i under the i-th
                                                                    of seven equal stripes of the core
south       ``gate_state``, ``evt_*``, ``reg_*``,            134    along the edge, placed by the flow
            ``clk_reg``, ``rst_core_n``, ``rst_reg_n``,
            ``scan_en``, ``test_mode``, ``scan_in[7]``,
            ``scan_out[7]``
=========== ================================================ ====== =========================================

In the layout of commit 5829aa4 (run record r10) the lane bands lie as
follows (centres of the outermost pins, in um from the south edge):

===== ================ ===== ================
port  band (um)        port  band (um)
===== ================ ===== ================
0     2320.5 to 2438.8 4     804.1 to 1024.4
1     2068.9 to 2157.3 5     604.2 to 737.5
2     1835.0 to 1935.6 6     416.5 to 492.7
3     1545.3 to 1605.1 7     135.0 to 253.3
===== ================ ===== ================

The Pin map chapter lists every pin of that layout with its edge, layer,
position and order along the edge, and the span of each bus. It was written
by ``scripts/pin_map.py`` from the DEF of that layout's pin stage. From
commit dff7b9f the pin stage places every pin of revision A exactly where
the chapter puts it, fixed, and revision B copies them, so every build gives
these pins. Layouts built before that commit, release 1.0 among them, took
the south pins from the pin placer, which put them in different places from
one build to the next, so their south pins can differ from the chapter. The
supply pins are described under Power.

Clocks
------

======== ========= ========== ==============================================
clock    frequency period     ports
======== ========= ========== ==============================================
clk_core 75 MHz    13.333 ns  every other port
clk_reg  25 MHz    40 ns      register port and scan chain 7, asynchronous
                              to ``clk_core``
======== ========= ========== ==============================================

In shift mode both clock pins take the same 25 MHz tester clock. The
constraints of both modes give 0.4 ns of setup and 50 ps of hold
uncertainty.

The block's own trees have an insertion delay of at most 3.5 ns and a skew
within 0.7 ns by the specification, and the MAC and buffer-writer trees are
balanced to the insertion delay at the clock pins. Insertion delay is the
late arrival from the clock pin at each register and SRAM clock pin,
derates included. The clock-tree check (``make clock-tree``) read these
on revision A's routed layout of run record r21 (read in run record r23)
and on revision B's of run record r24; revision A's route is closed, and
revision B's is open with 26 of the router's violations:

======== ======== ======== ============= =========== ========
clock    revision corner   earliest (ns) latest (ns) skew (ns)
======== ======== ======== ============= =========== ========
clk_core A        ss       2.913         3.328       0.416
clk_core A        ff       1.110         1.350       0.240
clk_reg  A        ss       2.308         2.477       0.169
clk_reg  A        ff       0.915         0.993       0.078
clk_core B        ss       3.269         4.184       0.915
clk_core B        ff       1.224         1.626       0.401
clk_reg  B        ss       2.503         2.680       0.177
clk_reg  B        ff       0.987         1.101       0.114
======== ======== ======== ============= =========== ========

Shift mode reads the same figures. Revision A's trees meet both limits.
Revision B's clk_core reaches 4.184 ns at ss, over the 3.5 ns limit, with
0.915 ns of skew, over 0.7 ns, behind the request units' clock gates, on a
layout whose route is open, so its figures will move; a chip's trees can be
balanced to revision A's figures only.

Port budgets
------------

Input and output delays count from the clock edge as it reaches the block's
registers (the constraints take the register nearest the mean clock
arrival as the reference pin), not from the clock pin. They hold as stated
when the outside registers are clocked by a tree balanced to the block's
insertion delay. Every minimum delay is 0 ns.

======================================================= ======== =========== ============
pins                                                    clock    input delay output delay
======================================================= ======== =========== ============
``mac_*`` inputs                                        clk_core 5.3 ns
``mac_ready``                                           clk_core             5.3 ns
``out_ready``                                           clk_core 6.7 ns
``out_*`` outputs                                       clk_core             6.7 ns
``gate_state``                                          clk_core 6.0 ns
``evt_*``                                               clk_core             6.0 ns
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` clk_reg  16 ns
``reg_ack``, ``reg_rdata``                              clk_reg              16 ns
``scan_in[0:6]``, ``scan_en``, ``test_mode``            clk_core 5.333 ns
``scan_out[0:6]``                                       clk_core             5.333 ns
``scan_in[7]``                                          clk_reg  16 ns
``scan_out[7]``                                         clk_reg              16 ns
======================================================= ======== =========== ============

These are the functional-mode constraints. In shift mode every port of
either clock has 16 ns in and out (40% of the 40 ns tester period). The
reset pins are bounded to 13.333 ns from the pin to their synchronizers and
have no removal check, so a reset can be released at any time against
either clock. The block was timed with a ``sky130_fd_sc_hd__buf_4`` driving
each input and 0.010 pF on each port. A weaker driver or a larger load
needs the chip's own timing run with the Liberty model.

Run record r07 met every budget, with a skew of 0.34 ns between the port
registers. The whole sign-off runs of run records r21 and r22 timed these
budgets in both modes on revision A's layout in the frozen outline, and
those of run records r23 and r24 on revision B's, and met them.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer inside the block. Each must stay low for at least
three ``clk_reg`` cycles (120 ns, which covers nine ``clk_core`` cycles)
with both clocks running. They can be asserted in either order and can
overlap. Neither clears the filter or meter table.

================ ===================================== ====================================
reset            while low                             after the release
================ ===================================== ====================================
``rst_core_n``   ``mac_ready``, ``out_valid``,         one refresh of each meter (at most
                 ``out_verdict_valid`` and             520 ``clk_core`` cycles), then
                 ``evt_valid`` are 0. Every word,      ``mac_ready`` rises and bit 0 of
                 fragment, frame, verdict and event    the status register (0x101) is set
                 inside the core is discarded. The
                 register side keeps working, and an
                 access that the core had not
                 acknowledged is withdrawn
``rst_reg_n``    ``reg_ack`` is 0. An access that the  the register side takes the next
                 core had begun is finished inside,    request once the core is idle
                 and its acknowledge is discarded.
                 The core keeps working
================ ===================================== ====================================

An access that a core reset withdrew is issued again after the release,
and one that the core had acknowledged is completed at the pins and never
repeated. A table access made during the meter pass waits for the pass.

Neighbours
----------

Buffer writer. The writer keeps one context for each port and class, 16 in
all, named by ``out_port`` and ``out_express`` for beats and by
``out_verdict_port`` and ``out_verdict_express`` for verdicts. Its duties
follow from the order rules of the Interface chapter's Buffer bus section:

- A preemptable frame is sent whole after its verdict, which comes before
  its first beat or in the same cycle. A preemptable frame that is dropped
  sends its verdict (``out_verdict_pass`` 0) and no beats.
- An express frame is cut through. Its verdict comes after its last beat
  has been transferred, and the next express frame's first beat comes at a
  later edge than that verdict. On a verdict with ``out_verdict_pass`` 0 the
  writer discards the frame's beats, which can hold up to 1,536 bytes and
  up to four undefined bytes more.
- Each context therefore has at most one verdict outstanding, and verdicts
  and frames alternate on it.
- Verdicts have no backpressure and come at most one a cycle, so the writer
  must accept one in any cycle. Beats are held by ``out_ready``, and beats
  of different ports and classes interleave.
- When ``rst_core_n`` is asserted, the writer must abandon the unfinished
  frames and pending verdicts of all 16 contexts, because the verdicts of
  frames that were inside the block are never sent.

With ``out_ready`` high, line-rate traffic on all eight lanes never lowers
``mac_ready``. A writer that holds ``out_ready`` low throttles the MACs.

Statistics block. ``evt_valid`` has no backpressure and carries at most one
event every four cycles. Codes 1 to 10 are sent in revision A and code 11
as well in revision B.

Gate scheduler. ``gate_state`` is timed as a ``clk_core`` input, so it must
be driven from ``clk_core``. A frame's gate bit is sampled two edges after
its last word is accepted.

Register host. The host drives a four-phase handshake on ``clk_reg``. It
holds ``reg_write``, ``reg_addr`` and ``reg_wdata`` with ``reg_req`` until
it has seen ``reg_ack`` high, and starts the next access only after it has
seen ``reg_ack`` low. An access is acknowledged within 2 us while the core
is out of reset. The register map is in the Interface chapter's Register
port section.

Test
----

=============== ===== ======================================================
pin             dir   use
=============== ===== ======================================================
``test_mode``   in    0 in functional mode. 1 takes the reset pins straight
                      to the flops and deselects the SRAMs
``scan_en``     in    0 in functional mode, 1 for the whole shift. It also
                      enables every clock gate
``scan_in[i]``  in    input of chain i
``scan_out[i]`` out   output of chain i
=============== ===== ======================================================

All flops are scan flops in eight chains. Chains 0 to 6 hold the
``clk_core`` flops, balanced within 1%, and chain 7 the ``clk_reg`` flops.
Chains are stitched by placement, so their lengths change with each
layout. In revision A's routed layout of run record r21 chains 0 to 6
hold 1,412 flops each, and chain 7 holds 87 (read in run record r23); the
scan-shift check of run record r21 shifted through every chain with no
mismatch. Revision B's are listed in run record r23; on its layout of run
record r24 the scan-shift check passed too. The tester holds both
resets high through the shift. Every chain ends on a flop with a reset, so
``scan_out`` is known after a reset in functional mode. ``scan_en`` and each
reset reach their loads through a buffer tree of 24 loads a buffer.

The SRAMs are deselected in test mode and are outside the scan test. The
block has no memory self-test. The filter and meter tables can be written
and read back through the register port, and the port buffers are reached
only by traffic.

Power
-----

The block has one supply pair, ``vccd1`` and ``vssd1``. Its grid has met1 rails
under the cell rows, met4 straps (1.6 um wide, one every 54.28 um, each
net's 108.56 um apart) and met5 straps (1.6 um wide, 27.2 um pitch) that run
the whole width of the die,
and each SRAM's ring is joined from met5. The supply pins are 1.6 x 1.6 um
squares of met5 at the west and east ends of the met5 straps, so the chip's
grid must join the block on both of those edges. The straps of the two
nets alternate, which puts a supply pin every 13.6 um along each edge. In
the layout of commit 5829aa4, read at its power grid stage with
``scripts/pin_map.py``, each edge has 94 ``vssd1`` pins from 24.48 to
2554.08 um and 93 ``vccd1`` pins from 38.08 to 2540.48 um.

Sign-off's power and drop checks give 150.0 mW and a static drop of 0.29%
(5.27 mV) for revision A (run record r21), and 143.2 mW and 0.43% (7.68
mV) for revision B (run record r24), with 5 mW for each SRAM, fed at the
strap ends. That
drop is the block's own, with an ideal supply at its pins, and the chip's
drop up to the strap ends adds to it.

The block uses met1 to met4 for signals and met1, met4 and met5 for power
over its whole area. The LEF abstract blocks every occupied layer over the
whole outline, so the chip routes around the block.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/flow``.

============================ =========================================================
view                         contents and what it rests on
============================ =========================================================
``psfp.def``                 the routed layout with its fill and tap cells
``psfp.v``                   the routed netlist without fill and tap cells, which
                             the DEF and GDS hold
``psfp.spef``                parasitics from the kit's largest extraction rules, for
                             the slow corner
``psfp_min.spef``            parasitics from the smallest rules, for the fast corner
``psfp.sdc``                 the functional-mode constraints as the layout applies
                             them, with propagated clocks and the budgets' reference
                             pins resolved. The shift-mode constraints are
                             ``constraints/psfp_shift.sdc``
``psfp.gds``                 the DEF merged with the kit's cell and SRAM layouts
``psfp.lef``                 the abstract: pins with their antenna data, the supply
                             pins, and the blocked layers
``psfp_slow.lib``            timing model at ss, 1.60 V, 100 C on the largest
                             extraction, with the clock trees' delays and no driving
                             cell at the inputs, in functional mode only
``psfp_fast.lib``            the same at ff, 1.95 V, -40 C on the smallest extraction
============================ =========================================================

The SRAMs have a typical-corner timing view only (1.8 V, 25 C), which both
models and every sign-off corner use with a derate of 10%. Every timing
figure on a path through an SRAM is therefore an estimate. Run record r21
made every view of revision A from its routed layout (run record r22 built
the same layout), and run record r24 every view of revision B. Revision A's
layout passes DRC and LVS and is signed off. Revision B's route is open
with 26 of the router's violations, so its views describe a layout that
does not pass LVS, and revision B is not signed off. The clock arrivals of those layouts are in the table under
Clocks.

Revision B
----------

Revision B keeps revision A's outline and every pin with its position, and
adds no pin. It adds the per-gate octet limit, and for the integrator it
changes the following:

- The identification register (0x100) reads 0x50534642 instead of
  0x50534641.
- Addresses 0x120 to 0x15F, reserved in revision A, hold the octet limit.
  ``GATE_LIMIT`` of gate g is at 0x120 + g (read and write), and
  ``GATE_LATCHED`` at 0x140 (write 1 to clear), and ``LIMIT_STATUS`` at
  0x141, whose bit 0 reads 1 after every core reset until it is cleared by
  writing 1. Addresses 0x142 to 0x15F stay reserved. These registers answer at once, also during the meter pass.
- A core reset clears every ``GATE_LIMIT`` and ``GATE_LATCHED`` and sets
  bit 0 of ``LIMIT_STATUS``, so software must write the limits again after
  each core reset, in the order that the Interface chapter gives. A register reset
  changes none of them.
- Frames dropped by the limit give event code 11 (``EVT_OCTET_LIMIT``),
  which the statistics block must count.

The latencies and the frame rate are those of revision A. Everything inside
the outline is laid out again for revision B, with C2 and C3 taller and C1
and C4 shorter than in revision A, so its insertion delay, port timing and
views are its own (run record r24). Its cell area is 654,722 um2, 50.2% of
the free core, over the 48% bar by 28,566 um2, on a route that ends with 26
violations (run record r24); its layout of commit 36f9dc7 had 640,846 um2
(run record r23).
