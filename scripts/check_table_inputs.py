#!/usr/bin/env python3
# Table macro input check

import argparse
import re
import sys
from collections import defaultdict

import check_clones as check
from eco_patch import MASK, compile_function

TABLE_MACROS = ("RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")
NAME = re.compile(r"[A-Za-z_][\w\[\]]*")


def names(expression):
    return set(NAME.findall(expression))


# Give the level of an asynchronous pin at which the expression is false whatever the others are.
def inactive_level(expression, pin):
    function = compile_function(expression)
    others = sorted(names(expression) - {pin})
    for level in (0, 1):
        settings = ({pin: MASK * level, **{name: MASK * (number >> index & 1) for index, name in enumerate(others)}}
                    for number in range(2 ** len(others)))
        if not any(function(values) for values in settings):
            return str(level)
    return None


# Sort each cell as a register, clock gate, tie, buffer, inverter, logic, macro or passive cell.
def sort_cell(cell):
    check.classify(cell)
    if not cell["outputs"]:
        cell["kind"] = "passive"
        return
    storage = [group for group in cell["storage"] if group["kind"] in ("ff", "latch")]
    if cell["clock_gate"]:
        cell["kind"] = "clock_gate"
        return
    if storage:
        cell["kind"] = "register"
        cell["clocks"], cell["data"], cell["asynchronous"] = [], [], {}
        for group in storage:
            attributes = group["attributes"]
            clock = attributes.get("clocked_on") or attributes.get("enable")
            data = attributes.get("next_state") or attributes.get("data_in")
            if not clock or not data:
                raise ValueError(f"{cell['name']} has a {group['kind']} without clock or data")
            cell["clocks"] += sorted(names(clock))
            cell["data"] += sorted(names(data))
            for role in ("clear", "preset"):
                for pin in sorted(names(attributes.get(role, ""))):
                    cell["asynchronous"][pin] = inactive_level(attributes[role], pin)
        return
    if cell["kind"] in ("tie", "buffer", "inverter"):
        return
    functions = [cell["pins"][pin]["function"] for pin in cell["outputs"]]
    if cell["storage"] or None in functions:
        cell["kind"] = "macro"
        return
    used = set().union(*(names(function) for function in functions))
    cell["kind"] = "logic" if used <= set(cell["inputs"]) else "macro"


# Give the connected pin bits of an instance in one direction, and the pins of that direction left open.
def pin_bits(design, instance, direction):
    cell = design.cells[design.instances[instance]["cell"]]
    bits = []
    for bit, net in design.pins[instance].items():
        entry = cell["pins"].get(bit) or cell["pins"].get(bit.split("[")[0])
        if entry["direction"] == direction:
            bits.append((bit, net))
    connected = {bit.split("[")[0] for bit, _ in bits}
    missing = sorted(pin for pin, entry in cell["pins"].items()
                     if "[" not in pin and entry["direction"] == direction and pin not in connected)
    return sorted(bits), missing


