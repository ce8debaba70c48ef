#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   macro power figure two percent high
# ------------------------------------------------------------------
"""Raise the macro_power_mw figure of the report by 2 %, past the tolerance."""

import json
import pathlib
import sys

path = pathlib.Path(sys.argv[1]) / "run" / "report.json"
report = json.loads(path.read_text())
report["figures"]["macro_power_mw"] *= 1.02
path.write_text(json.dumps(report, indent=1))
