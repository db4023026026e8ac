#!/usr/bin/env python3
"""Picture of a functional ECO's cells on the routed block."""

import argparse
import sys

import klayout.db as db

from layout_picture import lef_classes, read_views, render

BACKGROUND = 0xffffff
TEXT = 0x202020


def fail(message):
    sys.exit(f"eco_picture: {message}")


def read_def(path, lefs):
    reading = db.LoadLayoutOptions()
    lefdef = reading.lefdef_config
    lefdef.lef_files = lefs
    lefdef.macro_resolution_mode = 1
    lefdef.instance_property_name = 1
    for flag in ("produce_special_routing", "produce_lef_pins", "produce_obstructions", "produce_via_geometry",
                 "produce_labels", "produce_lef_labels", "produce_pins", "produce_routing"):
        setattr(lefdef, flag, False)
    lefdef.produce_cell_outlines = True
    lefdef.produce_placement_blockages = True
    layout = db.Layout()
    layout.read(path, reading)
    return layout


def instances(layout, classes):
    """Standard cells and macros by name, fill and taps left out."""
    cells, macros = {}, []
    for instance in layout.top_cell().each_inst():
        kind = classes.get(instance.cell.name)
        if kind is None:
            continue
        if kind[0] == "BLOCK":
            macros.append(instance.dbbox())
        elif kind[0] == "CORE" and kind[1:2] not in (["SPACER"], ["WELLTAP"]) \
                and not instance.cell.name.startswith("DECAP"):
            cells[str(instance.property(1))] = instance.dbbox()
    return cells, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's routed DEF")
    parser.add_argument("--released", required=True, help="the released routed DEF")
    parser.add_argument("--removed", required=True, help="names of the cells that the ECO removed")
    parser.add_argument("--views", required=True, help="views file of the technology setup")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--margin", type=float, default=12.0, help="um around the changed cells")
    parser.add_argument("--mark", type=float, default=0.0, help="smallest side of a changed cell's mark, in um")
    options = parser.parse_args()

    # Read both layouts
    views = read_views(options.views)
    lefs = views["tech_lef"] + views["cell_lefs"] + views["macro_lefs"]
    classes = lef_classes(lefs)
    layout = read_def(options.def_file, lefs)
    released = read_def(options.released, lefs)
    cells, macros = instances(layout, classes)
    released_cells, _ = instances(released, classes)
    removed_names = open(options.removed).read().split()
    added = {name: box for name, box in cells.items() if name not in released_cells}
    removed = {name: released_cells[name] for name in removed_names if name in released_cells}
    if not added:
        fail("no cell of the ECO's layout is new")
    if len(removed) != len(removed_names):
        fail(f"{len(removed_names) - len(removed)} removed cells are not in the released layout")
    print(f"eco_picture: {len(added)} cells added, {len(removed)} removed", flush=True)

    # Frame the changed cells
    frame = db.DBox()
    for box in list(added.values()) + list(removed.values()):
        frame += box
    frame = frame.enlarged(options.margin, options.margin)
    blocked = db.Region()
    for name in ("PLACEMENT_BLK",):
        index = layout.find_layer(db.LayerInfo(name))
        if index is not None:
            blocked += db.Region(layout.top_cell().shapes(index))

    # Draw
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell("eco")
    styles = []

    def add_layer(name, frame_colour, fill, dither, width, boxes):
        index = picture.layer(db.LayerInfo(len(styles) + 1, 0, name))
        for box in boxes:
            canvas.shapes(index).insert(box)
        styles.append((index, frame_colour, fill, dither, width))

    def region_of(boxes):
        region = db.Region()
        for box in boxes:
            region.insert(box.to_itype(picture.dbu))
        return region

    add_layer("frame", 0x404040, BACKGROUND, 1, 1, [region_of([frame])])
    add_layer("banks", 0x2c5aa0, 0xdde6f2, 0, 2, [region_of(macros) & region_of([frame])])
    add_layer("blocked", 0xc03020, 0xc03020, 5, 1, [blocked & region_of([frame])])
    add_layer("cells", 0xb8bec6, 0xe4e6ea, 0, 1, [region_of(cells.values()) & region_of([frame])])
    # Draw a few small cells as marks of a legible size
    def marks(boxes):
        return [box.enlarged(max(0.0, (options.mark - box.width()) / 2), max(0.0, (options.mark - box.height()) / 2))
                for box in boxes]

    add_layer("removed", 0x1f77b4, 0x1f77b4, 2, 2, [region_of(marks(removed.values()))])
    add_layer("added", 0xd62728, 0xd62728, 0, 1, [region_of(marks(added.values()))])

    # Legend under the frame, one line an entry
    generator = db.TextGenerator.default_generator()
    size = frame.width() / 18
    labels = db.Region()
    entries = [(f"{len(added)} cells added", 0xd62728), (f"{len(removed)} released cells removed", 0x1f77b4)]
    x, y = frame.left, frame.bottom
    for entry, colour in entries:
        y -= size * 1.6
        add_layer(f"legend {entry}", colour, colour, 0, 1, [region_of([db.DBox(x, y - size / 2, x + size, y + size / 2)])])
        words = generator.text(entry, picture.dbu, size / generator.dheight())
        box = words.bbox()
        labels += words.moved(db.DPoint(x + size * 1.4, y).to_itype(picture.dbu) - db.Point(box.left, box.center().y))
    add_layer("labels", TEXT, TEXT, 0, 0, [labels])
    right = max(frame.right, labels.bbox().right * picture.dbu)
    view_box = db.DBox(frame.left - size, y - size, right + size, frame.top + size)

    height = render(picture, "eco", styles, view_box, options.out, options.width)
    print(f"eco_picture: wrote {options.out} ({options.width} x {height}), frame "
          f"{frame.left:.1f} {frame.bottom:.1f} {frame.right:.1f} {frame.top:.1f} um", flush=True)


if __name__ == "__main__":
    main()
