#!/usr/bin/env python3
"""Placed tile with its units told apart: unit_picture.py BOXES PNG [WIDTH]"""
import sys

import klayout.db as db
import klayout.lay as lay

# Unit of a cell path, and its colour
UNITS = (
    ("u_aligner", "block aligner", 0x1F77B4),
    ("u_classifier", "ordered-set classifier", 0xFF7F0E),
    ("u_tracker", "lane field tracker", 0x2CA02C),
    ("u_builder", "record builder", 0xD62728),
    ("u_merge_queue", "merge queue", 0x9467BD),
    ("u_lane", "lane input registers", 0x8C564B),
)
OTHER = ("tile", "tile registers, buffers, clock tree", 0x7F7F7F)
PIN_GROUPS = (
    ("lane_", "lane data in", 0x17BECF),
    ("record_", "records out", 0xE377C2),
    ("timestamp", "timestamp in", 0xBCBD22),
    ("tracker_", "tracker reports out", 0x000000),
)


def unit_of(path):
    for key, label, colour in UNITS:
        if key in path:
            return key
    return OTHER[0]


def lane_of(path):
    if "g_lane[" in path:
        return int(path.split("g_lane[", 1)[1].split("]", 1)[0])
    return None


def main():
    if len(sys.argv) < 3:
        print("usage: unit_picture.py BOXES PNG [WIDTH]")
        return 2
    boxes, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ltssm_tile_units")
    layers = {}
    for number, (key, label, colour) in enumerate(UNITS + (OTHER,)):
        layers[key] = (layout.layer(number + 1, 0, label), colour)
    for number, (key, label, colour) in enumerate(PIN_GROUPS):
        layers[key] = (layout.layer(number + 20, 0, label), colour)
    outline = layout.layer(30, 0, "outline")
    text = layout.layer(31, 0, "labels")

    # Draw the cells, the pins and the outline
    centres = {}
    cells = 0
    with open(boxes) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "die":
                x0, y0, x1, y1 = map(float, fields[1:5])
                top.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
                die = (x0, y0, x1, y1)
            elif fields[0] == "pin":
                group = next((key for key, label, colour in PIN_GROUPS if fields[1].startswith(key)), None)
                if group is None:
                    continue
                x0, y0, x1, y1 = map(float, fields[2:6])
                # Pins are thin: draw them as 1.5 um marks reaching into the tile
                top.shapes(layers[group][0]).insert(db.DBox(x0 - 0.1, y1 - 1.5, x1 + 0.1, y1))
            elif fields[0] == "cell":
                path = fields[1].replace("\\", "")
                x0, y0, x1, y1 = map(float, fields[3:7])
                unit = unit_of(path)
                top.shapes(layers[unit][0]).insert(db.DBox(x0, y0, x1, y1))
                lane = lane_of(path)
                if unit != OTHER[0]:
                    key = (unit, lane)
                    sums = centres.setdefault(key, [0.0, 0.0, 0])
                    sums[0] += (x0 + x1) / 2
                    sums[1] += (y0 + y1) / 2
                    sums[2] += 1
                cells += 1
            else:
                print(f"unit_picture: FAIL (unreadable line {line.strip()!r} in {boxes})")
                return 1
    if cells == 0:
        print(f"unit_picture: FAIL (no cells in {boxes})")
        return 1

    # Label each unit of each lane at its centre
    names = {key: label for key, label, colour in UNITS}
    for (unit, lane), (sum_x, sum_y, count) in centres.items():
        if count < 20:
            continue
        label = names[unit] if lane is None else f"{names[unit]} {lane}"
        top.shapes(text).insert(db.DText(label, db.DTrans(sum_x / count, sum_y / count)))

    # Add a legend under the outline
    row_y = die[1] - 3.0
    column_x = die[0]
    for key, label, colour in UNITS + (OTHER,) + PIN_GROUPS:
        top.shapes(layers[key][0]).insert(db.DBox(column_x, row_y, column_x + 2.0, row_y + 2.0))
        top.shapes(text).insert(db.DText(label, db.DTrans(column_x + 2.5, row_y + 1.0)))
        column_x += 3.0 + 1.0 * len(label)
        if column_x > die[2] - 20:
            column_x = die[0]
            row_y -= 3.0

    # Render with one colour per unit
    view = lay.LayoutView()
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = top.name
    for key, (layer, colour) in layers.items():
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.name = info.name
        view.insert_layer(view.end_layers(), node)
    for layer, colour, pattern in ((outline, 0x000000, 1), (text, 0x000000, 1)):
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color = colour
        node.fill_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "1.6")
    view.max_hier()
    box = db.DBox(die[0] - 1, row_y - 1, die[2] + 1, die[3] + 1)
    height = int(width * box.height() / box.width())
    view.resize(width, height)
    view.zoom_box(box)
    view.save_image(png, width, height)
    print(f"unit_picture: wrote {png} ({width} x {height}) with {cells} cells from {boxes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
