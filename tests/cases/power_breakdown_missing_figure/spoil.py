#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   report without the clock power figure
# ------------------------------------------------------------------
"""Drop the clock_power_mw figure from the report."""

import json
import pathlib
import sys

path = pathlib.Path(sys.argv[1]) / "run" / "report.json"
report = json.loads(path.read_text())
del report["figures"]["clock_power_mw"]
path.write_text(json.dumps(report, indent=1))
