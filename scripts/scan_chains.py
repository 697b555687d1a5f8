#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},.;:]))")
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN = re.compile(r'^\s*(pin|bus|pg_pin)\s*\(\s*"?([^")\s]+?)"?\s*\)')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv)_\d+$")
INVERTING = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w*_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")


class NetlistError(Exception):
    pass


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        with open(path) as lib:
            for line in lib:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = PIN.match(line)
                if match:
                    pin = None if match.group(1) == "pg_pin" else re.sub(r"\[.*", "", match.group(2))
                    continue
                match = DIRECTION.match(line)
                if match and cell and pin and pin not in directions[cell]:
                    directions[cell][pin] = match.group(1)
    return directions


def tokens(text):
    position = 0
    line = 1
    end = len(text)
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].lstrip()
            if not rest:
                return
            line += text.count("\n", position, end - len(rest))
            raise NetlistError(f"line {line}: cannot parse {rest[:60]!r}")
        line += text.count("\n", position, match.start(match.lastindex))
        position = match.end()
        yield match.group(match.lastindex), match.lastindex, line


class Parser:
    def __init__(self, text):
        self.stream = tokens(text)
        self.advance()

    def advance(self):
        self.token, self.kind, self.line = next(self.stream, (None, None, self.line if hasattr(self, "line") else 0))

    def expect(self, value):
        if self.token != value:
            raise NetlistError(f"line {self.line}: expected {value!r}, found {self.token!r}")
        self.advance()

    def name(self):
        if self.kind not in (1, 2):
            raise NetlistError(f"line {self.line}: expected a name, found {self.token!r}")
        value = self.token[1:] if self.token.startswith("\\") else self.token
        self.advance()
        return value

    def number(self):
        if self.kind != 3 or "'" in self.token:
            raise NetlistError(f"line {self.line}: expected a number, found {self.token!r}")
        value = int(self.token)
        self.advance()
        return value

    def reference(self):
        if self.kind == 3:
            value = self.token
            self.advance()
            return [value]
        if self.token == "{":
            self.advance()
            bits = self.reference()
            while self.token == ",":
                self.advance()
                bits += self.reference()
            self.expect("}")
            return bits
        base = self.name()
        if self.token == "[":
            self.advance()
            index = self.number()
            if self.token == ":":
                raise NetlistError(f"line {self.line}: part select on {base} is not handled")
            self.expect("]")
            return [f"{base}[{index}]"]
        return [base]


def parse_netlist(path):
    with open(path) as handle:
        parser = Parser(handle.read())
    ports = {}
    widths = {}
    instances = {}
    top = None
    while parser.token is not None:
        if parser.token == "module":
            if top is not None:
                raise NetlistError(f"line {parser.line}: second module in the netlist")
            parser.advance()
            top = parser.name()
            parser.expect("(")
            while parser.token != ")":
                parser.advance()
            parser.advance()
            parser.expect(";")
        elif parser.token in ("input", "output", "wire"):
            kind = parser.token
            parser.advance()
            width = None
            if parser.token == "[":
                parser.advance()
                high = parser.number()
                parser.expect(":")
                low = parser.number()
                parser.expect("]")
                width = (high, low)
            names = [parser.name()]
            while parser.token == ",":
                parser.advance()
                names.append(parser.name())
            parser.expect(";")
            for name in names:
                if kind != "wire":
                    ports[name] = kind
                widths[name] = width
        elif parser.token == "endmodule":
            parser.advance()
        elif parser.kind in (1, 2):
            cell = parser.name()
            instance = parser.name()
            parser.expect("(")
            pins = {}
            while parser.token == ".":
                parser.advance()
                pin = parser.name()
                parser.expect("(")
                pins[pin] = parser.reference() if parser.token != ")" else []
                parser.expect(")")
                if parser.token == ",":
                    parser.advance()
            parser.expect(")")
            parser.expect(";")
            if instance in instances:
                raise NetlistError(f"line {parser.line}: instance {instance} appears twice")
            instances[instance] = (cell, pins)
        else:
            raise NetlistError(f"line {parser.line}: unparsed statement at {parser.token!r}")
    return top, ports, widths, instances


def port_bits(ports, widths, kind):
    bits = set()
    for name, direction in ports.items():
        if direction != kind:
            continue
        if widths[name] is None:
            bits.add(name)
        else:
            high, low = widths[name]
            for index in range(min(high, low), max(high, low) + 1):
                bits.add(f"{name}[{index}]")
    return bits