class Cones:
    def __init__(self, design, core_clock, axi_clock):
        self.design = design
        self.core_clock = core_clock
        self.axi_clock = axi_clock
        self.memory = {}
        self.open = set()
        self.registers = {}

    def cell(self, instance):
        return self.design.cells[self.design.instances[instance]["cell"]]

    # One step back from a net: its sources if it ends there, else the nets it comes from.
    def step(self, net):
        design = self.design
        if net.startswith("'"):
            return True, {("constant", net[1])}
        # A bus keeper's pin is bidirectional but drives nothing.
        drivers = [entry for entry in design.drivers.get(net, [])
                   if entry[0] == "assign" or self.cell(entry[1])["kind"] != "passive"]
        if design.port_of(net) == "input":
            return True, {("port", net) if not drivers else ("problem", f"input port {net} is driven inside the block")}
        if not drivers:
            return True, {("problem", f"net {net} has no driver")}
        if len(drivers) > 1:
            return True, {("problem", f"net {net} has {len(drivers)} drivers")}
        entry = drivers[0]
        if entry[0] == "assign":
            return False, [entry[1]]
        instance, pin = entry[1], entry[2]
        cell = self.cell(instance)
        if cell["kind"] == "tie":
            return True, {("constant", cell["value"])}
        if cell["kind"] in ("register", "macro"):
            return True, {(cell["kind"], instance, pin)}
        sources = []
        for name in cell["inputs"]:
            source = design.pins[instance].get(name)
            if source is None:
                return True, {("problem", f"input {name} of {instance} is unconnected")}
            sources.append(source)
        return False, sources

    # Walk back from a net through logic, buffers, inverters and clock gates to its sources.
    def sources(self, start):
        if start in self.memory:
            return self.memory[start]
        stack = [[start, None, set()]]
        while stack:
            frame = stack[-1]
            net, pending, found = frame
            if pending is None:
                ends, value = self.step(net)
                if ends:
                    self.memory[net] = frozenset(value)
                    stack.pop()
                    if stack:
                        stack[-1][2].update(value)
                    continue
                pending = frame[1] = list(value)
                self.open.add(net)
            if pending:
                following = pending.pop()
                if following in self.memory:
                    found.update(self.memory[following])
                elif following in self.open:
                    found.add(("problem", f"a combinational loop through {following}"))
                else:
                    stack.append([following, None, set()])
                continue
            self.open.discard(net)
            self.memory[net] = frozenset(found)
            stack.pop()
            if stack:
                stack[-1][2].update(found)
        return self.memory[start]

    # Follow a clock back through buffers, inverters and clock gates to its port.
    def clock_root(self, net):
        for _ in range(256):
            source, parity, _ = self.design.trace(net)
            if source is None:
                return None, parity
            if not source.startswith(("port ", "constant ")):
                instance, _, pin = source.partition("/")
                cell = self.cell(instance)
                roles = check.gate_pins(cell)
                if cell["kind"] != "clock_gate" or pin != roles.get("output"):
                    return None, f"the clock comes from {source}, which is no clock gate"
                net = self.design.pins[instance].get(roles.get("clock"))
                if net is None:
                    return None, f"clock gate {instance} has its clock unconnected"
                continue
            if source.startswith("constant "):
                return None, f"the clock is tied to {source}"
            return source[5:], None
        return None, f"the clock of net {net} passes more than 256 gates"

    # Judge a register once: its clock domain, and the asynchronous pins that are not held inactive.
    def judge(self, instance):
        if instance in self.registers:
            return self.registers[instance]
        cell = self.cell(instance)
        pins = self.design.pins[instance]
        verdict = {"domain": None, "problems": [], "resets": []}
        for clock in cell["clocks"]:
            root, problem = self.clock_root(pins[clock]) if clock in pins else (None, f"{clock} is unconnected")
            if root is None:
                verdict["problems"].append(f"{clock}: {problem}")
            elif verdict["domain"] not in (None, root):
                verdict["problems"].append(f"clocks from {verdict['domain']} and {root}")
            else:
                verdict["domain"] = root
        if verdict["domain"] not in (None, self.core_clock, self.axi_clock):
            verdict["problems"].append(
                f"clock from port {verdict['domain']}, neither {self.core_clock} nor {self.axi_clock}")
        if verdict["domain"] == self.core_clock:
            for pin, level in sorted(cell["asynchronous"].items()):
                net = pins.get(pin)
                if net is None:
                    verdict["problems"].append(f"asynchronous pin {pin} is unconnected")
                    continue
                source, parity, _ = self.design.trace(net)
                if source is None:
                    verdict["problems"].append(f"{pin}: {parity}")
                elif level is None:
                    verdict["problems"].append(f"{pin} has no inactive level in the Liberty")
                elif source != f"constant {level}":
                    origins = sorted(display(origin[1]) for origin in self.sources(net) if origin[0] != "constant")
                    verdict["resets"].append((pin, net, ", ".join(origins) or check.describe(source, parity)))
        self.registers[instance] = verdict
        return verdict


