r09 the repaired flow on the first outline
==========================================

The frozen outline does not route yet (r08), so the flow changes of this
round were judged on the first outline (die 1672 x 2675.2 um), where r07
routed clean: the cell and SRAM LEF copies for the antenna rules (739fac1),
and the slew and load repair with margins in rounds on the extracted routes
and the SRAMs' clock pins in the balance pass (e322f36). The flow ran from
the netlist of the frozen RTL to the hand-off views at 8 threads, with the
settings of e322f36 and the first outline's floorplan settings (west strip
140 um, no fence reach, channels as in r07). Sign-off ran its slack,
electrical, antenna, clocks, routing and parasitics checks alone, twice: on
the layout before setup repair joined the rounds (a) and after (b).

Flow
----

================================= ==================== ====================
figure                            (a)                  (b)
================================= ==================== ====================
global-route overflow             269 tracks           269 tracks
router's antenna check            0 nets               0 nets
slew and load faults, rounds 1-4  27, 2, 1, 1          27, 2, 1, 1
flow's final setup slack (ss)     -1.18 ns             +0.04 ns
clock balance                     1,883 delay buffers  1,883 delay buffers
================================= ==================== ====================

Sign-off
--------

From build/signoff of each run::

    PASS  slack        45 of 45 items passed
    OPEN  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew13373/A 2.542 ns (at most 1.5)
    FAIL  antenna      1 of 2 items passed
            fail pending/nets: nothing fails under the pending row psfp:antenna:nets: remove the row
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk_core: 0.67694 ns (at most 0.5),
            g_port[1].u_buffer.u_request.request_ready[2]$_DFFE_PP0P_/CLK at 4.131, mean 3.454
    PASS  routing      6 of 6 items passed
    figures: setup_slack_ns=0.10845 hold_slack_ns=0.075075

=================== ====================== ==================== ====================
check               f974b9d (r07 partial)  (a)                  (b)
=================== ====================== ==================== ====================
setup (ss)          met                    +0.091 ns            +0.108 ns
hold                met                    +0.075 ns            +0.075 ns
antenna             46 nets                0 nets               0 nets
slew                16 pins (3.926 ns)     1 pin (2.579 ns)     1 pin (2.542 ns)
capacitance         4 pins                 0                    0
port skew           met                    0.677 ns             0.677 ns
=================== ====================== ==================== ====================

Antenna: with the diode read as diffusion alone, the flow's check and sign-off's
agree, and both read 0 nets. The SRAM inputs, judged now with a gate area of
0.06 um2, need no diode on this layout.

Slew: the one pin left is a two-pin net (net13988, ``wire14275``, a clkbuf_8,
to ``load_slew13373``, a buf_2, 112 um apart in the south channel) that reads
2.5 ns at ss. Four rounds resized and buffered it without a cure, so its route
must run far longer than the cells' distance, through the crowded south
channel. Not examined further.

Port skew: the balance pass now delays the SRAMs too, and its aim rose to
3.708 ns (r07: 3.469 ns at placement). One request unit register of port 1
arrives at 4.131 ns against a mean of 3.454 ns over the 1,929 port registers.
The tree spends 1,883 delay buffers on balance, so the tree itself, not the
balance, has to come closer to the aim of 3.2 ns and 0.55 ns.

The own clock-tree script (``make clock-tree`` on layout (b)) reads clk_core
at ss from 3.045 ns (a lane register of port 2) to 4.098 ns (a request unit
register of port 7), 1.053 ns of skew, in both modes; r07 read 2.724 to
3.503 ns. The fast corner (1.191 to 1.717 ns, 0.526 ns) and clk_reg (2.317 to
2.934 ns at ss) pass. The tree is worse than r07's, and this run does not
tell whether the SRAMs in the balance pass, the placement that the slew
margins changed, or the repair rounds on the clock nets' neighbours caused
it; no run with one change at a time was made.

Not run: DRC, LVS and the whole sign-off run, because this layout lies outside
the frozen outline and will not be handed off.
