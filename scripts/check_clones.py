#!/usr/bin/env python3
# Clock gate clone check

import argparse
import bisect
import re
import sys
from collections import defaultdict

CLONE_NAME = re.compile(r"^(.*)_clone_(\d+)$")
ROLES = ["clock", "enable", "test"]


class NetlistError(Exception):
    pass


# Liberty cells
def liberty_cells(paths):
    token = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)
    cells = {}
    for path in paths:
        text = open(path).read()
        groups = []
        pending = []
        for found in token.finditer(text):
            word = found.group(0)
            if word.startswith("/*") or word == "\\\n":
                continue
            if word == "{":
                name = pending[0] if pending else ""
                arguments = [item.strip('"') for item in pending[2:-1] if item != ","]
                groups.append(open_group(cells, groups, name, arguments))
                pending = []
            elif word in (";", "}"):
                if len(pending) >= 3 and pending[1] == ":" and groups:
                    set_attribute(groups[-1], pending[0], " ".join(pending[2:]).strip('"'))
                pending = []
                if word == "}":
                    groups.pop()
            else:
                pending.append(word)
    return cells


def open_group(cells, groups, kind, arguments):
    parent = groups[-1] if groups else None
    if kind == "cell" and arguments:
        cell = {"name": arguments[0], "pins": {}, "clock_gate": False, "storage": []}
        cells[arguments[0]] = cell
        return {"kind": "cell", "cell": cell}
    if kind in ("ff", "latch", "statetable", "memory") and parent and parent["kind"] == "cell":
        storage = {"kind": kind, "attributes": {}}
        parent["cell"]["storage"].append(storage)
        return {"kind": "storage", "storage": storage}
    if kind in ("pin", "bus") and parent and parent["kind"] in ("cell", "bus"):
        cell = parent["cell"]
        pins = []
        for name in arguments:
            pin = {"direction": parent.get("direction"), "function": None, "role": None}
            cell["pins"][name] = pin
            pins.append(pin)
        return {"kind": kind, "cell": cell, "pins": pins, "direction": parent.get("direction")}
    return {"kind": "other"}


def set_attribute(group, name, value):
    if group["kind"] == "storage":
        group["storage"]["attributes"][name] = value
        return
    if group["kind"] == "cell" and name == "clock_gating_integrated_cell":
        group["cell"]["clock_gate"] = True
    if group["kind"] not in ("pin", "bus"):
        return
    if name == "direction":
        group["direction"] = value
    for pin in group["pins"]:
        if name == "direction":
            pin["direction"] = value
        elif name == "function":
            pin["function"] = value
        elif name == "clock_gate_clock_pin" and value == "true":
            pin["role"] = "clock"
        elif name == "clock_gate_enable_pin" and value == "true":
            pin["role"] = "enable"
        elif name == "clock_gate_test_pin" and value == "true":
            pin["role"] = "test"
        elif name == "clock_gate_out_pin" and value == "true":
            pin["role"] = "output"


# Sort each cell as a buffer, an inverter, a tie cell or other logic.
def classify(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
    cell["inputs"] = inputs
    cell["outputs"] = outputs
    cell["kind"] = "logic"
    if len(outputs) != 1:
        return
    function = re.sub(r"[\s()]", "", cell["pins"][outputs[0]]["function"] or "")
    if not inputs and function in ("0", "1"):
        cell["kind"] = "tie"
        cell["value"] = function
    elif len(inputs) == 1 and function == inputs[0]:
        cell["kind"] = "buffer"
    elif len(inputs) == 1 and function in ("!" + inputs[0], inputs[0] + "'"):
        cell["kind"] = "inverter"


# Verilog netlist
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.X | re.S)


