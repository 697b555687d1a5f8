#!/usr/bin/env python3
"""Measure clock insertion delay and skew on the final layout, at every corner and mode."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except FileNotFoundError:
        raise InputError(f"{path}: no such file")
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {getattr(error, 'strerror', None) or error}")


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clocked_on = set()
        self.gate = False
        self.gate_clock = None
        self.gate_out = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def sinks(self):
        # a macro has no ff group, so its clock pins are the ones marked as clocks
        if self.gate:
            return set()
        if self.sequential:
            return self.clocked_on
        return self.clock_pins

    def through(self):
        """The output that a clock on each input reaches, for buffers, inverters and clock gates."""
        if self.gate:
            return {self.gate_clock: self.gate_out} if self.gate_clock and self.gate_out else {}
        inputs = self.inputs()
        outputs = self.outputs()
        if self.sequential or len(inputs) != 1 or len(outputs) != 1:
            return {}
        function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
        if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
            return {inputs[0]: outputs[0]}
        return {}


LIBERTY_GROUP = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), read_text(path), flags=re.S)
    stack = []
    for number, line in enumerate(text.split("\n"), 1):
        group = LIBERTY_GROUP.match(line)
        rest = line[group.end():] if group else line
        if group:
            kind = group.group(1)
            name = group.group(2).split(",")[0].strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cells[name] = Cell(name)
            elif len(stack) == 3 and stack[1][0] == "cell" and kind in ("ff", "latch", "ff_bank", "latch_bank"):
                cells[stack[1][1]].sequential = True
        else:
            attribute = LIBERTY_ATTRIBUTE.match(line)
            if attribute and len(stack) >= 2 and stack[1][0] == "cell":
                read_attribute(cells[stack[1][1]], stack, *attribute.groups())
        stack.extend([("", "")] * rest.count("{"))
        closes = rest.count("}")
        if closes > len(stack):
            raise InputError(f"{path}:{number}: unbalanced braces")
        del stack[len(stack) - closes:]
    if stack:
        raise InputError(f"{path}: unbalanced braces at the end")


def read_attribute(cell, stack, key, value):
    value = value.strip()
    if len(stack) == 2 and key == "clock_gating_integrated_cell":
        cell.gate = True
    elif len(stack) == 3 and stack[2][0] == "pin":
        pin = stack[2][1]
        if key == "direction":
            cell.directions[pin] = value
        elif key == "function":
            cell.functions[pin] = value
        elif key == "clock" and value == "true":
            cell.clock_pins.add(pin)
        elif key == "clock_gate_clock_pin" and value == "true":
            cell.gate_clock = pin
        elif key == "clock_gate_out_pin" and value == "true":
            cell.gate_out = pin
    elif len(stack) == 3 and stack[2][0] in ("ff", "latch", "ff_bank", "latch_bank"):
        if key in ("clocked_on", "enable"):
            cell.clocked_on.update(re.findall(r"[A-Za-z_]\w*", value))


# netlist

TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[A-Za-z_][\w$]*|\S")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = []


def bit_name(tokens):
    """The one net bit that a connection names, or None for a constant, a range or a concatenation."""
    name = tokens[0].lstrip("\\") if tokens else ""
    if len(tokens) == 1 and not name[:1].isdigit():
        return name
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return f"{name}[{tokens[2]}]"
    return None


def read_netlist(path, top):
    text = read_text(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    tokens = []
    lines = []
    line = 1
    last = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        tokens.append(match.group())
        lines.append(line)

    statements = []
    start = 0
    for index, token in enumerate(tokens):
        if token == ";":
            statements.append((start, index))
            start = index + 1
        elif token == "endmodule":
            statements += [(start, index), (index, index + 1)]
            start = index + 1
    if start < len(tokens):
        statements.append((start, len(tokens)))

    netlist = Netlist()
    inside = False
    found = False
    for first, end in statements:
        words = tokens[first:end]
        if not words:
            continue
        where = f"{path}:{lines[first]}"
        if words == ["endmodule"]:
            inside = False
            continue
        if words[0] == "module":
            inside = len(words) > 1 and words[1].lstrip("\\") == top
            found = found or inside
            continue
        if not inside:
            continue
        if words[0] in ("input", "output", "inout"):
            for word in words[1:]:
                if re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", word) and word not in ("wire", "signed"):
                    netlist.ports[word.lstrip("\\")] = words[0]
        elif words[0] == "wire":
            continue
        elif words[0] == "assign":
            if "=" not in words:
                raise InputError(f"{where}: unparsed assignment")
            split = words.index("=")
            target = bit_name(words[1:split])
            source = bit_name(words[split + 1:])
            if target is not None and source is not None:
                netlist.aliases.append((source, target))
        else:
            read_instance(words, where, netlist)
    if not found:
        raise InputError(f"{path}: no module {top}")
    return netlist


def read_instance(words, where, netlist):
    if len(words) < 4 or words[2] != "(" or words[-1] != ")":
        raise InputError(f"{where}: unparsed statement '{' '.join(words[:6])}'")
    master = words[0].lstrip("\\")
    name = words[1].lstrip("\\")
    connections = {}
    position = 3
    while position < len(words) - 1:
        if words[position] == ",":
            position += 1
            continue
        if words[position] != "." or position + 3 >= len(words) or words[position + 2] != "(":
            raise InputError(f"{where}: instance {name} has a connection that is not by name")
        pin = words[position + 1].lstrip("\\")
        depth = 0
        close = position + 2
        while True:
            depth += {"(": 1, ")": -1}.get(words[close], 0)
            if depth == 0:
                break
            close += 1
            if close >= len(words):
                raise InputError(f"{where}: unbalanced connection of {name}/{pin}")
        connections[pin] = bit_name(words[position + 3:close])
        position = close + 1
    netlist.instances[name] = (master, connections)


# sinks of each clock in the netlist

def trace_clocks(netlist, cells, clocks):
    loads = {}
    for source, target in netlist.aliases:
        loads.setdefault(source, []).append(("assign", target))
    for name, (master, connections) in netlist.instances.items():
        cell = cells.get(master)
        for pin, net in connections.items():
            if net is None:
                continue
            if cell is None:
                loads.setdefault(net, []).append(("unknown", f"{name}/{pin} ({master})"))
            elif cell.directions.get(pin) == "input":
                loads.setdefault(net, []).append((name, pin))

    every = set()
    for name, (master, connections) in netlist.instances.items():
        cell = cells.get(master)
        if cell is not None:
            every.update(f"{name}/{pin}" for pin in cell.sinks() if pin in connections)

    traced = {}
    strays = {}
    for clock in clocks:
        if clock not in netlist.ports:
            raise InputError(f"the netlist has no port {clock}")
        sinks = set()
        others = []
        seen = {clock}
        queue = [clock]
        while queue:
            net = queue.pop()
            for instance, pin in loads.get(net, []):
                if instance == "assign":
                    following = pin
                elif instance == "unknown":
                    raise InputError(f"{clock} reaches {pin}, which is in none of the libraries")
                else:
                    master, connections = netlist.instances[instance]
                    cell = cells[master]
                    if pin in cell.sinks():
                        sinks.add(f"{instance}/{pin}")
                        continue
                    output = cell.through().get(pin)
                    following = connections.get(output) if output else None
                    if following is None:
                        others.append(f"{instance}/{pin}")
                        continue
                if following not in seen:
                    seen.add(following)
                    queue.append(following)
        traced[clock] = sinks
        strays[clock] = others
    return traced, strays, every


# reports

class Tree:
    def __init__(self, clock):
        self.clock = clock
        self.propagated = None
        self.declared = None
        self.lines = 0
        self.early = {}
        self.late = {}


class Report:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.libraries = []
        self.trees = {}
        self.unannotated = []
        self.unannotated_count = None
        self.unclocked = []
        self.ended = False
        self.errors = []

    def label(self):
        return f"{self.header.get('corner', '?')} {self.header.get('mode', '?')}"


NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
SINK_LINE = re.compile(rf"sink (\S+) (\S+) ([\^v]) ({NUMBER}) ({NUMBER})")
CLOCK_LINE = re.compile(rf"clock (\S+) period ({NUMBER}) propagated ([01])")


def read_report(path):
    report = Report(path)
    tree = None
    for number, line in enumerate(read_text(path).split("\n"), 1):
        line = line.strip()
        if not line:
            continue
        where = f"{path}:{number}"
        if report.ended:
            report.errors.append(f"{where}: text after the end line")
            break
        words = line.split()
        match = SINK_LINE.fullmatch(line)
        if match and tree is not None:
            pin = match.group(1)
            early = float(match.group(4))
            late = float(match.group(5))
            tree.early[pin] = min(early, tree.early.get(pin, early))
            tree.late[pin] = max(late, tree.late.get(pin, late))
            tree.lines += 1
            continue
        match = CLOCK_LINE.fullmatch(line)
        if match:
            tree = Tree(match.group(1))
            tree.propagated = match.group(3) == "1"
            if tree.clock in report.trees:
                report.errors.append(f"{where}: a second section for {tree.clock}")
            report.trees[tree.clock] = tree
            continue
        if words[0] in ("corner", "mode", "netlist", "parasitics", "constraints") and len(words) == 2:
            report.header[words[0]] = words[1]
        elif words[0] == "library" and len(words) == 2:
            report.libraries.append(words[1])
        elif words[0] == "sinks" and len(words) == 2 and words[1].isdigit() and tree is not None:
            tree.declared = int(words[1])
            tree = None
        elif line.startswith("unannotated clock drivers ") and len(words) == 4 and words[3].isdigit():
            report.unannotated_count = int(words[3])
        elif words[0] == "unannotated" and len(words) == 2:
            report.unannotated.append(words[1])
        elif words[0] == "unclocked" and len(words) == 3:
            report.unclocked.append(f"{words[1]} ({words[2]})")
        elif words == ["end"]:
            report.ended = True
        else:
            report.errors.append(f"{where}: unparsed line: {line}")
    return report


def check_report(report, clocks, netlist_path, traced):
    errors = list(report.errors)
    path = report.path
    for key in ("corner", "mode", "netlist"):
        if key not in report.header:
            errors.append(f"{path}: no {key} line")
    if not report.ended:
        errors.append(f"{path}: no end line, so the timer stopped before it finished")
    named = report.header.get("netlist")
    if named and os.path.normpath(named) != os.path.normpath(netlist_path):
        errors.append(f"{path}: measured on {named}, not on {netlist_path}")
    if report.unannotated_count is None:
        errors.append(f"{path}: no count of clock drivers without parasitics")
    elif report.unannotated_count or report.unannotated:
        shown = ", ".join(report.unannotated[:3])
        errors.append(f"{path}: {max(report.unannotated_count, len(report.unannotated))} clock drivers "
                      f"have no parasitics ({shown})")
    if report.unclocked:
        errors.append(f"{path}: {len(report.unclocked)} register or SRAM clock pins have no clock arrival "
                      f"({', '.join(report.unclocked[:3])})")
    for clock in clocks:
        tree = report.trees.get(clock)
        if tree is None:
            errors.append(f"{path}: no section for {clock}")
            continue
        if tree.declared is None:
            errors.append(f"{path}: the section for {clock} has no sinks line")
        elif tree.declared != tree.lines:
            errors.append(f"{path}: {clock} declares {tree.declared} sinks and lists {tree.lines}")
        if not tree.propagated:
            errors.append(f"{path}: {clock} is ideal, so the report holds no tree")
        expected = traced[clock]
        found = set(tree.late)
        missing = sorted(expected - found)
        extra = sorted(found - expected)
        if not found:
            errors.append(f"{path}: {clock} has no sinks")
        elif missing:
            errors.append(f"{path}: {clock} has {len(found)} sinks, below the {len(expected)} of the netlist "
                          f"(missing {', '.join(missing[:3])})")
        if extra:
            errors.append(f"{path}: {clock} reaches {len(extra)} sinks that the netlist does not put on its tree "
                          f"({', '.join(extra[:3])})")
    return errors


def judge(report, clocks, max_insertion, max_skew, complete):
    verdicts = []
    for clock in clocks:
        tree = report.trees.get(clock)
        if tree is None or not tree.late:
            continue
        # Skew is the spread of late arrivals alone, the tree's own, since the early and late
        # derates would otherwise add about a tenth of the insertion delay to it.
        latest, largest = min(tree.late.items(), key=lambda item: (-item[1], item[0]))
        earliest, smallest = min(tree.late.items(), key=lambda item: (item[1], item[0]))
        skew = largest - smallest
        label = f"{clock} {report.label()}"
        print(f"{label}: {len(tree.late)} sinks, largest {largest:.3f} ns at {latest}, "
              f"smallest {smallest:.3f} ns at {earliest}, skew {skew:.3f} ns")
        failed = []
        if largest > max_insertion:
            failed.append(f"CLOCK TREE FAIL {label}: insertion delay {largest:.3f} ns at {latest}, "
                          f"over {max_insertion} ns")
        if skew > max_skew:
            failed.append(f"CLOCK TREE FAIL {label}: skew {skew:.3f} ns from {earliest} to {latest}, "
                          f"over {max_skew} ns")
        if not failed and complete:
            failed = [f"CLOCK TREE PASS {label}"]
        verdicts += failed
    return verdicts


# timer runs

def run_timer(job):
    corner, libraries, mode, sdc, arguments = job
    report = os.path.join(arguments.out, f"{corner}_{mode}.rpt")
    log = os.path.join(arguments.out, f"{corner}_{mode}.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, CLOCK_TREE_CORNER=corner, CLOCK_TREE_MODE=mode,
                       CLOCK_TREE_LIBS=" ".join(libraries), CLOCK_TREE_NETLIST=arguments.netlist,
                       CLOCK_TREE_SPEF=arguments.spef, CLOCK_TREE_SDC=sdc, CLOCK_TREE_REPORT=report)
    command = [arguments.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", TCL]
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return report, f"the timer ran over {arguments.timeout} s on {corner} {mode} (log {log})"
        except OSError as error:
            return report, f"the timer did not start: {error.strerror or error}"
    if status != 0:
        errors = [line.strip() for line in read_text(log).split("\n") if line.startswith("Error")]
        detail = f": {errors[-1]}" if errors else ""
        return report, f"the timer failed on {corner} {mode} with exit {status} (log {log}){detail}"
    return report, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file for the netlist's cells")
    parser.add_argument("--top", default="psfp")
    parser.add_argument("--clock", action="append", help="clock port, default clk_core and clk_reg")
    parser.add_argument("--max-insertion", type=float, required=True, help="ns")
    parser.add_argument("--max-skew", type=float, required=True, help="ns")
    parser.add_argument("--report", action="append", help="judge this report instead of running the timer")
    parser.add_argument("--spef")
    parser.add_argument("--corner", nargs="+", action="append", metavar=("NAME", "LIB"))
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"))
    parser.add_argument("--out", help="folder for reports and logs")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="s for one timer run")
    arguments = parser.parse_args()
    clocks = arguments.clock or ["clk_core", "clk_reg"]

    errors = []
    try:
        cells = {}
        for path in arguments.lib:
            read_liberty(path, cells)
        netlist = read_netlist(arguments.netlist, arguments.top)
        traced, strays, every = trace_clocks(netlist, cells, clocks)
    except InputError as error:
        print(f"ERROR {error}")
        print("CLOCK TREE FAIL: the check could not run")
        return 2

    for clock in clocks:
        note = f", and {len(strays[clock])} other loads such as {strays[clock][0]}" if strays[clock] else ""
        print(f"{clock}: {len(traced[clock])} register and SRAM clock pins in the netlist{note}")
    lost = sorted(every - set().union(*traced.values()))
    if lost:
        errors.append(f"{len(lost)} register or SRAM clock pins are on no clock's tree in the netlist "
                      f"({', '.join(lost[:3])})")

    if arguments.report:
        reports = arguments.report
    else:
        missing = [name for name in ("spef", "corner", "mode", "out") if not getattr(arguments, name)]
        if missing:
            parser.error("without --report, give " + ", ".join("--" + name for name in missing))
        for path in [arguments.spef, TCL] + [sdc for _, sdc in arguments.mode] \
                + [lib for corner in arguments.corner for lib in corner[1:]]:
            if not os.path.isfile(path):
                errors.append(f"{path}: no such file")
        if errors:
            for error in errors:
                print(f"ERROR {error}")
            print("CLOCK TREE FAIL: the check could not run")
            return 2
        os.makedirs(arguments.out, exist_ok=True)
        jobs = [(corner[0], corner[1:], mode, sdc, arguments) for corner in arguments.corner
                for mode, sdc in arguments.mode]
        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            results = list(pool.map(run_timer, jobs))
        reports = [report for report, failure in results if not failure]
        errors += [failure for _, failure in results if failure]

    verdicts = []
    for path in reports:
        try:
            report = read_report(path)
        except InputError as error:
            errors.append(str(error))
            continue
        faults = check_report(report, clocks, arguments.netlist, traced)
        verdicts += judge(report, clocks, arguments.max_insertion, arguments.max_skew, not faults and not errors)
        errors += faults

    for line in verdicts:
        print(line)
    for error in errors:
        print(f"ERROR {error}")
    if errors:
        count = f"{len(errors)} error" + ("s" if len(errors) > 1 else "")
        print(f"CLOCK TREE FAIL: {count}, so the measurement is incomplete")
        return 2
    if any(line.startswith("CLOCK TREE FAIL") for line in verdicts):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
