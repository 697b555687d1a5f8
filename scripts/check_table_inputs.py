#!/usr/bin/env python3
"""Trace the write-port inputs of the filter and meter table SRAMs to the flops that drive them, and the
D inputs of those flops to the flops behind them."""

import argparse
import bisect
import os
import re
import sys

FILTER_TABLE = ("sky130_sram_1kbyte_1rw1r_32x256_8", "u_lookup")
METER_TABLE = ("sky130_sram_2kbyte_1rw1r_32x512_8", "u_engine")
WRITE_PINS = ("csb0", "web0", "wmask0", "addr0", "din0")


class InputError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.directions = {}
        self.functions = {}
        self.buses = {}
        self.power = set()
        self.async_pins = []
        self.next_state = []
        self.test_next_state = []

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def is_tie(self):
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        return (self.kind == "logic" and not self.inputs() and bool(outputs)
                and all(self.functions.get(pin) in ("0", "1") for pin in outputs))


class Instance:
    def __init__(self, name, master, offset):
        self.name = name
        self.master = master
        self.offset = offset
        self.connections = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []
        self.newlines = []

    def line(self, offset):
        return bisect.bisect_right(self.newlines, offset) + 1


def kit_file(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise InputError("PDK_ROOT is not set and no kit file was given")
    return os.path.join(root, "sky130A", "libs.ref", *parts)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except FileNotFoundError:
        raise InputError(f"{path}: no such file")
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {getattr(error, 'strerror', None) or error}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# liberty

LIBERTY_GROUP = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(path, cells):
    stack = []
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), read_text(path), flags=re.S)
    for number, line in enumerate(text.split("\n"), 1):
        group = LIBERTY_GROUP.match(line)
        if group:
            kind = group.group(1)
            name = group.group(2).split(",")[0].strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cells[name] = Cell(name)
            elif len(stack) == 3 and stack[1][0] == "cell":
                cell = cells[stack[1][1]]
                if kind == "ff":
                    cell.kind = "flop"
                elif kind == "latch":
                    cell.kind = "latch"
                elif kind in ("statetable", "memory"):
                    cell.kind = "state"
                elif kind == "pg_pin":
                    cell.power.add(name)
                elif kind in ("bus", "bundle"):
                    raise InputError(f"{path}:{number}: bus pins in cell {cell.name} are not read")
            opens = line.count("{", group.end())
            stack.extend([("", "")] * opens)
            closes = line.count("}", group.end())
        else:
            if "{" in line:
                stack.extend([("", "")] * line.count("{"))
            closes = line.count("}")
            if len(stack) == 3 and stack[2][0] == "pin" and stack[1][0] == "cell":
                attribute = LIBERTY_ATTRIBUTE.match(line)
                if attribute and attribute.group(1) == "direction":
                    cells[stack[1][1]].directions[stack[2][1]] = attribute.group(2)
                elif attribute and attribute.group(1) == "function":
                    cells[stack[1][1]].functions[stack[2][1]] = attribute.group(2).strip()
            elif len(stack) == 3 and stack[2][0] == "ff" and stack[1][0] == "cell":
                attribute = LIBERTY_ATTRIBUTE.match(line)
                if attribute and attribute.group(1) in ("clear", "preset"):
                    cell = cells[stack[1][1]]
                    cell.async_pins += re.findall(r"[A-Za-z_]\w*", attribute.group(2))
                elif attribute and attribute.group(1) == "next_state":
                    cell = cells[stack[1][1]]
                    cell.next_state += re.findall(r"[A-Za-z_]\w*", attribute.group(2))
            elif (len(stack) == 4 and stack[3][0] == "ff" and stack[2][0] == "test_cell"
                  and stack[1][0] == "cell"):
                # the functional view of a scan flop leaves out its scan data and enable
                attribute = LIBERTY_ATTRIBUTE.match(line)
                if attribute and attribute.group(1) == "next_state":
                    cells[stack[1][1]].test_next_state += re.findall(r"[A-Za-z_]\w*", attribute.group(2))
        if closes > len(stack):
            raise InputError(f"{path}:{number}: unbalanced braces")
        del stack[len(stack) - closes:]
    if stack:
        raise InputError(f"{path}: unbalanced braces at the end")


