#!/usr/bin/env python3
# ECO patch from a resynthesized netlist

import argparse
import collections
import fnmatch
import random
import re
import sys

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
RARE = 32
CLOCK_PINS = {"CLK", "A_CLK", "A_BIST_CLK"}


# read the combinational functions of the cells
def read_functions(paths):
    functions = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                functions.setdefault(cell, {})
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if found and cell and pin:
                functions[cell][pin] = found.group(1)
    return functions


# Turn a Liberty function into Python on bit vectors of all patterns at once.
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()*&+|^']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(MASK ^ {primary()})"
        if token == "(":
            inner = either()
            take()
            result = inner
        elif token in ("0", "1"):
            result = "MASK" if token == "1" else "0"
        else:
            result = f"values[{token!r}]"
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    def product():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")"

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")"

    body = either()
    return eval(f"lambda values: {body}", {"MASK": MASK})


class Netlist:
    def __init__(self):
        self.cells = {}
        self.ports = {}
        self.locations = {}

    def index(self, directions):
        self.directions = directions
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "out":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for name, (direction, net) in self.ports.items():
            if direction == "in":
                self.drivers[net] = ("", name)
            else:
                self.loads[net].append(("", name))


# Read the layout's connectivity as the layout stage dumps it, with the layout's own names.
def read_layout(path):
    netlist = Netlist()
    directions = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "master":
            directions[words[1]] = dict(word.split(":", 1) for word in words[2:])
        elif words[0] == "cell":
            name, master, x, y = words[1:5]
            netlist.cells[name] = (master, dict(word.split("=", 1) for word in words[5:]))
            netlist.locations[name] = (int(x), int(y))
        elif words[0] == "port":
            netlist.ports[words[1]] = (words[2], words[3])
    return netlist, directions


# An escaped Verilog name keeps its brackets as plain characters, which the layout marks with backslashes.
def layout_name(name):
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


# Read a flat structural netlist as synthesis writes it.
def read_verilog(path, directions):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    module = re.search(r"\bmodule\b.*?;(.*?)\bendmodule\b", text, flags=re.S).group(1)
    for statement in module.split(";"):
        statement = statement.strip()
        declared = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?" + identifier + r"\s*$", statement)
        if declared:
            kind, high, low, name = declared.groups()
            name = layout_name(name)
            direction = "in" if kind == "input" else "out"
            if high is None:
                netlist.ports[name] = (direction, name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    netlist.ports[f"{name}[{bit}]"] = (direction, f"{name}[{bit}]")
            continue
        if re.match(r"(wire|reg|assign)\b", statement) or not statement:
            continue
        instance = re.match(identifier + r"\s+" + identifier + r"\s*\((.*)\)\s*$", statement, flags=re.S)
        if not instance:
            continue
        master, name, connections = instance.groups()
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", connections):
            pin, value = connection.group(1), connection.group(2).strip()
            if value.startswith("{"):
                items = [item.strip() for item in value.strip("{} ").split(",")]
                for position, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - position}]"] = net_name(item)
            elif value:
                pins[pin] = net_name(value)
        netlist.cells[layout_name(name)] = (master, pins)
    if "assign" in text.split():
        sys.exit("eco patch: the netlist has assign statements, which this reader does not take")
    for master, _ in netlist.cells.values():
        if master not in directions:
            sys.exit(f"eco patch: no view of {master}")
    return netlist


def net_name(value):
    if re.match(r"\d+'[bh]", value):
        sys.exit(f"eco patch: constant {value} in the netlist")
    return layout_name(value.strip())


