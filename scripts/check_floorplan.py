#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib

from layout_data import InputError, read_def, read_lef, read_settings, read_technology

EDGE = 0.5
ROTATED = {"E", "W", "FE", "FW"}


def few(items, limit=4):
    """The first items of a list, and how many more there are."""
    shown = ", ".join(items[:limit])
    return shown + (f" and {len(items) - limit} more" if len(items) > limit else "")


class Report:
    def __init__(self, waived=()):
        self.lines = []
        self.failed = 0
        self.passed = 0
        self.waived = set(waived)
        self.waived_failures = 0

    def check(self, name, ok, detail):
        if ok:
            self.lines.append(f"PASS {name}: {detail}")
            self.passed += 1
        elif name in self.waived:
            self.lines.append(f"WAIVED {name}: {detail}")
            self.waived_failures += 1
        else:
            self.lines.append(f"FAIL {name}: {detail}")
            self.failed += 1

    def note(self, text):
        self.lines.append(f"     {text}")


def plain(name):
    return name.replace("\\", "")


def size(component, masters):
    master = masters[component.master]
    if component.orient in ROTATED:
        return master.height, master.width
    return master.width, master.height


def box(component, masters):
    width, height = size(component, masters)
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def placed_side(component, masters, pin_prefix):
    """Side (north or south) of a macro on which the pins of a bus lie after orientation."""
    master = masters[component.master]
    ys = []
    for pin_name, pin in master.pins.items():
        if pin_name.startswith(pin_prefix + "["):
            for _, x0, y0, x1, y1 in pin.rects:
                y = (y0 + y1) / 2
                ys.append(master.height - y if component.orient in ("S", "FS") else y)
    if not ys:
        return "none"
    return "north" if sum(ys) / len(ys) > master.height / 2 else "south"


def find_macros(layout, masters, settings, report):
    buffers = {}
    filter_table = None
    meter_table = None
    strays = []
    for component in layout.components.values():
        if masters[component.master].cell_class.split()[0] != "BLOCK":
            continue
        name = plain(component.name)
        port = re.match(r"^g_port\[([0-7])\]\.u_buffer\.", name)
        if component.master == settings["BUFFER_MACRO"] and port:
            buffers[int(port.group(1))] = component
        elif component.master == settings["FILTER_TABLE_MACRO"] and name.startswith("u_lookup."):
            filter_table = component
        elif component.master == settings["METER_TABLE_MACRO"] and name.startswith("u_engine."):
            meter_table = component
        else:
            strays.append(name)
    found = len(buffers) == 8 and filter_table and meter_table and not strays
    report.check("macros", found,
                 f"{len(buffers)} port buffers, filter table {'found' if filter_table else 'missing'}, "
                 f"meter table {'found' if meter_table else 'missing'}"
                 + (f", unplanned {' '.join(strays)}" if strays else ""))
    if not found:
        return buffers, None, None
    return buffers, filter_table, meter_table


def check_outline(layout, settings, sites, report):
    die = layout.die
    expected = tuple(float(value) for value in settings["DIE_AREA"].split())
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = height / width
    report.check("outline", die == expected and abs(ratio - 1.6) <= 0.008,
                 f"die {width:.2f} x {height:.2f} um, height over width {ratio:.4f}, "
                 f"settings {settings['DIE_AREA']}")
    if not layout.rows:
        raise InputError("the layout has no rows")
    spans = [(x, y, x + count * step, y + sites[site][1]) for site, x, y, _, count, step in layout.rows]
    core = (min(span[0] for span in spans), min(span[1] for span in spans),
            max(span[2] for span in spans), max(span[3] for span in spans))
    expected_core = tuple(float(value) for value in settings["CORE_AREA"].split())
    same = all(abs(first - second) < 0.01 for first, second in zip(core, expected_core))
    report.check("core", same, "rows span " + " ".join(f"{value:.2f}" for value in core)
                 + f", settings {settings['CORE_AREA']}")
    return core


