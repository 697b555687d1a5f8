#!/usr/bin/env python3
"""Nets that cross the cuts between SRAM rows and columns, by the interfaces they carry, against the tracks there."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

import numpy

from check_floorplan import regions
from layout_data import InputError, read_def, read_lef, read_routing_layers, read_settings
from layout_png import write_png

UNIT = re.compile(r"^(?:g_port\[(\d)\]\.u_(lane|merge|buffer\.u_request|buffer)|u_(engine|lookup|gather|regs))\.")
RESET_SYNC = re.compile(r"^u_(core_reset|reg_reset|core_reset_seen)\.")
PIN_GROUPS = [("mac_", "mac pins"), ("out_", "out pins"), ("gate_", "gate pins"), ("evt_", "evt pins"),
              ("reg_", "reg pins"), ("scan_", "scan pins"), ("test_mode", "test_mode pin")]
CLOCK_PINS = {"CLK", "clk0", "clk1"}
RESET_PINS = {"RESET_B", "SET_B"}
SHARED = {"engine", "lookup", "regs", "gate pins", "evt pins", "reg pins", "reset sync", "test_mode pin"}


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    name = plain(name)
    found = UNIT.match(name)
    if found and found.group(1) is not None:
        return f"port{found.group(1)}.{found.group(2).replace('buffer.u_', '')}"
    if found:
        return found.group(3)
    if RESET_SYNC.match(name):
        return "reset sync"
    return "other"


def pin_group(name):
    for prefix, group in PIN_GROUPS:
        if name.startswith(prefix):
            return group
    return name


def fold(units):
    """Units with the port number dropped, so that the eight copies of a port unit count as one."""
    return {re.sub(r"^port\d\.", "port.", unit) for unit in units}


def bus_name(sources, sinks):
    same_port = len({unit[:5] for unit in sources | sinks if unit.startswith("port")}) == 1
    return (f"{' + '.join(sorted(fold(sources))) or 'none'} -> {' + '.join(sorted(fold(sinks))) or 'none'}"
            + (" (own port)" if same_port else ""))


def interface(sources, sinks):
    """The RTL interface that a net between these units belongs to."""
    units = fold(sources | sinks)
    if "port.request" in units and units & {"engine", "lookup"}:
        return "request units and engine or lookup"
    if "port.request" in units and "port.merge" in fold(sources):
        return "merge unit to request unit"
    if "port.request" in units:
        return "request unit and port buffer"
    if "port.buffer" in units and "gather" in units:
        return "port buffer and gather"
    if "port.merge" in fold(sources) and "port.buffer" in fold(sinks):
        return "merge unit to port buffer"
    if "port.buffer" in units and "engine" in units:
        return "engine and port buffers"
    if units <= {"port.buffer"}:
        return "within a port buffer"
    if units <= {"port.lane", "port.merge", "port.buffer", "mac pins"}:
        return "lanes and merge units"
    if units <= {"gather", "out pins"}:
        return "gather and out pins"
    if units <= SHARED:
        return "engine, lookup and registers"
    return "other"


class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.pin_net = {}
        for net, connections in layout.nets.items():
            for connection in connections:
                self.pin_net[connection] = net
        self.source_memo = {}
        self.sink_memo = {}

    def direction(self, component, pin):
        if component == "PIN":
            return "OUTPUT" if self.layout.pins[pin].direction == "INPUT" else "INPUT"
        view = self.masters[self.layout.components[component].master].pins.get(pin)
        return view.direction if view else "INPUT"

    def pins_of(self, component):
        return self.masters[self.layout.components[component].master].pins

    def is_stop(self, component):
        if component == "PIN":
            return True
        master = self.masters[self.layout.components[component].master]
        return master.cell_class.startswith("BLOCK") or "CLK" in master.pins

    def driver(self, net):
        for component, pin in self.layout.nets.get(net, []):
            if self.direction(component, pin) == "OUTPUT":
                return component, pin
        return None

    def sinks(self, net):
        return [(component, pin) for component, pin in self.layout.nets.get(net, [])
                if self.direction(component, pin) != "OUTPUT"]

    def kind(self, net):
        pins = {pin for component, pin in self.sinks(net) if component != "PIN"}
        driver = self.driver(net)
        if pins & CLOCK_PINS or (driver and driver[0] == "PIN" and driver[1] in ("clk_core", "clk_reg")):
            return "clock"
        if driver and (driver == ("PIN", "scan_en") or plain(driver[0]).startswith("scan_en_buffer")):
            return "scan_en"
        if pins and pins <= {"SCE"}:
            return "scan_en"
        if pins and pins <= {"SCD"}:
            return "scan chain"
        if pins and pins <= RESET_PINS:
            return "reset"
        return "signal"

    # Both walks stop at registers, macros and pins. A net is marked before its walk, so that a
    # loop through latches ends.
    def sources(self, net):
        """Units of the registers, macros and pins in the fan-in of a net."""
        if net in self.source_memo:
            return self.source_memo[net]
        self.source_memo[net] = set()
        driver = self.driver(net)
        found = set()
        if driver is None:
            pass
        elif driver[0] == "PIN":
            found.add(pin_group(driver[1]))
        elif self.is_stop(driver[0]):
            found.add(unit_of(driver[0]))
        else:
            for pin, view in self.pins_of(driver[0]).items():
                upstream = self.pin_net.get((driver[0], pin))
                if view.direction == "INPUT" and upstream:
                    found |= self.sources(upstream)
        self.source_memo[net] = found
        return found

    def destinations(self, net):
        """Units of the registers, macros and pins in the fan-out of a net."""
        if net in self.sink_memo:
            return self.sink_memo[net]
        self.sink_memo[net] = set()
        found = set()
        for component, pin in self.sinks(net):
            if component == "PIN":
                found.add(pin_group(pin))
            elif self.is_stop(component):
                found.add(unit_of(component))
            else:
                for output, view in self.pins_of(component).items():
                    downstream = self.pin_net.get((component, output))
                    if view.direction == "OUTPUT" and downstream:
                        found |= self.destinations(downstream)
        self.sink_memo[net] = found
        return found

    def label(self, net):
        """Interface group and unit pair of a net."""
        kind = self.kind(net)
        if kind != "signal":
            return kind, kind
        sources = self.sources(net)
        sinks = self.destinations(net)
        return interface(sources, sinks), bus_name(sources, sinks)


def oriented(component, master, x, y):
    if component.orient in ("FS", "S"):
        y = master.height - y
    if component.orient in ("FN", "S"):
        x = master.width - x
    return component.x + x, component.y + y


def pin_points(layout, masters):
    """Position of every pin of every net: cell centers, and the pin shapes of macros."""
    points = {}
    for net, connections in layout.nets.items():
        found = []
        for component_name, pin in connections:
            if component_name == "PIN":
                found.append((layout.pins[pin].x, layout.pins[pin].y))
                continue
            component = layout.components[component_name]
            master = masters[component.master]
            view = master.pins.get(pin)
            if master.cell_class.startswith("BLOCK") and view and view.rects:
                _, x0, y0, x1, y1 = view.rects[0]
                found.append(oriented(component, master, (x0 + x1) / 2, (y0 + y1) / 2))
            else:
                found.append(oriented(component, master, master.width / 2, master.height / 2))
        points[net] = found
    return points


def read_segments(path):
    segments = defaultdict(list)
    net = None
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words == ["("]:
                    continue
                if words == [")"]:
                    net = None
                elif len(words) == 1 and net is None:
                    net = words[0]
                elif len(words) == 6 and net is not None:
                    x0, y0, x1, y1 = (int(words[index]) / 1000 for index in (0, 1, 3, 4))
                    segments[net].append((x0, y0, words[2], x1, y1, words[5]))
                else:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    return segments


def read_entries(path, pattern):
    """Matches of pattern in a report of the router's, one for each of its entries."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    found = list(re.finditer(pattern, text))
    if text.count("violation type:") != len(found):
        raise InputError(f"{path}: {text.count('violation type:') - len(found)} entries could not be read")
    return found


