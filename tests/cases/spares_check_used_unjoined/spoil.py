#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   a spare named as used while still tied
# ------------------------------------------------------------------
"""Name the NAND3 spare of the first island as used in the plan, although the layout leaves it tied."""

import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
island = next(line.split()[0] for line in (folder / "4_spares_islands.txt").open() if line.startswith("spare_"))
plan = folder / "settings_spares.tcl"
plan.write_text(plan.read_text() + f"\nset spare_used {{{island}_nand3_0 spare_nowhere_nand3_0}}\n")
