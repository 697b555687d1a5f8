r18 repairs of the RTL and constraints, laid out again for both revisions
=========================================================================

Starting point: the landed layouts of r17 (commit c94949f). Five faults were
mended: the gate bit and filter entry of a frame whose words waited in the
lane, express beats waiting behind preemptable ones, a mixed meter-table
word written at a core reset, the SRAM address and mask pins checked at
1.5 ns instead of 0.5 ns, and a shift-mode view that read the build
machine's files. Every layout run below is at 4 threads, and every run was
made on this machine from committed files or from the branch named.

The RTL repairs
---------------

Each repair came with bench cases that fail on the RTL of c94949f and pass
after it. The cases sit at the end of the backpressure and registers runs,
because sign-off takes at most 12 bench runs.

=============================== ============================================= ==========================================
fault                           cause and mend                                cases, on the RTL of c94949f
=============================== ============================================= ==========================================
gate bit and filter entry of    the request unit started the lookup at the    19 errors in backpressure: verdicts of
words that wait in the lane     merge unit's decode and sampled the gate at   ports 4 and 2, EVT_MAX_SDU on handle 5;
                                its end, both of which move with out_ready;   the gate case on every port fails on
                                the lane now reports each accepted first and  the mutants that it targets
                                last word, the lookup is queued then, and
                                the gate bit is taken at edge 2 (b8129a3)
express beats behind            a port's gather register held a preemptable   the bus-order check: a preemptable beat
preemptable beats               beat, which the gather unit passed over while of port 1 while 80 express beats wait
                                any port offered an express one; unsent
                                preemptable words are now given up and read
                                again (ff3d87c)
mixed meter-table word at a     the write flops have no reset, but their D    check-table-inputs, extended to the D
core reset                      inputs were decoded from slot state with an   cones of the write flops: 303 FAIL
                                asynchronous reset; that state is now reset   lines on c94949f's netlist, none now
                                one clk_core edge later, and the filter
                                table's write inputs likewise (b60f9ef)
filter write racing queued      (part of the first mend: a write waits while  registers: 51 errors with the wait
lookups                         lookups were requested at the last edge)      removed (write_due tied to 1)
=============================== ============================================= ==========================================

Synthesis grew from 42,539 cells (9,972 registers) to 43,723 (10,155). In
the sign-off run's mutants check 29 of 30 mutants of the general draw and 19
of 20 of the control draw were caught. The survivors are 18
(``psfp_merge.sv:406``, ``byte_count[6]`` stuck at 0 in the length of an
end that is already an error, which no output shows) and 107
(``psfp_buffer_request.sv:307``, ``gate_count == 0`` stuck at 1, which
changes only the gate bit of an mPacket of at most two words, always a runt
or no frame end).

The SRAM pin limit
------------------

The timer applies a Liberty view's default_max_transition to no input pin,
and the SDC cannot set a limit on a pin (``set_max_transition`` takes the
design, ports and clocks; a pin list is refused). So the 0.5 ns that the SDC
comments promised held nowhere, and r17 signed off 1.185 ns at an address
pin. The copies of the SRAM views that synthesis, layout and sign-off read
now state 0.5 ns on ``addr0``, ``addr1`` and ``wmask0`` (14bf8aa). On the
RTL of c94949f the flow met it at once; sign-off's electrical check of that
layout, run with ``--only slack,electrical``::

    slew/func/ss_100C_1v60  0 pins over; worst
      g_port[2].u_buffer.u_memory.u_macro/wmask0[2] 0.3663 ns (at most 0.5)
    figures: setup_slack_ns=0.090852 hold_slack_ns=0.10737

The shift view
--------------

``make views`` now writes ``psfp_shift.sdc`` from the finished database with
the shift constraints loaded (67a7796), as the functional view is written.
Written from a placed database it held 2,167 lines, propagated clocks, the
port budgets as delays against reference pins, and no ``source`` line.

The route
---------

On the RTL of c94949f the same flow left revision A's route with 4,596
violations after the router's first call and 7 after four (one build on this
machine), under the limit of 1,000 at which the repair stage runs its rounds.
On the repaired RTL it did not:

======= ======================================= ============== ============ ===================
run     what                                    gcell edges    setup at     router, first call
                                                over tracks    global route and after four
======= ======================================= ============== ============ ===================
base    RTL of c94949f, screen over C3 only     6,452          not read     4,596, 7
a1      repaired RTL (b60f9ef), screen over C3  13,329         -0.64 ns     13,148, 7,838
t1      a1 with 30% screens over the west       11,925         +0.02 ns     11,825, 1,097
        halves of C1 to C4 (netlist of 2714492)                             (after three)
a2      t1's screens, netlist of acedf89        12,983         -0.47 ns     14,198, 5,587
p1      t1 again, with the open limit at 1,500  11,925         +0.02 ns     11,825, 1,219
t2      a2 with the engine out of inferred      9,320          -0.32 ns     8,395, 1,104
        clock gating (synthesis script)
b1      revision B of b60f9ef, screen over C3   21,415         -0.94 ns     60,521, 49,055
b2      revision B of acedf89, t1's screens     20,519         -0.92 ns     84,908, 68,420
======= ======================================= ============== ============ ===================

