#!/usr/bin/env python3
"""SLVT share of instances."""

import argparse
import re
import sys

SLVT_LIMIT = 0.25
SLVT = re.compile(r"_ASAP7_75t_SL$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout")
    options = parser.parse_args()

    # Read the components
    print(f"slvt_share: reading {options.layout}", flush=True)
    masters = []
    declared = None
    section = False
    statement = ""
    for number, line in enumerate(open(options.layout), start=1):
        text = line.strip()
        if not section:
            found = re.match(r"COMPONENTS (\d+) ;$", text)
            if found:
                declared = int(found.group(1))
                section = True
            continue
        if text == "END COMPONENTS":
            break
        statement += " " + text
        if not text.endswith(";"):
            continue
        found = re.match(r"- (\S+) (\S+)( \+ .*)? ;$", statement.strip())
        if not found:
            print(f"slvt_share: FAIL, unparsed component ending on line {number}: {statement.strip()[:120]}")
            return 1
        masters.append(found.group(2))
        statement = ""
    if declared is None or len(masters) != declared:
        print(f"slvt_share: FAIL, {len(masters)} components read, {declared} declared")
        return 1

    # Count logic instances by threshold
    logic = [master for master in masters if not PHYSICAL_ONLY.match(master)]
    slvt = sum(1 for master in logic if SLVT.search(master))
    share = slvt / len(logic) if logic else 1.0
    print(f"slvt_share: {len(masters)} components, {len(masters) - len(logic)} taps, fillers and decaps left out")
    print(f"slvt_share: {slvt} SLVT of {len(logic)} instances, {100 * share:.2f}% (limit {100 * SLVT_LIMIT:.0f}%)")
    if not logic or share > SLVT_LIMIT:
        print("slvt_share: FAIL")
        return 1
    print("slvt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
