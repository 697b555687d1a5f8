r19 fewer nets into the engine region, and the placement draw
=============================================================

Starting point: the layouts of r18 (commit 435af9a, documents to 19319d0).
Revision A's route was open with 5,587 router violations after four calls,
and its global route overflowed by 14,194 tracks; the RTL before the
repairs of r18 had routed to 7. Every run below is at 4 threads on this
machine. Overflow is the global router's total after its last round, and
the cut counts are those of ``make route-report``: the nets that must cross
the middle of each SRAM row, against its 682 vertical tracks (1,302 for the
table row).

The cause
---------

The lanes now report each accepted first and last word to their request
units (``pin_start``, ``pin_express``, ``pin_handle``, ``pin_end``,
``pin_end_express``, ``last_taken``, and ``lookup_room`` and
``lookup_empty`` back), 15 nets a port between the west strip and the
engine region. Every port row's cut took them:

============================================ ====== ====== ===== ====== ====== ========
netlist (draw 1)                             row 0  row 1  table row 2  row 3  overflow
============================================ ====== ====== ===== ====== ====== ========
RTL of c94949f and its own flow              234    502    899   617    346    7,548
19319d0, engine without inferred gates       312    579    914   687    427    10,908
the same, pin reports taken from the merge   302    520    935   630    399    6,793
unit's start and end (trial only)
============================================ ====== ====== ===== ====== ====== ========

The third row is a trial netlist that undoes the first repair of r18, made
only to measure the wires. Two other trials on the same draw kept the
overflow where it was: ``lookup_room`` and ``lookup_empty`` registered in
the request unit, which takes the round trip out of the lane's
``mac_ready`` path (10,817), and ``rd_flush`` held low (10,455). The cost is
in the wires, not in the timing of the round trip.

The mend
--------

The merge unit's ``start_handle`` repeated the handle that the lane reports
at the pins, and ``start_express`` the class. Starts follow first words in
order, and a slot of the two-entry lookup queue is written again only after
its frame has started, so the request unit now takes both from the slot
that a one-bit start pointer names (2a2979c). That is 9 fewer nets a port
into the engine region. The lane FIFO no longer carries the handle, which
took 184 registers out (10,155 to 9,971). Bench, coverage and mutants pass
as before, and the bench also passes at every queue depth from 5 to 10 in
both revisions. Taking the class or the handle from the slot of the oldest
pending lookup instead fails the backpressure, random1 and random2 runs.

Synthesis also leaves the engine without inferred clock gates (47d54b7).
Its enables come from slot state with a synchronous reset since r18, and
the 24 gates that synthesis put there took the latest clk_core sink of r18
to 3.701 ns at ss, behind one of them.

The draw
--------

With the same netlist and settings, the global placement's draw moved the
overflow by half and the router's count by a factor of two. Draws of the
netlist of 47d54b7:

===== ============ ============== ==============================
draw  overflow     setup at       router after four calls
      (tracks)     global route
===== ============ ============== ==============================
1     12,665       0.00 ns        not routed
2     8,444        -1.54 ns       not routed
3     9,049        +0.19 ns       3,211
4     9,887        +0.28 ns       1,667
5     11,264       -0.13 ns       not routed
6     9,653        +0.27 ns       1,526
7     8,907        -0.46 ns       3,648
8     9,510        -0.23 ns       2,014
===== ============ ============== ==============================

The same netlist before the mend (19319d0 without engine gates) gave
10,908, 15,576 and 15,096 tracks in draws 1 to 3, and draw 1 routed to
1,104 (trial t2 of r18). The mend lowers the overflow over the draws, but a
single draw says little about the detailed route. Draw 6 is set
(``PLACE_SEED``, c748621).

In every routed draw the router's last calls stopped gaining: draw 6 went
6,677, 1,526, 1,526. The violations sit where the strips meet the channels:
in draw 6, 694 in the east strip (634 in the tiles at x 1,400 to 1,600 um, y
900 to 1,100 um, where port 5's read side, the gather's foot and the read
data of ports 6 and 7 meet), 232 in the west strip beside row 2 and 192 in
C3. Draws 3 and 7 had theirs in C4 and the west strip beside row 2
instead.

Further trials, none kept:

- the write-channel screens of r18 moved off the lane fences (x from 366 um):
  the west strip fell from 71.5% to 61.1% at placement, but draw 3 then
  overflowed by 11,415 tracks and routed to 3,172;
- placement driven by routability: 13,693 and 17,747 tracks (draws 3 and 6);
- slew and load margins of 10% in place of 20%: 2,875 um2 less area at the
  clock tree stage, the same overflow;
- on draw 6's route, the layout tool's marker mending left 1,357 of 1,525,
  and two further router calls with other router seeds 1,358;
- the open limit at 2,000, so that draw 6 gets antenna and repair rounds:
  the first antenna round put diodes on 686 nets and the route went from
  1,526 to 2,835 violations, over the limit, so the repairs did not run.
  The limit stays at 1,000.

The hold repair on an open route
--------------------------------

