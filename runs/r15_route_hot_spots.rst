r15 where the route stays open, hold on the global routes, and trials
=====================================================================

Starting point: the layouts t4 of r14 (e34511e), whose detailed route ends
with about 20,000 violations for revision A and 61,000 for revision B by the
router's count, and whose sign-off run read hold -0.009 ns at ff at 8
``mac_data`` inputs (revision A) and setup -1.236 ns at ss into the meter
table's read address (revision B). Every layout below is the whole flow at
4 threads unless it says otherwise. Overflow is the global router's total
after its last round; violations are the detailed router's own count, and
"by region" is ``make route-violations``, which counts them by floorplan
region and 100 um tile (commit c082548).

Where the route stays open
--------------------------

The router's violations on t4 of revision A, in the clean clone of r14
(19,706 in all):

================= ========== =============================================
region            violations what stands there
================= ========== =============================================
C3                8,695      engine region; the write ports of both tables
                             and the read sides of ports 4 and 5
C4                3,589      write pins of ports 4 to 7, merge units 5 and 6
C1                1,727      write pins of ports 0 to 3, merge units 1 and 2
C2                1,625      engine region; the tables' read ports and the
                             read sides of ports 2 and 3
table row         1,364      engine, between the tables
east strip        1,234      gather
over the SRAMs    947
west strip        412        lanes and merge units
================= ========== =============================================

The 100 um tiles with the most are C3 at x 900 to 1000 (2,594) and 800 to
900 (1,874), both under the meter table's west end, then C3 at x 400 to 500
(1,037), C4 at x 300 to 400 (993), C2 at x 400 to 500 (837) and C1 at x 300
to 400 (754). 16,450 of the 19,706 are shorts on met1 to met4 (met2 7,496,
met3 4,594, met1 3,331, met4 1,029).

The meter table (N) has its write port on its south edge, in C3: data at x
897 to 1102, mask at 897 to 915, and address, chip select, write enable and
clock on its west edge up to 184 um above its foot. Port 5's read data
(x 949 to 1336) faces it across the channel. The global route of the
working-build layout of 7bbc3fe's flow runs 339 and 351 nets along C3 at x
850 and 950, against 224 and 237 along C2; C3 offers about 414 horizontal
tracks on met1 and met3, of which met1 also carries the cells' own wiring.
Traced through the logic to the registers at both ends, the 365 nets across
x 900 in C3 are the engine's own (87), between the engine and the request
units (about 70), the lookup and the registers (about 50), and port 4's read
side (about 30). The request units hold 2,664 of the design's 9,972 flops
(71,561 um2 of the 272,136 um2 of flops), in the engine region beside the
engine, the lookup and the registers. That region takes the table row and
the halves of C2 and C3 over 1,330 um of their length, so the engine and its
request units' wires run along both channels.

Hold on the global routes
-------------------------

On the global routes of revision A the ``mac_data`` inputs into the lane
registers read 4 ps of hold slack where the placement estimate had passed
them at 0.05 ns, and sign-off's extraction of the routed t4 read -8.5 ps.
The lane registers sit behind clock gates and delay buffers, 137 ps after
the clock's mean arrival to which the port budgets refer. The global-route
stage now times the design on its own routes, after the diodes, and pads the
ends under 0.03 ns (commit 7bbc3fe). The layout tool's plain hold repair added
335 buffers and resized 178 cells for 53 ends under 0.05 ns; padding only the
ends under the margin took 33 buffers and 10 resized cells for 40 ends under
0.025 ns. In the flow it added 18 buffers and resized 23 cells.

