r20 clock trunk detours routed again in the ECO stage
=====================================================

Starting point: the layouts of r19 (commit 48ba090, documents to dbd0abc).
Revision A's whole sign-off run failed on hold (-0.041 ns at tt, -0.025 ns
at ff, on the scan path ``g_port[2].u_buffer.preempt_length[2][7]`` to
``[2][10]`` SCD) and on port skew (0.7 ns at ss); revision B's failed on
clock pin slew at tt. Every run below is at 4 threads on this machine, on
copies of the working build in which only the files named changed.

The cause
---------

Sign-off's report of the failing path at tt: the launching register hangs
from ``clock_leaf_4_east_0_1`` and its clock pin sees the edge at 1.69 ns;
the capturing one hangs from ``clock_leaf_4_west_1_7`` and sees it at 2.43
ns. On the capture side ``clock_feed_4_west`` drives 809 fF with a slew of
0.74 ns, and the delay buffer behind it takes 0.815 ns. The feed's net,
``clock_level_4_west``, has ten pins whose box has a half-perimeter of 1,595
um, and it was routed with 3,746 um of wire.

The global-route stage replayed with its route written after each step
gives the length of that net's global route:

============================================ ============
step of the global-route stage               length (um)
============================================ ============
global route                                 1,994
diodes on the global routes                  2,560
setup repair (incremental global route)      2,394
hold repair, one buffer (incremental)        3,886
============================================ ============

The detailed router keeps to a net's global route, so the incremental
global route of the last repair set the detour. ``clock_small_feed``
(clk_reg, two pins 1,139 um apart) came out of the ECO stage's calls with
2,630 um. These are the only clock trunk nets with more than one and a half
times their pin span plus 100 um of wire; none of the others came to more
than 1.76 times its span.

Trials
------

====== ================================================ ======================================
trial  what                                             result
====== ================================================ ======================================
g1     a greatest length (1.5 x span + 100 um) on the   the global-route and detailed-route
       trunk nets in the global and detailed routing    stages wrote the same DEF as before,
       stages                                           1,526 violations; the net stayed at
                                                        3,886 um on the global route
g2     the same, and a second full global route at the  the net 1,966 um, overflow 9,550
       end of the global-route stage                    tracks (9,653), but setup -1.01 ns at
                                                        global route; not kept
g3     the same trunk net on the routed database: its   its global route made again at about
       wire taken away, a pin taken off and put back    half the length, and 2,176 um of wire
       within an incremental global route, and the      after one router call (2,608
       greatest length                                  violations after that call)
====== ================================================ ======================================

g3 is now part of ``route_detours`` in ``flow/routed.tcl``, which counts a
clock trunk net with more wire than its greatest length as a detour (the
clock stage makes these nets as signal nets, so they are matched by name),
and routes it again whatever that costs the router. Signal detours alone
are routed as a trial that is taken back if the router then ends with more
violations, and a router call after the first that does not gain is taken
back too (8b5cfdb, d56081b).

ECO trials before the committed stage, each on a copy of r19's routed
database:

- t2: the hold padding on the open route, then the detours and the ECO
  rounds once the route was under the open limit, with the trunk nets not
  yet matched by name. The padding and three calls left 973 violations (a
  fourth call was taken back); the 28 signal detours routed again ended at
  1,051 and were taken back; round 1 found setup met and 160 slew and load
  faults, and round 2 reached 902 violations. Stopped in round 2.
- t4: t2 with the trunk nets matched. The 30 detours, among them
  ``clock_level_4_west`` (2,080 um after) and ``clock_small_feed`` (1,531
  um), ended at 1,016 violations; round 1 found setup met and 89 faults,
  put 13 hold buffers in, and its calls did not gain (the router warned
  that its starts rested, having left 973 or more many times in a row).
  It stopped in round 1's detours on a pin of a scan enable buffer that may
  not be touched, which ``route_detours`` now leaves.

The rounds after an open route took about 40 minutes each and did not
lower the router's count, so the committed stage runs them only on a
route that comes in under the limit, as before; on an open route it routes
the detours first and then pads the hold misses against the new clock
arrivals.

The committed ECO stage
-----------------------

On revision A's routed database (1,526 violations, open) the stage of
d56081b found 16 detours: ``clock_level_4_west`` (3,746 um of wire) and 15
signal nets of 1,346 to 2,771 um between pins 343 to 816 um apart. Routed
again with new global routes they came to 466 to 1,361 um, and the clock
net to 2,101 um; the router's calls after them ended at 2,225 (a third call
was taken back). The hold padding then put in 31 buffers, and the calls
after it ended at 910 and 185 (a third call was taken back). The stage took
40 minutes. By the flow's own extraction: setup +0.47 ns at ss (+0.66 ns in
functional mode with the test pins at 0), hold +0.05 ns, 73 slew and 21
load faults, and 584,385 um2 of standard cells.

