#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   run without its macro Liberty copies
# ------------------------------------------------------------------
"""Delete the macro Liberty copies of the run."""

import pathlib
import sys

for path in (pathlib.Path(sys.argv[1]) / "run" / "power").glob("macro*.lib"):
    path.unlink()
