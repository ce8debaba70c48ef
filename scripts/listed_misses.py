#!/usr/bin/env python3
# ------------------------------------------------------------------
# listed_misses.py   bench runs against the listed misses
# ------------------------------------------------------------------
"""Judge the verdict lines of make bench against the misses of a list.

Each run must print one line "bench: PASS ARGS" or "bench: FAIL ARGS, log
FILE". A run fails the judgement when it fails and is not listed, when it
is listed and passes, or when a listed run did not run. The list is a file
of rows "KEY:RUN  reason", where RUN is the run's plusargs without their
plus signs, joined by commas (test=dma,period_ns=1.0), as the sign-off
names its runs. Rows with other keys are left alone.
"""

import pathlib
import re
import sys

VERDICT = re.compile(r"^bench: (PASS|FAIL) (\+\S+(?: \+\S+)*)(?:, log \S+)?$")
SUMMARY = re.compile(r"^bench: (PASS, \d+ runs|FAIL|FAIL, no run listed)$")


def run_name(args: str) -> str:
    return ",".join(word.lstrip("+") for word in args.split())


def main() -> int:
    if len(sys.argv) != 4:
        print("usage: listed_misses.py LOG LIST KEY", file=sys.stderr)
        return 2
    log_path, list_path, key = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
    for path in (log_path, list_path):
        if not path.is_file():
            print(f"listed_misses: FAIL, not run: {path} is missing")
            return 1

    # Verdicts of the runs
    verdicts = {}
    faults = []
    for number, line in enumerate(log_path.read_text().splitlines(), 1):
        if not line.startswith("bench:"):
            continue
        match = VERDICT.match(line)
        if match:
            name = run_name(match.group(2))
            if name in verdicts:
                faults.append(f"run {name} printed two verdicts")
            verdicts[name] = match.group(1)
        elif not SUMMARY.match(line):
            faults.append(f"line {number} of {log_path} is not a verdict: {line}")
    if not verdicts:
        faults.append(f"{log_path} holds no verdict of a run")

    # Listed misses
    listed = {}
    for line in list_path.read_text().splitlines():
        if line.startswith(key + ":"):
            name, _, reason = line[len(key) + 1:].partition(" ")
            listed[name] = reason.strip()

    for name, verdict in verdicts.items():
        if verdict == "FAIL" and name not in listed:
            faults.append(f"run {name} fails and is not a listed miss")
        if verdict == "PASS" and name in listed:
            faults.append(f"run {name} passes but is listed as a miss")
    for name in listed:
        if name not in verdicts:
            faults.append(f"listed miss {name} did not run")

    for name in sorted(listed):
        if verdicts.get(name) == "FAIL":
            print(f"listed_misses: {name} fails, as listed: {listed[name]}")
    for fault in faults:
        print(f"listed_misses: FAIL, {fault}")
    if faults:
        return 1
    passed = sum(1 for verdict in verdicts.values() if verdict == "PASS")
    print(f"listed_misses: PASS, {passed} runs pass and {len(verdicts) - passed} fail as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
