r24 revision B: the request units' storage behind clock gates, and four grid steps
==================================================================================

Starting point: commit c3bc0cc, whose layouts are those of r23 (revision
B) and r21 (revision A). Every run below is at 4 threads on this machine.
Trials ran on copies of the working build with revision B's netlist and
revision A's pin stage, through the detailed-route stage (four router calls
and the antenna rounds) unless the row says otherwise, with placement draw
6 unless the row names another.

Where r23's violations lay
--------------------------

Of the 2,561 markers of r23's detailed-route stage, read by zone from the
router's report (the zones as below in um, the rest counted together):

================================================ =======
zone (um)                                        markers
================================================ =======
C2 at the column gap, x 650 to 1,150, y 1,380 to 953
1,700
C3 east, x 1,100 to 1,400, y 880 to 1,120        417
west strip at C4, x under 200, y 380 to 620      341
west strip at C1, x under 200, y 1,950 to 2,150  224
elsewhere                                        622
================================================ =======

Most of them are shorts on met2 and met4, the vertical layers: 363 and 188
in C2's crossing, 155 and 88 in C3. The route-cut check on r23's global
route gave the gap between the tables 658 of the 1,116 nets that cross the
table row, and the column gap at row 1 115 nets in 37.7 um; its congestion
map shows overflow in C2 just east of the column gap, along C1 and C4, and
in the column gap between the rows of ports 2 and 3. Nets in the west
strip's markers at C4 include ``reg_wdata`` and ``gate_state`` bits, whose
south pins stand at x 20 to 72 um.

Settings alone
--------------

Three changes for the route and one for the area, each on r23's settings
and netlist:

========= ============================================ ======== =============
trial     what                                         overflow router after
                                                                the detailed-
                                                                route stage
========= ============================================ ======== =============
g1        global-route layer adjustment 0.1 on met1 to 29,629   5,555
          met4
m60       mouth blockages 60 um wide in place of 30    12,369   3,944
e96       east strip 96.2 um, which widens the column  17,044   4,528
          gap to 51.5 um
sm10      slew and load margins of repair 10% in place 12,584   not run
          of 20%: 638,761 um2 at the global-route
          stage (640,838)
========= ============================================ ======== =============

Each routed worse than r23's 2,561 on the same draw, and sm10 saved 2,077
um2. None was kept.

Hold multiplexers
-----------------

Synthesis of revision B reports 21 inferred clock gates for 181 bits, each
of which keeps its multiplexer, because synthesis keeps every register of
the RTL by name. A count over revision B's netlist: 6,499 of its 11,257
flops have a cell ahead of the D pin that reads the flop's own output, with
56,741 um2 of such cells (50,256 of them ``a22o_1``). 2,374 of those flops
are in the request units, which stand in the engine region: their lookup
slots, early entry, reception registers and request slots, loaded on an
enable.

Synthesis with the aim at the whole period in place of 85% gave 3,481 um2
less, and without keeping the registers 9,444 um2 less; neither was kept,
since the registers have to pair by name with the RTL.

