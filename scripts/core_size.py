#!/usr/bin/env python3
"""Derive the die and core of the settings from a synthesized netlist."""

import argparse
import math
import re
import sys

from layout_data import InputError, read_lef, read_settings, read_technology

ASPECT = 1.6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--cell-area", type=float,
                        help="standard-cell area of a routed layout in um2, which takes the place of the "
                             "netlist's cells, scan flops and allowance")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        masters = read_lef([settings["SC_LEF"]] + settings["MACRO_LEFS"].split())
        site_width, row_height = read_technology(settings["TECH_LEF"])[1][settings["PLACE_SITE"]]
        with open(args.netlist) as handle:
            text = handle.read()
    except (InputError, KeyError, OSError) as error:
        print(f"ERROR {error}")
        return 2

    counts = {}
    for master in re.findall(r"^\s*(\w+)\s+\\?[^\s(]+\s*\(", text, re.MULTILINE):
        if master in masters:
            counts[master] = counts.get(master, 0) + 1
    if not counts:
        print(f"ERROR {args.netlist}: no cell of the LEF views")
        return 2

    def area(name):
        return masters[name].width * masters[name].height

    cells = sum(area(name) * count for name, count in counts.items()
                if masters[name].cell_class.split()[0] == "CORE")
    srams = sum(area(name) * count for name, count in counts.items()
                if masters[name].cell_class.startswith("BLOCK"))
    scan = 0.0
    for name, count in counts.items():
        flop = re.match(r"^(.*__)(e?df[a-z]+_[0-9]+)$", name)
        if flop:
            twin = flop.group(1) + "s" + flop.group(2)
            if twin not in masters:
                print(f"ERROR {name} has no scan flop")
                return 2
            scan += (area(twin) - area(name)) * count
    allowance = float(settings["CELL_AREA_ALLOWANCE_PCT"]) / 100 * (cells + scan)
    total = cells + scan + allowance
    if args.cell_area is not None:
        total = args.cell_area
    target = float(settings["UTILIZATION_TARGET"]) / 100
    core_area = srams + total / target

    die = [float(value) for value in settings["DIE_AREA"].split()]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    margin_x = (core[0] - die[0]) + (die[2] - core[2])
    margin_y = (core[1] - die[1]) + (die[3] - core[3])
    # (w - margin_x) (1.6 w - margin_y) = core area
    a = ASPECT
    b = -(margin_y + ASPECT * margin_x)
    c = margin_x * margin_y - core_area
    width = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    present_core = (core[2] - core[0]) * (core[3] - core[1])

    # the SRAM rows set a floor: two columns with rows of MACRO_EDGE_MIN between their halos, and
    # five rows with the least channels
    buffer = masters[settings["BUFFER_MACRO"]]
    halo_x = float(settings["MACRO_PLACE_HALO"].split()[0])
    least_width = (float(settings["WEST_STRIP"]) + 2 * buffer.width + 2 * halo_x + float(settings["MACRO_EDGE_MIN"])
                   + float(settings["EAST_STRIP"]))
    least_height = 5 * buffer.height + 6 * float(settings["CHANNEL_MIN"])
    least_die = max(least_width + margin_x, (least_height + margin_y) / ASPECT)

    # settings lines: a die of whole microns, the core on whole sites and rows inside the present margins
    left, bottom = core[0] - die[0], core[1] - die[1]
    die_width = math.ceil(max(width, least_die)) - 1
    sites = rows = 0
    while sites * site_width * rows * row_height < core_area:
        die_width += 1
        die_height = ASPECT * die_width
        sites = math.floor((die_width - left - (die[2] - core[2])) / site_width)
        rows = math.floor((die_height - bottom - (die[3] - core[3])) / row_height)

    print(f"cells            {sum(counts.values()):8d} instances, {cells:10.0f} um2")
    print(f"scan flops       {scan:10.0f} um2 more")
    if args.cell_area is None:
        print(f"tree and repair  {allowance:10.0f} um2 ({settings['CELL_AREA_ALLOWANCE_PCT']}% of the scan netlist)")
    else:
        print(f"routed cells     {total:10.0f} um2, taking the place of the above")
    print(f"SRAMs            {srams:10.0f} um2")
    print(f"core at {100 * target:.1f}%   {core_area:10.0f} um2, die {width:.1f} x {ASPECT * width:.1f} um")
    print(f"SRAM rows need   core {least_width:.1f} x {least_height:.1f} um, die at least "
          f"{least_die:.1f} x {ASPECT * least_die:.1f} um")
    print(f"present outline  core {present_core:.0f} um2, utilization "
          f"{100 * total / (present_core - srams):.1f}% with the allowance")
    print(f"DIE_AREA = 0 0 {die_width:g} {die_height:g}")
    print(f"CORE_AREA = {left:.2f} {bottom:.2f} {left + sites * site_width:.2f} {bottom + rows * row_height:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