def read_macro_lef(path, cells):
    macros = []
    cell = None
    pin = None
    for number, line in enumerate(read_text(path).split("\n"), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            cell = Cell(words[1])
            cell.kind = "macro"
            cells[cell.name] = cell
            macros.append(cell)
        elif words[0] == "PIN" and cell is not None and len(words) > 1:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
            cell.directions[pin] = words[1].lower()
        elif words[0] == "USE" and pin is not None and len(words) > 1 and words[1] in ("POWER", "GROUND"):
            cell.directions.pop(pin, None)
            cell.power.add(pin)
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] == pin:
                pin = None
            elif cell is not None and words[1] == cell.name:
                cell = None
    for cell in macros:
        for pin in cell.directions:
            bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if bus:
                cell.buses.setdefault(bus.group(1), []).append(int(bus.group(2)))
        for indices in cell.buses.values():
            indices.sort(reverse=True)


# netlist

TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[A-Za-z_][\w$]*|\S")
DIRECTIONS = ("input", "output", "inout")


class Parser:
    def __init__(self, netlist, text):
        self.netlist = netlist
        self.tokens = []
        self.offsets = []
        for match in TOKEN.finditer(text):
            self.tokens.append(match.group())
            self.offsets.append(match.start())
        self.position = 0

    def fail(self, message):
        index = min(self.position, len(self.offsets) - 1)
        line = self.netlist.line(self.offsets[index]) if index >= 0 else 1
        raise InputError(f"{self.netlist.path}:{line}: {message}")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        if not (token[0] == "\\" or token[0].isalpha() or token[0] == "_"):
            self.fail(f"expected a name, found '{token}'")
        return plain(token)

    def integer(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    def skip_attribute(self):
        while self.peek() == "(" and self.peek(1) == "*":
            while not (self.peek() == "*" and self.peek(1) == ")"):
                self.take()
            self.position += 2

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def modules(self, top):
        found = False
        while self.peek() is not None:
            self.skip_attribute()
            self.take("module")
            name = self.identifier()
            if name == top:
                found = True
                self.module_body()
            else:
                while self.take() != "endmodule":
                    pass
        if not found:
            raise InputError(f"{self.netlist.path}: no module {top}")

    def module_body(self):
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.identifier()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            self.skip_attribute()
            token = self.peek()
            if token == "endmodule":
                self.take()
                return
            if token in DIRECTIONS or token == "wire":
                self.declaration()
            elif token == "assign":
                self.assign()
            else:
                self.instance()

    def declaration(self):
        kind = self.take()
        if self.peek() == "wire":
            self.take()
        if self.peek() == "signed":
            self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if bounds is not None:
                self.netlist.vectors[name] = bounds
            if kind in DIRECTIONS:
                self.netlist.ports[name] = kind
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self):
        offset = self.offsets[self.position]
        self.take("assign")
        target = self.expression()
        self.take("=")
        value = self.expression()
        self.take(";")
        if len(target) != len(value):
            self.fail(f"assignment of {len(value)} bits to {len(target)} bits")
        self.netlist.assigns.append((target, value, offset))

    def instance(self):
        offset = self.offsets[self.position]
        master = self.identifier()
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        instance = Instance(self.identifier(), master, offset)
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {instance.name} has a connection by position")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            instance.connections[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.netlist.instances.append(instance)

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek(1) == "{" and self.peek().isdigit():
                count = self.integer()
                bits = self.expression()
                self.take("}")
                return bits * count
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if token is not None and token[0].isdigit():
            return self.constant(self.take())
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            first = self.integer()
            last = first
            if self.peek() == ":":
                self.take(":")
                last = self.integer()
            self.take("]")
            step = -1 if first > last else 1
            return [(name, index) for index in range(first, last + step, step)]
        if name in self.netlist.vectors:
            msb, lsb = self.netlist.vectors[name]
            step = -1 if msb > lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]

    def constant(self, token):
        if "'" not in token:
            width, base, digits = 32, "d", token
        else:
            size, value = token.split("'")
            value = value.lstrip("sS")
            width, base, digits = int(size) if size else 32, value[0].lower(), value[1:].replace("_", "")
        if any(digit in "xXzZ?" for digit in digits):
            return [("", "x")] * width
        number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        return [("", str((number >> shift) & 1)) for shift in range(width - 1, -1, -1)]


