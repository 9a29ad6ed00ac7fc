#!/usr/bin/env python3
# Floorplan record

import argparse
import re
import struct
import sys
import zlib
from collections import Counter

import numpy as np

MACROS = {
    "LB0": "u_core.u_line_buffer.u_tone_ram_0.u_macro",
    "LB1": "u_core.u_line_buffer.u_tone_ram_1.u_macro",
    "LB2": "u_core.u_line_buffer.u_tone_ram_2.u_macro",
    "LB3": "u_core.u_line_buffer.u_tone_ram_3.u_macro",
    "TAG": "u_core.u_line_buffer.u_tag_ram.u_macro",
    "EXP0": "u_core.u_lane_0.u_exposure_ram.u_macro",
    "EXP1": "u_core.u_lane_1.u_exposure_ram.u_macro",
}
for lane in (0, 1):
    for bank in ("00", "01", "10", "11"):
        MACROS[f"L{lane}.{bank}"] = f"u_core.u_lane_{lane}.u_bank_{bank}.u_macro"

TEMPLATE_REGISTER = re.compile(r"^u_registers\.g_template\[\d+\]\.")
REGISTER_MASTER = re.compile(r"^sg13g2_s?df")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|dlygate)")
LEFT_OUT_MASTER = re.compile(r"^sg13g2_(fill|decap|tap)")
SETTINGS = ["place_density", "track_pitch_x", "track_pitch_y", "route_adjustments", "signal_layers",
            "macro_strap_width", "macro_strap_pitch"]


class Failure(Exception):
    pass


