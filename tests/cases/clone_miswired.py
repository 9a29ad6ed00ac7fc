#!/usr/bin/env python3
# final netlist with one clock gate clone miswired

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_clones as check  # noqa: E402

case, netlist_path, output_path = sys.argv[1:4]
if case not in ("enable", "test"):
    sys.exit(f"unknown case {case}, expected enable or test")
cells = check.liberty_cells(sys.argv[4:])
for cell in cells.values():
    check.classify(cell)
netlist = check.Parser(netlist_path).module()
design = check.Design(netlist, cells)
instances = netlist["instances"]
text = open(netlist_path).read()


def is_gate(name):
    return name in instances and cells[instances[name]["cell"]]["clock_gate"]


# Take the first clone that stands beside its original.
clones = check.find_clones(design)
candidates = sorted(name for name in clones if is_gate(clones[name]))
if not candidates:
    sys.exit(f"no clock gate clone in {netlist_path}")
clone = candidates[0]
original = clones[clone]
pins = check.gate_pins(cells[instances[clone]["cell"]])
pin = pins[case]
start, end = instances[clone]["pin_spans"][pin]

# Move the enable to the enable net of a gate whose enable comes from another source.
if case == "enable":
    source = design.trace(design.pins[clone][pin])[:2]
    others = []
    for name in sorted(instances):
        if not is_gate(name) or name == original or name in clones:
            continue
        other_pin = check.gate_pins(cells[instances[name]["cell"]]).get("enable")
        net = design.pins[name].get(other_pin)
        if net and design.trace(net)[0] is not None and design.trace(net)[:2] != source:
            others.append(name)
    if not others:
        sys.exit(f"no gate with an enable from a source other than {check.describe(*source)}")
    other_start, other_end = instances[others[0]]["pin_spans"][other_pin]
    replacement = text[other_start:other_end]
    print(f"moved {clone}/{pin} to the enable net of {others[0]}: {replacement.strip()}")

# Tie the test enable low.
else:
    replacement = "1'b0"
    print(f"tied {clone}/{pin} to 1'b0")

text = text[:start] + replacement + text[end:]
open(output_path, "w").write(text)
print(f"wrote {output_path}")
