#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   one island without its XOR2
# ------------------------------------------------------------------
"""Drop the XOR2 spare of the first island in the list from the report, with its pins on the tie nets."""

import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
island = next(line.split()[0] for line in (folder / "4_spares_islands.txt").open() if line.startswith("spare_"))
victim = f"{island}_xor2_0"
report = folder / "spare_report.txt"
kept = []
for line in report.read_text().splitlines():
    words = line.split()
    if words[:2] in (["cell", victim], ["pin", victim]):
        continue
    if words[:1] == ["pin"]:
        words = words[:5] + [word for word in words[5:] if not word.startswith(victim + "/")] or ["-"]
        line = " ".join(words)
    if words[:1] == ["end"]:
        words[1] = str(int(words[1]) - 1)
        line = " ".join(words)
    kept.append(line)
if len(kept) == len(report.read_text().splitlines()):
    sys.exit(f"spoil.py: no {victim} in the report")
report.write_text("\n".join(kept) + "\n")