# Simulate every net on random patterns. Register outputs, macro outputs and input ports of the same
# name get the same patterns in both netlists.
class Signatures:
    def __init__(self, functions, seed):
        self.functions = functions
        self.random = random.Random(seed)
        self.sources = {}
        self.kinds = {}
        self.compiled = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = self.random.getrandbits(WIDTH)
        return self.sources[key]

    # A cell is combinational when every output has a function of its inputs alone.
    def combinational(self, master):
        if master not in self.kinds:
            outputs = self.functions.get(master, {})
            self.kinds[master] = bool(outputs) and all(not re.search(r"\bIQN?\b|int_", function)
                                                       for function in outputs.values())
        return self.kinds[master]

    def evaluate(self, master, inputs):
        outputs = {}
        for pin, function in self.functions[master].items():
            if (master, pin) not in self.compiled:
                self.compiled[(master, pin)] = compile_function(function)
            outputs[pin] = self.compiled[(master, pin)](inputs) & MASK
        return outputs

    def simulate(self, netlist, fixed=None):
        fixed = fixed or {}
        values = {}
        pending = {}
        ready = collections.deque()
        for net, (name, pin) in netlist.drivers.items():
            if name == "":
                values[net] = self.source(("port", pin))
                continue
            master = netlist.cells[name][0]
            if self.combinational(master):
                continue
            key = (name, "Q") if pin == "Q_N" else (name, pin)
            values[net] = fixed.get(key, self.source(key)) ^ (MASK if pin == "Q_N" else 0)
        for name, (master, pins) in netlist.cells.items():
            if not self.combinational(master):
                continue
            inputs = [net for pin, net in pins.items() if netlist.directions[master].get(pin) != "out"]
            pending[name] = len(inputs)
            if not inputs:
                ready.append(name)
        waiting = collections.defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            if name in pending:
                for pin, net in pins.items():
                    if netlist.directions[master].get(pin) != "out":
                        waiting[net].append(name)

        def settle(net):
            for name in waiting.get(net, ()):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)

        for net in list(values):
            settle(net)
        undriven = [net for net in waiting if net not in netlist.drivers]
        for net in undriven:
            values[net] = self.source(("undriven", id(netlist), net))
            settle(net)
        while ready:
            name = ready.popleft()
            master, pins = netlist.cells[name]
            inputs = collections.defaultdict(int, {pin: values[net] for pin, net in pins.items()
                                                   if netlist.directions[master].get(pin) != "out"})
            for pin, value in self.evaluate(master, inputs).items():
                if pin in pins:
                    values[pins[pin]] = value
                    settle(pins[pin])
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            sys.exit(f"eco patch: {len(stuck)} gates sit on a combinational loop, for example {stuck[0]}")
        return values


