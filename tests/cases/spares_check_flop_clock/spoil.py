#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   a core spare flop on the ring clock
# ------------------------------------------------------------------
"""Move the clock pin of the first island's first spare flop onto a net of the rr_clk tree."""

import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
island = next(line.split()[0] for line in (folder / "4_spares_islands.txt").open() if line.startswith("spare_"))
report = folder / "spare_report.txt"
lines = report.read_text().splitlines()
ring_net = next((line.split()[1] for line in lines if line.startswith("net ") and line.split()[4] == "rr_clk"), None)
if ring_net is None:
    sys.exit("spoil.py: no rr_clk net in the report")
for number, line in enumerate(lines):
    words = line.split()
    if words[:3] == ["pin", f"{island}_flop_0", "CLK"]:
        lines[number] = " ".join(words[:4] + [ring_net] + words[5:])
        break
else:
    sys.exit(f"spoil.py: no {island}_flop_0 in the report")
report.write_text("\n".join(lines) + "\n")
