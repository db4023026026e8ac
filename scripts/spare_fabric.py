#!/usr/bin/env python3
"""Spare-cell fabric check."""

import argparse
import re
import sys

import numpy as np

FLOP = re.compile(r"^(SDF|DFF)")
SPARE_NAME = re.compile(r"^spare_c(\d+)_")
NOT_STANDARD = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}
SPARES_HEADER = ["cluster", "kind", "instance", "master", "domain", "x", "y"]
CHAINS_HEADER = ["chain", "position", "instance", "clock"]
USED_HEADER = ["node", "function", "spare", "kind", "cluster", "x", "y", "estimated_um"]
LIST_HEADER = ["instance", "cluster", "kind", "master", "domain", "x", "y", "orient", "centre_x", "centre_y",
               "chain", "position"]
CORE_CLOCK = "core_clk"
RING_CLOCK = "ring_clk"
SCAN_PINS = {"CLK", "SE", "SI"}
VERSION_BITS = 8
VERSION_CELL = "u_regs.gen_version[{bit}].u_bit.u_{value}"
CHUNK = 8192
LOADS_SHOWN = 4

# Inputs that each function takes on each spare kind; the others must stay on the cluster's tie
FUNCTION_INPUTS = {
    ("inv", "inv"): {"A"},
    ("buf", "buf"): {"A"},
    ("nor2", "inv"): {"A"},
    ("nor2", "nor2"): {"A", "B"},
    ("nand2", "nand2"): {"A", "B"},
    ("aoi22", "nand2"): {"A1", "A2"},
    ("aoi22", "aoi22"): {"A1", "A2", "B1", "B2"},
    ("oai22", "oai22"): {"A1", "A2", "B1", "B2"},
    ("xor2", "xor2"): {"A", "B"},
    ("core_flop", "flop"): {"D"},
    ("ring_flop", "flop"): {"D"},
}


class InputError(Exception):
    pass


def say(message, report=None):
    print(f"spare_fabric: {message}", flush=True)
    if report is not None:
        report.append(message)


def unescape(name):
    return name.replace("\\", "")


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*set\s+(\w+)\s+([^;]+?)\s*(;.*)?$", line)
                if found:
                    settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def setting(settings, name, kind):
    if name not in settings:
        raise InputError(f"the settings set no {name}")
    try:
        return kind(settings[name])
    except ValueError:
        raise InputError(f"setting {name} is not a number: {settings[name]}")


def read_libraries(path):
    lefs = []
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*set\s+(cell_lefs|macro_lefs)\s+(.+?)\s*$", line)
            if found:
                lefs += found.group(2).strip("{}").split()
    if not lefs:
        raise InputError(f"{path} sets no cell_lefs or macro_lefs")
    return lefs


