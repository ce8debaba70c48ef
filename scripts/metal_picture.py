#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal_picture.py   spares and wires of a metal-only change
# ------------------------------------------------------------------
"""Draw the part of a layout that a metal-only change touched: the cells in grey, the other spares in
light grey, the joined spares in red and the touched nets' wires coloured by layer.

Exits 1 when an input cannot be read, a named spare is not in the DEF or no touched net has wire.
"""

import argparse
import os
import re
import sys

import klayout.db as db

from picture import Picture, Unreadable, read_def, read_lefs

WIDTH      = 1800
MARGIN_UM  = 3.0
STANDING   = 0xd8d8d8
SPARE      = 0xb0b0b0
JOINED     = 0xd62728
LAYER_COLOR = {"M1": 0x9467bd, "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xff7f0e}
OTHER_LAYER = 0x000000
WIRE_UM    = 0.12


def cell_box(component, masters, scale):
    master = masters.get(component["master"])
    if master is None:
        raise Unreadable(f"no LEF for master {component['master']}")
    width, height = master["width"] * scale, master["height"] * scale
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(component["x"], component["y"], round(component["x"] + width), round(component["y"] + height))


def spare_names(path):
    text = open(path).read()
    match = re.search(r"set\s+spare_used\s+\{([^}]*)\}", text)
    if not match:
        raise Unreadable(f"{path}: no spare_used list")
    return match.group(1).split()


def net_wires(path, names):
    """Segments of the named nets, as (layer, x1, y1, x2, y2) in DEF units."""
    text = open(path).read()
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise Unreadable(f"DEF {path}: no NETS section")
    wires = []
    for entry in nets.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[1] not in names:
            continue
        for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            layer = part.split()[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", part.split("RECT")[0])
            if len(points) < 2:
                continue
            x1, y1 = int(points[0][0]), int(points[0][1])
            x2 = x1 if points[1][0] == "*" else int(points[1][0])
            y2 = y1 if points[1][1] == "*" else int(points[1][1])
            wires.append((layer, x1, y1, x2, y2))
    return wires


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after the change")
    parser.add_argument("--touched", required=True, help="nets the edits touched, one a line")
    parser.add_argument("--spares", required=True, help="Tcl file with the spare_used list")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        scale = design["scale"]
        joined = spare_names(args.spares)
        missing = [name for name in joined if name not in design["components"]]
        if missing:
            raise Unreadable(f"spares not in the DEF: {' '.join(missing[:5])}")
        touched = {line.split()[0] for line in open(args.touched) if line.strip()}
        wires = net_wires(args.def_file, touched)
        if not wires:
            raise Unreadable("no touched net has wire")
    except (OSError, Unreadable) as error:
        print(f"metal_picture: FAIL, {error}")
        return 1

    window = db.Box()
    for name in joined:
        window += cell_box(design["components"][name], masters, scale)
    for _layer, x1, y1, x2, y2 in wires:
        window += db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    window = window.enlarged(round(MARGIN_UM * scale), round(MARGIN_UM * scale))

    picture = Picture(design)
    for name, component in design["components"].items():
        if name in joined or component["master"].startswith(("FILLER", "TAPCELL")):
            continue
        box = cell_box(component, masters, scale)
        if box.overlaps(window):
            kind = "spare" if name.startswith("spare_") else "standing"
            picture.shapes(kind, SPARE if kind == "spare" else STANDING).insert(box)
    half = round(WIRE_UM * scale / 2)
    for layer, x1, y1, x2, y2 in wires:
        box = db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        picture.shapes(layer, LAYER_COLOR.get(layer, OTHER_LAYER)).insert(box)
    # Joined spares go last, over the wires that reach them
    for name in joined:
        picture.shapes("joined", JOINED, frame=0x000000).insert(cell_box(design["components"][name], masters, scale))

    height = round(WIDTH * window.height() / window.width())
    partial = args.out + ".part"
    picture.save(partial, window, WIDTH, height)
    os.replace(partial, args.out)
    layers = sorted({layer for layer, *_ in wires})
    print(f"metal_picture: {len(joined)} joined spares, {len(wires)} wire segments on {' '.join(layers)}, "
          f"window {window.width() / scale:.1f} x {window.height() / scale:.1f} um, {args.out}, {WIDTH} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
