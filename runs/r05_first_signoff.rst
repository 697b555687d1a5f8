First whole sign-off run
========================

This run took the netlist of the trial synthesis (42,674 cells) through the
flow of commit 3ebb513, with its finish stage keeping the extraction despite
routing faults, to a routed, filled and streamed layout in the first outline
(1672 x 2675.2 um), and then ran ``signoff run signoff/psfp.toml`` whole. It
ended in SIGNOFF FAIL, with 15 checks passed and 15 failed or not run.

================ ======= =====================================================
group            result  first line of the report
================ ======= =====================================================
lock, design     pass
bench            pass    16 of 16 items, 11.905 Mframe/s, latencies 8 and 13
coverage         pass    99.8% of lines, 99.1% of branches
mutants          pass    within the bars, five survivors as before
size             pass    42,674 cells against 76,000
rtl, structure   error   yosys: Cannot add cell ``\clock_rib_0_east`` because a
crossings,               signal with the same name was already created
equiv, gatesim,
power, ir
placement,       pass
macros, grid,
antenna
parasitics       fail    12 of 52771 loaded nets have no or partial parasitics
                         (the twelve clock ribs)
slack            fail    setup -1.3785 ns at ss, g_port[2].u_merge.end_valid to
                         g_port[2].u_buffer.accept, 66 endpoints; hold -0.186 ns
                         at ss, mac_handle[54] to g_port[6].u_lane.arrival[7];
                         recovery -1.035 ns in shift mode from rst_core_n
electrical       fail    slew 3.575 ns at antbuf11816/A (at most 1.5);
                         662.3 fF at rebuffer8502/X (at most 330.5); 440 ports
                         meet logic with no buffer or pad between
clocks           fail    slew 426.12 ps at tt (at most 150) on 3,525 of 9,972
                         clock pins
routing          fail    53 shorts and 18 spacing faults, at the corners of the
                         west SRAM column where C3 and C4 meet the west strip,
                         and at the top pins of the row-1 SRAMs
drc              fail    m2.2, m3.2, m4.2 at the same corners, npc.2 (6)
lvs              fail    24 shorts, the routing shorts above; every other item
                         passes
record           error   no row for psfp in runs/signoff.csv yet
================ ======= =====================================================

Causes and changes
------------------

Each row above has its own cause, and each change was made in a commit of its
own after this run.

* The rib buffers of the clock trunk and their nets shared names, which DEF
  allows and Verilog does not, so every check that reads the routed netlist
  stopped. The rib nets are now named ``clock_channel_*``.
* The balance pass put ``clkbuf_2`` cells in front of whole leaf nets, whose
  slew reached 426 ps at the typical corner. The balance buffer now drives the
  leaf buffer alone.
* The setup misses ran through repair buffers that had been sized for
  estimated wires (``clkinv_8`` driving 666 fF, slews of 1.3 ns), and the
  flow's own timing had read the routed design as +2.25 ns, because its
  extraction reached the timer only through a SPEF file, which the flow did
  not read back. A stage after detailed routing now extracts with the kit's
  largest and smallest rules, reads each back, repairs slew, load, setup and
  hold, and routes the changed nets again.
* The reset reached its 1,846 flops through a chain of about 40 repair
  buffers across the die, 14.3 ns from the pin in shift mode, where test mode
  takes the pin straight to the flops. The stitch stage now builds one
  buffer tree for each reset.
* The shorts lay where the west strip's wires turn round the west SRAM column
  into the write channels. The west strip is now 140 um (the gap 44.8 um),
  and the out pins spread over 1,200 um of the east edge.
* ``buffer_ports`` now runs once the fences are released.

With these changes global route overflow fell from 819 to 469 tracks and
detailed routing ended with 5 violations instead of 76, all at the top pins
of the row-1 SRAMs.

Own checks on this layout
-------------------------

``make four-state-reset`` passed on the routed netlist (no control output
unknown in 798 cycles). ``make clock-tree`` could not finish, because 76
clock drivers had no parasitics (the faulty rib nets), and read a skew of
1.055 ns at the slow corner. The layout check failed only utilization
(34.2% against 43.5%).
