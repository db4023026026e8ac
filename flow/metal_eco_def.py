#!/usr/bin/env python3
"""Held wiring of a change in metal only: a scratch DEF for the router, and the splice after it."""

import argparse
import json
import re
import sys

WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*) \)")


class InputError(Exception):
    pass


def say(message):
    print(f"metal_eco_def: {message}", flush=True)


def unescape(name):
    return name.replace("\\", "")


def read_changed(path):
    text = open(path).read()
    found = re.search(r"^set eco_changed_nets \{\n(.*?)^\}", text, re.S | re.M)
    if not found:
        raise InputError(f"{path}: no eco_changed_nets")
    return {line.strip().strip("{}") for line in found.group(1).splitlines() if line.strip()}


def split_def(path):
    """The text before the nets, the net statements by name in order, and the text after."""
    lines = open(path).read().splitlines(keepends=True)
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    if start is None:
        raise InputError(f"{path}: no NETS section")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    nets = {}
    order = []
    statement = []
    for line in lines[start + 1:end]:
        statement.append(line)
        if line.rstrip().endswith(";"):
            name = statement[0].split()[1]
            if name in nets:
                raise InputError(f"{path}: net {name} twice")
            nets[name] = "".join(statement)
            order.append(name)
            statement = []
    if statement:
        raise InputError(f"{path}: unterminated net statement")
    return lines[:start], order, nets, lines[end:]


def special(statement):
    """A net statement with its routing written as special wiring, or None if it has none."""
    head, _, routing = statement.partition("+ ROUTED")
    if not routing:
        return None
    head = head.rstrip()
    paths = []
    rects = []
    for piece in re.split(r"\bNEW\b", routing.replace(";", " ")):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        if layer not in WIDTHS:
            raise InputError(f"unknown layer {layer} in: {piece.strip()}")
        rest = " ".join(words[1:])
        points = POINT.findall(rest)
        tail = POINT.sub("", rest).split()
        if not points:
            raise InputError(f"no point in: {piece.strip()}")
        x, y = int(points[0][0]), int(points[0][1])
        if len(points) == 2 and not tail:
            x2 = x if points[1][0] == "*" else int(points[1][0])
            y2 = y if points[1][1] == "*" else int(points[1][1])
            half = WIDTHS[layer] // 2
            paths.append(f"{layer} {WIDTHS[layer]} ( {x} {y} {half} ) ( {x2} {y2} {half} )")
        elif len(points) == 1 and len(tail) == 1:
            paths.append(f"{layer} 0 ( {x} {y} ) {tail[0]}")
        elif len(points) == 1 and tail[:1] == ["RECT"]:
            box = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
            if not box:
                raise InputError(f"unparsed patch: {piece.strip()}")
                
            dx1, dy1, dx2, dy2 = (int(value) for value in box.groups())
            rects.append(f"{layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
        else:
            raise InputError(f"unparsed wiring: {piece.strip()}")
    text = head + "\n"
    if paths:
        text += f"      + ROUTED {paths[0]}\n" + "".join(f"      NEW {path}\n" for path in paths[1:])
    text += "".join(f"      + RECT {rect}\n" for rect in rects)
    return text.rstrip("\n") + " ;\n"


LAYER_INDEX = {f"M{index}": index for index in range(1, 10)}
ORIENTS = {"N", "S", "FN", "FS"}


def read_components(path):
    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;",
            section(path, "COMPONENTS"), re.M):
        components[unescape(name)] = (master, int(x), int(y), orient)
    return components


def read_pin_boxes(paths, units):
    """Rectangles of each pin on the metal layers, by master."""
    boxes = {}
    sizes = {}
    for path in paths:
        master = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                boxes[master] = {}
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]) * units, float(words[3]) * units)
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer in LAYER_INDEX:
                box = tuple(float(value) * units for value in words[1:5])
                boxes[master].setdefault(pin, []).append((LAYER_INDEX[layer],) + box)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = layer = None
                elif words[1] == master:
                    master = None
    return boxes, sizes


