#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   a report cut off halfway
# ------------------------------------------------------------------
"""Keep the first half of the report, as a session that stopped would leave it."""

import pathlib
import sys

report = pathlib.Path(sys.argv[1]) / "spare_report.txt"
lines = report.read_text().splitlines()
report.write_text("\n".join(lines[:len(lines) // 2]) + "\n")