In a1 C4, C3, C2 and C1 held 6,284 of the 7,838 violations, 5,066 of them in
100 um tiles west of x 600 um, where the west column's write pins meet the
wires from the lanes (``make route-violations``). The lanes now report each
accepted word to their request units, and the new wires run from the west
strip into those channels. The screens of t1 cleared the channels, and a2,
whose netlist differs from t1's only by the removal of an unreachable
branch in the port buffer (acedf89), moved the violations into the west
strip instead: 1,856 there, 789 and 551 in the tiles at x 0, y 600 and 500.
The route in this outline turns on small changes of the netlist, so the
screens are not a mend. p1 repeated t1 with the open limit raised, so that
the repair stage would run its rounds, but its second call ended at 1,320
where t1's ended at 1,097; the router's count is not repeatable under a
loaded machine. In p1's repair stage the router's calls after the repair rounds
stayed at 1,244 and then 1,069 violations, and the stage was still running
when this record was written; its result is not used.

a2 and b2 are the layouts of the committed files (the screens of
flow/settings.mk and the RTL of acedf89) and are the ones signed off below.
Their global routes overflow by 14,194 (a2) and 23,165 (b2) tracks
(``make check-route``). After b2's sign-off a ``make check-route`` aimed at
b2's folder rebuilt its stages up to global routing from revision A's
netlist; its finished views, which sign-off had read, were not touched, and
b2's figure was read from its stages built again to global routing in
another folder, which gave the same 20,519 edges and -0.92 ns.

Sign-off of a2 and b2
---------------------

Whole sign-off runs with ``--record`` in the working build, on the layouts
of the committed files::

    SIGNOFF OPEN psfp (not signed off): 24 passed; open: routing, antenna,
      drc, lvs, electrical; not applicable: frozen, rebuilt, levels,
      faults, record
    SIGNOFF OPEN psfp_revb (not signed off): 25 passed; open: routing,
      antenna, drc, lvs, electrical; not applicable: rebuilt, levels,
      faults, record

========================== ======================= =======================
figure                     revision A (a2)         revision B (b2)
========================== ======================= =======================
setup at ss                +0.102 ns               +0.397 ns
hold                       +0.048 ns               +0.038 ns
router violations          7,898 (3,716 shorts)    29,606 (43,227 shorts)
DRC markers                1,598                   15,123
LVS shorts                 557                     708
antenna nets               685                     698
slew, load over at ss      85, 19                  82, 22
SRAM pins over 0.5 ns      1 (0.547 ns)            3 (up to 0.842 ns)
clock pin slew at tt       126.2 ps                147.6 ps
static IR drop             0.19%                   0.20%
cells (sign-off synthesis) 43,701                  47,701
========================== ======================= =======================

A first sign-off run of a2 was stopped at its DRC check, with a job of the
p1 trial that shared its process group; the run above was made again from
the start. A run of b2 before the pending rows were written failed only on
``record`` and on the pending row for revision B's slack, which no longer
failed and was removed.

Own checks, on the same layouts:

- utilization 45.4% (592,343 um2, A) and 49.9% (650,297 um2, B): misses;
- region density: west strip 79.2% and table row 74.5% (A); west strip
  81.2%, C2 60.5%, table row 88.8% (B): misses;
- clock trees at ss: clk_core 3.701 ns and 0.584 ns of skew at
  ``u_engine.u_meter.rdata[3]`` (A), 3.719 ns and 0.598 ns at
  ``u_engine.g_count[30].count[10]`` (B): misses on insertion delay;
  clk_reg and the fast corner pass. Synthesis of the present RTL infers 32
  clock gates (24 in the engine and its meter, 8 on lane registers, none on
  the register port) beside the merge units' 8, where that of c94949f
  inferred 17 (12 on lane registers, 5 on the register port, none in the
  engine). The engine's enables now come from slot state with a synchronous
  reset, and synthesis gates them where it had left an enable with an
  asynchronous reset as a multiplexer. A trial with the engine kept out of
  inferred gating (t2: ``-except {u_engine}`` in the synthesis script, 24
  gates in all, 44,016 cells) did not mend it: on its own layout, whose
  route the router left with 1,104 violations after four calls (8,395 after
  the first), clk_core read 4.165 ns and 1.220 ns of skew at port 0's SRAM
  clock pin. Clock figures of an open route include clock nets that the
  router left with violations;
- four-state reset: passes in both;
- scan shift: 8 chains, 0 mismatches, in both.

CI (``.ci/run``) passed all 17 steps from clean clones of b22f266 and
2993800 with an empty home folder.

Not done, and open
------------------

- Neither layout of the present RTL is signed off. Revision A's route is
  open; the screens over the write channels did not mend it, and t1 and a2
  show that the result turns on small changes of the netlist.
- Revision A's utilization and both revisions' clk_core insertion delay at
  ss miss.
- t2's netlist routed to 1,104 violations after four calls, against 5,587
  for a2. Whether the repair stage closes that route was not run.
- The SRAM address and mask pins meet 0.5 ns on the layout of the RTL before
  the repairs, but not on a2 and b2, whose routes get no repair rounds.
- The new bench cases ran at a queue depth of 4 only. The twelve runs
  without them ran at every depth from 4 to 10, on copies of the bench with
  the depth changed.
- Two sign-off mutants survive (18 and 107), each argued above to change no
  output.