# AXI registers that the table outputs reach through logic, either directly or through one stage of
# core registers, which is where the read-back word is held before the AXI side takes it.
def capture_registers(cones, outputs):
    design = cones.design
    found = set()
    stage = list(outputs)
    for _ in range(2):
        following = []
        pending = list(stage)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net.startswith("'"):
                continue
            seen.add(net)
            for entry in design.loads.get(net, []):
                if entry[0] == "assign":
                    pending.append(entry[1])
                    continue
                instance, pin = entry[1], entry[2]
                cell = cones.cell(instance)
                connected = design.pins[instance]
                if cell["kind"] == "register" and pin in cell["data"]:
                    domain = cones.judge(instance)["domain"]
                    if domain == cones.axi_clock:
                        found.add(instance)
                    elif domain == cones.core_clock:
                        following += [connected[name] for name in cell["outputs"] if name in connected]
                elif cell["kind"] in ("logic", "buffer", "inverter"):
                    pending += [connected[name] for name in cell["outputs"] if name in connected]
        stage = following
    return found


def display(name):
    return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser(description="Check that the table macros' inputs change only at core clock edges.")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--macro", action="append", help="master of a kept table macro (repeatable)")
    parser.add_argument("--skip", default=r"^[AB]_BIST_",
                        help="pattern of the test pins that may be skipped when constant")
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--axi-clock", default="s_axi_aclk")
    parser.add_argument("--port", default="u_table_port.", help="prefix of the table port's instances")
    parser.add_argument("--response", default="u_table_port.idle_at_capture",
                        help="prefix of the response flag, which samples the core's IDLE and is not traced")
    arguments = parser.parse_args()
    masters = arguments.macro or list(TABLE_MACROS)
    skip = re.compile(arguments.skip)

    # Read the cells and the netlist.
    print(f"table inputs: reading {len(arguments.liberty)} Liberty files", flush=True)
    try:
        cells = check.liberty_cells(arguments.liberty)
        for cell in cells.values():
            sort_cell(cell)
    except (OSError, ValueError, SyntaxError, IndexError) as error:
        print(f"FAIL Liberty: {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"table inputs: reading {arguments.netlist}", flush=True)
    try:
        design = check.Design(check.Parser(arguments.netlist).module(), cells)
    except (check.NetlistError, OSError) as error:
        print(f"FAIL {arguments.netlist}: {error}")
        print("0 passed, 1 failed")
        return 1
    cones = Cones(design, arguments.core_clock, arguments.axi_clock)
    kinds = defaultdict(int)
    for instance in design.instances.values():
        kinds[cells[instance["cell"]]["kind"]] += 1
    print("table inputs: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())), flush=True)

    # Find the table macros.
    macros = sorted(name for name, instance in design.instances.items() if instance["cell"] in masters)
    by_master = defaultdict(int)
    for name in macros:
        by_master[design.instances[name]["cell"]] += 1
    for master in masters:
        print(f"table inputs: {by_master[master]} instances of {master}")

    # List the pins to trace: the macros' inputs, then the data pins of the AXI registers that capture
    # the table's read data, and those of the table port's other AXI registers.
    targets = []
    skipped = defaultdict(list)
    problems = []
    outputs = []
    for name in macros:
        bits, missing = pin_bits(design, name, "input")
        for pin in missing:
            problems.append((f"{name}/{pin}", f"input {pin} is unconnected"))
        for bit, net in bits:
            if skip.search(bit) and all(source[0] == "constant" for source in cones.sources(net)):
                skipped[name].append(bit)
            else:
                targets.append((name, bit, net))
        outputs += [net for _, net in pin_bits(design, name, "output")[0]]
    macro_pins = len(targets)
    captures = sorted(capture_registers(cones, outputs))
    flags = sorted(name for name, instance in design.instances.items()
                   if name.startswith(arguments.port) and cells[instance["cell"]]["kind"] == "register"
                   and name not in captures and cones.judge(name)["domain"] == arguments.axi_clock)
    # The response flag takes the core's IDLE as the core reset clears it, which is what it must see.
    # It is held two axi_clk cycles before the response uses it, so it is not judged here.
    responses = [name for name in flags if name.startswith(arguments.response)]
    flags = [name for name in flags if name not in responses]
    for name in responses:
        print(f"table inputs: {display(name)} not traced, the response flag samples IDLE on purpose")
    if not responses:
        problems.append(("response flag", f"no register {arguments.response} in the netlist"))
    for name in captures + flags:
        cell = cells[design.instances[name]["cell"]]
        for pin in cell["data"]:
            net = design.pins[name].get(pin)
            if net is None:
                problems.append((f"{display(name)}/{pin}", f"data pin {pin} is unconnected"))
            else:
                targets.append((name, pin, net))
    skipped_count = sum(len(bits) for bits in skipped.values())
    print(f"table inputs: {len(macros)} macros, {macro_pins} macro pins to trace, {skipped_count} test pins "
          f"skipped as constant", flush=True)
    for name in macros:
        buses = sorted({re.sub(r"\[\d+\]$", "", bit) for bit in skipped[name]})
        print(f"  skipped on {name}: {len(skipped[name])} ({', '.join(buses)})")
    print(f"table inputs: {len(captures)} AXI registers capture the table's read data, {len(flags)} more AXI registers "
          f"in {arguments.port.rstrip('.')}", flush=True)
    if macros and not captures + flags:
        problems.append(("read data",
                         f"no AXI register captures the table's read data or is in {arguments.port.rstrip('.')}"))

    # Trace every pin and judge the registers that it reaches.
    failures = list(problems)
    registers = set()
    failing_registers = set()
    clean_pins = 0
    ports = defaultdict(int)
    for index, (name, pin, net) in enumerate(targets, start=1):
        endpoint = f"{display(name)}/{pin}"
        failed = False
        for source in sorted(cones.sources(net)):
            if source[0] == "problem":
                failures.append((endpoint, source[1]))
                failed = True
            elif source[0] == "port":
                ports[source[1]] += 1
            elif source[0] == "register":
                registers.add(source[1])
                verdict = cones.judge(source[1])
                register = display(source[1])
                for problem in verdict["problems"]:
                    failures.append((endpoint, f"{register}: {problem}"))
                    failed = True
                for pin_name, reset, origin in verdict["resets"]:
                    failures.append((endpoint,
                                     f"{register} ({verdict['domain']}) has {pin_name} on {reset}, from {origin}"))
                    failing_registers.add(source[1])
                    failed = True
        clean_pins += not failed
        if index % 200 == 0 or index == len(targets):
            print(f"table inputs: {index} of {len(targets)} pins traced, {len(registers)} registers reached",
                  flush=True)

    # Report
    for endpoint, reason in failures:
        print(f"FAIL {endpoint}: {reason}")
    if ports:
        reached = ", ".join(f"{port} ({count} pins)" for port, count in sorted(ports.items()))
        print(f"table inputs: ports reached: {reached}")
    for name in sorted(failing_registers):
        print(f"  register with an asynchronous reset: {display(name)}")
    if not macros:
        failures.append(("netlist", "no table macro"))
        print(f"FAIL {arguments.netlist}: no instance of " + ", ".join(masters))
    print(f"table inputs: {len(macros)} macros, {len(targets)} pins traced, {skipped_count} skipped, "
          f"{len(registers)} registers reached, {len(failing_registers)} with an asynchronous reset, "
          f"{len(failures)} failures")
    print(f"{clean_pins} passed, {len(targets) - clean_pins + len(problems) + (0 if macros else 1)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
