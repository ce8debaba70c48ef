#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   one register 200 um north of its place
# ------------------------------------------------------------------
"""Move the first core_clk register of the report 200 um north, out past the islands' reach."""

import pathlib
import sys

report = pathlib.Path(sys.argv[1]) / "spare_report.txt"
lines = report.read_text().splitlines()
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["register"] and words[6] == "core_clk":
        words[4] = f"{float(words[4]) + 200.0:.3f}"
        lines[number] = " ".join(words)
        break
else:
    sys.exit("spoil.py: no core_clk register in the report")
report.write_text("\n".join(lines) + "\n")
