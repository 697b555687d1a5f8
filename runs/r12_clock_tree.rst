r12 the clock tree built by script, and the recorded sign-off runs
==================================================================

Starting point: the layouts of r11, where the clock-tree check read clk_core
at 4.162 ns of insertion delay (at most 3.5) and 0.640 ns of skew at ss,
clk_reg at 3.837 ns and 1.395 ns of skew (at most 0.7), and one scan-enable
buffer with 25 loads (at most 24). Every layout below ran the whole flow of
its commit at 4 threads, both revisions in the floorplan of r10.

Diagnosis
---------

Read on the routed extraction of r11 at ss, sink by sink:

- The tree builder, given the rib buffer at each end of a channel, built
  three levels below it, and the latency under one rib spread from 475 to
  1,673 ps (its own report at the clock-tree stage).
- The latest registers sat behind the clock gates of the merge units in
  the west strip. Their feed at the hub drove 1,260 um of wire down the gap
  and 700 um along the channel to the gates (0.51 pF, 1.028 ns, slew
  0.733 ns), and the gate then took 1.108 ns: 4.14 ns at the registers.
- The balance pass then delayed every other leaf towards that latest
  branch: 5,020 of 9,905 sinks had four delay buffers, about 0.8 ns.
- clk_reg's reset synchronizer stood 300 um from the register port, with
  no delay, at 2.44 ns against 3.84 ns; four balance rounds of about
  0.2 ns could not close the gap.
- The scan-enable net with 25 loads held 23 flops and two antenna diodes,
  which antenna repair added after the tree was built.

Changes
-------

- The clk_core tree is built by script down to its leaves (commit
  5bdd99d): one feed for each channel and side, segment buffers along the
  channel, leaf buffers over clusters of at most 30 pins in 80 um strips,
  and a buffer beside each clock gate that drives the gate's leaves. clk_reg
  keeps the tree builder from its pin. Balance takes up to 8 rounds.
- Nets are named apart from cells. On the first layout the leaf and drive
  nets carried their buffer's name, the timer's SPEF reader took their
  nodes for pins of that buffer, and the clock-tree check stopped on 1,935
  clock pins without parasitics, so that layout's figures are incomplete.
- The scan-enable and reset trees are built with 22 loads a buffer
  (commit 71aa802), so that diodes keep them within 24.
- After the second layout, leaves became clkbuf_16 and the balance delay
  went ahead of the leaf buffer (commit 0509f35), for the clock pin slew.

Layouts
-------

Figures at ss on the routed extraction from the project's clock-tree check,
revision A unless named; slew is sign-off's clock pin slew at tt, or the
timer's reading on the routed extraction where marked (t).

====== ============================== =============== =============== =========== ===============
layout change                         clk_core        clk_reg         clock slew  revision B
                                                      insertion/skew  at tt       utilization
====== ============================== =============== =============== =========== ===============
r11    tree builder below the ribs    4.162 / 0.640   3.837 / 1.395   met         48.1%
a      script tree, margin 0.3        incomplete      2.699 / 0.529   not read    not read
       (names as cells)               (3.367 / 0.702
                                      on the rest)
b      names apart, margin 0.2        3.822 / 0.808   2.984 / 0.294   227 ps,     48.0%
                                                                      6,978 pins
c      clkbuf_16 leaves, balance      3.809 / 0.770   2.966 / 0.435   met; B:     47.8%
       ahead of the leaf                                              172 ps,
                                                                      76 pins
d      c, clusters cut by height      3.904 / 0.829   2.809 / 0.252   155 ps,     48.3%
                                                                      33 pins (t)
====== ============================== =============== =============== =========== ===============

The (t) readings took the flow's largest extraction with the typical
library; on layout c they read 159 ps at 87 pins of revision A, where
sign-off's clock check passes. Layout c's row is of its second build.

Layout d was not kept: it bought 54 pins of slew with more leaves, which
put revision B over its 48% bar and clk_core later. The settings stand at
layout c, whose two sign-off runs are recorded below.

On the placement estimate the balance aim of layouts b to d was 3.415 to
3.450 ns, set by the gated branches of the outermost channels (C0 and the
south channel): root, feed, gate, drive buffer and leaf, 1,260 um from the
hub. The routed tree comes out about 0.4 ns later than that aim on the
branches that the balance pass delayed, so insertion delay and skew both
miss. Bringing the gated branches to the depth of the others, and
balancing on global-route parasitics rather than placement, are the next
steps; neither was tried.

