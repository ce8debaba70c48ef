#!/usr/bin/env python3
# ------------------------------------------------------------------
# drc_windows.py   sampled DRC windows against the touched nets
# ------------------------------------------------------------------
"""Report which sampled DRC windows hold the wiring of the touched nets.

The sign-off DRC of a large die runs on a draw of its windows and keeps
each window's clip as drc/windowN.gds. A clip holds whole shapes, so
its window is found as the grid cell at the centre of the box that all
of its layers share.
"""

import argparse
import math
import pathlib
import re
import sys

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from picture import Unreadable  # noqa: E402

BOUNDARY = (235, 0)


def die_box(path):
    text = open(path).read()
    match = re.search(r"^DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match or not units:
        raise Unreadable(f"DEF {path}: no DIEAREA or UNITS")
    return [int(value) for value in match.groups()], int(units[1])


def window_cell(path, columns, rows, width, height):
    pitch_x, pitch_y = width / columns, height / rows
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    votes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > 2.5 * pitch_x or box.height() > 2.5 * pitch_y:
            continue
        key = (int(box.center().x // pitch_x), int(box.center().y // pitch_y))
        votes[key] = votes.get(key, 0) + 1
    if not votes:
        raise Unreadable(f"{path}: no layer lies within one window of {pitch_x:.2f} x {pitch_y:.2f} um")
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    if len(ranked) > 1 and ranked[1][1] * 2 > ranked[0][1]:
        raise Unreadable(f"{path}: layers point to several windows {ranked[:3]}")
    column, row = ranked[0][0]
    return (column, row), db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)


def inside(segment, cell, scale):
    layer, x1, y1, x2, y2 = segment
    low_x, high_x = sorted((x1 / scale, x2 / scale))
    low_y, high_y = sorted((y1 / scale, y2 / scale))
    left, right = max(low_x, cell.left), min(high_x, cell.right)
    bottom, top = max(low_y, cell.bottom), min(high_y, cell.top)
    if left > right or bottom > top:
        return None
    return (right - left) + (top - bottom)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--window-um", type=float, default=10.0, help="window size that the draw counts by")
    parser.add_argument("runs", nargs="+", help="sign-off output folders of DRC runs, LABEL=FOLDER")
    arguments = parser.parse_args()

    try:
        (x0, y0, x1, y1), scale = die_box(arguments.def_path)
        width, height = (x1 - x0) / scale, (y1 - y0) / scale
        columns = math.ceil(width / arguments.window_um)
        rows = math.ceil(height / arguments.window_um)
        names = [line.strip() for line in open(arguments.nets) if line.strip()]
        if not names:
            raise Unreadable(f"{arguments.nets}: no net")
        found = net_wires_by_name(arguments.def_path, set(names))
        wires = {name: found.get(name, []) for name in names}
        routed = [name for name in names if wires[name]]

        print(f"die {width:.3f} x {height:.3f} um in {columns} x {rows} = {columns * rows} windows, "
              f"{len(names)} touched nets, {len(routed)} with wiring")
        taken = {}
        for run in arguments.runs:
            label, _, folder = run.partition("=")
            clips = sorted(pathlib.Path(folder, "drc").glob("window*.gds"))
            if not clips:
                raise Unreadable(f"{folder}: no window clips under drc/")
            cells = {}
            for clip in clips:
                key, cell = window_cell(clip, columns, rows, width, height)
                cells[key] = cell
            held = sorted(name for name in routed
                          if any(inside(segment, cell, scale) is not None
                                 for cell in cells.values() for segment in wires[name]))
            print(f"{label}: {len(cells)} windows, {len(held)} touched nets with wiring in them")
            for key in sorted(cells):
                nets = [name for name in routed
                        if any(inside(segment, cells[key], scale) is not None for segment in wires[name])]
                if nets:
                    print(f"    window column {key[0]} row {key[1]}: {len(nets)} nets")
            taken.update(cells)

        total = sum(abs(s[3] - s[1]) + abs(s[4] - s[2]) for name in routed for s in wires[name]) / scale
        covered = 0.0
        for name in routed:
            for segment in wires[name]:
                covered += sum(inside(segment, cell, scale) or 0.0 for cell in taken.values())
        missed = [name for name in routed
                  if not any(inside(segment, cell, scale) is not None for cell in taken.values() for segment in wires[name])]
        print(f"all draws: {len(taken)} distinct windows; {len(routed) - len(missed)} of {len(routed)} touched nets "
              f"have wiring in a drawn window; {covered:.1f} of {total:.1f} um of their wire length lies in one")
        for name in missed:
            print(f"    in no drawn window: {name}")
        pitch_x, pitch_y = width / columns, height / rows
        holding = set()
        for column in range(columns):
            for row in range(rows):
                cell = db.DBox(column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
                if any(inside(segment, cell, scale) is not None for name in routed for segment in wires[name]):
                    holding.add((column, row))
        undrawn = sorted(holding - set(taken))
        print(f"{len(holding)} windows hold touched wiring, {len(holding) - len(undrawn)} of them drawn; "
              f"not drawn: {' '.join(f'({column},{row})' for column, row in undrawn) or 'none'}")
    except (Unreadable, OSError) as error:
        print(f"drc_windows: {error}", file=sys.stderr)
        return 1
    return 0


def net_wires_by_name(path, names):
    """Segments of the named nets, by net."""
    text = open(path).read()
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise Unreadable(f"DEF {path}: no NETS section")
    found = {}
    for entry in nets.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[1] not in names:
            continue
        found[words[1]] = net_wires_entry(entry)
    return found


def net_wires_entry(entry):
    wires = []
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


if __name__ == "__main__":
    sys.exit(main())
