#!/usr/bin/env python3
# ECO floorplan check

import re
import sys

MACRO_MASTER = re.compile(r"RM_IHPSG13_")


def statements(text, section):
    found = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not found:
        return None
    return [" ".join(item.split()) for item in found.group(1).split(";") if item.strip()]


# read the parts that the ECO must leave alone
def floorplan(path):
    text = open(path).read()
    parts = {}
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    parts["outline"] = [die.group(0)] if die else None
    parts["rows"] = re.findall(r"^ROW .*;$", text, re.M) or None
    components = statements(text, "COMPONENTS")
    parts["macros"] = None if components is None else sorted(c for c in components if MACRO_MASTER.search(c))
    parts["pins"] = statements(text, "PINS")
    special = statements(text, "SPECIALNETS")
    if special is not None:
        # Keep the wiring of each supply net, and leave out the list of the pins it joins.
        special = sorted(re.sub(r"^- (\S+).*?\+ USE \w+", r"\1", net) for net in special)
    parts["supply wiring"] = special
    # Each cell with its master, place and orientation, fill and taps included.
    parts["cells"] = None if components is None else sorted(components)
    return parts


arguments = sys.argv[1:]
names = ["outline", "rows", "macros", "pins", "supply wiring"]
if arguments[0] == "--cells":
    arguments = arguments[1:]
    names.append("cells")
start_path, final_path = arguments
print(f"comparing {final_path} with {start_path}")
start = floorplan(start_path)
final = floorplan(final_path)
failures = 0
for name in names:
    if not start[name] or not final[name]:
        print(f"FAIL {name}: missing from {start_path if not start[name] else final_path}")
        failures += 1
        continue
    if start[name] == final[name]:
        print(f"PASS {name}: {len(final[name])} items unchanged")
        continue
    changed = sorted(set(start[name]) ^ set(final[name]))
    print(f"FAIL {name}: {len(changed)} items differ, first: {changed[0][:160]}")
    failures += 1
print(f"{len(names) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
