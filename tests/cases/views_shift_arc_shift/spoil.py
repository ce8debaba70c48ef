#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   one output 20 ps late in the shift view
# ------------------------------------------------------------------
"""Add 20 ps to every clock-to-output delay of txd_valid in the typical shift-mode view."""

import pathlib
import re
import sys

view = pathlib.Path(sys.argv[1]) / "massasauga_tas_shift_typical.lib"
text = view.read_text()
start = text.index('pin("txd_valid")')
end = text.index("\n    }", start)


def later(table):
    return re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 20:.2f}", table.group(0))


pin = re.sub(r"cell_(?:rise|fall)\(\w+\) \{\s*values\([^;]*\);", lambda table: re.sub(
    r"values\([^;]*\)", later, table.group(0)), text[start:end])
if pin == text[start:end]:
    sys.exit("spoil.py: txd_valid has no clock-to-output table")
view.write_text(text[:start] + pin + text[end:])
