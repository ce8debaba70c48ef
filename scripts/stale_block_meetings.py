#!/usr/bin/env python3
# ------------------------------------------------------------------
# stale_block_meetings.py   testbench meetings against the block's probe
# ------------------------------------------------------------------
"""Compare the meetings that the testbench predicts with the probe.

  stale_block_meetings.py LOG...

Each LOG is a fitcause run of the release 1.3 testbench with the probe
of scripts/stale_block_probe.py inserted. The testbench names, for each
of the 64 steps of the stale-block phase, the core cycle of the pick of
ring 21 and the classes whose move it meets. Every such pick must be a
pick of ring 21 in the probe, and every class named must change entry
in that cycle. The script also counts all the entry changes that the
step picks meet, by class and half, of which the moves are a part. A log
without its verdict, its 64 steps or its probe lines fails.
"""

import pathlib
import re
import sys

STEPS = 64
STEP = re.compile(r"stale block step (\d+): pick at core cycle (\d+) meets a move of classes ([01]+)\s*$")
PROBE = re.compile(r"^PROBE (pick (\d+)|change (\d+) ([01]+)|slip (\d+))\s*$")


def check(log: pathlib.Path) -> bool:
    picks, changes, steps, verdict = set(), {}, {}, None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("BENCH "):
            verdict = line.split()[1]
        match = STEP.search(line)
        if match:
            steps[int(match.group(1))] = (int(match.group(2)), match.group(3)[::-1])
            continue
        if not line.startswith("PROBE"):
            continue
        match = PROBE.match(line)
        if not match:
            print(f"{log}: unread probe line: {line}")
            return False
        if match.group(2):
            picks.add(int(match.group(2)))
        elif match.group(3):
            changes[int(match.group(3))] = match.group(4)[::-1]
    if verdict != "PASS" or sorted(steps) != list(range(STEPS)) or not picks or not changes:
        print(f"{log}: verdict {verdict}, {len(steps)} steps, {len(picks)} picks, {len(changes)} changes: incomplete")
        return False

    width = len(next(iter(changes.values())))
    predicted = [[0] * width for _ in range(2)]
    probed = [[0] * width for _ in range(2)]
    good = True
    for k in range(STEPS):
        cycle, moved = steps[k]
        half = k * 2 // STEPS
        if cycle not in picks:
            print(f"{log}: step {k}: no pick of ring 21 at core cycle {cycle}")
            good = False
            continue
        seen = changes.get(cycle, "0" * width)
        for c in range(min(width, len(moved))):
            if moved[c] == "1":
                predicted[half][c] += 1
                if seen[c] != "1":
                    print(f"{log}: step {k}: no entry change of class {c} at core cycle {cycle}")
                    good = False
        for c in range(width):
            if seen[c] == "1":
                probed[half][c] += 1

    print(f"{log}: {'agrees' if good else 'DIFFERS'}, {STEPS} step picks found")
    print("  class                       " + " ".join(f"{c:>4}" for c in range(width)))
    for half in range(2):
        steps_text = f"steps {half * STEPS // 2:>2} to {(half + 1) * STEPS // 2 - 1}"
        print(f"  {steps_text}, moves        " + " ".join(f"{n:>4}" for n in predicted[half]))
        print(f"  {steps_text}, all changes  " + " ".join(f"{n:>4}" for n in probed[half]))
    return good


def main() -> int:
    if len(sys.argv) < 2:
        print(__doc__, file=sys.stderr)
        return 2
    good = [check(pathlib.Path(name)) for name in sys.argv[1:]]
    return 0 if all(good) else 1


if __name__ == "__main__":
    sys.exit(main())
