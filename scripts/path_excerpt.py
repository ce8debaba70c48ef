#!/usr/bin/env python3
# ------------------------------------------------------------------
# path_excerpt.py   worst sign-off paths with their classes
# ------------------------------------------------------------------
"""Print the worst setup and hold paths of a sign-off run, each with its class.

usage: path_excerpt.py SIGNOFF_FOLDER
"""

import pathlib
import re
import sys

START = re.compile(r"^Startpoint: (\S+)(?: \((.*)\))?$")
END = re.compile(r"^Endpoint: (\S+)(?: \((.*)\))?$")
GROUP = re.compile(r"^Path Group: (.+)$")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")
ARRIVAL = re.compile(r"^\s+(-?[\d.]+)\s+data arrival time$")
PIN = re.compile(r"\s(\S+/\w+) \(\S+\)$")
CLOCKED = re.compile(r"clocked by ([^\s)]+)\)?$")

ELIGIBILITY = re.compile(r"^u_issue_path\.u_arbiter\.(eligible|ring_after|issue_ok)")

# Mode, corner, report and how many of its worst paths are shown.
EXCERPTS = [
    ("func", "SS", "setup", 5),
    ("func", "FF", "hold", 5),
    ("shift", "SS", "setup", 1),
    ("shift", "FF", "hold", 1),
]


class Unreadable(Exception):
    pass


def clock_of(detail, lines):
    for text in [detail or ""] + lines:
        match = CLOCKED.search(text.strip())
        if match:
            return match[1]
    return None


def read_paths(path):
    if not path.is_file():
        raise Unreadable(f"{path}: no such report")
    paths = []
    lines = path.read_text().splitlines()
    at = 0
    while at < len(lines):
        start = START.match(lines[at])
        if not start:
            at += 1
            continue
        entry = {"start": start[1], "start_clock": clock_of(start[2], lines[at + 1:at + 2])}
        at += 1
        while at < len(lines) and not END.match(lines[at]):
            at += 1
        end = END.match(lines[at]) if at < len(lines) else None
        if not end:
            raise Unreadable(f"{path}: a path from {entry['start']} has no endpoint")
        entry["end"] = end[1]
        entry["end_clock"] = clock_of(end[2], lines[at + 1:at + 2])
        while at < len(lines) and not SLACK.match(lines[at]) and not START.match(lines[at]):
            group = GROUP.match(lines[at])
            if group:
                entry["group"] = group[1]
            if ARRIVAL.match(lines[at]) and "end_pin" not in entry:
                pin = PIN.search(lines[at - 1])
                entry["end_pin"] = pin[1] if pin else ""
            at += 1
        slack = SLACK.match(lines[at]) if at < len(lines) else None
        if not slack or "group" not in entry or not entry.get("end_pin"):
            raise Unreadable(f"{path}: the path from {entry['start']} to {entry['end']} has no slack, group or end pin")
        entry["slack_ps"] = 1000 * float(slack[1])
        paths.append(entry)
        at += 1
    if not paths:
        raise Unreadable(f"{path}: no path read")
    return paths


def path_class(entry, mode):
    start, end = entry["start"], entry["end"]
    if entry["end_pin"].endswith("/SI") or any(name.startswith(("scan_lockup", "scan_in", "scan_out"))
                                               for name in (start, end)):
        return "scan"
    if entry["group"] == "path delay" or (entry["start_clock"] and entry["end_clock"]
                                          and entry["start_clock"] != entry["end_clock"]):
        return "crossing bound"
    if "." not in start or "." not in end:
        return "port"
    if mode == "shift":
        return "scan"
    if start.endswith(".u_macro"):
        return "SRAM read"
    if end.endswith(".u_macro"):
        return "SRAM write"
    if ELIGIBILITY.match(start) or ELIGIBILITY.match(end):
        return "eligibility loop"
    return "register"


def main():
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    folder = pathlib.Path(sys.argv[1]) / "timing"
    try:
        for mode, corner, report, count in EXCERPTS:
            paths = sorted(read_paths(folder / mode / corner / f"{report}.rpt"), key=lambda entry: entry["slack_ps"])
            print(f"{mode} {report} at {corner}, worst {count}")
            for entry in paths[:count]:
                print(f"  {entry['slack_ps']:7.1f} ps  {path_class(entry, mode):16s} {entry['start']} -> {entry['end_pin']}")
    except Unreadable as error:
        print(f"path_excerpt.py: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
