#!/usr/bin/env python3
"""Floorplan picture of the routed block."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

BACKGROUND = 0xffffff
TEXT = 0x202020
PIN_COLOURS = [0xd62728, 0x1f77b4, 0x2ca02c, 0x9467bd, 0xff7f0e, 0x8c564b, 0x17becf, 0xe377c2]
WIRE_COLOURS = {"M5": 0xe9c9c9, "M6": 0xc9d6ea, "M7": 0xd9e6c9}


def fail(message):
    sys.exit(f"layout_picture: {message}")


def read_views(path):
    """Variables of the technology setup's views file."""
    views = {}
    for line in open(path):
        words = line.split(None, 2)
        if len(words) == 3 and words[0] == "set":
            views[words[1]] = words[2].strip().strip("{}").split()
    return views


def lef_classes(paths):
    classes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words and words[0] == "CLASS":
                classes[name] = words[1:]
                name = None
    return classes


def layer_range(names):
    """M1, M2, M3, M4 as M1-M4."""
    numbers = sorted(int(name[1:]) for name in names if re.fullmatch(r"M\d+", name))
    if not numbers:
        return ", ".join(sorted(names))
    if numbers == list(range(numbers[0], numbers[-1] + 1)) and len(numbers) > 1:
        return f"M{numbers[0]}-M{numbers[-1]}"
    return ", ".join(f"M{number}" for number in numbers)


