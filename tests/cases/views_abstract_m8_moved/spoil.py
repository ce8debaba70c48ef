#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   one M8 obstruction moved off its strap
# ------------------------------------------------------------------
"""Move the first M8 obstruction of the LEF abstract 1.08 um north, half onto the gap above its strap."""

import pathlib
import re
import sys

abstract = pathlib.Path(sys.argv[1]) / "massasauga_tas.lef"
text = abstract.read_text()
start = text.index("  OBS\n")
layer = text.index("    LAYER M8 ;\n", start) + len("    LAYER M8 ;\n")
rect = re.compile(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;")
found = rect.search(text, layer)
if not found or "LAYER" in text[layer:found.start()]:
    sys.exit("spoil.py: the abstract has no M8 obstruction")
x0, y0, x1, y1 = (float(value) for value in found.groups())
moved = f"RECT  {x0:g} {y0 + 1.08:g} {x1:g} {y1 + 1.08:g} ;"
abstract.write_text(text[:found.start()] + moved + text[found.end():])
