#!/usr/bin/env python3
# ------------------------------------------------------------------
# xprop_sim.py   file lists and verdict of the four-state reset run
# ------------------------------------------------------------------
"""Prepare the four-state reset simulation and judge its control outputs."""

import argparse
import json
import pathlib
import re
import sys

# Data buses, whose value is free while their valid is low
DATA_BUSES = {"txd_desc", "txd_ring", "txd_class", "dma_req_addr", "dma_req_tag", "dma_req_count", "rr_out_data"}

BENCH = "sim/xprop_tb.sv"
RTL_MODELS = ["sim/ICGx1_ASAP7_75t_R.sv", "sim/fakeram7_128x64.sv", "sim/fakeram7_256x32.sv"]
NETLIST_MODELS = ["sim/fakeram7_128x64.sv", "sim/fakeram7_256x32.sv"]

UNKNOWN_LINE = re.compile(r"^XPROP UNKNOWN (\S+) ([\d.]+) (.+) (\S+)$")
PORT_LINE = re.compile(r"^XPROP PORT (\S+) (\d+) (\d+)$")
DONE_LINE = re.compile(r"^XPROP DONE ([\d.]+)")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------
# Preparation
# ------------------------------------------------------------------

def kit_copies(paths, out):
    """The kit's RVT cell models, again under the LVT and SLVT names."""
    texts = [pathlib.Path(path).read_text() for path in paths]
    copies = list(texts)
    for flavor in ("L", "SL"):
        for text in texts:
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            copies.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
    out.write_text("\n".join(copies))


def prepare(arguments):
    out = pathlib.Path(arguments.out)
    design = json.loads(pathlib.Path(arguments.design).read_text())
    root = pathlib.Path(arguments.root)
    sources = [str(root / name) for name in design["files"]] + RTL_MODELS + [BENCH]
    (out / "rtl.f").write_text("\n".join(sources) + "\n")

    if arguments.netlist:
        if not arguments.kit:
            print("xprop-sim: the kit has no cell models to read")
            return 1
        kit_copies(arguments.kit, out / "kit_cells.v")
        sources = NETLIST_MODELS + [str(out / "kit_cells.v"), arguments.netlist, BENCH]
        (out / "netlist.f").write_text("\n".join(sources) + "\n")
    return 0


# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

def control_outputs(design):
    """Output ports of the top, less the data buses."""
    top = design["top"]
    for name in design["files"]:
        text = pathlib.Path(name).read_text()
        header = re.search(rf"\bmodule\s+{top}\b(.*?)\);", text, re.S)
        if header:
            ports = re.findall(r"\boutput\s+(?:logic|wire)?\s*(?:\[[^\]]*\]\s*)?(\w+)", header[1])
            return [port for port in ports if port not in DATA_BUSES]
    raise Unreadable(f"no module {top} in the design's files")


def read_run(path):
    path = pathlib.Path(path)
    status_path = path.with_name(path.name + ".status")
    status = status_path.read_text().strip() if status_path.exists() else "missing"
    text = path.read_text() if path.exists() else ""
    if status != "0":
        tail = "\n    ".join(text.strip().splitlines()[-6:])
        raise Unreadable(f"the simulator ended with status {status}, log {path}:\n    {tail}")
    unknown, ports, done = {}, {}, None
    for line in text.splitlines():
        if match := UNKNOWN_LINE.match(line):
            unknown[match[1]] = (float(match[2]), match[3], match[4])
        elif match := PORT_LINE.match(line):
            ports[match[1]] = (int(match[2]), int(match[3]))
        elif match := DONE_LINE.match(line):
            done = float(match[1])
    if done is None:
        raise Unreadable(f"{path}: the run did not reach its end")
    return unknown, ports, done


def judge(arguments):
    design = json.loads(pathlib.Path(arguments.design).read_text())
    try:
        expected = control_outputs(design)
    except (OSError, Unreadable) as problem:
        print(f"xprop-sim: FAIL, not run: {problem}")
        return 1

    failed = []
    for name, log in zip(arguments.name, arguments.log):
        key = f"xprop_{name}"
        try:
            unknown, ports, done = read_run(log)
        except (OSError, Unreadable) as problem:
            print(f"{key}  not run: {problem}")
            failed.append(key)
            continue
        print(f"{name}: {len(ports)} control outputs sampled at every falling core_clk edge up to {done:.0f} ns")
        faults = []
        if missing := [port for port in expected if port not in ports]:
            faults.append(f"outputs not sampled: {' '.join(missing)}")
        if extra := [port for port in ports if port not in expected]:
            faults.append(f"sampled outputs that are no control outputs: {' '.join(extra)}")
        bad = []
        for port in expected:
            if port not in ports:
                continue
            samples, count = ports[port]
            if samples == 0:
                faults.append(f"{port} was never sampled")
            elif count:
                time, phase, value = unknown.get(port, (0.0, "?", "?"))
                print(f"    {port:16s} unknown in {count} of {samples} samples, first at {time:.1f} ns "
                      f"({phase}, {value})  FAIL")
                bad.append(port)
            else:
                print(f"    {port:16s} known in all {samples} samples  PASS")
        for fault in faults:
            print(f"    FAIL {fault}")
        if bad or faults:
            figure = f"{len(bad)} of {len(expected)} control outputs unknown after reset"
            print(f"{key}  {figure}: {' '.join(bad)}" if bad else f"{key}  {faults[0]}")
            failed.append(key)
        else:
            print(f"{key}  all {len(expected)} control outputs known after every reset")

    if failed:
        print(f"xprop-sim: FAIL, {' '.join(failed)}")
        return 1
    print("xprop-sim: PASS")
    return 0


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    first = steps.add_parser("prepare", help="write the file lists of the RTL and netlist runs")
    first.add_argument("--design", required=True)
    first.add_argument("--root", default=".", help="folder that holds the RTL files of design.json")
    first.add_argument("--netlist")
    first.add_argument("--kit", nargs="*", default=[], help="the kit's Verilog cell models")
    first.add_argument("--out", required=True)

    second = steps.add_parser("judge", help="find unknown control outputs in each run")
    second.add_argument("--design", required=True)
    second.add_argument("--log", action="append", required=True)
    second.add_argument("--name", action="append", required=True, help="rtl or netlist, once for each log")

    arguments = parser.parse_args()
    if arguments.step == "judge" and len(arguments.name) != len(arguments.log):
        parser.error("give one --name for each --log")
    return prepare(arguments) if arguments.step == "prepare" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
