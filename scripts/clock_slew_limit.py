#!/usr/bin/env python3
"""Clock-path slew limit in the constraints."""

import re
import sys


def main():
    paths = sys.argv[1:]
    if not paths:
        print("clock_slew_limit: FAIL, no constraint files given")
        return 1

    # Find slew limits on clock paths
    limits = []
    for path in paths:
        print(f"clock_slew_limit: reading {path}", flush=True)
        text = re.sub(r"\\\n", " ", open(path).read())
        for number, line in enumerate(text.splitlines(), start=1):
            command = line.split("#")[0].split()
            if command[:1] == ["set_max_transition"] and "-clock_path" in command:
                limits.append(f"{path}:{number}: {' '.join(command)}")

    # Fail on any such limit, since no clock-tree slew measurement stands behind it
    if limits:
        for limit in limits:
            print(f"clock_slew_limit: {limit}")
        print("clock_slew_limit: FAIL, the constraints limit slew on clock paths, so the slew at every "
              "clock-tree pin must be measured at each corner and mode")
        return 1
    print(f"clock_slew_limit: no set_max_transition -clock_path in {len(paths)} files, so clock-tree pins are "
          "held to the Liberty limits and the clock-pin slew bar that sign-off checks")
    print("clock_slew_limit: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