def row_order(settings):
    return settings.get("ROW_ORDER", "0 1 2 3 T").split()


def macro_spans(rows, filter_box, meter_box, settings):
    """Macro rows from the north as (name, bottom, top), in the order that ROW_ORDER gives."""
    spans = {str(row): (rows[row][0][1], rows[row][0][3]) for row in range(4)}
    spans["T"] = (min(filter_box[1], meter_box[1]), max(filter_box[3], meter_box[3]))
    return [(name, *spans[name]) for name in row_order(settings)]


def check_macros(buffers, filter_table, meter_table, masters, core, settings, report):
    boxes = {port: box(component, masters) for port, component in buffers.items()}
    rows = [(boxes[2 * row], boxes[2 * row + 1]) for row in range(4)]
    filter_box = box(filter_table, masters)
    meter_box = box(meter_table, masters)
    spans = macro_spans(rows, filter_box, meter_box, settings)

    aligned = all(west[1] == east[1] and west[2] < east[0] for west, east in rows)
    columns = all(rows[row][0][0] == rows[0][0][0] and rows[row][1][0] == rows[0][1][0] for row in range(4))
    stacked = all(spans[index][1] > spans[index + 1][2] for index in range(len(spans) - 1))
    tables = filter_box[0] == rows[0][0][0] and meter_box[2] == rows[0][1][2]
    report.check("macro arrangement", aligned and columns and stacked and tables,
                 f"macro rows from the north {' '.join(row_order(settings))} (ports 2r and 2r+1, T the tables), "
                 "port 0 at the north-west, the filter table in the west column and the meter table in the east one")

    # channels between the rows from the north
    edges = [core[3]] + [value for _, bottom, top in spans for value in (top, bottom)] + [core[1]]
    heights = [edges[2 * index] - edges[2 * index + 1] for index in range(len(spans) + 1)]
    names = [f"C{index}" for index in range(len(spans))] + ["south"]
    minimum = float(settings["CHANNEL_MIN"])
    report.check("channels", min(heights) >= minimum,
                 ", ".join(f"{name} {height:.2f}" for name, height in zip(names, heights))
                 + f" um, at least {minimum:g}")

    faults = []
    macro_rows = {str(row): [buffers[2 * row], buffers[2 * row + 1]] for row in range(4)}
    macro_rows["T"] = [filter_table, meter_table]
    for row, members in macro_rows.items():
        read = "north" if row == "T" or int(row) % 2 == 0 else "south"
        write = "south" if read == "north" else "north"
        for component in members:
            if component.orient in ROTATED:
                faults.append(f"{plain(component.name)} is turned")
            elif placed_side(component, masters, "dout1") != read or placed_side(component, masters, "din0") != write:
                faults.append(f"{plain(component.name)} {component.orient} reads "
                              f"{placed_side(component, masters, 'dout1')}, its read channel is {read}")
    report.check("macro orientation", not faults,
                 few(faults) if faults else "the even port rows and the tables read north, the odd port rows "
                 "south, so that each pair of port rows shares its write channel")
    macro_rows = list(macro_rows.values())

    west = rows[0][0][0] - core[0]
    east = core[2] - rows[0][1][2]
    west_target = float(settings["WEST_STRIP"])
    east_target = float(settings["EAST_STRIP"])
    report.check("strips", west_target <= west <= 1.1 * west_target and east_target <= east <= 1.1 * east_target,
                 f"west {west:.2f} um (about {west_target:g}), east {east:.2f} um (about {east_target:g})")

    pitch, offset = (float(value) for value in settings["MACRO_TOP_GRID"].split())
    off_grid = []
    all_macros = [component for row in macro_rows for component in row]
    for component in all_macros:
        top = box(component, masters)[3]
        steps = (top - offset) / pitch
        if abs(steps - round(steps)) * pitch > 0.01:
            off_grid.append(f"{plain(component.name)} top {top:.3f}")
    report.check("macro grid", not off_grid,
                 few(off_grid) if off_grid else f"every top edge is {offset:g} um above a multiple of {pitch:g} um")

    halo_x, halo_y = (float(value) for value in settings["MACRO_PLACE_HALO"].split())
    edge_min = float(settings["MACRO_EDGE_MIN"])
    narrow = []
    for component in all_macros:
        left, bottom, right, top = box(component, masters)
        for side, gap, halo in (("west", left - core[0], halo_x), ("east", core[2] - right, halo_x),
                                ("south", bottom - core[1], halo_y), ("north", core[3] - top, halo_y)):
            if gap < -0.001 or 0.001 < gap and gap - halo < edge_min:
                narrow.append(f"{plain(component.name)} {side} {gap:.2f}")
    for first in all_macros:
        for second in all_macros:
            one, two = box(first, masters), box(second, masters)
            if first is second or one[0] >= two[0]:
                continue
            if min(one[3], two[3]) > max(one[1], two[1]) and two[0] - one[2] - 2 * halo_x < edge_min:
                narrow.append(f"{plain(first.name)} to {plain(second.name)} {two[0] - one[2]:.2f}")
    report.check("macro edges", not narrow,
                 few(narrow) if narrow else f"flush with the core or rows of {edge_min:g} um and more beside each macro")
    return rows, filter_box, meter_box