def read_congestion(path):
    """Crowded gcells of the router's congestion report: direction, capacity, usage and box."""
    pattern = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    return [(match.group(1).lower(), int(match.group(2)), int(match.group(3)),
             *(float(match.group(index)) for index in range(4, 8))) for match in read_entries(path, pattern)]


def read_violations(path):
    """Violations of the detailed router's report: kind, layer and the middle of the box."""
    pattern = re.compile(r"violation type: ([^\n]+)\n\s*srcs:[^\n]*\n\s*"
                         r"bbox = \( *([\d.]+), ([\d.]+) *\) - \( *([\d.]+), ([\d.]+) *\) on Layer (\S+)")
    found = []
    for match in read_entries(path, pattern):
        x0, y0, x1, y1 = (float(match.group(index)) for index in range(2, 6))
        found.append((match.group(1).strip(), match.group(6), (x0 + x1) / 2, (y0 + y1) / 2))
    return found


def free_spans(low, high, blocked):
    spans = []
    position = low
    for start, end in sorted(blocked):
        if start > position:
            spans.append((position, start))
        position = max(position, end)
    if position < high:
        spans.append((position, high))
    return spans


def blocked_tracks(width, view):
    """Tracks that a supply stripe of this width takes on its layer."""
    return math.ceil((width + view["pitch"] - view["width"]) / view["pitch"])


