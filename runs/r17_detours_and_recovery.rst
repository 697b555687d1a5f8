r17 die-edge detours routed again, area recovered in the ECO stage
===================================================================

Starting point: revision A's layout of r16 in the clean clone of 0826a0b.
Sign-off's electrical check read 9 pins over their slew limit at ss and 4 at
tt, and the layout check read 582,201 um2 of standard cells, 44.6% of the
core less the SRAMs (43.5% within one point). Every run below is at 4
threads. The trials (rr, rc, rm) ran outside the flow, as scripts on a copy
of the ECO stage's database. The eco runs are the ECO stage itself, run in
the clean clone on the repair stage's database of r16, which stays as it was.

The slew pins
-------------

The timer of the flow, on the ECO stage's own extraction, read the same 9
pins. They are the far ends of seven nets, and so are two further nets that
broke no limit. Each net has far more wire than its pins need:

========== ===== ============ ============ ============================================
net        pins  pin span     wire         slew at the far end (ss)
========== ===== ============ ============ ============================================
net13715   2     58.8 um      2,707.5 um   2.10 ns at load_slew17849/A (0.611 pF)
net14033   2     190.8 um     2,590.9 um   2.05 ns at load_slew17569/A (0.542 pF)
net14034   3     203.7 um     2,570.7 um   2.00 ns at load_slew18159/A and _63756_/A
net13743   2     85.0 um      2,388.0 um   1.98 ns at load_slew17920/A
net14035   2     206.0 um     2,505.1 um   1.86 ns at load_slew18157/A
net13716   2     61.2 um      2,563.4 um   1.78 ns at load_slew18217/A
net13678   3     278.1 um     2,420.5 um   1.62 ns at rebuffer2703/A and a diode
net8876    2     233.3 um     2,410.7 um   within the limit
net13342   2     151.7 um     555.0 um     within the limit
========== ===== ============ ============ ============================================

These nine are all the signal nets with over three times their pin span of
wire and over 300 um more. Their pins lie in the write channels C1, C3 and
C4 at 100 to 370 um from the west edge, beside the SRAMs' write pins. The
wire of net13715, read from the DEF, runs east to x 775 um, south to the
die's edge at y 3 um, west along it to x 5 um and north again along the west
edge, in the margin between the die and the core. The net's global guides
are short: they cover x 186 to 248 um and y 538 to 552 um. The router lays a
net that it cannot fit within its guides round the die's edge, as a last try.