Revision B's stage (same files) routed ``clock_small_feed`` again (1,683 to
1,510 um) with one signal detour, padded one hold end, and ended at 81,997
violations (80,537 in r19).

Sign-off
--------

Whole sign-off runs of both layouts with ``--record``, in the working
build::

    SIGNOFF FAIL psfp (not signed off): 22 passed; failed: slack, clocks;
      open: routing, antenna, drc, lvs, electrical
    SIGNOFF OPEN psfp_revb (not signed off): 24 passed; open: routing,
      antenna, drc, lvs, clocks, electrical

    psfp      fail pending/hold/*: nothing fails under the pending row
              psfp:slack:hold/*: remove the row
    psfp      fail pending/port_skew/*: nothing fails under the pending
              row psfp:clocks:port_skew/*: remove the row
    psfp_revb fail slew/func/tt_025C_1v80: 172.02 ps (at most 150),
              u_engine.gate_q[15]$_DFF_P_/CLK; 37 of 11257 pins over

Revision A's only failures were the two rows of r19 with nothing left
under them, so they were taken out of ``signoff/pending``. Sign-off run
again with ``--only slack,clocks`` then passed both (45 of 45 and 16 of 16
items). A second whole run with ``--record`` then ended::

    SIGNOFF OPEN psfp (not signed off): 24 passed; open: routing, antenna,
      drc, lvs, electrical

========================== ===================== ======================
figure                     revision A            revision B
========================== ===================== ======================
router, own count          185 (r19: 973)        81,997 (r19: 80,537)
router, sign-off           301, 149 shorts       28,233, 52,027 shorts
DRC markers                21 (r19: 133)         16,584 (r19: 16,319)
LVS                        46 shorts, 4 wires on 463 shorts, 523 wires
                           an SRAM's inner met4  on SRAMs' inner met4
antenna nets               662 (r19: 673)        733 (r19: 744)
slew, load over at ss      83, 19 (r19: 135, 29) 52, 8 (r19: 49, 9)
setup at ss                +0.796 ns             +0.151 ns
hold                       +0.059 ns (ff)        +0.027 ns
port register skew at ss   0.278 ns (r19: 0.7)   0.345 ns
clock pin slew at tt       137.3 ps              172.0 ps (r19: 161.6)
static IR drop             0.18%                 0.19%
========================== ===================== ======================

286 of the 301 router violations that sign-off reads in revision A sit in
the east strip at x 1,400 to 1,600 um, y 900 to 1,100 um, where r19 found
the most of draw 6's; 16 of the 21 DRC markers are there too, and the four
m4.2 markers and the four SRAM-edge wires are at x 406 um beside a
west-column SRAM.

Own checks on the same layouts:

- utilization 44.8% (584,385 um2, A) and 49.4% (644,693 um2, B): misses;
- region density: as in r19 (the placement is the same): misses;
- clock trees at ss: clk_core 3.570 ns of insertion at
  ``u_engine.u_meter.write_data[17]`` and 0.542 ns of skew (A: the skew
  now passes, the insertion misses by 70 ps), 4.109 ns and 1.050 ns at
  ``u_engine.g_limit[15].setting[0]`` (B): misses; clk_reg and the fast
  corner pass;
- four-state reset: passes in both;
- scan shift: 8 chains, 0 mismatches, in both.

Not done, and open
------------------

- Neither revision is signed off. Revision A's route comes to the ECO stage
  open, so it gets no repair or antenna rounds, and sign-off's routing,
  antenna, DRC, LVS and electrical checks stay open under their rows.
  Revision B's route is far from closing.
- The rounds after a route that the hold padding brings under the open
  limit (trials t2 and t4, and c1 of r19) were not kept: the router's calls
  in them rested and did not gain.
- Trial x1, a script outside the flow on a copy of revision A's ECO
  database (187 violations by the router's check): an antenna round put
  diodes on the nets over their ratio and took them from 662 to 35 nets,
  but the router then ended at 554 violations; two rounds of slew, load,
  setup and hold repair after it took the flow's slew and load faults from
  228 to 35 and then to 17 (14 slew, 3 load), and the router to 1,027 and
  1,003 violations, with 88 and 99 antenna nets. Setup +0.39 ns and hold
  +0.05 ns by the flow's extraction. Not kept: it trades the route for the
  antenna and electrical classes, and no sign-off read it.
- A greatest length does not hold the clock trunk nets in the global-route
  stage's incremental routes, so the detour is made there and mended in
  the ECO stage.
- Revision B's clock pin slew rose from 161.6 to 172.0 ps, and the cause
  was not analysed; its leaf spans 283 um of height against the clock
  stage's 160 um.