Revision B's RTL patch now clocks each of those words through a
``psfp_clock_gate`` of its own (16 a port, 128 in all), enabled where the
word is written; a word that two writes load in one cycle takes the later,
as before (commit 20a20c7). Synthesis of revision B went from 3,236,669 to
3,212,394 um2, and at global placement the engine region held 205,242 um2
of cells (76.4% of its room by the placer's count, with four steps)
against 228,198 um2 (82.1%, r23's five steps). The bench passes (16 of 16 in sign-off's bench check), and the
testbench at queue depths 4 to 10 (12 of 12 runs at each depth, depths 5 to
10 on copies with the default changed).

========= ============================================ ======== =============
trial     what                                         overflow router after
                                                                the detailed-
                                                                route stage
========= ============================================ ======== =============
rg1       the gates, five steps (r23's floorplan)      13,870   3,169
rg1d8     rg1, draw 8                                  12,686   2,966
rg3       the gates, three steps (C1 and C4 80.2 um,   10,068   3,589
          C2 and C3 114.7 um)
rg3d8     rg3, draw 8                                  11,471   3,681
rg4       the gates, four steps (73.3 and 121.6 um)    8,397    0
rg4d8     rg4, draw 8                                  14,342   5,240
rg4d2     rg4, draw 2                                  19,559   146,575
                                                                (first call)
rg4c5     rg4 with five router calls                   8,397    stopped
========= ============================================ ======== =============

Without the gates, r23 gave 2,561 (five steps, draw 6), 2,266 (draw 8),
41,250 (three steps) and 4,883 (four steps). rg4's router count went 2,914,
2,319, 27 and 7 over its four calls; the antenna round then found 763 nets
over their ratio, put in 3,497 diodes, and the calls after it ended at 0,
with no net over its ratio in the second round. Its cell area was 577,095 um2 at
placement (r23's k5 601,352), 635,479 um2 at the global-route stage and
644,230 um2 after the antenna round. At placement the table row was 71.7%
full and the west strip 72.8% (k5 77.0% and 74.2%).

The gates cost clock-tree cells: the tree stage added 40,372 um2 on rg4
against 28,744 on r23's k5, and each gate of a request unit drove its
registers through one to nine leaf buffers (415 leaves for 128 gates in
rg1), since a slot's registers lie along the bit slices of the engine's
request select. The draw decides the route here as before: of three draws
with four steps, one closed.

rg4c5 took a fifth call from rg4's 7 violations, to see whether a route
with no violation lets the router bridge the antennas itself, as in
revision A, in place of the antenna round's diodes: the fifth call ended at
5, and the antenna round found 765 nets. It was stopped there.

Revision B's layout of 20a20c7
------------------------------

Commit 20a20c7 sets rg4's channels and screens for revision B
(``flow/settings_revb.mk``). ``make revb-views`` in the working build wrote
the same DEF as rg4 at the global-route and detailed-route stages.

The router's count in the detailed-route stage was rg4's: 0 at its end,
and no net over its antenna ratio. The repair stage that follows read the
worst setup slack at -0.67 ns on its own extraction with the test pins
free (0.39 ns in revision A's layout of r21), put in 413 buffers for slew
and load and 929 hold buffers (274 in revision A's), and routed again to 0
violations; its four electrical rounds found 103, 73, 53 and 45 slew and
load faults, put in 101, 49, 38 and 21 buffers, and left the route at 21
violations, which its antenna rounds (46, 5 and 5 nets) did not lower. The
stage took 6,508 s. The ECO stage's rounds read setup as missed, missed,
met and met with 74, 10, 13 and 0 slew and load faults, and its area
recovery in the fourth round freed nothing: 654,249 um2 of cells before
and after it (50.2% of the free core).

The ECO stage ended with 26 violations by the router's count (24 shorts
and 2 spacing faults) and 7 nets over their antenna ratio, with 654,722
um2 of cells (50.2%); it took 4,727 s. All 26 markers lie where C1 and C4
meet the west column's SRAM corners, at x 74 to 89 um and y 460 to 540 um
and 2,028 to 2,106 um, which the router reports as more nets than tracks.

.. image:: r24_routed.png
   :width: 300

Revision B's routed layout of 20a20c7.

That area is over r23's 640,846 um2: the clock tree stage added 40,372 um2
against 28,744, the antenna round 8,751 um2 of diodes, and the repair stage
929 hold buffers, where the gates saved 24,275 um2 in synthesis.

Sign-off and own checks
-----------------------

The whole sign-off run with ``--record`` of that layout::

    SIGNOFF FAIL psfp_revb (not signed off): 24 passed; failed: rtl, drc,
      electrical; open: routing, antenna, lvs

- electrical and drc: nothing fails under their pending rows (every slew
  and load within its limit at every corner, the SRAM address and mask
  pins among them; no marker of the kit's deck), so those rows are
  removed;
- rtl: the check could not read revision B's RTL: its reader gives the
  request units' word arrays, each word written in an always_ff of its own
  behind its clock gate, as a memory cell (``$mem_v2``) that no Liberty
  file holds, and its second reader stops at ``psfp_crc_pkg.sv:17``;
  equivalence of the netlist with the RTL passes (6 of 6). A pending row
  now names the mend, which is not made: each gated word held in a
  register of its own inside its generate block, as the octet counts are;
- routing: 54 router violations (7 met1, 21 met2, 10 met3 and 16 met4
  shorts) and 25 shorts; the 54 lie at x 77 to 90 um, y 463 to 468, 533
  to 536, 2,026 to 2,036 and 2,098 to 2,106 um; LVS: 23 shorts at the same places; antenna: 7 nets on met3,
  the worst at a ratio of 616.81 against 400;
- setup +0.205 ns at ss, hold +0.065 ns, 45 of 45 slack items; port
  register skew 0.319 ns at ss; clock pin slew 146.26 ps at tt at
  ``g_port[7].u_buffer.u_request.start_slot``, 0 of 11,257 pins over;
  static drop 0.43% (7.68 mV); power 143.23 mW;
- mutants 28 of 30 and 19 of 20 caught; the survivors are 9 (the scan
  enable of a request unit's clock gate held at 0, which no functional run
  can see), 18 (a length bit of the merge unit) and 107 (the gate-bit
  queue's count), none of them tried further; coverage 99.69% of lines and
  99.34% of branches.

A second whole sign-off run, without ``--record``, with the pending rows
as they now stand::

    SIGNOFF OPEN psfp_revb (not signed off): 27 passed; open: rtl, routing,
      antenna, lvs

with the same figures.

Own checks on the same layout:

- utilization 50.2% (654,722 um2): misses the 48% bar by 28,566 um2;
- region density: west strip 80.8%, table row 83.7%, C2 50.6%, C3 43.5%:
  misses;
- scan enable tree: one branch drives 25 input pins, antenna diodes among
  them, against the tree's fanout of 24: fails (the antenna round's diodes
  came after the tree kept its two free loads);
- clock trees: clk_core 4.184 ns of insertion at ss at
  ``g_port[1].u_buffer.u_request.request_code[0][2]``, behind a request
  unit's gate, and 0.915 ns of skew, 1.626 ns and 0.401 ns at ff; clk_reg
  2.680 ns and 0.177 ns at ss, 1.101 ns and 0.114 ns at ff: the insertion
  delay and the skew at ss miss, the rest passes;
- the GDS antenna check: 5 islands on met3 with no diffusion joined, the
  worst at a ratio of 616.8: fails;
- four-state reset: passes;
- scan shift: passes, 0 mismatches;
- route-cut check on the global route: 7,155 tracks over in the router's
  crowded gcells (9,260 on r23's layout, read again on trial k5's global
  route); the table row's cut is crossed by 1,111 nets against 1,368
  tracks, and row 2's by 664 against 709.

What stays open in revision B
-----------------------------

The route's 26 markers lie in two places, at the SRAM corners where C1 and
C4 meet the west strip; an ECO there, or a screen at those corners, was
not tried. The request units' clock gates close the rest of the route, but
they put their registers six stages from the clock pin, past the insertion
delay and skew limits, and with the antenna round's diodes and the repair
stage's hold buffers they leave the cell area over r23's. A tree in which
each such gate takes the stage of a leaf buffer, as clk_reg's gate copies
do, was not tried. The choice of four steps rests on one draw of three.

