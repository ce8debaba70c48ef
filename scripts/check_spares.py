#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_spares.py   spare cells of a layout against their plan
# ------------------------------------------------------------------
"""Judge the spare cells, ties and register distances of a spare report against the plan.

usage: check_spares.py --report spare_report.txt --plan settings_spares.tcl [USED.tcl] --islands 4_spares_islands.txt

A later plan file adds to the first. Spares that its spare_used list names are joined by a metal-only
change: they must be joined, the others must stay tied, and the distances are those of the spares left.

Prints one line for each fault, the counts by domain and a table by kind, and exits 1 on any fault or
on an input that cannot be read.
"""

import argparse
import collections
import re
import sys

UNIT_CLOCK = "core_clk"
FIXED = {"FIRM", "LOCKED", "FIXED"}
SHOWN = 40

SPARE_NAME = re.compile(r"^spare_(?P<island>.+)_(?P<kind>[a-z0-9]+)_(?P<index>\d+)$")
CLOCKED = re.compile(r"^(SDF|.*DFF)")


class NotRun(Exception):
    pass


# ------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------

def read_plan(path):
    """The set commands of a Tcl settings file: a braced list as its words, any other value as a string."""
    values = {}
    lines = open(path).read().splitlines()
    number = 0
    while number < len(lines):
        line = lines[number].strip()
        number += 1
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^set\s+(\w+)\s+(.*)$", line)
        if not match:
            continue
        name, rest = match.groups()
        if not rest.startswith("{"):
            words = rest.split()
            if len(words) != 1:
                raise NotRun(f"{path}:{number}: cannot read the value of {name}")
            values[name] = words[0]
            continue
        body = rest[1:]
        while "}" not in body:
            if number >= len(lines):
                raise NotRun(f"{path}: the list {name} does not end")
            body += " " + lines[number]
            number += 1
        inside, _, after = body.partition("}")
        if "{" in inside or after.strip():
            raise NotRun(f"{path}:{number}: cannot read the list {name}")
        values[name] = inside.split()
    return values


def rows(plan, name, width, path):
    words = plan.get(name)
    if not isinstance(words, list) or not words or len(words) % width:
        raise NotRun(f"{path}: {name} is not a list of {width} fields a row")
    return [words[start:start + width] for start in range(0, len(words), width)]


def kinds_of(plan, name, path):
    kinds = {}
    for kind, master, count in rows(plan, name, 3, path):
        if not count.isdigit() or int(count) < 1 or not re.fullmatch(r"[a-z0-9]+", kind) or kind in kinds:
            raise NotRun(f"{path}: {name} row '{kind} {master} {count}' cannot be read")
        kinds[kind] = (master, int(count))
    return kinds


def number(plan, name, path, kind=float):
    try:
        return kind(plan[name])
    except (KeyError, ValueError, TypeError):
        raise NotRun(f"{path}: no {kind.__name__} {name}")


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

Cell = collections.namedtuple("Cell", "name master x y area status dont_touch")
Pin = collections.namedtuple("Pin", "instance pin direction net others")
Net = collections.namedtuple("Net", "name dont_touch sigtype root")
Register = collections.namedtuple("Register", "name master x y clock_net domain")


def read_report(path):
    cells, pins, nets, registers = {}, [], {}, []
    ended = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if ended is not None:
                raise ValueError("a line after the end line")
            if words[0] == "cell" and len(words) == 8:
                cells[words[1]] = Cell(words[1], words[2], float(words[3]), float(words[4]), float(words[5]),
                                       words[6], words[7] == "1")
                if words[7] not in ("0", "1"):
                    raise ValueError("dont-touch flag")
            elif words[0] == "pin" and len(words) >= 6:
                others = [] if words[5:] == ["-"] else [other_pin(word) for word in words[5:]]
                pins.append(Pin(words[1], words[2], words[3], None if words[4] == "-" else words[4], others))
            elif words[0] == "net" and len(words) == 5 and words[2] in ("0", "1"):
                nets[words[1]] = Net(words[1], words[2] == "1", words[3], words[4])
            elif words[0] == "register" and len(words) == 7:
                registers.append(Register(words[1], words[2], float(words[3]), float(words[4]), words[5], words[6]))
            elif words[0] == "end" and len(words) == 7:
                ended = (int(words[1]), int(words[3]), int(words[5]))
            else:
                raise ValueError("unknown record")
        except ValueError as problem:
            raise NotRun(f"{path}:{number}: cannot read the line ({problem}): {line.strip()[:120]}")
    if ended is None:
        raise NotRun(f"{path}: no end line, so the report stopped early")
    if ended != (len(cells), len(nets), len(registers)):
        raise NotRun(f"{path}: the end line counts {ended}, the report holds {len(cells), len(nets), len(registers)}")
    if not registers:
        raise NotRun(f"{path}: no register")
    return cells, pins, nets, registers


