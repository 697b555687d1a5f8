r13 clock balance on extraction estimates, and fixed pins
=========================================================

Starting point: the layouts of r12 (0509f35), where clk_core read 3.809 ns
of insertion delay and 0.770 ns of skew at ss for revision A and 3.974 ns
and 0.874 ns for revision B, and revision B's clock pin slew at tt read
172 ps. Every layout below ran the whole flow of its commit at 4 threads,
both revisions in the floorplan of r10. Figures at ss are from the
project's clock-tree check on the routed extraction.

Diagnosis
---------

The balance pass of r12 strung up to four clkbuf_2 delay buffers ahead of
every early leaf (1,569 in all) on estimates from the wire values alone.
Read sink by sink against the routed extraction, those estimates put the
tree 0.16 ns early at its latest sink and the delayed branches up to 0.4 ns
early. The clock stage now estimates from the kit's extraction rules, and
each change below was judged on the placed tree with those estimates before
a layout was run:

============================================== ================= ==========
tree on the placed database                    clk_core latest   skew (ns)
                                               (ns)
============================================== ================= ==========
every channel fed from the hub, delay at feeds 3.598             0.214
and a buffer at the hub ahead of the feeds     3.650             0.230
south channel and C4 fed from the root         3.496             0.235
gates moved, clk_reg by script, delays at      3.548             0.225
segment buffers and gates (a)
and the trunk held to met3 and met4 (a)        3.235             0.225
============================================== ================= ==========

(a) on the placement with the pins of the pin map, which differs from the
placement of the first three rows.

Changes
-------

- Branch delay (commits 25f0d77 and 804dd49). Channels that the tree
  reaches early get clkbuf_8 delay buffers ahead of their feed, then each
  segment buffer and clock gate ahead of its input, a stage a round, until
  each branch's latest sink is within 0.25 ns of the latest of the tree. The
  leaf pass then adds 193 to 288 delay buffers in place of 1,569, and takes
  out again any that would carry its sinks more than 0.05 ns past the aim.
- The south channel and C4 take their feeds from the root's wire at their
  own height rather than from the hub and back.
- Clusters are cut from 30 to 24 pins for revision B's clock pin slew.
- Every clock gate is moved to the middle of its registers before the tree
  is built (247c15d). The placer had left the gates of the lanes' small
  enables 350 um from their registers, and the latest sink of layout a sat
  behind one of them.
- clk_reg is built the same way as clk_core, from a root buffer at its pin
  to a hub amid its registers (247c15d). The tree builder had put its first
  two buffers at the west edge, 700 um from both the pin and the registers:
  3.719 ns in layout a.
- The trunk nets (the root's wire and the feeds' wires) are held to met3
  and met4 in the estimates and in both routers (804dd49). On layout b the
  estimates of the northern channels had read up to 0.34 ns later than
  routed, where the router had put those wires on met4 anyway.
- and2_0 is padded by a site in every legalization, as conb_1 was (commit
  7ddb532). Both npc.2 markers of r12 sat where and2_0 abutted o21ai_0: the
  nitride cut of and2_0 steps in 0.16 um from its edge, against the rule's
  0.27 um. The whole sign-off run of layout a read no npc.2 marker.

Pins
----

Layout a put clk_reg at x = 93.15 um on the south edge, where the pin map
has 1421.63 um, and the placed DEF of an earlier early sign-off check had
it at 1034.31 um: the pin placer gave the south pins other places in each build.
Revision B copies revision A's pins within one build, so the two revisions
agreed, but no two builds did. The pin stage now places all 584 pins at
the pin map's edge, layer and position, fixed (dff7b9f); ``make pin-map`` on
the pin stage's output gives the map back unchanged but for the DEF's path.

Layouts
-------

========== ======================== ================ ================ ========= =========
layout     commit                   clk_core         clk_reg          overflow  router's
                                    insertion/skew   insertion/skew   (tracks)  violations
========== ======================== ================ ================ ========= =========
a, A       25f0d77                  3.713 / 0.611    3.719 / 0.185    11,891    24,592
a, B       25f0d77                  4.158 / 0.578    3.301 / 0.198    12,894    not read
b, A       247c15d with the branch  3.596 / 0.512    3.454 / 0.250    9,049     18,807
           delays of 804dd49
b, B       as above                 3.680 / 0.615    3.347 / 0.253    24,511    73,288
c, A       804dd49                  3.480 / 0.532    3.625 / 0.380    9,939     20,325
c, B       804dd49                  3.531 / 0.499    3.502 / 0.261    20,729    62,919
d, A       804dd49, clk_reg's hub   3.340 / 0.470    3.428 / 0.211    9,992     76,101
           wire on met3 and met4
========== ======================== ================ ================ ========= =========

Overflow is the global router's after its last round, and the violations
are the router's own count after its 900 s limit. Layout a of revision A
was built twice, here and by ``make signoff`` in a clean clone, with the
same clock figures and the same sign-off figures.

At ff every tree passes in every layout (layout c: clk_core 1.391 ns and
0.264 ns, clk_reg 1.485 ns and 0.265 ns for revision A).

Estimates against the routed layout
-----------------------------------

Arrivals of every clk_core sink, as the mean over each feed's sinks:

============================================ =================================
estimate                                     later than routed (ns)
============================================ =================================
placed tree of b, extraction rules           -0.08 to +0.34
placed tree of c, rules and trunk layers     -0.20 to +0.11
global routes of c, extraction rules         +0.08 to +0.16
============================================ =================================

