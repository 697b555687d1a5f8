r16 a screen before the meter table's write port, setup on the global routes
============================================================================

Starting point: revision A's layout of r15 in the clean clone of e771356,
whose four router calls between the tracks left 2,797 violations by the
router's own count, 1,621 of them in C3, and whose global route overflowed
by 9,256 tracks. Every run below is at 4 threads. "Calls" are the router's
own counts after each call of ``route_in_detail``; "by region" is
``scripts/route_cuts.py --violations`` (``make route-violations``).

More calls, another seed, a longer call
---------------------------------------

====== ================================================ ======================================
run    what                                             result
====== ================================================ ======================================
e1     r15's routed layout, calls 5 and 6 at 900 s      2,076, then 2,076: the router rests
e1b    e1, call 7 with another router seed              2,076: the router puts the given wires
                                                        back and reads the rest as violations
                                                        at obstructions, pins and supply wires
                                                        that do not move
fr     r15's routed layout, the layout tool's own       2,647 in 19 s; not kept
       command that mends markers on a routed design
====== ================================================ ======================================

On e1's route C3 still held 1,232 of the 2,076, 976 of them in the tiles at
x 800 to 1100 from y 980 to the meter table's foot, almost all between two
nets: the engine's meter logic, its repair buffers, the request units' length
fields and the meter's write data, address and mask. The global router had
named the same place its tightest: 215% of what detailed routing can fill,
at (1007.4, 1076.4) um, under the write data pins of the meter table (x 897
to 1102 on its foot).

The screen of r15 (sp3: 30% density over C3 from x 780 to 1120) routed the
same way again as tr1, with up to eight calls of 900 s: 5,536, 3,416, 2,101,
1,003, then 1,003, and a further call of its own with a limit of 3,600 s
(t1c) ended at 1,003 (it passed 755 within the call, and the router put the
better-scored wires back at its end). On tr1's route C3 held 144 of the
1,003; the rest stood in the east strip beside C3 (254), C4 (219), C2 (188)
and C1 (169). The meter table turned about its vertical axis (tr2, mirA of
r15 with up to eight calls) ended at 1,983.

Setup on the global routes
--------------------------

The screen costs setup where the engine region gives way: on tr1's global
routes port 5's request unit and its ``accept`` register missed by 2.91 ns,
on paths of 20 stages with five nets of 0.2 pF or more each, where the
placement estimate had met them by 0.66 ns. Screens of 40% over the same box
(s40) and of 30% over x 850 to 1110 (s30n) read -2.08 and -1.82 ns there,
with global-route overflows of 6,387 and 7,842 tracks.

On tr1's global routes, a setup repair with a margin of -0.5 ns (it takes on
only the ends under -0.5 ns) took the worst slack from -2.91 to -0.20 ns,
which the scan and reset synchronizers' SCE pins hold in shift timing; the
clock's own ends read +0.215 ns. It added 387 buffers, took out 57 and
resized 2,047 cells. Its variant with small steps only (``-few_cells`` of
the layout tool) added 903 buffers for -0.32 ns. The estimate on the global
routes reads about 0.9 ns below sign-off's extraction of the routed layout
(r15: -0.44 against +0.45 ns), so a margin of -0.5 ns leaves alone what the
router will meet. The flow now repairs setup so on the global routes, ahead
of the hold repair there (commit e5c5e70).

tr4 and tr5: screen, repair on the global routes, calls of up to 3,600 s
------------------------------------------------------------------------

====== ============================ ======== ================ ======================================
run    screen                       overflow setup at global  calls
                                    (tracks) route, before
                                             and after repair
====== ============================ ======== ================ ======================================
tr4    30%, x 780-1120, all of C3   7,548    -2.80, +0.06 ns  4,596; 64; 7; 7
tr5    40%, the same box            6,387    -2.62, -0.16 ns  4,033; 2,464; 1,987; stopped in call 4
====== ============================ ======== ================ ======================================

On tr4 the repair on the global routes resized 1,384 cells and added no
setup buffer; the hold repair after it added 113 hold buffers (18 on r15's
layout). The second call ran 1,076 s, past the 900 s to which calls were
held before, and took the count from 4,596 to 64. The seven that stay are at
the north-east corner of port 5's SRAM (x 1486 to 1504, y 978 to 992), where
the east strip meets C3. tr5 was stopped once tr4 had passed it.

Sign-off on tr4's route before the repair stage
-----------------------------------------------