Sign-off's slack and electrical checks (``--only slack,electrical``) on that
working-build layout::

    FAIL  slack        45 of 46 items passed, 214 s
            fail pending/*: nothing fails under the pending row psfp:slack:*: remove the row
    figures: period_ns=13.333 setup_slack_ns=0.51914 hold_slack_ns=0.038541
    OPEN  electrical   7 of 19 items passed, 213 s

The row went (commit f0834e7). Slew and load stay open on the open route: 96
and 17 pins at ss, worst 3.939 ns at ``rebuffer3076/A`` and 481 fF at
``g_port[6].u_merge.start_handle[4]``, whose net runs from the west strip
to the request unit beside the engine.

Repairing slew and load on the global routes as well, which the routed
repair does only when the route closes, was tried on the same database and
not kept: ``repair_design`` with its 20% margins found 305 slew and 219 load
faults, added 298 buffers and took the reset pins' recovery to -3.73 ns; with
the setup and hold repairs after it, it added 1,126 buffers and resized
2,284 cells, for -1.08 ns at the scan and reset synchronizers.

Trials
------

============ =========================================== ======== =========== ===============================
trial        change                                      overflow router's    read
                                                         (tracks) violations
============ =========================================== ======== =========== ===============================
base         flow of 7bbc3fe                             9,256    21,296      C3 10,520; sign-off setup
                                                                              +0.519, hold +0.039 ns
t50          table row capped at 50% density             10,304   not routed  table row 36.7%, C2 55.6%, C3
                                                                              58.7%, west strip 66.6%
w90          west strip 90.2 um, east strip 96.1 um      10,231   not routed  west strip 58.3%, table row
                                                                              57.3%; setup -2.55 ns at global
                                                                              route
d1           w90 and the table row capped at 70%         11,095   not routed  only the west strip over 55%
                                                                              (59.3%)
d2           d1 and the west strip capped at 60%         18,550   not routed  strip and table row under 55%,
                                                                              C2 55.4%, C3 58.5%
mirA         meter table mirrored (FN), read address     10,098   17,072      C3 5,493, east strip 3,254;
             beside the engine, write port at C3's east                       sign-off setup -0.134 ns
             end                                                              (engine to the meter's write
                                                                              data), hold +0.032 ns
mirB         the same, revision B                        19,623   58,569      against 22,487 and 61,034 on
                                                                              t4; sign-off setup -0.609 ns
                                                                              (registers' read mux), the
                                                                              meter read address +0.94 ns at
                                                                              global route (t4 -1.50)
mc2          merge units in their write channels beside  23,789   stopped     nets across row 0 431 against
             their buffers' write pins, mirrored meter                        232, row 3 641 against 341
ch1          mirA with 6.9 um from C0 to C3              9,636    122,619     the router did not converge
ch2          mirA with 6.9 um from C1 to C3 and from C0  10,502   20,722
             to C4
ch1n, ch2n   ch1 and ch2 without the mirror              11,206,  stopped
                                                         15,904
============ =========================================== ======== =========== ===============================

- Density caps on the table row (t50) or on the west strip (d2) bring those
  regions under the bar but put C2 and C3 over it and, with the strip's cap,
  double the overflow, as t3 of r10 did. A wider west strip (w90, d1) takes
  it from 64.5% to 58.3 or 59.3%, with the east strip narrower and the
  setup at global route worse. None was routed.
- Mirroring the meter table halves C3's violations, and revision B's read
  address path meets timing, but revision A's setup then misses by 0.134 ns
  at three ends: the write data registers follow the write pins to C3's east
  end, 500 um from the meter's arithmetic, whose routed nets read up to
  399 fF. Revision A's slack is closed without it, so the table stays as it
  was.
- Moving the merge units into the write channels more than doubled the
  overflow: the lane, merge and buffer logic of a port share many
  nets, and the lanes stay beside their pins.
- Taller channels where the violations are (ch1, ch2, ch1n, ch2n) did not
  lower the overflow, and one detailed route of ch1 ended with 122,619
  violations from a global route of 9,636 tracks.

Routing between the tracks
--------------------------

The layout tool's router can lay wires between the tracks, where the
spacing rules leave room, and then gives the upper layers more tracks.
Routed so from the global route of the base layout, its first call ended its
own passes after 507 s with 5,191 violations, 12.1% of the wire off the
tracks; a second call from those wires left 3,721. The flow now calls the
router up to four times while its count falls (commits ae8e1c6 and e771356).

========== ============================================ ======== ========================== =========================
trial      change                                       overflow router's violations        read
                                                        (tracks) after each call
========== ============================================ ======== ========================== =========================
sp1        base, routed between the tracks, four calls  9,256    5,191, 3,721, 3,058, 2,797 C3 1,621; sign-off below
sp2        sp1 with the meter table mirrored            10,098   5,497, 3,514, 2,768, 1,983
sp3        sp1 with a screen of 30% density over C3     7,548    5,536, 3,416, 2,101, 1,003 sign-off setup -1.680 ns
           from x 780 to 1120, before the meter                                             (port 5's merge unit to
           table's write port                                                               its buffer), hold +0.049
                                                                                            ns
========== ============================================ ======== ========================== =========================

Sign-off's routing, DRC, LVS, antenna, slack and electrical checks on
sp1's layout (``--only``), against the whole run of t4 in r14:

========================= ===================== =====================
check                     sp1                   t4 (r14)
========================= ===================== =====================
DRC markers, kit's deck   680                   4,069
LVS                       381 shorts, 104 wires 447 shorts, 2,600
                          on the SRAMs' inner   wires into the SRAMs'
                          met4                  inner met3
antenna                   618 nets              603 nets
setup at ss, hold at ff   +0.450, +0.041 ns     +0.297, -0.009 ns
slew and load pins at ss  83 and 15             75 and 13
========================= ===================== =====================

sp3's four calls left 1,003 violations, three over the limit under which
the flow runs its antenna and repair rounds, but its setup at ss misses by
1.680 ns at 22 ends, on paths that the screen pushed apart, and a route left
open gets no repair of them. A further call of the router on sp3's routes
was stopped when the disk filled (below) and was not run again. Neither the
mirror nor the screen is kept.

The DRC markers are the same rules as before, spacing on met1 to met4, mcon
spacing and holes (m1.2 281, m4.2 198, m3.2 99, m2.2 87), at the router's
violations; the wires between the tracks add no rule of their own. With
more than 1,000 violations left the route still gets no antenna or repair
rounds, so the antenna and electrical counts stand where they were.

Sign-off
--------

A clean clone of f0834e7 (the hold repair, before the routing between the
tracks) ran ``make signoff SIGNOFF_RUN_ARGS=--record``. Its revision A run
read, from its log::

    SIGNOFF OPEN psfp (not signed off): 24 passed; open: routing, antenna,
      drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.51914 hold_slack_ns=0.038541 ...

so the slack row stays closed from committed files. On its route, left
as one call on the tracks, it read 4,434 DRC markers, 592 antenna nets, and
437 shorts and 1,848 wires on the SRAMs' inner met3. Its layout, clock-tree
and four-state checks ran too (region density failed as before, the others
passed); the clone was stopped in its scan shift, before revision B, once
the routing between the tracks was committed.

A clean clone of e771356 then ran the steps of ``make signoff``, with
revision B's run and checks beside revision A's rather than after them,
and ``--record``. The first sign-off runs of that clone stopped when the
machine's disk filled with the trial layouts; those were deleted and both
runs made again from the same views. From the logs::

    SIGNOFF OPEN psfp (not signed off): 24 passed; open: routing, antenna,
      drc, lvs, electrical; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN psfp_revb (not signed off): 24 passed; open: routing,
      antenna, drc, lvs, slack, electrical; not applicable: rebuilt, levels,
      faults, record

======================================= ====================== ======================
figure                                  revision A             revision B
======================================= ====================== ======================
router's violations, own count          2,797 (four calls)     39,299 (four calls)
router's violations, sign-off           3,919                  22,459
DRC markers, kit's deck                 680                    6,924 (m1.2 2,924, m3.2
                                                               1,809, m2.2 1,247; m4.1
                                                               8, via.1a_b 4, via.2 2)
LVS                                     381 shorts, 104 wires  517 shorts, 558 wires
                                        on SRAM inner met4     on SRAM inner met4
antenna                                 618 nets               692 nets
setup at ss                             +0.450 ns              -1.626 ns, 58 endpoints
hold                                    +0.041 ns (ff)         +0.044 ns (ff)
shift-mode setup at ss                  +6.02 ns               +4.93 ns
slew and load pins at ss                83 and 15              152 and 36
clock pin slew at tt                    137.6 ps               137.6 ps
static IR drop                          0.17% (3.14 mV)        0.19% (3.37 mV)
power, testbench workload               148.3 mW               150.1 mW
utilization                             43.2% (563,988 um2)    47.8% (623,676 um2)
======================================= ====================== ======================

Revision A's routed layout of this clone, from ``make routed-picture``:

.. image:: r15_routed.png
   :width: 300

Revision B's router gave up each call after one round ("this layout does
not close"), so its four calls took 792 s; its worst setup paths still run
from the request units into the meter table's read address (3.62 ns of slew
at ``addr1[5]``).

The own checks on these layouts: clock trees pass at ss and ff in both
modes (clk_core 3.389 / 0.468 ns and clk_reg 3.245 / 0.168 ns at ss for
revision A; 3.387 / 0.505 ns and 3.071 / 0.192 ns for revision B), the
four-state reset passes in both, the scan shift passes through all eight
chains of both netlists with no mismatch, and the layout check fails on region
density alone (west strip 64.5% and table row 58.4% for A; west strip
67.6%, C2 58.7%, C3 66.1% and table row 76.4% for B).

Status
------

The route stays open, with 2,797 violations on revision A by the router's
count where it had about 20,000. They sit in the channels beside the table
row, where the engine region spreads the engine and the request units over
the length of C2 and C3 beside the tables' pins, and at the west ends of the
write channels, where the merge units meet the write pins of the west
column. This is the fourth set of floorplan trials in the frozen outline
(r08, r10, r14, this record) that does not close it. Revision A's slack is
closed.

Not yet tried: a screen over C3 (sp3) brought the count to 1,003, within
reach of the limit under which the flow runs its antenna and repair
rounds, which would also repair the setup paths that the screen lengthened;
those rounds each route again, so a layout would take well over an hour.