def other_pin(word):
    where, colon, direction = word.rpartition(":")
    if not colon or direction not in ("in", "out", "inout") or "/" not in where:
        raise ValueError(f"connection {word}")
    owner, _, pin = where.rpartition("/")
    return owner, pin, direction


def read_islands(path):
    islands = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] == "island":
            continue
        if len(words) != 4 or not words[0].startswith("spare_"):
            raise NotRun(f"{path}:{number}: cannot read the line: {line.strip()}")
        islands.append(words[0][len("spare_"):])
    if not islands:
        raise NotRun(f"{path}: no island")
    return islands


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Faults:
    def __init__(self):
        self.by_topic = collections.OrderedDict()

    def add(self, topic, text):
        self.by_topic.setdefault(topic, []).append(text)

    def print(self):
        for topic, texts in self.by_topic.items():
            for text in texts[:SHOWN]:
                print(f"FAULT {text}")
            if len(texts) > SHOWN:
                print(f"FAULT {topic}: {len(texts) - SHOWN} more like the above")

    def count(self):
        return sum(len(texts) for texts in self.by_topic.values())


def judge(cells, pins, nets, registers, islands, plan_path, plan):
    faults = Faults()
    unit_kinds = kinds_of(plan, "spare_kinds", plan_path)
    domain_kinds = kinds_of(plan, "spare_domain_kinds", plan_path)
    domains = {name: clock for name, clock, _side in rows(plan, "spare_domains", 3, plan_path)}
    tie_master = plan.get("spare_tie")
    if not isinstance(tie_master, str):
        raise NotRun(f"{plan_path}: no spare_tie")
    fanout = number(plan, "spare_tie_fanout", plan_path, int)
    reach = number(plan, "spare_reach", plan_path)
    used = plan.get("spare_used", [])
    if not isinstance(used, list):
        raise NotRun(f"{plan_path}: spare_used is not a list")

    # A domain's islands are named after it with a band number.
    def domain_of(island):
        for name in domains:
            if re.fullmatch(re.escape(name) + r"(_\d+)?", island):
                return name
        return None

    def clock_of(island):
        return domains[domain_of(island)] if domain_of(island) else UNIT_CLOCK

    def kinds_for(island):
        return domain_kinds if domain_of(island) else unit_kinds

    for name in domains:
        if not any(domain_of(island) == name for island in islands):
            faults.add("islands", f"domain {name} of the plan has no island in the island list")

    # Names, masters and counts
    spares, ties = {}, {}
    for cell in cells.values():
        match = SPARE_NAME.match(cell.name)
        if not match:
            faults.add("names", f"{cell.name}: not named spare_ISLAND_KIND_INDEX")
            continue
        island, kind = match["island"], match["kind"]
        if island not in islands:
            faults.add("names", f"{cell.name}: island {island} is not in the island list")
            continue
        if kind == "tie":
            ties[cell.name] = island
            if cell.master != tie_master:
                faults.add("masters", f"{cell.name}: master {cell.master}, the plan's tie is {tie_master}")
            continue
        spares[cell.name] = (island, kind)
        planned = kinds_for(island).get(kind)
        if planned is None:
            faults.add("masters", f"{cell.name}: kind {kind} is not planned for island {island}")
        elif cell.master != planned[0]:
            faults.add("masters", f"{cell.name}: master {cell.master}, the plan's {planned[0]}")

    for name in sorted(set(used) - set(spares)):
        faults.add("used", f"{name}: named as used, but no spare of that name")

    counts = collections.Counter(spares.values())
    for island in islands:
        for kind, (master, count) in kinds_for(island).items():
            if counts[(island, kind)] != count:
                faults.add("counts", f"island {island}: {counts[(island, kind)]} {kind} spares, the plan's {count}")
    expected_total = sum(count for island in islands for _master, count in kinds_for(island).values())
    if len(spares) != expected_total:
        faults.add("counts", f"{len(spares)} spares in all, the plan's {expected_total}")

    # Placement and flags
    for cell in cells.values():
        if cell.status not in FIXED:
            faults.add("placement", f"{cell.name}: placement status {cell.status}, not firm or fixed")
        if not cell.dont_touch:
            faults.add("flags", f"{cell.name}: no dont-touch flag")

    # A netlist gives cells and nets one name space.
    clashes = collections.defaultdict(list)
    for name in sorted(nets.keys() & cells.keys()):
        match = SPARE_NAME.match(name)
        clashes[match["island"] if match else "-"].append(name)
    for island, names in clashes.items():
        faults.add("names", f"island {island}: {len(names)} nets named like cells, so no netlist can hold both: "
                            f"{' '.join(names)}")

    # Pins
    pins_of = collections.defaultdict(list)
    for pin in pins:
        pins_of[pin.instance].append(pin)
    for name in cells:
        if not pins_of[name]:
            faults.add("pins", f"{name}: no signal pin in the report")
    tie_nets = set()
    for name, island in ties.items():
        outputs = [pin for pin in pins_of[name] if pin.direction == "out"]
        if len(outputs) != 1 or outputs[0].net is None:
            faults.add("ties", f"{name}: the tie output is not on one net")
            continue
        tie = outputs[0]
        tie_nets.add(tie.net)
        net = nets.get(tie.net)
        if net is None:
            faults.add("ties", f"tie net {tie.net}: not in the report")
        elif not net.dont_touch:
            faults.add("flags", f"tie net {tie.net}: no dont-touch flag")
        loads = 0
        for owner, pin, direction in tie.others:
            if owner.startswith("port/"):
                faults.add("ties", f"{name} on {tie.net}: also on {owner}")
            elif direction != "in":
                faults.add("ties", f"{name} on {tie.net}: {owner}/{pin} drives the net too")
            elif spares.get(owner, ("", ""))[0] != island:
                faults.add("ties", f"{name} on {tie.net}: loads {owner}/{pin}, not a spare of island {island}")
            else:
                loads += 1
        if loads > fanout:
            faults.add("ties", f"{name} on {tie.net}: {loads} loads, the plan's limit {fanout}")

    for name, (island, kind) in sorted(spares.items()):
        clocked = CLOCKED.match(cells[name].master) is not None
        if name in used:
            joined = [pin for pin in pins_of[name] if pin.net is not None and pin.net not in tie_nets
                      and not (clocked and pin.pin == "CLK")]
            if not joined:
                faults.add("used", f"{name}: named as used, but every pin is tied or open")
            continue
        for pin in pins_of[name]:
            label = f"{name}/{pin.pin}"
            if pin.direction == "out":
                if pin.net is not None and pin.others:
                    faults.add("outputs", f"{label} drives {pin.net}: {describe(pin.others)}")
                continue
            if pin.net is None:
                faults.add("inputs", f"{label}: not connected")
                continue
            if clocked and pin.pin == "CLK":
                root = nets[pin.net].root if pin.net in nets else "-"
                if root != clock_of(island):
                    faults.add("inputs", f"{label}: on {pin.net} of clock {root}, island {island} is on {clock_of(island)}")
                continue
            drivers = [other for other in pin.others if other[2] != "in"]
            tie_drivers = [other for other in drivers if ties.get(other[0]) == island]
            if pin.net not in tie_nets or len(drivers) != 1 or len(tie_drivers) != 1:
                faults.add("inputs", f"{label}: on {pin.net}, driven by {describe(drivers) or 'nothing'}, "
                                     f"not by a tie of island {island} alone")

    # Distances
    registers_by_domain = collections.defaultdict(list)
    for register in registers:
        if register.domain == "-":
            faults.add("registers", f"register {register.name}: its clock {register.clock_net} reaches no port")
        registers_by_domain[register.domain].append(register)
    served = {UNIT_CLOCK} | set(domains.values())
    for domain in sorted(set(registers_by_domain) - served - {"-"}):
        faults.add("registers", f"{len(registers_by_domain[domain])} registers on {domain}, which no island serves")

    places = collections.defaultdict(list)
    for name, (island, kind) in spares.items():
        if name not in used:
            places[(clock_of(island), kind)].append((cells[name].x, cells[name].y))

    # Unit-region kinds are measured over every register, domain kinds
    # over the registers of their own clock.
    table = []
    groups = [(UNIT_CLOCK, unit_kinds, registers)]
    groups += [(clock, domain_kinds, registers_by_domain[clock]) for clock in sorted(set(domains.values()))]
    for clock, kinds, measured in groups:
        members = [island for island in islands if clock_of(island) == clock]
        for kind, (master, _count) in kinds.items():
            names = [name for name, (island, spare_kind) in spares.items() if spare_kind == kind and island in members]
            taken = sum(1 for name in names if name in used)
            names = [name for name in names if name not in used]
            area = sum(cells[name].area for name in names)
            spots = places[(clock, kind)]
            worst, worst_register, far = None, "-", []
            for register in measured:
                distance = min((abs(register.x - x) + abs(register.y - y) for x, y in spots), default=None)
                if distance is None:
                    continue
                if worst is None or distance > worst:
                    worst, worst_register = distance, register.name
                if distance > reach:
                    far.append(register.name)
            if not spots and measured:
                faults.add("distance", f"no {kind} spare in the {clock} islands for {len(measured)} registers")
            elif far:
                faults.add("distance", f"{kind} of the {clock} islands: {len(far)} registers over {reach} um, "
                                       f"worst {worst:.3f} um at {worst_register}")
            table.append((clock, kind, master, len(names), taken, area, worst, worst_register))

    tie_area = sum(cells[name].area for name in ties)
    return faults, table, (len(spares), len(ties), tie_area, len(used)), registers_by_domain, clock_of, reach, spares, ties


