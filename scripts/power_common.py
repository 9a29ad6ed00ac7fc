# Power measurement helpers

import csv
import os
import re
import sys
from collections import Counter, defaultdict

CLOCK_PORTS = ("core_clk", "s_axi_aclk")
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
SCAN_PINS = {"SCD", "SCE"}
REGISTER_CELL = re.compile(r"^sg13g2_(\w*df\w*|sdf\w*|dl[hl]\w*)$")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|trunk_buffer_|clknet_\S*_split)|\.u_\w+_gate\.")


class MeasurementError(Exception):
    pass


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise MeasurementError(f"{path} is missing")
    rows = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in (reader.fieldnames or []):
                raise MeasurementError(f"{path} has no column {field}")
        for line, row in enumerate(reader, start=2):
            try:
                rows.append((row["instance"], row["cell"], float(row["total_w"])))
            except (TypeError, ValueError):
                raise MeasurementError(f"{path}:{line} cannot be read")
    if not rows:
        raise MeasurementError(f"{path} lists no instance")
    return rows


def is_macro(cell):
    return cell.startswith("RM_")


def is_register(cell):
    return bool(REGISTER_CELL.match(cell)) and not cell.startswith("sg13g2_dlygate")


def is_clock_tree(instance, cell):
    return cell.startswith("sg13g2_slgcp") or bool(CLOCK_TREE_NAME.search(instance))


def hierarchy_unit(instance):
    """Unit of a named instance: u_core's children, else the first level, else None."""
    parts = instance.split(".")
    if len(parts) < 2 or not parts[0].startswith("u_"):
        return None
    if parts[0] == "u_core" and len(parts) > 2 and parts[1].startswith("u_"):
        return f"u_core.{parts[1]}"
    return parts[0]


# Netlist reading

def _statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    statement = []
    index = 0
    length = len(text)
    while index < length:
        character = text[index]
        if character == "\\":
            end = index
            while end < length and not text[end].isspace():
                end += 1
            statement.append(text[index:end])
            index = end
            continue
        if character == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(character)
        index += 1


def _name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_netlist(path):
    """Return instances {name: (cell, {pin: net})} and the set of port names."""
    if not os.path.isfile(path):
        raise MeasurementError(f"{path} is missing")
    with open(path) as source:
        text = source.read()
    instances = {}
    ports = set()
    for statement in _statements(text):
        if not statement:
            continue
        statement = statement.replace("endmodule", "").strip()
        first = statement.split(None, 1)[0] if statement else ""
        if first in ("input", "output", "inout"):
            for name in re.sub(r"\[[^\]]*\]", "", statement.split(None, 1)[1]).split(","):
                ports.add(_name(name))
            continue
        if first in KEYWORDS or not statement:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise MeasurementError(f"{path}: cannot read statement '{statement[:80]}'")
        pins = {}
        for pin, net in PIN.findall(match.group(3)):
            net = _name(net)
            if net:
                pins[pin] = net
        instances[_name(match.group(2))] = (match.group(1), pins)
    if not instances:
        raise MeasurementError(f"{path} has no instance")
    return instances, ports


def is_output_pin(pin):
    return pin in OUTPUT_PINS or pin.startswith("A_DOUT") or pin.startswith("B_DOUT")


class Connectivity:
    def __init__(self, instances):
        self.instances = instances
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if is_output_pin(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    def outputs(self, name):
        return [net for pin, net in self.instances[name][1].items() if is_output_pin(pin)]

    def inputs(self, name):
        return [net for pin, net in self.instances[name][1].items() if not is_output_pin(pin)]

    def clock_source(self, net, limit=64):
        """Follow a clock net back through buffers, inverters and gates to the port that feeds it."""
        for _ in range(limit):
            if net not in self.driver:
                return net
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if cell.startswith("sg13g2_slgcp"):
                net = pins.get("CLK")
            elif re.match(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", cell):
                net = pins.get("A")
            else:
                return None
            if net is None:
                return None
        return None


    def clock_network(self):
        """Cells on the paths from clock sources to clock pins: buffers, inverters and clock gates."""
        network = set()
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin not in CLOCK_PINS:
                    continue
                while net in self.driver:
                    driver = self.driver[net][0]
                    if driver in network:
                        break
                    driver_cell, driver_pins = self.instances[driver]
                    if driver_cell.startswith("sg13g2_slgcp"):
                        net = driver_pins.get("CLK")
                    elif re.match(r"^sg13g2_(buf|inv|dlygate)", driver_cell):
                        net = driver_pins.get("A")
                    else:
                        break
                    network.add(driver)
        return network


def assign_by_connection(rows, connectivity, home):
    """Give each instance without a unit the unit that most of its data loads have, then that of its drivers.

    home maps instance to a unit for the named ones and is extended in place. Returns how many were
    assigned by loads, by drivers and to the scan row.
    """
    pending = [name for name, cell, _ in rows if name not in home and name in connectivity.instances]
    by_load = 0
    changed = True
    while changed and pending:
        changed = False
        rest = []
        for name in pending:
            votes = Counter()
            scan_loads = 0
            unknown_loads = 0
            for net in connectivity.outputs(name):
                for sink, pin in connectivity.sinks.get(net, []):
                    unit = home.get(sink)
                    if pin in CLOCK_PINS:
                        continue
                    if pin in SCAN_PINS or unit == "scan":
                        scan_loads += 1
                    elif unit:
                        votes[unit] += 1
                    else:
                        unknown_loads += 1
            if votes:
                home[name] = votes.most_common(1)[0][0]
                by_load += 1
                changed = True
            elif scan_loads and not unknown_loads:
                home[name] = "scan"
                changed = True
            else:
                rest.append(name)
        pending = rest

    # Drivers next, for cells that feed only ports
    by_driver = 0
    changed = True
    while changed and pending:
        changed = False
        rest = []
        for name in pending:
            votes = Counter()
            for net in connectivity.inputs(name):
                if net in connectivity.driver:
                    unit = home.get(connectivity.driver[net][0])
                    if unit and unit != "scan":
                        votes[unit] += 1
            if votes:
                home[name] = votes.most_common(1)[0][0]
                by_driver += 1
                changed = True
            else:
                rest.append(name)
        pending = rest
    return by_load, by_driver


def folder_label(folder):
    return os.path.basename(os.path.normpath(folder))