def placed_boxes(component, boxes, sizes, pin):
    master, x, y, orient = component
    if orient not in ORIENTS:
        raise InputError(f"orientation {orient} of {master} is not handled")
    width, height = sizes[master]
    placed = []
    for layer, x1, y1, x2, y2 in boxes.get(master, {}).get(pin, []):
        if orient in ("S", "FN"):
            x1, x2 = width - x2, width - x1
        if orient in ("S", "FS"):
            y1, y2 = height - y2, height - y1
        placed.append((layer, x + x1, y + y1, x + x2, y + y2))
    if not placed:
        raise InputError(f"no metal shape of pin {pin} of {master}")
    return placed


class Wiring:
    """A net's regular wiring as pieces joined at their points."""

    def __init__(self, statement):
        self.head, _, routing = statement.partition("+ ROUTED")
        self.pieces = []
        for piece in re.split(r"\bNEW\b", routing.replace(";", " ")):
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            rest = " ".join(words[1:])
            points = POINT.findall(rest)
            x, y = int(points[0][0]), int(points[0][1])
            via = next((word for word in words[1:] if word.startswith("VIA")), None)
            if len(points) == 2:
                x2 = x if points[1][0] == "*" else int(points[1][0])
                y2 = y if points[1][1] == "*" else int(points[1][1])
                nodes = [(LAYER_INDEX[layer], x, y), (LAYER_INDEX[layer], x2, y2)]
                kind = "wire"
            elif via:
                lower = LAYER_INDEX[layer]
                nodes = [(lower, x, y), (lower + 1, x, y)]
                kind = "via"
            else:
                nodes = [(LAYER_INDEX[layer], x, y)]
                kind = "patch"
            mask = next((name for prefix, name in VIA_LAYERS.items() if via.startswith(prefix)), None) if via else layer
            self.pieces.append({"text": " ".join(words), "nodes": nodes, "kind": kind, "mask": mask})

    def touches(self, piece, node):
        if node in piece["nodes"]:
            return True
        if piece["kind"] != "wire" or node[0] != piece["nodes"][0][0]:
            return False
        (_, x1, y1), (_, x2, y2) = piece["nodes"]
        return min(x1, x2) <= node[1] <= max(x1, x2) and min(y1, y2) <= node[2] <= max(y1, y2) \
            and (x1 == x2 == node[1] or y1 == y2 == node[2])

    def prune(self, pin_boxes, lost, keep_masks):
        """Trim the wiring that no longer leads to a pin, up to the held masks."""
        remaining = [box for name, shapes in pin_boxes.items() if name not in lost for box in shapes]

        def in_boxes(node, boxes):
            return any(node[0] == layer and x1 <= node[1] <= x2 and y1 <= node[2] <= y2
                       for layer, x1, y1, x2, y2 in boxes)

        for name in lost:
            if not any(in_boxes(node, pin_boxes[name]) for piece in self.pieces for node in piece["nodes"]):
                raise InputError(f"no wiring reaches lost pin {name}")
        removed = set()
        changed = True
        while changed:
            changed = False
            for index, piece in enumerate(self.pieces):
                if index in removed or piece["mask"] in keep_masks:
                    continue
                ends = piece["nodes"] if piece["kind"] != "patch" else []
                for node in ends:
                    if in_boxes(node, remaining):
                        continue
                    joined = [other for other, candidate in enumerate(self.pieces) if other != index
                              and other not in removed and candidate["kind"] != "patch" and self.touches(candidate, node)]
                    if not joined:
                        removed.add(index)
                        changed = True
                        break
            for index, piece in enumerate(self.pieces):
                if index not in removed and piece["kind"] == "patch":
                    node = piece["nodes"][0]
                    if not any(other not in removed and candidate["kind"] != "patch" and self.touches(candidate, node)
                               for other, candidate in enumerate(self.pieces)):
                        removed.add(index)
                        changed = True
        self.pieces = [piece for index, piece in enumerate(self.pieces) if index not in removed]
        return len(removed)

    def routing(self):
        return [piece["text"] for piece in self.pieces]


