#!/usr/bin/env python3
"""Antenna ratios of met1 to met4 on a GDS, with the metal and gates inside the SRAMs and cells.

Runs scripts/gds_antenna.drc in KLayout's batch mode and reads its report. Each category (a metal and
one of its two bars) prints PASS or FAIL with its shapes, the islands they form (shapes with the same
gate area, metal perimeter and ratio) and the worst island. Exit 0 when every category is present
and empty, 1 when a shape breaks a bar, 2 when the check could not run or its report could not be
read in full.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

HERE = os.path.dirname(os.path.abspath(__file__))
DECK = os.path.join(HERE, "gds_antenna.drc")
METALS = ("met1", "met2", "met3", "met4")
CATEGORIES = [f"{metal} {kind}" for metal in METALS for kind in ("no diffusion", "diffusion")]
VALUE = re.compile(r"\[#(\w+)\] (?:float|text|int): '?\(?([-+\d.eE]+)\)?'?$")
POINT = re.compile(r"(-?[\d.]+),(-?[\d.]+)")


def cannot(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        cannot(f"report {path} unreadable: {error}")
    names = [c.findtext("name", "").strip("'") for c in root.iter("category")]
    missing = [name for name in CATEGORIES if name not in names]
    if missing:
        cannot(f"report {path} lacks categories {', '.join(missing)}")
    shapes = {name: [] for name in CATEGORIES}
    items = root.find("items")
    for item in [] if items is None else items:
        category = item.findtext("category", "").strip("'")
        if category not in shapes:
            cannot(f"report {path}: item of unknown category {category!r}")
        texts = [value.text or "" for value in item.iter("value")]
        if not texts or not texts[0].startswith("polygon"):
            cannot(f"report {path}: item without a polygon in {category}")
        points = [(float(x), float(y)) for x, y in POINT.findall(texts[0])]
        values = {}
        for text in texts[1:]:
            match = VALUE.match(text.strip())
            if not match:
                cannot(f"report {path}: unparsed value {text!r} in {category}")
            values[match.group(1)] = float(match.group(2))
        for key in ("agate", "pmetal", "ratio"):
            if key not in values:
                cannot(f"report {path}: item in {category} without {key}")
        if not points:
            cannot(f"report {path}: item in {category} without points")
        shapes[category].append((points, values))
    return shapes


def summary(category, found):
    if not found:
        return f"PASS {category}: 0 shapes"
    islands = {}
    for points, values in found:
        key = (values["agate"], values["pmetal"], values["ratio"])
        islands.setdefault(key, []).extend(points)
    (gate, perimeter, ratio), points = max(islands.items(), key=lambda entry: entry[0][2])
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (f"FAIL {category}: {len(found)} shapes on {len(islands)} islands, worst ratio {ratio:.1f} "
            f"(gate {gate:g} um2, metal perimeter {perimeter:g} um) in "
            f"({min(xs):.2f} {min(ys):.2f})-({max(xs):.2f} {max(ys):.2f}) um")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--report", required=True, help="KLayout report database to write")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        cannot(f"no GDS {args.gds}")
    report = os.path.abspath(args.report)
    if os.path.exists(report):
        os.remove(report)
    log = os.path.splitext(report)[0] + ".log"
    command = [args.klayout, "-b", "-r", DECK, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        cannot(f"{args.klayout} did not start: {error}")
    if status != 0:
        cannot(f"{args.klayout} exited with {status}; see {log}")

    shapes = read_report(report)
    failed = 0
    for category in CATEGORIES:
        line = summary(category, shapes[category])
        failed += line.startswith("FAIL")
        print(line)
    print(f"gds antenna: {len(CATEGORIES)} categories, {failed} failed ({args.gds})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
