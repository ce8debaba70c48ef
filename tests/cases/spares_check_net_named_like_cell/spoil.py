#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   a tie net named like a spare
# ------------------------------------------------------------------
"""Give the net of the first tie cell the name of the first NAND2 spare."""

import pathlib
import sys

report = pathlib.Path(sys.argv[1]) / "spare_report.txt"
lines = report.read_text().splitlines()
tie_net = next(line.split()[4] for line in lines if line.startswith("pin ") and "_tie_" in line.split()[1])
spare = next((line.split()[1] for line in lines if line.startswith("cell ") and line.split()[1].endswith("_nand2_0")), None)
if spare is None:
    sys.exit("spoil.py: no NAND2 spare in the report")
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["pin"] and words[4] == tie_net:
        words[4] = spare
    elif words[:2] == ["net", tie_net]:
        words[1] = spare
    lines[number] = " ".join(words)
report.write_text("\n".join(lines) + "\n")
