#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_sim.py   scan chain trace and shift simulation verdict
# ------------------------------------------------------------------
"""Trace the scan chains of a netlist and judge their shift simulation."""

import argparse
import fnmatch
import json
import pathlib
import re
import sys

from check_floorplan import Unreadable, read_lefs

CHAIN_REPORT = re.compile(r"scan: (\d+) flops in (\d+) chains of ([\d ]+) flops, (\d+) lockup latches")
SHIFT_LINE = re.compile(r"^SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)\s*$")
SHIFT_DONE = re.compile(r"^SHIFT DONE (\d+)")

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")

# Bits compared beyond the longest chain, so that a chain one flop
# short or long cannot match by chance.
EXTRA_CYCLES = 64


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

class Netlist:
    """A flat structural netlist as the router writes it."""

    def __init__(self, path, masters):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", pathlib.Path(path).read_text(), flags=re.S)
        self.masters = masters
        self.cells = {}
        self.inputs = set()
        self.alias = {}
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.split()[0] in ("module", "endmodule", "wire", "output", "inout"):
                continue
            if statement.startswith("input"):
                self.read_ports(statement)
            elif statement.startswith("assign"):
                match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
                if not match:
                    raise Unreadable(f"{path}: unparsed assignment: {statement[:80]}")
                self.join(self.name(match[1]), self.name(match[2]))
            else:
                self.read_cell(path, statement)
        if not self.cells:
            raise Unreadable(f"{path}: no cells")

        self.driver = {}
        for cell, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net and self.direction(master, pin) == "OUTPUT":
                    self.driver[self.find(net)] = (cell, pin)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def read_ports(self, statement):
        match = re.match(r"input\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        for port in match[3].split(","):
            port = self.name(port.strip())
            if match[1] is None:
                self.inputs.add(port)
            else:
                high, low = int(match[1]), int(match[2])
                for bit in range(min(high, low), max(high, low) + 1):
                    self.inputs.add(f"{port}[{bit}]")

    def read_cell(self, path, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: unparsed statement: {statement[:80]}")
        master, cell = match[1], self.name(match[2])
        if master not in self.masters:
            raise Unreadable(f"{path}: cell {cell} of {master}, which has no LEF")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)", match[3]):
            pins[pin] = self.name(net)
        self.cells[cell] = (master, pins)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.alias[one] = other

    def direction(self, master, pin):
        return self.masters[master]["pins"].get(pin, "INOUT")

    def net(self, cell, pin):
        net = self.cells[cell][1].get(pin)
        return self.find(net) if net else None

    def port_on(self, net):
        for port in self.inputs:
            if self.find(port) == net:
                return port
        return None

    def clock_root(self, cell, cache):
        """The input port that clocks a cell, through buffers and clock gates."""
        net = self.net(cell, "CLK")
        passed = []
        root = "?"
        while net is not None:
            if net in cache:
                root = cache[net]
                break
            passed.append(net)
            if net not in self.driver:
                root = self.port_on(net) or "?"
                break
            source = self.driver[net][0]
            master = self.cells[source][0]
            if CLOCK_GATE.match(master):
                net = self.net(source, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.net(source, "A")
            else:
                root = f"? (behind {source})"
                break
        for step in passed:
            cache[step] = root
        return root


# ------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------

def read_chain_report(path):
    found = CHAIN_REPORT.findall(pathlib.Path(path).read_text())
    if not found:
        raise Unreadable(f"{path}: no chain report line ('scan: N flops in N chains ...')")
    total, count, lengths, lockups = found[-1]
    return {"flops": int(total), "chains": int(count), "lengths": sorted(int(n) for n in lengths.split()),
            "lockups": int(lockups)}


def trace_chain(netlist, chain, clock_cache):
    """Walk back from scan_out to scan_in, and give the chain in shift order."""
    faults = []
    steps = []
    inversions = 0
    start = netlist.find(f"scan_in[{chain}]")
    net = netlist.find(f"scan_out[{chain}]")
    visited = set()
    while net != start:
        if net in visited:
            faults.append(f"loop at net {net}")
            break
        visited.add(net)
        if net not in netlist.driver:
            port = netlist.port_on(net)
            faults.append(f"reaches {'port ' + port if port else 'undriven net ' + net} before scan_in[{chain}]")
            break
        cell, _ = netlist.driver[net]
        master = netlist.cells[cell][0]
        if "SI" in netlist.cells[cell][1]:
            steps.append(("flop", cell, master))
            net = netlist.net(cell, "SI")
        elif LATCH.match(master):
            steps.append(("latch", cell, master))
            net = netlist.net(cell, "D")
        elif BUFFER.match(master):
            net = netlist.net(cell, "A")
        elif INVERTER.match(master):
            inversions += 1
            net = netlist.net(cell, "A")
        else:
            faults.append(f"passes through {cell} ({master})")
            break
        if net is None:
            faults.append(f"{cell} has an open input")
            break
    steps.reverse()

    # Lockup latches
    # A latch must sit between two flops of different clocks and take
    # the clock of the flop that launches into it.
    lockups = []
    previous = None
    latch = None
    for kind, cell, master in steps:
        root = netlist.clock_root(cell, clock_cache)
        if kind == "latch":
            latch = (cell, master, root)
            continue
        if previous is not None and root != previous[1]:
            if latch is None:
                faults.append(f"clock changes from {previous[1]} to {root} at {cell} without a lockup latch")
            elif latch[2] != previous[1]:
                faults.append(f"lockup latch {latch[0]} is clocked by {latch[2]}, the launching flop by {previous[1]}")
            else:
                lockups.append(f"{latch[0]} ({latch[1]}) {previous[1]} to {root}")
        elif latch is not None:
            lockups.append(f"{latch[0]} ({latch[1]}) {root}, no change of clock")
        previous = (cell, root)
        latch = None

    flops = [cell for kind, cell, _ in steps if kind == "flop"]
    latches = [cell for kind, cell, _ in steps if kind == "latch"]
    return {"chain": chain, "flops": len(flops), "latches": len(latches), "inversions": inversions,
            "lockups": lockups, "faults": faults, "cells": flops}


def prepare(arguments):
    try:
        masters = read_lefs(arguments.lef)
        netlist = Netlist(arguments.netlist, masters)
        report = read_chain_report(arguments.report)
    except (OSError, Unreadable) as problem:
        print(f"scan-sim: FAIL, not run: {problem}")
        return 1

    clock_cache = {}
    chains = [trace_chain(netlist, chain, clock_cache) for chain in range(arguments.chains)]

    # Against the chain report
    overall = []
    if report["chains"] != arguments.chains:
        overall.append(f"the flow reports {report['chains']} chains, the specification asks for {arguments.chains}")
    traced = sum(chain["flops"] for chain in chains)
    if traced != report["flops"]:
        overall.append(f"{traced} flops traced on the chains, the flow reports {report['flops']}")
    latches = sum(chain["latches"] for chain in chains)
    if latches != report["lockups"]:
        overall.append(f"{latches} lockup latches traced, the flow reports {report['lockups']}")
    for chain in chains:
        if chain["flops"] not in report["lengths"]:
            chain["faults"].append(f"{chain['flops']} flops, the flow reports chains of {report['lengths']}")
    scan_cells = {cell for cell, (master, pins) in netlist.cells.items() if "SI" in pins}
    on_chains = [cell for chain in chains for cell in chain["cells"]]
    if len(on_chains) != len(set(on_chains)):
        overall.append("a scan flop lies on two chains")
    spares = {cell for cell in scan_cells if arguments.unchained and fnmatch.fnmatchcase(cell, arguments.unchained)}
    if spared := spares & set(on_chains):
        overall.append(f"{len(spared)} flops that the plan keeps off the chains lie on one, such as {sorted(spared)[0]}")
    if missing := scan_cells - set(on_chains) - spares:
        overall.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    out = pathlib.Path(arguments.out)
    longest = max(chain["flops"] for chain in chains)
    cycles = 2 * longest + EXTRA_CYCLES
    for chain in chains:
        del chain["cells"]
    (out / "chains.json").write_text(json.dumps({"report": report, "faults": overall, "chains": chains,
                                                  "cycles": cycles}, indent=1))
    (out / "files.f").write_text("\n".join([*arguments.sources, arguments.netlist]) + "\n")
    (out / "plusargs").write_text(f"+cycles={cycles}\n")
    print(f"scan-sim: {traced} flops and {latches} lockup latches traced on {len(chains)} chains, "
          f"{cycles} shift cycles, {len(spares)} spare flops off the chains")
    return 0


# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

def read_shift_log(path, status_path):
    status = pathlib.Path(status_path).read_text().strip() if pathlib.Path(status_path).exists() else "missing"
    text = pathlib.Path(path).read_text() if pathlib.Path(path).exists() else ""
    if status != "0":
        tail = "\n    ".join(text.strip().splitlines()[-5:])
        raise Unreadable(f"the simulator ended with status {status}, log {path}:\n    {tail}")
    outputs, inputs = [], []
    done = None
    for line in text.splitlines():
        if match := SHIFT_LINE.match(line):
            if int(match[1]) != len(outputs):
                raise Unreadable(f"{path}: shift cycle {match[1]} out of order")
            outputs.append(match[2][::-1].lower())
            inputs.append(match[3][::-1].lower())
        elif match := SHIFT_DONE.match(line):
            done = int(match[1])
    if done is None or done != len(outputs):
        raise Unreadable(f"{path}: the shift did not finish ({len(outputs)} cycles logged)")
    return outputs, inputs


def measured_delay(outputs, inputs, limit):
    """Delay and inversion at which the output follows the input, if any."""
    for delay in range(1, limit):
        for inverted in (0, 1):
            if all(outputs[cycle] == str(int(inputs[cycle - delay]) ^ inverted)
                   for cycle in range(delay, len(outputs))):
                return delay, inverted
    return None


def judge(arguments):
    out = pathlib.Path(arguments.out)
    try:
        plan = json.loads((out / "chains.json").read_text())
        outputs, inputs = read_shift_log(out / "sim.log", out / "sim.log.status")
    except (OSError, ValueError, Unreadable) as problem:
        print(f"scan-sim: FAIL, not run: {problem}")
        print("scan_shift  not run, the shift simulation did not complete")
        return 1

    failed = []
    for fault in plan["faults"]:
        print(f"scan-sim: FAIL {fault}")
    for chain in plan["chains"]:
        index = chain["chain"]
        length = chain["flops"]
        inverted = length % 2
        column = [bits[index] for bits in outputs]
        driven = [bits[index] for bits in inputs]
        checked = range(length, len(column))
        unknown = sum(1 for cycle in checked if column[cycle] not in "01")
        wrong = [cycle for cycle in checked if column[cycle] != str(int(driven[cycle - length]) ^ inverted)]
        faults = list(chain["faults"])
        if not checked:
            faults.append("the shift was shorter than the chain")
        if wrong:
            if unknown == len(checked):
                seen = "the output stays unknown"
            elif found := measured_delay(column, driven, len(column) - EXTRA_CYCLES):
                polarity = "inverted" if found[1] else "not inverted"
                seen = f"the output follows the input {found[0]} cycles later, {polarity}"
            else:
                seen = "the output follows the input at no delay"
            faults.append(f"{len(wrong)} of {len(checked)} bits wrong ({unknown} unknown), first at cycle "
                          f"{wrong[0]}; {seen}")
        verdict = "FAIL" if faults else "PASS"
        polarity = "inverted" if inverted else "not inverted"
        print(f"chain {index:2d}  {length:4d} flops  {chain['latches']:2d} lockups  "
              f"expects delay {length}, {polarity:12s}  {verdict}")
        for lockup in chain["lockups"]:
            print(f"          lockup {lockup}")
        if chain["inversions"]:
            print(f"          {chain['inversions']} inverters on the chain")
        for fault in faults:
            print(f"          FAIL {fault}")
        if faults:
            failed.append(index)

    total = sum(chain["flops"] for chain in plan["chains"])
    latches = sum(chain["latches"] for chain in plan["chains"])
    count = len(plan["chains"])
    if failed or plan["faults"]:
        names = ", ".join(str(index) for index in failed) or "none"
        print(f"scan_shift  {count - len(failed)} of {count} chains pass, failing: {names}")
        print("scan-sim: FAIL")
        return 1
    print(f"scan_shift  {count} of {count} chains shift exactly, {total} flops, {latches} lockup latches")
    print("scan-sim: PASS")
    return 0


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)

    first = steps.add_parser("prepare", help="trace the chains and write the simulation's file list")
    first.add_argument("--netlist", required=True)
    first.add_argument("--report", required=True, help="log with the flow's chain report")
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--sources", nargs="+", required=True, help="bench and cell models")
    first.add_argument("--chains", type=int, default=12)
    first.add_argument("--unchained", help="pattern of the flops that the plan keeps off the chains (spares)")
    first.add_argument("--out", required=True)

    second = steps.add_parser("judge", help="compare each scan_out with its scan_in")
    second.add_argument("--out", required=True)

    arguments = parser.parse_args()
    return prepare(arguments) if arguments.step == "prepare" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
