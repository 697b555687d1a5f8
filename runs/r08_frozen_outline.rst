r08 floorplan study in the frozen outline
=========================================

The specification's limits now hold the die to 4,150,000 um2. In the 1.6:1
shape on the row and site grid that is a die of 1610.36 x 2574.56 um
(4,145,962 um2) with a core of 1589.76 x 2551.36 um. The floorplan of r07
needs a core of 1651.4 x 2652.0 um, so the strips and the gap lose 61.1 um of
width and the channels 100.6 um of height. The SRAMs keep 2,751,559 um2, so
the free core falls from 1.627 to 1.308 mm2 and the channels and strips must
carry the same wires in a fifth less area.

Every trial below ran from the synthesized netlist of the frozen RTL through
floorplan, scan, placement, the clock tree and global routing, at 8 threads
(fp8 to fp12 at 4). Slacks are at the slow corner with global-route
parasitics, before the repair on the routes. "Over SRAM" counts nets whose
global route runs more than 10 um inside an SRAM, where met1 to met4 are
blocked; each one adds about 35 gcells of overflow over the SRAM rows.

Antenna check
-------------

Sign-off's antenna check read 46 nets over their ratio on the layout of
f974b9d, where the router's check read none. The check that sign-off keeps
in its run folder reads the flow platform's cell LEF; the flow read the
kit's. Run on the same DEF, the two LEFs give 0 and 46 nets. The cell LEFs
differ in one line: the kit's gives ``sky130_fd_sc_hd__diode_2`` an
``ANTENNAGATEAREA`` of 0.4347 beside its diffusion area, and the platform's
gives it diffusion only. Every diode that the flow added therefore also
counted as gate area in the flow's check and lowered the ratio it saw. The
flow now reads a copy of the kit's LEF without that line (commit 739fac1),
and copies of the SRAM LEFs with an ``ANTENNAGATEAREA`` of 0.06 on every
input pin, which sign-off reads too, because the SRAM LEFs have no antenna
values and nets into them were not judged at all. No layout has been routed
with these copies yet.

Crossings
---------

``scripts/crossings.tcl`` counts, on a placed database, the nets whose pins
span an SRAM row (they must pass the west strip, the gap or the east strip,
or detour round a column) and the nets that span an SRAM column in each
channel, and sets them against the tracks there. On the placement of r07
(f974b9d), the widest cuts were:

=============================== ======== =======
cut                             nets     tracks
=============================== ======== =======
row 6-7, west strip             150      419
row 2-3, east strip             86       300
row 6-7, column gap             35       133
C3 across the east column       315      378
C1 across the east column       275      378
south channel, west column      202      247
C4, west column                 241      277
=============================== ======== =======

Vertical wires need far fewer tracks than the strips hold, so the strips'
widths come from the cells that they hold. The channels are the binding
resource. The write channels carry the port buffers' write control, whose
SRAM pins (address and control on the SRAM's west edge, data along the west
third of its write edge) lie at one end of the column, so about 300 nets span
each column there.

Trials
------

===== ============== ================================= ====== ======== ============
trial W / G / E (um) S / C4 / C3 / C2 / C1 / C0 (um)   over   overflow WNS / TNS
                                                        SRAM   (tracks) (ns)
===== ============== ================================= ====== ======== ============
r07   140 / 45 / 100 84 / 94 / 129 / 67 / 129 / 68     0      234      -2.83 / -70
fp1   115 / 18 / 90  91 / 80 / 87 / 53 / 87 / 71       330    23,724   -3.05 / -396
fp2   95 / 38 / 90   63 / 80 / 108 / 53 / 108 / 57     143    13,097   -3.11 / -326
fp3   as fp2         as fp2                            357    26,972   -3.38 / -120
fp4   95 / 38 / 90   63 / 80 / 115 / 46 / 115 / 50     78     7,818    -6.43 / -1104
fp5   as fp4         as fp4                            180    15,348   -3.03 / -227
fp6   95 / 28 / 100  70 / 80 / 115 / 46 / 115 / 43     112    9,041    -3.38 / -342
fp7   as fp6         as fp6                            126    10,215   -2.79 / -267
fp8   as fp6         as fp6                            157    12,455   -3.22 / -433
fp9   95 / 28 / 100  70 / 80 / 108 / 60 / 101 / 57     198    15,724   -4.85 / -1079
fp10  as fp7         as fp7                            175    13,907   -3.80 / -482
fp12  as fp4         as fp4                            130    10,904   -5.18 / -847
===== ============== ================================= ====== ======== ============

W, G and E are the west strip, the column gap and the east strip. The r07 row
is f974b9d's layout; its flow ran again on this machine at 4 threads.

- fp1 kept the gap at 18 um. The gap, both write channels and the west end of
  C4 overflowed, and the router ran 330 nets over the SRAMs. The lane and
  merge fences reached 200 um into the channels, since the strip alone would
  hold them at 58%.
- fp2 narrowed the west strip, reached 260 um into the channels and gave
  the height of C2 and C0 to the write channels. Overflow halved. The
  placement picture showed C0 and C2 almost empty under their 25% cap, while
  the fence regions that reach into them stood at 64 to 75% density.
- fp3 lifted the read channels' cap. Logic flowed into them from both sides
  and spanned the rows: 357 nets over the SRAMs. The cap went back.
- fp4 took C2 and C0 down to 46 and 50 um for the write channels (115 um).
  Overflow fell to 7,818, the least of all, but the worst path lost 3.3 ns
  (verdict to the gather, and port 6's read region).
- fp5 freed the east port of each row from the lane fences, since its write
  pins face the gap. Its lanes and merge unit settled across the rows, and
  the nets over the SRAMs doubled. The fences went back.
- fp6 moved 10 um from the gap to the east strip, whose vertical overflow
  fell from 614 to 61 tracks, and 7 um to the south channel.
- fp7 left the west 260 um of the read channels out of their density cap,
  where the lane fences reach. The fences of ports 0, 3, 4 and 7 fell from
  68 to 74% to 55 to 69%, and the slack was the best of all trials.

Most nets over the SRAMs in fp7 (126) were made by the repair in placement
and after the clock tree (``rebuffer*``, ``load_slew*``) or end at a port's
read capture registers (``rd_data``): a buffer or register that lands on the
far side of a row from its driver leaves a net that can only cross the row
in a strip, and the strips are full of cells.

The global route of fp7 by gcell (darker is fuller, black is over its
tracks; from ``make route-report``):

.. image:: fp7_congestion.png
   :width: 300

Status
------

No trial reached zero overflow, and none was routed in detail. fp7's
floorplan stands in the flow settings. Open for the next trials: keep the
read capture and the repair buffers on their own side of each row (fences or
placement of the capture beside the read pins), the south channel and the
west end of C3 and C4, and the fence densities of ports 3 and 4 (69 and 66%
against 55%).
