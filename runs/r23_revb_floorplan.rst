r23 revision B's floorplan, and readings on the layouts of r21
==============================================================

Starting point: commit d63699b, whose layouts are those of r21 (r22 built
the same DEF). Every run below is at 4 threads on this machine.

Readings on the layouts of r21
------------------------------

The clock-tree check (``make clock-tree`` and ``make clock-tree-revb``) on
the routed layouts of r21, every corner and mode; shift mode read the same
figures as functional mode::

    clk_core slow func: 9904 sinks, largest 3.328 ns at
      g_port[2].u_merge.byte_count[2]$_DFFE_PP_/CLK, smallest 2.913 ns,
      skew 0.416 ns                                            (revision A)
    clk_reg slow func: 87 sinks, largest 2.477 ns, smallest 2.308 ns,
      skew 0.169 ns
    clk_core fast func: largest 1.350 ns, smallest 1.110 ns, skew 0.240 ns
    clk_reg fast func: largest 0.993 ns, smallest 0.915 ns, skew 0.078 ns
    clk_core slow func: 11190 sinks, largest 3.593 ns at
      g_port[5].u_buffer.u_request.lookup_target[0][0]$_DFFE_PP0P_/CLK,
      smallest 3.028 ns, skew 0.566 ns                         (revision B)
    clk_reg slow func: 87 sinks, largest 3.309 ns, smallest 2.837 ns,
      skew 0.472 ns
    clk_core fast func: largest 1.450 ns, smallest 1.157 ns, skew 0.293 ns
    clk_reg fast func: largest 1.292 ns, smallest 1.109 ns, skew 0.183 ns

Revision A passes every corner and mode; revision B's clk_core misses the
3.5 ns insertion limit at ss.

The floorplan check (``--final``) on the same layouts lists the scan
chains: chains 0 to 6 hold 1,412 flops each in revision A and 1,595 or
1,596 in revision B, and chain 7 holds 87 in both.

Room for revision B's engine
----------------------------

Revision B's layout of r21 ended its ECO stage with 73,320 router
violations, 64,217 of them at x 400 to 1,000 um, y 980 to 1,600 um, where
the engine stands. Its cells must stay in the engine region: the table
row's band and C2 and C3 beside it, short of the lane fences in the west,
the gather's reach in the east and a 14 um band along the port rows. At the
placement of r21 the region's boxes held 242,832 um2 of cells in 330,589
um2 outside the SRAMs (73.5%), and the table row between the tables was
86.8% full; on the final layout they held 259,476 um2 (78.5%), where
revision A's hold 196,738 um2 (59.5%). Counted by 100 um tile, the
violations of r21's detailed-route stage lay most densely at x 500 to 800
um, y 1,000 to 1,200 um: the foot of the table row between the tables and
C3 below it, where a picture of trial b3's placement shows the octet counts
and limits.

C1 and C4, the write channels, are 30% full. Every trial below took height
from them and gave it to C2 and C3, in steps of the 6.9 um grid, so that the
SRAM top edges stay on their grid; the rows between moved with the
channels, and revision A's screens moved with their rows unless the trial
says otherwise. Each ran revision B's netlist of d63699b on a copy of the
working build with only the settings changed, through the detailed-route
stage (four router calls) unless it says otherwise. Overflow is the global
router's after its first full route, which the route-cut check of r21 does
not count the same way.

========= ============================================ ========= ======== ====================
trial     what                                         table row overflow router after the
                                                       at                 detailed-route stage
                                                       placement
