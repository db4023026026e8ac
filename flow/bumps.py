#!/usr/bin/env python3
"""Supply feed points under the bump pads."""

import argparse
import re
import sys

# Bump plan of the integration notes
BUMP_PITCH = 50.0
PAD_SIZE = 16.0
POINT_STEP = 4.0
RAILS = ("VDD", "VSS")


def read_straps(path, layer):
    """Die size and the vertical straps of each supply net on a layer, in um."""
    dbu, die, straps, net = 1000.0, None, {rail: [] for rail in RAILS}, None
    special = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(n) / dbu for n in re.findall(r"-?\d+", line)]
            die = (numbers[2], numbers[3])
        elif words[0] == "SPECIALNETS":
            special = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            special = False
        elif special and words[0] == "-":
            net = words[1]
        elif special and net in straps and layer in words and "STRIPE" in words:
            found = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            width = float(words[words.index(layer) + 1]) / dbu
            (x1, y1), (x2, y2) = [(float(x) / dbu, float(y) / dbu) for x, y in found[:2]]
            if x1 == x2:
                straps[net].append((x1, min(y1, y2), max(y1, y2), width))
    if die is None:
        sys.exit("bumps: no die area in the DEF")
    return die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--shift", nargs=2, type=float, default=(0.0, 0.0), metavar=("X", "Y"),
                        help="move the whole array by X and Y um, to judge how the drop depends on it")
    options = parser.parse_args()
    shift_x, shift_y = options.shift
    (width, height), straps = read_straps(options.def_file, options.layer)

    # Stagger the rails' bumps around the die's centre
    # Each rail's bumps are BUMP_PITCH apart, and the other rail's sit in the middle of
    # its squares. A bump whose pad centre lies on the die lands on the block.
    half = PAD_SIZE / 2
    print(f"# Bump pads of {PAD_SIZE:g} um, each rail every {BUMP_PITCH:g} um, staggered about the die's centre")
    if shift_x or shift_y:
        print(f"# The array moved by {shift_x:g} um in x and {shift_y:g} um in y")
    for offset, rail in enumerate(RAILS):
        centre_x = width / 2 + offset * BUMP_PITCH / 2 + shift_x
        centre_y = height / 2 + offset * BUMP_PITCH / 2 + shift_y
        columns = [centre_x + BUMP_PITCH * k for k in range(-10, 11) if 0 <= centre_x + BUMP_PITCH * k <= width]
        rows = [centre_y + BUMP_PITCH * k for k in range(-10, 11) if 0 <= centre_y + BUMP_PITCH * k <= height]
        points, bumps = [], 0
        for x in columns:
            for y in rows:
                covered = [strap for strap in straps[rail] if abs(strap[0] - x) <= half - strap[3] / 2]
                if not covered:
                    sys.exit(f"bumps: the {rail} pad at {x:.2f} {y:.2f} covers no whole strap")
                bumps += 1
                for strap_x, low, high, _ in covered:
                    steps = round(PAD_SIZE / POINT_STEP)
                    for step in range(steps + 1):
                        point_y = y - half + step * PAD_SIZE / steps
                        if low <= point_y <= high:
                            points.append(f'["{options.layer}", {strap_x:.3f}, {point_y:.3f}]')
        print(f"# {rail}: {bumps} bumps, {len(points)} points")
        print(f"sources.{rail} = [")
        for index in range(0, len(points), 4):
            print("    " + ", ".join(points[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
