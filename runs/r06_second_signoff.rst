Second whole sign-off run
=========================

This run took the same netlist through the flow of commit ecbfebf (the
changes that the first run called for, runs/r05) and ran the whole sign-off
again. It ended in SIGNOFF FAIL with 23 checks passed and 7 failed.

Passed this time: the netlist checks (rtl, structure, crossings, equiv and
gatesim on the routed netlist), parasitics, clocks (clock pin slew at most
128 ps at the typical corner, port skew within its bound), power (147.6 mW
in the workload, 90.4 mW of it in the SRAMs by their typical views) and
static IR drop (0.17%, 3.0 mV, with 5 mW for each SRAM, fed at the met5 strap
ends).

============== =========================================================
check          report lines
============== =========================================================
slack          setup -0.102 ns at ss, g_port[2].u_merge.end_kind[0] to
               g_port[2].u_buffer.accept, 1 endpoint; recovery -1.235 ns
               in shift mode from rst_core_n to 93 reset and set pins
electrical     slew 2.279 ns at _47059_/A1 and ANTENNA_136/DIODE (at most
               1.5), 13 pins; 441.4 fF at load_slew13534/X (at most 353.4)
antenna        75 nets over their ratio, nets that the repair after
               routing had routed again
routing        6 shorts and 1 spacing fault: 4 at the top pins of the
               row-1 SRAMs, to vccd1 on met4, and 2 at the west column's
               corner on C3
lvs            2 shorts, the same
drc            npc.2, once
record         no row yet
============== =========================================================

Causes and changes
------------------

* The row-1 shorts lay under a met4 supply strap that ended 0.64 um above the
  SRAMs' top pins, which left those pins no way in. The core grid now stops
  4 um short of every SRAM.
* The shift-mode recovery path runs from the reset pin past the synchronizer,
  which the flow never timed, because its constraints held test_mode at 0.
  The flow now leaves test_mode free as well as scan_en, so that path is
  repaired to its 13.333 ns bound.
* The repair after routing routed nets again without a new antenna check.
  It now repairs antennas in rounds, as the routing stage does.
* The npc.2 fault lay beside a tie cell that a later stage had legalized
  without the padding, so every stage now sets it.
* The layout check read chains as broken where repair had put inverter pairs
  on the shift path and more than 32 hold buffers after a scan input. It now
  follows inverters and up to 256 cells. The scan_en tree had lost buffers to
  repair (a fanout of 48 against 24), so the tree buffers are kept from
  resizing and removal.
