#!/usr/bin/env python3
"""Spare clusters out of reach of the logic."""

import argparse
import gzip
import re
import sys
from collections import Counter

import numpy as np

from spare_fabric import (NOT_STANDARD, SPARE_NAME, InputError, Layout, read_chains, read_def, read_lefs,
                          read_libraries, read_settings, read_table, setting, unescape)

LIST_HEADER = ["instance", "cluster", "kind", "master", "domain", "x", "y", "orient", "centre_x", "centre_y",
               "chain", "position"]
TIE_KIND = "tie"
POWER_UNITS = {"1pW": 1e-3, "10pW": 1e-2, "100pW": 1e-1, "1nW": 1.0, "10nW": 10.0, "100nW": 100.0, "1uW": 1e3}


def say(message, report):
    print(f"idle_clusters: {message}", flush=True)
    report.append(message)


def read_die(path):
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                return [int(value) for value in found.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise InputError(f"{path}: no rectangular DIEAREA before COMPONENTS")


def read_spare_list(path):
    spares = {}
    for number, fields in read_table(path, LIST_HEADER):
        row = dict(zip(LIST_HEADER, fields))
        if not row["cluster"].isdigit():
            raise InputError(f"{path}:{number}: cluster {row['cluster']} is not a number")
        row["centre"] = (float(row["centre_x"]), float(row["centre_y"]))
        spares[unescape(row["instance"])] = row
    if not spares:
        raise InputError(f"{path}: no spares listed")
    return spares


def read_leakage(paths, wanted):
    """State-independent leakage of each wanted cell in nW, with the corner the files state."""
    leakage = {}
    corners = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        scale = None
        cell = None
        group = None
        with opener(path, "rt") as stream:
            for line in stream:
                text = line.strip()
                if text.startswith("leakage_power_unit"):
                    unit = text.split(":")[1].strip(' ";')
                    if unit not in POWER_UNITS:
                        raise InputError(f"{path}: leakage unit {unit} not known")
                    scale = POWER_UNITS[unit]
                elif text.startswith(("nom_voltage", "nom_temperature")):
                    corners.add(text.rstrip(";").replace(" ", ""))
                elif text.startswith("cell ("):
                    name = text[6:].split(")")[0].strip('" ')
                    cell = name if name in wanted else None
                elif cell is None:
                    continue
                elif text.startswith("leakage_power ()"):
                    group = {}
                elif group is not None and text == "}":
                    if "when" not in group and "value" in group:
                        if scale is None:
                            raise InputError(f"{path}: leakage of {cell} before leakage_power_unit")
                        leakage[cell] = leakage.get(cell, 0.0) + group["value"] * scale
                    group = None
                elif group is not None and ":" in text:
                    key, value = (part.strip(' ";') for part in text.split(":", 1))
                    group[key] = float(value) if key == "value" else value
    missing = sorted(set(wanted) - set(leakage))
    if missing:
        raise InputError(f"no state-independent leakage for {len(missing)} cells, such as {missing[0]}")
    return leakage, sorted(corners)


def support_cells(components, masters, nets, spares):
    """Buffers and inverters off the ports whose whole load, or whose driver, is a spare or another such cell."""
    drivers = {}
    loads = {}
    input_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN" or instance not in components:
                continue
            master = masters[components[instance][0]]
            if pin in master.outputs:
                drivers.setdefault(net, []).append(instance)
            elif pin in master.inputs:
                loads.setdefault(net, []).append(instance)
                input_net[instance] = net
    output_net = {instance: net for net, cells in drivers.items() for instance in cells}
    candidates = [instance for instance, (name, _) in components.items()
                  if instance not in spares and len(masters[name].inputs) == 1 and len(masters[name].outputs) == 1
                  and masters[name].kind == ["CORE"]]

    # Grow the set until no candidate joins
    support = set()
    changed = True
    while changed:
        changed = False
        for instance in candidates:
            if instance in support:
                continue
            if any(name == "PIN" for net in (input_net.get(instance), output_net.get(instance))
                   for name, _ in nets.get(net, [])):
                continue
            served = loads.get(output_net.get(instance), [])
            fed = drivers.get(input_net.get(instance), [])
            by_load = served and all(cell in spares or cell in support for cell in served)
            by_driver = len(fed) == 1 and (fed[0] in spares or fed[0] in support)
            if by_load or by_driver:
                support.add(instance)
                changed = True

    # Find the spares that each cell serves, through other such cells
    neighbours = {}
    for instance in support:
        around = loads.get(output_net.get(instance), []) + drivers.get(input_net.get(instance), [])
        neighbours[instance] = [cell for cell in around if cell in spares or cell in support]
    served = {}
    for instance in support:
        seen = {instance}
        queue = [instance]
        while queue:
            for cell in neighbours.get(queue.pop(), []):
                if cell not in seen:
                    seen.add(cell)
                    if cell in support:
                        queue.append(cell)
        served[instance] = {cell for cell in seen if cell in spares}
    return served


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the level")
    parser.add_argument("--libraries", required=True, help="Tcl file that sets the LEF and Liberty views")
    parser.add_argument("--list", dest="spare_list", required=True, help="spare list of the hand-off (TSV)")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of stitching")
    parser.add_argument("--settings", required=True, nargs="+", help="settings files, later ones override")
    parser.add_argument("--corner", default="typical", help="corner whose Liberty files give the leakage")
    parser.add_argument("--below", type=int, nargs="+", default=[10, 50, 100, 500],
                        help="also count the clusters with fewer functional cells than these")
    parser.add_argument("--report", help="copy of the printed lines")
    options = parser.parse_args()
    report = []
    try:
        idle(options, report)
        status = 0
    except (InputError, OSError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL, unreadable input: {type(error).__name__}: {error}", report)
        status = 1
    if options.report:
        with open(options.report, "w") as stream:
            stream.write("\n".join(report) + "\n")
    return status


def idle(options, report):
    # Read settings, views and the spare list
    bound = setting(read_settings(options.settings), "spare_reach", float)
    views = read_settings([options.libraries])
    corner_variable = f"{options.corner}_libs"
    if corner_variable not in views:
        raise InputError(f"{options.libraries} sets no {corner_variable}")
    masters = read_lefs(read_libraries(options.libraries))
    spares = read_spare_list(options.spare_list)
    chains = read_chains(options.chains)
    say(f"{len(spares)} spares in {options.spare_list}, {len(masters)} LEF macros", report)

    # Read the layout with every net
    say(f"reading {options.layout}", report)
    die = read_die(options.layout)
    units, components, nets = read_def(options.layout, lambda name, pins: True)
    layout = Layout(units, components, masters)
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / units ** 2
    say(f"{len(components)} components, {len(nets)} nets, die {die_area:.1f} um2", report)

    # Check the list against the layout
    for instance, spare in spares.items():
        if instance not in components or not layout.placed(instance):
            raise InputError(f"listed spare {instance} missing or unplaced in the layout")
        if components[instance][0] != spare["master"]:
            raise InputError(f"listed spare {instance} is {components[instance][0]} in the layout")
        if np.hypot(*np.subtract(layout.centre(instance), spare["centre"])) > 0.002:
            raise InputError(f"listed spare {instance} is not where the layout has it")
    unlisted = [name for name in components if SPARE_NAME.match(name) and name not in spares]
    if unlisted:
        raise InputError(f"{len(unlisted)} spares of the layout not listed, such as {unlisted[0]}")

    # Sort the standard cells
    served = support_cells(components, masters, nets, spares)
    standard = []
    for instance, (name, location) in components.items():
        kind = masters[name].kind
        if instance in spares or kind[0] != "CORE" or kind[-1] in NOT_STANDARD:
            continue
        if location is None:
            raise InputError(f"standard cell {instance} unplaced")
        standard.append(instance)
    functional = [instance for instance in standard if instance not in served]
    say(f"{len(standard)} standard cells besides spares, taps, fillers and decaps, of which {len(served)} "
        f"buffers and inverters serve only the spares (their clock, scan enable and scan path), "
        f"so {len(functional)} functional cells", report)

    # Count functional cells within reach of each cluster
    clusters = sorted({spare["cluster"] for spare in spares.values()}, key=int)
    members = {cluster: [instance for instance, spare in spares.items()
                         if spare["cluster"] == cluster and spare["kind"] != TIE_KIND] for cluster in clusters}
    groups = {"functional": np.array([layout.centre(instance) for instance in functional]),
              "with buffers": np.array([layout.centre(instance) for instance in standard])}
    within = {}
    nearest = {}
    place = {}
    for cluster in clusters:
        points = np.array([layout.centre(instance) for instance in members[cluster]])
        place[cluster] = points.mean(axis=0)
        for group, centres in groups.items():
            distance = np.full(len(centres), np.inf)
            for point in points:
                distance = np.minimum(distance, np.hypot(*(centres - point).T))
            within[(cluster, group)] = int((distance <= bound).sum())
            nearest[(cluster, group)] = float(distance.min())
    idle_clusters = [cluster for cluster in clusters if within[(cluster, "functional")] == 0]
    idle_with_buffers = [cluster for cluster in clusters if within[(cluster, "with buffers")] == 0]
    say(f"reach {bound:g} um from a cell's centre to the centre of the nearest gate or flip-flop of the cluster",
        report)
    say(f"{len(idle_clusters)} of {len(clusters)} clusters reach no functional cell "
        f"({len(idle_with_buffers)} when the buffers that serve only spares count as functional)", report)
    for limit in sorted(options.below):
        count = sum(1 for cluster in clusters if within[(cluster, "functional")] < limit)
        count_with = sum(1 for cluster in clusters if within[(cluster, "with buffers")] < limit)
        say(f"  fewer than {limit} functional cells in reach: {count} clusters ({count_with} with buffers)", report)

    # List the clusters below the smallest threshold
    listed = [cluster for cluster in clusters if within[(cluster, "functional")] < min(options.below)]
    say(f"clusters with fewer than {min(options.below)} functional cells in reach", report)
    say("cluster        x        y  functional  nearest_um  with_buffers  nearest_um", report)
    for cluster in listed:
        x, y = place[cluster]
        say(f"{cluster:>7}  {x:7.2f}  {y:7.2f}  {within[(cluster, 'functional')]:10d}  "
            f"{nearest[(cluster, 'functional')]:10.2f}  {within[(cluster, 'with buffers')]:12d}  "
            f"{nearest[(cluster, 'with buffers')]:10.2f}", report)
    if not idle_clusters:
        say("no idle cluster, nothing to cost", report)
        return

    # Gather the cost of the idle clusters
    chosen = set(idle_clusters)
    idle_spares = [instance for instance, spare in spares.items() if spare["cluster"] in chosen]
    idle_support = [instance for instance, cells in served.items()
                    if cells and all(spares[cell]["cluster"] in chosen for cell in cells)]
    area = {name: master.size[0] * master.size[1] for name, master in masters.items()}
    logic = standard + list(spares)
    wanted = {components[instance][0] for instance in logic}
    leakage, corner = read_leakage(views[corner_variable].split(), wanted)
    say(f"leakage from {len(views[corner_variable].split())} Liberty files of {corner_variable} "
        f"({', '.join(corner)}), state-independent values", report)

    def total(cells, table):
        return sum(table[components[instance][0]] for instance in cells)

    logic_area = total(logic, area)
    say(f"idle clusters: {' '.join(idle_clusters)}", report)
    for cluster in idle_clusters:
        x, y = place[cluster]
        say(f"  cluster {cluster} at ({x:.2f}, {y:.2f}), nearest functional cell "
            f"{nearest[(cluster, 'functional')]:.2f} um", report)
    kinds = Counter(spares[instance]["kind"] for instance in idle_spares)
    say(f"their cells: {len(idle_spares)} ({', '.join(f'{count} {kind}' for kind, count in kinds.items())})", report)
    say(f"  area {total(idle_spares, area):.2f} um2: {100 * total(idle_spares, area) / die_area:.3f}% of the die, "
        f"{100 * total(idle_spares, area) / logic_area:.2f}% of the standard-cell area "
        f"({logic_area:.1f} um2 without taps, fillers and decaps), "
        f"{100 * total(idle_spares, area) / total(spares, area):.1f}% of the fabric's {total(spares, area):.2f} um2",
        report)
    say(f"  cells {100 * len(idle_spares) / len(logic):.2f}% of the "
        f"{len(logic)} standard cells without taps, fillers and decaps, "
        f"{100 * len(idle_spares) / len(spares):.1f}% of the {len(spares)} spares", report)
    idle_leakage = total(idle_spares, leakage)
    say(f"  leakage {idle_leakage:.2f} nW: {100 * idle_leakage / total(spares, leakage):.1f}% "
        f"of the fabric's {total(spares, leakage):.2f} nW, {100 * idle_leakage / total(logic, leakage):.3f}% "
        f"of the {total(logic, leakage) / 1e3:.1f} uW of the standard cells without taps, fillers and decaps", report)

    # Report the scan flip-flops and the buffers that serve only idle clusters
    flops = sorted((instance for instance in idle_spares if spares[instance]["domain"] != "-"),
                   key=lambda instance: int(spares[instance]["cluster"]))
    for instance in flops:
        if not spares[instance]["chain"].isdigit():
            raise InputError(f"spare flip-flop {instance} on no chain in {options.spare_list}")
    lengths = Counter(chain for chain, _, _ in chains.values())
    longest = {}
    for chain, _, clock in chains.values():
        longest[clock] = max(longest.get(clock, 0), lengths[chain])
    per_chain = Counter(int(spares[instance]["chain"]) for instance in flops)
    say(f"their scan flip-flops: {len(flops)}, each one more bit of its chain "
        f"({', '.join(f'{count} on chain {chain}' for chain, count in sorted(per_chain.items()))}); "
        f"the longest chain of each clock: "
        f"{', '.join(f'{clock} {length}' for clock, length in sorted(longest.items()))}", report)
    for instance in flops:
        spare = spares[instance]
        say(f"  {instance}: {spare['domain']}, chain {spare['chain']} position {spare['position']} "
            f"of {lengths[int(spare['chain'])]}", report)
    say(f"buffers that serve only spares, of any cluster: {len(served)}, {total(served, area):.2f} um2, "
        f"{total(served, leakage):.2f} nW", report)
    buffer_masters = Counter(components[instance][0] for instance in idle_support)
    say(f"buffers that serve only idle clusters: {len(idle_support)}, {total(idle_support, area):.2f} um2, "
        f"{total(idle_support, leakage):.2f} nW "
        f"({', '.join(f'{count} {name}' for name, count in sorted(buffer_masters.items()))})", report)
    for instance in sorted(idle_support):
        say(f"  {instance} {components[instance][0]} serves "
            f"{' '.join(sorted(served[instance], key=lambda cell: (int(spares[cell]['cluster']), cell)))}", report)


if __name__ == "__main__":
    sys.exit(main())
