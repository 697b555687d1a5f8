r10 the table row between the port rows
=======================================

The r08 floorplans were judged with the flow of ac81cde. With the flow of
e322f36 (repair margins, the SRAMs' clock pins in the balance pass) the r08
floorplan that stands in the settings (fp7) overflows by 32,250 tracks at
global route, not 10,215, and routes 544 nets over the SRAMs. Every trial
below ran from the synthesized netlist of the frozen RTL through the clock
tree to global routing with that flow, at 6 threads unless noted (the
settings of m8 gave the same database at 8). Overflow is the router's total
after its last round; "over SRAM" counts the nets that the router's
congestion report names inside an SRAM, where met1 to met4 are blocked.

Cause
-----

The overflow inside the SRAMs is most of the total: 9,319 of 13,660 tracks
in m3, from 268 nets. These nets join cells on both sides of an SRAM row, and
the router takes them across the row when the strips and the gap are full.
A cut through a row offers 682 vertical tracks, and in m3 the cuts beside the
table row were crossed by 527 and 644 nets. What crosses is, by the route
report: read data from each port to the gather's bit slices (the slices
followed the out pins over 1,200 um of the east strip, so every port's read
data ran the length of the strip), the merge units' requests to the request
units beside the engine, the south pins' wires to the registers and the
engine, and each port buffer's own nets between its write and read sides.

With the tables in the south row (r08), every port's requests cross every row
below it. With the tables in the middle row, no request crosses more than
two rows.

Trials
------

===== ================================================== ======== ====== ========
trial change                                             overflow over   WNS at
                                                         (tracks) SRAM   GR (ns)
===== ================================================== ======== ====== ========
f7    fp7 of r08, present flow                           32,250   544    -3.35
f7r   f7, placement driven by routability                41,352   578    -2.99
f7g   f7, gather gates outside the gather's fence        83,281          -4.30
m1    tables in the middle row, W 95, G 28, E 100        18,590   383    -4.46
m1g   m1, gather gates outside the gather's fence        87,046
m2    m1 with W 75, G 28.5, E 120                        18,952   445    -5.69
m3    m1 with W 75, G 38.5, E 110                        13,660   268    -3.60
m4    W 65, G 45, E 113.5, south pins in the west half   15,903   374    -2.47
m5    m3, south pins in the west half                    21,738   365    -2.18
m6    m3, out pins within 600 um of the middle           12,385   238    -2.64
m7    m3, out pins within 800 um                         13,309   241    -4.24
m8    m6, gather fenced within 1000 um, 150 um reach      7,959    171    -3.25
m8s2  m8, placement seed 2                               10,838          -1.88
m8s3  m8, placement seed 3                               10,089          -2.36
m9    m6, gather fenced within 1000 um, no reach         13,542   275    -3.32
m10   m8, read bands of 28 um, channels 100.9 um         10,917   209    -1.34
m11   m8, read bands of 21 um, channels 100.9 um          9,015   184    -4.10
r1    m8, read side of ports 2 to 5 fenced in 21 um      25,088          -2.49
r2    m8, read side of ports 2 to 5 fenced in 28 um      23,781          -2.63
t3    m8, density caps of 55% (west strip), 50% (table)  17,654          -3.15
t4    m8, density cap of 50% on the table row alone      12,035          -2.85
===== ================================================== ======== ====== ========

W, G and E are the west strip, the column gap and the east strip. The three
seeds of m8 read 7,959 to 10,838 tracks, so differences under about a fifth
are within the scatter of placement.

- Moving the tables to the middle (m1) cut the overflow to 58% of f7's.
  Widening the gap helped more than widening the east strip (m3 against m2).
- Bringing the south pins up the west strip (m4, m5) crowded it.
- Out pins near the middle (m6) and a compact gather with room in the
  channels beside the tables (m8) took the east strip's vertical overflow
  from 1,963 to 462 tracks. Without the reach into the channels (m9) the
  gather spread along the strip again.
- Fencing the read side of the ports beside the tables (r1, r2), or capping
  the west strip and the table row (t3, t4), moved cells into the channels
  and made the overflow worse. Unfencing the gather's gates (f7g, m1g) spread
  the output mux over the die.
- A global route of m3 with 150 rounds in place of the router's early end
  left 13,650 tracks over in its congestion report, against 13,660.

m8 stands in the settings (commit 5829aa4). Its cuts beside the table row
are crossed by 490 and 601 nets of 682 tracks, and it still routes 171 nets
over the SRAMs. In m8 the west strip holds its lane fences at 60.4% density
and the table row its engine at 56.1%, against the 55% bar; the caps that
brought them under the bar (t3) put C2 and C3 over it.

The global route of m8 by gcell (darker is fuller, black is over its
tracks; from ``make route-report``):

.. image:: r10_congestion.png
   :width: 300

Status
------

No trial reached zero overflow. This is the third approach to the frozen
outline that does not close: sizing the channels and strips (r08), moving
the tables to the middle row (this record), and fencing or capping the cells
that cross the rows (r1, r2, t3, t4). The cuts beside the table row carry
72% and 88% of their tracks at placement, and the parts that cross them
(read data, requests, south pins, the port buffers' own nets) are set by the
RTL's interfaces, so the remaining overflow is listed as open.