The repair cannot mend such a net. It plans buffers along the shortest tree
of the pins, so a larger driver looks enough, and the layout tool warned each
round that the slew limit was still not met at up to 10 drivers. Repair
rounds of r16 buffered such nets again, and the router took the new nets
round the edge again. The chains grew to six clkbuf_1 cells within 20 um
(net14033's driver side) and to eight buffers from the west strip into C4
(net14034's driver side).

====== ================================================ ======================================
run    what                                             result
====== ================================================ ======================================
rr1    the nine nets given a greatest length (2 x span  net8876 2,410.7 to 250.5 um, net13342
       + 100 um) and a pin taken off and put back, so   555.0 to 170.1 um; the seven others
       that the global route takes them again           kept their wires, which the router
                                                        loads as sound and does not route again
rr2    rr1, global route of the seven without a         no change
       capacity limit
rr3    rr1, the seven's wires taken away before the     all seven routed at 62.5 to 325.3 um,
       router call                                      0 violations, 0 slew and load faults,
                                                        setup at ss +0.31 ns (from +0.14)
====== ================================================ ======================================

rr3 is now ``route_detours`` in ``flow/routed.tcl``, which the ECO stage runs
on the database that it reads and after each of its router calls.

Utilization
-----------

The 18,213 um2 over r15 came from the repair rounds' buffers (426, 52, 22,
17 and 10 for slew and load, 214 for hold) and from the ECO stage's 277
buffers (r16). No step recovered area after them. The layout tool's area
recovery (``repair_timing -recover_power 100``) downsizes cells whose slack
exceeds its setup margin.

====== ================================================ ======================================
run    what                                             result
====== ================================================ ======================================
rc100  rr3, recovery with a margin of 0.25 ns, test     576,445 um2 (44.19%), 0 faults, setup
       pins held at 0                                   +0.18 ns; the flow's shift-mode timing
                                                        fell from +4.01 to +0.27 ns, because
                                                        the shift paths were not timed; not
                                                        kept
rcnc   as rc100, test pins free, so that shift          577,023 um2 (44.23%), setup +0.18 ns,
       paths are timed at the functional period         3 slew and 1 load fault once routed,
                                                        which a repair round after the
                                                        recovery must take up
eco1   ECO stage, recovery before the repair rounds     nothing kept: the repair stage's
       (margin 0.25 ns)                                 database misses by 0.47 ns, and the
                                                        recovery takes all its moves back
eco2   ECO stage, recovery in the first round that      nothing kept: worst end +0.18 ns,
       meets setup (margin 0.25 ns)                     under the margin
rm0.15 eco2's database, recovery with 0.15 ns           nothing kept
rm0.10 eco2's database, recovery with 0.10 ns           3,451 cells resized, 580,428 to
                                                        576,414 um2 (44.19%), 0 faults, setup
                                                        +0.04 ns once routed
eco3   ECO stage with a margin of 0.10 ns and setup     no recovery: the guard was compared in
       counted as met from 0.05 ns                      the timer's units (seconds); corrected
eco4   eco3 corrected (783e39c)                         see below
eco5   eco4 with setup counted as met from 0.1 ns       see below
       (afd6ed1)
====== ================================================ ======================================

The recovery runs with the repair's own setup margin (SETUP_MARGIN, 0.1 ns),
in the first round that finds setup met and no fault, and the rounds after it
repair what it breaks. Setup counts as met from 0.05 ns up, because routing
after the recovery took the worst end from its 0.1 ns aim to 0.04 ns in
rm0.10.

The ECO stage of eco4 and eco5
------------------------------

In the clean clone, on the repair stage's database of r16 (0826a0b):

- The nine nets above were routed again at 85.4 to 338.1 um.
- Round 1: setup -0.47 ns at the start (the repair stage's miss, 0.99 ns in
  r16 before the detours were routed again). 5 cells were resized, with 0
  slew and load faults.
- Round 2: setup +0.18 ns, so the recovery ran. It resized 3,472 cells
  (2,140 down). The standard cells went from 580,428 to 576,443 um2.
- Round 3: setup +0.06 ns, 0 faults. eco4 ended here, with 0 antenna nets
  and 0 router violations after the calls (stage time 324 s).
- eco5 counts setup as met from 0.1 ns: its round 3 repaired setup, and
  round 4 read +0.10 ns and 0 faults, with 576,504 um2 of standard cells.

Sign-off
--------

Whole sign-off runs with ``--record``, with the steps of ``make signoff``
(views, sign-off run, layout check, clock-tree check, four-state reset, scan
shift), in two clean clones:

- Clone 1 is r16's clean clone, in which every stage ran from 0826a0b's
  files. It was brought forward to each commit before its ECO stage ran
  (eco1 to eco5). Its repair stage's database stayed 0826a0b's, because no
  input of that stage changed.
- Clone 2 is a second clean clone of 40e6dff, where the repair stage takes
  its steps from ``flow/routed.tcl`` (55fcc38). The databases of stages 1
  to 10 were copied from clone 1, whose inputs have the same content at
  40e6dff. Synthesis ran again and gave the same netlist, so no stage before
  the repair ran again. The repair, ECO and finish stages ran from 40e6dff's
  files. ``11_route_repair.odb``, ``11_route_eco.odb`` and ``12_finish.def``
  came out byte for byte equal to clone 1's (sha256).

eco4 (the clone at 783e39c): every check passed but electrical. Electrical
failed only on its pending row (``psfp:electrical:*``), with nothing under
it: no pin over its slew, capacitance or fanout limit at any corner. The
row was taken out (c312c5f).

eco5 (clone 1 at afd6ed1, and again in clone 2 at 40e6dff with the same
figures), from its log::

    SIGNOFF PASS psfp: 29 passed; not applicable: frozen, rebuilt, levels,
      faults, record

Excerpt of the log of clone 2's run (selected lines)::

    PASS  equiv        6 of 6 items passed, 330 s
    PASS  antenna      1 of 1 items passed, 457 s
    PASS  electrical   19 of 19 items passed, 473 s
    PASS  slack        45 of 45 items passed, 496 s
    PASS  routing      6 of 6 items passed, 1086 s
    PASS  clocks       16 of 16 items passed, 1112 s
    PASS  ir           2 of 2 items passed, 1441 s
    PASS  lvs          11 of 11 items passed, 1914 s
    PASS  drc          3 of 3 items passed, 2434 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... cell_area_um2=5.765e+05 ... setup_slack_ns=0.023304
      hold_slack_ns=0.1204 ...

Items of its report:

- Setup at ss: +0.023 ns in functional mode, at port 5's merge unit
  (``end_kind[1]``) into its buffer's ``accept`` register. This is the
  same end and slack as eco4, where the stage's own extraction read +0.06 ns
  at its worst end and +0.10 ns in eco5. Sign-off reads this path lower than
  the flow, and the extra round of eco5 did not reach it.
- Setup at ss in shift mode: +4.09 ns.
- Hold: +0.120 ns at ff.
- Electrical: worst slew 1.185 ns at an SRAM address pin, against 1.5 ns.
- Clock pin slew at tt: 122.3 ps.
- IR drop: 0.17% on each rail.
- Routing: 0 router violations. DRC: 0 markers of the kit's deck. LVS:
  173,311 instances compared, no fault. Antenna: 0 nets.
- Power: 148.8 mW.

The own checks on eco5's layout (the same in both clones). Excerpt of the
layout check::

    PASS outline: die 1610.36 x 2574.56 um, height over width 1.5987, settings 0 0 1610.36 2574.56
    PASS utilization: 576504 um2 of cells over 1304491 um2 = 44.2%, 43.5% within 1 points
    FAIL region density: west strip 66.6%, table row 61.6%
    PASS west pins: 288 mac_ pins in 8 ports, ports in order from the north
    PASS east pins: 147 out_ pins within 300 um of the middle of the east edge
    PASS south pins: 149 pins on the south edge, clk_core at x 805.23
    floorplan: 28 passed, 1 failed


- Layout check: 28 passed, 1 failed. Utilization passes at 576,504 um2,
  44.2%. Region density fails: west strip 66.6%, table row 61.6%.
- Clock trees pass at both corners and in both modes:

  - clk_core: 2.923 to 3.423 ns at ss (skew 0.499 ns), 1.125 to 1.358 ns
    at ff.
  - clk_reg: 2.928 to 3.066 ns at ss (skew 0.138 ns), 1.140 to 1.197 ns at
    ff.

- Four-state reset: pass.
- Scan shift: 8 chains, 0 mismatches.

Revision B's route stays open, so its repair and ECO stages route nothing,
and its layout is r16's. Its whole sign-off runs beside eco4's (clone 1) and
in clone 2, with ``--record``, ended as in r16::

    SIGNOFF OPEN psfp_revb (not signed off): 24 passed; open: routing,
      antenna, drc, lvs, slack, electrical; not applicable: rebuilt, levels,
      faults, record

Its own checks read as in r16: utilization 48.4% and region density up to
82.1% (table row) fail in the layout check, clk_core's insertion delay at ss
is 3.540 ns (over 3.5 ns), and the four-state reset and the scan shift pass.

Not tried here
--------------

- Region density: not changed by this run. The west strip and the table row
  keep their r16 figures, and the attempts stand in r10, r15 and r16.
- The global-route overflow of 7,548 tracks stands as in r16, now a row in
  the pending list. It is the cause behind the detours, and it is a
  floorplan matter.
- ``route_calls`` in ``flow/routed.tcl`` repeats the loop of router calls in
  ``route_in_detail`` (``flow/load.tcl``). Folding them runs every stage
  again, because load.tcl is an input of every stage, so it waits for a
  change to the stages before routing.
