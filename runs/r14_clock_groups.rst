r14 clock gate copies, split feeds and compact leaves
======================================================

Starting point: layout c of r13 (804dd49). clk_reg read 3.625 ns of
insertion delay at ss for revision A and 3.502 ns for revision B, revision
B's clk_core read 3.531 ns, and revision B's clock pin slew at tt read
151.9 ps at 18 pins. Every layout below ran the whole flow of its commit at
4 threads, both revisions in the floorplan of r10. Figures at ss are from
the project's clock-tree check on the routed extraction, and estimates are
the clock stage's own, from the extraction rules on the placed tree.

Diagnosis
---------

clk_reg, read stage by stage on layout c's routed extraction of revision A
(arrival at each output, slew and load of its net)::

    clock_small_root   clkbuf_16     0.644 ns  slew 0.491  0.319 pF
    clock_small_hub    clkbuf_16     1.640 ns  slew 0.802  0.535 pF
    clockgate$_14      sdlclkp_4     2.413 ns  slew 0.101  0.011 pF
    clock_drive__00662_ clkbuf_16    3.066 ns  slew 0.617  0.407 pF
    clock_leaf__00662__1 clkbuf_16   3.625 ns  slew 0.068  0.014 pF

Every one of the five clock gates of clk_reg enables registers at both ends
of the table row, 1,100 um apart (x of 170 to 230 um and 1,230 to 1,330 um).
The gate stood between them, and its drive buffer's wire ran to both ends.
The hub's wire ran to all five gates and to the leaves beside the pin. Each
of those wires carried 0.3 to 0.5 pF, and the slews of 0.6 to 0.8 ns slowed
every stage after them.

Revision B's latest clk_core sink sat behind one of the 33 clock gates that
its octet counts add to C3. Both feeds of C3 drove every gate along the
channel as well as the segment buffers, 38 loads and 0.55 pF, with a slew
of 0.82 ns and 0.76 ns in the feed's own stage. The other branches were
delayed up to that latest sink, so the whole tree followed it.

The leaf nets of revision B over 150 ps at tt were clusters of 20 to 24
pins in 80 um strips that ran 184 to 386 um along the strip, with 0.13 to
0.145 pF each.

Changes
-------

- clk_reg's gates are copied for each group of their registers within
  200 um (``CLOCK_GROUP_REACH``), and each copy stands amid its group and
  drives its few registers directly. Each group of gate copies and leaf
  buffers gets a branch buffer, and the hub, at the median of the branches,
  drives only the branch buffers. Five gates became ten, and the five drive
  buffers of the gates went.
- A clk_core feed takes up to 12 clock gates (``CLOCK_FEED_GATES``), those
  nearest the gap. Further groups of gates along the channel take feeds of
  their own beside it, from the same root wire, so that no stage is added.
  Revision A has at most 10 gates on a feed and is unchanged.
- A leaf cluster that runs more than 160 um along its strip is cut again
  (``CLOCK_CLUSTER_HEIGHT``), and a cluster of 12 pins or fewer takes a
  clkbuf_8 leaf in place of clkbuf_16 (``CLOCK_SMALL_LEAF_SIZE``).
- clk_reg's gate copies over more than four registers drive a leaf buffer
  (``CLOCK_GATE_DIRECT_LOADS``), and clkbuf_8 leaves take at most six pins.
  Both follow from the layouts below.

Each change was judged first on the placed tree of layout c's placement,
with the clock stage's estimates:

=============================================== ============ ============ ==========
tree on the placed database                     clk_core A   clk_core B   clk_reg A
                                                (ns)         (ns)         (ns)
=============================================== ============ ============ ==========
r13, layout c                                   3.266        3.557        3.125
gate copies, branch buffers, leaf sizes         3.236                     2.641
and a repeater halfway to the far branch                                  2.738
gate buffers behind the feed, 8 gates each      3.355        3.723
feeds of their own, 8 gates each                3.255        3.399
feeds of their own, 12 gates each               3.236        3.270
=============================================== ============ ============ ==========

The repeater and the gate buffers each add a stage that costs more than the
lighter wire saves, and were not kept. With 12 gates a feed, revision A has
no feed to split.

Layouts
-------

Each layout is the whole flow, routed and extracted. Router's violations
are its own count after its 900 s limit.

========== =============================== ============== ============== ========= =========
layout     change                          clk_core       clk_reg        overflow  router's
                                           insertion/skew insertion/skew (tracks)  violations
========== =============================== ============== ============== ========= =========
t1, A      gate copies, feeds of 12 gates, 3.488 / 0.561  2.867 / 0.251  9,669     19,273
           leaves of 12 pins on clkbuf_8
t1, B      as above                        3.351 / 0.500  2.792 / 0.211  19,852    58,245
t2, A      t1 with the segment wires on    3.366 / 0.484  2.858 / 0.240  10,283    20,809
           met3 and met4 (770e4e3)
t2, B      as above                        3.323 / 0.461  2.911 / 0.199  22,059    68,965
t3, A      t2, copies over four registers  3.364 / 0.477  3.189 / 0.169  10,336    22,476
           drive a leaf buffer
t3, B      as above                        3.309 / 0.446  3.128 / 0.252  22,208    67,299
t4, A      t3, clkbuf_8 leaves of at most  3.397 / 0.476  3.326 / 0.175  9,256     19,706
           six pins (e34511e)
