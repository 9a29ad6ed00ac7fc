#!/usr/bin/env python3
# Curve bank enable on the core reset

import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_clones as check  # noqa: E402
import check_table_inputs as table  # noqa: E402

BANK = "RM_IHPSG13_1P_512x16_c2_bm_bist"
RESET_PORT = "core_rst_n"

netlist_path, output_path, expect_path = sys.argv[1:4]
cells = check.liberty_cells(sys.argv[4:])
for cell in cells.values():
    table.sort_cell(cell)
netlist = check.Parser(netlist_path).module()
design = check.Design(netlist, cells)
cones = table.Cones(design, "core_clk", "s_axi_aclk")
instances = netlist["instances"]

# Find the core reset: the net on the most asynchronous pins of core registers that comes from the reset port.
counts = Counter()
for name, instance in instances.items():
    cell = cells[instance["cell"]]
    if cell["kind"] != "register" or cones.judge(name)["domain"] != "core_clk":
        continue
    for pin in cell["asynchronous"]:
        net = design.pins[name].get(pin)
        if net and ("port", RESET_PORT) in cones.sources(net):
            counts[net] += 1
if not counts:
    sys.exit(f"no asynchronous pin of a core register comes from {RESET_PORT}")
reset = counts.most_common(1)[0][0]
print(f"core reset net {reset} on {counts[reset]} asynchronous pins")

# Pick a core register with its asynchronous pins held inactive that drives the enable of a curve bank.
banks = sorted(name for name, instance in instances.items() if instance["cell"] == BANK)
choice = None
for bank in banks:
    for source in sorted(cones.sources(design.pins[bank]["A_MEN"])):
        if source[0] != "register":
            continue
        verdict = cones.judge(source[1])
        if verdict["domain"] == "core_clk" and not verdict["resets"] and not verdict["problems"]:
            choice = bank, source[1]
            break
    if choice:
        break
if not choice:
    sys.exit(f"no curve bank enable comes from a core register without an asynchronous reset in {netlist_path}")
bank, register = choice
pin = sorted(cells[instances[register]["cell"]]["asynchronous"])[0]

# Move the register's asynchronous pin onto the core reset.
text = open(netlist_path).read()
start, end = instances[register]["pin_spans"][pin]
escaped = reset if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", reset) else f"\\{reset} "
text = text[:start] + escaped + text[end:]
open(output_path, "w").write(text)
open(expect_path, "w").write(f"FAIL {bank}/A_MEN: {table.display(register)} (core_clk) has {pin} on {reset},\n")
print(f"planted {register}/{pin} on {reset}, which drives {bank}/A_MEN; wrote {output_path}")
