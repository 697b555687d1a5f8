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

That area is over r23's 640,846 um2: the clock tree stage added 40,372 um2
against 28,744, the antenna round 8,751 um2 of diodes, and the repair stage
929 hold buffers, where the gates saved 24,275 um2 in synthesis.