def regions(core, rows, filter_box, meter_box, settings):
    west_x = rows[0][0][0]
    east_x = rows[0][1][2]
    spans = macro_spans(rows, filter_box, meter_box, settings)
    names = [f"C{index}" for index in range(len(spans))] + ["south channel"]
    edges = [core[3]] + [value for _, bottom, top in spans for value in (top, bottom)] + [core[1]]
    found = {
        "west strip": [(core[0], core[1], west_x, core[3])],
        "east strip": [(east_x, core[1], core[2], core[3])],
    }
    for index, name in enumerate(names):
        found[name] = [(west_x, edges[2 * index + 1], east_x, edges[2 * index])]
    for row in range(4):
        found[f"gap {2 * row}-{2 * row + 1}"] = [(rows[row][0][2], rows[row][0][1], rows[row][1][0], rows[row][0][3])]
    _, table_bottom, table_top = next(span for span in spans if span[0] == "T")
    found["table row"] = ([(filter_box[2], table_bottom, meter_box[0], table_top)]
                          + [(table[0], table_bottom, table[2], table[1]) for table in (filter_box, meter_box)]
                          + [(table[0], table[3], table[2], table_top) for table in (filter_box, meter_box)])
    return {name: [part for part in parts if part[2] > part[0] and part[3] > part[1]]
            for name, parts in found.items()}


def area(rectangle):
    return (rectangle[2] - rectangle[0]) * (rectangle[3] - rectangle[1])


def check_density(masters, core, macro_boxes, cells, settings, report, final, bar=None):
    core_area = area(core)
    macro_area = sum(area(macro) for macro in macro_boxes)
    cell_boxes = [box(component, masters) for component in cells]
    cell_area = sum(area(cell) for cell in cell_boxes)
    target = float(settings["UTILIZATION_TARGET"])
    utilization = 100 * cell_area / (core_area - macro_area)
    # A placement may stay under the target, which leaves room for the tree and repair. The final
    # layout must hold the target itself, since the outline is sized to it.
    if final and bar is not None:
        report.check("utilization", utilization <= bar,
                     f"{cell_area:.0f} um2 of cells over {core_area - macro_area:.0f} um2 = {utilization:.1f}%, "
                     f"at most {bar:g}%")
    elif final:
        tolerance = float(settings["UTILIZATION_TOLERANCE"])
        report.check("utilization", abs(utilization - target) <= tolerance,
                     f"{cell_area:.0f} um2 of cells over {core_area - macro_area:.0f} um2 = {utilization:.1f}%, "
                     f"{target:g}% within {tolerance:g} points")
    else:
        report.check("utilization", utilization <= target,
                     f"{cell_area:.0f} um2 of cells over {core_area - macro_area:.0f} um2 = {utilization:.1f}%, "
                     f"at most {target:g}%")
    return cell_boxes