def tracks(layer, view, span, stripes, across, vertical):
    """Tracks of one layer across a span, less those that supply stripes of the layer cover."""
    count = int((span[1] - span[0]) / view["pitch"])
    for _, stripe_layer, width, x0, y0, x1, y1 in stripes:
        if stripe_layer != layer:
            continue
        if vertical and x0 == x1 and span[0] <= x0 <= span[1] and min(y0, y1) <= across <= max(y0, y1):
            count -= blocked_tracks(width, view)
        if not vertical and y0 == y1 and span[0] <= y0 <= span[1] and min(x0, x1) <= across <= max(x0, x1):
            count -= blocked_tracks(width, view)
    return max(count, 0)


def macro_rows(layout, masters):
    """The SRAMs as boxes, in rows from the north, each row from the west."""
    boxes = []
    for component in layout.components.values():
        master = masters[component.master]
        if master.cell_class.startswith("BLOCK"):
            boxes.append((component.x, component.y, component.x + master.width, component.y + master.height))
    rows = defaultdict(list)
    for macro in boxes:
        rows[round(macro[3], 2)].append(macro)
    rows = [sorted(rows[top]) for top in sorted(rows, reverse=True)]
    if [len(row) for row in rows] != [2, 2, 2, 2, 2]:
        raise InputError(f"expected the SRAMs in five rows of two, found rows of {[len(row) for row in rows]}")
    return rows


def cut_lines(rows, order):
    horizontal = []
    for label, row in zip(order, rows):
        low = max(macro[1] for macro in row)
        high = min(macro[3] for macro in row)
        name = "table row" if label == "T" else f"row {label} (ports {2 * int(label)} and {2 * int(label) + 1})"
        horizontal.append((name, (low + high) / 2))
    west, east = rows[0]
    vertical = [("west column, west edge", west[0] + 1), ("west column, middle", (west[0] + west[2]) / 2),
                ("column gap", (west[2] + east[0]) / 2), ("east column, middle", (east[0] + east[2]) / 2),
                ("east column, east edge", east[2] - 1)]
    return horizontal, vertical


def span_names(spans, horizontal_cut):
    if horizontal_cut:
        return ["west strip"] + ["gap"] * (len(spans) - 2) + ["east strip"] if len(spans) > 1 else ["core"]
    if len(spans) == 1:
        return ["core"]
    names = ["south", "C4", "C3", "C2", "C1", "C0"]
    return [names[index] if index < len(names) else f"span {index}" for index in range(len(spans))]


