#!/usr/bin/env python3
"""GDS merge."""

import argparse
import fnmatch
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"gds: {message}")


def read_views(path):
    """Variables of the technology setup's views file."""
    views = {}
    for line in open(path):
        words = line.split(None, 2)
        if len(words) == 3 and words[0] == "set":
            views[words[1]] = words[2].strip().strip("{}").split()
    return views


def lef_macros(paths):
    names = set()
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True, help="views file of the technology setup")
    parser.add_argument("--abstract", action="append", default=[],
                        help="macros that have no layout and stay empty, as patterns")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timestamps", action="store_true",
                        help="write the time of writing into the library and cell headers")
    options = parser.parse_args()

    # Read the routed DEF with the platform's layer map
    # The LEF files are named with their full paths, since the technology file's own paths
    # count from the DEF's folder and would lose the vias.
    views = read_views(options.views)
    lefs = views["tech_lef"] + views["cell_lefs"] + views["macro_lefs"]
    technology = db.Technology()
    technology.load(views["klayout_tech"][0])
    reading = technology.load_layout_options
    lefdef = reading.lefdef_config
    lefdef.lef_files = lefs
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(options.def_file, reading)
    top = layout.cell(options.top)
    if top is None:
        fail(f"the DEF holds no cell {options.top}")
    print(f"gds: read {options.def_file}, {top.child_instances()} instances in {options.top}", flush=True)

    # Read the cell layouts
    libraries = []
    for path in views["cell_gds"]:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        print(f"gds: read {path}, {library.cells()} cells", flush=True)

    # Put each cell's layout under its instances
    macros = lef_macros(lefs)
    used = [cell for cell in layout.each_cell() if cell.name in macros]
    drawn, empty = 0, []
    for cell in used:
        source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
            drawn += 1
        elif any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in options.abstract):
            empty.append(cell.name)
        else:
            fail(f"no layout for {cell.name}")
    print(f"gds: {drawn} cells drawn from their libraries, {len(empty)} left empty: {' '.join(sorted(empty))}",
          flush=True)

    # Write the top and everything under it
    # The header time stamps stay zero unless asked for, so that a rebuild gives the same bytes.
    saving = db.SaveLayoutOptions()
    saving.gds2_write_timestamps = options.timestamps
    layout.write(options.out, saving)
    print(f"gds: wrote {options.out}", flush=True)


if __name__ == "__main__":
    main()