def check_regions(found, cell_boxes, core, macro_boxes, settings, report):
    region_area = sum(area(part) for parts in found.values() for part in parts)
    free_area = area(core) - sum(area(macro) for macro in macro_boxes)
    report.check("regions", abs(region_area - free_area) < 1.0,
                 f"regions cover {region_area:.0f} um2 of {free_area:.0f} um2 outside the macros")
    limit = float(settings["REGION_DENSITY_MAX"])
    over = []
    for name, parts in found.items():
        used = sum(overlap(cell, part) for part in parts for cell in cell_boxes
                   if cell[2] > part[0] and cell[0] < part[2] and cell[3] > part[1] and cell[1] < part[3])
        total = sum(area(part) for part in parts)
        if total <= 0:
            report.note(f"region {name:14s} empty in this arrangement")
            continue
        density = 100 * used / total
        report.note(f"region {name:14s} {total:9.0f} um2 {density:5.1f}%")
        if density > limit:
            over.append(f"{name} {density:.1f}%")
    report.check("region density", not over, ", ".join(over) if over else f"every region at most {limit:g}%")


def check_keepouts(cells, cell_boxes, macro_boxes, settings, report):
    halo_x, halo_y = (float(value) for value in settings["MACRO_PLACE_HALO"].split())
    zones = [(macro[0] - halo_x, macro[1] - halo_y, macro[2] + halo_x, macro[3] + halo_y) for macro in macro_boxes]
    inside = [plain(cell.name) for cell, cell_box in zip(cells, cell_boxes)
              if any(overlap(cell_box, zone) > 0 for zone in zones)]
    report.check("keep-outs", not inside,
                 f"{len(inside)} cells in a macro halo, first {inside[0]}" if inside
                 else f"no cell within {halo_x:g} x {halo_y:g} um of a macro")


def check_placement(layout, masters, report):
    unplaced = [plain(component.name) for component in layout.components.values()
                if component.status not in ("PLACED", "FIXED")]
    loose = [plain(component.name) for component in layout.components.values()
             if masters[component.master].cell_class.startswith("BLOCK") and component.status != "FIXED"]
    report.check("placement", not unplaced and not loose,
                 f"{len(unplaced)} cells unplaced, {len(loose)} macros not fixed"
                 + (f", first {(unplaced + loose)[0]}" if unplaced or loose else ""))


def bus_port(name, widths):
    bus, bit = re.match(r"^(\w+)\[(\d+)\]$", name).groups()
    return int(bit) // (widths[bus] // 8)


