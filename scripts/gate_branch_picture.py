#!/usr/bin/env python3
# Picture of the clock gate branches

import argparse
import colorsys
import csv
import os
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    print("FAIL gate_branch_picture: no klayout module in this Python; run it with $PYTHON_EXE")
    sys.exit(1)

# Wires are drawn this wide, so that a branch shows at about 2.5 um a pixel.
DRAWN_WIDTH_UM = 3.0
LEGEND_ROWS = 5
LEGEND_ROW_UM = 70.0


def fail(message):
    print(f"FAIL gate_branch_picture: {message}")
    sys.exit(1)


def read_rows(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        for line, row in enumerate(reader, start=2):
            try:
                rows.append({column: kind(row[column]) for column, kind in columns.items()})
            except (KeyError, TypeError, ValueError):
                fail(f"{path}:{line} cannot be read")
    if not rows:
        fail(f"{path} lists nothing")
    return rows


def short_name(group):
    name = group.removeprefix("u_core.").removesuffix(".u_cell").removesuffix(".u_gate").removesuffix("_gate")
    return name.replace("gen_stage_gate", "stage").replace("u_registers.g_template", "template").replace("u_", "")


def colour(index, count, pale):
    hue = (index * 0.618034) % 1.0
    red, green, blue = colorsys.hsv_to_rgb(hue, 0.18 if pale else 0.9, 0.92 if pale else 0.8)
    return (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)


def main():
    parser = argparse.ArgumentParser(description="Draw the clock nets below the gates, a colour for each branch.")
    parser.add_argument("--tree", required=True, help="folder of scripts/gate_branches.tcl's tables")
    parser.add_argument("--gates", required=True, help="gates.tsv of scripts/gate_branches.py")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--legend", type=int, default=10, help="branches named in the legend, largest wire first")
    arguments = parser.parse_args()

    outline = read_rows(os.path.join(arguments.tree, "outline.tsv"),
                        {"kind": str, "name": str, "x0_um": float, "y0_um": float, "x1_um": float, "y1_um": float})
    wires = read_rows(os.path.join(arguments.tree, "wires.tsv"),
                      {"group": str, "x0_um": float, "y0_um": float, "x1_um": float, "y1_um": float})
    gates = read_rows(arguments.gates, {"class": str, "group": str, "wire_um": float})
    print(f"gate_branch_picture: {len(wires)} wire pieces of {len(gates)} branches, {len(outline)} outlines")

    # Give the core branches strong colours and the template branches pale ones, largest wire first.
    order = sorted(gates, key=lambda row: (row["class"] != "core", -row["wire_um"]))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gate_branches")
    layers = {}
    colours = {}
    for index, row in enumerate(order):
        layers[row["group"]] = layout.layer(100 + index, 0)
        colours[row["group"]] = colour(index, len(order), row["class"] != "core")

    # Draw the outlines
    outline_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    die = next((row for row in outline if row["kind"] == "die"), None)
    if die is None:
        fail("the outline has no die")
    for row in outline:
        box = db.DBox(row["x0_um"], row["y0_um"], row["x1_um"], row["y1_um"])
        top.shapes(macro_layer if row["kind"] == "macro" else outline_layer).insert(box)

    # Draw the wires of each branch
    half = DRAWN_WIDTH_UM / 2
    for row in wires:
        if row["group"] not in layers:
            fail(f"wires of {row['group']}, which gates.tsv does not list")
        box = db.DBox(row["x0_um"], row["y0_um"], row["x1_um"], row["y1_um"])
        centre = box.center()
        if box.width() >= box.height():
            box = db.DBox(box.left, centre.y - half, box.right, centre.y + half)
        else:
            box = db.DBox(centre.x - half, box.bottom, centre.x + half, box.top)
        top.shapes(layers[row["group"]]).insert(box)

    # Name the largest branches under the die, in two columns
    text_layer = layout.layer(3, 0)
    largest = sorted(gates, key=lambda row: -row["wire_um"])[:arguments.legend]
    column_width = (die["x1_um"] - die["x0_um"]) / 2
    for index, row in enumerate(largest):
        left = die["x0_um"] + 20.0 + (index // LEGEND_ROWS) * column_width
        y = die["y0_um"] - (index % LEGEND_ROWS + 1) * LEGEND_ROW_UM
        top.shapes(layers[row["group"]]).insert(db.DBox(left, y - 15.0, left + 80.0, y + 15.0))
        label = f"{short_name(row['group'])}, {row['wire_um'] / 1000:.1f} mm of wire"
        top.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DTrans.R0, left + 110.0, y - 12.0)))
    bottom = die["y0_um"] - (LEGEND_ROWS + 1) * LEGEND_ROW_UM

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    # The text layer is drawn white and its strings in the text colour, which hides the mark at each origin.
    styles = [(outline_layer, 0x000000, 1), (macro_layer, 0x909090, 1), (text_layer, 0xffffff, 1)]
    styles += [(layers[row["group"]], colours[row["group"]], 0) for row in order]
    for layer, rgb, dither in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = rgb
        node.frame_color = rgb
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    frame = db.DBox(die["x0_um"] - 20.0, bottom, die["x1_um"] + 20.0, die["y1_um"] + 20.0)
    view.zoom_box(frame)
    height = round(arguments.width * frame.height() / frame.width())
    view.save_image(arguments.output, arguments.width, height)
    if not os.path.isfile(arguments.output):
        fail(f"{arguments.output} was not written")
    print(f"gate_branch_picture: wrote {arguments.output}, {arguments.width} x {height} px")


if __name__ == "__main__":
    main()
