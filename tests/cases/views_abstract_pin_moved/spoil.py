#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   one abstract pin two tracks along its edge
# ------------------------------------------------------------------
"""Move the tb_tick pin of the LEF abstract 0.288 um north along the west edge."""

import pathlib
import re
import sys

abstract = pathlib.Path(sys.argv[1]) / "massasauga_tas.lef"
text = abstract.read_text()
start = text.index("  PIN tb_tick\n")
end = text.index("  END tb_tick\n", start)


def moved(rect):
    x0, y0, x1, y1 = (float(value) for value in rect.group(1).split())
    return f"RECT  {x0:g} {y0 + 0.288:g} {x1:g} {y1 + 0.288:g} ;"


pin = re.sub(r"RECT\s+([-\d. ]+?)\s*;", moved, text[start:end])
if pin == text[start:end]:
    sys.exit("spoil.py: tb_tick has no shape")
abstract.write_text(text[:start] + pin + text[end:])