def check_pins(layout, settings, report):
    die = layout.die
    signals = {name: pin for name, pin in layout.pins.items() if pin.use not in ("POWER", "GROUND")}
    side = {}
    for name, pin in signals.items():
        if pin.status not in ("PLACED", "FIXED"):
            side[name] = "unplaced"
        elif abs(pin.x - die[0]) < EDGE:
            side[name] = "west"
        elif abs(pin.x - die[2]) < EDGE:
            side[name] = "east"
        elif abs(pin.y - die[1]) < EDGE:
            side[name] = "south"
        elif abs(pin.y - die[3]) < EDGE:
            side[name] = "north"
        else:
            side[name] = "inside"

    widths = {}
    for name in signals:
        bus = re.match(r"^(mac_\w+)\[\d+\]$", name)
        if bus:
            widths[bus.group(1)] = widths.get(bus.group(1), 0) + 1
    lanes = {}
    for name in signals:
        if re.match(r"^mac_\w+\[\d+\]$", name):
            lanes.setdefault(bus_port(name, widths), []).append(name)
    misplaced = [name for names in lanes.values() for name in names if side[name] != "west"]
    spans = {port: (min(signals[name].y for name in names), max(signals[name].y for name in names))
             for port, names in lanes.items()}
    ordered = all(spans[port][0] > spans[port + 1][1] for port in range(7) if port in spans and port + 1 in spans)
    report.check("west pins", len(lanes) == 8 and not misplaced and ordered,
                 f"{sum(len(names) for names in lanes.values())} mac_ pins in {len(lanes)} ports"
                 + (f", off the west edge: {' '.join(sorted(misplaced)[:6])}" if misplaced else "")
                 + (", ports in order from the north" if ordered else ", ports out of order"))

    out_names = [name for name in signals if name.startswith("out_")]
    middle = (die[1] + die[3]) / 2
    half_span = float(settings["OUT_PIN_SPAN"]) / 2
    stray = [name for name in out_names if side[name] != "east" or abs(signals[name].y - middle) > half_span]
    report.check("east pins", out_names and not stray,
                 f"{len(out_names)} out_ pins within {half_span:g} um of the middle of the east edge"
                 + (f", outside: {' '.join(sorted(stray)[:6])}" if stray else ""))

    others = [name for name in signals if name not in out_names and not name.startswith("mac_")]
    stray = [name for name in others if side[name] != "south"]
    clock = signals.get("clk_core")
    centred = clock is not None and abs(clock.x - (die[0] + die[2]) / 2) <= 1.0
    report.check("south pins", not stray and centred,
                 f"{len(others)} pins on the south edge, clk_core at x "
                 + (f"{clock.x:.2f}" if clock else "missing")
                 + (f", elsewhere: {' '.join(sorted(stray)[:6])}" if stray else ""))

    expected = {"west": settings["IO_PLACER_H"], "east": settings["IO_PLACER_H"],
                "south": settings["IO_PLACER_V"], "north": settings["IO_PLACER_V"]}
    wrong = [name for name, pin in signals.items() if pin.layers != {expected.get(side[name], "")}]
    report.check("pin layers", not wrong,
                 f"signal pins on {settings['IO_PLACER_H']} at the west and east, {settings['IO_PLACER_V']} at the south"
                 + (f", other: {' '.join(sorted(wrong)[:6])}" if wrong else ""))
    return spans


def check_merge_units(layout, masters, spans, rows, settings, report):
    slice_height = (spans[0][1] - spans[7][0]) / 8 if 0 in spans and 7 in spans else 0
    west_x = rows[0][0][0] + float(settings["WEST_REACH"])
    faults = []
    for port in range(8):
        prefix = f"g_port[{port}].u_merge."
        centers = [((component.x + size(component, masters)[0] / 2), (component.y + size(component, masters)[1] / 2))
                   for component in layout.components.values() if plain(component.name).startswith(prefix)]
        if not centers or port not in spans:
            faults.append(f"port {port} has no merge cells or pins")
            continue
        x = sum(center[0] for center in centers) / len(centers)
        y = sum(center[1] for center in centers) / len(centers)
        report.note(f"merge unit {port}: {len(centers)} cells around ({x:.0f}, {y:.0f}), "
                    f"pins {spans[port][0]:.0f} to {spans[port][1]:.0f}")
        if x > west_x or not spans[port][0] - slice_height <= y <= spans[port][1] + slice_height:
            faults.append(f"port {port} at ({x:.0f}, {y:.0f})")
    report.check("merge units", not faults,
                 few(faults) if faults else "each merge unit lies in the west strip or its reach, beside its port's pins")