t4, B      as above                        3.361 / 0.503  3.042 / 0.195  22,487    61,034
t4, B      the same commit, built again    3.332 / 0.471  3.044 / 0.196  22,487    67,794
           beside other runs
========== =============================== ============== ============== ========= =========

Every tree of t1 to t4 passes 3.5 ns and 0.7 ns at ss and at ff. Layout t1
left revision A's clk_core 12 ps under the limit, with its latest sink, the
meter table's clock pin, behind a segment buffer whose wire along C3 read
0.236 pF routed against 0.178 pF estimated. Holding the segment wires to
met3 and met4 (t2) took that sink to 3.366 ns, at the cost of 614 tracks
of overflow and 1,536 router violations, which the open route carries
anyway. Sign-off's clock checks then failed on clock pin slew at tt:

- t2, revision B: 159.28 ps at 13 pins, under a clk_reg gate copy that drove
  eight registers over 120 um itself (0.059 pF, 0.285 ns at ss). Copies over
  more than four registers now drive a leaf buffer (t3), and revision B then
  passed.
- t3, revision A: 152.72 ps at 11 pins, under a clkbuf_8 leaf over 12 pins
  and 0.087 pF. clkbuf_8 leaves now take at most six pins, whose nets read
  at most 0.054 pF on t3.

Route
-----

A detailed route of layout c's global route with a 5,400 s limit at 8
threads ended its own passes after 502 s with 20,266 violations (20,325
with the 900 s limit), from a count that swung between 16,000 and 31,000
over its last passes. The time limit is not what leaves the route open.

C3 carried 1,290 of the overflow's tracks on layout c against 324 in C2. A
global route with 6.9 um taken from C2 and given to C3 overflowed by 11,690
tracks against 10,283, within the scatter of placement (runs/r10), so the
heights stayed.

Sign-off
--------

The last layouts (t4) are commit e34511e. Both revisions ran by ``make
signoff SIGNOFF_RUN_ARGS=--record`` in a clean clone of 8330b56, which
changes only documents and the pending rows after e34511e, and which renewed
runs/signoff.csv. From its log::

    SIGNOFF OPEN psfp (not signed off): 23 passed; open: routing, antenna,
      drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels,
      faults, record
    SIGNOFF OPEN psfp_revb (not signed off): 24 passed; open: routing,
      antenna, drc, lvs, slack, electrical; not applicable: rebuilt, levels,
      faults, record
    PASS  clocks       16 of 16 items passed

======================================= ================== ==================
figure                                  revision A         revision B
======================================= ================== ==================
router's violations, sign-off           21,140             26,044
DRC markers, kit's deck                 4,069 (npc.2: 0)   11,437 (npc.2: 0)
LVS                                     447 shorts, 2,600  720 shorts, 3,244
                                        wires into SRAM    wires into SRAM
                                        inner met3         inner met3
antenna                                 603 nets           651 nets
setup at ss                             +0.297 ns          -1.236 ns, 33
                                                           endpoints
hold                                    -0.009 ns (ff), 8  +0.033 ns (ff)
                                        endpoints
slew and load pins at ss                75 and 13          101 and 22
clock pin slew at tt                    met                met
static IR drop                          0.17% (3.12 mV)    0.19% (3.35 mV)
power, testbench workload               148.1 mW           149.9 mW
======================================= ================== ==================

Revision A's setup is met for the first time in the frozen outline; in r13
its worst path ran from the engine's verdict register to the gather. Its
hold misses by 8.5 ps at 8 endpoints, each from a ``mac_data`` pin into a
lane register. Those paths were not read further: a route left open gets no
repair rounds, and r13's layout, with the older tree, met hold by 33 ps.
Revision B's worst setup paths run from the request units to the meter
table's read address, whose routed nets read slews up to 3.49 ns at ss.

Revision B of the same commit was also built and signed off in the working
build while other runs shared the machine. Its placement and global route
were the same, but its detailed route, which stops on its 900 s limit, was
not: 67,794 violations by the router's count against 61,034, and sign-off
read 28,067 router violations, 12,505 DRC markers, 721 shorts, 660 antenna
nets, setup -1.248 ns and 91 and 19 slew and load pins. Revision A's layout
of 770e4e3, built twice with the machine loaded differently, gave the same
figures both times. Until
the route closes, revision B's routed figures depend on the machine's load.

The own checks on these layouts, revision B's scan shift on the working
build's layout, since the clone's had not finished when this was written:

=============================== ========================== ==========================
check                           revision A                 revision B
=============================== ========================== ==========================
utilization                     pass, 43.2%                pass, 47.8% (2,681 um2
                                                           under the bar)
region density (<= 55%)         fail, west strip 64.4%,    fail, west strip 67.5%,
                                table row 58.4%            C2 58.7%, C3 66.1%, table
                                                           row 76.4%
scan enable fanout (<= 24)      pass, 23                   pass, 23
clock tree, ss and ff           pass                       pass
four-state reset                pass                       pass
scan shift, 8 chains            pass, 4,312 bits a chain,  pass, 4,861 bits a chain,
                                0 mismatches               0 mismatches
=============================== ========================== ==========================

Status
------

Both clocks of both revisions meet 3.5 ns of insertion delay and 0.7 ns of
skew at every corner and mode, and sign-off's clock checks pass in both
revisions, so the clock rows are out of signoff/pending. The route stays
open, with every class that follows from it, and region density stays
over the bar.

The routed layout of revision A from the clean clone
(``make routed-picture``):

.. image:: r14_routed.png
   :width: 300