Route
-----

Global route of layout c overflows by 9,166 tracks (A) and 18,118 (B), and
the router left 14,833 and 55,722 violations by its own count after its
900 s limit, so no antenna or repair round ran. Overflow differs from r10's
7,959 within the scatter of placement seeds that r10 measured. The router
stops on a wall-clock limit, so its count differs between two runs of the
same database: layout c, built twice from the same commit, gave the same
clock tree (balance aim 3.427 ns, 1,569 delay buffers) and 15,481 and
14,833 violations. The figures below are of the second build.

Sign-off
--------

Both runs were made with ``--record``, which wrote runs/signoff.csv for
both revisions. From ``build/signoff/psfp`` and ``build/signoff/psfp_revb``::

    SIGNOFF FAIL psfp (not signed off): 23 passed; failed: record; open:
      routing, antenna, drc, lvs, slack, electrical; not applicable:
      frozen, rebuilt, levels, faults
    PASS  clocks       16 of 16 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row
            psfp:record:*: remove the row

    SIGNOFF FAIL psfp_revb (not signed off): 23 passed; failed: clocks,
      record; open: routing, antenna, drc, lvs, slack, electrical; not
      applicable: rebuilt, levels, faults
    FAIL  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 172.47 ps (at most 150),
            u_engine.gate_restart[15]$_SDFFE_PP1P_/CLK; 76 of 11258 pins over
    PASS  frozen       3 of 3 items passed

======================================= ================== ==================
figure                                  revision A         revision B
======================================= ================== ==================
router's violations, sign-off           20,044             25,974
DRC markers, kit's deck                 3,120 (npc.2: 2)   10,228
LVS                                     414 shorts, 2,387  613 shorts, 3,031
                                        wires into SRAM    wires into SRAM
                                        inner met3         inner met3
antenna                                 592 nets           646 nets
setup at ss (sign-off)                  -1.404 ns, 4       -2.057 ns, 235
                                        endpoints          endpoints
hold (sign-off)                         +0.050 ns          +0.035 ns
slew and load pins at ss                76 and 13          210 and 53
clock pin slew at tt                    met                172 ps, 76 pins
static IR drop                          0.18% (3.25 mV)    0.20% (3.60 mV)
power, testbench workload               151.3 mW           152.0 mW
======================================= ================== ==================

Revision B's clock pin slew is a new miss, listed in the pending file: the
table row's clusters of up to 30 pins, at 77.5% density, on wires of the
unclosed route. Revision A's only failure off the pending list is the record row, which the
recorded run made redundant; it is removed, so that a run of the same
layout would end in SIGNOFF OPEN. The two npc.2 markers at (1084.60,
1059.18) and (1163.88, 1008.02) of revision A were not read against their
cells; r11 read none.

Own checks
----------

=============================== ========================== ==========================
check                           revision A                 revision B
=============================== ========================== ==========================
utilization (43.5 +-1, <= 48)   pass, 43.5%                pass, 47.8%
region density (<= 55%)         fail, west strip 64.5%,    fail, west strip 67.7%,
                                table row 59.0%            C2 59.2%, C3 65.2%, table
                                                           row 77.5%
scan enable fanout (<= 24)      pass, 23                   pass, 23
clk_core at ss                  3.809 ns, skew 0.770 ns    3.974 ns, skew 0.874 ns
clk_reg at ss                   2.966 ns, skew 0.435 ns    3.105 ns, skew 0.589 ns
clocks at ff                    clk_core 1.517 / 0.290 ns, clk_core 1.625 / 0.341 ns,
                                clk_reg 1.237 / 0.291 ns   clk_reg 1.284 / 0.335 ns
four-state reset                pass                       pass
scan shift, 8 chains            pass, 4,312 bits a chain,  pass, 4,861 bits a chain,
                                0 mismatches               0 mismatches
=============================== ========================== ==========================

Revision B's clk_core is later than in r11 (3.853 ns) and its skew wider
(0.755 ns): its table row holds the octet logic at 77.5% density, and the
balance pass meets the same placement-to-route shift there.

The routed layout of revision A, layout c (``make routed-picture``):

.. image:: r12_routed.png
   :width: 300

Not run
-------

``make signoff`` was not run whole from a clean checkout: its steps were run
one by one on the databases above. Layouts a and d had no sign-off run, and
layout b's sign-off run of revision B was stopped once revision A's had read
the clock pin slew; layout b's revision B figures are the own checks'. The routed picture in runs/ is of layout
c, revision A.