class Parser:
    def __init__(self, path):
        self.text = open(path).read()
        self.tokens = []
        self.index = 0
        self.ranges = {}
        position = 0
        while position < len(self.text):
            found = VERILOG_TOKEN.match(self.text, position)
            if not found:
                self.fail("cannot read", position)
            if found.lastgroup not in ("space", "comment"):
                value = found.group(0)
                if found.lastgroup == "escaped":
                    value = value[1:]
                self.tokens.append((found.lastgroup, value, position))
            position = found.end()
        self.line_starts = [0] + [found.end() for found in re.finditer("\n", self.text)]

    def line(self, position):
        return bisect.bisect_right(self.line_starts, position)

    def fail(self, message, position=None):
        if position is None:
            position = self.peek()[2]
        start = self.text.rfind("\n", 0, position) + 1
        end = self.text.find("\n", position)
        source = self.text[start:end if end >= 0 else len(self.text)].strip()
        line = self.text.count("\n", 0, position) + 1
        raise NetlistError(f"line {line}: {message}: {source[:100]}")

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", len(self.text))

    def take(self, expected=None):
        kind, value, _ = self.peek()
        if kind == "end":
            self.fail("unexpected end of file")
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}'")
        self.index += 1
        return value

    def take_name(self):
        kind, value, _ = self.peek()
        if kind not in ("name", "escaped"):
            self.fail("expected a name")
        self.index += 1
        return value

    def take_number(self):
        kind, value, _ = self.peek()
        if kind != "number":
            self.fail("expected a number")
        self.index += 1
        return int(value)

    def take_range(self):
        self.take("[")
        first = self.take_number()
        last = first
        if self.peek()[1] == ":":
            self.take(":")
            last = self.take_number()
        self.take("]")
        return first, last

    # Read one module: ports, declarations, assignments and cell instances.
    def module(self):
        self.take("module")
        top = self.take_name()
        design = {"top": top, "ports": {}, "instances": {}, "assigns": []}
        self.take("(")
        while self.peek()[1] != ")":
            self.take_name()
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(design)
            elif value == "assign":
                self.assignment(design)
            elif kind in ("name", "escaped"):
                self.instance(design)
            else:
                self.fail("cannot read the statement")
        if self.peek()[0] != "end":
            self.fail("the check reads a flat netlist of one module")
        return design

    def declaration(self, design):
        direction = self.take()
        bits = None
        if self.peek()[1] == "[":
            bits = self.take_range()
        while True:
            name = self.take_name()
            if bits:
                self.ranges[name] = bits
            if direction != "wire":
                design["ports"][name] = direction
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assignment(self, design):
        self.take("assign")
        line = self.line(self.peek()[2])
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            self.fail("the sides of the assignment differ in width")
        design["assigns"].append((left, right, line))

    def instance(self, design):
        start = self.peek()[2]
        cell = self.take_name()
        name = self.take_name()
        line = self.line(self.peek()[2])
        self.take("(")
        connections = []
        spans = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail("a connection by position")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            begin = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.expression()
            spans[pin] = (begin, self.peek()[2])
            self.take(")")
            connections.append((pin, bits))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        end = self.peek()[2] + 1
        self.take(";")
        if name in design["instances"]:
            self.fail(f"instance {name} appears twice")
        design["instances"][name] = {"cell": cell, "connections": connections, "line": line,
                                     "span": (start, end), "pin_spans": spans}

    # Expand an expression to its bits, most significant first. A constant bit reads '0, '1, 'x or 'z.
    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.take_number()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "constant":
            try:
                bits = constant_bits(value)
            except ValueError:
                self.fail("cannot read the constant")
            self.take()
            return bits
        name = self.take_name()
        if self.peek()[1] == "[":
            first, last = self.take_range()
        elif name in self.ranges:
            first, last = self.ranges[name]
        else:
            return [name]
        step = -1 if first >= last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]


def constant_bits(text):
    width, value = re.sub(r"\s", "", text).split("'")
    value = value.lstrip("sS").lower()
    base, digits = value[0], value[1:].replace("_", "")
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * size if digit in "xz?" else format(int(digit, 16), f"0{size}b") for digit in digits)
    width = int(width) if width else len(bits)
    return ["'" + bit.replace("?", "z") for bit in bits.rjust(width, "0")[-width:]]


