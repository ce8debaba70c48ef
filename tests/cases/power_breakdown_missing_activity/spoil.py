#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   one register clock pin without activity
# ------------------------------------------------------------------
"""Drop the clock pin activity of the first synthesized register."""

import pathlib
import re
import sys

path = pathlib.Path(sys.argv[1]) / "run" / "activity" / "activity.tcl"
lines = path.read_text().splitlines()
for number, line in enumerate(lines):
    if re.match(r'^set "::so::activity\(u_\S*\\\$_S?DFF\S*\.CLK\)"', line):
        del lines[number]
        break
else:
    sys.exit("spoil.py: no register clock pin in the activity")
path.write_text("\n".join(lines) + "\n")