def check_layers(layout, settings, limits, layer_order, macros, masters, report):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer", "")
    top_supply = routing.get("top_supply_layer", "")
    rank = {layer: index for index, layer in enumerate(layer_order)}
    settings_ok = (settings["MAX_ROUTING_LAYER"] == top_layer and settings["MIN_ROUTING_LAYER"] == layer_order[0]
                   and rank[settings["IO_PLACER_H"]] <= rank[top_layer] and rank[settings["IO_PLACER_V"]] <= rank[top_layer])
    report.check("routing layers", settings_ok,
                 f"signals {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, "
                 f"pins on {settings['IO_PLACER_H']} and {settings['IO_PLACER_V']}, top layer {top_layer}")

    supply = {"met1", "met4", top_supply}
    used = set().union(*layout.special_layers.values()) if layout.special_layers else set()
    power_pins = [pin for pin in layout.pins.values() if pin.use in ("POWER", "GROUND")]
    die = layout.die
    off_edge = [pin.name for pin in power_pins
                if pin.layers != {top_supply}
                or any(min(abs(x0 - die[0]), abs(x1 - die[2])) > EDGE for x0, x1 in pin.spans)]
    nets = {pin.net for pin in power_pins}
    report.check("supply layers", used == supply and power_pins and not off_edge and nets == set(layout.special_layers),
                 f"grid on {' '.join(sorted(used, key=rank.get))}, {len(power_pins)} supply pins on {top_supply} "
                 "at the west and east ends of the straps"
                 + (f", other pins: {' '.join(off_edge)}" if off_edge else ""))

    unfed = []
    for component in macros:
        macro_box = box(component, masters)
        for net in (settings["POWER_NET"], settings["GROUND_NET"]):
            vias = layout.special_vias.get(net, [])
            count = sum(1 for via, (x, y) in vias
                        if {"met4", top_supply} <= layout.via_layers.get(via, set())
                        and macro_box[0] <= x <= macro_box[2] and macro_box[1] <= y <= macro_box[3])
            if count < 2:
                unfed.append(f"{plain(component.name)} {net} {count}")
    report.check("macro supply", macros and not unfed,
                 few(unfed) if unfed else f"every SRAM ring joins both supplies on {top_supply}")


def connectivity(layout):
    pin_net = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            pin_net[connection] = net
    return pin_net


