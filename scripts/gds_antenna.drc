# Antenna ratios of the metals on a GDS, read with the metal and gates inside the SRAMs and cells, for
# scripts/gds_antenna.py. Each metal is judged on the shapes joined to a gate through that metal and
# the layers below it, as they stand when that metal is made: side area (perimeter times the
# technology LEF's thickness) over the gate area joined. Two bars per metal, from the technology
# LEF's ANTENNADIFFSIDEAREARATIO, (0 400) (0.0125 400) (0.0225 2609) (22.5 11600) on met1 to met4:
# with no diffusion joined, 400; with diffusion joined, 2600 plus 400 per um2 of it, the line
# through the last two points.
# Variables: input (GDS), report (KLayout report database), threads.
source($input)
deep
threads($threads.to_i)
verbose(true)

diff = input(65, 20)
poly = input(66, 20)
licon = input(66, 44)
li1 = input(67, 20)
mcon = input(67, 44)
met1 = input(68, 20)
via = input(68, 44)
met2 = input(69, 20)
via2 = input(69, 44)
met3 = input(70, 20)
via3 = input(70, 44)
met4 = input(71, 20)

gate = poly & diff
sd = diff - poly

connect(gate, poly)
connect(poly, licon)
connect(sd, licon)
connect(licon, li1)
connect(li1, mcon)
connect(mcon, met1)

report("antenna ratios of met1 to met4", $report)
[["met1", met1, 0.35, via, met2], ["met2", met2, 0.35, via2, met3], ["met3", met3, 0.8, via3, met4],
 ["met4", met4, 0.8, nil, nil]].each do |name, metal, thickness, cut, upper|
  antenna_check(gate, perimeter_only(metal, thickness), 400.0, sd)
    .output("#{name} no diffusion", "#{name}: over 400 with no diffusion joined")
  antenna_check(gate, perimeter_only(metal, thickness), 2600.0, [sd, 400.0])
    .output("#{name} diffusion", "#{name}: over 2600 plus 400 per um2 of diffusion joined")
  if cut
    connect(metal, cut)
    connect(cut, upper)
  end
end
