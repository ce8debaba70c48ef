#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   one power value of the instance table unreadable
# ------------------------------------------------------------------
"""Replace the leakage of the hundredth instance by text."""

import pathlib
import sys

table = pathlib.Path(sys.argv[1]) / "run" / "power" / "instances.tsv"
lines = table.read_text().splitlines()
fields = lines[100].split("\t")
fields[4] = "n/a"
lines[100] = "\t".join(fields)
table.write_text("\n".join(lines) + "\n")