def build_drivers(instances, directions, inputs):
    drivers = {bit: ("port", None) for bit in inputs}
    for instance, (cell, pins) in instances.items():
        if not pins:
            continue
        if cell not in directions:
            raise NetlistError(f"cell {cell} of {instance} is in no library")
        for pin, bits in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                raise NetlistError(f"pin {pin} of {instance} ({cell}) is in no library")
            if direction != "output":
                continue
            for bit in bits:
                if bit in drivers:
                    raise NetlistError(f"net {bit} has two drivers, {drivers[bit][0]} and {instance}")
                drivers[bit] = (instance, pin)
    return drivers


def trace_data(net, drivers, instances):
    inverted = 0
    seen = set()
    while True:
        if net not in drivers:
            return ("undriven", net, inverted)
        instance, pin = drivers[net]
        if instance == "port":
            return ("port", net, inverted)
        cell, pins = instances[instance]
        if SCAN_FLOP.match(cell) and pin == "Q":
            return ("flop", instance, inverted)
        if not PASS_THROUGH.match(cell) or instance in seen:
            return ("cell", f"{instance} ({cell}) pin {pin}", inverted)
        seen.add(instance)
        if INVERTING.match(cell):
            inverted ^= 1
        net = pins["A"][0]


def trace_clock(net, drivers, instances):
    while True:
        if net not in drivers:
            return None
        instance, pin = drivers[net]
        if instance == "port":
            return net
        cell, pins = instances[instance]
        if PASS_THROUGH.match(cell) and not INVERTING.match(cell):
            net = pins["A"][0]
        elif CLOCK_GATE.match(cell):
            net = pins["CLK"][0]
        else:
            return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--order")
    args = parser.parse_args()

    try:
        top, ports, widths, instances = parse_netlist(args.netlist)
        directions = read_directions(args.lib)
        inputs = port_bits(ports, widths, "input")
        drivers = build_drivers(instances, directions, inputs)
    except NetlistError as error:
        print(f"FAIL {error}")
        return 1

    flops = sorted(name for name, (cell, pins) in instances.items() if SCAN_FLOP.match(cell))
    failures = []
    previous = {}
    successors = defaultdict(list)
    for flop in flops:
        pins = instances[flop][1]
        kind, source, inverted = trace_data(pins["SCD"][0], drivers, instances)
        if kind == "flop":
            successors[source].append(flop)
        elif kind == "port" and source.startswith("scan_in["):
            successors[source].append(flop)
        else:
            failures.append(f"broken chain: scan input of {flop} comes from {kind} {source}")
            continue
        previous[flop] = (source, inverted)
    for source, targets in successors.items():
        if len(targets) > 1:
            failures.append(f"broken chain: {source} feeds the scan input of {len(targets)} flops ({', '.join(targets[:3])})")

    width = widths.get("scan_out")
    if ports.get("scan_out") != "output" or width is None or widths.get("scan_in") != width:
        failures.append("scan_in and scan_out are not buses of the same width")
        width = (-1, 0)
    chains = []
    placed = set()
    for index in range(min(width), max(width) + 1):
        kind, source, inverted = trace_data(f"scan_out[{index}]", drivers, instances)
        if kind != "flop":
            failures.append(f"broken chain: scan_out[{index}] comes from {kind} {source}")
            continue
        order = []
        while kind == "flop":
            if source in placed or len(order) > len(flops):
                failures.append(f"broken chain: chain {index} loops at {source}")
                break
            placed.add(source)
            order.append(source)
            if source not in previous:
                kind = None
                break
            source, step = previous[source]
            inverted ^= step
            kind = "flop" if source in instances else "port"
        if kind != "port" or source != f"scan_in[{index}]":
            failures.append(f"broken chain: chain {index} from scan_out[{index}] reaches {source} instead of scan_in[{index}]")
            continue
        order.reverse()
        clocks = {trace_clock(instances[flop][1]["CLK"][0], drivers, instances) for flop in order}
        if len(clocks) != 1 or None in clocks:
            failures.append(f"chain {index}: clocks {sorted(str(clock) for clock in clocks)}")
        chains.append((index, order, inverted, ",".join(sorted(str(clock) for clock in clocks))))

    missing = [flop for flop in flops if flop not in placed]
    if missing:
        failures.append(f"{len(missing)} scan flops in no chain, first {missing[0]}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        for index, order, inverted, clock in chains:
            out.write(f"chain {index} length {len(order)} inverted {inverted} clock {clock} first {order[0]} last {order[-1]}\n")
    if args.order:
        with open(args.order, "w") as out:
            for index, order, inverted, clock in chains:
                for position, flop in enumerate(order):
                    out.write(f"{index} {position} {flop}\n")
    for index, order, inverted, clock in chains:
        print(f"chain {index}: {len(order)} flops on {clock}, inverted {inverted}")
    print(f"{top}: {len(flops)} scan flops in {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
