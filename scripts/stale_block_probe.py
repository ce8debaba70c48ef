#!/usr/bin/env python3
# ------------------------------------------------------------------
# stale_block_probe.py   meetings of entry changes with the top ring's picks
# ------------------------------------------------------------------
"""Probe of the stale-block phase of the fitcause run.

  stale_block_probe.py insert TB_IN TB_OUT
      copies the testbench folder TB_IN to TB_OUT and adds to tas_tb a
      probe that prints, at each core edge, the pick of ring 21 in the
      issue stage, the entry changes of the classes, and the slip of the
      time-base clock.

  stale_block_probe.py count LOG...
      counts, in each log of such a run, the core cycles in which ring 21
      is picked while a class changes entry, by class, before and after
      the slip. It fails on a log that has no probe line, no slip, no
      bench verdict, or a line of the probe that it cannot read.

The probe reads signals inside the block, so it runs on the RTL only and
is no part of the testbench.
"""

import pathlib
import re
import shutil
import sys

PROBE = """
  // Stale-block probe, added by scripts/stale_block_probe.py
  longint probe_cycle = 0;
  always @(posedge core_clk) begin
    probe_cycle <= probe_cycle + 1;
    if (dut.u_issue_path.u_issue.pick_valid && dut.u_issue_path.u_issue.pick_ring == 21)
      $display("PROBE pick %0d", probe_cycle);
    if (dut.u_issue_path.u_issue.class_entry_change != 0)
      $display("PROBE change %0d %b", probe_cycle, dut.u_issue_path.u_issue.class_entry_change);
  end
  always @(u_clocks.tb_slip) begin
    if (u_clocks.tb_slip != 0.0) $display("PROBE slip %0d", probe_cycle);
  end

endmodule
"""

LINE = re.compile(r"^PROBE (pick (\d+)|change (\d+) ([01]+)|slip (\d+))\s*$")


def insert(tb_in: pathlib.Path, tb_out: pathlib.Path) -> int:
    if tb_out.exists():
        shutil.rmtree(tb_out)
    shutil.copytree(tb_in, tb_out)
    top = tb_out / "tas_tb.sv"
    text = top.read_text()
    end = text.rfind("endmodule")
    if end < 0 or "module tas_tb" not in text:
        print(f"stale_block_probe: no module tas_tb in {top}", file=sys.stderr)
        return 1
    top.write_text(text[:end] + PROBE.lstrip("\n") + text[end + len("endmodule"):])
    return 0


def count(log: pathlib.Path) -> bool:
    picks, changes, slip, verdict = [], {}, None, None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("BENCH "):
            verdict = line.split()[1]
        if not line.startswith("PROBE"):
            continue
        match = LINE.match(line)
        if not match:
            print(f"{log}: unread probe line: {line}")
            return False
        if match.group(2):
            picks.append(int(match.group(2)))
        elif match.group(3):
            changes[int(match.group(3))] = match.group(4)[::-1]
        elif slip is None:
            slip = int(match.group(5))
    if not picks or not changes or slip is None or verdict is None:
        print(f"{log}: {len(picks)} picks, {len(changes)} changes, slip {slip}, verdict {verdict}: incomplete")
        return False
    width = len(next(iter(changes.values())))
    before = [0] * width
    after = [0] * width
    for cycle in picks:
        bits = changes.get(cycle)
        if bits is None:
            continue
        for c in range(width):
            if bits[c] == "1":
                (before if cycle < slip else after)[c] += 1
    print(f"{log}: BENCH {verdict}, {len(picks)} picks of ring 21, slip at core cycle {slip}")
    print("  class          " + " ".join(f"{c:>4}" for c in range(width)))
    print("  before slip    " + " ".join(f"{n:>4}" for n in before))
    print("  after slip     " + " ".join(f"{n:>4}" for n in after))
    return True


def main() -> int:
    if len(sys.argv) == 4 and sys.argv[1] == "insert":
        return insert(pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3]))
    if len(sys.argv) >= 3 and sys.argv[1] == "count":
        good = [count(pathlib.Path(name)) for name in sys.argv[2:]]
        return 0 if all(good) else 1
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
