#!/usr/bin/env python3
"""Picture of a change in metal only: the used spares and the changed wiring."""

import argparse
import re

import klayout.db as db

from layout_picture import read_views, render
from metal_eco_def import WIDTHS, Wiring, read_changed, read_components, read_pin_boxes, split_def, unescape

WIRE_COLOURS = {"M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xff7f0e, "M5": 0x9467bd}
OUTLINE = 0xb0b0b0
SPARE = 0xd62728
IDLE_SPARE = 0xf2b8b8
WALL = 0xe8e8e8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the change's final DEF")
    parser.add_argument("--start", required=True, help="the start's final DEF")
    parser.add_argument("--map", required=True, help="the stage's edit map")
    parser.add_argument("--views", required=True, help="views file of the technology setup")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--margin", type=float, default=3.0, help="um around the used spares and new wiring")
    options = parser.parse_args()

    text = open(options.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = read_components(options.def_file)
    _, sizes = read_pin_boxes(read_views(options.views)["cell_lefs"], units)
    used = re.search(r"^set eco_used \{\n(.*?)^\}", open(options.map).read(), re.S | re.M).group(1).split()
    used = {name.strip("{}") for name in used}
    changed = read_changed(options.map)

    picture = db.Layout()
    picture.dbu = 1.0 / units
    top = picture.create_cell("eco")
    layers = {name: picture.layer(number, 0) for number, name in enumerate(
        ["wall", "outline", "idle", "spare"] + list(WIRE_COLOURS), start=1)}

    # New wiring: the pieces of the changed nets that the start lacks
    _, order, nets, _ = split_def(options.def_file)
    _, start_order, start_nets, _ = split_def(options.start)
    start_names = {unescape(name): name for name in start_order}
    new_pieces = []
    for name in order:
        if unescape(name) not in changed:
            continue
        before = start_nets.get(start_names.get(unescape(name)), "")
        old = {piece["text"] for piece in Wiring(before).pieces} if "+ ROUTED" in before else set()
        new_pieces += [piece for piece in Wiring(nets[name]).pieces if piece["text"] not in old]

    # Window round the used spares and the new wiring
    points = [(components[name][1], components[name][2]) for name in used]
    points += [node[1:] for piece in new_pieces for node in piece["nodes"]]
    margin = options.margin * units
    window = db.Box(min(x for x, _ in points) - margin, min(y for _, y in points) - margin,
                    max(x for x, _ in points) + margin, max(y for _, y in points) + margin)

    # Cells, the used spares and the idle ones
    for name, (master, x, y, _) in components.items():
        if master not in sizes:
            continue
        box = db.Box(x, y, x + round(sizes[master][0]), y + round(sizes[master][1]))
        if not box.overlaps(window) or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if name in used:
            top.shapes(layers["spare"]).insert(box)
        elif name.startswith("spare_"):
            top.shapes(layers["idle"]).insert(box)
        else:
            top.shapes(layers["outline"]).insert(box)

    # Corridor and keep-out
    for layer, x1, y1, x2, y2 in re.findall(r"- LAYER (M4) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
        top.shapes(layers["wall"]).insert(db.Box(int(x1), int(y1), int(x2), int(y2)))

    # New wiring by layer
    for piece in new_pieces:
        if piece["kind"] != "wire" or piece["mask"] not in WIRE_COLOURS:
            continue
        (_, x1, y1), (_, x2, y2) = piece["nodes"]
        half = WIDTHS[piece["mask"]]
        top.shapes(layers[piece["mask"]]).insert(
            db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

    styles = [(layers["wall"], WALL, WALL, 0, 1), (layers["outline"], OUTLINE, 0xffffff, 1, 1),
              (layers["idle"], IDLE_SPARE, IDLE_SPARE, 0, 1), (layers["spare"], SPARE, SPARE, 0, 1)]
    styles += [(layers[mask], colour, colour, 0, 1) for mask, colour in WIRE_COLOURS.items()]
    view_box = db.DBox(window.left / units, window.bottom / units, window.right / units, window.top / units)
    height = render(picture, "eco", styles, view_box, options.out, options.width)
    print(f"metal_eco_picture: {len(used)} used spares and {len(new_pieces)} new pieces of wiring on "
          f"{len(changed)} changed nets in "
          f"{view_box.width():.0f} x {view_box.height():.0f} um, {options.width} x {height} pixels, "
          f"written to {options.out}")


if __name__ == "__main__":
    main()