# A net that is almost always 0 or 1 on random patterns tells too little to be matched.
def rare(signature):
    ones = signature.bit_count()
    return ones < RARE or ones > WIDTH - RARE


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# The layout as it is being patched, with the function of every net, and an undo log for trials.
class Model:
    def __init__(self, layout, directions, signatures, values):
        self.directions = directions
        self.signatures = signatures
        self.cells = {name: (master, dict(pins)) for name, (master, pins) in layout.cells.items()}
        self.locations = dict(layout.locations)
        self.drivers = dict(layout.drivers)
        self.loads = collections.defaultdict(set)
        for net, loads in layout.loads.items():
            self.loads[net] = set(loads)
        self.values = dict(values)
        self.by_signature = collections.defaultdict(set)
        for net, value in self.values.items():
            if self.eligible(net):
                self.by_signature[value].add(net)
        self.added = []
        self.log = []

    # A net that new logic may take: driven by a working cell and no clock.
    def eligible(self, net):
        driver = self.drivers.get(net)
        if driver is None or driver[0] == "" or driver[0].startswith("spare_"):
            return False
        return not any(pin in CLOCK_PINS for _, pin in self.loads.get(net, ()))

    def output(self, master, pin):
        return self.directions[master].get(pin) == "out"

    def set_value(self, net, value):
        old = self.values.get(net)
        if old == value:
            return False
        self.log.append(("value", net, old))
        if old is not None:
            self.by_signature[old].discard(net)
        self.values[net] = value
        if self.eligible(net):
            self.by_signature[value].add(net)
        return True

    def add_cell(self, name, master, pins, location=None):
        self.cells[name] = (master, dict(pins))
        self.added.append(name)
        self.log.append(("cell", name))
        for pin, net in pins.items():
            if self.output(master, pin):
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].add((name, pin))
        if location is not None:
            self.locations[name] = location

    def connect(self, name, pin, net):
        master, pins = self.cells[name]
        old = pins.get(pin)
        self.log.append(("pin", name, pin, old))
        if old is not None:
            self.loads[old].discard((name, pin))
        pins[pin] = net
        self.loads[net].add((name, pin))

    def mark(self):
        return len(self.log)

    def revert(self, mark):
        while len(self.log) > mark:
            entry = self.log.pop()
            if entry[0] == "value":
                _, net, old = entry
                self.by_signature[self.values[net]].discard(net)
                if old is None:
                    del self.values[net]
                else:
                    self.values[net] = old
                    if self.eligible(net):
                        self.by_signature[old].add(net)
            elif entry[0] == "cell":
                name = entry[1]
                master, pins = self.cells.pop(name)
                self.added.remove(name)
                for pin, net in pins.items():
                    if self.output(master, pin):
                        del self.drivers[net]
                    else:
                        self.loads[net].discard((name, pin))
            else:
                _, name, pin, old = entry
                pins = self.cells[name][1]
                self.loads[pins[pin]].discard((name, pin))
                if old is None:
                    del pins[pin]
                else:
                    pins[pin] = old
                    self.loads[old].add((name, pin))

    # Evaluate again every gate behind the given nets, once each and in order. A loop returns False.
    def propagate(self, nets):
        cone = set()
        stack = list(nets)
        while stack:
            for name, _ in self.loads.get(stack.pop(), ()):
                master, pins = self.cells[name]
                if name in cone or not self.signatures.combinational(master):
                    continue
                cone.add(name)
                stack.extend(net for pin, net in pins.items() if self.output(master, pin))
        waiting = {}
        for name in cone:
            master, pins = self.cells[name]
            waiting[name] = sum(1 for pin, net in pins.items() if not self.output(master, pin)
                                and self.drivers.get(net, ("", ""))[0] in cone)
        ready = collections.deque(name for name, count in waiting.items() if count == 0)
        done = 0
        while ready:
            name = ready.popleft()
            done += 1
            master, pins = self.cells[name]
            inputs = collections.defaultdict(int, {pin: self.values.get(net, 0) for pin, net in pins.items()
                                                   if not self.output(master, pin)})
            for pin, value in self.signatures.evaluate(master, inputs).items():
                if pin not in pins:
                    continue
                self.set_value(pins[pin], value)
                for load, _ in self.loads.get(pins[pin], ()):
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        return done == len(cone)

    # Cells whose outputs reach a net through combinational gates.
    def fan_in(self, net):
        seen = set()
        stack = [net]
        while stack:
            driver = self.drivers.get(stack.pop())
            if driver is None or driver[0] == "" or driver[0] in seen:
                continue
            master, pins = self.cells[driver[0]]
            if not self.signatures.combinational(master):
                continue
            seen.add(driver[0])
            stack.extend(input_net for pin, input_net in pins.items() if not self.output(master, pin))
        return seen

    # Nets that depend on the given nets through combinational gates.
    def fan_out(self, nets):
        seen = set(nets)
        stack = list(nets)
        while stack:
            for name, _ in self.loads.get(stack.pop(), ()):
                master, pins = self.cells[name]
                if not self.signatures.combinational(master):
                    continue
                for pin, net in pins.items():
                    if self.output(master, pin) and net not in seen:
                        seen.add(net)
                        stack.append(net)
        return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="connectivity dump of the routed design")
    parser.add_argument("--netlist", required=True, help="resynthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="Tcl patch to write")
    parser.add_argument("--skip-ports", nargs="*", default=[], help="output ports that the layout adds, as patterns")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--copy-cones", action="store_true", help="copy whole cones, with no rectification")
    arguments = parser.parse_args()

    # read and simulate both netlists
    print("eco patch: reading the netlists")
    functions = read_functions(arguments.liberty)
    layout, directions = read_layout(arguments.layout)
    changed_netlist = read_verilog(arguments.netlist, directions)
    layout.index(directions)
    changed_netlist.index(directions)
    signatures = Signatures(functions, arguments.seed)
    new = changed_netlist
    sequential = [name for name, (master, _) in new.cells.items() if not signatures.combinational(master)
                  and "out" in directions[master].values()]
    new_registers = [name for name in sequential if name not in layout.cells]
    missing = [name for name, (master, _) in layout.cells.items() if functions.get(master)
               and not signatures.combinational(master) and not name.startswith("spare_") and name not in new.cells]
    if missing:
        sys.exit(f"eco patch: {len(missing)} registers of the layout are absent from the new netlist, "
                 f"for example {missing[0]}")
    print(f"eco patch: {len(layout.cells)} cells in the layout, {len(new.cells)} in the new netlist, "
          f"new registers {' '.join(new_registers) or 'none'}, {WIDTH} patterns")
    new_values = signatures.simulate(new)

    # The new registers cleared give the old behaviour, which places the cuts for rectification.
    cleared = {}
    for name in new_registers:
        for pin, net in new.cells[name][1].items():
            if directions[new.cells[name][0]].get(pin) == "out":
                cleared[(name, pin)] = 0
    cleared_values = signatures.simulate(new, cleared)
    model = Model(layout, directions, signatures, signatures.simulate(layout))
    for name in new_registers:
        master, pins = new.cells[name]
        outputs = {pin: net for pin, net in pins.items() if directions[master].get(pin) == "out"}
        model.add_cell(name, master, outputs)
        for net in outputs.values():
            model.set_value(net, new_values[net])
    model.added.clear()
    model.log.clear()

    # Nets of the new netlist that the new registers reach, in order from the registers.
    register_outputs = [net for name in new_registers for pin, net in new.cells[name][1].items()
                        if directions[new.cells[name][0]].get(pin) == "out"]
    tainted = []
    seen = set(register_outputs)
    frontier = list(register_outputs)
    while frontier:
        following = []
        for net in frontier:
            for name, _ in new.loads.get(net, ()):
                master, pins = new.cells[name]
                if not signatures.combinational(master):
                    continue
                for pin, output in pins.items():
                    if directions[master].get(pin) == "out" and output not in seen:
                        seen.add(output)
                        following.append(output)
        tainted.extend(following)
        frontier = following
    tainted_set = set(tainted)

    # endpoints: register, clock gate and macro inputs, and output ports
    endpoints = []
    for name in sequential:
        master, pins = new.cells[name]
        for pin, net in sorted(pins.items()):
            if directions[master].get(pin) != "out" and pin not in CLOCK_PINS:
                endpoints.append((name, pin, net))
    for port, (direction, net) in sorted(new.ports.items()):
        if direction == "out" and port in layout.ports and net in new.drivers \
                and not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.skip_ports):
            endpoints.append(("", port, net))

    def layout_net(name, pin):
        if name == "":
            return layout.ports[pin][1]
        return model.cells[name][1].get(pin)

    # An endpoint matches when its net has the new function, and depends on a new register wherever the
    # new netlist's does, since a rare difference can hide from the patterns. After a trial only the
    # endpoints on nets that changed are compared again.
    endpoint_nets = {(name, pin): net for name, pin, net in endpoints}

    def matches(key, reached):
        current = layout_net(*key)
        net = endpoint_nets[key]
        if current is None or model.values.get(current) != new_values[net]:
            return False
        return net not in tainted_set or current in reached

    def matched(since=None, now=None):
        reached = model.fan_out(register_outputs) if register_outputs else set()
        if since is None:
            return {key for key in endpoint_nets if matches(key, reached)}
        affected = set()
        for entry in model.log[since:]:
            if entry[0] == "pin":
                affected.add((entry[1], entry[2]))
            elif entry[0] == "value":
                affected.update(load for load in model.loads.get(entry[1], ()) if load in endpoint_nets)
        affected &= endpoint_nets.keys()
        return (now - affected) | {key for key in affected if matches(key, reached)}

    def exact():
        return sum(1 for net in tainted if not rare(new_values[net]) and model.by_signature.get(new_values[net]))

    # Copy the gates of a net of the new netlist, down to nets of the same function in the patched layout.
    counter = 0

    def realize(net, anchor, memo):
        nonlocal counter
        if net in memo:
            return memo[net]
        value = new_values[net]
        candidates = model.by_signature.get(value) if not rare(value) else None
        if candidates:
            choice = min(candidates, key=lambda candidate: (
                distance(model.locations.get(model.drivers[candidate][0], (0, 0)), anchor) if anchor else 0, candidate))
            memo[net] = choice
            return choice
        name, pin = new.drivers[net]
        if name == "":
            memo[net] = layout.ports[pin][1]
            return memo[net]
        master, pins = new.cells[name]
        if not signatures.combinational(master):
            if name in new_registers:
                memo[net] = net
                return net
            sys.exit(f"eco patch: {name}/{pin} has no net in the layout")
        counter += 1
        number = counter
        copy = f"{arguments.prefix}_cell_{number}"
        connections = {}
        for input_pin, input_net in pins.items():
            if directions[master].get(input_pin) != "out":
                connections[input_pin] = realize(input_net, anchor, memo)
        outputs = {}
        for output_pin, output_net in pins.items():
            if directions[master].get(output_pin) == "out":
                outputs[output_pin] = f"{arguments.prefix}_net_{number}_{output_pin}"
                connections[output_pin] = outputs[output_pin]
        model.add_cell(copy, master, connections)
        inputs = collections.defaultdict(int, {pin: model.values.get(input_net, 0) for pin, input_net in connections.items()
                                               if directions[master].get(pin) != "out"})
        for output_pin, value in signatures.evaluate(master, inputs).items():
            if output_pin in outputs:
                model.set_value(outputs[output_pin], value)
        for output_pin, output_net in pins.items():
            if output_pin in outputs:
                memo[output_net] = outputs[output_pin]
        return memo[net]

    initial = matched()
    changed = [(name, pin, net) for name, pin, net in endpoints if (name, pin) not in initial]
    print(f"eco patch: {len(changed)} of {len(endpoints)} endpoints changed")
    for name, pin, _ in changed:
        print(f"  changed {name or 'port'} {pin}")

    # Rectify: where a tainted net of the new netlist, with the new registers cleared, equals a net of the
    # layout, move that net's loads to a copy of the tainted net. Each round tries every such cut and keeps
    # the one that brings the most nets of the new netlist into the layout for each gate it copies, and
    # loses no endpoint that matched.
    def invert(net):
        nonlocal counter
        counter += 1
        name = f"{arguments.prefix}_cell_{counter}"
        output = f"{arguments.prefix}_net_{counter}_Y"
        model.add_cell(name, arguments.inverter, {"A": net, "Y": output})
        model.set_value(output, model.values[net] ^ MASK)
        return output

    def trial(target, cut, now, inverted):
        since = model.mark()
        added = len(model.added)
        driver = model.drivers[cut][0]
        replacement = realize(target, model.locations.get(driver), {})
        if inverted:
            replacement = invert(replacement)
        inside = model.fan_in(replacement)
        movable = []
        for name, pin in sorted(model.loads.get(cut, ())):
            master = model.cells[name][0]
            if name in inside or name in model.added[added:] or name in new_registers:
                continue
            if signatures.combinational(master) or pin == "D":
                movable.append((name, pin))
        if not movable:
            return None
        for name, pin in movable:
            model.connect(name, pin, replacement)
        if not model.propagate([replacement]):
            return None
        after = matched(since, now)
        if not now <= after:
            return None
        return len(after), exact(), len(model.added) - added, movable, replacement

    moves = []
    cuts = 0
    while not arguments.copy_cones:
        now = matched()
        if len(now) == len(endpoints):
            break
        before = exact()
        best = None
        for target in tainted:
            value = new_values[target]
            if not rare(value) and model.by_signature.get(value):
                continue
            neutral = cleared_values[target]
            if rare(neutral):
                continue
            reached = model.fan_out(register_outputs)
            for inverted, value in ((False, neutral), (True, neutral ^ MASK)):
                for cut in sorted(set(model.by_signature.get(value, ())) - reached):
                    mark = model.mark()
                    result = trial(target, cut, now, inverted)
                    model.revert(mark)
                    if result is None:
                        continue
                    count, nets, gates, _, _ = result
                    benefit = nets - before + 10 * (count - len(now))
                    if benefit > 0 and (best is None or benefit / (gates + 1) > best[0]):
                        best = (benefit / (gates + 1), target, cut, inverted)
        if best is None:
            break
        _, target, cut, inverted = best
        count, nets, gates, movable, replacement = trial(target, cut, now, inverted)
        moves.extend((name, pin, replacement) for name, pin in movable)
        cuts += 1
        print(f"eco patch: cut {cut} for {'the inverse of ' if inverted else ''}{target}, {len(movable)} loads moved, "
              f"{gates} gates, {count} endpoints match")

    # Copy the cones of the endpoints that still differ.
    reconnects = []
    now = matched()
    remaining = [(name, pin, net) for name, pin, net in endpoints if (name, pin) not in now]
    for name, pin, net in remaining:
        anchor = model.locations.get(name)
        replacement = realize(net, anchor, {})
        if name == "":
            sys.exit(f"eco patch: output port {pin} differs, which the patch does not rewire")
        model.connect(name, pin, replacement)
        if name not in new_registers:
            reconnects.append((name, pin, replacement))
    final = matched()
    unmatched = [(name, pin) for name, pin, _ in endpoints if (name, pin) not in final]
    if unmatched:
        sys.exit(f"eco patch: {len(unmatched)} endpoints still differ, for example {unmatched[0]}")

    # Sweep the gates that drive nothing, old and copied, as the layout stage will. Moves onto swept gates,
    # moves that later moves undid and swept copies leave the patch.
    moves = [(name, pin, net) for name, pin, net in moves if model.cells[name][1].get(pin) == net]
    swept = set()
    candidates = set(model.cells)
    while candidates:
        following = set()
        for name in candidates:
            if name in swept or name not in model.cells:
                continue
            master, pins = model.cells[name]
            outputs = [net for pin, net in pins.items() if model.output(master, pin)]
            if not signatures.combinational(master) or not outputs or any(model.loads.get(net) for net in outputs):
                continue
            swept.add(name)
            for pin, net in pins.items():
                if not model.output(master, pin):
                    model.loads[net].discard((name, pin))
                    driver = model.drivers.get(net)
                    if driver and driver[0]:
                        following.add(driver[0])
        candidates = following
    moves = [(name, pin, net) for name, pin, net in moves if name not in swept]
    gates = [(name, model.cells[name][0], model.cells[name][1]) for name in model.added
             if name not in new_registers and name not in swept]
    swept_copies = sum(1 for name in model.added if name in swept)
    print(f"eco patch: {len(swept) - swept_copies} gates of the layout and {swept_copies} copies drive nothing any more")
    counts = collections.Counter(master for _, master, _ in gates)
    print(f"eco patch: {cuts} cuts, {len(moves)} loads moved, {len(reconnects)} endpoints reconnected, "
          f"{len(gates)} gates copied")
    for master, count in sorted(counts.items()):
        print(f"  {master} {count}")

    # Number the copies in order, since trials that were taken back left gaps.
    renamed = {}
    for number, (name, master, pins) in enumerate(gates, 1):
        renamed[name] = f"{arguments.prefix}_cell_{number}"
        for pin, net in pins.items():
            if model.output(master, pin):
                renamed[net] = f"{arguments.prefix}_net_{number}_{pin}"
    gates = [(renamed[name], master, {pin: renamed.get(net, net) for pin, net in pins.items()})
             for name, master, pins in gates]
    moves = [(name, pin, renamed.get(net, net)) for name, pin, net in moves]
    reconnects = [(name, pin, renamed.get(net, net)) for name, pin, net in reconnects]
    for name in new_registers:
        master, pins = model.cells[name]
        for pin, net in list(pins.items()):
            pins[pin] = renamed.get(net, net)
    model.by_signature = {value: {renamed.get(net, net) for net in nets} for value, nets in model.by_signature.items()}

    # Write the patch: new nets, new gates, new registers with the nets equal to their inputs, and moves.
    nets = sorted({net for _, master, pins in gates for pin, net in pins.items() if model.output(master, pin)}
                  | set(register_outputs))
    with open(arguments.patch, "w") as patch:
        patch.write("# ECO patch\n\n")
        patch.write("set eco_nets {\n")
        for net in nets:
            patch.write(f"    {{{net}}}\n")
        patch.write("}\n\nset eco_gates {\n")
        for name, master, pins in gates:
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            patch.write(f"    {{{name} {master} {{{connections}}}}}\n")
        patch.write("}\n\nset eco_registers {\n")
        for name in new_registers:
            master, pins = model.cells[name]
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            equivalents = []
            for pin, net in sorted(pins.items()):
                if not model.output(master, pin):
                    value = model.values.get(net)
                    same = sorted(model.by_signature.get(value, ())) if value is not None and not rare(value) else [net]
                    equivalents.append(f"{pin} {{{' '.join('{' + candidate + '}' for candidate in same)}}}")
            patch.write(f"    {{{{{name}}} {master} {{{connections}}} {{{' '.join(equivalents)}}}}}\n")
        patch.write("}\n\nset eco_register_clocks {\n")
        for name in new_registers:
            master, pins = new.cells[name]
            clock = next(net for pin, net in pins.items() if pin in CLOCK_PINS)
            source = new.drivers.get(clock, ("", clock))
            patch.write(f"    {{{name}}} {{{source[1] if source[0] == '' else source[0]}}}\n")
        patch.write("}\n\nset eco_reconnects {\n")
        for name, pin, net in moves + reconnects:
            patch.write(f"    {{{{{name}}} {pin} {{{net}}}}}\n")
        patch.write("}\n")
    print(f"eco patch: wrote {arguments.patch}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
