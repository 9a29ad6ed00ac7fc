#!/usr/bin/env python3
# Register clock and keep shares

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_common import (CLOCK_PORTS, Connectivity, MeasurementError, fail, folder_label,
                          hierarchy_unit, is_register, read_instances, read_netlist)

ACTIVITY = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')


def read_activity(folder):
    """Return {pin: (toggles per second, duty)}, pins named INSTANCE.PIN or PORT."""
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.isfile(path):
        raise MeasurementError(f"{path} is missing")
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            if not line.strip():
                continue
            # The file ends with the loop that applies the table
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            if not match:
                raise MeasurementError(f"{path}:{number} cannot be read: {line.strip()[:80]}")
            pin = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[pin] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise MeasurementError(f"{path} gives no activity")
    return activity


def main():
    parser = argparse.ArgumentParser(description="Share of register clock pins that keep their value or are gated.")
    parser.add_argument("folders", nargs="+", help="power check folders, such as idle, stream and whole")
    parser.add_argument("--netlist", help="netlist that gives each register's clock; default: the last "
                        "folder's layout/final.v")
    arguments = parser.parse_args()

    # Registers and their clocks
    try:
        path = arguments.netlist or os.path.join(arguments.folders[-1], "layout", "final.v")
        print(f"register_activity: reading {path}")
        netlist, _ = read_netlist(path)
        connectivity = Connectivity(netlist)
        rows = read_instances(arguments.folders[-1])
    except (MeasurementError, OSError, ValueError) as error:
        fail(f"register_activity: {error}")
    registers = {}
    unclocked = []
    for name, cell, _ in rows:
        if not is_register(cell):
            continue
        if name not in netlist:
            fail(f"register_activity: register {name} is not in {path}")
        clock_net = netlist[name][1].get("CLK")
        source = connectivity.clock_source(clock_net) if clock_net else None
        if source not in CLOCK_PORTS:
            unclocked.append(name)
            continue
        registers[name] = (hierarchy_unit(name) or "top", source)
    print(f"register_activity: {len(registers)} registers, {len(unclocked)} without a clock port "
          f"(spare cells, left out)")
    for name in unclocked:
        if not name.startswith("spare_"):
            fail(f"register_activity: register {name} has no clock from {' or '.join(CLOCK_PORTS)}")

    # Shares per folder
    results = {}
    for folder in arguments.folders:
        print(f"register_activity: reading {folder}")
        try:
            activity = read_activity(folder)
        except (MeasurementError, OSError, ValueError) as error:
            fail(f"register_activity: {error}")
        ungated = {}
        for port in CLOCK_PORTS:
            if port not in activity or activity[port][0] <= 0:
                fail(f"register_activity: {folder} has no activity on the clock port {port}")
            ungated[port] = activity[port][0]
            print(f"register_activity: {port} at {ungated[port] / 2e6:.2f} MHz")
        sums = defaultdict(lambda: [0, 0.0, 0.0])
        for name, (unit, port) in registers.items():
            clock = activity.get(f"{name}.CLK")
            output = activity.get(f"{name}.Q")
            if clock is None or output is None:
                fail(f"register_activity: {folder} has no CLK or Q activity for {name}")
            frequency = ungated[port] / 2
            keep = 1 - min(output[0] / frequency, 1.0)
            gated = 1 - clock[0] / ungated[port]
            for key in (unit, "all"):
                sums[key][0] += 1
                sums[key][1] += keep
                sums[key][2] += gated
        results[folder] = sums

    # Table per unit: registers, then keep and gated shares for each folder
    labels = [folder_label(folder) for folder in arguments.folders]
    units = sorted((unit for unit in results[arguments.folders[0]] if unit != "all"),
                   key=lambda unit: -results[arguments.folders[0]][unit][0]) + ["all"]
    width = max(len(unit) for unit in units) + 2
    print()
    clocks = defaultdict(set)
    for unit, port in registers.values():
        clocks[unit].add(port)
        clocks["all"].add(port)
    print(f"{'':<{width}}{'':>22}" + "".join(f"{label:>24}" for label in labels))
    print(f"{'unit':<{width}}{'clock':>12}{'registers':>10}" + "".join(f"{'keep':>8}{'gated':>8}{'held':>8}" for _ in labels))
    for unit in units:
        count = results[arguments.folders[0]][unit][0]
        clock = "both" if len(clocks[unit]) > 1 else next(iter(clocks[unit]))
        line = f"{unit:<{width}}{clock:>12}{count:>10}"
        for folder in arguments.folders:
            _, keep, gated = results[folder][unit]
            line += f"{keep / count:>8.1%}{gated / count:>8.1%}{(keep - gated) / count:>8.1%}"
        print(line)
    print()
    print("keep: cycles in which a register keeps its value; gated: cycles without a clock edge; "
          "held: clocked but kept")


if __name__ == "__main__":
    main()