def describe(others):
    return ", ".join(f"{owner}/{pin}" for owner, pin, _direction in others)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--plan", required=True, nargs="+")
    parser.add_argument("--islands", required=True)
    arguments = parser.parse_args()

    try:
        plan = {}
        for path in arguments.plan:
            plan.update(read_plan(path))
        islands = read_islands(arguments.islands)
        cells, pins, nets, registers = read_report(arguments.report)
        faults, table, totals, by_domain, clock_of, reach, spares, ties = judge(
            cells, pins, nets, registers, islands, " and ".join(arguments.plan), plan)
    except (OSError, NotRun) as problem:
        print(f"spare-check: FAIL, not run: {problem}")
        return 1

    faults.print()

    print(f"{'domain':10s} {'islands':>7s} {'spares':>7s} {'ties':>5s} {'registers':>9s}")
    for clock in sorted(set(map(clock_of, islands)) | set(by_domain)):
        members = {island for island in islands if clock_of(island) == clock}
        print(f"{clock:10s} {len(members):7d} {sum(1 for island, _ in spares.values() if island in members):7d} "
              f"{sum(1 for island in ties.values() if island in members):5d} {len(by_domain[clock]):9d}")
    print()

    print(f"Unit-region kinds (core_clk) are measured over all {len(registers)} registers, domain kinds over "
          f"the registers of their clock.")
    print(f"{'domain':10s} {'kind':8s} {'master':22s} {'count':>5s} {'used':>4s} {'area_um2':>9s} {'worst_um':>8s}  register")
    for clock, kind, master, count, taken, area, worst, register in table:
        shown = "-" if worst is None else f"{worst:.3f}"
        print(f"{clock:10s} {kind:8s} {master:22s} {count:5d} {taken:4d} {area:9.3f} {shown:>8s}  {register}")
    spare_count, tie_count, tie_area, used_count = totals
    spare_area = sum(row[5] for row in table)
    print(f"{'all':10s} {'spares':8s} {'':22s} {spare_count:5d} {spare_area:9.3f}")
    print(f"{'all':10s} {'ties':8s} {'':22s} {tie_count:5d} {tie_area:9.3f}")
    print()

    verdict = "FAIL" if faults.count() else "PASS"
    print(f"spare-check: {verdict}, {spare_count} spares ({used_count} used) and {tie_count} ties in {len(islands)} "
          f"islands, {len(registers)} registers within {reach} um checked, {faults.count()} faults")
    return 1 if faults.count() else 0


if __name__ == "__main__":
    sys.exit(main())