def statement(name, pins, routing):
    text = f"    - {name}" + "".join(f" ( {instance} {pin} )" for instance, pin in pins) + " + USE SIGNAL"
    if routing:
        text += "\n      + ROUTED " + "\n      NEW ".join(routing)
    return text + " ;\n"


def net_pins(text):
    head = text.split(" + ")[0]
    return [(instance, pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]


def hold(options):
    """The scratch DEF: every net outside the change as special wiring, which the router holds; the new
    nets, and the changed nets with their wiring trimmed of the branches to the pins that they lose,
    left to the router."""
    changed = read_changed(options.map)
    before, order, nets, after = split_def(options.edit_def)
    _, start_order, start_nets, _ = split_def(options.start)
    start_names = {unescape(name): name for name in start_order}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(options.start).read()).group(1))
    components = read_components(options.start)
    boxes, sizes = read_pin_boxes(options.lefs, units)
    keep_masks = set(options.keep_masks.split())

    regular = []
    held = []
    plan = {"nets": {}, "new": []}
    for name in order:
        key = unescape(name)
        if key not in changed:
            converted = special(nets[name])
            (held if converted else regular).append(converted or nets[name])
            continue
        if key not in start_names:
            regular.append(nets[name])
            plan["new"].append(name)
            continue
        start_pins = net_pins(start_nets[start_names[key]])
        pins = net_pins(nets[name])
        lost = [pin for pin in start_pins if pin not in pins]
        gained = [pin for pin in pins if pin not in start_pins]
        wiring = Wiring(start_nets[start_names[key]])
        pin_boxes = {pin: placed_boxes(components[unescape(pin[0])], boxes, sizes, pin[1])
                     for pin in start_pins if pin[0] != "PIN"}
        removed = wiring.prune(pin_boxes, lost, keep_masks)
        say(f"{key}: {len(lost)} pins lost, {removed} pieces of wiring trimmed, {len(gained)} pins gained")
        # The router joins the new pins to the kept wiring, and may move the kept wiring off a
        # pin that another net now takes
        regular.append(statement(name, pins, wiring.routing()))
        plan["nets"][name] = {"pins": pins}
    text = "".join(before)
    special_start = re.search(r"^SPECIALNETS (\d+) ;\n", text, re.M)
    if not special_start:
        raise InputError(f"{options.edit_def}: no SPECIALNETS section")
    special_end = text.index("END SPECIALNETS", special_start.end())
    count = int(special_start.group(1)) + len(held)
    text = (text[:special_start.start()] + f"SPECIALNETS {count} ;\n" + text[special_start.end():special_end]
            + "".join(held) + text[special_end:])
    text += f"NETS {len(regular)} ;\n" + "".join(regular) + "".join(after)
    with open(options.out, "w") as out:
        out.write(text)
    with open(options.plan, "w") as out:
        json.dump(plan, out, indent=1)
    say(f"{len(held)} nets held as special wiring, {len(regular)} left to the router")


