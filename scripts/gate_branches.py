#!/usr/bin/env python3
# Clock gate branches and their power

import argparse
import csv
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_common import Connectivity, MeasurementError, read_netlist

PHASES = ("stream", "idle")
CORE_PREFIXES = ("u_core.", "u_table_port.", "u_counters.")
TEMPLATE_PREFIX = "u_registers.g_template["
LARGE_BUFFER = "sg13g2_buf_16"
SMALLER_BUFFERS = ("sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8")
# The clock-path limit of 0.2 ns at the slow corner is about 0.13 ns at the typical one (slow over typical
# transition 1.54), so a smaller buffer counts as able to drive a load where it stays under that.
TYPICAL_SLEW_TARGET_NS = 0.130
# Functional mode: scan enable low, resets released.
FUNCTIONAL_PINS = {"SCE": False, "RESET_B": True, "SET_B": True}


def fail(message):
    print(f"FAIL gate_branches: {message}")
    sys.exit(1)


def gate_class(group):
    if group.startswith(CORE_PREFIXES):
        return "core"
    if group.startswith(TEMPLATE_PREFIX):
        return "template"
    return "other"


# Tables of the layout run

DRIVER_COLUMNS = {"tree": str, "group": str, "root": str, "cell": str, "master": str, "level": int, "parent": str,
                  "input_pin": str, "x_um": float,
                  "y_um": float, "input_slew_ns": float, "output_slew_ns": float, "load_ff": float, "wire_ff": float,
                  "pin_ff": float, "net": str, "wire_um": float, "loads": int}
SINK_COLUMNS = {"tree": str, "group": str, "root": str, "driver": str, "instance": str, "pin": str, "master": str,
                "kind": str, "x_um": float, "y_um": float, "slew_ns": float}


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {missing[0]}")
        for line, row in enumerate(reader, start=2):
            try:
                rows.append({column: kind(row[column]) for column, kind in columns.items()})
            except (TypeError, ValueError):
                fail(f"{path}:{line} cannot be read")
    if not rows:
        fail(f"{path} lists nothing")
    return rows


# Phase measurement

def read_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    power = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        fields = ("internal_w", "switching_w", "leakage_w", "total_w")
        for field in ("instance",) + fields:
            if field not in (reader.fieldnames or []):
                fail(f"{path} has no column {field}")
        for line, row in enumerate(reader, start=2):
            try:
                power[row["instance"]] = tuple(float(row[field]) * 1e3 for field in fields)
            except (TypeError, ValueError):
                fail(f"{path}:{line} cannot be read")
    if not power:
        fail(f"{path} lists no instance")
    return power


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    activity = {}
    with open(path) as source:
        for line, text in enumerate(source, start=1):
            if not text.startswith("set "):
                continue
            match = ACTIVITY.match(text.rstrip("\n"))
            try:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except (AttributeError, ValueError):
                fail(f"{path}:{line} cannot be read")
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as source:
            figures = json.load(source).get("figures", {})
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    for key in ("workload_ns", "clock_power_mw"):
        if not isinstance(figures.get(key), (int, float)) or figures[key] <= 0:
            fail(f"{path} has no figure {key}")
    return figures


def digest(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    value = hashlib.md5()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            value.update(block)
    return value.hexdigest()


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind, argument=None):
        return [group for group in self.groups
                if group.kind == kind and (argument is None or argument in group.arguments)]


