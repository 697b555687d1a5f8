Whole sign-off from a clean checkout
====================================

``make signoff THREADS=8 SIGNOFF_RUN_ARGS=--record`` ran in a clean clone of
commit 9eb9a02, the RTL frozen at ef2f2a7, with an empty build folder: it
synthesized the RTL (42,529 cells), took it through every flow stage to a
routed, filled and streamed layout in the first outline (1672 x 2675.2 um),
ran the whole sign-off and then the project's own checks. The flow took
about 10 minutes to GDS, of which detailed routing 349 s, and the sign-off
run about 40 minutes, of which DRC 34.

Sign-off verdict: SIGNOFF FAIL, 24 checks passed and 5 failed.

================ ====================================================================
check            result
================ ====================================================================
bench            pass, 11.905 Mframe/s, express latency 8, verdict latency 13
coverage         pass, 99.8% of lines and 99.1% of branches
mutants          pass, 28 of 30 and 17 of 20 caught
rtl, structure,  pass on the routed netlist (equiv: 47 of 30,707 compare points
crossings,       rest on 20,000 random cycles, a note of the check)
equiv, gatesim
placement, grid, pass
macros, routing  pass, 0 router violations, 4.40 m of signal wire, 600,603 vias
lvs              pass
power, ir        pass, 149.5 mW in the workload; static drop 0.17% (3.0 mV) with
                 5 mW for each SRAM, fed at the met5 strap ends
slack            fail, setup -1.7052 ns at ss, u_gather.verdict_last[0] to
                 g_port[4].u_buffer.preempt_left[3], 38 of 20,522 endpoints;
                 hold +0.108 ns; shift mode met (setup +4.47 ns at ss)
clocks           fail, clock pin slew 157.96 ps at tt (at most 150) on 160 of 9,972
                 pins; port skew 0.34 ns passes
electrical       fail, slew 3.56 ns at load_slew13314/A (at most 1.5), 35 pins at
                 ss; 471.7 fF at remap11907/Y (at most 209.7), 7 pins; rst_core_n
                 meets logic with no buffer
antenna          fail, 37 nets, worst ratio 8136 at u_gather.beat_sof[7]/SCD on met4
drc              fail, npc.2, 4 markers
record           recorded in runs/signoff.csv by this run
================ ====================================================================

Own checks on the same layout:

=================== ============================================================
check               result
=================== ============================================================
layout              28 of 29 pass; utilization 34.8% (566,465 um2 of cells over
                    1,627,954 um2) against 43.5% within 1 point fails
clock tree          clk_core at ss: 2.724 to 3.503 ns, skew 0.778 ns, both just
                    over their limits; at ff 1.065 to 1.462 ns. clk_reg passes
                    (2.186 to 2.823 ns at ss)
four-state reset    pass, no control output unknown in 798 cycles after release
scan shift          stopped in make signoff, then passed (see below)
=================== ============================================================

Causes
------

The setup misses appeared in the repair after routing. Before it, the flow
read +0.01 ns at the slow corner on the largest extraction. Its hold repair
then ran with the smallest extraction loaded for every corner, so it saw
setup slack that the slow corner does not have, and spent it on 614 hold
buffers: -1.39 ns afterwards. Timing each corner on its own extraction (the
slow one on the largest rules, the fast one on the smallest) fixes the cause.

The slew and load misses sit on nets that the same repair buffered or
rebuilt (``load_slew*``, ``remap*``) and that detailed routing then routed
longer than their estimate. ``rst_core_n`` lost its port buffer to repair in
the clock tree stage.

The clock pins of the SRAMs come earliest (2.72 ns) and the request units'
registers in the south channel latest (3.50 ns). The tree's own slew aim of
250 ps at the slow corner gave 158 ps at the typical one.

The antenna misses are on nets that the router's own antenna check reads as
clean on the same database, so the two checkers disagree there. The cause is
not found yet.

Later partial runs
------------------

Commits after this run time each corner on its own extraction in the repair
after routing, aim the tree at 200 ps of slew at the slow corner, buffer every
switching input that ``buffer_ports`` passes over and keep the port buffers
from repair (7b2616c), and let the router cure antennas by metal bridges alone
(57f287e), and repair design rules once more on the routes as they came out
(the commit after 57f287e). Layouts of the same RTL from each were checked
with ``signoff run --only slack,electrical,antenna,clocks,routing,parasitics``:

======================== ================== ================== ================== ==================
check                    this run           7b2616c            57f287e            second DRV repair
======================== ================== ================== ================== ==================
setup at ss              -1.7052 ns         met                met                met
clock pin slew at tt     157.96 ps          met                met                met
routing                  0 violations       0 violations       0 violations       0 violations
slew over 1.5 ns at ss   35 pins            32 pins            29 pins            16 pins
worst slew at ss         3.56 ns            4.519 ns           4.51 ns            3.926 ns
                                            (antbuf14714/A)    (load_slew14011/A) (load_slew14672/A)
capacitance at ss        7 pins             11 pins            9 pins             4 pins
port without a buffer    rst_core_n         none               none               none
antenna                  37 nets            50 nets            46 nets            46 nets
======================== ================== ================== ================== ==================

The slew and load misses sit on nets that the repair after routing buffers
(``load_slew*``, ``rebuffer*``) and that the router then takes further than
their estimate. A second design rule repair on the routes as they came out
halved them (17 slew and 12 load faults found and repaired), and the rest
came back with its own routes. DRC, LVS and the netlist checks were
not run on these layouts, so they are no sign-off of those commits; the next
whole run is.

Outline at 43.5%
----------------

The routed standard-cell area (taps, fill and decap excluded) is 566,465 um2.
At 43.5% utilization beside the SRAMs (2,751,559 um2) the core is 4.054 mm2.
In the 1.6:1 shape that is a core of 1,591.7 x 2,546.8 um, and with the
present margins a die of 1,609.3 x 2,574.9 um (4.144 mm2), against the
present die of 1,672 x 2,675.2 um (4.473 mm2).

That core is 40.5 um narrower than the SRAM columns and strips need at their
present widths (west strip 140 um, gap 44.8 um, east strip 100 um: 1,632.2
um). The outline can be fixed for both revisions only with narrower strips
or gap, which the routing of this layout does not yet show to be possible;
that is the next floorplan study. Revision B's 8% more logic would fit the
same outline at about 47%, within its bar of 48%.

Scan shift
----------

In ``make signoff`` the chain trace stopped at the port buffer of
``scan_in[5]``, which hold repair had resized to a clock delay buffer:

.. code-block:: text

   FAIL broken chain: scan input of u_regs.access_rdata[20]$_DFFE_PP_ comes
   from cell input8977 (sky130_fd_sc_hd__clkdlybuf4s50_1) pin X

With the trace taught to pass delay buffers (commit 57f287e), ``make
scan-shift`` on the same routed netlist shifted 4,312 bits through each of
the eight chains (1,412 or 1,413 flops on clk_core, 87 on clk_reg) with 0
mismatches and 0 unknown bits: SCAN PASS.
