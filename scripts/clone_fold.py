#!/usr/bin/env python3
# Clock gate clones folded into their originals

import re
import sys

import check_clones as check

netlist_path, output_path = sys.argv[1:3]
cells = check.liberty_cells(sys.argv[3:])
for cell in cells.values():
    check.classify(cell)
try:
    netlist = check.Parser(netlist_path).module()
    design = check.Design(netlist, cells)
except (check.NetlistError, OSError) as error:
    sys.exit(f"FAIL {netlist_path}: {error}")
instances = netlist["instances"]
text = open(netlist_path).read()

# Find a buffer to stand in for each clone.
buffers = sorted(name for name, cell in cells.items() if cell["kind"] == "buffer")
if not buffers:
    sys.exit("FAIL: no buffer cell in the Liberty files")
buffer = cells[buffers[0]]

# Fold only the clones whose inputs match their originals', because the proof no longer sees the
# inputs of a folded clone.
edits = []
failed = 0
clones = check.find_clones(design)
for clone in sorted(clones):
    original = clones[clone]
    problems, _ = check.check_clone(design, clone, original)
    if problems:
        print(f"FAIL {clone}: " + "; ".join(problems))
        failed += 1
        continue
    output = check.gate_pins(cells[instances[clone]["cell"]])["output"]
    original_output = check.gate_pins(cells[instances[original]["cell"]])["output"]
    start, end = instances[original]["pin_spans"][original_output]
    source = text[start:end].strip()
    start, end = instances[clone]["pin_spans"][output]
    target = text[start:end].strip()
    escaped = clone if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", clone) else f"\\{clone} "
    replacement = f"{buffer['name']} {escaped} (.{buffer['inputs'][0]}({source} ), .{buffer['outputs'][0]}({target} ));"
    edits.append((*instances[clone]["span"], replacement))
    print(f"folded {clone} into {original}: {target} now buffers {source}")
if failed:
    sys.exit(f"FAIL {netlist_path}: clones that differ from their originals: {failed}")

# Write the copy with a buffer in place of each clone.
for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
open(output_path, "w").write(text)
print(f"wrote {output_path}, clones folded: {len(edits)}")
