#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py   power of a sign-off run by kind and unit
# ------------------------------------------------------------------
"""Break the power of a sign-off power run down by cell kind, unit and register group."""

import argparse
import glob
import gzip
import json
import math
import os
import re
import sys
import textwrap
import tomllib

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
TOLERANCE = 0.005
GROUP_BITS = 16
GROUP_TOP = 25
GROUP_FLOOR_MW = 0.05
THRESHOLDS = (("_L", "LVT"), ("_R", "RVT"), ("_SL", "SLVT"))

STANDARD_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
FILL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
HOLD_NAME = re.compile(r"^hold\d+$")
LOCKUP_NAME = re.compile(r"^scan_lockup_")
SPARE_NAME = re.compile(r"^spare_")

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((?P<pin>(?:[^"\\]|\\.)+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
# The activity file ends in the loop that applies it, which is no data.
ACTIVITY_LOOP = re.compile(r"^(foreach \{objects setter\} .*\{|\s+foreach object \$objects \{|\s+set name .*"
                           r"|\s+if \{\[info exists ::so::activity.*|\s*\})$")


class Failure(Exception):
    pass


def milliwatts(watts):
    return watts * 1e3


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def open_text(path):
    need(path)
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def differs(value, reference):
    return abs(value - reference) > TOLERANCE * max(abs(reference), 1e-12)


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\s*\n)|([^\s{}();:,"\\]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise Failure(f"{path}:{line}: unparsed Liberty text")
            return
        position = match.end()
        comment, string, mark, _, word = match.groups()
        if string is not None:
            yield ("string", string[1:-1])
        elif mark is not None:
            yield ("mark", mark)
        elif word is not None:
            yield ("word", word)


def read_liberty(path):
    tokens = list(liberty_tokens(open_text(path).read(), path))
    root = Group("root", [])
    stack = [root]
    index = 0

    def take():
        nonlocal index
        if index >= len(tokens):
            raise Failure(f"{path}: the Liberty text ends inside a group")
        index += 1
        return tokens[index - 1]

    while index < len(tokens):
        token = take()
        if token == ("mark", "}"):
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced braces")
            stack.pop()
            continue
        if token[0] == "mark":
            raise Failure(f"{path}: unexpected '{token[1]}'")
        name = token[1]
        token = take()
        if token == ("mark", ":"):
            words = []
            while index < len(tokens) and tokens[index] not in (("mark", ";"), ("mark", "}")):
                # Some of the kit's cells end an attribute at the line
                # without a semicolon, so a name that starts the next
                # statement ends this one too.
                if words and index + 1 < len(tokens) and tokens[index + 1] in (("mark", ":"), ("mark", "(")):
                    break
                words.append(take()[1])
            if index < len(tokens) and tokens[index] == ("mark", ";"):
                take()
            stack[-1].attributes[name] = " ".join(words)
        elif token == ("mark", "("):
            args = []
            token = take()
            while token != ("mark", ")"):
                if token != ("mark", ","):
                    args.append(token[1])
                token = take()
            if index < len(tokens) and tokens[index] == ("mark", "{"):
                take()
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if index < len(tokens) and tokens[index] == ("mark", ";"):
                    take()
                stack[-1].complex.setdefault(name, []).append(args)
        else:
            raise Failure(f"{path}: cannot read the Liberty statement '{name}'")
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: expected one library group")
    return libraries[0]


def unit_scale(text, units, path):
    match = re.match(r"^\s*(\d+(?:\.\d+)?)\s*([a-zA-Z]+)\s*$", text or "")
    if not match or match.group(2).lower() not in units:
        raise Failure(f"{path}: cannot read the unit '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


def library_units(library, path):
    """Seconds per time unit and joules per energy unit (load unit times volt squared)."""
    time = unit_scale(library.attributes.get("time_unit", "").strip('"'),
                      {"ps": 1e-12, "ns": 1e-9}, path)
    load = library.complex.get("capacitive_load_unit")
    if not load:
        raise Failure(f"{path}: no capacitive_load_unit")
    capacitance = unit_scale("".join(load[0]), {"ff": 1e-15, "pf": 1e-12}, path)
    voltage = unit_scale(library.attributes.get("voltage_unit", "").strip('"'), {"v": 1.0, "mv": 1e-3}, path)
    return time, capacitance * voltage * voltage


def numbers(group, attribute, path):
    try:
        return [float(word) for args in group.complex[attribute] for arg in args for word in arg.split(",")
                if word.strip()]
    except (KeyError, ValueError):
        raise Failure(f"{path}: cannot read {attribute} of a {group.kind} table")


def table_energy(table, slew, path):
    """One-dimensional power table at an input slew given in the library's time unit."""
    values = numbers(table, "values", path)
    if len(values) == 1:
        return values[0]
    index = numbers(table, "index_1", path)
    if len(index) != len(values):
        raise Failure(f"{path}: a {table.kind} table is not one-dimensional")
    if slew <= index[0]:
        return values[0]
    for position in range(1, len(index)):
        if slew <= index[position]:
            fraction = (slew - index[position - 1]) / (index[position] - index[position - 1])
            return values[position - 1] + fraction * (values[position] - values[position - 1])
    return values[-1]


def condition(text, path):
    """A Liberty boolean expression as a function of a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Failure(f"{path}: cannot read the condition '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def expression():
        nonlocal position
        terms = [term()]
        while peek() in ("+", "|"):
            position += 1
            terms.append(term())
        return lambda values: any(part(values) for part in terms)

    def term():
        nonlocal position
        factors = [factor()]
        while peek() in ("*", "&", "!", "(") or (peek() and peek()[0].isalpha()):
            if peek() in ("*", "&"):
                position += 1
            factors.append(factor())
        return lambda values: all(part(values) for part in factors)

    def factor():
        nonlocal position
        token = peek()
        position += 1
        if token == "!":
            inner = factor()
            return lambda values: not inner(values)
        if token == "(":
            inner = expression()
            if peek() != ")":
                raise Failure(f"{path}: unbalanced condition '{text}'")
            position += 1
            result = inner
        elif token and token[0].isalpha():
            result = lambda values, pin=token: values[pin]
        else:
            raise Failure(f"{path}: cannot read the condition '{text}'")
        if peek() == "'":
            position += 1
            plain = result
            result = lambda values: not plain(values)
        return result

    function = expression()
    if position != len(tokens):
        raise Failure(f"{path}: cannot read the condition '{text}'")
    return function


def clock_pin(cell):
    pins = [pin for pin in cell.children("pin") if pin.attributes.get("clock") == "true"]
    return pins[0] if len(pins) == 1 else None


def register_clock_energy(cell, slew, path):
    """Energy of one clock cycle on the clock pin, averaged over the states in which the data pin
    holds the stored value, scan enable is low, set and reset are idle and scan input takes either value."""
    pin = clock_pin(cell)
    names = {other.args[0] for other in cell.children("pin")}
    output = "QN" if "QN" in names else "Q" if "Q" in names else None
    if pin is None or "D" not in names or output is None:
        raise Failure(f"{path}: cannot find the clock, data and output pins of {cell.args[0]}")
    groups = []
    for power in pin.children("internal_power"):
        when = power.attributes.get("when")
        energy = sum(table_energy(table, slew, path)
                     for kind in ("rise_power", "fall_power") for table in power.children(kind))
        groups.append((condition(when.strip('"'), path) if when else None, energy))
    states = []
    for stored in (False, True):
        for scan_in in (False, True):
            values = {name: name in ("RESETN", "SETN") for name in names}
            values.update({"D": stored, output: (not stored) if output == "QN" else stored, "SI": scan_in, "SE": False})
            states.append(values)
    total = 0.0
    for values in states:
        matched = [energy for when, energy in groups if when is not None and when(values)]
        if not matched:
            matched = [energy for when, energy in groups if when is None]
        if not matched:
            raise Failure(f"{path}: no clock-pin power of {cell.args[0]} for a state without data change")
        total += sum(matched)
    return total / len(states)


def read_sequential_cells(paths, slew_ps):
    """Kind of every sequential master, and what gives the clock-pin energy of each register."""
    kinds, registers = {}, {}
    for path in paths:
        library = read_liberty(path)
        time, energy_unit = library_units(library, path)
        slew = slew_ps * 1e-12 / time
        for cell in library.children("cell"):
            name = cell.args[0]
            if "clock_gating_integrated_cell" in cell.attributes:
                kinds[name] = "gate"
            elif cell.children("ff"):
                kinds[name] = "register"
                registers[name] = (cell, slew, path, energy_unit)
            elif cell.children("latch"):
                kinds[name] = "latch"
    if not registers:
        raise Failure("no register in the sequential libraries: " + " ".join(paths))
    return kinds, registers


def read_macros(folder, slew_ps):
    """Clock pin and clock-pin energy per edge in joules of every macro Liberty copy of the run."""
    macros = {}
    paths = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not paths:
        raise Failure(f"missing file {folder}/power/macro*.lib")
    for path in paths:
        library = read_liberty(path)
        time, energy_unit = library_units(library, path)
        slew = slew_ps * 1e-12 / time
        for cell in library.children("cell"):
            pin = clock_pin(cell)
            if pin is None:
                raise Failure(f"{path}: {cell.args[0]} has no single clock pin")
            energies = []
            for power in pin.children("internal_power"):
                if "when" in power.attributes:
                    raise Failure(f"{path}: conditional clock power of {cell.args[0]} is not supported")
                for kind in ("rise_power", "fall_power"):
                    energies += [table_energy(table, slew, path) for table in power.children(kind)]
            if len(energies) != 2:
                raise Failure(f"{path}: expected one rise and one fall power on the clock of {cell.args[0]}")
            macros[cell.args[0]] = (pin.args[0], sum(energies) / 2 * energy_unit)
    return macros


# ------------------------------------------------------------------
# Run inputs
# ------------------------------------------------------------------

def read_figures(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        figures = json.load(open(path))["figures"]
    except (ValueError, KeyError):
        raise Failure(f"{path}: no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path}: missing figure " + ", ".join(missing))
    return figures


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Failure(f"{path}:1: unparsed header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
            if fields[0] in instances:
                raise Failure(f"{path}:{number}: instance {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], *values)
    if not instances:
        raise Failure(f"{path}: no instance")
    return instances


def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match:
                try:
                    activity[unescape(match.group("pin"))] = float(match.group("rate"))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed line: {line[:100]}")
            elif not ACTIVITY_LOOP.match(line):
                raise Failure(f"{path}:{number}: unparsed line: {line[:100]}")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_limits(path):
    try:
        limits = tomllib.load(open(need(path), "rb"))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict):
        raise Failure(f"{path}: no [power] macro_mw")
    clocks = [clock["name"] for clock in limits.get("timing", {}).get("clock", [])
              if "func" in clock.get("modes", []) and "*" not in clock["name"]]
    if not clocks:
        raise Failure(f"{path}: no clock of the func mode")
    return macro_mw, clocks


def read_def(path):
    """Masters of the components, and the instance pins and ports of each net."""
    components, nets = {}, {}
    section = None
    header = None
    name = None
    with open_text(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if text.startswith("END "):
                section = None
                continue
            words = text.split(None, 2)
            if section is None and words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                if len(words) < 3:
                    raise Failure(f"{path}:{number}: unparsed component")
                components[unescape(words[1])] = words[2].split()[0]
            elif section == "NETS":
                if text.startswith("- "):
                    name = unescape(words[1])
                    header = words[2] if len(words) > 2 else ""
                elif header is not None:
                    header += " " + text
                if header is not None:
                    cut = re.search(r"(^|\s)\+\s|;", header)
                    if cut:
                        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header[:cut.start()])
                        nets[name] = [(unescape(instance), unescape(pin)) for instance, pin in pairs]
                        header = None
    if not components or not nets:
        raise Failure(f"{path}: no components or nets")
    return components, nets


# ------------------------------------------------------------------
# Clock trace
# ------------------------------------------------------------------

def trace_clocks(components, nets, clocks, kinds):
    """Clock tree cells, clock gates, and the clock domain of every sink pin reached from a clock port."""
    pins = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pins.setdefault(instance, {})[pin] = net
    port_nets = {pin: net for net, connections in nets.items() for instance, pin in connections if instance == "PIN"}
    tree, gates, sinks = {}, {}, {}
    for clock in clocks:
        if clock not in port_nets:
            raise Failure(f"the DEF has no port {clock}")
        queue = [port_nets[clock]]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in nets[net]:
                if instance == "PIN":
                    continue
                master = components.get(instance)
                if master is None:
                    raise Failure(f"the DEF net {net} names the unknown component {instance}")
                if BUFFER.match(master) and pin == "Y" or kinds.get(master) == "gate" and pin == "GCLK":
                    continue
                if BUFFER.match(master) and pin == "A":
                    tree.setdefault(instance, clock)
                    following = pins[instance].get("Y")
                elif kinds.get(master) == "gate" and pin == "CLK":
                    gates.setdefault(instance, clock)
                    following = pins[instance].get("GCLK")
                else:
                    sinks.setdefault((instance, pin), set()).add(clock)
                    continue
                if following:
                    queue.append(following)
    return tree, gates, sinks


# ------------------------------------------------------------------
# Breakdown
# ------------------------------------------------------------------

KINDS = (("tree", "Clock tree buffers"),
         ("gate", "Clock gates"),
         ("clock_pin", "Register clock pins (estimate)"),
         ("register", "Register data and leakage"),
         ("lockup", "Lockup latches"),
         ("logic", "Logic"),
         ("hold", "Hold buffers"),
         ("spare", "Spare cells"),
         ("tie", "Tie cells"),
         ("fill", "Fill and tap cells"))
MACRO_KINDS = (("macro_clock", "Macro clock pins (Liberty)"),
               ("macro_other", "Macro other pins and leakage (Liberty)"),
               ("macro_fixed", "Macro fixed part of the limits"))


def classify(instance, master, tree, gates, kinds, macros):
    leaf = instance.split("$")[0]
    if master in macros:
        return "macro"
    if not STANDARD_CELL.match(master):
        raise Failure(f"instance {instance} of the unknown master {master} is not classifiable")
    if FILL.match(master):
        return "fill"
    if SPARE_NAME.match(leaf):
        return "spare"
    if instance in tree:
        return "tree"
    if kinds.get(master) == "gate":
        return "gate"
    if kinds.get(master) == "register":
        return "register"
    if kinds.get(master) == "latch":
        if LOCKUP_NAME.match(leaf):
            return "lockup"
        raise Failure(f"latch {instance} ({master}) is not a lockup latch and is not classifiable")
    if HOLD_NAME.match(leaf):
        if not BUFFER.match(master):
            raise Failure(f"hold cell {instance} ({master}) is not a buffer and is not classifiable")
        return "hold"
    if TIE.match(master):
        return "tie"
    return "logic"


def unit_of(instance, kind):
    levels = instance.split("$")[0].split(".")[:-1]
    if levels:
        return ".".join(levels[:2])
    return "(top) " + dict(KINDS)[kind].lower()


def group_of(instance):
    base = instance.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def threshold(master, instance):
    for suffix, name in THRESHOLDS:
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    raise Failure(f"instance {instance} of {master} has no threshold voltage suffix")


def breakdown(folder, def_path, limits_path, liberty_paths, slew_ps):
    figures = read_figures(folder)
    instances = read_instances(folder)
    activity = read_activity(folder)
    macro_mw, clocks = read_limits(limits_path)
    macros = read_macros(folder, slew_ps)
    kinds, registers = read_sequential_cells(liberty_paths, slew_ps)
    energies = {}
    components, nets = read_def(need(def_path))

    extra = set(components) - set(instances)
    absent = set(instances) - set(components)
    if extra or absent:
        example = sorted(extra or absent)[0]
        raise Failure(f"the DEF {def_path} does not match instances.tsv: {len(extra)} components only in the DEF, "
                      f"{len(absent)} instances only in the table (e.g. {example})")
    mismatched = [name for name, row in instances.items() if components[name] != row[0]]
    if mismatched:
        raise Failure(f"the DEF {def_path} gives other masters than instances.tsv, e.g. {mismatched[0]}")

    edges = {}
    for clock in clocks:
        if not activity.get(clock):
            raise Failure(f"no activity of the clock port {clock}")
        edges[clock] = activity[clock] / 2
    tree, gates, sinks = trace_clocks(components, nets, clocks, kinds)

    def rate(pin):
        if pin not in activity:
            raise Failure(f"no activity for the pin {pin}")
        return activity[pin]

    reached = {"register": 0, "latch": 0, "macro": 0}
    stray = []
    for (instance, pin), domains in sinks.items():
        master = components[instance]
        if master in macros and pin == macros[master][0]:
            reached["macro"] += 1
        elif kinds.get(master) in ("register", "latch") and pin == "CLK":
            reached[kinds[master]] += 1
        else:
            stray.append(f"{instance}.{pin}")

    rows = {key: [0, 0.0, 0.0] for key, _ in KINDS + MACRO_KINDS}
    network = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0}
    units, groups, leakage, idle, top = {}, {}, {}, {}, {}
    macro_table = []
    sums = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "macro": 0.0, "fixed": 0.0}
    for instance, (master, internal, switching, leak, total) in instances.items():
        sums["internal"] += internal
        sums["switching"] += switching
        sums["leakage"] += leak
        sums["total"] += total
        kind = classify(instance, master, tree, gates, kinds, macros)
        dynamic = internal + switching

        if kind == "macro":
            if master not in macro_mw:
                raise Failure(f"the limits give no macro_mw for {master}")
            pin, energy = macros[master]
            domains = sinks.get((instance, pin))
            if not domains or len(domains) != 1:
                raise Failure(f"macro {instance} has no single traced clock")
            clock_power = rate(f"{instance}.{pin}") * energy
            fixed = macro_mw[master] * 1e-3
            sums["macro"] += total
            sums["fixed"] += fixed
            for key, count, value, leak_part in (("macro_clock", 1, clock_power, 0.0),
                                                 ("macro_other", 0, dynamic - clock_power, leak),
                                                 ("macro_fixed", 0, fixed, 0.0)):
                rows[key][0] += count
                rows[key][1] += value
                rows[key][2] += leak_part
            macro_table.append((instance, master, rate(f"{instance}.{pin}") / 2 / edges[next(iter(domains))],
                                clock_power, total - clock_power, fixed))
            continue

        leakage[threshold(master, instance)] = leakage.get(threshold(master, instance), 0.0) + leak
        if instance in tree or instance in gates:
            network["clock"] += total
        elif kinds.get(master) in ("register", "latch", "gate"):
            network["sequential"] += total
        else:
            network["combinational"] += total
        unit_name = unit_of(instance, kind)
        if unit_name == "(top) logic":
            pattern = re.sub(r"\d+", "<N>", instance)
            top[pattern] = top.get(pattern, 0) + 1
        unit = units.setdefault(unit_name, [0, 0.0])
        unit[0] += 1
        unit[1] += total
        if kind == "register":
            if master not in energies:
                cell, slew, path, energy_unit = registers[master]
                energies[master] = register_clock_energy(cell, slew, path) * energy_unit
            clock_power = rate(f"{instance}.CLK") / 2 * energies[master]
            rows["clock_pin"][1] += clock_power
            rows["register"][0] += 1
            rows["register"][1] += dynamic - clock_power
            rows["register"][2] += leak
            domains = sinks.get((instance, "CLK"))
            if not domains or len(domains) != 1:
                raise Failure(f"register {instance} has no single traced clock")
            domain = next(iter(domains))
            cycles = edges[domain]
            output = f"{instance}.QN" if f"{instance}.QN" in activity else f"{instance}.Q"
            clock_share = rate(f"{instance}.CLK") / 2 / cycles
            change_share = rate(output) / cycles
            group = groups.setdefault(group_of(instance), {"bits": 0, "power": 0.0, "domains": set(),
                                                           "clock": 0.0, "idle": 0.0})
            group["bits"] += 1
            group["power"] += total
            group["domains"].add(domain)
            group["clock"] += clock_share
            group["idle"] += clock_share - change_share
            if rate(f"{instance}.D") == 0 and rate(output) == 0 and clock_share > 0:
                record = idle.setdefault(master, [0, 0.0])
                record[0] += 1
                record[1] += internal / (rate(f"{instance}.CLK") / 2)
        else:
            rows[kind][0] += 1
            rows[kind][1] += dynamic
            rows[kind][2] += leak

    return {"figures": figures, "rows": rows, "units": units, "groups": groups, "leakage": leakage,
            "sums": sums, "macros": sorted(macro_table), "energies": energies, "idle": idle,
            "clocks": clocks, "reached": reached, "stray": sorted(stray), "network": network, "top": top,
            "hold_in_tree": sum(1 for instance in tree if HOLD_NAME.match(instance))}


def checks(result):
    """Each figure of the report against the sum of the instance table that makes it."""
    figures, sums, rows, network = result["figures"], result["sums"], result["rows"], result["network"]
    lines = [
        ("internal_power_mw", "internal power of every instance", figures["internal_power_mw"], sums["internal"]),
        ("switching_power_mw", "switching power of every instance", figures["switching_power_mw"], sums["switching"]),
        ("leakage_power_mw", "leakage power of every instance", figures["leakage_power_mw"], sums["leakage"]),
        ("power_mw", "every instance and the macros' fixed part", figures["power_mw"], sums["total"] + sums["fixed"]),
        ("power_mw", "internal, switching and leakage figures and the fixed part", figures["power_mw"],
         (figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]) * 1e-3
         + sums["fixed"]),
        ("power_mw", "clock, sequential, combinational, macro and pad figures", figures["power_mw"],
         (figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
          + figures["macro_power_mw"] + figures.get("pad_power_mw", 0.0)) * 1e-3),
        ("macro_power_mw", "the macros' Liberty power and fixed part", figures["macro_power_mw"],
         sums["macro"] + sums["fixed"]),
        ("power_mw", "every row of the table by kind", figures["power_mw"],
         sum(sum(values[1:]) for values in rows.values())),
        ("clock_power_mw", "cells of the traced clock tree and its clock gates", figures["clock_power_mw"],
         network["clock"]),
        ("sequential_power_mw", "other registers, latches and clock gates", figures["sequential_power_mw"],
         network["sequential"]),
        ("combinational_power_mw", "other standard cells", figures["combinational_power_mw"],
         network["combinational"]),
    ]
    return [(name, text, value, milliwatts(total)) for name, text, value, total in lines]


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def table(header, body):
    """A reStructuredText simple table, with numbers to the right."""
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    numeric = [column > 0 and all(re.match(r"^[-+]?\d", str(row[column])) for row in body if str(row[column]))
               for column in range(len(header))]

    def line(row):
        cells = [str(cell).rjust(widths[column]) if numeric[column] else str(cell).ljust(widths[column])
                 for column, cell in enumerate(row)]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in body] + [rule])


def paragraph(text):
    return textwrap.fill(text, 100, break_long_words=False, break_on_hyphens=False)


def mw(watts):
    return f"{milliwatts(watts):.3f}"


def percent(value):
    return f"{100 * value:.1f}"


def kind_rows(result):
    rows = result["rows"]
    body = []
    for key, title in KINDS + MACRO_KINDS:
        count, dynamic, leak = rows[key]
        body.append([title, count if count else "", mw(dynamic), mw(leak), mw(dynamic + leak)])
    return body


def standard_total(result):
    return sum(sum(result["rows"][key][1:]) for key, _ in KINDS)


def unit_order(result):
    units = result["units"]
    named = sorted((name for name in units if not name.startswith("(")), key=lambda name: -units[name][1])
    return named + sorted(name for name in units if name.startswith("("))


def listed_groups(result):
    wide = [(name, group) for name, group in result["groups"].items() if group["bits"] >= GROUP_BITS]
    wide.sort(key=lambda item: -item[1]["power"])
    return [(name, group) for rank, (name, group) in enumerate(wide)
            if rank < GROUP_TOP or group["power"] > GROUP_FLOOR_MW * 1e-3]


def report(result, label, run, def_path, slew_ps):
    figures = result["figures"]
    out = []
    out.append(f"The tables below break down the sign-off power run {run} (release {label}), "
               f"placed and routed as {def_path}. The run lasts {figures['workload_ns']:.0f} ns of its "
               f"workload and draws {figures['power_mw']:.3f} mW at the TT corner.")
    out.append("")

    out.append("Every figure of the run's report was compared with the sum of the instance table that "
               f"makes it, and each must agree within {100 * TOLERANCE:.1f} %.")
    out.append("")
    body = [[name, text, f"{value:.3f}", f"{total:.3f}", f"{100 * (total - value) / value:+.2f}"]
            for name, text, value, total in checks(result)]
    out.append(table(["Figure", "Sum of", "Report, mW", "Sum, mW", "Difference, %"], body))
    out.append("")

    energies = ", ".join(f"{master} {energy * 1e15:.3f} fJ" for master, energy in sorted(result["energies"].items()))
    idle = ", ".join(f"{master} {count} at {total / count * 1e15:.3f} fJ"
                     for master, (count, total) in sorted(result["idle"].items()))
    reached = result["reached"]
    stray = result["stray"]
    out.append(f"The clock tree was traced in the DEF from the ports {', '.join(result['clocks'])} through "
               f"buffers, inverters and clock gates. It reaches {reached['register']} register, "
               f"{reached['latch']} latch and {reached['macro']} macro clock pins and "
               + (f"{len(stray)} other pins ({', '.join(stray[:3])})." if stray else "no other pin."))
    out.append("")
    out.append(f"The clock pins of a register are estimated as half the toggle rate of its clock pin times "
               f"the clock-pin energy per cycle of its master. That energy is read from the TT Liberty at a "
               f"clock slew of {slew_ps:g} ps, averaged over the states in which the data pin holds the stored "
               f"value and scan enable is low ({energies}). Registers whose data and output never toggle in "
               f"this run draw per cycle: {idle or 'none found'}. The register data row holds the rest of the "
               f"registers' power, leakage included.")
    out.append("")
    tops = sorted(result["top"].items(), key=lambda item: -item[1])
    in_tree = result["hold_in_tree"]
    out.append("Hold buffers are the buffers named ``hold<N>`` by the hold repair of the router, "
               + (f"except {in_tree} that lie in the clock tree and are counted there. " if in_tree
                  else "and none of them lies in the clock tree. ")
               + "Spare cells are named ``spare_*``, and lockup latches ``scan_lockup_*``. The logic cells without "
               "a unit prefix are named " + ", ".join(f"``{pattern}`` ({count})" for pattern, count in tops[:8]) + ".")
    out.append("")
    out.append("The macros' clock pins are their clock toggle rate times the Liberty energy per edge, and "
               "the fixed part is the limits' [power] macro_mw of each macro.")
    out.append("")
    out.append("The following table gives the power by cell kind.")
    out.append("")
    body = kind_rows(result)
    body.append(["Standard cells", "", "", "", mw(standard_total(result))])
    body.append(["Total", "", "", "", mw(sum(sum(values[1:]) for values in result["rows"].values()))])
    out.append(table(["Kind", "Cells", "Dynamic, mW", "Leakage, mW", "Total, mW"], body))
    out.append("")

    out.append("The standard-cell leakage splits by threshold voltage as follows.")
    out.append("")
    leakage = result["leakage"]
    body = [[name, mw(leakage.get(name, 0.0))] for _, name in THRESHOLDS]
    body.append(["Macros (Liberty)", mw(result["rows"]["macro_other"][2])])
    body.append(["Total", mw(sum(leakage.values()) + result["rows"]["macro_other"][2])])
    out.append(table(["Threshold", "Leakage, mW"], body))
    out.append("")

    out.append("The macros' power is listed below, with the share of the run's cycles in which each "
               "macro clock runs.")
    out.append("")
    body = [[instance, master, percent(share), mw(clock), mw(other), mw(fixed), mw(clock + other + fixed)]
            for instance, master, share, clock, other, fixed in result["macros"]]
    out.append(table(["Macro", "Cell", "Clock runs, %", "Clock pin, mW", "Other, mW", "Fixed, mW",
                      "Total, mW"], body))
    out.append("")

    out.append("The standard-cell power by unit is given below. Cells without a unit prefix form rows "
               "of their own.")
    out.append("")
    units = result["units"]
    body = [[name, units[name][0], mw(units[name][1])] for name in unit_order(result)]
    body.append(["Total", sum(cells for cells, _ in units.values()), mw(sum(power for _, power in units.values()))])
    out.append(table(["Unit", "Cells", "Power, mW"], body))
    out.append("")

    out.append(f"The register groups of at least {GROUP_BITS} bits are listed below, the {GROUP_TOP} with the "
               f"most power and any above {GROUP_FLOOR_MW} mW. The clock share is the part of the cycles of "
               f"its clock port in which a register's clock runs, and the idle share the part in which it "
               f"runs while the register keeps its value, both averaged over the bits.")
    out.append("")
    body = [[name, group["bits"], "+".join(sorted(group["domains"])), mw(group["power"]),
             percent(group["clock"] / group["bits"]), percent(group["idle"] / group["bits"])]
            for name, group in listed_groups(result)]
    out.append(table(["Register group", "Bits", "Clock", "Power, mW", "Clock runs, %", "Idle, %"], body))
    return "\n".join(item if item.startswith("=") else paragraph(item) for item in out)


def compare_report(first, second, labels, runs):
    out = []
    out.append(f"The tables below set the sign-off power runs {runs[0]} (release {labels[0]}) and {runs[1]} "
               f"(release {labels[1]}) side by side, in mW.")
    out.append("")
    header = ["Kind", labels[0], labels[1], "Change"]

    def trio(title, one, two):
        return [title, mw(one), mw(two), f"{milliwatts(two - one):+.3f}"]

    body = [trio(title, sum(first["rows"][key][1:]), sum(second["rows"][key][1:])) for key, title in KINDS + MACRO_KINDS]
    body.append(trio("Standard cells", standard_total(first), standard_total(second)))
    body.append(trio("Total", sum(sum(values[1:]) for values in first["rows"].values()),
                     sum(sum(values[1:]) for values in second["rows"].values())))
    out.append("The following table gives the power by cell kind.")
    out.append("")
    out.append(table(header, body))
    out.append("")

    body = [trio(name, first["leakage"].get(name, 0.0), second["leakage"].get(name, 0.0)) for _, name in THRESHOLDS]
    out.append("The standard-cell leakage splits by threshold voltage as follows.")
    out.append("")
    out.append(table(["Threshold"] + header[1:], body))
    out.append("")

    macros = {instance: row for instance, *row in second["macros"]}
    body = []
    for instance, master, share, clock, other, fixed in first["macros"]:
        row = macros.get(instance)
        body.append([instance, percent(share), percent(row[1]) if row else "",
                     mw(clock + other + fixed), mw(sum(row[2:])) if row else ""])
    out.append("The macros compare as follows, with the share of cycles in which each macro clock runs.")
    out.append("")
    out.append(table(["Macro", f"Clock runs {labels[0]}, %", f"Clock runs {labels[1]}, %",
                      f"Total {labels[0]}", f"Total {labels[1]}"], body))
    out.append("")

    names = unit_order(first) + [name for name in unit_order(second) if name not in first["units"]]
    body = [trio(name, first["units"].get(name, [0, 0.0])[1], second["units"].get(name, [0, 0.0])[1])
            for name in names]
    out.append("The standard-cell power by unit is given below.")
    out.append("")
    out.append(table(["Unit"] + header[1:], body))
    out.append("")

    names = [name for name, _ in listed_groups(first)]
    names += [name for name, _ in listed_groups(second) if name not in names]
    body = []
    for name in names:
        row = [name]
        for result in (first, second):
            group = result["groups"].get(name)
            row += [mw(group["power"]), percent(group["clock"] / group["bits"]),
                    percent(group["idle"] / group["bits"])] if group else ["", "", ""]
        body.append(row)
    out.append("The register groups of either run are compared below, with the clock and idle shares "
               "defined as in the table of each run.")
    out.append("")
    out.append(table(["Register group"] + [f"{text} {label}" for label in labels
                                           for text in ("mW", "clock %", "idle %")], body))
    return "\n".join(item if item.startswith("=") else paragraph(item) for item in out)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="output folder of a sign-off power run")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the run's layout")
    parser.add_argument("--label", required=True)
    parser.add_argument("--limits", required=True, help="sign-off limits with [power] macro_mw")
    parser.add_argument("--liberty", nargs="+", required=True, help="sequential Liberty files of the TT corner")
    parser.add_argument("--clock-slew-ps", type=float, default=10.0)
    parser.add_argument("--compare", help="a second power run to set beside the first")
    parser.add_argument("--compare-def")
    parser.add_argument("--compare-label")
    parser.add_argument("--out", required=True, help="reStructuredText fragment to write")
    args = parser.parse_args()

    try:
        if args.compare and not (args.compare_def and args.compare_label):
            raise Failure("--compare needs --compare-def and --compare-label")
        first = breakdown(args.run, args.def_path, args.limits, args.liberty, args.clock_slew_ps)
        text = report(first, args.label, args.run, args.def_path, args.clock_slew_ps)
        runs = [(first, args.label, args.run)]
        if args.compare:
            second = breakdown(args.compare, args.compare_def, args.limits, args.liberty, args.clock_slew_ps)
            text += "\n\n" + report(second, args.compare_label, args.compare, args.compare_def, args.clock_slew_ps)
            text += "\n\n" + compare_report(first, second, [args.label, args.compare_label], [args.run, args.compare])
            runs.append((second, args.compare_label, args.compare))
        faults = [f"{label}: {name} is {value:.3f} mW, but {text_of} sum to {total:.3f} mW"
                  for result, label, _ in runs for name, text_of, value, total in checks(result)
                  if differs(total, value)]
    except Failure as failure:
        print(f"power_breakdown: FAIL, {failure}")
        return 1

    banner = "-" * 66
    name = os.path.basename(args.out)
    sources = " and ".join(f"{run}" for _, _, run in runs)
    fragment = (f".. {banner}\n.. {name}   power breakdown of {sources}\n.. {banner}\n"
                f".. Written by scripts/power_breakdown.py (make power-breakdown), not by hand.\n\n{text}\n")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(fragment)
    print(text)
    for fault in faults:
        print(f"power_breakdown: FAIL, {fault}")
    if faults:
        return 1
    print(f"power_breakdown: PASS, every figure adds up within {100 * TOLERANCE:.1f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