class Cuts:
    def __init__(self, core, layers, signal_layers, adjustments, stripes, points, segments, labels):
        self.core = core
        self.layers = layers
        self.signal_layers = signal_layers
        self.adjustments = adjustments
        self.stripes = stripes
        self.points = points
        self.segments = segments
        self.labels = labels
        self.summary = []

    def report(self, name, position, horizontal_cut, blocked, show, lines):
        low, high = (self.core[0], self.core[2]) if horizontal_cut else (self.core[1], self.core[3])
        spans = free_spans(low, high, blocked)
        direction = "vertical" if horizontal_cut else "horizontal"
        axis = 1 if horizontal_cut else 0
        crossing = [net for net, found in self.points.items()
                    if len(found) > 1 and min(point[axis] for point in found) < position < max(point[axis] for point in found)]

        supply = {}
        adjusted = 0.0
        for layer in self.signal_layers:
            if self.layers[layer]["direction"] == direction:
                supply[layer] = sum(tracks(layer, self.layers[layer], span, self.stripes, position, horizontal_cut)
                                    for span in spans)
                adjusted += supply[layer] * (1 - self.adjustments.get(layer, 0.0))

        routed = Counter()
        routed_buses = defaultdict(Counter)
        for net, routes in self.segments.items():
            for x0, y0, layer0, x1, y1, layer1 in routes:
                start, end = (y0, y1) if horizontal_cut else (x0, x1)
                if layer0 != layer1 or not min(start, end) < position < max(start, end):
                    continue
                along = x0 if horizontal_cut else y0
                index = next((index for index, span in enumerate(spans) if span[0] <= along <= span[1]), None)
                if index is not None and net in self.labels:
                    routed[index] += 1
                    routed_buses[index][self.labels[net][1]] += 1

        raw = sum(supply.values())
        self.summary.append((name, len(crossing), raw, adjusted))
        lines.append(f"{name}, {'y' if horizontal_cut else 'x'} = {position:.1f} um: {len(crossing)} nets must "
                     f"cross, {raw} {direction} tracks ({', '.join(f'{layer} {count}' for layer, count in supply.items())}), "
                     f"{adjusted:.0f} after adjustment")
        names = span_names(spans, horizontal_cut)
        lines.append("    routed across: " + ", ".join(
            f"{span_name} ({span[1] - span[0]:.1f} um) {routed[index]}" for index, (span_name, span) in enumerate(zip(names, spans))))
        for group, count in Counter(self.labels[net][0] for net in crossing).most_common():
            lines.append(f"    {count:5d}  {group}")
        if show:
            lines.append("    largest unit pairs:")
            for bus, count in Counter(self.labels[net][1] for net in crossing).most_common(show):
                lines.append(f"    {count:5d}  {bus}")
            for index, span_name in enumerate(names):
                if routed[index]:
                    lines.append(f"    routed in the {span_name}: " + ", ".join(
                        f"{count} {bus}" for bus, count in routed_buses[index].most_common(3)))


