#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   one spare output with a load
# ------------------------------------------------------------------
"""Put the output of the first NAND2 spare on a net that a register's D pin reads."""

import pathlib
import sys

report = pathlib.Path(sys.argv[1]) / "spare_report.txt"
lines = report.read_text().splitlines()
register = next(line.split()[1] for line in lines if line.startswith("register "))
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["pin"] and words[1].endswith("_nand2_0") and words[2] == "Y":
        lines[number] = " ".join(words[:4] + ["spoilt_net", f"{register}/D:in"])
        break
else:
    sys.exit("spoil.py: no NAND2 output in the report")
report.write_text("\n".join(lines) + "\n")