def render(picture, cell, styles, view_box, out, width):
    """Draw the picture's layers, the last on top, and return the image height."""
    view = lay.LayoutView()
    index = view.create_layout(False)
    view.cellview(index).layout().assign(picture)
    view.select_cell(view.cellview(index).layout().cell(cell).cell_index(), index)
    for layer, frame, fill, dither, line_width in styles:
        properties = lay.LayerPropertiesNode()
        info = picture.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.max_hier()
    height = round(width * view_box.height() / view_box.width())
    view.save_image_with_options(out, width, height, 0, 2, 0, view_box, False)
    return height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True, help="views file of the technology setup")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--mark", help="name prefix of cells drawn as marks, one for each cluster")
    parser.add_argument("--mark-size", type=float, default=5.0, help="side of a cluster's mark, in um")
    options = parser.parse_args()

    # Read the routed DEF without the supply mesh
    views = read_views(options.views)
    lefs = views["tech_lef"] + views["cell_lefs"] + views["macro_lefs"]
    classes = lef_classes(lefs)
    reading = db.LoadLayoutOptions()
    lefdef = reading.lefdef_config
    lefdef.lef_files = lefs
    # Build every cell from its LEF, since no cell GDS is read
    lefdef.macro_resolution_mode = 1
    lefdef.instance_property_name = 1
    lefdef.pin_property_name = 1
    lefdef.produce_special_routing = False
    lefdef.produce_lef_pins = False
    lefdef.produce_obstructions = False
    lefdef.produce_via_geometry = False
    lefdef.produce_labels = False
    lefdef.produce_lef_labels = False
    lefdef.produce_cell_outlines = True
    lefdef.produce_placement_blockages = True
    lefdef.produce_blockages = True
    lefdef.produce_pins = True
    lefdef.produce_routing = True
    layout = db.Layout()
    layout.read(options.def_file, reading)
    top = layout.top_cell()
    layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    print(f"layout_picture: read {top.name} from {options.def_file}", flush=True)

    # Take the die from the top cell's outline
    outline = layers.get("OUTLINE")
    if outline is None or top.shapes(outline).is_empty():
        fail("no die area in the DEF")
    die = db.Region(top.shapes(outline)).bbox().to_dtype(layout.dbu)

    # Sort the instances into macros and standard cells, and collect the marked clusters
    macros, cells, count = [], db.Region(), 0
    clusters = {}
    for instance in top.each_inst():
        kind = classes.get(instance.cell.name)
        if kind is None:
            continue
        name = str(instance.property(1))
        if options.mark and name.startswith(options.mark):
            cluster = name[len(options.mark):].split("_")[0]
            clusters.setdefault(cluster, db.DBox())
            clusters[cluster] += instance.dbbox()
        if kind[0] == "BLOCK":
            macros.append((instance.property(1), instance.dbbox()))
        elif kind[0] == "CORE" and kind[1:2] not in (["SPACER"], ["WELLTAP"]):
            cells.insert(instance.bbox())
            count += 1
    if not macros:
        fail("no macros placed")
    cells.merge()
    print(f"layout_picture: {len(macros)} macros, {count} standard cells of "
          f"{cells.area() * layout.dbu ** 2:.0f} um2", flush=True)

    # Collect blockages by region, with the layers each one blocks
    blocked = db.Region()
    blockages = {}
    for name, index in layers.items():
        if name == "PLACEMENT_BLK" or name.endswith(".BLK"):
            region = db.Region(top.shapes(index))
            blocked += region
            blockages[name.split(".")[0] if name.endswith(".BLK") else "cells"] = region
    blocked.merge()
    print(f"layout_picture: {blocked.count()} blocked areas", flush=True)

    # Collect edge pins by interface, named by their prefix
    pins = {}
    edge = die.enlarged(-0.01, -0.01)
    for name, index in layers.items():
        if not name.endswith(".PIN"):
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if edge.contains(box.p1) and edge.contains(box.p2):
                continue
            port = str(shape.property(1))
            pins.setdefault(re.split(r"[_\[]", port)[0], {}).setdefault(port, []).append(box)
    if not pins:
        fail("no pins on the die edge")

    # Draw the picture in a layout of its own
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell("layout")
    styles = []

    def add_layer(name, frame, fill, dither=0, width=1, regions=()):
        index = picture.layer(db.LayerInfo(len(styles) + 1, 0, name))
        for region in regions:
            canvas.shapes(index).insert(region)
        styles.append((index, frame, fill, dither, width))
        return index

    def text(string, height, centre, width=None):
        generator = db.TextGenerator.default_generator()
        region = generator.text(string, picture.dbu, height / generator.dheight())
        if width and region.bbox().width() * picture.dbu > width:
            scale = width / (region.bbox().width() * picture.dbu)
            region = generator.text(string, picture.dbu, scale * height / generator.dheight())
        box = region.bbox()
        position = db.DPoint(*centre).to_itype(picture.dbu) - box.center()
        return region.moved(position.x, position.y)

    def dbox(box):
        return db.Region(box.to_itype(picture.dbu))

    add_layer("die", 0x404040, BACKGROUND, 1, 1, [dbox(die)])
    bank_area = db.Region()
    for _, box in macros:
        bank_area += dbox(box)
    add_layer("banks", 0x2c5aa0, 0xdde6f2, 0, 2, [bank_area])
    for name in ("M5", "M6", "M7"):
        if name in layers:
            add_layer(name, WIRE_COLOURS[name], WIRE_COLOURS[name], 0, 1,
                      [db.Region(top.shapes(layers[name]))])
    add_layer("cells", 0xb8bec6, 0xb8bec6, 0, 0, [cells])
    if not blocked.is_empty():
        routing = db.Region()
        for name, region in blockages.items():
            if name != "cells":
                routing += region
        add_layer("blocked", 0xc03020, 0xc03020, 5, 1, [blocked])
        add_layer("routing blocked", 0xc03020, 0xc03020, 1, 2, [routing.merged()])
    add_layer("bank frames", 0x2c5aa0, 0x2c5aa0, 1, 2, [bank_area])
    if options.mark:
        if not clusters:
            fail(f"no cell named {options.mark}*")
        half = options.mark_size / 2
        marks = db.Region()
        for box in clusters.values():
            centre = box.center()
            marks += dbox(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        add_layer("marked clusters", 0xd62728, 0xd62728, 0, 2, [marks])
        print(f"layout_picture: {len(clusters)} clusters of {options.mark}* marked", flush=True)

    # Label banks and blocked areas
    labels = db.Region()
    for name, box in macros:
        found = re.search(r"\[(\d+)\]", name or "")
        label = f"bank {found.group(1)}" if found else name
        labels += text(label, min(box.width(), box.height()) / 6, (box.center().x, box.center().y))
    for polygon in blocked.each():
        area = db.Region(polygon)
        names = [name for name, region in blockages.items() if not (region & area).is_empty()]
        routed = [name for name in names if name != "cells"]
        what = (["cells"] if "cells" in names else []) + ([layer_range(routed)] if routed else [])
        # Label the widest part, with the narrow corridor named there
        parts = list(area.decompose_convex_to_region().each())
        widest = max(parts, key=lambda part: min(part.bbox().width(), part.bbox().height()))
        box = widest.bbox().to_dtype(picture.dbu)
        size = min(box.width(), box.height()) / 7
        centre = box.center()
        lines = ["keep-out"] + ([] if polygon.is_box() else ["and corridor"])
        for number, line in enumerate(lines):
            labels += text(line, size, (centre.x, centre.y + size * (0.8 + 1.4 * (len(lines) - 1 - number))),
                           box.width() * 0.85)
        labels += text(", ".join(what), size * 0.7, (centre.x, centre.y - size * 0.8), box.width() * 0.85)

    # Mark each edge pin with a tick out of the die
    tick = max(die.width(), die.height()) * 0.02
    margin = tick * 1.3
    order = sorted(pins, key=lambda prefix: min(box.center().x - die.left + die.top - box.center().y
                                                 for boxes in pins[prefix].values() for box in boxes))
    legend = []
    for number, prefix in enumerate(order):
        marks = db.Region()
        sides = set()
        for box in (box for boxes in pins[prefix].values() for box in boxes):
            if box.left <= die.left:
                mark, side = db.DBox(die.left - tick, box.bottom, die.left, box.top), "west"
            elif box.right >= die.right:
                mark, side = db.DBox(die.right, box.bottom, die.right + tick, box.top), "east"
            elif box.bottom <= die.bottom:
                mark, side = db.DBox(box.left, die.bottom - tick, box.right, die.bottom), "south"
            else:
                mark, side = db.DBox(box.left, die.top, box.right, die.top + tick), "north"
            centre = mark.center()
            if side in ("west", "east"):
                mark = db.DBox(mark.left, centre.y - 0.25, mark.right, centre.y + 0.25)
            else:
                mark = db.DBox(centre.x - 0.25, mark.bottom, centre.x + 0.25, mark.top)
            marks += dbox(mark)
            sides.add(side)
        colour = PIN_COLOURS[number % len(PIN_COLOURS)]
        add_layer(f"pins {prefix}", colour, colour, 0, 1, [marks])
        legend.append((f"{prefix}_* {len(pins[prefix])}", colour))
        print(f"layout_picture: {len(pins[prefix])} {prefix}_* pins on the {', '.join(sorted(sides))} edge",
              flush=True)

    # Write the pin legend under the die
    size = tick * 0.8
    y = die.bottom - tick - size * 1.3
    heading = text("pins", size, (0, 0))
    x = die.left + heading.bbox().width() * picture.dbu + size
    labels += text("pins", size, (die.left + heading.bbox().width() * picture.dbu / 2, y))
    for entry, colour in legend:
        words = text(entry, size, (0, 0))
        width = words.bbox().width() * picture.dbu
        if x + size * 1.6 + width > die.right:
            x, y = die.left, y - size * 1.8
        swatch = db.DBox(x, y - size / 2, x + size, y + size / 2)
        add_layer(f"legend {entry}", colour, colour, 0, 1, [dbox(swatch)])
        labels += text(entry, size, (x + size * 1.4 + width / 2, y))
        x += size * 1.4 + width + size * 2
    add_layer("labels", TEXT, TEXT, 0, 0, [labels])
    view_box = db.DBox(die.left - margin, y - size, die.right + margin, die.top + margin)

    height = render(picture, "layout", styles, view_box, options.out, options.width)
    print(f"layout_picture: wrote {options.out}, {options.width} x {height} px", flush=True)


if __name__ == "__main__":
    main()