def progress(text):
    print(f"floorplan record: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def um(value, dbu):
    return value / dbu


def read_file(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read the {what} {path}: {error.strerror}")


# read the flow settings, later files overriding earlier ones
def read_settings(paths):
    values = {}
    for path in paths:
        for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)", read_file(path, "settings"), re.M):
            values[match.group(1)] = match.group(2).strip("{}").split()
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise Failure(f"no {', '.join(missing)} in {' '.join(paths)}")
    return values


# read layer directions, the core site, cell sizes, output pins and the layers that macros obstruct
def read_lef(paths):
    layers, masters, site = {}, {}, None
    for path in paths:
        block, macro, pin = None, None, None
        for line in read_file(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if block is None and words[0] in ("LAYER", "SITE", "MACRO", "PROPERTYDEFINITIONS") and len(words) <= 2:
                block = words[0]
                name = words[-1]
                if block == "LAYER":
                    layers[name] = {"routing": False, "direction": None}
                elif block == "MACRO":
                    macro = masters[name] = {"size": None, "class": "", "outputs": set(), "obs": set()}
                continue
            if block is None:
                continue
            if words == ["END", name]:
                block, macro, pin = None, None, None
            elif block == "LAYER" and words[0] == "TYPE":
                layers[name]["routing"] = words[1] == "ROUTING"
            elif block == "LAYER" and words[0] == "DIRECTION":
                layers[name]["direction"] = words[1]
            elif block == "SITE" and words[0] == "SIZE" and name == "CoreSite":
                site = (float(words[1]), float(words[3]))
            elif block != "MACRO":
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                pin = "OBS"
            elif pin == "OBS" and words[0] == "LAYER":
                macro["obs"].add(words[1])
            elif words == ["END", pin] or (pin == "OBS" and words == ["END"]):
                pin = None
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                macro["outputs"].add(pin)
    if site is None:
        raise Failure("no CoreSite in the LEF views")
    return layers, masters, site


def section(text, name):
    found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not found:
        raise Failure(f"no {name} section in the DEF")
    return [" ".join(item.split()) for item in found.group(1).split(";") if item.strip()]


def box_of(x, y, orientation, size, dbu):
    width, height = round(size[0] * dbu), round(size[1] * dbu)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# read die, rows, gcell grid, components and the pins of every net from the DEF
def read_def(path, masters):
    text = read_file(path, "DEF")
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Failure(f"no UNITS or DIEAREA in {path}")
    dbu = design["dbu"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())
    design["rows"] = [tuple(map(int, row)) for row in re.findall(
        r"^ROW \S+ CoreSite (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    if not design["rows"]:
        raise Failure(f"no CoreSite rows in {path}")
    design["gcellgrid"] = {axis: (int(origin), int(count), int(step)) for axis, origin, count, step in re.findall(
        r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", text, re.M)}

    components = {}
    for statement in section(text, "COMPONENTS"):
        found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not found:
            continue
        name, master, x, y, orientation = found.groups()
        if master not in masters or masters[master]["size"] is None:
            raise Failure(f"no LEF view of {master}, the master of {plain(name)}")
        components[plain(name)] = (master, box_of(int(x), int(y), orientation, masters[master]["size"], dbu))
    design["components"] = components

    nets = {}
    for statement in section(text, "NETS"):
        head = statement.split(" + ")[0]
        nets[plain(head.split()[1])] = [(plain(instance), pin) for instance, pin
                                        in re.findall(r"\( (\S+) (\S+) \)", head) if instance != "PIN"]
    design["nets"] = nets
    return design


# read the guide file into arrays of boxes, each with its net and layer
def read_guides(path, layer_names):
    layer_index = {name: index for index, name in enumerate(layer_names)}
    names, rows = [], []
    state = "name"
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read the guides {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if state == "name" and len(words) == 1 and words[0] not in ("(", ")"):
                names.append(plain(words[0]))
                state = "open"
            elif state == "open" and words == ["("]:
                state = "box"
            elif state == "box" and words == [")"]:
                state = "name"
            elif state == "box" and len(words) == 5 and words[4] in layer_index \
                    and all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
                rows.append((len(names) - 1, layer_index[words[4]], *map(int, words[:4])))
            else:
                raise Failure(f"{path} line {number} is not understood: {line.strip()[:80]}")
    if state != "name":
        raise Failure(f"{path} ends inside the guides of {names[-1]}")
    if not rows:
        raise Failure(f"{path} holds no guides")
    table = np.array(rows, dtype=np.int64)
    return names, {"net": table[:, 0], "layer": table[:, 1], "x1": table[:, 2], "y1": table[:, 3],
                   "x2": table[:, 4], "y2": table[:, 5]}


# Take the gcell size as the smallest of the most common box widths and heights, which are the single
# gcells of vias and pins. The grid starts at the die's lower left, and its last gcell takes the remainder.
def gcell_grid(guides, die, gcellgrid):
    grid = {}
    for axis, low, high, die_low, die_high in (("X", "x1", "x2", die[0], die[2]), ("Y", "y1", "y2", die[1], die[3])):
        sizes = Counter((guides[high] - guides[low]).tolist())
        step = min(size for size, _ in sizes.most_common(3) if size > 0)
        count = max(1, (die_high - die_low) // step)
        grid[axis] = {"step": step, "edges": np.append(die_low + step * np.arange(count), die_high),
                      "off_grid": int(np.sum((guides[low] - die_low) % step != 0)), "def": gcellgrid.get(axis)}
    return grid


# the first gcell and the gcell past the last that boxes from low to high cover
def index_range(low, high, edges):
    first = np.clip(np.searchsorted(edges, low, side="right") - 1, 0, len(edges) - 2)
    last = np.clip(np.searchsorted(edges, high, side="left"), 1, len(edges) - 1)
    return first, np.maximum(last, first + 1)


def inside(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


def find_macros(components, masters, signal_layers, def_file):
    boxes = {}
    for label, instance in MACROS.items():
        if instance not in components:
            raise Failure(f"no macro {instance} ({label}) in {def_file}")
        boxes[label] = components[instance][1]
    blocked = set()
    for instance in MACROS.values():
        blocked |= masters[components[instance][0]]["obs"] & set(signal_layers)
    return boxes, blocked


# The regions follow from the macro boxes. A place that two boxes hold belongs to the region listed first.
def region_boxes(boxes, core):
    lane_left = {lane: min(boxes[f"L{lane}.00"][0], boxes[f"L{lane}.10"][0]) for lane in (0, 1)}
    lane_right = {lane: max(boxes[f"L{lane}.01"][2], boxes[f"L{lane}.11"][2]) for lane in (0, 1)}
    lower_top = {lane: max(boxes[f"L{lane}.00"][3], boxes[f"L{lane}.01"][3]) for lane in (0, 1)}
    upper_bottom = {lane: min(boxes[f"L{lane}.10"][1], boxes[f"L{lane}.11"][1]) for lane in (0, 1)}
    bank_top = max(boxes[f"L{lane}.1{column}"][3] for lane in (0, 1) for column in "01")
    row_1_bottom = min(boxes["LB0"][1], boxes["LB1"][1])
    row_2_bottom = min(boxes["LB2"][1], boxes["LB3"][1])
    row_2_top = max(boxes["LB2"][3], boxes["LB3"][3])
    west_column_right = max(boxes["LB0"][2], boxes["LB2"][2])
    east_column_left = min(boxes["LB1"][0], boxes["LB3"][0])
    east_column_right = max(boxes["LB1"][2], boxes["LB3"][2])
    exposure_right = max(boxes["EXP0"][2], boxes["EXP1"][2])
    # The strip between the two columns of line buffers is a closed corridor where it is narrow (revision
    # A) and a region of cells where the east column stands against the core's edge (the compact
    # derivative). The east strip is left out where the east column leaves none.
    between = "corridor" if east_column_left - west_column_right < 150 * 1000 else "strip between the columns"
    strips = [("east strip", (east_column_right, row_2_bottom, core[2], core[3]))] \
        if core[2] - east_column_right > 1000 else []
    return [
        ("north register channel", (core[0], row_2_top, east_column_right, row_1_bottom)),
        (between, (west_column_right, row_2_bottom, east_column_left, core[3])),
        *strips,
        ("middle band east of TAG", (boxes["TAG"][2], bank_top, core[2], row_2_bottom)),
        ("window region", (core[0], boxes["EXP1"][3], lane_left[0], boxes["TAG"][1])),
        ("modulator strip", (core[0], core[1], lane_left[0], boxes["EXP0"][1])),
        ("between the exposure tables", (core[0], boxes["EXP0"][3], exposure_right, boxes["EXP1"][1])),
        ("gap EXP to lane 0", (exposure_right, boxes["EXP0"][1], lane_left[0], boxes["EXP1"][3])),
        ("lane 0 channel", (lane_left[0], lower_top[0], lane_right[0], upper_bottom[0])),
        ("lane 1 channel", (lane_left[1], lower_top[1], lane_right[1], upper_bottom[1])),
        ("gap lane 0 to lane 1", (lane_right[0], core[1], lane_left[1], bank_top)),
    ]


# Measure the row area, the cell area and the registers of each region on the site grid, each site and
# each cell by its centre. The last entry holds what no region holds.
def measure_regions(design, masters, regions, core, site_width, row_height):
    dbu = design["dbu"]
    columns = (core[2] - core[0]) // site_width
    row_count = (core[3] - core[1]) // row_height
    centre_x = core[0] + (np.arange(columns) + 0.5) * site_width
    centre_y = core[1] + (np.arange(row_count) + 0.5) * row_height
    site_region = np.full((row_count, columns), len(regions), dtype=np.int16)
    for index, (_, box) in reversed(list(enumerate(regions))):
        in_x = (centre_x > box[0]) & (centre_x < box[2])
        in_y = (centre_y > box[1]) & (centre_y < box[3])
        site_region[np.ix_(in_y, in_x)] = index

    # count the row sites in each region
    row_sites = np.zeros_like(site_region, dtype=bool)
    for x, y, count, _ in design["rows"]:
        first_site = (x - core[0]) // site_width
        row_sites[(y - core[1]) // row_height, first_site:first_site + count] = True
    site_area = um(site_width, dbu) * um(row_height, dbu)
    row_area = np.bincount(site_region[row_sites], minlength=len(regions) + 1) * site_area

    # sum the cells and count the registers by module
    cell_area = np.zeros(len(regions) + 1)
    registers = [Counter() for _ in range(len(regions) + 1)]
    for name, (master, box) in design["components"].items():
        if masters[master]["class"].startswith("BLOCK") or LEFT_OUT_MASTER.match(master):
            continue
        column = int((box[0] + box[2]) / 2 - core[0]) // site_width
        row = int((box[1] + box[3]) / 2 - core[1]) // row_height
        index = site_region[row, column] if 0 <= row < row_count and 0 <= column < columns else len(regions)
        cell_area[index] += um(box[2] - box[0], dbu) * um(box[3] - box[1], dbu)
        if REGISTER_MASTER.match(master):
            prefix = re.sub(r"\[\d+\]", "", ".".join(name.split(".")[:-1])) or "(top)"
            registers[index][prefix] += 1
    return row_area, cell_area, registers


# Find the nets on the Q pins of the template registers, and the nets that repair buffers drive from them.
def template_nets(design, masters):
    components = design["components"]
    drivers, buffer_inputs = {}, {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance not in components:
                continue
            master = components[instance][0]
            if pin in masters[master]["outputs"]:
                drivers[net] = (instance, pin)
            elif pin == "A" and BUFFER_MASTER.match(master):
                buffer_inputs.setdefault(net, []).append(instance)
    direct = {net for net, (instance, pin) in drivers.items() if TEMPLATE_REGISTER.match(instance) and pin == "Q"}
    output_of = {instance: net for net, (instance, _) in drivers.items()}
    buffered, frontier = set(), list(direct)
    while frontier:
        for instance in buffer_inputs.get(frontier.pop(), []):
            net = output_of.get(instance)
            if net and net not in direct and net not in buffered:
                buffered.add(net)
                frontier.append(net)
    registers = sum(1 for instance, (master, _) in components.items()
                    if TEMPLATE_REGISTER.match(instance) and REGISTER_MASTER.match(master))
    return direct, buffered, registers


# Lines between the bands lie on the gcell edge just inside the macro row, where its macros block them,
# so that only the open segments carry the traffic between the bands. Lines along an east edge lie on
# the first gcell edge east of it, outside the macro. The lines across the whole layout run from die
# edge to die edge, because the router also uses the die margins.
def cut_lines(boxes, core, die, grid):
    x_edges, y_edges = grid["X"]["edges"], grid["Y"]["edges"]

    def above(value, edges):
        return int(edges[np.searchsorted(edges, value, side="right")])

    def below(value, edges):
        return int(edges[np.searchsorted(edges, value, side="left") - 1])

    bank_top = max(boxes[f"L{lane}.1{column}"][3] for lane in (0, 1) for column in "01")
    row_2_bottom = min(boxes["LB2"][1], boxes["LB3"][1])
    lines = [
        ("row 2 bottom", "horizontal", above(row_2_bottom, y_edges), die[0], die[2]),
        ("upper bank row top", "horizontal", below(bank_top, y_edges), die[0], die[2]),
        ("TAG east edge, middle band", "vertical", above(boxes["TAG"][2] - 1, x_edges), bank_top, row_2_bottom),
        ("LB0 east edge, middle band", "vertical", above(boxes["LB0"][2] - 1, x_edges), bank_top, row_2_bottom),
    ]
    # Where the east column stands against the core's edge, the cuts follow its west edge instead.
    if core[2] - boxes["LB1"][2] > 1000:
        lines += [
            ("LB1 east edge, middle band", "vertical", above(boxes["LB1"][2] - 1, x_edges), bank_top, row_2_bottom),
            ("LB1 east edge, whole height", "vertical", above(boxes["LB1"][2] - 1, x_edges), die[1], die[3]),
        ]
    else:
        lines += [
            ("LB1 west edge, middle band", "vertical", below(boxes["LB1"][0] + 1, x_edges), bank_top, row_2_bottom),
            ("LB1 west edge, whole height", "vertical", below(boxes["LB1"][0] + 1, x_edges), die[1], die[3]),
        ]
    return lines


# Split a line at the macros that it crosses and at the core edges. A sliver shorter than a track pitch
# joins the segment before it.
def cut_segments(orientation, position, low, high, boxes, core, shortest):
    straddled = []
    for label, box in boxes.items():
        along = (box[0], box[2]) if orientation == "horizontal" else (box[1], box[3])
        across = (box[1], box[3]) if orientation == "horizontal" else (box[0], box[2])
        if across[0] < position < across[1] and min(high, along[1]) > max(low, along[0]):
            straddled.append((max(low, along[0]), min(high, along[1]), label))
    pieces, start = [], low
    for begin, end, label in sorted(straddled):
        if begin > start:
            pieces.append((start, begin, None))
        pieces.append((begin, end, label))
        start = end
    if start < high:
        pieces.append((start, high, None))

    core_low, core_high = (core[0], core[2]) if orientation == "horizontal" else (core[1], core[3])
    segments = []
    for begin, end, label in pieces:
        for part in ((begin, min(end, core_low)), (max(begin, core_low), min(end, core_high)), (max(begin, core_high), end)):
            if part[1] <= part[0]:
                continue
            if segments and part[1] - part[0] < shortest:
                segments[-1] = (segments[-1][0], part[1], segments[-1][2])
            else:
                segments.append((part[0], part[1], label))
    return segments


# name an open segment by the region that holds it, or by the macros beside it
def segment_name(segments, number, position, orientation, regions, core):
    begin, end, label = segments[number]
    if label is not None:
        return label
    core_low, core_high = (core[0], core[2]) if orientation == "horizontal" else (core[1], core[3])
    if end <= core_low or begin >= core_high:
        return "die margin"
    for name, box in regions:
        along = (box[0], box[2]) if orientation == "horizontal" else (box[1], box[3])
        across = (box[1], box[3]) if orientation == "horizontal" else (box[0], box[2])
        if across[0] < position < across[1] and along[0] <= begin and end <= along[1]:
            return name
    before = segments[number - 1][2] if number > 0 else None
    after = segments[number + 1][2] if number + 1 < len(segments) else None
    if before and after:
        return f"between {before} and {after}"
    return f"open, beside {before or after}" if before or after else "open rows and channels"


# Count the guide boxes that cross each segment, layer by layer. A box crosses the line where it spans
# it and has its centre along the line within the line's extent. It goes to the segment that it
# overlaps most, and on a layer that the macros block, to an open segment wherever it reaches one.
def cross_segments(guides, layer_id, orientation, position, low, high, segments, blocked):
    across_low, across_high = ("y1", "y2") if orientation == "horizontal" else ("x1", "x2")
    along_low, along_high = ("x1", "x2") if orientation == "horizontal" else ("y1", "y2")
    middle = (guides[along_low] + guides[along_high]) / 2
    found = np.nonzero((guides["layer"] == layer_id) & (guides[across_low] < position) & (guides[across_high] > position)
                       & (middle >= low) & (middle < high))[0]
    shares = np.stack([np.clip(np.minimum(guides[along_high][found], end) - np.maximum(guides[along_low][found], begin),
                               0, None) for begin, end, _ in segments], axis=1).astype(float)
    if blocked:
        shut = np.array([label is not None for _, _, label in segments])
        reaches_open = (shares[:, ~shut] > 0).any(axis=1)
        shares[np.ix_(reaches_open, shut)] = 0.0
    owner = np.argmax(shares, axis=1)
    return [found[owner == number] for number in range(len(segments))]


# Read the router's own table: per layer the resource, the demand and the gcell edges over capacity.
def tool_congestion(text):
    tables = text.split("Max H / Max V / Total Congestion")
    figures = {}
    if len(tables) < 2:
        return figures
    for line in tables[-1].splitlines()[1:]:
        found = re.match(r"^(\S+)\s+(\d+)\s+(\d+)\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line)
        if found:
            layer, resource, demand, max_h, max_v, total = found.groups()
            figures[layer] = {"resource": resource, "demand": demand, "max_h": max_h, "max_v": max_v, "total": total}
        elif figures and not line.startswith("-"):
            break
    return figures


def congestion_map(guides, guide_layers, signal_layers, direction, grid, boxes, core, blocked_layers,
                   strap_share, adjustment, pitch):
    x_edges, y_edges = grid["X"]["edges"], grid["Y"]["edges"]
    width, height = np.diff(x_edges), np.diff(y_edges)
    nx, ny = len(width), len(height)

    # measure the macro cover of each gcell and of each gcell edge
    covered = np.zeros((ny, nx))
    edge_covered = {"HORIZONTAL": np.zeros((ny, nx - 1)), "VERTICAL": np.zeros((ny - 1, nx))}
    for box in boxes.values():
        overlap_x = np.clip(np.minimum(x_edges[1:], box[2]) - np.maximum(x_edges[:-1], box[0]), 0, None)
        overlap_y = np.clip(np.minimum(y_edges[1:], box[3]) - np.maximum(y_edges[:-1], box[1]), 0, None)
        covered += np.outer(overlap_y / height, overlap_x / width)
        edge_covered["HORIZONTAL"] += np.outer(overlap_y / height, (x_edges[1:-1] > box[0]) & (x_edges[1:-1] < box[2]))
        edge_covered["VERTICAL"] += np.outer((y_edges[1:-1] > box[1]) & (y_edges[1:-1] < box[3]), overlap_x / width)
    covered = np.minimum(covered, 1.0)

    # work out the reduced capacity of each gcell and each edge, layer by layer
    capacity, edge_capacity = {}, {}
    for layer in signal_layers:
        across = height[:, None] if direction[layer] == "HORIZONTAL" else width[None, :]
        tracks = across / pitch[direction[layer]] * (1 - adjustment.get(layer, 0.0))
        lost = 1.0 if layer in blocked_layers else strap_share
        capacity[layer] = tracks * (1 - lost * covered)
        edge_capacity[layer] = tracks * (1 - lost * np.minimum(edge_covered[direction[layer]], 1.0))

    # spread every guide box over its gcells
    index = {layer: guide_layers.index(layer) for layer in signal_layers}
    chosen = np.isin(guides["layer"], list(index.values()))
    net, layer_id = guides["net"][chosen], guides["layer"][chosen]
    ix0, ix1 = index_range(guides["x1"][chosen], guides["x2"][chosen], x_edges)
    iy0, iy1 = index_range(guides["y1"][chosen], guides["y2"][chosen], y_edges)
    spans_x, spans_y = ix1 - ix0, iy1 - iy0
    cells = spans_x * spans_y
    owner = np.repeat(np.arange(len(net)), cells)
    offset = np.arange(cells.sum()) - np.repeat(np.cumsum(cells) - cells, cells)
    gx = ix0[owner] + offset % spans_x[owner]
    gy = iy0[owner] + offset // spans_x[owner]

    # count each net once in a gcell and layer
    layer_count = len(guide_layers)
    keys = np.unique(((net[owner] * layer_count + layer_id[owner]) * ny + gy) * nx + gx)
    occupancy = np.bincount(keys % (layer_count * ny * nx), minlength=layer_count * ny * nx).reshape(layer_count, ny, nx)

    # Count the wire boxes that cross each gcell edge along their layer, which is how the router counts demand.
    figures = {}
    edge_figures = {}
    over_edges = []
    for layer in signal_layers:
        mine = layer_id == index[layer]
        horizontal = direction[layer] == "HORIZONTAL"
        lanes = spans_y[mine] if horizontal else spans_x[mine]
        repeat = np.repeat(np.arange(mine.sum()), lanes)
        lane = (iy0 if horizontal else ix0)[mine][repeat] + np.arange(len(repeat)) - np.repeat(np.cumsum(lanes) - lanes, lanes)
        start, stop = ((ix0, ix1) if horizontal else (iy0, iy1))
        steps = np.zeros((ny, nx))
        if horizontal:
            np.add.at(steps, (lane, start[mine][repeat]), 1)
            np.add.at(steps, (lane, stop[mine][repeat] - 1), -1)
            edge_use = np.cumsum(steps, axis=1)[:, :-1]
        else:
            np.add.at(steps, (start[mine][repeat], lane), 1)
            np.add.at(steps, (stop[mine][repeat] - 1, lane), -1)
            edge_use = np.cumsum(steps, axis=0)[:-1, :]
        edge_room = np.floor(edge_capacity[layer] + 1e-9)
        edge_figures[layer] = (edge_use, edge_room)
        # where the edges over their reduced capacity lie: the edge between gcells (j, i) and the next one
        for j, i in zip(*np.nonzero(edge_use > edge_room)):
            if horizontal:
                at = (x_edges[i + 1], (y_edges[j] + y_edges[j + 1]) / 2)
            else:
                at = ((x_edges[i] + x_edges[i + 1]) / 2, y_edges[j + 1])
            over_edges.append((layer, at, int(edge_use[j, i]), int(edge_room[j, i])))
        figures[layer] = {
            "gcells_over": int(np.sum(occupancy[index[layer]] > capacity[layer] + 1e-9)),
            "edges_over": int(np.sum(edge_use > edge_room)),
            "capacity": float(edge_room.sum()),
            "demand": int(edge_use.sum()),
        }

    # Colour each gcell by the fuller of its edges, in the direction of the layers that cross them, with the
    # layers of one direction summed: wires crossing the edge over its reduced capacity, as the router counts.
    ratio = np.zeros((ny, nx))
    for wanted in ("HORIZONTAL", "VERTICAL"):
        mine = [layer for layer in signal_layers if direction[layer] == wanted]
        use = sum(edge_figures[layer][0] for layer in mine)
        room = sum(edge_figures[layer][1] for layer in mine)
        part = np.where(room > 1e-6, use / np.maximum(room, 1e-6), np.where(use > 0, np.inf, 0.0))
        cell = np.zeros((ny, nx))
        if wanted == "HORIZONTAL":
            cell[:, :-1] = np.maximum(cell[:, :-1], part)
            cell[:, 1:] = np.maximum(cell[:, 1:], part)
        else:
            cell[:-1, :] = np.maximum(cell[:-1, :], part)
            cell[1:, :] = np.maximum(cell[1:, :], part)
        ratio = np.maximum(ratio, cell)

    # crop to the core
    first_x, last_x = (int(value[0]) for value in index_range(np.array([core[0]]), np.array([core[2]]), x_edges))
    first_y, last_y = (int(value[0]) for value in index_range(np.array([core[1]]), np.array([core[3]]), y_edges))
    window = ratio[first_y:last_y, first_x:last_x]

    # Rank the gcells that macros cover less than half, because the pin rows along the macro edges keep
    # little capacity and read several times over it.
    open_window = np.where(covered[first_y:last_y, first_x:last_x] < 0.5, window, -1.0)
    worst = []
    for flat in np.argsort(open_window, axis=None)[::-1][:8]:
        row, column = divmod(int(flat), window.shape[1])
        j, i = row + first_y, column + first_x
        worst.append((float(window[row, column]), ((x_edges[i] + x_edges[i + 1]) / 2, (y_edges[j] + y_edges[j + 1]) / 2)))
    figures["worst"] = worst
    figures["over_edges"] = over_edges
    figures["open_over"] = int(np.sum(open_window > 1.0))
    figures["open_gcells"] = int(np.sum(open_window >= 0.0))

    picture = draw(window, boxes, x_edges[first_x:last_x + 1], y_edges[first_y:last_y + 1])
    return picture, figures


# Colour stops of the usage ratio: blue up to 50%, then green, yellow, and red from 100% on.
STOPS = [(0.0, (25, 35, 95)), (0.5, (45, 95, 250)), (0.67, (40, 190, 70)), (0.83, (245, 225, 40)), (1.0, (225, 30, 30))]


def colour(ratio):
    clipped = np.clip(np.nan_to_num(ratio, posinf=2.0), 0.0, 1.0)
    positions = [stop for stop, _ in STOPS]
    return np.stack([np.interp(clipped, positions, [rgb[channel] for _, rgb in STOPS]) for channel in range(3)],
                    axis=-1).astype(np.uint8)


# a font of 3 x 5 dots for the labels
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "%": "101001010100101", "A": "010101111101101",
    "B": "110101110101110", "E": "111100110100111", "G": "111100101101111", "L": "100100100100111",
    "P": "110101110100100", "T": "111010010010010", "X": "101101010101101", ".": "000000000000010",
}


def write_text(image, x, y, string, scale, rgb):
    for character in string:
        for bit, value in enumerate(GLYPHS[character]):
            if value == "1":
                row, column = divmod(bit, 3)
                image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = rgb
        x += 4 * scale


def draw(window, boxes, x_edges, y_edges):
    rows, columns = window.shape
    block = max(1, round(1000 / columns))
    image = np.zeros((rows * block + 14 * block, columns * block, 3), dtype=np.uint8)
    white = (255, 255, 255)
    scale = max(1, block // 2)

    # paint the gcells, north up
    image[:rows * block] = np.repeat(np.repeat(colour(window)[::-1], block, axis=0), block, axis=1)

    # outline and name the macros
    def to_x(value):
        i = int(np.clip(np.searchsorted(x_edges, value, side="right") - 1, 0, columns - 1))
        return int(round((i + (value - x_edges[i]) / (x_edges[i + 1] - x_edges[i])) * block))

    def to_y(value):
        j = int(np.clip(np.searchsorted(y_edges, value, side="right") - 1, 0, rows - 1))
        return rows * block - int(round((j + (value - y_edges[j]) / (y_edges[j + 1] - y_edges[j])) * block))

    for label, box in boxes.items():
        left, right = max(0, to_x(box[0])), min(columns * block - 1, to_x(box[2]))
        top, bottom = max(0, to_y(box[3])), min(rows * block - 1, to_y(box[1]))
        image[top, left:right + 1] = white
        image[bottom, left:right + 1] = white
        image[top:bottom + 1, left] = white
        image[top:bottom + 1, right] = white
        write_text(image, left + 2 * block, top + 2 * block, label, scale, white)

    # draw the legend strip, a colour bar from 0 to 125% with marks at 0, 50 and 100%
    base = rows * block + 2 * block
    bar = columns * block // 2
    image[base:base + 4 * block, 2 * block:2 * block + bar] = colour(np.linspace(0.0, 1.25, bar))[None, :, :]
    for mark in (0.0, 0.5, 1.0):
        x = 2 * block + int(mark / 1.25 * (bar - 1))
        image[base + 4 * block:base + 5 * block, x] = white
        write_text(image, x, base + 6 * block, f"{mark:.0%}", scale, white)
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    try:
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))
    except OSError as error:
        raise Failure(f"cannot write {path}: {error.strerror}")


def record(arguments):
    lines = []
    out = lines.append

    # read the inputs
    settings = read_settings(arguments.settings)
    layers, masters, site = read_lef(arguments.lef)
    progress(f"read {len(masters)} LEF masters")
    design = read_def(arguments.def_file, masters)
    dbu, components, die = design["dbu"], design["components"], design["die"]
    progress(f"read {len(components)} components and {len(design['nets'])} nets from {arguments.def_file}")
    log_text = read_file(arguments.log, "global route log")
    span = re.fullmatch(r"Metal(\d+)-Metal(\d+)", settings["signal_layers"][0])
    if not span:
        raise Failure(f"signal_layers {settings['signal_layers'][0]} is not a range of Metal layers")
    signal_layers = [f"Metal{number}" for number in range(int(span.group(1)), int(span.group(2)) + 1)]
    for layer in signal_layers:
        if layers.get(layer, {}).get("direction") not in ("HORIZONTAL", "VERTICAL"):
            raise Failure(f"the LEF views give no direction for {layer}")
    direction = {layer: layers[layer]["direction"] for layer in signal_layers}
    guide_layers = [name for name, layer in layers.items() if layer["routing"]]
    net_names, guides = read_guides(arguments.guides, guide_layers)
    progress(f"read {len(guides['net'])} guide boxes of {len(net_names)} nets from {arguments.guides}")

    # take the macros, and the core from the rows and macros
    boxes, blocked_layers = find_macros(components, masters, signal_layers, arguments.def_file)
    row_height = round(site[1] * dbu)
    site_width = design["rows"][0][3]
    rows = design["rows"]
    core = (min([x for x, _, _, _ in rows] + [box[0] for box in boxes.values()]),
            min([y for _, y, _, _ in rows] + [box[1] for box in boxes.values()]),
            max([x + count * step for x, _, count, step in rows] + [box[2] for box in boxes.values()]),
            max([y + row_height for _, y, _, _ in rows] + [box[3] for box in boxes.values()]))

    def show_box(box):
        return "({:.2f}, {:.2f}) - ({:.2f}, {:.2f})".format(*(um(value, dbu) for value in box))

    out("floorplan record")
    out("")
    out(f"layout: {arguments.def_file}")
    out(f"guides: {arguments.guides}")
    out(f"settings: {' '.join(arguments.settings)}")
    out(f"die {show_box(die)} um, core {show_box(core)} um")
    out("")
    out("macros (um)")
    for label, box in boxes.items():
        out(f"  {label:6} {show_box(box)}")
    out("")

    # A. regions
    regions = region_boxes(boxes, core)
    region_names = [name for name, _ in regions] + ["elsewhere"]
    # Regions are measured on the placement where one is given, before the clock tree, port and hold buffers,
    # as the placer saw them.
    region_design = read_def(arguments.placed_def, masters) if arguments.placed_def else design
    region_file = arguments.placed_def or arguments.def_file
    row_area, cell_area, registers = measure_regions(region_design, masters, regions, core, site_width, row_height)
    target = float(settings["place_density"][0])
    out("A. regions")
    out("")
    out(f"measured on {region_file}")
    out("Density is the standard-cell area whose centre lies in the region over the row area in it, against the")
    out(f"placer's target of {target:.2f}. Fill, decap and tap cells are left out. A place that two region boxes")
    out("hold belongs to the region listed first.")
    out("")
    out(f"{'region':30} {'box (um)':42} {'rows um2':>10} {'cells um2':>10} {'density':>8} {'regs':>6}")
    over = []
    for index, name in enumerate(region_names):
        box = show_box(regions[index][1]) if index < len(regions) else ""
        density = cell_area[index] / row_area[index] if row_area[index] else 0.0
        if density > target:
            over.append(name)
        out(f"{name:30} {box:42} {row_area[index]:10,.0f} {cell_area[index]:10,.0f} {density:8.3f} "
            f"{sum(registers[index].values()):6}{' over' if density > target else ''}")
    out(f"{'total':30} {'':42} {row_area.sum():10,.0f} {cell_area.sum():10,.0f} {cell_area.sum() / row_area.sum():8.3f} "
        f"{sum(sum(counter.values()) for counter in registers):6}")
    out("")
    out("registers by module")
    for index, name in enumerate(region_names):
        if registers[index]:
            out(f"  {name}: " + ", ".join(f"{prefix} {count}" for prefix, count in registers[index].most_common()))
    out("")
    progress(f"regions measured, over the placer's density: {', '.join(over) or 'none'}")

    # B. cuts
    grid = gcell_grid(guides, die, design["gcellgrid"])
    pitch = {"VERTICAL": round(float(settings["track_pitch_x"][0]) * dbu),
             "HORIZONTAL": round(float(settings["track_pitch_y"][0]) * dbu)}
    adjustment = dict(zip(settings["route_adjustments"][::2], map(float, settings["route_adjustments"][1::2])))
    strap_share = 2 * float(settings["macro_strap_width"][0]) / float(settings["macro_strap_pitch"][0])
    direct, buffered, template_registers = template_nets(design, masters)
    is_template = np.array([name in direct or name in buffered for name in net_names])

    out("B. cuts")
    out("")
    out(f"gcells {um(grid['X']['step'], dbu):.2f} x {um(grid['Y']['step'], dbu):.2f} um from the guides, "
        f"{len(grid['X']['edges']) - 1} x {len(grid['Y']['edges']) - 1} from the die's lower left")
    for axis in ("X", "Y"):
        written = grid[axis]["def"]
        if written and (written[2] != grid[axis]["step"] or written[1] != len(grid[axis]["edges"]) - 1):
            out(f"  note: the DEF's GCELLGRID {axis} (origin, count, step) is {written}, not the guides' grid")
        if grid[axis]["off_grid"]:
            out(f"  note: {grid[axis]['off_grid']} guide boxes start off the gcell grid in {axis}")
    out(f"tracks: {um(pitch['VERTICAL'], dbu):.2f} um in x on vertical layers, {um(pitch['HORIZONTAL'], dbu):.2f} um in y "
        "on horizontal ones, reduced by " + ", ".join(f"{layer} {share:.2f}" for layer, share in adjustment.items()))
    out(f"macros block {', '.join(sorted(blocked_layers))}, and over a macro its grid's two straps per pitch take "
        f"{strap_share:.0%} of the other layers' tracks")
    out(f"template nets: {len(direct)} on the Q pins of {template_registers} template registers, "
        f"and {len(buffered)} more that repair buffers drive from them")
    out("")
    out("A net crosses the line where one of its guide boxes on a crossing layer spans it and has its centre along the")
    out("line within the line's extent. Each box goes to the segment that it overlaps most, or on a layer that the")
    out("macros block, to an open segment wherever it reaches one. Crossings count boxes, nets count each net once.")
    out("")

    tightest = []
    for name, orientation, position, low, high in cut_lines(boxes, core, die, grid):
        crossing = [layer for layer in signal_layers if (direction[layer] == "VERTICAL") == (orientation == "horizontal")]
        segments = cut_segments(orientation, position, low, high, boxes, core, max(pitch.values()))
        owners = {layer: cross_segments(guides, guide_layers.index(layer), orientation, position, low, high, segments,
                                        layer in blocked_layers) for layer in crossing}
        axis = "y" if orientation == "horizontal" else "x"
        out(f"{name}: {orientation} line at {axis} = {um(position, dbu):.2f} um, from {um(low, dbu):.2f} to {um(high, dbu):.2f} um")
        out(f"  {'segment (um)':20} {'over':26} " + " ".join(f"{layer + ' tracks/reduced/crossings':>30}" for layer in crossing)
            + f" {'use':>6} {'nets':>6} {'templ':>6}")
        line_reduced, line_crossings, line_nets = 0.0, 0, set()
        for number, (begin, end, label) in enumerate(segments):
            where = segment_name(segments, number, position, orientation, regions, core)
            columns, reduced_sum, crossing_sum, nets = [], 0.0, 0, set()
            for layer in crossing:
                tracks = (end - begin) // pitch[direction[layer]]
                if label is not None:
                    tracks = 0 if layer in blocked_layers else int(tracks * (1 - strap_share))
                reduced = tracks * (1 - adjustment.get(layer, 0.0))
                selected = owners[layer][number]
                nets |= set(guides["net"][selected].tolist())
                columns.append(f"{tracks:>10} {reduced:>9.0f} {len(selected):>9}")
                reduced_sum += reduced
                crossing_sum += len(selected)
            use = f"{crossing_sum / reduced_sum:6.0%}" if reduced_sum else ("   n/a" if not crossing_sum else "  full")
            extent = f"{um(begin, dbu):.1f}-{um(end, dbu):.1f}"
            out(f"  {extent:20} {where:26} " + " ".join(f"{column:>30}" for column in columns)
                + f" {use} {len(nets):6} {sum(1 for net in nets if is_template[net]):6}")
            if reduced_sum:
                tightest.append((crossing_sum / reduced_sum, f"{name}, {where} ({extent} um)"))
            line_reduced += reduced_sum
            line_crossings += crossing_sum
            line_nets |= nets
        use = f"{line_crossings / line_reduced:.0%}" if line_reduced else "n/a"
        out(f"  whole line: {line_reduced:.0f} reduced tracks, {line_crossings} crossings ({use}), "
            f"{len(line_nets)} nets, {sum(1 for net in line_nets if is_template[net])} template nets")
        out("")
    tightest.sort(reverse=True)
    out("tightest open segments")
    for ratio, where in tightest[:4]:
        out(f"  {ratio:4.0%}  {where}")
    out("")
    progress(f"cuts measured, tightest segment {tightest[0][1]} at {tightest[0][0]:.0%}")

    # C. congestion
    picture, congestion = congestion_map(guides, guide_layers, signal_layers, direction, grid, boxes, core,
                                         blocked_layers, strap_share, adjustment, pitch)
    write_png(arguments.picture, picture)
    progress(f"picture {picture.shape[1]} x {picture.shape[0]} px")
    tool = tool_congestion(log_text)
    out("C. congestion")
    out("")
    out(f"picture: {arguments.picture}, {picture.shape[1]} x {picture.shape[0]} px, one block per gcell of the core")
    out("Each gcell is coloured by the fuller of its edges: the wire boxes that cross the edge along their layer over")
    out("the edge's reduced capacity, the layers of one direction taken together, as the router counts demand:")
    out("blue under 50%, then green and yellow, red at 100% and over.")
    out("Macros are outlined in white.")
    out("")
    out(f"{'layer':8} {'gcells over':>12} {'edges over':>11} {'edges over (tool)':>18} {'capacity':>10} "
        f"{'capacity (tool)':>16} {'demand':>8} {'demand (tool)':>14}")
    for layer in signal_layers:
        figures, reference = congestion[layer], tool.get(layer, {})
        out(f"{layer:8} {figures['gcells_over']:12} {figures['edges_over']:11} {reference.get('total', 'n/a'):>18} "
            f"{figures['capacity']:10.0f} {reference.get('resource', 'n/a'):>16} {figures['demand']:8} "
            f"{reference.get('demand', 'n/a'):>14}")
    if "Total" in tool:
        out(f"router: max H {tool['Total']['max_h']}, max V {tool['Total']['max_v']}, "
            f"{tool['Total']['total']} gcell edges over capacity in all")
    else:
        out(f"router: no congestion table in {arguments.log}")
    out("")
    out("Gcells over count every net that has a guide box on the layer in the gcell. That takes in the boxes that")
    out("only hold a via or a pin and both ends of every wire, and counts a whole track for each, so it reads far")
    out("above the router. Edges over count only the wire boxes that cross a gcell edge, as the router counts its")
    out("demand, so that column stays near the router's own figure.")
    out("")
    out("edges over their reduced capacity, from the guides: layer, the middle of the edge, wires across it over")
    out("its tracks")
    for layer, at, use, room in congestion["over_edges"]:
        where = next((name for name, box in regions if inside(at, box)), "elsewhere")
        out(f"  {layer:8} ({um(at[0], dbu):8.1f}, {um(at[1], dbu):8.1f}) um  {use} over {room}  {where}")
    if not congestion["over_edges"]:
        out("  none")
    out("")
    out(f"{congestion['open_over']} of the {congestion['open_gcells']} gcells of the core that macros cover less than "
        "half have an edge over 100% in one direction, the layers of that direction together. The worst of them:")
    for ratio, centre in congestion["worst"]:
        where = next((name for name, box in regions if inside(centre, box)), "elsewhere")
        out(f"  {ratio:5.0%} at ({um(centre[0], dbu):.1f}, {um(centre[1], dbu):.1f}) um, {where}")
    out("")
    progress("congestion mapped")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Region densities, nets across cuts and congestion of a placed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--placed-def", help="placed DEF for the region densities; default the --def")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--log", required=True, help="log of the global route, for its congestion table")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("lef", nargs="+")
    arguments = parser.parse_args()
    try:
        report = record(arguments)
        with open(arguments.report, "w") as handle:
            handle.write(report)
    except (Failure, OSError) as failure:
        print(f"FAIL {failure}")
        return 1
    progress(f"wrote {arguments.report} and {arguments.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
