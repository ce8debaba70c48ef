#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   dont-touch gone from a spare and a tie net
# ------------------------------------------------------------------
"""Clear the dont-touch flag of the first OR2 spare and of the net of the first tie cell."""

import pathlib
import sys

report = pathlib.Path(sys.argv[1]) / "spare_report.txt"
lines = report.read_text().splitlines()
tie_net = next(line.split()[4] for line in lines if line.startswith("pin ") and "_tie_" in line.split()[1])
spoilt = set()
for number, line in enumerate(lines):
    words = line.split()
    if "or2" not in spoilt and words[:1] == ["cell"] and words[1].endswith("_or2_0"):
        words[7] = "0"
        spoilt.add("or2")
    elif "tie" not in spoilt and words[:2] == ["net", tie_net]:
        words[2] = "0"
        spoilt.add("tie")
    lines[number] = " ".join(words)
if spoilt != {"or2", "tie"}:
    sys.exit("spoil.py: no OR2 spare or tie net in the report")
report.write_text("\n".join(lines) + "\n")