def read_netlist(path, top):
    text = read_text(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    netlist = Netlist(path)
    netlist.newlines = [match.start() for match in re.finditer("\n", text)]
    Parser(netlist, text).modules(top)
    return netlist


def show(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# tracing

class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loose = {}
        self.memo = {}
        self.active = set()
        self.named = {instance.name: instance for instance in netlist.instances}
        self.cones = {}

        for name, direction in netlist.ports.items():
            if direction == "output":
                continue
            for bit in self.bits(name):
                self.drivers.setdefault(bit, []).append(("port", show(bit)))

        for target, value, _ in netlist.assigns:
            for bit, source in zip(target, value):
                self.drivers.setdefault(bit, []).append(("assign", source))

        for instance in netlist.instances:
            cell = cells.get(instance.master)
            for pin, bits in instance.connections.items():
                if cell is None:
                    for bit in bits:
                        self.loose.setdefault(bit, (instance, pin))
                    continue
                if pin in cell.power:
                    continue
                pin_bits = self.pin_bits(instance, cell, pin, bits)
                instance.connections[pin] = dict(zip(pin_bits, bits))
                for pin_bit, bit in zip(pin_bits, bits):
                    if cell.directions[pin_bit] in ("output", "inout"):
                        self.drivers.setdefault(bit, []).append(("cell", instance, pin_bit))

    def bits(self, name):
        if name in self.netlist.vectors:
            msb, lsb = self.netlist.vectors[name]
            step = -1 if msb > lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]

    def pin_bits(self, instance, cell, pin, bits):
        where = f"{self.netlist.path}:{self.netlist.line(instance.offset)}"
        if pin in cell.buses:
            indices = cell.buses[pin]
            if bits and len(bits) != len(indices):
                raise InputError(f"{where}: {instance.name}/{pin} has {len(bits)} bits, "
                                 f"{cell.name} has {len(indices)}")
            return [f"{pin}[{index}]" for index in indices]
        if pin not in cell.directions:
            raise InputError(f"{where}: {cell.name} has no pin {pin}")
        if len(bits) > 1:
            raise InputError(f"{where}: {instance.name}/{pin} has {len(bits)} bits")
        return [pin]

    def sources(self, bit, pin_name):
        if bit[0] == "":
            return {("constant", bit[1], None)}
        if bit in self.memo:
            return self.memo[bit]
        if bit in self.active:
            raise InputError(f"{pin_name}: combinational loop through net {show(bit)}")
        drivers = self.drivers.get(bit, [])
        if not drivers:
            if bit in self.loose:
                instance, pin = self.loose[bit]
                raise InputError(f"{pin_name}: net {show(bit)} reaches {instance.name}/{pin}, "
                                 f"whose master {instance.master} has no Liberty or LEF view")
            raise InputError(f"{pin_name}: net {show(bit)} has no driver")
        if len(drivers) > 1:
            raise InputError(f"{pin_name}: net {show(bit)} has {len(drivers)} drivers")

        self.active.add(bit)
        driver = drivers[0]
        if driver[0] == "port":
            found = {("port", driver[1], None)}
        elif driver[0] == "assign":
            found = self.sources(driver[1], pin_name)
        else:
            instance = driver[1]
            cell = self.cells[instance.master]
            if cell.kind == "flop":
                found = {("flop", instance.name, cell.name)}
            elif cell.is_tie():
                found = {("tie", instance.name, cell.name)}
            elif cell.kind == "logic":
                found = set()
                for input_pin in cell.inputs():
                    net = instance.connections.get(input_pin, {}).get(input_pin)
                    if net is None:
                        raise InputError(f"{pin_name}: input {input_pin} of {instance.name} is not connected")
                    found |= self.sources(net, pin_name)
            else:
                found = {("other", instance.name, cell.name)}
        self.active.discard(bit)
        self.memo[bit] = found
        return found

    def cone(self, name):
        if name in self.cones:
            return self.cones[name]
        instance = self.named[name]
        cell = self.cells[instance.master]
        names = cell.test_next_state or cell.next_state
        pins = [pin for pin in dict.fromkeys(names) if cell.directions.get(pin) == "input"]
        if not pins:
            raise InputError(f"flop {name} ({cell.name}) has no next-state input in its Liberty view")
        found = set()
        for pin in pins:
            net = instance.connections.get(pin, {}).get(pin)
            if net is None:
                raise InputError(f"input {pin} of flop {name} is not connected")
            found |= self.sources(net, f"{name}/{pin}")
        self.cones[name] = found
        return found


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def find_table(netlist, cells, master, unit):
    matches = [instance for instance in netlist.instances
               if instance.master == master and re.match(rf"{unit}[./]", instance.name)]
    if len(matches) != 1:
        raise InputError(f"{netlist.path}: {len(matches)} instances of {master} under {unit}, expected one")
    if master not in cells:
        raise InputError(f"{master} has no LEF view")
    return matches[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat gate-level Verilog")
    parser.add_argument("--top", default="psfp")
    parser.add_argument("--liberty", help="standard cell Liberty (default: the kit's ss_100C_1v60 view)")
    parser.add_argument("--lef", action="append", help="SRAM LEF, repeatable (default: the kit's table macros)")
    args = parser.parse_args()

    try:
        cells = {}
        read_liberty(args.liberty or kit_file("sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__ss_100C_1v60.lib"), cells)
        for path in args.lef or [kit_file("sky130_sram_macros", "lef", f"{master}.lef")
                                 for master in sorted({FILTER_TABLE[0], METER_TABLE[0]})]:
            read_macro_lef(path, cells)
        netlist = read_netlist(args.netlist, args.top)
        tracer = Tracer(netlist, cells)
        tables = [find_table(netlist, cells, *table) for table in (FILTER_TABLE, METER_TABLE)]

        failures = []
        flops = set()
        cone_flops = set()
        ports = set()
        ties = set()
        constants = set()
        pins = 0

        def tally(kind, name):
            if kind == "port":
                ports.add(name)
            elif kind == "tie":
                ties.add(name)
            elif kind == "constant":
                constants.add(name)
            else:
                return False
            return True

        for table in tables:
            cell = cells[table.master]
            for pin in WRITE_PINS:
                connected = table.connections.get(pin, {})
                expected = [f"{pin}[{index}]" for index in cell.buses[pin]] if pin in cell.buses else [pin]
                for pin_bit in expected:
                    pin_name = f"{table.name}/{pin_bit}"
                    if pin_bit not in connected:
                        raise InputError(f"{pin_name} is not connected")
                    pins += 1
                    for kind, name, master in sorted(tracer.sources(connected[pin_bit], pin_name)):
                        if kind != "flop":
                            if not tally(kind, name):
                                failures.append(f"FAIL {pin_name}: source {name} ({master}) "
                                                f"is neither a flop, a port nor a tie cell")
                            continue
                        flops.add(name)
                        for async_pin in cells[master].async_pins:
                            failures.append(f"FAIL {pin_name}: flop {name} ({master}) "
                                            f"has asynchronous pin {async_pin}")

                        # D cone of the driving flop
                        for cone_kind, cone_name, cone_master in sorted(tracer.cone(name)):
                            if cone_kind != "flop":
                                if not tally(cone_kind, cone_name):
                                    failures.append(f"FAIL {pin_name}: D cone of flop {name} ({master}) reaches "
                                                    f"{cone_name} ({cone_master}), which is neither a flop, "
                                                    f"a port nor a tie cell")
                                continue
                            cone_flops.add(cone_name)
                            for async_pin in cells[cone_master].async_pins:
                                failures.append(f"FAIL {pin_name}: D cone of flop {name} ({master}) holds "
                                                f"flop {cone_name} ({cone_master}) with asynchronous pin {async_pin}")
    except InputError as error:
        print(f"ERROR {error}")
        return 2

    if failures:
        print("\n".join(failures))
        return 1
    port_list = f" ({', '.join(sorted(ports))})" if ports else ""
    constant_list = f", constants {' and '.join(sorted(constants))}" if constants else ""
    print(f"PASS table inputs: {pins} write-port pins of {tables[0].name} and {tables[1].name} "
          f"come from {count(len(flops), 'flop')} whose D cones hold {count(len(cone_flops), 'flop')}, "
          f"none with asynchronous reset or set, and from {count(len(ports), 'port')}{port_list} "
          f"and {count(len(ties), 'tie cell')}{constant_list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
