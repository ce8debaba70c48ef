#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   a plan row whose count is a word
# ------------------------------------------------------------------
"""Write the flop count of the unit-region plan as a word."""

import pathlib
import re
import sys

plan = pathlib.Path(sys.argv[1]) / "settings_spares.tcl"
text, count = re.subn(r"^(\s*flop\s+SDFHx1_ASAP7_75t_L\s+)2\s*$", r"\1two", plan.read_text(), count=1, flags=re.M)
if not count:
    sys.exit("spoil.py: no flop row in the plan")
plan.write_text(text)
