#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_picture.py   cells an ECO added, over its start layout
# ------------------------------------------------------------------
"""Draw the window of an ECO layout that holds its new cells, with those cells marked.

A cell is new when its name is not in the start DEF. Filler cells are
left out of both. Exits 1 when an input cannot be read or no cell is new.
"""

import argparse
import os
import sys

import klayout.db as db

from picture import Picture, Unreadable, read_def, read_lefs

WIDTH       = 1600
MARGIN_UM   = 4.0
STANDING    = 0xc8c8c8
FLOP        = 0x8c8c8c
NEW_LOGIC   = 0xd62728
NEW_FLOP    = 0x1f77b4
TEXT_COLOR  = 0x000000


def cell_box(component, masters, scale):
    master = masters.get(component["master"])
    if master is None:
        raise Unreadable(f"no LEF for master {component['master']}")
    width = master["width"] * scale
    height = master["height"] * scale
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(component["x"], component["y"], round(component["x"] + width), round(component["y"] + height))


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF the ECO started from")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        start = read_def(args.start)
        design = read_def(args.def_file)
        scale = design["scale"]
        new = {name: component for name, component in design["components"].items()
               if name not in start["components"] and not component["master"].startswith("FILLER")}
        if not new:
            raise Unreadable("no cell of the ECO layout is new")
        boxes = {name: cell_box(component, masters, scale) for name, component in new.items()}
    except Unreadable as error:
        print(f"eco_picture: FAIL, {error}")
        return 1

    # Window around the new cells
    window = db.Box()
    for box in boxes.values():
        window += box
    window = window.enlarged(round(MARGIN_UM * scale), round(MARGIN_UM * scale))

    picture = Picture(design)
    for name, component in design["components"].items():
        if name in new or component["master"].startswith(("FILLER", "TAPCELL")):
            continue
        box = cell_box(component, masters, scale)
        if not box.overlaps(window):
            continue
        kind = "flop" if component["master"].startswith(("SDFH", "DFFH")) else "standing"
        picture.shapes(kind, FLOP if kind == "flop" else STANDING).insert(box)
    for name, box in boxes.items():
        kind = "new flop" if new[name]["master"].startswith(("SDFH", "DFFH")) else "new logic"
        picture.shapes(kind, NEW_FLOP if kind == "new flop" else NEW_LOGIC).insert(box)

    height = round(WIDTH * window.height() / window.width())
    partial = args.out + ".part"
    picture.save(partial, window, WIDTH, height)
    os.replace(partial, args.out)
    flops = sum(1 for component in new.values() if component["master"].startswith(("SDFH", "DFFH")))
    print(f"eco_picture: {len(new)} new cells ({flops} flops), window {window.width() / scale:.1f} x "
          f"{window.height() / scale:.1f} um at ({window.left / scale:.1f}, {window.bottom / scale:.1f}), "
          f"{args.out}, {WIDTH} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
