#!/usr/bin/env python3
"""Write the pins of a DEF layout, by die edge and position, as a reStructuredText table."""

import argparse
import os
import re
import shlex
import sys
import textwrap
from dataclasses import dataclass

from layout_data import InputError, points, statements

EDGES = ("west", "east", "south", "north")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthru"}

# orientation applied to a shape given about the pin's location
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


@dataclass
class Port:
    pin: str
    direction: str
    layer: str = ""
    shapes: list = None
    location: tuple = None
    orient: str = "N"

    def box(self):
        turn = TURNS[self.orient]
        corners = [turn(x, y) for x0, y0, x1, y1 in self.shapes for x, y in ((x0, y0), (x1, y1))]
        xs = [self.location[0] + x for x, _ in corners]
        ys = [self.location[1] + y for _, y in corners]
        return min(xs), min(ys), max(xs), max(ys)


def clauses(words):
    """Split the words after '- name' at each '+'."""
    found = []
    for word in words:
        if word == "+":
            found.append([])
        elif found:
            found[-1].append(word)
    return found


def read_pin(words, path, number):
    name = words[1]
    direction = ""
    ports = []

    def current():
        if not ports:
            ports.append(Port(name, direction, shapes=[]))
        return ports[-1]

    for clause in clauses(words[2:]):
        key = clause[0] if clause else ""
        if key == "DIRECTION":
            direction = DIRECTIONS.get(clause[1], clause[1].lower())
        elif key == "PORT":
            ports.append(Port(name, direction, shapes=[]))
        elif key in ("LAYER", "POLYGON"):
            corners = [point for _, point in points(clause[2:], 1)]
            if len(corners) < 2:
                raise InputError(f"{path}:{number}: pin {name}: shape without two corners")
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            port = current()
            port.layer = clause[1] if not port.layer or port.layer == clause[1] else f"{port.layer} {clause[1]}"
            port.shapes.append((min(xs), min(ys), max(xs), max(ys)))
        elif key in ("PLACED", "FIXED", "COVER"):
            found = points(clause[1:], 1)
            if len(found) != 1 or len(clause) < 5 or clause[-1] not in TURNS:
                raise InputError(f"{path}:{number}: pin {name}: unreadable placement {' '.join(clause)}")
            port = current()
            port.location = found[0][1]
            port.orient = clause[-1]
    for port in ports:
        port.direction = direction
    return ports or [Port(name, direction, shapes=[])]


def read_pins(path):
    """Die box, distance units and every pin port of a DEF, stopping after its PINS section."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    units = None
    die = None
    ports = []
    in_pins = False
    for number, words in statements(path):
        key = words[0]
        if key == "UNITS":
            units = float(words[3])
        elif key == "DIEAREA":
            corners = [point for _, point in points(words, 1)]
            die = (min(x for x, _ in corners), min(y for _, y in corners),
                   max(x for x, _ in corners), max(y for _, y in corners))
        elif key == "PINS":
            in_pins = True
        elif key == "END" and words[1:] == ["PINS"]:
            break
        elif in_pins and key == "-":
            ports.extend(read_pin(words, path, number))
    else:
        if not in_pins:
            raise InputError(f"{path}: no PINS section")
        raise InputError(f"{path}: PINS section without its END")
    if units is None or die is None:
        raise InputError(f"{path}: no {'UNITS' if units is None else 'DIEAREA'} ahead of the pins")
    return units, die, ports


def edge_of(port, die, units):
    """The one die edge that a port reaches, or the reason why there is none."""
    if port.location is None:
        return None, "is not placed"
    if not port.shapes:
        return None, "has no shape"
    x0, y0, x1, y1 = port.box()
    reached = [edge for edge, touches in zip(EDGES, (x0 <= die[0], x1 >= die[2], y0 <= die[1], y1 >= die[3]))
               if touches]
    if len(reached) == 1:
        return reached[0], ""
    where = f"({(x0 + x1) / 2 / units:.3f}, {(y0 + y1) / 2 / units:.3f}) um"
    if not reached:
        return None, f"at {where} reaches no edge of the die"
    return None, f"at {where} reaches the {' and '.join(reached)} edges"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="DEF with placed pins")
    parser.add_argument("--source", required=True, help="what the layout is, for the first line of the table")
    parser.add_argument("--out", help="file to write, standard output if left out")
    args = parser.parse_args()

    try:
        units, die, ports = read_pins(args.layout)
    except InputError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    if not ports:
        print(f"ERROR {args.layout}: no pins", file=sys.stderr)
        return 2

    placed = {edge: [] for edge in EDGES}
    faults = []
    for port in ports:
        edge, reason = edge_of(port, die, units)
        if edge is None:
            faults.append(f"pin {port.pin} {reason}")
            continue
        x0, y0, x1, y1 = port.box()
        along = (y0 + y1) / 2 - die[1] if edge in ("west", "east") else (x0 + x1) / 2 - die[0]
        placed[edge].append((along / units, port))
    if faults:
        for fault in faults:
            print(f"ERROR {args.layout}: {fault}", file=sys.stderr)
        print(f"ERROR {args.layout}: {len(faults)} of {len(ports)} pins cannot be put on an edge",
              file=sys.stderr)
        return 1

    command = shlex.join(["python3", os.path.relpath(sys.argv[0])] + sys.argv[1:])
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    lines = [
        f".. generated from {args.source} by: {command}",
        "",
        "Pin map",
        "=======",
        "",
        *textwrap.wrap(
            f"Pins of {args.source}, read from ``{args.layout}``, with a die of {width:g} x {height:g} um. "
            "A position is the middle of the pin in um from the south-west corner of the die, "
            "northwards on the west and east edges and eastwards on the south and north edges. "
            "The order counts in the same direction from 1.", 78, break_on_hyphens=False),
        "",
        "Buses",
        "-----",
        "",
    ]

    summary = []
    for edge in EDGES:
        buses = {}
        for along, port in placed[edge]:
            buses.setdefault(bus_of(port.pin), []).append(along)
        for bus, spots in sorted(buses.items(), key=lambda item: min(item[1])):
            summary.append((edge, bus, str(len(spots)), f"{min(spots):.3f}", f"{max(spots):.3f}"))
    lines += table(("edge", "bus", "pins", "from (um)", "to (um)"), summary)

    lines += ["", "Pins", "----", ""]
    counts = ", ".join(f"{len(placed[edge])} {edge}" for edge in EDGES)
    lines += [f"{len(ports)} pins: {counts}.", ""]
    rows = []
    for edge in EDGES:
        ordered = sorted(placed[edge], key=lambda item: (item[0], item[1].pin))
        for order, (along, port) in enumerate(ordered, 1):
            rows.append((edge, str(order), port.pin, port.direction or "-", port.layer, f"{along:.3f}"))
    lines += table(("edge", "order", "pin", "direction", "layer", "position (um)"), rows)

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
