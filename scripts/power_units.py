#!/usr/bin/env python3
# Power by unit

import argparse
import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_common import (Connectivity, MeasurementError, assign_by_connection, fail, folder_label,
                          hierarchy_unit, is_clock_tree, is_macro, read_instances, read_netlist, PHYSICAL_CELL)

CLOCK_TREE = "clock tree"
PHYSICAL = "fill, tap and antenna"
SPARE = "spare cells"
OTHER = "other"


def classify(rows, netlist):
    """Return the report row of every instance, and the counts of each way it was found."""
    connectivity = Connectivity(netlist) if netlist else None
    if connectivity:
        clock_tree = connectivity.clock_network()
        by_name = {name for name, cell, _ in rows if is_clock_tree(name, cell)}
        print(f"power_units: {len(clock_tree)} cells on clock paths in the netlist, {len(by_name)} by name, "
              f"{len(clock_tree ^ by_name)} differ")
    else:
        clock_tree = {name for name, cell, _ in rows if is_clock_tree(name, cell)}

    # Rows by name
    row_of = {}
    home = {}
    for name, cell, _ in rows:
        unit = hierarchy_unit(name)
        if is_macro(cell):
            row_of[name] = f"macro {name}"
        elif name in clock_tree:
            row_of[name] = CLOCK_TREE
            continue
        elif PHYSICAL_CELL.match(cell):
            row_of[name] = PHYSICAL
            continue
        elif name.startswith("spare_"):
            row_of[name] = SPARE
            continue
        elif unit:
            row_of[name] = unit
        if unit:
            home[name] = unit
    counts = {"by name": len(row_of), "by loads": 0, "by drivers": 0}

    # Cells without a hierarchical name take the unit of their loads
    if connectivity:
        unassigned = [row for row in rows if row[0] not in row_of]
        missing = [name for name, _, _ in unassigned if name not in netlist]
        if missing:
            print(f"power_units: {len(missing)} instances are not in the netlist, for example {missing[0]}")
        by_load, by_driver = assign_by_connection(unassigned, connectivity, home)
        counts["by loads"] = by_load
        counts["by drivers"] = by_driver
        for name, _, _ in unassigned:
            if name in home:
                row_of[name] = home[name]
    for name, _, _ in rows:
        row_of.setdefault(name, OTHER)
    return row_of, counts


def main():
    parser = argparse.ArgumentParser(description="Sum sign-off's instance power by unit.")
    parser.add_argument("folders", nargs="+", help="power check folders, such as idle, stream and whole")
    parser.add_argument("--netlist", help="netlist for cells without a hierarchical name; default: the last "
                        "folder's layout/final.v")
    parser.add_argument("--no-netlist", action="store_true", help="assign by name alone")
    arguments = parser.parse_args()

    # Read each folder
    tables = {}
    totals = {}
    try:
        for folder in arguments.folders:
            print(f"power_units: reading {folder}")
            rows = read_instances(folder)
            report = os.path.join(folder, "report.json")
            with open(report) as source:
                figures = json.load(source).get("figures", {})
            if "power_mw" not in figures:
                raise MeasurementError(f"{report} has no power_mw")
            tables[folder] = rows
            totals[folder] = figures["power_mw"]
        netlist = None
        if not arguments.no_netlist:
            path = arguments.netlist or os.path.join(arguments.folders[-1], "layout", "final.v")
            print(f"power_units: reading {path}")
            netlist, _ = read_netlist(path)
    except (MeasurementError, OSError, ValueError) as error:
        fail(f"power_units: {error}")

    # Every folder must list the same instances
    names = [row[0] for row in tables[arguments.folders[0]]]
    for folder in arguments.folders[1:]:
        if [row[0] for row in tables[folder]] != names:
            fail(f"power_units: {folder} lists other instances than {arguments.folders[0]}")
    row_of, counts = classify(tables[arguments.folders[0]], netlist)
    print("power_units: {} instances, {} by name, {} by their loads, {} by their drivers".format(
        len(names), counts["by name"], counts["by loads"], counts["by drivers"]))

    # Sum by row
    sums = {folder: defaultdict(float) for folder in arguments.folders}
    cells = defaultdict(int)
    for folder, rows in tables.items():
        for name, cell, total_w in rows:
            sums[folder][row_of[name]] += total_w * 1e3
    for name in names:
        cells[row_of[name]] += 1

    # Check the sums against sign-off's totals
    status = 0
    for folder in arguments.folders:
        summed = sum(sums[folder].values())
        if abs(summed - totals[folder]) > 0.005 * totals[folder]:
            print(f"FAIL power_units: {folder} sums to {summed:.3f} mW, report.json gives {totals[folder]:.3f}")
            status = 1

    # Table in mW, largest last column first
    labels = [folder_label(folder) for folder in arguments.folders]
    last = arguments.folders[-1]
    units = sorted((row for row in cells if not row.startswith("macro ") and row != OTHER),
                   key=lambda row: -sums[last][row])
    macros = sorted(row for row in cells if row.startswith("macro "))
    width = max(len(row) for row in cells) + 2
    print()
    print(f"{'unit':<{width}}{'cells':>7}" + "".join(f"{label:>16}" for label in labels))
    for row in units + macros + ([OTHER] if OTHER in cells else []):
        print(f"{row:<{width}}{cells[row]:>7}" + "".join(f"{sums[folder][row]:>16.3f}" for folder in arguments.folders))
    print(f"{'total':<{width}}{len(names):>7}"
          + "".join(f"{sum(sums[folder].values()):>16.3f}" for folder in arguments.folders))
    print(f"{'report.json':<{width}}{'':>7}" + "".join(f"{totals[folder]:>16.3f}" for folder in arguments.folders))
    print()
    print(f"power_units: {cells.get(OTHER, 0)} instances in '{OTHER}'")
    sys.exit(status)


if __name__ == "__main__":
    main()