On the placed tree the largest error is in the table row (feed 2, east),
where the router's detours add 0.20 ns on average and 0.27 ns at most. The
global routes read every sink late by a near-constant 0.1 ns.

Tried and not kept
------------------

- A buffer at the hub ahead of the feeds, for a sharper slew at the feeds:
  the latest sink came 0.05 ns later (table above).
- A pull-in pass after global routing, which took out branch delay buffers
  above the latest sinks on the global-route estimates. On layout c's tree
  the latest sink (3.415 ns on the global routes) lay under no delay buffer,
  so three delay buffers came out and the latest stayed; the global-route
  slacks read -1.80 ns of setup and -0.62 ns of hold against -1.55 and -0.08
  without the pass.
- clk_reg's hub driving a buffer for each 300 um strip of the table row:
  the placed estimate of clk_reg rose from 3.045 to 3.137 ns, since each
  strip held one gate and the hub's wire stayed as long.
- clk_reg's hub wire held to met3 and met4 as well, as a whole layout of
  revision A in a separate build folder (layout d). The clock-tree check read
  clk_core 3.340 ns and 0.470 ns, clk_reg 3.428 ns and 0.211 ns, but the
  router, on a machine loaded by two sign-off runs, stopped on its 900 s
  limit after one round with 76,101 violations (20,325 on layout c), so the
  extraction lacked much of the wire. Read stage by stage, the hub's wire
  still carried 0.494 pF (0.535 pF on layout c), and the gain lay in the
  stages after it. The change was not kept, since no run on a settled route
  showed it.

Sign-off
--------

Layout c of both revisions was run whole with ``--record``, which renewed
runs/signoff.csv. From ``build/signoff/psfp`` and ``build/signoff/psfp_revb``::

    SIGNOFF OPEN psfp (not signed off): 23 passed; open: routing, antenna,
      drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels,
      faults, record
    SIGNOFF OPEN psfp_revb (not signed off): 23 passed; open: routing,
      antenna, drc, lvs, slack, clocks, electrical; not applicable: rebuilt,
      levels, faults, record
    OPEN  clocks   14 of 16 items passed
            fail slew/func/tt_025C_1v80: 151.85 ps (at most 150),
            g_port[4].u_buffer.region_read[2]$_DFFE_PP0P_/CLK; 18 of 11258
            pins over

======================================= ================== ==================
figure                                  revision A         revision B
======================================= ================== ==================
router's violations, sign-off           20,725             25,479
DRC markers, kit's deck                 4,066 (npc.2: 0)   10,179 (npc.2: 0)
LVS                                     459 shorts, 2,459  671 shorts, 1,223
                                        wires into SRAM    wires into SRAM
                                        inner met3         inner met4
antenna                                 598 nets           712 nets
setup at ss                             -0.550 ns, 5       -0.559 ns, 3
                                        endpoints          endpoints
hold                                    +0.033 ns (ff)     +0.010 ns (ff)
slew and load pins at ss                67 and 14          87 and 21
clock pin slew at tt                    met                151.9 ps, 18 pins
static IR drop                          0.17% (3.11 mV)    0.19% (3.46 mV)
power, testbench workload               148.3 mW           150.0 mW
======================================= ================== ==================

Both worst setup paths run from the engine's verdict register to the
gather's ``out_verdict_pass``. The own checks on layout c:

=============================== ========================== ==========================
check                           revision A                 revision B
=============================== ========================== ==========================
utilization                     pass, 43.1%                pass, 48.0% (626,115 um2,
                                                           41 um2 under the bar)
region density (<= 55%)         fail, west strip 64.1%,    fail, west strip 67.3%,
                                table row 58.3%            C2 59.1%, C3 67.4%, table
                                                           row 76.8%
scan enable fanout (<= 24)      pass, 23                   pass, 23
four-state reset                pass                       pass
scan shift, 8 chains            pass, 4,312 bits a chain,  pass, 4,861 bits a chain,
                                0 mismatches               0 mismatches
=============================== ========================== ==========================

``make signoff`` ran whole in a clean clone of 25f0d77 (layout a), in 2
hours 37 minutes beside the runs above. All 12 steps ran.
Revision A's sign-off run read the same figures as this record's other build
of that commit and failed only on ``record``, whose figures were then r12's.
Revision B's sign-off extraction wrote a SPEF whose net ``_007029_``, open
in that route, has a ``*CONN`` section without connections, which its own
timer rejects (``STA-1670``), so its timing, power, IR and clock checks
stopped on an error. That is a fault of the unclosed route meeting sign-off's
extraction, and layout c of revision B did not show it. The layout checks
failed on region density, and revision B's also on utilization (48.2%);
the clock-tree checks failed on insertion delay (clk_core 3.713 ns for
revision A and 4.162 ns for revision B, clk_reg 3.719 ns for revision A). Four-state reset and scan shift
passed for both revisions.

The routed layout of revision A, layout c (``make routed-picture``):

.. image:: r13_routed.png
   :width: 300

Status
------

Revision A's clk_core meets both limits on layout c (3.480 ns, 0.532 ns)
and its skew has margin, but its insertion delay has 20 ps. clk_reg misses
by 0.125 ns: its registers span 1,100 um of the table row, and the hub's
wire read 0.54 pF and 1.0 ns once routed against 0.33 pF estimated.
Revision B misses clk_core by 31 ps and clk_reg by 2 ps. Skew meets 0.7 ns
in every layout of this record.