tr4's route at the end of the detailed-route stage (2 violations by the
router's count, after antenna rounds of 648, 34 and 33 nets), with the
finish stage run on it outside the flow and its GDS streamed, went through
sign-off's routing, DRC, LVS and antenna checks (``-D flow=``, ``--only
routing,drc,lvs,antenna``). From its log::

    OPEN  antenna      0 of 1 items passed, 225 s
            fail nets: 33 nets break an antenna rule: _03620_ on met4 at
            g_port[3].u_buffer.u_memory.u_macro/addr0[7] (ratio 5767.20, at most
            2956.40), _05198_ on met4 at g_port[7].u_buffer.u_memory.u_macro/csb1
            (ratio 7036.27, at most 2952.08), _12322_ on met4 at _45132_/C (ratio
            5727.24, at most 2956.40) and 30 more
    OPEN  routing      4 of 7 items passed, 544 s
            fail shorts: 2 shorts: net10821 to net7853 on met1 at 1489.250
            981.070 um, net10570 to net6834 on met4 at 1490.860 981.580 um
    OPEN  lvs          10 of 11 items passed, 902 s
            fail shorts: 2 shorts: net10570 [...] with net6834 [...], net7853
            [...] with net10821 [...]
    FAIL  drc          3 of 4 items passed, 1411 s
            fail pending/*: nothing fails under the pending row psfp:drc:*:
            remove the row

The kit's deck found no marker: DRC's only failure is the pending row that
no longer has a miss under it. Both shorts lie within 2 um of the north-east
corner of port 5's SRAM (x 1489.48, y 980.60), in its 6 um keep-out, where
the wires of the east strip turn into C3. The
router's own antenna check after its third round could not mend these 33
nets, 25 of which lead into SRAM pins on met4.

The repair stage
----------------

With the route under the flow's limit of 1,000 violations the repair stage
ran its rounds for the first time. On tr4's route the extraction read -1.15
ns at ss before it (port 4's merge unit into its buffer's ``region_top``,
through a net of 0.788 pF behind ``rebuffer2803`` with a slew of 2.1 ns).
The first round's design-rule repair found 356 slew and 248 load faults and
added 426 buffers, and after it the reset's recovery into port 6's request
unit read -2.54 ns; the setup repair (few cells at a time) took that to
-1.14 ns, and the hold repair added 214 buffers. Its two router calls took
858 and 225 s (19 violations), and its first antenna round found 109 nets.
Routed with three antenna rounds in every repair round, the stage would have
taken three hours or more, so the repair rounds now route by calls alone and
the antenna rounds follow once (commit ac71709).

In the clean clone (below) the stage with that change ran its first repair
round as above (19 violations after its calls), then electrical rounds of
82, 31, 23 and 13 slew and load faults, each repaired and routed again: the
router's count went 22, 11, 8, 4; 6, 1, 1; 1, 0; and 0 after the last
round. Its antenna round after the repairs found 0 nets. The route closed.
The stage's extraction at the end read -1.18 ns at ss with test_mode and
scan_en free, as the layout flow times; with both held at 0, as sign-off's
functional mode times them, the reset recovery paths met by 4.9 ns and the
worst end was port 4's merge unit into its buffer's ``region_top`` at -0.99
ns (14 ends under 0), through a chain of repair buffers whose last net,
behind ``wire18236``, held 0.556 pF. The repair stage's setup repair changes
a few cells at a time and left it.

The ECO stage
-------------

A scripted ECO stage on the routed database now follows the repair stage
(commit 223ba4c, ``flow/route_eco.tcl``): it times the extraction, repairs
design rules and setup with every move in functional mode (test_mode and
scan_en at 0), pads only the hold ends under the margin, routes the changed
nets and mends antennas, in up to two rounds. Run on the clean clone's
repaired route, from its log:

============================ ========================================
round                        result
============================ ========================================
1: setup missed, 9 slew and  4 buffers for design rules, 270 for
load faults                  setup (worst end +0.220 ns after the
                             repair), no hold buffer; one router call
                             of 75 s, its passes from 2,610 to 0
2: setup met, 9 faults       3 buffers; one call, its passes from 154
                             to 0
end                          0 violations, 0 antenna nets; functional
                             setup +0.14 ns, hold +0.12 ns
============================ ========================================

It took about five minutes.

Sign-off checks on the ECO stage's layout
-----------------------------------------

The ECO stage's layout (the same run as above, its finish stage run outside
the flow and its GDS streamed) went through sign-off's routing, DRC, LVS,
antenna, parasitics, slack and electrical checks with ``--only``, against
the pending rows of 223ba4c. Lines of its log (the shift-mode slew lines, which repeat the functional ones, left out)::

    FAIL  antenna      1 of 2 items passed, 230 s
            fail pending/nets: nothing fails under the pending row psfp:antenna:nets: remove the row
    PASS  parasitics   3 of 3 items passed, 292 s
    OPEN  electrical   15 of 19 items passed, 292 s
            fail slew/func/ss_100C_1v60: 9 pins over; worst load_slew17569/A 2.227 ns (at most 1.5),
            load_slew17849/A 2.221 ns (at most 1.5)
            fail slew/func/tt_025C_1v80: 4 pins over; worst load_slew17849/A 1.588 ns (at most 1.5),
            load_slew17569/A 1.581 ns (at most 1.5)
    PASS  slack        45 of 45 items passed, 294 s
    FAIL  routing      6 of 7 items passed, 478 s
            fail pending/*: nothing fails under the pending row psfp:routing:*: remove the row
    FAIL  lvs          11 of 12 items passed, 951 s
            fail pending/*: nothing fails under the pending row psfp:lvs:*: remove the row
    FAIL  drc          3 of 4 items passed, 1441 s
            fail pending/*: nothing fails under the pending row psfp:drc:*: remove the row
    figures: wire_length_um=4.5871e+06 period_ns=13.333 setup_slack_ns=0.14816 hold_slack_ns=0.11995

Routing, LVS, antenna and DRC find nothing: each fails only on its pending
row, and those rows went (commit 0826a0b). The slew misses are at the
inputs of repair buffers behind two-pin nets that the router took far round
the congestion of the west strip and C4: net14033 joins pins 190 um apart
with 0.539 pF of wire, net13715 pins 60 um apart with 0.609 pF. The ECO
stage's second round had buffered nets of this kind, and the routes of the
new nets went round again. Routing such nets first, ahead of the rest, is
the next step; it was not tried here.

The clean clone
---------------

A clean clone taken at e5c5e70 ran ``make pins``, then ``make views`` and
``make revb-views`` side by side. It was brought forward to ac71709 before
its repair stage began, to 223ba4c before its ECO stage and to 0826a0b
before its sign-off runs; since a stage runs again when the content of its
inputs changes, every stage ran from the files of 0826a0b. Its global route
and detailed route equal tr4's (the same overflow, the same DEF). The
sign-off runs, with ``--record``, and the own checks then ran side by side
(the first start of both sign-off runs stopped at once, when four makes
wrote the pin stage's checksum together; each was started again alone).
Revision A, from its log::

    OPEN  electrical   15 of 19 items passed, 541 s
            fail slew/func/ss_100C_1v60: 9 pins over; worst load_slew17569/A 2.227 ns (at most 1.5)
            fail slew/func/tt_025C_1v80: 4 pins over; worst load_slew17849/A 1.588 ns (at most 1.5)
    PASS  slack        45 of 45 items passed, 558 s
    PASS  antenna      1 of 1 items passed, 585 s
    PASS  routing      6 of 6 items passed, 1077 s
    PASS  lvs          11 of 11 items passed, 1590 s
    PASS  drc          3 of 3 items passed, 2124 s
    figures: ... cell_area_um2=5.822e+05 wire_length_um=4.5871e+06 power_mw=148.98 period_ns=13.333
      setup_slack_ns=0.14816 hold_slack_ns=0.11995 ...
    SIGNOFF OPEN psfp (not signed off): 28 passed; open: electrical; not applicable: frozen,
      rebuilt, levels, faults, record

Clock pin slew at tt is 122.24 ps and the static drop 0.17% (3.13 mV). The
own checks on revision A: clock trees pass (clk_core 3.445 ns and 0.474 ns
of skew at ss, clk_reg 3.069 and 0.135 ns), four-state reset passes, and the
scan shift passes through all 8 chains with no mismatch. The layout check
fails on utilization, 44.6% (582,201 um2 of cells, against 43.5% within one
point), and on region density (west strip 66.9%, table row 61.9%); its
other 27 items pass, the keep-outs and pins among them.

Revision B, laid out with the same settings: the router left 34,274
violations, so the route got no repair rounds and no ECO. From its log::

    figures: ... cell_area_um2=6.314e+05 wire_length_um=4.8734e+06 power_mw=150.39
      period_ns=13.333 setup_slack_ns=-0.0566 hold_slack_ns=0.053557 ...
    SIGNOFF OPEN psfp_revb (not signed off): 24 passed; open: routing, antenna, drc, lvs,
      slack, electrical; not applicable: rebuilt, levels, faults, record

Its setup miss is at one end (port 7's request unit into the meter table's
read address; -1.626 ns in r15). It read 23,690 router violations (22,765
shorts), 6,586 markers of the kit's deck (m1.2 2,839, m3.2 1,827, m2.2
1,176), 543 LVS shorts and 383 wires on the SRAMs' inner met4, 715 antenna
nets, 156 slew and 36 load pins at ss, clock pin slew 149.72 ps at tt and a
static drop of 0.19% (3.37 mV). Its own checks: the
clock tree misses at ss (clk_core's insertion delay 3.540 ns at
``u_engine.g_limit[16].setting[11]``, skew 0.604 ns), the layout check
fails on utilization (48.4%, over 48%) and region density (up to 82.1% in
the table row), and the four-state reset and the scan shift pass. The setup
repair on the global routes added 693 buffers and sized up 2,616 cells in
revision B, which takes its cells over the 48% bar.

Revision A's routed layout of this run, from its GDS (``make
routed-picture``):

.. image:: r16_routed.png
   :width: 300