# Drivers and loads of every net bit
class Design:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.instances = netlist["instances"]
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.pins = {}
        for name, instance in self.instances.items():
            cell = cells.get(instance["cell"])
            if cell is None:
                raise NetlistError(f"line {instance['line']}: cell {instance['cell']} of {name} is in no Liberty file")
            pins = {}
            for pin, bits in instance["connections"]:
                for position, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    pins[pin_bit] = net
                    entry = cell["pins"].get(pin_bit) or cell["pins"].get(pin)
                    if entry is None:
                        raise NetlistError(f"line {instance['line']}: {instance['cell']} has no pin {pin}")
                    if net.startswith("'"):
                        continue
                    if entry["direction"] in ("output", "inout"):
                        self.drivers[net].append(("pin", name, pin_bit))
                    if entry["direction"] in ("input", "inout"):
                        self.loads[net].append(("pin", name, pin_bit))
            self.pins[name] = pins
        for left, right, line in netlist["assigns"]:
            for target, source in zip(left, right):
                self.drivers[target].append(("assign", source, line))
                if not source.startswith("'"):
                    self.loads[source].append(("assign", target, line))
        self.ports = netlist["ports"]

    # Give the direction of the port that a net bit belongs to, if any.
    def port_of(self, net):
        return self.ports.get(net) or self.ports.get(net.split("[")[0])

    # Follow a net back through buffers, inverters and assignments to its source, with the parity of
    # the inverters passed. Returns (source, parity, steps) or (None, problem, steps).
    def trace(self, net):
        parity = 0
        steps = 0
        seen = set()
        while True:
            if net.startswith("'"):
                value = net[1]
                if value in "01" and parity:
                    value = "1" if value == "0" else "0"
                return f"constant {value}", 0, steps
            if net in seen:
                return None, f"a loop of buffers through {net}", steps
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if self.port_of(net) == "input" and not drivers:
                return f"port {net}", parity, steps
            if not drivers:
                return None, f"net {net} has no driver", steps
            if self.port_of(net) == "input":
                return None, f"input port {net} is driven inside the block", steps
            if len(drivers) > 1:
                return None, f"net {net} has {len(drivers)} drivers", steps
            entry = drivers[0]
            if entry[0] == "assign":
                net = entry[1]
                continue
            name, pin = entry[1], entry[2]
            cell = self.cells[self.instances[name]["cell"]]
            if cell["kind"] == "tie":
                value = cell["value"] if not parity else str(1 - int(cell["value"]))
                return f"constant {value}", 0, steps
            if cell["kind"] in ("buffer", "inverter"):
                source = self.pins[name].get(cell["inputs"][0])
                if source is None:
                    return None, f"{name} has its input unconnected", steps
                if cell["kind"] == "inverter":
                    parity ^= 1
                steps += 1
                net = source
                continue
            return f"{name}/{pin}", parity, steps

    # Count the sinks of a net, through buffers, inverters and assignments. Cells without an output,
    # such as antenna diodes, are not sinks.
    def sinks(self, net):
        count = 0
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.port_of(current) == "output":
                count += 1
            for entry in self.loads.get(current, []):
                if entry[0] == "assign":
                    pending.append(entry[1])
                    continue
                cell = self.cells[self.instances[entry[1]]["cell"]]
                if cell["kind"] in ("buffer", "inverter"):
                    output = self.pins[entry[1]].get(cell["outputs"][0])
                    if output and not output.startswith("'"):
                        pending.append(output)
                elif cell["outputs"]:
                    count += 1
        return count


def gate_pins(cell):
    return {pin["role"]: name for name, pin in cell["pins"].items() if pin["role"]}


def describe(source, parity):
    return source + (" inverted" if parity else "")


# A gated clock that comes from a clone of an upstream gate is the clock of that gate.
def same_gate(design, source):
    name, _, pin = source.partition("/")
    found = CLONE_NAME.match(name)
    if pin and found and name in design.instances and design.cells[design.instances[name]["cell"]]["clock_gate"]:
        return f"{found.group(1)}/{pin}"
    return source


# Clones are clock gates named after their original with the suffix _clone_N. The clock tree buffers
# of a clone's gated clock take the suffix from the net name, so they are left out.
def find_clones(design):
    clones = {}
    for name, instance in design.instances.items():
        found = CLONE_NAME.match(name)
        if found and design.cells[instance["cell"]]["clock_gate"]:
            clones[name] = found.group(1)
    return clones


