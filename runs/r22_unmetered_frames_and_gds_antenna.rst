r22 unmetered frames on a named meter, and antenna ratios on the GDS
====================================================================

Starting point: commit e6ba275 (the layouts of r21), built from a clean
checkout on a new machine of the same kind: synthesis of both revisions and
every layout stage, at 4 threads. Revision B's router count after the ECO
stage came out at 73,320, as in r21, and revision A's at 0.

A frame on an unmetered entry
-----------------------------

No bench run had a frame pass on a filter entry that names a meter while
``meter_en`` is low: every such entry named meter 0, whose buckets no run
read. With the meter command of ``psfp_engine`` changed from
``(pick_kind == REQ_FRAME) & pick_entry[FLT_METER_EN]`` to
``(pick_kind == REQ_FRAME) | pick_entry[FLT_METER_EN]`` in a copy of the
RTL, every frame that passes debits the meter of its entry, and all twelve
runs passed, in revision A and in revision B.

The meter run now gives handle 0x65 an entry that names meter 123 with
``meter_en`` low, writes meter 123 with 1,000 bytes in its committed bucket
and no rates, sends an 800-byte express frame with that handle on port 2,
and reads word 2 of meter 123 back through the register port (commit
e81f990). Only the meter run's case files changed when the cases were
generated again. Results:

- with the change, the meter run fails in both revisions: ``read of 3ee
  gave 1900c800, expected 1903e800`` (200 bytes left in place of 1,000);
- without it, all twelve runs pass in both revisions, and the meter run
  passes in the four-state simulator.

Sign-off's mutant check left survivors 17 and 107 in both revisions, as in
r21.

Antenna ratios that sign-off's check does not see
-------------------------------------------------

Sign-off's antenna check reads the routed database: each net on its own
wires, with each SRAM as its LEF view (the flow's copies give every SRAM
input pin a gate area of 0.06 um2, and every cell input has its gate area in
the kit's LEF). On revision B's GDS the routes of several nets over their
ratio are joined to other nets by the unclosed route's shorts. Five such
nets were looked at:

================================== =================================== ===================================
net (a gate on it)                 the router's report, ECO stage      sign-off's check / the GDS check
================================== =================================== ===================================
``g_port[5].u_merge.crc_saved[2]`` short with net12560 on met3 at      not listed / met3 island 654.8
(``_053819_/B1``)                  (51.4, 597.9) um                    against 400, no diffusion joined
``u_engine.gate_q[0]`` (an SCD     83 shorts, 17 of them on met1       not listed / with net13310 in one
pin of ``u_engine.g_count[16]``)                                       met1 island, 550.0 against 400
``net13310`` (``_067611_/B``)      11 shorts, 5 on met1 and 6 on met2  not listed / the same island, 0.654
                                                                       um2 of gates
``net5652`` (``early_count[1]`` D  short with net11999 on met1 at      not listed / met1 island 449.0
of port 2's request unit)          (736.5, 1,569.9) um                 against 400
``net2760`` (``rebuffer2759/A``)   short on met1 at (1,488.6, 1,584.8) not listed / met2 island 441.0
                                   um, and on met4                     against 400
================================== =================================== ===================================

"Not listed": none of the five is among the 767 nets of sign-off's antenna
report. On the database, ``check_antennas -net`` of OpenROAD passed each of
them; ``_053819_/B1`` reads 162.17 on met3 against 400 there.

The GDS antenna check
---------------------

``make check-gds-antenna`` (``scripts/gds_antenna.py`` with
``scripts/gds_antenna.drc``, in KLayout's batch mode, commit b71e26e) reads
the GDS with the cells' and the SRAMs' own layout. For each of met1 to met4 it joins the
shapes through that metal and the layers below it (diffusion, poly, licon,
li1, mcon and the lower metals and vias), as they stand when that metal is
made, and judges the metal's side area (perimeter times the technology
LEF's thickness: 0.35 um for met1 and met2, 0.8 um for met3 and met4) over
the gate area joined (poly over diffusion), against two bars from the
technology LEF's side-area table, (0 400) (0.0125 400) (0.0225 2609) (22.5
11600):

- with no diffusion joined, 400;
- with diffusion joined, 2,600 plus 400 per um2 of it, the line through the
  table's last two points.

A first version of the deck judged every island with diffusion joined
against a flat 2,609. On revision A's GDS it failed 11 shapes on met3 and
1,396 on met4, among them the grid's met4 straps, whose supply nets join
the decap cells' gates and a large diffusion; the bar with diffusion was
then made to rise with the diffusion as the table does, and the run above
is of that deck.

It leaves out the cut layers, li1 and met5 (the grid alone), diffusion
areas under 0.0225 um2, which it judges at 2,600 and more where the table
gives 400 to 2,609, and diffusion areas over 22.5 um2, where its line goes
on rising. A shape of a category counts once; shapes with the same gate
area, metal perimeter and ratio count as one island.

Bad input (``make check-gds-antenna-bad``, in CI): a drawn GDS with a gate
under 100 um of met1 and no diffusion, and one under 90 um of met1 with a
0.25 um2 diffusion joined, is rejected with exactly one failing line::

    FAIL met1 no diffusion: 1 shapes on 1 islands, worst ratio 722.3
      (gate 0.0975 um2, metal perimeter 201.2 um)

Results on the layouts of this run, about 5 minutes and 1.7 GB each at 4
threads:

========== ===================== ===================================================
revision   result                islands over the bar
========== ===================== ===================================================
A          passes (8 of 8)       none
B          fails (6 of 8)        met1 27 (no diffusion); met2 45 (no diffusion);
                                 met3 456 (no diffusion), 8 (diffusion); met4 6
                                 (no diffusion), 49 (diffusion); the worst 5,837.6
                                 on met4, 0.126 um2 of gates
========== ===================== ===================================================

Revision B's failure is listed as ``revb_gds_antenna`` in the pending list.

A comment of the flow
---------------------

The global-route stage's comment said that SRAM input pins carry no antenna
values; it now says that they carry the copies' gate area (commit a571b8c).
Both revisions run again from the global-route stage wrote the same DEF at
every stage (sha256 of each against the build of e6ba275).

Sign-off
--------

Whole runs with ``--record`` on the layouts of a571b8c (the DEF of r21)::

    SIGNOFF PASS psfp: 29 passed; not applicable: frozen, rebuilt, levels,
      faults, record
    SIGNOFF OPEN psfp_revb (not signed off): 24 passed; open: routing,
      antenna, drc, lvs, clocks, electrical

with the recorded figures unchanged (``runs/signoff.csv`` unchanged):
revision A's setup +0.081 ns at ss and hold +0.070 ns, and revision B's
antenna check at 767 nets.

Not run here: the own layout, clock-tree, four-state and scan-shift checks,
whose figures in the README are from r21 on the same DEF.

Not done, and open
------------------

- Revision B's GDS antenna check fails with its route; neither the antenna
  rounds nor the repairs run on a route that far from closing.
- The SRAMs' own layout is read by the GDS check alone, with the bars
  above; sign-off's check gives each SRAM input pin 0.06 um2 of gate and
  none of the SRAM's metal.
- Everything open after r21 stays open.
