r11 routed layouts of both revisions and the release run
========================================================

Both revisions were laid out in the floorplan of r10 (commit 5829aa4) and
run through sign-off with ``--release``, with the flow of commit 0902b23 at 4
threads. Revision A ran from the netlist of the frozen RTL, revision B from
the netlist of its patched copy, with every pin copied from revision A's pin
stage (``make revb-views``). Neither route closes, so neither revision is
signed off. These are the layouts of release 1.0.

Route
-----

The first detailed route of revision A left 21,641 violations after its
900 s limit, and each antenna round then took the whole limit again while
the count swung between 12,808 and 33,575. The flow now keeps a route with
more than 1,000 violations as the router left it, with no antenna or repair
rounds (commit 0902b23), and times it.

======================================= ================== ==================
figure                                  revision A         revision B
======================================= ================== ==================
global-route overflow                   7,959 tracks       17,225 tracks
router's violations, flow's report      19,529             75,517
router's violations, sign-off           21,417             28,924
DRC markers, kit's deck                 4,280              13,635
LVS                                     511 shorts, 2,025  610 shorts, 2,998
                                        wires into SRAM    wires into SRAM
                                        inner met3         inner met3
antenna                                 568 nets           555 nets
setup at ss (sign-off)                  -1.780 ns, 86      -0.644 ns, 42
                                        endpoints          endpoints
hold (sign-off)                         -0.018 ns at ff,   +0.031 ns
                                        2 endpoints
slew and load pins at ss                108 and 21         124 and 32
cells placed / cell area                54,819 /           59,358 /
                                        568,012 um2        627,853 um2
utilization (own check)                 43.5%              48.1%
static IR drop                          0.19% (3.38 mV)    0.18% (3.33 mV)
power, testbench workload               153.1 mW           152.6 mW
======================================= ================== ==================

The routed picture of revision A in runs/ now shows the layout of r12, whose
floorplan and placement are those of this run.

Sign-off
--------

From ``build/signoff/psfp`` and ``build/signoff/psfp_revb``::

    SIGNOFF FAIL psfp (not signed off): 22 passed; failed: routing, antenna,
      drc, lvs, slack, clocks, electrical, record; not applicable: frozen,
      rebuilt, levels, faults
    FAIL  clocks       16 of 17 items passed
            fail pending/port_skew/*: nothing fails under the pending row
            psfp:clocks:port_skew/*: remove the row
    FAIL  drc          3 of 17 items passed
            fail rule/m1.2: 1768 of 'm1.2 : min. m1 spacing : 0.14um' ...
            fail pending/rule/npc.2: nothing fails under the pending row
            psfp:drc:rule/npc.2: remove the row

    SIGNOFF FAIL psfp_revb (not signed off): 24 passed; failed: routing,
      antenna, drc, lvs, slack, electrical, record; not applicable: rebuilt,
      levels, faults
    PASS  frozen       3 of 3 items passed
    PASS  mutants      2 of 2 items passed

Both runs passed lock, design, size, bench, structure, grid, coverage,
placement, macros, crossings, equiv, parasitics, corners, mutants, gatesim,
exceptions, constrained, sdc, power, ir, rtl and goals, and revision B
passed frozen (pins, pin order and outline unchanged from revision A) and
clocks. Revision A's clocks check failed only on the pending rows of port
skew, which now passes, and its npc.2 rule reads 0; both rows are removed.
The record check fails for both: runs/signoff.csv holds the figures of r07
in the first outline, and has no row for revision B.

Own checks
----------

=============================== ========================== ==========================
check                           revision A                 revision B
=============================== ========================== ==========================
utilization (43.5 +-1, <= 48)   pass, 43.5%                fail, 48.1%
region density (<= 55%)         fail, west strip 65.7%,    fail, west strip 68.1%,
                                table row 59.4%            C2 59.6%, C3 66.1%, table
                                                           row 77.3%
scan enable fanout (<= 24)      fail, 25                   pass, 24
clk_core at ss                  4.162 ns, skew 0.640 ns    3.853 ns, skew 0.755 ns
clk_reg at ss                   3.837 ns, skew 1.395 ns    3.717 ns, skew 1.381 ns
clocks at ff                    clk_core 1.809 / 0.330 ns, clk_core 1.552 / 0.288 ns,
                                clk_reg 1.556 / 0.587 ns   clk_reg 1.494 / 0.574 ns
four-state reset                pass                       pass
scan shift, 8 chains            pass, 4,312 bits a chain,  pass, 4,861 bits a chain,
                                0 mismatches               0 mismatches
=============================== ========================== ==========================

The clk_reg tree misses its limits because the register port's logic now
sits in the engine region in the middle of the die, about 1,300 um from the
clk_reg pin, while its reset synchronizer stays by the pin. Every other
figure that misses rests on the unclosed route. Each miss stands in
signoff/pending with its figure.

Not run
-------

``make signoff`` was not run whole from a clean checkout: its steps were run
one by one on the databases built above (views, both sign-off runs, check
layout, clock tree, four-state reset and scan shift of each revision), with
the sign-off runs given ``--release``. A separate run without ``--release``
was not made, and runs/signoff.csv was not renewed.
