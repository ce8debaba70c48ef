#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   activity line cut short
# ------------------------------------------------------------------
"""Cut the tenth activity line after its toggle rate, dropping the duty."""

import pathlib
import sys

path = pathlib.Path(sys.argv[1]) / "run" / "activity" / "activity.tcl"
lines = path.read_text().splitlines()
lines[9] = lines[9].split(" {")[0] + " {" + lines[9].split(" {")[1].split()[0]
path.write_text("\n".join(lines) + "\n")