def splice(options):
    """The final DEF: the start with the changed nets' kept wiring, their new branches and the new nets."""
    plan = json.load(open(options.plan))
    before, order, nets, after = split_def(options.start)
    _, routed_order, routed, _ = split_def(options.routed)
    routed_names = {unescape(name): name for name in routed_order}

    def routed_pieces(name):
        if unescape(name) not in routed_names:
            raise InputError(f"{unescape(name)} is not in the routed DEF")
        text = routed[routed_names[unescape(name)]]
        if "+ ROUTED" not in text:
            if len(net_pins(text)) > 1:
                raise InputError(f"{unescape(name)} was not routed")
            return []
        return [" ".join(piece.split()) for piece in re.split(r"\bNEW\b", text.partition("+ ROUTED")[2].replace(";", " "))
                if piece.split()]

    out_nets = []
    for name in order:
        if name in plan["nets"]:
            pins = [tuple(pin) for pin in plan["nets"][name]["pins"]]
            out_nets.append(statement(name, pins, routed_pieces(name)))
        else:
            out_nets.append(nets[name])
    for name in plan["new"]:
        routed_pieces(name)
        out_nets.append(routed[routed_names[unescape(name)]])
    with open(options.out, "w") as out:
        out.write("".join(before) + f"NETS {len(out_nets)} ;\n" + "".join(out_nets) + "".join(after))
    say(f"{len(order) - len(plan['nets'])} nets as in the start, {len(plan['nets'])} changed, {len(plan['new'])} new")


def read_guides(path):
    """Global-route guides by net, as the text of each net's block."""
    guides = {}
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        name = lines[index].strip()
        if not name:
            index += 1
            continue
        if index + 1 >= len(lines) or lines[index + 1].strip() != "(":
            raise InputError(f"{path}:{index + 1}: unparsed guide of {name}")
        end = lines.index(")", index + 2)
        guides[unescape(name)] = "\n".join(lines[index:end + 1]) + "\n"
        index = end + 1
    return guides


def guides(options):
    """The start's guides for the held nets and the scratch session's for the changed and new ones, so
    that the final database has a global route for every net. A changed net that the router joined
    without a global route of its own keeps the start's."""
    changed = read_changed(options.map)
    start = read_guides(options.start_guides)
    routed = read_guides(options.routed_guides)
    missing = sorted(name for name in changed if name not in routed and name in start)
    with open(options.out, "w") as out:
        for name, text in start.items():
            if name not in changed or name in missing:
                out.write(text)
        for name, text in routed.items():
            if name in changed:
                out.write(text)
    say(f"guides: {len(start) - len(changed & set(start))} held nets' from the start, "
        f"{len(changed & set(routed))} changed and new nets' from the router"
        + (f"; {len(missing)} changed nets keep the start's, such as {missing[0]}" if missing else ""))


VIA_LAYERS = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6",
              "VIA78": "V7", "VIA89": "V8"}


def section(path, name):
    text = open(path).read()
    found = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        raise InputError(f"{path}: no {name} section")
    return found.group(1)