========= ============================================ ========= ======== ====================
b0        the settings of d63699b                      86.8%     13,609   78,646 (the same
                                                                          DEF as r21's)
b3        three steps (C1 and C4 80.2 um, C2 and C3    82.5%     10,496   41,250
          114.7 um)
b4        four steps (73.3 and 121.6 um)               79.6%     12,597   4,883
b5        b4 without the screens on the west halves    67.4%     15,778   67,401
          of C2 and C3
b6        b3 without those screens                     70.2%     18,108   not routed
b7        b5 and a screen of 65% over the table row    49.8%     24,389   not routed
          between the tables
b8        b3 and a screen of 30% over C2 from x 780    not read  not run  detailed placement
          to 1,120 um                                                     failed (a)
k5        five steps (66.4 and 128.5 um)               77.0%     11,839   2,561
k6        six steps (59.5 and 135.4 um)                74.5%     16,179   4,113
k5s       k5 and a screen of 30% over C2 from x 780    83.1%     9,990    2,617
          to 1,120 um
k5t       k5s and a screen of 30% over C3 from x       not read  not run  detailed placement
          1,120 to 1,380 um                                               failed (a)
kA        five steps north of the table row, four      78.6%     11,383   2,975
          south (C1 66.4, C2 128.5, C3 121.6 and C4
          73.3 um)
kB        four steps north, five south                 78.3%     16,056   4,842
k5d1-4    k5 with placement draws 1 to 4 (draw 6       76.9% to  12,114   3,663 to 4,481
          is set)                                      77.0%     to
                                                                 16,419
k5d5,7,8  k5 with draws 5, 7 and 8                     77.0% to  10,444   2,266 to 4,345
                                                       77.1%     to
                                                                 15,200
========= ============================================ ========= ======== ====================

(a) too few sites left in the engine region: 25,883 short in b8.

The overflow of the first global route did not foretell the detailed
route: b3 and b4 differ by a factor of eight at the detailed-route stage
with overflows of 10,496 and 12,597. The screens on the west halves of C2
and C3 matter to the route (b5), and the engine region has no room for
more screens (b8, k5t). Over eight draws with five steps the
detailed-route stage ended at 2,266 (draw 8), 2,561 (draw 6) and 3,663 to
4,481 (the others). Draw 6, which revision A uses too, stays: draws 5, 7
and 8 were routed after revision B's layout of draw 6 had been signed off,
and 295 fewer violations would still leave the route over the open limit
of 1,000.

With five steps the region's boxes hold 409,384 um2 outside the SRAMs:
242,096 um2 of cells at placement (59.1%) and 259,914 um2 at the end
(63.5%).

k5 went on through the flow: its ECO stage ended at 2,866 violations (the
new routes of 58 nets that the router had taken round the die took the
count up from 2,561 first), the utilization at the end was
49.1% (640,846 um2), the table row 80.9% and the west strip 78.9%, and the
clock-tree check read clk_core at 3.529 ns of insertion and 0.565 ns of
skew at ss. b4 went on too: 3,415 violations after its ECO stage, 49.6%,
and clk_core at 3.709 ns and 0.724 ns.

Further trials on k5:

- eight router calls in place of four (k5r8): the fifth took the count from 2,561
  to 2,445, and the trial was stopped;
- the open limit at 3,000 in place of 1,000 (trial k5o), so that the route
  of 2,561 gets antenna and repair rounds: the three antenna rounds (736,
  59 and 48 nets) took the detailed-route stage to 2,216, but the repair
  stage's electrical rounds took it to 3,875 and 4,406 while the slew and
  load faults fell to 162 and 90, and its third round stood at 4,491; it
  was stopped there, and the limit stays at 1,000;
- the layout tool's options that trade slack for area (spend slack, and a
  lower price of period; trials k5a and k5b): 640,280 and 640,543 um2 at
  the global-route stage against k5's 640,838, with first global-route
  overflows of 12,131 and 11,269 tracks;
- global placement without timing (k5c): 582,756 um2 at placement
  (601,352), but 644,902 um2 at the global-route stage (overflow 15,744), since the repairs after the clock
  tree put the buffers back.

Revision A with four steps (trial a4) overflowed by 8,980 tracks at its
first global route, against 5,217 on its own floorplan, and was stopped:
revision A keeps its floorplan and its signed-off layout.

Revision B's layout of 36f9dc7
------------------------------

Commit 36f9dc7 sets k5's channels and screens for revision B alone
(``flow/settings_revb.mk``). ``make revb-views`` in the working build wrote
the same DEF as k5 at the global-route stage and at the end of the flow.
The router's count: 4,256, 3,348, 2,945 and 2,561 after the detailed-route
stage's second to fourth calls; in the ECO stage, after the new routes of
58 nets that the router had taken round the die, 4,780 to 3,582 over three
calls, and after 2 hold buffers 3,332 to 2,866.

.. image:: r23_routed.png
   :width: 300

Revision B's routed layout of 36f9dc7.

