r21 thinner met4 straps and a screen at C3's east end
=====================================================

Starting point: the layouts of r20 (commit d56081b, documents to 8a88adb).
Revision A's whole sign-off run ended in SIGNOFF OPEN psfp with routing
(185 router violations by the router's own count after the ECO stage, 301
by sign-off's), antenna, DRC, LVS and electrical open, all following from a
route that came to the ECO stage with 1,526 violations and got no repair or
antenna rounds. Every run below is at 4 threads on this machine, on copies
of the working build in which only the files named changed.

The cause
---------

Of the router's 1,526 violations at the end of r20's detailed-route stage,
784 lay in x 1,400 to 1,600 um, y 900 to 1,100 um, and of the 185 after its
ECO stage 175, within about 20 um of two SRAM corners on the east strip:
the north-east corner of port 5's SRAM (1,489.5, 980.6 um), which has
``clk1`` on its top edge at x 1,460.6 um and ``csb1`` on its east edge at y
960.3 um, and the south-east corner of the meter table (1,489.5, 1,074.7
um). Sign-off read 286 of its 301 there. Pictures of that area from the ECO
database show met3 filling C3 from end to end with wires that turn into
the east strip at its mouth, and met2 and met4 filling the east strip
between the met4 straps.

The global router's own report of r20's route: 9,653 tracks of overflow,
4,201 of them on met2 and 3,377 on met4, the vertical layers. Every net
between the SRAM rows runs vertically in the west strip, the column gap or
the east strip, since the SRAMs block met1 to met4. The met4 straps of the
grid stood 13.57 um apart (each net's 27.14 um), 1.6 um wide, and with
their spacing and the via stacks down to the rails they took about a
quarter of met4 and part of met2 and met3 there. Sign-off's static drop on
that grid was 0.18%, against the specification's 2%.

Trials
------

====== ================================================ ======================================
trial  what                                             result
====== ================================================ ======================================
t6     a met4 strap every 27.14 um (each net's 54.28    global route 5,876 tracks (9,653) on
       um apart), the placement unchanged               the same placement; the detailed-route
                                                        stage ended at 146 violations, all in
                                                        the area above; the repair stage's
                                                        rounds stood at about 700; stopped
t7     a strap every 54.28 um (each net's 108.56 um)    global route 4,748 tracks; the
                                                        detailed-route stage ended at 87, 79
                                                        of them in the area above; the repair
                                                        stage's rounds stood at 556; stopped
t8     t7, and a screen of 30% over the east strip      global route 3,832 tracks; 0
       beside C3 (x 1,480 to 1,600 um, y 940 to 1,115   violations at the end of the
       um)                                              detailed-route stage and of the ECO
                                                        stage; setup +0.17 ns and hold +0.09
                                                        ns by the flow's extraction; 584,717
                                                        um2. Revision B's global placement
                                                        ran to 19.9 m of wire (3.5 m in r20)
                                                        and its detailed placement failed,
                                                        70,791 sites short
t9     t7, and a screen of 35% over C3's east end and   global route 5,217 tracks; 0
       the strip beside it (x 1,380 to 1,600 um, y 940  violations at the end of the
       to 1,115 um)                                     detailed-route stage and of the ECO
                                                        stage, 0 antenna nets, 0 slew and
                                                        load faults; setup +0.11 ns and hold
                                                        +0.10 ns by the flow's extraction;
                                                        577,931 um2
====== ================================================ ======================================

The global-route figures are the global router's own totals after its last
round. Revision B on the grid of t6 went from 27,886 to 16,481 tracks of
global-route overflow and ended its ECO stage at 59,566 router violations
(81,997 in r20); on that of t7 from 27,886 to 12,206 tracks, with 44,577 at
the end of its detailed-route stage; on that of t9 its detailed-route stage
ended at 78,646 and its ECO stage at 73,320. Sign-off run with ``--only
routing,antenna,slack,clocks,electrical,drc,lvs`` on t9's revision A found
every check passed or failing only on a pending row with nothing under it
(routing, antenna, electrical, DRC and LVS).

t9's settings are committed (641e926): each net's met4 straps 108.56 um
apart and the screen of t9. The crossings count now takes the straps' share
of met4 from the grid's setting; it gives about 715 vertical tracks through
an SRAM row's cut on this grid (672 on the old one).

Layouts of the committed files
------------------------------

The working build made both revisions' layouts from the files of 641e926;
revision A's stages wrote the same DEF as t9's, stage for stage. Revision
A: 0 router violations and no antenna net at the end of the detailed-route
stage; the repair stage's second electrical round left 3 slew and load
faults as the first had, which ends its rounds; the ECO stage routed 3
detours again, recovered area once (586,306 to 577,750 um2) and ended its
third round with setup met, no fault, 0 violations and 0 antenna nets. Revision B's detailed route ended at
78,646 violations and its ECO stage at 73,320 (81,997 in r20), 70,465 of
them at y 980 to 1,600 um (the table row and the channels beside it),
64,217 of those at x 400 to 1,000 um, where the engine stands between and
beside the tables; its global route overflowed by 13,609 tracks by the
global router's count (27,886 in r20).

Sign-off
--------

Whole sign-off runs of both layouts with ``--record``, in the working
build, with the pending rows of revision A's routing, antenna, DRC, LVS,
electrical, utilization and clock tree taken out::

    SIGNOFF PASS psfp: 29 passed; not applicable: frozen, rebuilt, levels,
      faults, record
    SIGNOFF OPEN psfp_revb (not signed off): 24 passed; open: routing,
      antenna, drc, lvs, clocks, electrical

Lines of revision A's run, and of revision B's clocks check::

    PASS  routing      6 of 6 items passed, 446 s
    PASS  antenna      1 of 1 items passed, 170 s
    PASS  electrical   19 of 19 items passed, 218 s
    PASS  slack        45 of 45 items passed, 230 s
    PASS  lvs          11 of 11 items passed, 685 s
    PASS  drc          3 of 3 items passed, 996 s
    setup/func/ss_100C_1v60: 0.081169 ns (at least 0),
      g_port[0].u_lane.arrival[9]$_DFFE_PP_/Q to
      g_port[0].u_lane.mac_ready$_DFF_PP0_/D

    fail slew/func/tt_025C_1v80: 171.48 ps (at most 150),
      g_port[5].u_buffer.u_request.request_express[0]$_DFFE_PP_/CLK;
      50 of 11257 pins over

========================== ===================== ======================
figure                     revision A            revision B
========================== ===================== ======================
router, own count          0 (r20: 185)          73,320 (r20: 81,997)
router, sign-off           0, 0 shorts           27,859, 47,992 shorts
DRC markers                0 (r20: 21)           14,763 (r20: 16,584)
LVS                        matched               518 shorts, 227 and 20
                                                 wires on SRAMs' inner
                                                 met4
antenna nets               0 (r20: 662)          767 (r20: 733)
slew, load over at ss      0, 0 (r20: 83, 19)    60, 16 (r20: 52, 8)
setup at ss                +0.081 ns             +0.563 ns
hold                       +0.070 ns (ff)        +0.036 ns
port register skew at ss   0.195 ns              0.324 ns
clock pin slew at tt       130.5 ps              171.5 ps (r20: 172.0)
static IR drop             0.29% (r20: 0.18%)    0.38% (r20: 0.19%)
power                      150.0 mW              151.8 mW
========================== ===================== ======================

Revision B's rows were then given r21's figures (among them the SRAM
address pin below), and sign-off run again with ``--only
antenna,electrical,clocks`` on revision B ended with all three OPEN under
their rows and none FAIL.

Revision A's setup margin at sign-off is thin: the worst end is the lane's
``mac_ready`` register of port 0, fed from its arrival register, at +0.081
ns; the flow's own extraction read +0.11 ns at the end of the ECO stage.

Revision B's slew faults at ss include one SRAM address pin,
``g_port[0].u_buffer.u_memory.u_macro/addr0[6]`` at 0.515 ns against the
0.5 ns of the SRAM views, and three of the meter table's ``din0`` pins over
1.5 ns (``din0[19]`` at 1.619 ns). In revision A the worst SRAM address pin
is at 0.367 ns (``u_lookup.u_table.u_macro/addr0[4]``).

Own checks on the same layouts:

- utilization 44.3% (577,931 um2, A: passes, 43.5% within one point) and
  49.4% (644,010 um2, B): B misses;
- region density: west strip 75.9% and table row 74.6% (A); west strip
  78.0%, C2 61.3%, C3 56.4% and table row 88.3% (B): misses;
- clock trees at ss: clk_core 3.328 ns of insertion at
  ``g_port[2].u_merge.byte_count[2]`` and 0.416 ns of skew (A: passes);
  3.593 ns at ``g_port[5].u_buffer.u_request.lookup_target[0][0]`` and
  0.566 ns (B: the insertion misses); clk_reg and the fast corner pass;
- four-state reset: passes in both;
- scan shift: 8 chains, 0 mismatches, in both.

Revision B's clock pin slew
---------------------------

The worst clock pin's leaf buffer, ``clock_leaf_2_west_5_3``, stands at
(778.7, 795.5) um in the column gap, about 200 um south of most of the 21
registers it drives (y 988 to 1,002 um, x 629 to 787 um). Between the
detailed placement and the end of the clock stage, 1,004 of revision B's
11,257 registers moved more than 20 um, 89 more than 50 um and 6 more than
100 um (up to 267 um: ``g_port[4].u_buffer.rd_data[5]`` from (714.4, 990.1)
to (775.1, 783.4) um); in revision A none moved more than 20 um. The clock
stage clusters the registers where the placement left them, and its
legalization in a table row that is 88% full then puts the big leaf buffers
and the registers round them where room is left. The tree was not rebuilt
for it.

The flow of f40a2ae
-------------------

f25e8d9 and f40a2ae fold the loop of router calls of the detailed-route
stage into ``route_calls`` (a call after the first that does not gain is
taken back there too), make the antenna rounds of the detailed-route and
repair stages one procedure, and move the router's antenna-bridge option
and its trial steps behind the layout hooks in ``tools/``. A copy of the
working build with the files of f40a2ae ran every stage of both revisions
again: each stage wrote the same DEF as with 641e926's files, and the same
netlist. Whole sign-off runs with ``--record`` of that copy::

    SIGNOFF PASS psfp: 29 passed; not applicable: frozen, rebuilt, levels,
      faults, record
    SIGNOFF OPEN psfp_revb (not signed off): 24 passed; open: routing,
      antenna, drc, lvs, clocks, electrical

with the same recorded figures (``runs/signoff.csv`` unchanged), and
revision B's setup, hold, clock pin slew, router and DRC counts as above.

The own checks on that copy gave the figures above: region density misses
(revision A's west strip 75.9%, table row 74.6%), clk_core 3.328 ns and
0.416 ns at ss, four-state reset and scan shift (8 chains, 0 mismatches)
pass; revision B's utilization (49.4%), region density and insertion delay
(3.593 ns) miss as above, and its four-state reset and scan shift pass.

Not done, and open
------------------

- Revision B is not signed off: its engine does not fit the table row, and
  its route, antenna, DRC, LVS, electrical and clock pin slew stay open
  under their rows; its utilization and insertion delay miss.
- Region density misses in both revisions, and the global route still
  overflows (5,085 and 18,082 tracks by the route-cut check), although
  revision A's detailed route closes.
- The screen at C3's east end was set from one placement draw's
  violations; other draws were not routed with it.