def via_shapes(path):
    """Shapes of each via of the technology LEF, by mask, in database units."""
    vias = {}
    name = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            vias[name] = []
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            vias[name].append((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
        elif name and words[0] == "END" and words[1:2] == [name]:
            name = None
    return vias


def geometry(statements, vias):
    """Union of the wiring of the statements, by mask."""
    import klayout.db as db
    regions = {}
    for text in statements:
        if "+ ROUTED" not in text:
            continue
        for piece in Wiring(text).pieces:
            words = piece["text"].split()
            layer = words[0]
            (_, x, y) = piece["nodes"][0]
            if piece["kind"] == "wire":
                (_, x2, y2) = piece["nodes"][1]
                half = WIDTHS[layer] // 2
                shapes = [(layer, (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half))]
            elif piece["kind"] == "via":
                via = next(word for word in words[1:] if word.startswith("VIA"))
                if via not in vias:
                    raise InputError(f"via {via} is not in the technology LEF")
                shapes = [(mask, (x + a, y + b, x + c, y + d)) for mask, (a, b, c, d) in vias[via]]
            else:
                box = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", piece["text"])
                a, b, c, d = (int(value) for value in box.groups())
                shapes = [(layer, (x + a, y + b, x + c, y + d))]
            for mask, (a, b, c, d) in shapes:
                regions.setdefault(mask, db.Region()).insert(db.Box(a, b, c, d))
    return {mask: region.merged() for mask, region in regions.items()}


def compare(options):
    changed = read_changed(options.map)
    vias = via_shapes(options.tech_lef)
    failures = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
        if section(options.start, name) != section(options.final, name):
            failures.append(f"{name} differ from the start")
    _, start_order, start_nets, _ = split_def(options.start)
    _, final_order, final_nets, _ = split_def(options.final)
    final_names = {unescape(name): name for name in final_order}
    masks = {}
    crossing = []
    rerouted = []
    for name in start_order:
        key = unescape(name)
        if key not in final_names:
            failures.append(f"net {key} removed")
            continue
        before = start_nets[name]
        after = final_nets[final_names[key]]
        if before == after:
            continue
        if key not in changed:
            failures.append(f"net {key} changed outside the edit")
            continue
        rerouted.append(key)
        old = geometry([before], vias)
        new = geometry([after], vias)
        for mask in set(old) | set(new):
            import klayout.db as db
            if not (old.get(mask, db.Region()) ^ new.get(mask, db.Region())).is_empty():
                masks.setdefault(mask, set()).add(key)
    start_names = {unescape(name) for name in start_order}
    for key in final_names:
        if key in start_names:
            continue
        if key not in changed:
            failures.append(f"net {key} added outside the edit")
            continue
        rerouted.append(key)
        for mask in geometry([final_nets[final_names[key]]], vias):
            masks.setdefault(mask, set()).add(key)
    for mask in sorted(masks):
        say(f"mask {mask}: {len(masks[mask])} nets change")
    for mask in sorted(set(masks) & set(options.frozen.split())):
        failures.append(f"frozen mask {mask} changes on {', '.join(sorted(masks[mask])[:3])}")
    for mask in sorted(set(masks) & set(options.crossing.split())):
        crossing += sorted(masks[mask])
    if crossing:
        say(f"masks {options.crossing} change on {len(set(crossing))} nets: {', '.join(sorted(set(crossing)))}")
    predicted = len(changed)
    say(f"{len(rerouted)} nets rerouted, {predicted} predicted by the edit")
    if len(rerouted) > predicted:
        failures.append(f"{len(rerouted)} nets rerouted, over the prediction of {predicted}")
    for failure in failures:
        say(f"FAIL, {failure}")
    if failures:
        sys.exit(1)
    say("PASS, cells, pins and supplies as in the start, every net outside the edit held")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    first = sub.add_parser("hold", help="write the scratch DEF with every unchanged net as special wiring")
    first.add_argument("--start", required=True)
    first.add_argument("--edit-def", required=True)
    first.add_argument("--lefs", nargs="+", required=True)
    first.add_argument("--plan", required=True)
    first.add_argument("--keep-masks", default="M5 M6 M7 M8 M9 V4 V5 V6 V7 V8")
    first.add_argument("--map", required=True)
    first.add_argument("--out", required=True)
    second = sub.add_parser("splice", help="put the changed nets' wiring into the start's DEF")
    second.add_argument("--start", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--plan", required=True)
    second.add_argument("--out", required=True)
    third = sub.add_parser("compare", help="check the final layout against the start")
    third.add_argument("--start", required=True)
    third.add_argument("--final", required=True)
    third.add_argument("--map", required=True)
    third.add_argument("--tech-lef", required=True)
    third.add_argument("--frozen", default="M6 M7 M8 M9 V5 V6 V7 V8")
    third.add_argument("--crossing", default="M5 V4")
    fourth = sub.add_parser("guides", help="global-route guides of the final layout")
    fourth.add_argument("--start-guides", required=True)
    fourth.add_argument("--routed-guides", required=True)
    fourth.add_argument("--map", required=True)
    fourth.add_argument("--out", required=True)
    options = parser.parse_args()
    try:
        {"hold": hold, "splice": splice, "compare": compare, "guides": guides}[options.command](options)
    except InputError as error:
        say(f"FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