Whole sign-off runs with ``--record`` of that layout. The first::

    SIGNOFF FAIL psfp_revb (not signed off): 24 passed; failed: clocks;
      open: routing, antenna, drc, lvs, electrical
    fail pending/slew/*: nothing fails under the pending row
      psfp_revb:clocks:slew/*: remove the row

The clock pin slew at tt is 147.94 ps at
``g_port[4].u_buffer.preempt_length[2][8]``, 0 of 11,257 pins over 150 ps
(171.5 ps in r21). That row was removed, and the other rows of revision B
were given the figures below; the second run::

    SIGNOFF OPEN psfp_revb (not signed off): 25 passed; open: routing,
      antenna, drc, lvs, electrical

========================== ====================== ======================
figure                     r21 (revision A's      r23
                           floorplan)
========================== ====================== ======================
router, own count          73,320                 2,866
router, sign-off           27,859, 47,992 shorts  3,895, 2,055 shorts
DRC markers                14,763                 678
LVS                        518 shorts, 227 and 20 393 shorts, 60 wires
                           wires on SRAMs' inner  on the 2 KB SRAMs'
                           met4                   inner met4
antenna nets               767                    744
slew, load over at ss      60, 16                 169, 32
slew, load over at tt      0, 0                   12, 2
load over at ff            0                      2
setup at ss                +0.563 ns              +0.951 ns
hold                       +0.036 ns              +0.039 ns (ff)
port register skew at ss   0.324 ns               0.317 ns
clock pin slew at tt       171.5 ps               147.9 ps
static IR drop             0.38% (6.85 mV)        0.38% (6.90 mV)
power                      151.8 mW               152.6 mW
global route (route-cut    18,082 tracks          9,260 tracks
check)
========================== ====================== ======================

The electrical class grew: among the pins over at ss are SRAM address and
mask pins over the 0.5 ns of the SRAM views (the meter table's ``addr1[0]``
at 0.881 ns, ``wmask0`` of ports 3, 6 and 2 at 0.694 to 0.509 ns), and the
read data pins ``dout1[4]`` of port 5's SRAM and ``dout1[20]`` of port 3's
drive 34.56 and 34.28 fF at tt against 27.56 fF. Those two face C3 and C2,
which are taller now, and their nets belong to the open route, which gets
no repair rounds.

Own checks on the same layout:

- utilization 49.1% (640,846 um2): misses the 48% bar by 14,690 um2
  (49.4% in r21);
- region density: west strip 78.9%, table row 80.9%, C2 49.9%, C3 42.2%:
  misses (r21: west strip 78.0%, C2 61.3%, C3 56.4%, table row 88.3%);
- clock trees: clk_core 3.529 ns of insertion at ss at
  ``g_port[2].u_buffer.preempt_header[7]`` and 0.565 ns of skew, 1.421 ns
  and 0.297 ns at ff; clk_reg 3.075 ns and 0.168 ns at ss, 1.189 ns and
  0.063 ns at ff: the insertion at ss misses by 29 ps, the rest passes;
- the GDS antenna check: 6 of 8 categories fail, with islands over their
  bar on met1 (25), met2 (40), met3 (472 with no diffusion joined, 6 with)
  and met4 (5 and 54), the worst at a ratio of 8,632.7 on met4 (r22: 591
  islands, the worst 5,837.6);
- four-state reset: passes;
- scan shift: chains 0 to 6 of 1,595 or 1,596 flops and chain 7 of 87,
  4,861 bits each, 0 mismatches.

What stays open in revision B
-----------------------------

Of the router's 2,865 markers in its report at the end of the ECO stage,
1,101 lie in the west strip (x under 200 um), most where C4 and C1 meet it
(y 400 to 600 um and 2,000 to 2,100 um), 663 in C2 where it crosses the
meter table's north-west corner (x 700 to 1,100 um), 344 in the table row
between the tables and 264 in C3 between the meter table's write pins and
port 5's read pins (x 1,000 to 1,400 um). At the end of the
detailed-route stage the west strip held 570 of 2,557; in between, the ECO
stage routed again the 58 nets that the router had taken round the die,
among them write data of the merge units, which run from the west strip
into C1 and C4. Whether those new routes moved the markers into the west
strip was not measured.

In that stretch of C2 stand 233 of the 742 registers of the request units
of ports 0 and 1, and 126 of ports 2, 3 and 7; among the nets that the
router's markers there name are those registers' nets, the meter's read
path (``u_engine.special_meter``, ``u_engine.u_meter.write_data``), clock
spans and scan enable branches. Keeping the request units off that corner
was not tried: the engine region beside it, the west half of C2, is screened
to 30% for the route, and b8 and k5t show how little room the region has.

The route does not close, so it gets no antenna or repair rounds, and the
antenna, DRC, LVS and electrical classes follow from it. More router calls
gain little (the fifth took 2,561 to 2,445), and the engine region has no
room left for screens over the two places where most violations lie. The
utilization misses by 14,690 um2, and the insertion delay by 29 ps.