class Master:
    def __init__(self):
        self.size = None
        self.kind = None
        self.inputs = []
        self.outputs = []


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name = words[1]
                    master = masters.setdefault(name, Master())
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = words[1:3] if len(words) > 3 else words[1:2]
                elif words[0] == "SIZE" and len(words) >= 4:
                    master.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    if words[1] == "INPUT":
                        master.inputs.append(pin)
                    elif words[1] == "OUTPUT":
                        master.outputs.append(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        master = None
    for name, master in masters.items():
        if master.size is None or master.kind is None:
            raise InputError(f"LEF macro {name} has no SIZE or CLASS")
    return masters


def read_def(path, keep_net):
    """Components with their placement, and the connections of the nets that keep_net accepts."""
    units = None
    components = {}
    nets = {}
    section = None
    statement = []
    collecting = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = float(text.split()[3])
                elif re.match(r"^(COMPONENTS|NETS) \d+", text):
                    section = text.split()[0]
                continue
            if text.startswith("END ") and text.split()[1] == section:
                section = None
                continue

            # Keep a net's text only up to its first property, which skips the routing
            if text.startswith("- "):
                statement = []
                collecting = True
            if collecting:
                if section == "NETS" and (text.startswith("+") or " + " in text):
                    statement.append(text.split("+")[0] if text.startswith("+") else text.split(" + ")[0])
                    collecting = False
                else:
                    statement.append(text.rstrip(";"))
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            if section == "COMPONENTS":
                words = whole.split()
                placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", whole)
                location = None
                if placed:
                    location = (int(placed.group(2)), int(placed.group(3)), placed.group(4))
                components[unescape(words[1])] = (words[2], location)
            else:
                name = unescape(whole.split()[1])
                pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", whole)]
                if keep_net(name, pins):
                    nets[name] = pins
            statement = []
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if not components:
        raise InputError(f"{path}: no COMPONENTS")
    return units, components, nets


def read_table(path, header):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}: header is not {', '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        rows.append((number, fields))
    return rows


def read_spares(path):
    spares = {}
    for number, (cluster, kind, instance, master, domain, x, y) in read_table(path, SPARES_HEADER):
        if not cluster.isdigit():
            raise InputError(f"{path}:{number}: cluster {cluster} is not a number")
        if domain not in ("-", CORE_CLOCK, RING_CLOCK):
            raise InputError(f"{path}:{number}: unknown domain {domain}")
        if (domain != "-") != bool(FLOP.match(master)):
            raise InputError(f"{path}:{number}: domain {domain} given to {master}")
        instance = unescape(instance)
        if instance in spares:
            raise InputError(f"{path}:{number}: {instance} listed twice")
        spares[instance] = {"cluster": cluster, "kind": kind, "master": master, "domain": domain,
                            "point": (float(x), float(y))}
    if not spares:
        raise InputError(f"{path}: no spares listed")
    return spares


def read_chains(path):
    chains = {}
    for number, (chain, position, instance, clock) in read_table(path, CHAINS_HEADER):
        if not chain.isdigit() or not position.isdigit():
            raise InputError(f"{path}:{number}: chain and position must be numbers")
        chains[unescape(instance)] = (int(chain), int(position), clock)
    return chains


def read_used(path, spares):
    used = {}
    for number, (node, function, instance, kind, cluster, x, y, _) in read_table(path, USED_HEADER):
        instance = unescape(instance)
        if instance not in spares:
            raise InputError(f"{path}:{number}: {instance} is not in the spare list")
        spare = spares[instance]
        if (kind, cluster) != (spare["kind"], spare["cluster"]):
            raise InputError(f"{path}:{number}: {instance} given as {kind} of cluster {cluster}, "
                             f"listed as {spare['kind']} of cluster {spare['cluster']}")
        if (kind, function) not in FUNCTION_INPUTS:
            raise InputError(f"{path}:{number}: no use of a {kind} spare as {function}")
        if instance in used:
            raise InputError(f"{path}:{number}: {instance} used twice")
        used[instance] = {"node": node, "function": function, "centre": (float(x), float(y))}
    if not used:
        raise InputError(f"{path}: no used spares listed")
    return used


def parse_version(text):
    value = int(text, 0)
    if not 0 <= value < 1 << VERSION_BITS:
        raise ValueError(f"version {text} does not fit in {VERSION_BITS} bits")
    return value


class Layout:
    """Placed components with cell origins and centres in um."""

    def __init__(self, units, components, masters):
        self.units = units
        self.components = components
        self.masters = masters

    def master(self, instance):
        name = self.components[instance][0]
        if name not in self.masters:
            raise InputError(f"no LEF macro {name} for {instance}")
        return self.masters[name]

    def origin(self, instance):
        location = self.components[instance][1]
        return location[0] / self.units, location[1] / self.units

    def centre(self, instance):
        x, y, orient = self.components[instance][1]
        width, height = self.master(instance).size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2

    def placed(self, instance):
        return self.components[instance][1] is not None


def reach(cells, centres, spare_points, limit):
    """Largest distance from a cell to its nearest spare, the cell at that distance and the cells beyond limit."""
    worst, index, beyond = -1.0, -1, 0
    for start in range(0, len(centres), CHUNK):
        block = centres[start:start + CHUNK]
        delta = block[:, None, :] - spare_points[None, :, :]
        nearest = np.sqrt((delta ** 2).sum(axis=2)).min(axis=1)
        at = int(nearest.argmax())
        beyond += int((nearest > limit).sum())
        if nearest[at] > worst:
            worst, index = float(nearest[at]), start + at
    return worst, cells[index], beyond


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--libraries", required=True, help="Tcl file that sets cell_lefs and macro_lefs")
    parser.add_argument("--spares", required=True, help="spares.txt of the spare stage")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of stitching")
    parser.add_argument("--settings", required=True, nargs="+", help="settings files, later ones override")
    parser.add_argument("--report", help="copy of the printed lines")
    parser.add_argument("--list", dest="spare_list", help="spare list for the hand-off (TSV)")
    parser.add_argument("--ties", help="identifier tie cells (TSV)")
    parser.add_argument("--drop-cluster", help="leave this cluster's components out of the DEF, as a bad input")
    parser.add_argument("--used", help="table of the spares that a change in metal only uses")
    parser.add_argument("--version", type=parse_version, help="version byte that the identifier ties must read")
    parser.add_argument("--check-list", help="hand-off spare list that must hold exactly the layout's free spares")
    options = parser.parse_args()
    if options.version is not None and not options.ties:
        parser.error("--version needs --ties")
    report = []
    try:
        failed = check(options, report)
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        say(f"unreadable input: {type(error).__name__}: {error}", report)
        failed = ["unreadable input"]
    if failed:
        say(f"FAIL, {', '.join(failed)}", report)
    else:
        say("PASS", report)
    if options.report:
        with open(options.report, "w") as stream:
            stream.write("\n".join(report) + "\n")
    return 1 if failed else 0


def check(options, report):
    failed = []

    def verdict(name, passed, message):
        say(f"{message}, {'PASS' if passed else 'FAIL'}", report)
        if not passed:
            failed.append(name)

    # Read settings, spares, chains and cell views
    settings = read_settings(options.settings)
    bound = setting(settings, "spare_reach", float)
    ring_bound = setting(settings, "spare_ring_reach", float)
    register_file_bound = setting(settings, "spare_register_file_reach", float)
    register_file_needed = setting(settings, "spare_register_file_flops", int)
    spares = read_spares(options.spares)
    chains = read_chains(options.chains)
    masters = read_lefs(read_libraries(options.libraries))
    say(f"{len(spares)} spares listed in {options.spares}, {len(chains)} flip-flops in {options.chains}, "
        f"{len(masters)} LEF macros", report)
    used = read_used(options.used, spares) if options.used else {}
    if used:
        say(f"{len(used)} spares in use by the change, listed in {options.used}", report)

    # Read the layout, keeping only the nets of spares and identifier cells
    version_cells = {VERSION_CELL.format(bit=bit, value=value)
                     for bit in range(VERSION_BITS) for value in ("high", "low")}

    def keep_net(name, pins):
        return name.startswith("spare_") or any(
            SPARE_NAME.match(instance) or instance in version_cells or instance in spares for instance, _ in pins)

    say(f"reading {options.layout}", report)
    units, components, nets = read_def(options.layout, keep_net)
    say(f"{len(components)} components, {len(nets)} nets of spares and identifier cells", report)

    # Leave one cluster out for the bad-input case
    if options.drop_cluster is not None:
        clusters = {spare["cluster"] for spare in spares.values()}
        if options.drop_cluster not in clusters:
            raise InputError(f"no cluster {options.drop_cluster} in {options.spares}")
        prefix = f"spare_c{options.drop_cluster}_"
        dropped = [name for name in components if name.startswith(prefix)]
        for name in dropped:
            del components[name]
        say(f"bad input: cluster {options.drop_cluster} left out, {len(dropped)} components removed", report)
    layout = Layout(units, components, masters)

    # Count spares by cluster and kind
    kinds = []
    for spare in spares.values():
        if spare["kind"] not in kinds:
            kinds.append(spare["kind"])
    points = {spare["cluster"]: spare["point"] for spare in spares.values()}
    clusters = sorted(points, key=int)
    listed = {(cluster, kind): 0 for cluster in clusters for kind in kinds}
    found = dict(listed)
    wrong = []
    for instance, spare in spares.items():
        key = (spare["cluster"], spare["kind"])
        listed[key] += 1
        if instance not in components:
            wrong.append(f"{instance} missing")
        elif components[instance][0] != spare["master"]:
            wrong.append(f"{instance} is {components[instance][0]}, listed {spare['master']}")
        elif not layout.placed(instance):
            wrong.append(f"{instance} unplaced")
        else:
            found[key] += 1
    unlisted = sorted(name for name in components if SPARE_NAME.match(name) and name not in spares)
    widths = [max(len(kind), 3) for kind in kinds]
    say("spares found by cluster and kind (listed in brackets where they differ)", report)
    say("cluster        x        y  " + "  ".join(kind.rjust(width) for kind, width in zip(kinds, widths)), report)
    for cluster in clusters:
        cells = []
        for kind, width in zip(kinds, widths):
            key = (cluster, kind)
            text = str(found[key]) if found[key] == listed[key] else f"{found[key]}({listed[key]})"
            cells.append(text.rjust(width))
        x, y = points[cluster]
        say(f"{cluster:>7}  {x:7.2f}  {y:7.2f}  " + "  ".join(cells), report)
    say("total" + " " * 22 + "  ".join(str(sum(found[(c, kind)] for c in clusters)).rjust(width)
                                for kind, width in zip(kinds, widths)), report)
    for problem in wrong[:5] + [f"{name} not listed" for name in unlisted[:5]]:
        say(f"  {problem}", report)
    verdict("count", not wrong and not unlisted,
            f"count: {sum(found.values())} of {len(spares)} listed spares placed with their listed masters "
            f"in {len(clusters)} clusters, {len(wrong)} missing or wrong, {len(unlisted)} unlisted")

    # Check each cluster's tie cell, tied inputs and open outputs
    net_of = {}
    loads = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
        loads[net] = pins
    faults = []
    free = 0
    not_built = []
    misused = []
    idle = []
    for cluster in clusters:
        tie = f"spare_c{cluster}_tie"
        if tie not in components:
            faults.append(f"{tie} missing")
            continue
        tie_master = layout.master(tie)
        if tie_master.kind[-1] != "TIELOW" or len(tie_master.outputs) != 1:
            faults.append(f"{tie} is {components[tie][0]}, not a tie-low cell")
            continue
        low = net_of.get((tie, tie_master.outputs[0]))
        for instance, spare in spares.items():
            if spare["cluster"] != cluster or instance not in components or instance == tie:
                continue
            master = layout.master(instance)
            untied = [pin for pin in master.inputs if not (spare["domain"] != "-" and pin in SCAN_PINS)
                      and (low is None or net_of.get((instance, pin)) != low)]
            driving = []
            if spare["domain"] == "-":
                for pin in master.outputs:
                    net = net_of.get((instance, pin))
                    if net is not None and len(loads[net]) > 1:
                        driving.append((pin, net))

            # A used spare may leave the tie only on the inputs of its function
            if instance in used:
                function = used[instance]["function"]
                allowed = FUNCTION_INPUTS[(spare["kind"], function)]
                if not allowed <= set(master.inputs):
                    raise InputError(f"{components[instance][0]} has no input {' '.join(sorted(allowed))}")
                for pin in untied:
                    if pin not in allowed:
                        misused.append(f"{instance} ({spare['kind']} as {function}) pin {pin} not on {tie}'s net")
                if not untied:
                    idle.append(f"{instance} has every input on {tie}'s net")
                elif spare["domain"] == "-" and not driving:
                    idle.append(f"{instance} drives nothing")
                continue

            free += 1
            for pin in untied:
                faults.append(f"{instance} pin {pin} not on {tie}'s net")
            for pin, net in driving:
                faults.append(f"{instance} pin {pin} drives net {net}")
            if (untied or driving) and instance not in not_built:
                not_built.append(instance)
    for problem in faults[:5]:
        say(f"  {problem}", report)
    if not used:
        verdict("ties", not faults,
                f"ties: each cluster's spare inputs on its own tie cell, combinational outputs open, "
                f"{len(faults)} faults")
    else:
        if not_built:
            say(f"  not as built and not listed as used: {' '.join(not_built[:10])}", report)
        verdict("ties", not faults,
                f"ties: each free spare's inputs on its cluster's tie cell, combinational outputs open, "
                f"{len(faults)} faults on {len(not_built)} of {free} free spares")

    # List the used spares with what they drive now
    if used:
        say(f"used spares and their loads (at most {LOADS_SHOWN} shown)", report)
        say(f"  {'spare':<24}  {'kind':<9}  {'cluster':>7}  {'as':<5}  {'node':<22}  drives", report)
        for instance, use in sorted(used.items(), key=lambda item: (int(spares[item[0]]["cluster"]), item[0])):
            spare = spares[instance]
            if instance not in components or not layout.placed(instance):
                misused.append(f"{instance} missing or unplaced")
                continue
            drives = []
            for pin in layout.master(instance).outputs:
                net = net_of.get((instance, pin))
                if net is None:
                    drives.append(f"{pin} open")
                    continue
                others = sorted(f"{other}/{other_pin}" for other, other_pin in loads[net] if other != instance)
                shown = ", ".join(others[:LOADS_SHOWN])
                more = f" and {len(others) - LOADS_SHOWN} more" if len(others) > LOADS_SHOWN else ""
                drives.append(f"{pin} on {net} to {shown or 'nothing'}{more}")
            say(f"  {instance:<24}  {spare['kind']:<9}  {spare['cluster']:>7}  {use['function']:<5}  "
                f"{use['node']:<22}  {'; '.join(drives)}", report)

        # Check that the used spares were neither moved nor swapped
        for instance, use in used.items():
            if instance not in components or not layout.placed(instance):
                continue
            centre = layout.centre(instance)
            if max(abs(centre[0] - use["centre"][0]), abs(centre[1] - use["centre"][1])) > 0.0015:
                misused.append(f"{instance} centred at ({centre[0]:.3f}, {centre[1]:.3f}), listed at "
                               f"({use['centre'][0]:.3f}, {use['centre'][1]:.3f})")
        for problem in idle + misused:
            say(f"  {problem}", report)
        verdict("used", not idle and not misused,
                f"used: {len(used) - len(idle)} of {len(used)} listed spares in use, {len(idle)} still idle, "
                f"{len(misused)} faults in unused inputs or placement")

    # Check that spare flip-flops sit on chains of their own domain
    flops = {instance: spare for instance, spare in spares.items() if spare["domain"] != "-"}
    off_chain = []
    for instance, spare in flops.items():
        if instance not in chains:
            off_chain.append(f"{instance} on no chain")
        elif chains[instance][2] != spare["domain"]:
            off_chain.append(f"{instance} of {spare['domain']} on chain {chains[instance][0]} of {chains[instance][2]}")
    for problem in off_chain[:5]:
        say(f"  {problem}", report)
    verdict("chains", not off_chain,
            f"chains: {len(flops) - len(off_chain)} of {len(flops)} spare flip-flops on a chain of their own domain")

    # Gather standard cells and the ring domain's flip-flops
    unplaced = []
    standard = []
    for instance, (name, location) in components.items():
        if instance in spares or SPARE_NAME.match(instance):
            continue
        kind = layout.master(instance).kind
        if kind[0] != "CORE" or kind[-1] in NOT_STANDARD:
            continue
        if location is None:
            unplaced.append(instance)
        else:
            standard.append(instance)
    if unplaced:
        raise InputError(f"{len(unplaced)} standard cells unplaced, such as {unplaced[0]}")
    ring_cells = [instance for instance, (_, _, clock) in chains.items()
                  if clock == RING_CLOCK and instance not in spares]
    absent = [instance for instance in ring_cells if instance not in components]
    if absent:
        raise InputError(f"{len(absent)} ring-domain flip-flops of the chain list not in the DEF, such as {absent[0]}")
    if not standard or not ring_cells:
        raise InputError(f"{len(standard)} standard cells and {len(ring_cells)} ring-domain flip-flops")
    standard_centres = np.array([layout.centre(instance) for instance in standard])
    ring_centres = np.array([layout.centre(instance) for instance in ring_cells])
    say(f"{len(standard)} standard cells, {len(ring_cells)} ring-domain flip-flops", report)

    # Measure the reach of each kind
    groups = []
    for kind in kinds:
        members = [instance for instance, spare in spares.items() if spare["kind"] == kind]
        domains = {spares[instance]["domain"] for instance in members}
        master = masters.get(spares[members[0]]["master"])
        if master is None:
            raise InputError(f"no LEF macro {spares[members[0]]['master']} for kind {kind}")
        if master.kind[-1] in ("TIELOW", "TIEHIGH"):
            continue
        if domains == {"-"}:
            groups.append((kind, members, standard, standard_centres, bound, "standard cells"))
        elif domains == {CORE_CLOCK}:
            groups.append((f"{kind} ({CORE_CLOCK})", members, standard, standard_centres, bound, "standard cells"))
        elif domains == {RING_CLOCK}:
            groups.append((f"{kind} ({RING_CLOCK})", members, ring_cells, ring_centres, ring_bound,
                           "ring-domain flip-flops"))
        else:
            raise InputError(f"kind {kind} spans domains {' '.join(sorted(domains))}")

    # A change uses up spares, so on a changed layout the reach of the free spares is reported
    # against the bound as what the fabric still offers, and does not fail the check.
    for name, members, cells, centres, limit, over in groups:
        present = [instance for instance in members if instance in components and layout.placed(instance)
                   and instance not in used]
        if not present:
            if used:
                say(f"reach of {name}: no free spare left", report)
            else:
                verdict(f"reach of {name}", False, f"reach of {name}: no spare placed")
            continue
        spare_centres = np.array([layout.centre(instance) for instance in present])
        distance, farthest, beyond = reach(cells, centres, spare_centres, limit)
        x, y = layout.centre(farthest)
        closest = min(clusters, key=lambda cluster: np.hypot(points[cluster][0] - x, points[cluster][1] - y))
        if used:
            say(f"reach of {name}: {distance:.2f} um (bound {limit:g}) over {len(cells)} {over} "
                f"to {len(present)} free spares of {len(members)}, {beyond} beyond the bound, farthest {farthest} "
                f"at ({x:.2f}, {y:.2f}) by cluster {closest}, "
                f"{'still within the bound' if distance <= limit else 'no longer within the bound'}", report)
            continue
        verdict(f"reach of {name}", distance <= limit,
                f"reach of {name}: {distance:.2f} um (bound {limit:g}) over {len(cells)} {over} "
                f"to {len(present)} spares, {beyond} beyond the bound, farthest {farthest} at ({x:.2f}, {y:.2f}) "
                f"by cluster {closest}")

    # Count core_clk spare flip-flops near the register file
    register_flops = [instance for instance in standard
                      if instance.startswith("u_regs.") and FLOP.match(components[instance][0])]
    if not register_flops:
        raise InputError("no flip-flop named u_regs.* in the DEF")
    centroid = np.array([layout.centre(instance) for instance in register_flops]).mean(axis=0)
    near = []
    for instance, spare in flops.items():
        if spare["domain"] == CORE_CLOCK and instance in components and layout.placed(instance) \
                and instance not in used:
            if np.hypot(*(np.array(layout.centre(instance)) - centroid)) <= register_file_bound:
                near.append(instance)
    if used:
        say(f"register file: {len(near)} free {CORE_CLOCK} spare flip-flops within {register_file_bound:g} um of "
            f"({centroid[0]:.2f}, {centroid[1]:.2f}), the centroid of {len(register_flops)} u_regs.* "
            f"flip-flops (built for {register_file_needed}), "
            f"{'still enough' if len(near) >= register_file_needed else 'no longer enough'}", report)
    else:
        verdict("register file", len(near) >= register_file_needed,
                f"register file: {len(near)} {CORE_CLOCK} spare flip-flops within {register_file_bound:g} um of "
                f"({centroid[0]:.2f}, {centroid[1]:.2f}), the centroid of {len(register_flops)} u_regs.* "
                f"flip-flops (needed {register_file_needed})")

    # Rows of the free spares for the hand-off
    free_rows = {}
    for instance, spare in sorted(spares.items(), key=lambda item: (int(item[1]["cluster"]), item[0])):
        if instance not in components or not layout.placed(instance) or instance in used:
            continue
        x, y = layout.origin(instance)
        centre_x, centre_y = layout.centre(instance)
        chain, position, _ = chains.get(instance, ("-", "-", None))
        free_rows[instance] = (f"{instance}\t{spare['cluster']}\t{spare['kind']}\t{spare['master']}\t"
                               f"{spare['domain']}\t{x:.3f}\t{y:.3f}\t{components[instance][1][2]}\t"
                               f"{centre_x:.3f}\t{centre_y:.3f}\t{chain}\t{position}")

    # Write the spare list for the hand-off
    if options.spare_list:
        with open(options.spare_list, "w") as stream:
            stream.write("\t".join(LIST_HEADER) + "\n")
            for row in free_rows.values():
                stream.write(row + "\n")
        say(f"spare list in {options.spare_list}" + (f", {len(free_rows)} free spares" if used else ""), report)

    # Compare a hand-off list with the free spares
    if options.check_list:
        listed = {}
        for number, fields in read_table(options.check_list, LIST_HEADER):
            instance = unescape(fields[0])
            if instance in listed:
                raise InputError(f"{options.check_list}:{number}: {instance} listed twice")
            listed[instance] = "\t".join(fields)
        held = [instance for instance in listed if instance in used]
        strange = [instance for instance in listed if instance not in free_rows and instance not in used]
        lacking = [instance for instance in free_rows if instance not in listed]
        differing = [instance for instance in listed
                     if instance in free_rows and listed[instance] != free_rows[instance]]
        for instance in held:
            say(f"  {instance} is listed, but the change uses it", report)
        for instance in strange[:5]:
            say(f"  {instance} is listed, but is no spare of the layout", report)
        for instance in lacking[:5]:
            say(f"  free spare {instance} is not listed", report)
        for instance in differing[:5]:
            say(f"  {instance} is listed as {listed[instance]!r}, the layout gives {free_rows[instance]!r}", report)
        verdict("hand-off list", not (held or strange or lacking or differing),
                f"hand-off list: {len(listed)} spares in {options.check_list} against {len(free_rows)} free spares, "
                f"{len(held)} used, {len(strange)} unknown, {len(lacking)} missing, {len(differing)} differing")

    # Write the identifier's tie cells
    if options.ties:
        rows = []
        version = 0
        for bit in range(VERSION_BITS):
            cells = {value: VERSION_CELL.format(bit=bit, value=value) for value in ("high", "low")}
            driving = []
            for value, instance in cells.items():
                if instance not in components or not layout.placed(instance):
                    raise InputError(f"identifier cell {instance} missing or unplaced")
                pin = layout.master(instance).outputs[0]
                net = net_of.get((instance, pin))
                if net is not None and len(loads[net]) > 1:
                    driving.append((value, instance, net))
            if len(driving) != 1:
                rows.append(None)
                say(f"  version bit {bit}: {len(driving)} of its two tie cells drive a load", report)
                continue
            value, driver, net = driving[0]
            partner = cells["low" if value == "high" else "high"]
            version |= (value == "high") << bit
            driver_at, partner_at = layout.centre(driver), layout.centre(partner)
            apart = float(np.hypot(driver_at[0] - partner_at[0], driver_at[1] - partner_at[1]))
            rows.append((bit, int(value == "high"), driver, *layout.origin(driver), partner,
                         *layout.origin(partner), apart, net))
        with open(options.ties, "w") as stream:
            stream.write("bit\tvalue\tdriver\tdriver_x\tdriver_y\tpartner\tpartner_x\tpartner_y\tapart\tnet\n")
            for row in rows:
                if row:
                    stream.write("{}\t{}\t{}\t{:.3f}\t{:.3f}\t{}\t{:.3f}\t{:.3f}\t{:.2f}\t{}\n".format(*row))
        read = all(rows)
        farthest = max((row[8] for row in rows if row), default=0.0)
        expected = "" if options.version is None else f" (expected 0x{options.version:02X})"
        verdict("identifier ties", read and options.version in (None, version),
                f"identifier ties: version byte 0x{version:02X}{expected} from {sum(1 for row in rows if row)} of "
                f"{VERSION_BITS} bits, pairs up to {farthest:.2f} um apart, in {options.ties}")

    return failed


if __name__ == "__main__":
    sys.exit(main())