def check_clone(design, clone, original):
    problems = []
    cell = design.cells[design.instances[clone]["cell"]]
    if original not in design.instances:
        return [f"original {original} is not in the netlist"], []
    original_cell = design.cells[design.instances[original]["cell"]]
    if not original_cell["clock_gate"]:
        return [f"original {original} is a {original_cell['name']}, no clock gate"], []
    roles = gate_pins(cell)
    original_roles = gate_pins(original_cell)
    notes = []

    # Compare the clock, enable and test inputs with the original's.
    for role in ROLES:
        if role not in original_roles:
            continue
        if role not in roles:
            problems.append(f"no {role} pin on {cell['name']}")
            continue
        pin = roles[role]
        net = design.pins[clone].get(pin)
        original_net = design.pins[original].get(original_roles[role])
        if net is None:
            problems.append(f"{pin} is unconnected")
            continue
        if original_net is None:
            problems.append(f"{pin} of the original is unconnected")
            continue
        source, parity, steps = design.trace(net)
        original_source, original_parity, _ = design.trace(original_net)
        if source is None:
            problems.append(f"{pin}: {parity}")
        elif original_source is None:
            problems.append(f"{pin} of the original: {original_parity}")
        elif (same_gate(design, source), parity) != (same_gate(design, original_source), original_parity):
            problems.append(f"{pin} comes from {describe(source, parity)}, the original's from "
                            f"{describe(original_source, original_parity)}")
        else:
            route = ""
            if steps == 1:
                route = " through an inverter" if parity else " through a buffer"
            elif steps > 1:
                route = f" through {steps} buffers and inverters"
            notes.append(f"{pin} from {describe(source, parity)}{route}")

    # Require a load on the gated clock.
    if "output" not in roles:
        problems.append(f"no gated clock pin on {cell['name']}")
    else:
        pin = roles["output"]
        net = design.pins[clone].get(pin)
        count = design.sinks(net) if net and not net.startswith("'") else 0
        if count == 0:
            problems.append(f"{pin} drives no load")
        else:
            notes.append(f"{pin} drives {count} loads")
    return problems, notes


def main():
    parser = argparse.ArgumentParser(description="Check the clock gate clones of a final netlist.")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    # Read the cells and the netlist.
    cells = liberty_cells(arguments.liberty)
    for cell in cells.values():
        classify(cell)
    print(f"clone check: {len(cells)} cells from {len(arguments.liberty)} Liberty files, reading {arguments.netlist}")
    try:
        design = Design(Parser(arguments.netlist).module(), cells)
    except NetlistError as error:
        print(f"FAIL {arguments.netlist}: {error}")
        print("0 passed, 1 failed")
        return 1
    except OSError as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1

    # Find the clock gates and the clones among them.
    gates = sorted(name for name, instance in design.instances.items() if cells[instance["cell"]]["clock_gate"])
    clones = find_clones(design)
    others = sorted(name for name in design.instances if CLONE_NAME.match(name) and name not in clones)
    print(f"clone check: {len(design.instances)} instances, {len(gates)} clock gates, {len(clones)} clones")
    if others:
        print(f"clone check: cells named NAME_clone_N that are no clock gates: {len(others)}, such as {others[0]}")

    # Check each clone against its original.
    passed = 0
    failed = 0
    by_original = defaultdict(list)
    for clone in sorted(clones):
        original = clones[clone]
        by_original[original].append(clone)
        problems, notes = check_clone(design, clone, original)
        if problems:
            failed += 1
            print(f"FAIL {clone}: " + "; ".join(problems))
        else:
            passed += 1
            print(f"PASS {clone}: " + ", ".join(notes))

    # Summary
    print(f"clock gates: {len(gates)}, of which {len(clones)} clones of {len(by_original)} originals")
    for original in sorted(by_original):
        count = len(by_original[original])
        print(f"  {original}: {count} clone{'s' if count > 1 else ''}")
    if not clones:
        failed += 1
        print(f"FAIL {arguments.netlist}: no clock gate is named as a clone (NAME_clone_N)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