def parse_groups(text, path):
    tokens = [token for token in TOKEN.findall(text)
              if token.strip() and not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
                continue
            if tokens[index + 1] == ":":
                end = tokens.index(";", index)
                stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
                index = end + 1
                continue
            if tokens[index + 1] != "(":
                raise ValueError(token)
            end = tokens.index(")", index)
            arguments = [argument.strip('"') for argument in tokens[index + 2:end] if argument != ","]
            if tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes[token] = arguments
                index = end + 2 if tokens[end + 1] == ";" else end + 1
    except (IndexError, ValueError):
        fail(f"{path}: cannot read the Liberty near token {index}")
    return root


def numbers(value):
    return [float(number) for number in " ".join(value).replace(",", " ").split()]


class Liberty:
    def __init__(self, path, cells):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path) as source:
            text = source.read()
        self.path = path
        first_cell = text.find("cell (")
        header = parse_groups(text[text.index("{") + 1:first_cell], path)
        try:
            self.voltage = float(header.attributes["nom_voltage"])
        except (KeyError, ValueError):
            fail(f"{path} gives no nominal voltage")
        self.templates = {}
        for group in header.groups:
            if group.kind in ("lu_table_template", "power_lut_template"):
                self.templates[group.arguments[0]] = [group.attributes.get(f"variable_{axis}") for axis in (1, 2)]
        self.cells = {}
        for cell in cells:
            match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
            if not match:
                fail(f"{path} has no cell {cell}")
            depth = 0
            for end in range(match.end() - 1, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            self.cells[cell] = parse_groups(text[match.start():end + 1], path).groups[0]

    def table(self, group):
        """Return an interpolating function of (input transition, load) for a table group."""
        variables = self.templates.get(group.arguments[0], [None, None]) if group.arguments else [None, None]
        values = numbers(group.attributes.get("values", []))
        if group.arguments and group.arguments[0] == "scalar" or len(values) == 1:
            return lambda slew, load=0.0: values[0]
        if variables[0] not in ("input_transition_time", "input_net_transition"):
            fail(f"{self.path}: table {group.arguments[0]} is not indexed by input transition first")
        first = numbers(group.attributes["index_1"])
        if "index_2" not in group.attributes:
            return lambda slew, load=0.0: interpolate(first, values, slew)
        second = numbers(group.attributes["index_2"])
        rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
        return lambda slew, load: interpolate(first, [interpolate(second, row, load) for row in rows], slew)

    def pin(self, cell, name):
        pins = self.cells[cell].find("pin", name)
        if not pins:
            fail(f"{self.path}: {cell} has no pin {name}")
        return pins[0]

    def capacitance(self, cell, pin):
        return float(self.pin(cell, pin).attributes["capacitance"])

    def output_pin(self, cell):
        outputs = [pin for pin in self.cells[cell].find("pin") if pin.attributes.get("direction") == "output"]
        if len(outputs) != 1:
            fail(f"{self.path}: {cell} has {len(outputs)} outputs")
        return outputs[0]

    def output_energy(self, cell, slew, load):
        """Mean internal energy of one output transition of a buffer or inverter, in pJ."""
        groups = self.output_pin(cell).find("internal_power")
        if not groups:
            fail(f"{self.path}: {cell} has no internal power on its output")
        energy = [self.table(table)(slew, load) for table in groups[0].groups
                  if table.kind in ("rise_power", "fall_power")]
        return sum(energy) / len(energy)

    def output_transition(self, cell, slew, load):
        timing = self.output_pin(cell).find("timing")
        if not timing:
            fail(f"{self.path}: {cell} has no timing to its output")
        return max(self.table(table)(slew, load) for table in timing[0].groups
                   if table.kind in ("rise_transition", "fall_transition"))

    def counted_edge_energy(self, cell, pin, slew, duty):
        """Internal energy of one clock transition at a register's clock pin, in pJ.

        The group without a condition is added to every conditional group weighted by the chance of its
        condition, taken from the pins' duties as if they were independent, which reproduces the measured
        register figures.
        """
        energy = 0.0
        for group in self.pin(cell, pin).find("internal_power"):
            weight = 1.0
            for literal in re.split(r"[*&]", group.attributes.get("when", "").replace("(", "").replace(")", "")):
                literal = literal.strip()
                if literal:
                    high = duty(literal.lstrip("!"))
                    weight *= (1.0 - high) if literal.startswith("!") else high
            tables = [table for table in group.groups if table.kind in ("rise_power", "fall_power")]
            energy += weight * sum(self.table(table)(slew) for table in tables) / len(tables)
        return energy

    def clock_pin_energy(self, cell, pin, slew):
        """Internal energy of one clock transition at a register's clock pin in functional mode with its data held,
        from the held state's groups alone: those whose condition holds then, in pJ."""
        energies = []
        for group in self.pin(cell, pin).find("internal_power"):
            literals = {}
            for literal in re.split(r"[*&]", group.attributes.get("when", "").replace("(", "").replace(")", "")):
                literal = literal.strip()
                if literal:
                    literals[literal.lstrip("!")] = not literal.startswith("!")
            if any(name in literals and literals[name] != value for name, value in FUNCTIONAL_PINS.items()):
                continue
            if "D" in literals and "Q" in literals and literals["D"] != literals["Q"]:
                continue
            tables = [table for table in group.groups if table.kind in ("rise_power", "fall_power")]
            energies.append(sum(self.table(table)(slew) for table in tables) / len(tables))
        if not energies:
            fail(f"{self.path}: {cell} has no functional internal power on {pin}")
        return sum(energies) / len(energies)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 1
    while index < len(axis) - 1 and point > axis[index]:
        index += 1
    low, high = axis[index - 1], axis[index]
    share = (point - low) / (high - low)
    return values[index - 1] + share * (values[index] - values[index - 1])


# The ungated tree of the compact derivative

def ungated_basis(folder):
    """Power of the core tree below its trunk per clock pin that it reaches, in uW."""
    power = read_power(folder)
    try:
        instances, _ = read_netlist(os.path.join(folder, "layout", "final.v"))
    except MeasurementError as error:
        fail(str(error))
    connectivity = Connectivity(instances)
    pending = ["core_clk"]
    cells = []
    sinks = 0
    while pending:
        net = pending.pop()
        for name, pin in connectivity.sinks.get(net, []):
            cell, pins = instances[name]
            if re.match(r"^sg13g2_(buf|inv|dlygate)", cell):
                cells.append(name)
                pending.extend(connectivity.outputs(name))
            else:
                sinks += 1
    below_trunk = [name for name in cells if not name.startswith("trunk_buffer_")]
    if not below_trunk or not sinks:
        fail(f"no core tree found in {folder}")
    missing = [name for name in below_trunk if name not in power]
    if missing:
        fail(f"{folder} has no power for {missing[0]}")
    total = sum(power[name][3] for name in below_trunk)
    print(f"gate_branches: ungated basis {total:.3f} mW in {len(below_trunk)} tree cells below the trunk of {folder}, "
          f"{sinks} clock pins, {total / sinks * 1e3:.3f} uW each")
    return total / sinks * 1e3


# Report

def mw(value):
    return f"{value:.3f}"


def write_tsv(path, header, rows):
    with open(path, "w") as target:
        target.write("\t".join(header) + "\n")
        for row in rows:
            target.write("\t".join(str(value) for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Join the clock gate branches with the phase measurement.")
    parser.add_argument("--tree", required=True, help="folder of scripts/gate_branches.tcl's tables")
    parser.add_argument("--idle", required=True, help="phase measurement folder of the idle window")
    parser.add_argument("--stream", required=True, help="phase measurement folder of the streaming window")
    parser.add_argument("--layout-def", required=True, help="the final DEF that the phase measurement must be of")
    parser.add_argument("--liberty", required=True, help="cell Liberty of the typical corner")
    basis = parser.add_mutually_exclusive_group(required=True)
    basis.add_argument("--ungated-uw", type=float, help="ungated tree power per clock pin, in uW")
    basis.add_argument("--ungated-basis", help="compact derivative's phase folder to measure that figure from")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    folders = {"stream": arguments.stream, "idle": arguments.idle}

    # Check that the phase measurement is of this layout
    layout_digest = digest(arguments.layout_def)
    for phase, folder in folders.items():
        measured = digest(os.path.join(folder, "layout", "final.def"))
        if measured != layout_digest:
            fail(f"the {phase} measurement is of layout {measured}, not {arguments.layout_def} ({layout_digest})")
    print(f"gate_branches: layout {arguments.layout_def} (md5 {layout_digest}) in both phase measurements")

    # Read the tree tables of both corners
    drivers = {}
    sinks = {}
    wire_sources = {}
    for corner in ("slow", "typ"):
        drivers[corner] = read_table(os.path.join(arguments.tree, f"drivers_{corner}.tsv"), DRIVER_COLUMNS)
        sinks[corner] = read_table(os.path.join(arguments.tree, f"sinks_{corner}.tsv"), SINK_COLUMNS)
        path = os.path.join(arguments.tree, f"corner_{corner}.txt")
        try:
            with open(path) as source:
                settings = dict(line.rstrip("\n").split("\t", 1) for line in source if "\t" in line)
            wire_sources[corner] = settings["wires"]
        except (OSError, KeyError, ValueError):
            fail(f"cannot read {path}")
        print(f"gate_branches: {corner} corner, {len(drivers[corner])} tree cells and {len(sinks[corner])} sinks, "
              f"{wire_sources[corner]}")
    if [row["cell"] for row in drivers["slow"]] != [row["cell"] for row in drivers["typ"]]:
        fail("the slow and typical runs list other tree cells")
    typical = {row["cell"]: row for row in drivers["typ"]}
    typical_sinks = {(row["instance"], row["pin"]): row for row in sinks["typ"]}

    # Read the phase measurement
    power = {}
    activity = {}
    figures = {}
    for phase, folder in folders.items():
        print(f"gate_branches: reading the {phase} measurement in {folder}")
        figures[phase] = read_figures(folder)
        power[phase] = read_power(folder)
        activity[phase] = read_activity(folder)
    total_ns = sum(figures[phase]["workload_ns"] for phase in PHASES)
    weight = {phase: figures[phase]["workload_ns"] / total_ns for phase in PHASES}

    def cell_power(phase, name):
        if name not in power[phase]:
            fail(f"the {phase} measurement has no power for {name}")
        return power[phase][name]

    def activity_of(phase, pin):
        if pin not in activity[phase]:
            fail(f"the {phase} measurement has no activity for {pin}")
        return activity[phase][pin]

    def density(phase, pin):
        return activity_of(phase, pin)[0]

    # The tree cells must be the clock network that the measurement counts
    for phase in PHASES:
        counted = sum(cell_power(phase, row["cell"])[3] for row in drivers["slow"])
        reported = figures[phase]["clock_power_mw"]
        print(f"gate_branches: {phase}, the tree cells draw {counted:.3f} mW, the clock network {reported:.3f} mW")
        if abs(counted - reported) > 0.01 * reported:
            fail(f"the tree cells miss the {phase} clock network by {counted - reported:+.3f} mW")

    # Group the branches
    liberty_cells = {LARGE_BUFFER, *SMALLER_BUFFERS}
    clock_gate_cell = next((row["master"] for row in drivers["slow"] if row["tree"] == "gate" and row["level"] == 0),
                           None)
    groups = defaultdict(lambda: {"drivers": [], "sinks": [], "roots": []})
    for row in drivers["slow"]:
        liberty_cells.add(row["master"])
        key = (row["tree"], row["group"])
        groups[key]["drivers"].append(row)
        if row["level"] == 0 and row["tree"] == "gate":
            groups[key]["roots"].append(row)
    for row in sinks["slow"]:
        groups[(row["tree"], row["group"])]["sinks"].append(row)
        if row["kind"] == "register":
            liberty_cells.add(row["master"])
    for (tree, group), branch in groups.items():
        clocked = [row for row in branch["sinks"] if row["kind"] in ("register", "sram")]
        if tree == "gate" and (not branch["roots"] or not clocked):
            fail(f"the group of gate {group} is empty")
    liberty = Liberty(arguments.liberty, sorted(liberty_cells))

    def branch_model(rows, phase, clock):
        """Power of a branch's cells in mW from the Liberty and the typical extraction, at each output's measured
        activity, or at the clock's where one is given. A gate's own internal power is taken as measured."""
        total = 0.0
        for row in rows:
            typ = typical[row["cell"]]
            output = liberty.output_pin(row["master"]).arguments[0]
            transitions = clock if clock is not None else density(phase, f"{row['cell']}.{output}")
            internal, _, leakage, _ = cell_power(phase, row["cell"])
            if row["master"] != clock_gate_cell:
                internal = transitions * liberty.output_energy(row["master"], typ["input_slew_ns"],
                                                               typ["load_ff"] / 1e3) * 1e-9
            switching = transitions * 0.5 * typ["load_ff"] * 1e-15 * liberty.voltage ** 2 * 1e3
            total += internal + switching + leakage
        return total

    if arguments.ungated_basis:
        ungated_uw = ungated_basis(arguments.ungated_basis)
        ungated_source = f"the compact derivative's core tree below its trunk, measured in {arguments.ungated_basis}"
    else:
        ungated_uw = arguments.ungated_uw
        ungated_source = "the figure given"

    # Each branch: sinks, wire, cells, drivers and power
    def describe(kind, name, roots, tree_rows, sink_rows):
        clocked = [row for row in sink_rows if row["kind"] in ("register", "sram")]
        registers = [row for row in sink_rows if row["kind"] == "register"]
        xs = [row["x_um"] for row in clocked] or [0.0]
        ys = [row["y_um"] for row in clocked] or [0.0]
        first = next((row for row in roots if row["cell"] == name), roots[0])
        record = {"class": kind, "group": name, "gates": len(roots), "x": first["x_um"], "y": first["y_um"],
                  "registers": len(registers), "srams": len(clocked) - len(registers),
                  "other": len(sink_rows) - len(clocked), "box": (min(xs), min(ys), max(xs), max(ys)),
                  "centre": (sum(xs) / len(xs), sum(ys) / len(ys)),
                  "wire_um": sum(row["wire_um"] for row in tree_rows),
                  "wire_pf": sum(typical[row["cell"]]["wire_ff"] for row in tree_rows) / 1e3,
                  "masters": Counter(row["master"] for row in tree_rows if row["level"] > 0),
                  "worst_load": max(row["load_ff"] for row in tree_rows),
                  "worst_slew": max(row["input_slew_ns"] for row in tree_rows)}
        for phase in PHASES:
            cells = [cell_power(phase, row["cell"]) for row in tree_rows]
            record[phase] = tuple(sum(values[index] for values in cells) for index in range(4))
            record[f"registers_{phase}"] = tuple(sum(cell_power(phase, row["instance"])[index] for row in registers)
                                                 for index in range(4))
            clock = density(phase, f"{first['cell']}.CLK")
            record[f"duty_{phase}"] = density(phase, f"{first['cell']}.GCLK") / clock if clock else 0.0

            # Register clock power that the enable saves: the clock-pin energy of each transition that a held
            # register would have taken, at its own clock-pin slew, from all Liberty groups and from the held
            # state's group alone.
            saved = [0.0, 0.0]
            for row in registers:
                slew = typical_sinks[(row["instance"], row["pin"])]["slew_ns"]
                transitions = max(clock - density(phase, f"{row['instance']}.{row['pin']}"), 0.0)
                duty = lambda pin, instance=row["instance"]: activity_of(phase, f"{instance}.{pin}")[1]
                saved[0] += transitions * liberty.counted_edge_energy(row["master"], row["pin"], slew, duty) * 1e-9
                saved[1] += transitions * liberty.clock_pin_energy(row["master"], row["pin"], slew) * 1e-9
            record[f"register_saving_{phase}"], record[f"register_saving_liberty_{phase}"] = saved

            # The branch from the Liberty and the extraction at the measured activity, to check the model that
            # gives it open in every cycle
            record[f"model_{phase}"] = branch_model(tree_rows, phase, None)
        busiest = max(PHASES, key=lambda phase: record[f"duty_{phase}"])
        record["open"] = branch_model(tree_rows, busiest, density(busiest, f"{first['cell']}.CLK"))
        return record

    def branch_row(record):
        return [record["class"], record["group"], record["gates"], f"{record['x']:.1f}", f"{record['y']:.1f}",
                record["registers"], record["srams"], record["other"], *(f"{value:.1f}" for value in record["box"]),
                *(f"{value:.1f}" for value in record["centre"]), f"{record['wire_um']:.0f}", f"{record['wire_pf']:.3f}",
                " ".join(f"{master}:{count}" for master, count in sorted(record["masters"].items())) or "-",
                f"{record['worst_load']:.1f}", f"{record['worst_slew']:.3f}",
                *(mw(record[phase][index]) for phase in PHASES for index in (0, 1, 3)),
                *(mw(record[f"registers_{phase}"][3]) for phase in PHASES),
                *(f"{record[f'duty_{phase}']:.3f}" for phase in PHASES)]

    gate_rows = []
    root_rows = []
    driver_rows = []
    records = {}
    for (tree, group), branch in sorted(groups.items(), key=lambda item: (gate_class(item[0][1]), item[0][1])):
        if tree != "gate":
            continue
        kind = gate_class(group)
        record = describe(kind, group, branch["roots"], branch["drivers"], branch["sinks"])
        records[group] = record
        gate_rows.append(branch_row(record))
        for root in sorted(branch["roots"], key=lambda row: row["cell"]):
            part = describe(kind, root["cell"], [root],
                            [row for row in branch["drivers"] if row["root"] == root["cell"]],
                            [row for row in branch["sinks"] if row["root"] == root["cell"]])
            root_rows.append([group] + branch_row(part)[1:2] + branch_row(part)[3:])
        for row in branch["drivers"]:
            driver_rows.append([kind, group, row["root"], row["cell"], row["master"], row["level"],
                                f"{row['x_um']:.1f}", f"{row['y_um']:.1f}", f"{row['load_ff']:.1f}",
                                f"{row['input_slew_ns']:.3f}",
                                f"{row['output_slew_ns']:.3f}", f"{row['wire_um']:.0f}", row["loads"],
                                *(mw(cell_power(phase, row["cell"])[3]) for phase in PHASES)])
    figures_header = ["x_um", "y_um", "registers", "srams", "other_sinks", "sinks_x0_um", "sinks_y0_um", "sinks_x1_um",
                      "sinks_y1_um", "centre_x_um", "centre_y_um", "wire_um", "wire_pf", "cells_below", "worst_load_ff",
                      "worst_input_slew_ns", "stream_internal_mw", "stream_switching_mw", "stream_total_mw",
                      "idle_internal_mw", "idle_switching_mw", "idle_total_mw", "stream_registers_mw",
                      "idle_registers_mw", "stream_duty", "idle_duty"]
    write_tsv(os.path.join(arguments.output, "gates.tsv"), ["class", "group", "gates"] + figures_header, gate_rows)
    write_tsv(os.path.join(arguments.output, "gate_instances.tsv"), ["group", "gate"] + figures_header, root_rows)
    write_tsv(os.path.join(arguments.output, "drivers.tsv"),
              ["class", "group", "gate", "cell", "master", "level", "x_um", "y_um", "load_ff", "input_slew_ns",
               "output_slew_ns", "wire_um", "loads", "stream_mw", "idle_mw"], driver_rows)
    print(f"gate_branches: {len(records)} gate groups, {len(driver_rows)} drivers, "
          f"{sum(record['gates'] for record in records.values()) - len(records)} clones")

    lines = []

    def say(text=""):
        lines.append(text)

    say(f"layout {arguments.layout_def}, md5 {layout_digest}")
    say(f"slow corner: {wire_sources['slow']}")
    say(f"typical corner: {wire_sources['typ']}")
    say("phases: " + ", ".join(f"{phase} {figures[phase]['workload_ns'] / 1e3:.1f} us ({weight[phase]:.1%})"
                               for phase in PHASES))
    say()

    # Totals by part of the clock network
    say("Clock network by part (mW; internal, switching, total)")
    say(f"{'part':<24}{'gates':>6}{'clones':>7}{'sinks':>7}{'cells':>7}{'wire um':>10}"
        + "".join(f"{phase + ' ' + item:>14}" for phase in PHASES for item in ("int", "sw", "total"))
        + "".join(f"{'regs ' + phase:>12}" for phase in PHASES))
    parts = [("core gates", [r for r in records.values() if r["class"] == "core"]),
             ("template gates", [r for r in records.values() if r["class"] == "template"]),
             ("other gates", [r for r in records.values() if r["class"] == "other"])]
    for label, members in parts:
        if not members:
            continue
        names = {r["group"] for r in members}
        cells = [row for row in drivers["slow"] if row["tree"] == "gate" and row["group"] in names]
        totals = {phase: [sum(r[phase][index] for r in members) for index in range(4)] for phase in PHASES}
        registers = {phase: sum(r[f"registers_{phase}"][3] for r in members) for phase in PHASES}
        say(f"{label:<24}{len(members):>6}{sum(r['gates'] for r in members) - len(members):>7}"
            f"{sum(r['registers'] + r['srams'] for r in members):>7}{len(cells):>7}"
            f"{sum(row['wire_um'] for row in cells):>10.0f}"
            + "".join(f"{totals[phase][index]:>14.3f}" for phase in PHASES for index in (0, 1, 3))
            + "".join(f"{registers[phase]:>12.3f}" for phase in PHASES))
    for (tree, group), branch in sorted(groups.items()):
        if tree != "taps":
            continue
        totals = {phase: [sum(cell_power(phase, row["cell"])[index] for row in branch["drivers"]) for index in range(4)]
                  for phase in PHASES}
        registers = {phase: sum(cell_power(phase, row["instance"])[3] for row in branch["sinks"]
                                if row["kind"] == "register") for phase in PHASES}
        gates = sum(1 for row in branch["sinks"] if row["kind"] == "gate")
        say(f"{'taps tree ' + group:<24}{gates:>6}{'':>7}"
            f"{sum(1 for row in branch['sinks'] if row['kind'] in ('register', 'sram')):>7}{len(branch['drivers']):>7}"
            f"{sum(row['wire_um'] for row in branch['drivers']):>10.0f}"
            + "".join(f"{totals[phase][index]:>14.3f}" for phase in PHASES for index in (0, 1, 3))
            + "".join(f"{registers[phase]:>12.3f}" for phase in PHASES))
    say(f"{'clock network':<24}{'':>37}"
        + "".join(f"{'':>14}{'':>14}{figures[phase]['clock_power_mw']:>14.3f}" for phase in PHASES))
    say("The gates' parts count the gates and every cell below them, the taps' trees every cell from the clock port "
        "down to the gates and the ungated registers; sinks are register and SRAM clock pins.")
    say()

    # Decomposition of the large buffers while streaming
    print("gate_branches: decomposing the sg13g2_buf_16 cells with the typical Liberty")
    smallest_slew = numbers(liberty.pin(LARGE_BUFFER, "X").find("internal_power")[0].groups[0].attributes["index_1"])[0]
    tree_inputs = defaultdict(float)
    for row in drivers["typ"]:
        tree_inputs[row["parent"]] += liberty.capacitance(row["master"], row["input_pin"])
    parts_of = {}
    decomposition_rows = []
    model_check = [0.0, 0.0]
    for row in drivers["slow"]:
        if row["master"] != LARGE_BUFFER:
            continue
        if row["tree"] == "gate":
            part = f"below {gate_class(row['group'])} gates"
        else:
            part = f"taps' tree {row['group']}"
        typ = typical[row["cell"]]
        internal, switching, leakage, total = cell_power("stream", row["cell"])
        slew = typ["input_slew_ns"]
        load = typ["load_ff"] / 1e3
        actual = liberty.output_energy(LARGE_BUFFER, slew, load)
        fast = liberty.output_energy(LARGE_BUFFER, smallest_slew, load)
        smaller = next((cell for cell in SMALLER_BUFFERS
                        if liberty.output_transition(cell, slew, load) <= TYPICAL_SLEW_TARGET_NS), LARGE_BUFFER)
        small = liberty.output_energy(smaller, smallest_slew, load)
        model_check[0] += actual * density("stream", f"{row['cell']}.X") * 1e-9
        model_check[1] += internal

        # Split the switching power by the share of each kind of load, at the typical corner: the wire, the clock
        # pins of registers and SRAMs, and the inputs of the tree cells and gates below.
        wire_share = typ["wire_ff"] / typ["load_ff"] if typ["load_ff"] else 0.0
        input_share = min(tree_inputs[row["cell"]] * 1e3 / typ["load_ff"], 1.0 - wire_share) if typ["load_ff"] else 0.0
        sink_share = 1.0 - wire_share - input_share
        figures_of = {"cells": 1, "internal": internal, "switching": switching, "leakage": leakage, "total": total,
                      "wire": switching * wire_share, "clock pins": switching * sink_share,
                      "tree inputs": switching * input_share,
                      "slew": internal * (actual - fast) / actual, "size": internal * (fast - small) / actual,
                      "smaller cell": internal * small / actual}
        summed = parts_of.setdefault(part, defaultdict(float))
        for key, value in figures_of.items():
            summed[key] += value
        decomposition_rows.append([part, row["group"], row["cell"], f"{typ['load_ff']:.1f}", f"{typ['wire_ff']:.1f}",
                                   f"{slew:.3f}", smaller, f"{actual:.4f}", f"{fast:.4f}", f"{small:.4f}",
                                   *(f"{figures_of[key]:.4f}" for key in ("internal", "switching", "wire", "clock pins",
                                                                           "tree inputs", "slew", "size",
                                                                           "smaller cell"))])
    write_tsv(os.path.join(arguments.output, "buf_16.tsv"),
              ["part", "group", "cell", "load_ff", "wire_ff", "input_slew_ns", "smaller_cell", "energy_pj",
               "energy_fast_input_pj", "energy_smaller_pj", "internal_mw", "switching_mw", "wire_mw",
               "clock_pins_mw", "tree_inputs_mw", "slew_mw", "size_mw", "smaller_cell_mw"], decomposition_rows)
    everything = defaultdict(float)
    for summed in parts_of.values():
        for key, value in summed.items():
            everything[key] += value
    parts_of["all"] = everything
    say(f"sg13g2_buf_16 while streaming (mW), typical corner; internal split on the Liberty energy at each cell's "
        f"own input slew and load, against the same cell at {smallest_slew} ns (slew) and the smallest of "
        f"{', '.join(SMALLER_BUFFERS)} whose transition stays under {TYPICAL_SLEW_TARGET_NS} ns at that load (size)")
    keys = ["cells", "total", "switching", "wire", "clock pins", "tree inputs", "internal", "size", "slew",
            "smaller cell", "leakage"]
    say(f"{'part':<24}" + "".join(f"{key:>13}" for key in keys))
    for part, summed in sorted(parts_of.items(), key=lambda item: (item[0] == "all", -item[1]["total"])):
        say(f"{part:<24}" + "".join(f"{summed[key]:>13.0f}" if key == "cells" else f"{summed[key]:>13.3f}"
                                    for key in keys))
    say(f"The Liberty model gives {model_check[0]:.3f} mW of internal power at each cell's measured output activity, "
        f"against {model_check[1]:.3f} mW measured.")
    smaller_count = Counter(row[6] for row in decomposition_rows)
    say("Smaller cell that would drive each load: " + ", ".join(f"{cell} {count}" for cell, count in
                                                               sorted(smaller_count.items())))
    shares = {"spread (switching of wire and pins)": everything["switching"],
              "driver size (internal power above a smaller buffer)": everything["size"],
              "slow input slew (internal power above a fast input)": everything["slew"]}
    leader = max(shares, key=shares.get)
    say(f"Of the switching, {everything['tree inputs']:.2f} mW charges the inputs of the tree cells below, most of "
        f"them {LARGE_BUFFER} at {liberty.capacitance(LARGE_BUFFER, 'A') * 1e3:.1f} fF each, where "
        f"{SMALLER_BUFFERS[0]} has {liberty.capacitance(SMALLER_BUFFERS[0], 'A') * 1e3:.1f} fF.")
    say(f"Conclusion: of {everything['total']:.2f} mW in {everything['cells']:.0f} sg13g2_buf_16 cells, "
        + ", ".join(f"{label} {value:.2f} mW ({value / everything['total']:.0%})" for label, value in shares.items())
        + f". {leader.split(' (')[0].capitalize()} makes the figure.")
    say()

    # Cost and saving of each core gate
    say(f"Core gates, cost against saving (mW, without macros); ungated tree {ungated_uw:.3f} uW per clock pin, "
        f"{ungated_source}")
    cost_rows = []
    for record in sorted((r for r in records.values() if r["class"] == "core"), key=lambda r: r["group"]):
        tree_mw = (record["registers"] + record["srams"]) * ungated_uw / 1e3
        duties = {phase: record[f"duty_{phase}"] for phase in PHASES}
        register_saving = {phase: record[f"register_saving_{phase}"] for phase in PHASES}

        # The net needs no open power: the ungated tree less the branch, plus the register saving.
        net = {phase: tree_mw - record[phase][3] + register_saving[phase] for phase in PHASES}
        record["net"] = sum(weight[phase] * net[phase] for phase in PHASES)

        # The branch open in every cycle, from the model at the clock's activity.
        open_mw = record["open"]
        cost = open_mw - tree_mw
        saving = {phase: register_saving[phase] + open_mw - record[phase][3] for phase in PHASES}
        weighted = sum(weight[phase] * saving[phase] for phase in PHASES)
        record["net_liberty"] = sum(weight[phase] * (tree_mw - record[phase][3]
                                                     + record[f"register_saving_liberty_{phase}"]) for phase in PHASES)
        record["cost"] = cost
        record["weighted_saving"] = weighted
        cost_rows.append([record["group"], record["registers"] + record["srams"], tree_mw, duties["stream"],
                          duties["idle"], open_mw, cost, register_saving["stream"], register_saving["idle"],
                          saving["stream"], saving["idle"], weighted, record["net"]])

    def figure(value, digits=3):
        return "-" if value is None else f"{value:.{digits}f}"

    write_tsv(os.path.join(arguments.output, "cost.tsv"),
              ["group", "sinks", "ungated_mw", "stream_duty", "idle_duty", "open_mw", "cost_mw",
               "stream_register_saving_mw", "idle_register_saving_mw", "stream_saving_mw", "idle_saving_mw",
               "weighted_saving_mw", "weighted_net_mw"],
              [[row[0], row[1]] + [figure(value, 4) for value in row[2:]] for row in cost_rows])
    say(f"{'gate':<56}{'sinks':>6}{'ungated':>9}{'duty st':>8}{'duty id':>8}{'open':>8}{'cost':>8}"
        f"{'save st':>9}{'save id':>9}{'weighted':>9}{'net':>9}")
    for row in cost_rows:
        say(f"{row[0]:<56}{row[1]:>6}{figure(row[2]):>9}{figure(row[3]):>8}{figure(row[4]):>8}{figure(row[5]):>8}"
            f"{figure(row[6]):>8}{figure(row[9]):>9}{figure(row[10]):>9}{figure(row[11]):>9}{figure(row[12]):>9}")
    say("cost: the branch open in every cycle less the ungated tree over its clock pins. save: the register clock "
        "power and branch power that the enable saves in the phase. weighted: by the phases' durations. net: weighted "
        "saving less cost, which is the ungated tree less the branch plus the register saving, measured in each phase.")
    core = [r for r in records.values() if r["class"] == "core"]
    modelled = {phase: sum(r[f"model_{phase}"] for r in core) for phase in PHASES}
    measured = {phase: sum(r[phase][3] for r in core) for phase in PHASES}
    say("open: the branch at the clock's activity from the Liberty and the extraction, with the gate's own internal "
        "power as measured. At the measured activity that model gives "
        + " and ".join(f"{modelled[phase]:.3f} mW ({phase})" for phase in PHASES) + " for the core branches, against "
        + " and ".join(f"{measured[phase]:.3f}" for phase in PHASES) + " mW measured.")
    say("The register saving is the clock-pin energy of all Liberty groups, the one without a condition added to "
        "the conditional ones, which reproduces the measured register figures. Read with the group of the held "
        "state alone, it is "
        + ", ".join(f"{sum(r[f'register_saving_liberty_{phase}'] for r in core):.3f} mW" for phase in PHASES)
        + f" (streaming, idle) against "
        + ", ".join(f"{sum(r[f'register_saving_{phase}'] for r in core):.3f} mW" for phase in PHASES) + ".")
    losers = sorted((r for r in records.values() if r["class"] == "core" and r["net"] < 0), key=lambda r: r["net"])
    if losers:
        say(f"{len(losers)} core gates cost more than they save over the two phases: "
            + ", ".join(f"{r['group']} ({r['net']:+.3f} mW)" for r in losers))
    else:
        say("No core gate costs more than it saves over the two phases.")
    net_all = sum(r["net"] for r in core)
    say(f"All core gates together: net {net_all:+.3f} mW, weighted by the phases.")

    # Look for wire below a core gate that runs over a macro
    with open(os.path.join(arguments.tree, "outline.tsv")) as source:
        macros = [row for row in csv.DictReader(source, delimiter="\t") if row["kind"] not in ("core", "die")]
    with open(os.path.join(arguments.tree, "wires.tsv")) as source:
        core_wires = [row for row in csv.DictReader(source, delimiter="\t")
                      if row["tree"] == "gate" and records.get(row["group"], {}).get("class") == "core"]
    if not macros or not core_wires:
        fail("no macro outline or no wire below the core gates to compare")
    over = set()
    for row in core_wires:
        x0, y0, x1, y1 = (float(row[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
        for macro in macros:
            mx0, my0, mx1, my1 = (float(macro[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
            if min(x1, mx1) - max(x0, mx0) > 0.5 and min(y1, my1) - max(y0, my0) > 0.5:
                over.add((row["net"], macro["name"]))
    say(f"Wire below the core gates over a macro: {len(over)} nets of {len({row['net'] for row in core_wires})}"
        + (", " + ", ".join(f"{net} over {macro}" for net, macro in sorted(over)[:5]) if over else "") + ".")
    liberty_losers = sorted((r for r in core if r["net_liberty"] < 0), key=lambda r: r["net_liberty"])
    say(f"With the held state's group alone for the register saving, {len(liberty_losers)} core gates cost more than they "
        f"save, and all together net {sum(r['net_liberty'] for r in core):+.3f} mW"
        + (": " + ", ".join(f"{r['group']} ({r['net_liberty']:+.3f} mW)" for r in liberty_losers) if liberty_losers
           else "") + ".")

    summary = os.path.join(arguments.output, "summary.txt")
    with open(summary, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"gate_branches: tables and {summary} written")


if __name__ == "__main__":
    main()
