#!/usr/bin/env python3
# spare cell report

import argparse
import os
import re
import sys

REGISTER_MASTER = re.compile(r"^sg13g2_s?(df|dl)")
DRIVER_MASTER = re.compile(r"^sg13g2_(inv|mux2|buf)_")
TARGETS = [
    ("counters", re.compile(r"^u_counters\.")),
    ("read path", re.compile(r"^u_axi_slave\.rdata\[")),
    ("modulator", re.compile(r"^u_core\.u_modulator\.")),
]
PATH_ENDS = ("modulator", "registers")


def fail(message):
    print(f"FAIL spare report: {message}")
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no file {path}")
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


# Read each placed cell as name, master and box in um.
def read_cells(path, sizes):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path} has no units or no components")
    scale = float(units.group(1))
    place = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    cells = []
    for statement in section.group(1).split(";"):
        found = place.match(" ".join(statement.split()))
        if not found:
            continue
        name, master, x, y, orientation = found.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        left = int(x) / scale
        bottom = int(y) / scale
        cells.append((name.replace("\\", ""), master, (left, bottom, left + width, bottom + height)))
    return cells


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# The group of a spare from its name, spare_GROUP_KIND_COPY, where KIND is the master without the kit prefix.
def spare_group(name, master):
    kind = re.escape(re.sub(r"^sg13g2_", "", master))
    found = re.match(rf"^spare_(\w+?)_{kind}_\d+$", name)
    return found.group(1) if found else None


# Join the spares by a spanning tree of least Manhattan wire and return its edges from each node.
def spanning_tree(points):
    count = len(points)
    best = [float("inf")] * count
    parent = [-1] * count
    inside = [False] * count
    best[0] = 0.0
    edges = {index: [] for index in range(count)}
    for _ in range(count):
        node = min((index for index in range(count) if not inside[index]), key=lambda index: best[index])
        inside[node] = True
        if parent[node] >= 0:
            edges[node].append((parent[node], best[node]))
            edges[parent[node]].append((node, best[node]))
        for other in range(count):
            if not inside[other]:
                length = distance(points[node], points[other])
                if length < best[other]:
                    best[other] = length
                    parent[other] = node
    return edges


def tree_path(edges, start, end):
    previous = {start: None}
    queue = [start]
    while queue:
        node = queue.pop()
        for other, length in edges[node]:
            if other not in previous:
                previous[other] = (node, length)
                queue.append(other)
    hops = []
    node = end
    while previous[node] is not None:
        before, length = previous[node]
        hops.append((before, node, length))
        node = before
    return list(reversed(hops))


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a placed or routed DEF.")
    parser.add_argument("--output", required=True)
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    arguments = parser.parse_args()

    print(f"spare report: reading {arguments.def_file}")
    sizes = read_sizes(arguments.lef_files)
    cells = read_cells(arguments.def_file, sizes)
    macros = [box for name, master, box in cells if master.startswith("RM_")]
    targets = {label: [centre(box) for name, master, box in cells
                       if pattern.match(name) and REGISTER_MASTER.match(master)] for label, pattern in TARGETS}
    spares = []
    for name, master, box in cells:
        if not name.startswith("spare_") or name.endswith("_tie"):
            continue
        group = spare_group(name, master)
        if group is None:
            continue
        place = centre(box)
        reach = {label: min((distance(place, point) for point in points), default=None)
                 for label, points in targets.items()}
        over_macro = any(box[0] < macro[2] and box[2] > macro[0] and box[1] < macro[3] and box[3] > macro[1]
                         for macro in macros)
        spares.append({"name": name, "master": master, "group": group, "family": re.sub(r"_\d+$", "", group),
                       "place": place, "reach": reach, "over_macro": over_macro})
    if not spares:
        fail(f"no spare cell in {arguments.def_file}")
    print(f"spare report: {len(spares)} spares, registers " +
          ", ".join(f"{label} {len(points)}" for label, points in targets.items()))

    def figure(value):
        return "-" if value is None else f"{value:.0f}"

    # list every spare
    lines = [f"spare cells of {arguments.def_file}",
             "Distances are Manhattan, in um, from the spare's centre to the nearest register's centre.", ""]
    lines.append(f"{'name':36} {'group':10} {'master':18} {'x':>8} {'y':>8}" +
                 "".join(f" {label:>10}" for label, _ in TARGETS))
    for spare in sorted(spares, key=lambda spare: (spare["family"], spare["group"], spare["name"])):
        lines.append(f"{spare['name']:36} {spare['group']:10} {spare['master']:18} "
                     f"{spare['place'][0]:8.1f} {spare['place'][1]:8.1f}" +
                     "".join(f" {figure(spare['reach'][label]):>10}" for label, _ in TARGETS))
    lines.append("")

    # summarize by group
    summary = [f"{'group':10} {'count':>5} {'x from':>8} {'to':>8} {'y from':>8} {'to':>8}"]
    families = sorted({spare["family"] for spare in spares})
    for family in families + ["all"]:
        members = [spare for spare in spares if family in ("all", spare["family"])]
        xs = [spare["place"][0] for spare in members]
        ys = [spare["place"][1] for spare in members]
        summary.append(f"{family:10} {len(members):5} {min(xs):8.1f} {max(xs):8.1f} {min(ys):8.1f} {max(ys):8.1f}")
    summary.append("")
    for label, points in targets.items():
        if not points:
            summary.append(f"nearest spare to the {label}: no register found")
            continue
        for kind, members in (("spare", spares), ("inverter, mux or buffer", [
                spare for spare in spares if DRIVER_MASTER.match(spare["master"])])):
            if members:
                nearest = min(members, key=lambda spare: spare["reach"][label])
                summary.append(f"nearest {kind} to the {label}: {nearest['reach'][label]:.0f} um, {nearest['name']}")
    summary.append(f"spares over a macro: {sum(spare['over_macro'] for spare in spares)}")

    # The largest hop of the tree between the two groups is the longest wire that a chain of spares from
    # one group to the other must still cross.
    ends = []
    for family in PATH_ENDS:
        members = [index for index, spare in enumerate(spares) if spare["family"] == family]
        if members:
            middle = [sum(spares[index]["place"][axis] for index in members) / len(members) for axis in (0, 1)]
            ends.append(min(members, key=lambda index: distance(spares[index]["place"], middle)))
    if len(ends) == 2:
        edges = spanning_tree([spare["place"] for spare in spares])
        hops = tree_path(edges, ends[0], ends[1])
        widest = max(hops, key=lambda hop: hop[2])
        summary.append(f"largest gap between neighbouring spares from the {PATH_ENDS[0]} group to the {PATH_ENDS[1]} "
                       f"group: {widest[2]:.0f} um, {spares[widest[0]]['name']} to {spares[widest[1]]['name']}")
        lines.append(f"hops over 20 um from the {PATH_ENDS[0]} group to the {PATH_ENDS[1]} group")
        for before, after, length in hops:
            if length > 20.0:
                lines.append(f"  {length:6.0f} um  {spares[before]['name']} to {spares[after]['name']}")
        lines.append("")
    else:
        summary.append(f"largest gap between neighbouring spares: no {' or '.join(PATH_ENDS)} group")

    with open(arguments.output, "w") as out:
        out.write("\n".join(lines + summary) + "\n")
    print(f"spare report: wrote {arguments.output}")
    print("\n".join(summary))


main()