def check_scan(layout, masters, settings, report):
    pin_net = connectivity(layout)

    def driver(net):
        for component, pin in layout.nets.get(net, []):
            if component == "PIN":
                if layout.pins[pin].direction == "INPUT":
                    return component, pin
            elif masters[layout.components[component].master].pins[pin].direction == "OUTPUT":
                return component, pin
        return None

    def inputs(component):
        master = masters[layout.components[component].master]
        return [pin for pin, view in master.pins.items()
                if view.direction == "INPUT" and view.use == "SIGNAL" and (component, pin) in pin_net]

    def clock_port(component):
        pin = "CLK"
        for _ in range(64):
            net = pin_net.get((component, pin))
            source = driver(net) if net else None
            if source is None:
                return ""
            if source[0] == "PIN":
                return source[1]
            component = source[0]
            pins = masters[layout.components[component].master].pins
            if "CLK" in pins:
                pin = "CLK"
            elif len(inputs(component)) == 1:
                pin = inputs(component)[0]
            else:
                return ""
        return ""

    def buffered(net):
        nets = [net]
        for current in nets:
            for component, pin in layout.nets.get(current, []):
                if component == "PIN":
                    continue
                master = masters[layout.components[component].master]
                outputs = [name for name, view in master.pins.items() if view.direction == "OUTPUT"]
                # buffers, inverters and the delay cells that repair puts on shift paths; the
                # scan shift run, not this check, follows their polarity
                if re.search(r"__(clk)?(buf|inv|dly)", master.name) \
                        and inputs(component) == [pin] and len(outputs) == 1:
                    following = pin_net.get((component, outputs[0]))
                    if following and following not in nets and len(nets) < 256:
                        nets.append(following)
        return nets

    flops = {}
    plain_flops = []
    for name, component in layout.components.items():
        pins = masters[component.master].pins
        if "CLK" in pins and ("Q" in pins or "Q_N" in pins):
            if "SCD" in pins:
                flops[name] = clock_port(name)
            else:
                plain_flops.append(plain(name))
    report.check("scan flops", flops and not plain_flops,
                 f"{len(flops)} scan flops, {len(plain_flops)} flops without scan"
                 + (f", first {plain_flops[0]}" if plain_flops else ""))

    chain_count = len([name for name in layout.pins if re.match(r"^scan_in\[\d+\]$", name)])
    core_chains = int(settings["SCAN_CORE_CHAINS"])
    first_stage = re.compile(settings["SCAN_SYNC_FIRST_STAGE"])
    chains = []
    faults = []
    for index in range(chain_count):
        chain = []
        seen = set()
        net = layout.pins[f"scan_in[{index}]"].net
        while True:
            nets = buffered(net)
            loads = [component for current in nets for component, pin in layout.nets.get(current, [])
                     if pin == "SCD" and component != "PIN"]
            if len(loads) != 1:
                ends = [pin for current in nets for component, pin in layout.nets.get(current, [])
                        if component == "PIN"]
                if loads or f"scan_out[{index}]" not in ends:
                    faults.append(f"chain {index} breaks after {len(chain)} flops")
                break
            flop = loads[0]
            if flop in seen:
                faults.append(f"chain {index} loops at {plain(flop)}")
                break
            seen.add(flop)
            chain.append(flop)
            net = pin_net.get((flop, "Q")) or pin_net.get((flop, "Q_N"))
            if net is None:
                faults.append(f"chain {index} ends at {plain(flop)} with no output")
                break
        chains.append(chain)
        report.note(f"scan chain {index}: {len(chain)} flops"
                    + (f", {plain(chain[0])} to {plain(chain[-1])}" if chain else ""))
    report.check("scan chains", chain_count == core_chains + 1 and not faults,
                 f"{chain_count} chains from scan_in to scan_out" + (", " + few(faults) if faults else ""))

    stitched = [flop for chain in chains for flop in chain]
    missing = set(flops) - set(stitched)
    report.check("scan coverage", flops and not missing and len(stitched) == len(set(stitched)),
                 f"{len(set(stitched))} of {len(flops)} scan flops in a chain"
                 + (f", left out {plain(sorted(missing)[0])}" if missing else ""))

    wrong = []
    for index, chain in enumerate(chains):
        clock = settings["SCAN_CORE_CLOCK"] if index < core_chains else settings["SCAN_REG_CLOCK"]
        strays = [flop for flop in chain if flops.get(flop) != clock]
        if strays:
            wrong.append(f"chain {index} has {len(strays)} flops off {clock}, first {plain(strays[0])}")
    report.check("scan domains", not wrong and len(chains) == core_chains + 1,
                 few(wrong) if wrong else
                 f"chains 0 to {core_chains - 1} on {settings['SCAN_CORE_CLOCK']}, chain {core_chains} on "
                 f"{settings['SCAN_REG_CLOCK']}")

    lengths = [len(chain) for chain in chains[:core_chains]]
    spread = 100 * (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 100
    limit = float(settings["SCAN_BALANCE_PCT"])
    report.check("scan balance", spread <= limit,
                 f"chains 0 to {core_chains - 1} hold {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"{spread:.2f}% apart, at most {limit:g}%")

    ends = [plain(chain[-1]) for chain in chains if chain and first_stage.search(plain(chain[-1]))]
    report.check("scan ends", stitched and not ends,
                 f"chain ends on a synchronizer's first stage: {' '.join(ends)}" if ends
                 else "no chain ends on a synchronizer's first stage")

    # scan_en may pass buffers and inverters, but must reach each SCE pin in its own polarity
    fanout = int(settings["TREE_FANOUT"])
    tree = [(layout.pins["scan_en"].net, 0)] if "scan_en" in layout.pins else []
    reached = set()
    inverted = []
    widest = 0
    stages = 0
    for net, parity in tree:
        loads = [(component, pin) for component, pin in layout.nets.get(net, []) if component != "PIN"
                 and masters[layout.components[component].master].pins[pin].direction == "INPUT"]
        widest = max(widest, len(loads))
        for component, pin in loads:
            if pin == "SCE":
                reached.add(component)
                if parity:
                    inverted.append(plain(component))
                continue
            master = masters[layout.components[component].master]
            outputs = [name for name, view in master.pins.items() if view.direction == "OUTPUT"]
            kind = re.search(r"__((clk)?(buf|inv|dly)[a-z0-9]*)_", master.name)
            if kind and len(outputs) == 1 and pin_net.get((component, outputs[0])) and len(tree) < 100000:
                stages += 1
                tree.append((pin_net[(component, outputs[0])], parity ^ ("inv" in kind.group(1))))
    enables = {component for (component, pin) in pin_net if pin == "SCE"}
    report.check("scan enable tree", enables and widest <= fanout and reached == enables and not inverted,
                 f"{stages} buffers and inverters, largest fanout {widest} (at most {fanout}), "
                 f"{len(reached)} of {len(enables)} SCE pins reached"
                 + (f", {len(inverted)} of them inverted" if inverted else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="flow settings (make syntax)")
    parser.add_argument("--limits", required=True, help="the specification's limits (TOML)")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--final", action="store_true", help="hold the routed layout to the utilization target")
    parser.add_argument("--waive", action="append", default=[], metavar="CHECK",
                        help="report this check's failure as waived, without failing the run")
    parser.add_argument("--utilization-max", type=float,
                        help="with --final, hold utilization under this bar in place of the target")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        masters = read_lef([settings["SC_LEF"]] + settings["MACRO_LEFS"].split())
        layer_order, sites = read_technology(settings["TECH_LEF"])
        layout = read_def(args.layout)
        try:
            with open(args.limits, "rb") as handle:
                limits = tomllib.load(handle)
        except OSError as error:
            raise InputError(f"{args.limits}: {error.strerror}")
        unknown = sorted({component.master for component in layout.components.values()} - set(masters))
        if unknown:
            raise InputError(f"{args.layout}: masters without a LEF view: {' '.join(unknown[:5])}")
        unknown = sorted({row[0] for row in layout.rows} - set(sites))
        if unknown:
            raise InputError(f"{args.layout}: sites without a LEF view: {' '.join(unknown)}")
    except KeyError as error:
        print(f"ERROR {args.settings}: setting {error} is missing")
        return 2
    except (InputError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR {error}")
        return 2

    report = Report(args.waive)
    core = check_outline(layout, settings, sites, report)
    buffers, filter_table, meter_table = find_macros(layout, masters, settings, report)
    check_placement(layout, masters, report)
    cells = [component for component in layout.components.values()
             if masters[component.master].cell_class.split()[0] == "CORE"
             and masters[component.master].cell_class.split()[1:2] not in (["WELLTAP"], ["SPACER"])]
    macros = [component for component in layout.components.values()
              if masters[component.master].cell_class.startswith("BLOCK")]
    macro_boxes = [box(component, masters) for component in macros]
    cell_boxes = check_density(masters, core, macro_boxes, cells, settings, report, args.final,
                                   args.utilization_max)
    check_keepouts(cells, cell_boxes, macro_boxes, settings, report)
    rows = None
    if meter_table is not None:
        rows, filter_box, meter_box = check_macros(buffers, filter_table, meter_table, masters, core, settings, report)
        check_regions(regions(core, rows, filter_box, meter_box, settings), cell_boxes, core, macro_boxes, settings, report)
    spans = check_pins(layout, settings, report)
    if rows is not None:
        check_merge_units(layout, masters, spans, rows, settings, report)
    check_layers(layout, settings, limits, layer_order, macros, masters, report)
    check_scan(layout, masters, settings, report)

    report.lines.append(f"floorplan: {report.passed} passed, {report.failed} failed"
                        + (f", {report.waived_failures} failed and waived" if report.waived_failures else ""))
    text = "\n".join(report.lines)
    print(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
