#!/usr/bin/env python3
"""Floorplan and scan target check."""

import argparse
import re
import sys

# Targets of the specification
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.2
ASPECT_TOLERANCE = 0.02
KEEPOUT_SIZE = 30.0
KEEPOUT_SHARES = (0.40, 0.45)
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4"]
SENSOR_CORRIDOR_WIDTH = 5.4
MACRO_ORIENTATIONS = {"N", "FN", "FS", "S"}
SIDES = {"west": ["ing_"], "east": ["egr_"], "north": ["qm_"],
         "south": ["ring_", "core_", "scan_"]}
SCAN_CHAINS = 16
CORE_CHAINS = 15
SCAN_CLOCKS = {"core_clk", "ring_clk"}
TOP_SIGNAL_LAYER = "M7"
SUPPLY_ONLY_LAYERS = ["M8", "M9"]
STRAP_FREE_LAYERS = ["M6"]
SLVT_SHARE = 0.25
RESET_SYNCHRONIZER_CELL = "DFFASRHQN"
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message, flush=True)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if found:
            value = found.group(2).strip("{}")
            settings[found.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.rows = []
        self.blockages = []
        self.nets = {}
        self.special = []
        section = None
        pending = ""
        for line in open(path):
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                self.dbu = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", stripped)]
                self.die = [n / self.dbu for n in numbers]
            elif stripped.startswith("ROW "):
                words = stripped.split()
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
            elif re.match(r"^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS) ", stripped):
                section = stripped.split()[0]
                pending = ""
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section:
                pending += " " + stripped
                if stripped.endswith(";"):
                    self.record(section, pending.strip())
                    pending = ""

    def record(self, section, text):
        if section == "COMPONENTS":
            words = text.split()
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if placed:
                location = (int(placed.group(2)) / self.dbu, int(placed.group(3)) / self.dbu, placed.group(4))
            else:
                location = None
            self.components[unescape(words[1])] = (words[2], location)
        elif section == "PINS":
            name = text.split()[1]
            layer = re.search(r"\+ LAYER (\w+)", text)
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            net = re.search(r"\+ NET (\S+)", text)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "at": (int(placed.group(2)) / self.dbu, int(placed.group(3)) / self.dbu) if placed else None,
                "net": unescape(net.group(1)) if net else None,
                "special": "+ SPECIAL" in text,
            }
        elif section == "BLOCKAGES":
            found = re.match(r"- (LAYER (\w+)|PLACEMENT)\s.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            if found:
                box = [int(found.group(i)) / self.dbu for i in range(3, 7)]
                self.blockages.append((found.group(2) or "PLACEMENT", box))
        elif section == "NETS":
            name = unescape(text.split()[1])
            self.nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", text)]
        elif section == "SPECIALNETS":
            # wires only, which have two points; vias have one and a name
            for layer, kind in re.findall(r"(?:ROUTED|NEW) (\w+) \d+ \+ SHAPE (\w+) \( [-\d* ]+ \) \( [-\d* ]+ \)", text):
                self.special.append((layer, kind))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before scan and taps")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True, nargs="+", help="settings files, later ones override")
    parser.add_argument("--layers", required=True)
    parser.add_argument("--libraries", required=True)
    options = parser.parse_args()

    settings = {}
    for path in options.settings:
        settings.update(read_settings(path))
    layers = read_settings(options.layers)
    libraries = read_settings(options.libraries)
    sizes = read_lef_sizes(libraries["cell_lefs"].split() + libraries["macro_lefs"].split())
    print(f"check_floorplan: reading {options.floorplan} and {options.placed}", flush=True)
    floorplan = Def(options.floorplan)
    placed = Def(options.placed)

    # Settings against the targets
    check(abs(float(settings["core_utilization"]) - UTILIZATION) < 1e-9,
          f"setting core_utilization {settings['core_utilization']} is the specification's {UTILIZATION}")
    check(abs(float(settings["core_aspect"]) - ASPECT) < 1e-9,
          f"setting core_aspect {settings['core_aspect']} is the specification's {ASPECT}")
    check(float(settings["keepout_size"]) == KEEPOUT_SIZE
          and (float(settings["keepout_x_share"]), float(settings["keepout_y_share"])) == KEEPOUT_SHARES,
          f"keep-out settings {settings['keepout_size']} um at {settings['keepout_x_share']}, "
          f"{settings['keepout_y_share']}")
    check(settings["keepout_route_layers"].split() == KEEPOUT_LAYERS,
          f"keep-out routing blockage on {settings['keepout_route_layers']}")
    check(float(settings["sensor_corridor_width"]) == SENSOR_CORRIDOR_WIDTH,
          f"sensor corridor {settings['sensor_corridor_width']} um wide, as the integration notes state")
    check(set(settings["macro_orientations"].split()) <= {"R0", "MY", "MX", "R180"},
          f"macro orientations {settings['macro_orientations']}")
    check(int(settings["scan_chains"]) == SCAN_CHAINS, f"{settings['scan_chains']} scan chains")
    check(layers["signal_layers"].split()[1] == TOP_SIGNAL_LAYER and layers["clock_layers"].split()[1] == TOP_SIGNAL_LAYER,
          f"signals on {layers['signal_layers']}, clocks on {layers['clock_layers']}")
    check(layers["supply_layers"].split() == SUPPLY_ONLY_LAYERS, f"supply only on {layers['supply_layers']}")

    # Outline and starting utilization
    core = [min(r[0] for r in floorplan.rows), min(r[1] for r in floorplan.rows),
            max(r[2] for r in floorplan.rows), max(r[1] for r in floorplan.rows) + 0.27]
    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in floorplan.components.values())
    check(abs(area / core_area - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"starting utilization {100 * area / core_area:.2f}% (cells and macros {area:.0f} um2, "
          f"core {width:.3f} x {height:.3f} um)")
    check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE and width > height,
          f"core aspect {width / height:.3f}, long side east-west")
    placed_area = sum(sizes[master][0] * sizes[master][1] for master, _ in placed.components.values()
                      if master in sizes)
    print(f"info  placed utilization {100 * placed_area / core_area:.2f}% ({placed_area:.0f} um2)")

    # Keep-out
    die_width, die_height = placed.die[2] - placed.die[0], placed.die[3] - placed.die[1]
    centre = (KEEPOUT_SHARES[0] * die_width, KEEPOUT_SHARES[1] * die_height)
    half = KEEPOUT_SIZE / 2
    keepout = [centre[0] - half, centre[1] - half, centre[0] + half, centre[1] + half]
    placement = [box for kind, box in placed.blockages if kind == "PLACEMENT"]

    def check_reserved(area, name):
        for layer in KEEPOUT_LAYERS:
            boxes = [box for kind, box in placed.blockages if kind == layer]
            check(any(all(abs(a - b) < 0.002 for a, b in zip(box, area)) for box in boxes),
                  f"routing blockage on {layer} over the {name} {[round(v, 3) for v in area]}")
        check(any(box[0] <= area[0] and box[1] <= area[1] and box[2] >= area[2] and box[3] >= area[3]
                  for box in placement), f"placement blockage covers the {name}")
        inside = []
        for cell, (master, location) in placed.components.items():
            if location and master in sizes:
                w, h = sizes[master]
                if location[2] in ("E", "W", "FE", "FW"):
                    w, h = h, w
                if overlaps([location[0], location[1], location[0] + w, location[1] + h], area):
                    inside.append(cell)
        check(not inside, f"no cell in the {name} ({len(inside)} found{', such as ' + inside[0] if inside else ''})")

    check_reserved(keepout, "keep-out")

    # Sensor corridor from the keep-out's foot to the south edge, as wide as the settings say
    corridor_half = float(settings["sensor_corridor_width"]) / 2
    corridor_centre = {"centre": (keepout[0] + keepout[2]) / 2, "west": keepout[0] + corridor_half,
                       "east": keepout[2] - corridor_half}.get(settings.get("sensor_corridor_position"))
    check(corridor_centre is not None,
          f"sensor corridor leaves the keep-out's foot at its {settings.get('sensor_corridor_position')} "
          "(one of centre, west and east)")
    if corridor_centre is None:
        corridor_centre = (keepout[0] + keepout[2]) / 2
    corridor = [corridor_centre - corridor_half, placed.die[1], corridor_centre + corridor_half, keepout[1]]
    check_reserved(corridor, "sensor corridor")
    crossing = [row for row in placed.rows if row[0] < corridor[2] and row[2] > corridor[0] and row[1] < corridor[3]]
    check(not crossing, f"no row crosses the sensor corridor ({len(crossing)} found)")
    in_span = [name for name, pin in placed.pins.items() if not pin["special"] and pin["at"]
               and pin["at"][1] <= 1.0 and corridor[0] <= pin["at"][0] <= corridor[2]]
    check(not in_span, f"no pin at the corridor's mouth on the south edge ({len(in_span)} found)")

    # Pins by side
    wrong = []
    for name, pin in placed.pins.items():
        if pin["special"]:
            continue
        expected = [side for side, prefixes in SIDES.items() if any(name.startswith(p) for p in prefixes)]
        x, y = pin["at"] if pin["at"] else (None, None)
        if x is None:
            side = None
        elif x <= 1.0:
            side = "west"
        elif x >= die_width - 1.0:
            side = "east"
        elif y <= 1.0:
            side = "south"
        elif y >= die_height - 1.0:
            side = "north"
        else:
            side = "inside"
        allowed = settings.get(f"{side}_layers", "").split()
        if expected != [side] or pin["layer"] not in allowed:
            wrong.append(f"{name} ({side}, {pin['layer']})")
    check(not wrong, f"every port on its side and layer ({len(wrong)} wrong{', such as ' + wrong[0] if wrong else ''})")

    # Macros
    macros = [(name, master, location) for name, (master, location) in placed.components.items()
              if master.startswith("fakeram")]
    bad = []
    boxes = []
    for name, master, location in macros:
        w, h = sizes[master]
        box = [location[0], location[1], location[0] + w, location[1] + h]
        if location[2] not in MACRO_ORIENTATIONS:
            bad.append(f"{name} turned {location[2]}")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            bad.append(f"{name} outside the core")
        if overlaps(box, keepout):
            bad.append(f"{name} over the keep-out")
        if overlaps(box, corridor):
            bad.append(f"{name} over the sensor corridor")
        if any(overlaps(box, other) for other in boxes):
            bad.append(f"{name} overlaps another bank")
        boxes.append(box)
    check(macros and not bad, f"{len(macros)} banks inside the core, unturned, apart and off the keep-out and corridor {bad[:3]}")

    # Supply straps and layers
    strap_layers = {layer for layer, kind in placed.special if kind == "STRIPE"}
    check(not strap_layers & set(STRAP_FREE_LAYERS), f"no supply straps on {STRAP_FREE_LAYERS}")
    check(set(SUPPLY_ONLY_LAYERS) <= strap_layers, f"supply mesh on {SUPPLY_ONLY_LAYERS}")
    high = [name for name, pin in placed.pins.items() if not pin["special"] and pin["layer"] in SUPPLY_ONLY_LAYERS]
    check(not high, f"no signal pin on {SUPPLY_ONLY_LAYERS}")

    # Threshold mix
    cells = [master for master, _ in placed.components.values() if not master.startswith("fakeram")]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    check(slvt <= SLVT_SHARE * len(cells), f"SLVT {slvt} of {len(cells)} instances ({100 * slvt / len(cells):.1f}%)")

    # Scan chains
    chains = {}
    for line in open(options.chains).read().splitlines()[1:]:
        chain, position, instance, clock = line.split("\t")
        chains.setdefault(int(chain), []).append((int(position), unescape(instance), clock))
    ring_chain = int(settings["ring_chain"])
    check(sorted(chains) == list(range(SCAN_CHAINS)), f"{len(chains)} chains listed")
    clocks_ok = all({c for _, _, c in chains[k]} == ({"ring_clk"} if k == ring_chain else {"core_clk"})
                    for k in chains)
    check(clocks_ok, f"chain {ring_chain} on ring_clk alone, the other {CORE_CHAINS} on core_clk alone")
    lengths = [len(chains[k]) for k in chains if k != ring_chain]
    check(max(lengths) - min(lengths) <= 2 + max(lengths) // 100,
          f"core chains balanced, {min(lengths)} to {max(lengths)} flip-flops")
    listed = [instance for k in chains for _, instance, _ in chains[k]]
    scan_cells = [name for name, (master, _) in placed.components.items() if master.startswith("SDF")]
    check(sorted(listed) == sorted(scan_cells), f"each of {len(scan_cells)} scan flip-flops in one chain")
    outside = [name for name, (master, _) in placed.components.items()
               if master.startswith("DFF") and not master.startswith(RESET_SYNCHRONIZER_CELL)]
    synchronizers = [name for name, (master, _) in placed.components.items() if master.startswith(RESET_SYNCHRONIZER_CELL)]
    check(not outside and len(synchronizers) == 4 and not set(synchronizers) & set(listed),
          f"only the {len(synchronizers)} reset-synchronizer flip-flops outside the chains")
    first_stage = settings["synchronizer_first_stage"].replace("*", ".*").replace(".stage", r"\.stage")
    ends = [chains[k][-1][1] for k in chains]
    check(not [name for name in ends if re.fullmatch(first_stage, name)], "no chain ends on a synchronizer's first stage")

    # Scan wiring in the layout, through any repair buffers
    loads = {}
    for net, pins in placed.nets.items():
        for instance, pin in pins:
            loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, pins in placed.nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net

    def reached(net):
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                master = placed.components.get(instance, ("", None))[0]
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif PASS_THROUGH.match(master) and pin == "A":
                    pending.extend(net_of.get((instance, out)) for out in ("Y",))
                elif pin == "SI":
                    found.append((instance, pin))
        return found

    broken = []
    for k in sorted(chains):
        start = placed.pins.get(f"scan_in[{k}]", {}).get("net")
        order = [instance for _, instance, _ in sorted(chains[k])]
        if (order[0], "SI") not in reached(start):
            broken.append(f"scan_in[{k}]")
        for before, after in zip(order, order[1:]):
            if (after, "SI") not in reached(net_of.get((before, "QN"))):
                broken.append(f"{before} to {after}")
        if ("PIN", f"scan_out[{k}]") not in reached(net_of.get((order[-1], "QN"))):
            broken.append(f"scan_out[{k}]")
    check(not broken, f"chains wired in the layout as listed ({len(broken)} breaks{', such as ' + broken[0] if broken else ''})")

    print(f"{len(failures)} failed" if failures else "all floorplan and scan targets held", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
