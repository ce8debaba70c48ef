#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil.py   one spare input on another island's tie
# ------------------------------------------------------------------
"""Move input A of the first island's AND2 spare onto the net of the second island's first tie cell."""

import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
first, second = [line.split()[0] for line in (folder / "4_spares_islands.txt").open() if line.startswith("spare_")][:2]
report = folder / "spare_report.txt"
lines = report.read_text().splitlines()
pins = {}
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["pin"]:
        pins[(words[1], words[2])] = [number, words[3], words[4]]

moved = (f"{first}_and2_0", "A")
tie = (f"{second}_tie_0", "L")
if moved not in pins or tie not in pins:
    sys.exit("spoil.py: no AND2 spare or tie in the report")
old_net, new_net = pins[moved][2], pins[tie][2]
pins[moved][2] = new_net

# Each pin on either net lists the others on it again.
for (instance, pin), (number, direction, net) in pins.items():
    if net not in (old_net, new_net) and (instance, pin) != moved:
        continue
    others = [f"{other}/{other_pin}:{other_direction}" for (other, other_pin), (_n, other_direction, other_net)
              in pins.items() if other_net == net and (other, other_pin) != (instance, pin)]
    lines[number] = " ".join(["pin", instance, pin, direction, net] + (others or ["-"]))
report.write_text("\n".join(lines) + "\n")