def congestion_map(path, die, rows, segments, layers, signal_layers, adjustments, stripes, congested, width_pixels):
    """Demand over tracks of each gcell, the larger of its two directions, from the global routes."""
    # route ends sit on gcell centers, so the commonest step between them is one gcell
    steps = Counter()
    for routes in segments.values():
        for x0, y0, layer0, x1, y1, layer1 in routes:
            if layer0 == layer1 and y0 == y1 and x0 != x1:
                steps[round(abs(x1 - x0), 3)] += 1
    if not steps:
        raise InputError("no horizontal route to find the gcell size from")
    gcell = min(step for step, _ in steps.most_common(5))
    columns = int(math.ceil((die[2] - die[0]) / gcell))
    lines = int(math.ceil((die[3] - die[1]) / gcell))

    # a wire takes a track on each gcell edge that it crosses, counted on the gcell before the edge
    demand = {"horizontal": numpy.zeros((lines, columns)), "vertical": numpy.zeros((lines, columns))}
    for routes in segments.values():
        for x0, y0, layer0, x1, y1, layer1 in routes:
            if layer0 != layer1 or layer0 not in signal_layers:
                continue
            column0, column1 = sorted((int(x0 / gcell), int(x1 / gcell)))
            line0, line1 = sorted((int(y0 / gcell), int(y1 / gcell)))
            if y0 == y1 and x0 != x1:
                demand["horizontal"][line0, column0:column1] += 1
            elif x0 == x1 and y0 != y1:
                demand["vertical"][line0:line1, column0] += 1

    capacity = {}
    for direction in ("horizontal", "vertical"):
        total = sum(gcell / layers[layer]["pitch"] * (1 - adjustments.get(layer, 0.0))
                    for layer in signal_layers if layers[layer]["direction"] == direction)
        capacity[direction] = numpy.full((lines, columns), total)
    for _, layer, width, x0, y0, x1, y1 in stripes:
        if layer not in signal_layers:
            continue
        view = layers[layer]
        lost = blocked_tracks(width, view) * (1 - adjustments.get(layer, 0.0))
        if x0 == x1 and view["direction"] == "vertical":
            capacity["vertical"][int(min(y0, y1) / gcell):int(max(y0, y1) / gcell) + 1, int(x0 / gcell)] -= lost
        elif y0 == y1 and view["direction"] == "horizontal":
            capacity["horizontal"][int(y0 / gcell), int(min(x0, x1) / gcell):int(max(x0, x1) / gcell) + 1] -= lost
    blocked = numpy.zeros((lines, columns), dtype=bool)
    for row in rows:
        for macro in row:
            blocked[int(macro[1] / gcell) + 1:int(macro[3] / gcell), int(macro[0] / gcell) + 1:int(macro[2] / gcell)] = True
    ratio = numpy.zeros((lines, columns))
    for direction in ("horizontal", "vertical"):
        ratio = numpy.maximum(ratio, demand[direction] / numpy.maximum(capacity[direction], 1.0))

    # white, yellow at half, red at full, purple above, black where the router reports overflow
    stops = numpy.array([0.0, 0.5, 1.0])
    colors = numpy.array([(255, 255, 255), (255, 220, 0), (220, 0, 0)])
    image = numpy.zeros((lines, columns, 3), dtype=numpy.uint8)
    for channel in range(3):
        image[..., channel] = numpy.interp(ratio, stops, colors[:, channel]).astype(numpy.uint8)
    image[ratio > 1.0] = (120, 0, 160)
    for _, _, _, x0, y0, x1, y1 in congested:
        image[int(y0 / gcell):max(int(y1 / gcell), int(y0 / gcell) + 1),
              int(x0 / gcell):max(int(x1 / gcell), int(x0 / gcell) + 1)] = (0, 0, 0)
    image[blocked] = (150, 150, 150)
    scale = max(1, round(width_pixels / columns))
    image = numpy.repeat(numpy.repeat(image[::-1], scale, axis=0), scale, axis=1)
    write_png(path, numpy.ascontiguousarray(image))
    return gcell, int((ratio[~blocked] > 1.0).sum()), int((~blocked).sum())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--segments", required=True, help="the router's global route segments")
    parser.add_argument("--congestion", required=True, help="the router's congestion report")
    parser.add_argument("--map", help="PNG of the demand on each gcell")
    parser.add_argument("--show", type=int, default=6, help="unit pairs shown for each cut")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--max-overflow", type=int, help="fail above this many tracks over in the router's report")
    parser.add_argument("--violations", help="the detailed router's violation report, counted by region and 100 um tile")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        masters = read_lef([settings["SC_LEF"]] + settings["MACRO_LEFS"].split())
        layers = read_routing_layers(settings["TECH_LEF"])
        layout = read_def(args.layout)
        segments = read_segments(args.segments)
        congested = read_congestion(args.congestion)
        violations = read_violations(args.violations) if args.violations else None
        core = tuple(float(value) for value in settings["CORE_AREA"].split())
        rows = macro_rows(layout, masters)
        names = list(layers)
        signal_layers = names[names.index(settings["MIN_ROUTING_LAYER"]):names.index(settings["MAX_ROUTING_LAYER"]) + 1]
        words = settings["GRT_LAYER_ADJUSTMENTS"].split()
        if len(words) % 2 or any(layer not in signal_layers for layer in words[::2]):
            raise InputError(f"{args.settings}: GRT_LAYER_ADJUSTMENTS takes pairs of a signal layer and a share")
        adjustments = {layer: float(share) for layer, share in zip(words[::2], words[1::2])}
    except KeyError as error:
        print(f"ERROR {args.settings}: setting {error} is missing")
        return 2
    except (InputError, ValueError) as error:
        print(f"ERROR {error}")
        return 2

    sys.setrecursionlimit(5000)
    netlist = Netlist(layout, masters)
    labels = {net: netlist.label(net) for net in layout.nets}
    cuts = Cuts(core, layers, signal_layers, adjustments, layout.stripes, pin_points(layout, masters), segments, labels)
    macros = [macro for row in rows for macro in row]
    order = settings.get("ROW_ORDER", "0 1 2 3 T").split()
    horizontal, vertical = cut_lines(rows, order)
    lines = ["Horizontal cuts through the middle of each SRAM row, crossed on the vertical layers"]
    for name, y in horizontal:
        cuts.report(name, y, True, [(macro[0], macro[2]) for macro in macros if macro[1] < y < macro[3]],
                    args.show, lines)
    lines += ["", "Vertical cuts through the SRAM columns, crossed on the horizontal layers"]
    for name, x in vertical:
        cuts.report(name, x, False, [(macro[1], macro[3]) for macro in macros if macro[0] < x < macro[2]],
                    args.show, lines)

    lines += ["", f"{'cut':28s} {'nets':>6s} {'tracks':>7s} {'share':>6s}"]
    for name, count, raw, adjusted in cuts.summary:
        lines.append(f"{name:28s} {count:6d} {adjusted:7.0f} {100 * count / max(adjusted, 1):5.0f}%")

    by_label = dict(zip(order, rows))
    found = regions(core, [tuple(by_label[str(row)]) for row in range(4)], *sorted(by_label["T"]), settings)
    over = Counter()
    count = Counter()
    for direction, capacity, usage, x0, y0, x1, y1 in congested:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        place = next((name for name, parts in found.items()
                      if any(part[0] <= x <= part[2] and part[1] <= y <= part[3] for part in parts)), "over an SRAM")
        over[(place, direction)] += usage - capacity
        count[(place, direction)] += 1
    lines += ["", "Crowded gcells of the router's report, by region and direction"]
    for (place, direction), tracks_over in sorted(over.items(), key=lambda item: -item[1]):
        lines.append(f"    {place:16s} {direction:10s} {count[(place, direction)]:6d} gcells {tracks_over:7d} tracks over")

    if violations is not None:
        by_region = Counter()
        kinds = Counter()
        tiles = Counter()
        for kind, layer, x, y in violations:
            place = next((name for name, parts in found.items()
                          if any(part[0] <= x <= part[2] and part[1] <= y <= part[3] for part in parts)), "over an SRAM")
            by_region[place] += 1
            kinds[(kind, layer)] += 1
            tiles[(int(x // 100) * 100, int(y // 100) * 100, place)] += 1
        lines += ["", f"Violations of the detailed route, {len(violations)} in all, by region"]
        lines += [f"    {place:16s} {number:7d}" for place, number in by_region.most_common()]
        lines += ["by kind and layer"]
        lines += [f"    {kind:16s} {layer:6s} {number:7d}" for (kind, layer), number in kinds.most_common(8)]
        lines += ["100 um tiles with the most, by their lower left corner"]
        lines += [f"    x {x:5d} y {y:5d} {place:16s} {number:7d}" for (x, y, place), number in tiles.most_common(12)]

    if args.map:
        gcell, crowded, free = congestion_map(args.map, layout.die, rows, segments, layers, signal_layers, adjustments,
                                              layout.stripes, congested, 480)
        lines += ["", f"map {args.map}: gcells of {gcell:g} um, {crowded} of {free} outside the SRAMs above their tracks"]

    failed = False
    if args.max_overflow is not None:
        total = sum(usage - capacity for _, capacity, usage, *_ in congested)
        failed = total > args.max_overflow
        lines += ["", f"{'FAIL' if failed else 'PASS'} route: {len(congested)} gcells over their tracks, "
                      f"{total} tracks over, at most {args.max_overflow}"]

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
