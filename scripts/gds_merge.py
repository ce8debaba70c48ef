#!/usr/bin/env python3
# ------------------------------------------------------------------
# gds_merge.py   routed DEF and cell layouts merged into one GDS
# ------------------------------------------------------------------
"""Stream a routed DEF to GDS with the cells' own layouts.

The layer map and reader options come from the platform's KLayout
technology file, read where it lies. Its LEF paths are relative to the
platform folder, so the LEF files are given here instead; from another
folder the reader would lose the vias with only a warning. Cells
without a layout (the SRAM abstracts) stay as empty instances.
"""

import argparse
import fnmatch
import sys

import klayout.db as db


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's .lyt")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.macro_layout_files = args.gds
    config.read_lef_with_def = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        print(f"gds_merge: {len(top)} top cells in {args.def_file}, expected one", file=sys.stderr)
        return 1

    # A placed cell whose layout is missing would stream as an empty
    # box, so every such cell must be one that is allowed to be empty.
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top[0].cell_index() or not cell.is_empty():
            continue
        if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.allow_empty):
            empty.append(cell.name)
    if empty:
        print(f"gds_merge: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"gds_merge: {args.out} written, top cell {top[0].name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
