#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   one logic cell of an unknown master
# ------------------------------------------------------------------
"""Give the first AND2x2 instance the master SPOILT_CELL, in the instance table and in a copy of the DEF."""

import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])
table = folder / "run" / "power" / "instances.tsv"
lines = table.read_text().splitlines()
for number, line in enumerate(lines):
    fields = line.split("\t")
    if fields[1].startswith("AND2x2_"):
        instance, master = fields[0], fields[1]
        fields[1] = "SPOILT_CELL"
        lines[number] = "\t".join(fields)
        break
else:
    sys.exit("spoil.py: no AND2x2 instance in the table")
table.write_text("\n".join(lines) + "\n")

layout = folder / "final.def"
text = layout.read_text()
escaped = re.sub(r"([\[\]])", r"\\\1", instance)
text, count = re.subn(rf"(\n\s*- {re.escape(escaped)} ){re.escape(master)}\b", r"\1SPOILT_CELL", text, count=1)
if count != 1:
    sys.exit(f"spoil.py: no component {instance} in the DEF")
layout.unlink()
layout.write_text(text)