Sign-off of draw 6's first layout, whose ECO stage skipped everything on
the open route, read hold at -0.034 ns (tt) and -0.021 ns (ff) on one scan
path into port 2's buffer (``preempt_length[2][7]`` to ``[2][10]`` SCD).
The ECO stage now pads the ends under ``HOLD_MARGIN`` on an open route too
(48ba090). It put 26 buffers on 25 ends, and the router's calls after them
took the route from 1,526 to 973 violations (2,440, 1,137, 973, 973). The
miss stayed: sign-off read -0.041 ns at tt and -0.025 ns at ff on the same
path, where the flow's own timing reads it at +0.120 ns at ff. Its two
registers hang from leaves of different branches (east 0 and west 1 of the
tree), 0.31 ns apart at ff. Padding to twice the margin (trial h2) put 105
buffers in and left the route at 2,283 violations after three calls, so it
was not kept.

Layouts of the committed files
------------------------------

Revision A and revision B of 48ba090, in the working build (``make views``
and ``make revb-views``), with the whole sign-off run of each::

    SIGNOFF FAIL psfp (not signed off): 22 passed; failed: slack, clocks;
      open: routing, antenna, drc, lvs, electrical
    SIGNOFF FAIL psfp_revb (not signed off): 24 passed; failed: clocks;
      open: routing, antenna, drc, lvs, electrical

    psfp      fail hold/func/tt_025C_1v80: -0.041134 ns (at least 0),
              g_port[2].u_buffer.preempt_length[2][7]$_DFFE_PP_/Q to
              g_port[2].u_buffer.preempt_length[2][10]$_DFFE_PP_/SCD
    psfp      fail port_skew/func/ss_100C_1v60/clk_core: 0.7 ns (at most
              0.5), g_port[1].u_lane.arrival_valid$_DFF_PP0_/CLK at 4.04,
              mean 3.34; 74 of 1939 port registers over
    psfp_revb fail slew/func/tt_025C_1v80: 161.58 ps (at most 150),
              u_engine.gate_q[15]$_DFF_P_/CLK; 19 of 11257 pins over

The three failures were then listed in ``signoff/pending`` with their
figures.

========================== ===================== ======================
figure                     revision A            revision B
========================== ===================== ======================
router, own count          973 (r18: 5,587)      80,537 (r18: 68,420)
router, sign-off           1,330, 743 shorts     28,416, 51,807 shorts
DRC markers                133 (r18: 1,598)      16,319 (r18: 15,123)
LVS                        65 shorts (r18: 557)  475 shorts, 504 wires
                                                 on SRAMs' inner met4
antenna nets               673                   744
slew, load over at ss      135, 29               49, 9
SRAM pins over 0.5 ns      none                  1 (0.508 ns)
setup at ss                +0.559 ns             +0.140 ns
hold                       -0.041 ns (tt)        +0.031 ns
clock pin slew at tt       137.2 ps              161.6 ps
static IR drop             0.18%                 0.19%
global-route overflow      9,162 tracks          26,281 tracks
cells (sign-off synthesis) 44,249                47,860
========================== ===================== ======================

Own checks on the same layouts:

- utilization 44.8% (584,367 um2, A) and 49.4% (644,693 um2, B): misses;
- region density: west strip 76.7% and table row 75.1% (A); west strip
  78.0%, C2 61.3%, C3 56.5% and table row 88.7% (B): misses;
- clock trees at ss: clk_core 3.988 ns and 0.953 ns of skew at
  ``g_port[2].u_buffer.frame_extent[1]`` (A) and 4.113 ns and 1.057 ns at
  ``u_engine.g_limit[15].setting[0]`` (B): misses; clk_reg and the fast
  corner pass. In A the west column's SRAM clk0 pins of ports 0 and 2 read
  3.76 ns; their leaves sit at the pins, at the far end of C1's west
  segment, whose span net carries 913 um of wire to eight leaves;
- four-state reset: passes in both;
- scan shift: 8 chains, 0 mismatches, in both.

Not done, and open
------------------

- Neither revision is signed off. Revision A's route stops at 973
  violations, so it gets no repair or antenna rounds, and its hold miss
  and port skew come from a clock tree whose branches the route leaves
  apart. Revision B's route is far from closing (table row cut at about
  1,200 nets of 1,302 tracks) and its cells are 1.4 points over the bar.
- The clock tree was not rebuilt for either miss.
- A trial of the ECO stage that goes on with its rounds once the hold
  repair brings the route under the limit (a copy of the working build,
  with only that script changed) was not finished when this record was
  written. After the hold repair's calls (973) it ran its five rounds: the
  router's count went to 594 in round 1 and stayed between 629 and 712 in
  rounds 2 to 5, and the slew and load faults by the flow's own timing fell
  from 134 to 14, with setup met in rounds 1, 3, 4 and 5. The antenna
  repair after the rounds put diodes on the nets that still broke a rule,
  and the router's next call ended at 159 violations; routing six die-edge
  detours again then took it to 646 in the first call after them. The
  router warned that its starts rest once many in a row leave the count
  where it is, until the layout, the effort or the router seed changes,
  which is why further calls on an unchanged layout gained nothing. No
  sign-off has read this layout, and the script change is not committed.

With the rows added, sign-off run again with ``--only`` on the routing,
antenna, electrical, LVS, DRC, slack and clocks checks of revision A and
the same but slack of revision B ended SIGNOFF PARTIAL with every one of
them OPEN and none FAIL.
