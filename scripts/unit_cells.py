#!/usr/bin/env python3
# ------------------------------------------------------------------
# unit_cells.py   cell count and area by unit of a netlist
# ------------------------------------------------------------------
"""Count the cells of a flat netlist by unit, the first two levels of each instance name.

Groups of fewer than FOLD cells (wrappers, synchronizers, clock gates,
macros) are counted with their parent.

usage: unit_cells.py NETLIST LEF... > table
"""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
SIZE = re.compile(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
FOLD = 20


def main() -> int:
    if len(sys.argv) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    sizes = {}
    for lef in sys.argv[2:]:
        text = open(lef).read()
        for block in text.split("\nEND ")[:-1]:
            match = SIZE.search(block + "\n")
            if match:
                sizes[match[1]] = float(match[2]) * float(match[3])
    counts = collections.Counter()
    areas = collections.Counter()
    missing = set()
    for cell, name in INSTANCE.findall(open(sys.argv[1]).read()):
        if cell in KEYWORDS:
            continue
        if cell not in sizes:
            missing.add(cell)
            continue
        parts = name.lstrip("\\").split(".")[:-1]
        unit = ".".join(parts[:2]) if parts else "(top)"
        counts[unit] += 1
        areas[unit] += sizes[cell]
    if missing:
        print(f"unit_cells.py: no LEF size for {sorted(missing)[:5]}", file=sys.stderr)
        return 1
    for unit in [unit for unit in counts if "." in unit and counts[unit] < FOLD]:
        parent = unit.split(".")[0]
        counts[parent] += counts.pop(unit)
        areas[parent] += areas.pop(unit)
    print(f"{'unit':40s} {'cells':>8s} {'area_um2':>10s}")
    for unit in sorted(counts):
        print(f"{unit:40s} {counts[unit]:8d} {areas[unit]:10.1f}")
    print(f"{'total':40s} {sum(counts.values()):8d} {sum(areas.values()):10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
