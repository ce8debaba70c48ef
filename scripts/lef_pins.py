#!/usr/bin/env python3
# ------------------------------------------------------------------
# lef_pins.py   pins of a block LEF against a reference LEF
# ------------------------------------------------------------------
"""Compare every pin of a block's LEF view with the same pin of a reference view.

usage: lef_pins.py --lef GRADE.lef --reference RELEASE.lef

A pin matches when its direction, use, layers and rectangles are the same.
Prints one line for each fault and exits 1 if there is any, 2 if a view
cannot be read.
"""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match[2]
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found[1]
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                shapes.append((layer, *(round(float(value), 4) for value in found.groups())))
        pins[match[1]] = {"direction": direction[1] if direction else None, "use": use[1] if use else None,
                          "shapes": sorted(shapes)}
    if not pins:
        raise Unreadable(f"{path}: no PIN read")
    return (float(size[1]), float(size[2])), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    arguments = parser.parse_args()

    try:
        size, pins = read_pins(arguments.lef)
        reference_size, reference = read_pins(arguments.reference)
    except (OSError, Unreadable) as problem:
        print(f"lef_pins: cannot check: {problem}")
        return 2

    faults = []
    if size != reference_size:
        faults.append(f"size {size[0]} x {size[1]} um, the reference {reference_size[0]} x {reference_size[1]} um")
    for name in sorted(pins.keys() ^ reference.keys()):
        faults.append(f"pin {name} is in only one of the views")
    for name in sorted(pins.keys() & reference.keys()):
        for key in ("direction", "use", "shapes"):
            if pins[name][key] != reference[name][key]:
                faults.append(f"pin {name}: {key} {pins[name][key]} against {reference[name][key]}")

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"lef_pins: {'FAIL' if faults else 'PASS'}, {len(reference)} reference pins, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
