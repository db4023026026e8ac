#!/usr/bin/env python3
"""Congestion map of a global route."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Layers of the picture and their colours
OUTLINE, MACRO, KEEPOUT = (1, 0), (2, 0), (3, 0)
LEVELS = [(1, (10, 0), 0xf0d000), (2, (11, 0), 0xff8000), (4, (12, 0), 0xe00000)]


def read_views(path):
    views = {}
    for line in open(path):
        words = line.split(None, 2)
        if len(words) == 3 and words[0] == "set":
            views[words[1]] = words[2].strip().strip("{}").split()
    return views


def macro_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Die box, placed macros and placement blockages, in um."""
    dbu, die, macros, blockages, section = 1000.0, None, [], [], None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            die = [float(n) / dbu for n in re.findall(r"-?\d+", line)][:4]
        elif words[0] in ("COMPONENTS", "BLOCKAGES") and len(words) > 1:
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and words[2] in sizes:
            found = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            x, y = float(found.group(1)) / dbu, float(found.group(2)) / dbu
            width, height = sizes[words[2]]
            if found.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, x + width, y + height))
        elif section == "BLOCKAGES" and "RECT" in words:
            numbers = [float(n) / dbu for n in re.findall(r"-?\d+", line.split("RECT")[1])]
            blockages.append(tuple(numbers[:4]))
    return die, macros, blockages


def read_congestion(path):
    """Each crowded gcell with its overflow in tracks."""
    cells, overflow = [], 0
    for line in open(path):
        found = re.search(r"congestion:(\d+)", line)
        if found:
            overflow = int(found.group(1))
        found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if found:
            cells.append((overflow, *(float(value) for value in found.groups())))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True, help="views file of the technology setup")
    parser.add_argument("--congestion", required=True, help="congestion report of the global route")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    options = parser.parse_args()

    views = read_views(options.views)
    die, macros, blockages = read_def(options.def_file, macro_sizes(views["macro_lefs"]))
    cells = read_congestion(options.congestion)

    # Draw die, macros, keep-out and crowded gcells
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")

    def draw(layer, box):
        top.shapes(layout.layer(*layer)).insert(db.DBox(*box))

    draw(OUTLINE, die)
    for box in macros:
        draw(MACRO, box)
    for box in blockages:
        draw(KEEPOUT, box)
    for overflow, *box in cells:
        layer = [layer for least, layer, _ in LEVELS if overflow >= least][-1]
        draw(layer, box)
    print(f"congestion: {len(cells)} crowded gcells, {sum(cell[0] for cell in cells)} tracks over", flush=True)

    # Render
    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("congestion").cell_index(), index)
    colours = {OUTLINE: (0x404040, 0), MACRO: (0x4060c0, 0x4060c0), KEEPOUT: (0x808080, 0x808080)}
    colours.update({layer: (colour, colour) for _, layer, colour in LEVELS})
    for (layer, datatype), (frame, fill) in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@{index + 1}"
        properties.frame_color = frame
        properties.fill_color = fill or 0xffffff
        properties.dither_pattern = 0 if fill else 1
        properties.width = 2
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = round(options.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(options.out, options.width, height)
    print(f"congestion: wrote {options.out}", flush=True)


if __name__ == "__main__":
    main()
