#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_targets.py   specification targets that sign-off does not measure
# ------------------------------------------------------------------
"""Hold the layout to the specification's utilization, clock, hold-buffer and SLVT targets."""

import argparse
import pathlib
import re
import statistics
import sys

from check_floorplan import Unreadable, read_lefs

# Limits of the specification
START_UTILIZATION_PCT = 54.0
INSERTION_LIMIT_PS = 350.0
SKEW_LIMIT_PS = 80.0
OFFSET_TOLERANCE_PS = 20.0
HOLD_AREA_LIMIT_PCT = 8.0
SLVT_LIMIT_PCT = 25.0

# Hold-buffer area of each cause, in percent of cell area (specification,
# section 10.3). The skew groups' losing sides share one budget.
HOLD_CLASS_BUDGET_PCT = {
    "scan": 2.0,
    "port": 1.0,
    "register ring": 1.0,
    "skew group losing sides": 0.5,
    "crossing": 0.2,
    "other": 0.5,
}
GROUP_LOSING = re.compile(r"^S\d+ losing$")
HOLD_CLASS_LINE = re.compile(r"^(\S.*?)\s+(\d+)\s+([\d.]+)$")

# Rows and sites round the core up, so the start is held to a point.
UTILIZATION_BAND_PCT = 1.0

CORE_CLOCK = "core_clk"
CORNERS = ("slow", "fast")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}

# The router names each buffer of its hold repair holdN.
HOLD_BUFFER = re.compile(r"^hold\d+$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDF|DFF)")
SLVT = re.compile(r"_ASAP7_75t_SL$")


class NotRun(Exception):
    pass


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

class Results:
    def __init__(self):
        self.failed = []
        self.count = 0

    def line(self, key, figure, limit, passed, details=()):
        verdict = "PASS" if passed else "FAIL"
        print(f"{key:20s} {figure:34s} {limit:26s} {verdict}")
        for detail in details:
            print(f"    {detail}")
        self.count += 1
        if not passed:
            self.failed.append(key)

    def not_run(self, key, reason):
        print(f"{key:20s} not run: {reason}  FAIL")
        self.count += 1
        self.failed.append(key)


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_site(paths):
    for path in paths:
        match = re.search(r"^SITE\s+\S+.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", pathlib.Path(path).read_text(), re.M | re.S)
        if match:
            return float(match[1]), float(match[2])
    raise Unreadable("no SITE in the LEF files")


def read_core(path, site):
    """Core box from the rows of a DEF, in um."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not units or not rows:
        raise Unreadable(f"{path}: no UNITS or no ROW")
    scale = float(units[1])
    width, height = site
    boxes = []
    for x, y, across, up, step_x, step_y in rows:
        x, y, across, up, step_x, step_y = (int(value) for value in (x, y, across, up, step_x, step_y))
        right = x / scale + (across - 1) * step_x / scale + width
        top = y / scale + (up - 1) * step_y / scale + height
        boxes.append((x / scale, y / scale, right, top))
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    return (right - left) * (top - bottom)


def netlist_areas(path, masters):
    """Standard-cell and macro area of a netlist, in um2."""
    cells = macros = 0.0
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", pathlib.Path(path).read_text(),
                             re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        if master not in masters:
            raise Unreadable(f"{path}: cell {master} has no LEF")
        area = masters[master]["width"] * masters[master]["height"]
        if masters[master]["class"] == "BLOCK":
            macros += area
        else:
            cells += area
    if cells == 0:
        raise Unreadable(f"{path}: no cells")
    return cells, macros


def read_components(path):
    text = pathlib.Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[2], re.M)
    if len(components) != int(section[1]):
        raise Unreadable(f"{path}: {len(components)} components read, the section holds {section[1]}")
    return [(name.replace("\\", ""), master) for name, master in components]


def read_arrivals(path, layout):
    """The timer's dump: sinks by corner, scheduled groups, their members and paths."""
    if not path or not pathlib.Path(path).exists():
        if not layout or not pathlib.Path(layout).exists():
            raise NotRun(f"no final layout ({layout})")
        raise NotRun(f"no clock arrivals ({path}), so the timer did not run")
    dump = {"sinks": {corner: [] for corner in CORNERS}, "groups": {}, "members": {}, "paths": {},
            "parasitics": "unknown", "def": "?"}
    ended = False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        try:
            if kind == "def":
                dump["def"] = words[1]
            elif kind == "tree" and words[1] != "built":
                raise NotRun(f"the clock tree is not built in {dump['def']}: core_clk drives {words[2]} "
                             f"registers directly")
            elif kind == "parasitics":
                dump["parasitics"] = " ".join(words[1:])
            elif kind == "sink":
                corner, pin, master, clocks, early, late = words[1:7]
                known = early != "-" and late != "-"
                dump["sinks"][corner].append({"pin": pin, "master": master, "clocks": clocks.split(","),
                                              "early": float(early) if known else None,
                                              "late": float(late) if known else None})
            elif kind == "group":
                dump["groups"][words[1]] = (float(words[2]), float(words[3]))
                dump["members"].setdefault(words[1], set())
            elif kind == "member":
                dump["members"].setdefault(words[1], set()).add(words[2])
            elif kind == "path":
                dump["paths"].setdefault(words[1], []).append((words[2], float(words[3]), words[4], words[5]))
            elif kind == "end":
                ended = True
            elif kind not in ("tree", "groups"):
                raise ValueError(kind)
        except (IndexError, ValueError, KeyError):
            raise Unreadable(f"{path}:{number}: unparsed line: {line[:80]}")
    if not ended:
        raise Unreadable(f"{path}: the dump stops before its end line")
    return dump


def read_schedule(path, section=None):
    """Planned SS and FF offsets by group, from the skew schedule's table.

    With a section heading, the first group table after that heading is read.
    """
    text = pathlib.Path(path).read_text().splitlines()
    first = 0
    if section:
        headings = [index for index, line in enumerate(text) if line.strip() == section]
        if len(headings) != 1:
            raise Unreadable(f"{path}: {len(headings)} headings read '{section}', expected one")
        first = headings[0]
    for start, rule in enumerate(text):
        if start < first:
            continue
        if not re.fullmatch(r"=+( +=+)+\s*", rule):
            continue
        spans = [match.span() for match in re.finditer(r"=+", rule)]
        header = [text[start + 1][left:right].strip() for left, right in spans] if start + 1 < len(text) else []
        if not header or header[0].lower() != "group":
            continue
        planned = {}
        for corner in CORNER_NAMES.values():
            found = [index for index, name in enumerate(header) if corner in name and "measured" not in name.lower()]
            if len(found) != 1:
                raise Unreadable(f"{path}: no single planned {corner} column in the group table")
            planned[corner] = found[0]
        groups = {}
        for row in text[start + 3:]:
            if re.fullmatch(r"=+( +=+)+\s*", row):
                break
            cells = [row[left:right if index < len(spans) - 1 else None].strip()
                     for index, (left, right) in enumerate(spans)]
            if not re.fullmatch(r"S\d+", cells[0]):
                continue
            try:
                groups[cells[0]] = tuple(float(cells[planned[corner]].replace("\u2212", "-"))
                                         for corner in CORNER_NAMES.values())
            except ValueError:
                raise Unreadable(f"{path}: unparsed planned offset in row {cells[0]}")
        if groups:
            return groups
    raise Unreadable(f"{path}: no table with a Group column and planned SS and FF offsets")


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check_utilization(results, arguments, masters, site):
    key = "utilization_start"
    try:
        if not arguments.floorplan or not pathlib.Path(arguments.floorplan).exists():
            raise NotRun(f"no floorplan ({arguments.floorplan})")
        if not arguments.netlist or not pathlib.Path(arguments.netlist).exists():
            raise NotRun(f"no synthesized netlist ({arguments.netlist})")
        core = read_core(arguments.floorplan, site)
        cells, macros = netlist_areas(arguments.netlist, masters)
    except (NotRun, Unreadable, OSError) as problem:
        results.not_run(key, problem)
        return
    utilization = 100 * (cells + macros) / core
    results.line(key, f"{utilization:.1f}%", f"{START_UTILIZATION_PCT:.0f}% +- {UTILIZATION_BAND_PCT:.0f} point",
                 abs(utilization - START_UTILIZATION_PCT) <= UTILIZATION_BAND_PCT,
                 [f"synthesized cells {cells:,.1f} um2 and macros {macros:,.1f} um2 over a core of {core:,.1f} um2"])


def midpoint(sink):
    return (sink["early"] + sink["late"]) / 2


def check_clocks(results, arguments):
    try:
        dump = read_arrivals(arguments.arrivals, arguments.final)
    except (NotRun, Unreadable, OSError) as problem:
        for key in ("clock_insertion", "clock_skew", "skew_offsets"):
            results.not_run(key, problem)
        return

    print(f"    timed {dump['def']}, parasitics {dump['parasitics']}")
    scheduled = set().union(*dump["members"].values())
    core = {corner: [sink for sink in dump["sinks"][corner] if sink["clocks"] == [CORE_CLOCK]] for corner in CORNERS}
    untimed = [sink["pin"] for sink in core["slow"] + core["fast"] if sink["late"] is None]
    untimed += [sink["pin"] for sink in dump["sinks"]["slow"] if sink["clocks"] == ["none"]]
    flops = {corner: [sink for sink in core[corner] if FLOP.match(sink["master"]) and sink["pin"] not in scheduled
                      and sink["late"] is not None] for corner in CORNERS}

    # Insertion delay
    if not core["slow"] or untimed:
        reason = f"{len(untimed)} register clock pins without a clock or an arrival, such as {untimed[0]}" \
            if untimed else "no core_clk sink"
        results.not_run("clock_insertion", reason)
    else:
        latest = {corner: max(core[corner], key=lambda sink: sink["late"]) for corner in CORNERS}
        results.line("clock_insertion", f"{latest['slow']['late']:.0f} ps at SS, {latest['fast']['late']:.0f} at FF",
                     f"at most {INSERTION_LIMIT_PS:.0f} ps",
                     max(sink["late"] for sink in latest.values()) <= INSERTION_LIMIT_PS,
                     [f"latest late arrival over {len(core['slow'])} sinks, at {latest['slow']['pin']}"])

    # Skew among flops without an offset
    if not flops["slow"] or not flops["fast"]:
        results.not_run("clock_skew", "no core_clk flop outside the scheduled groups")
        means = None
    else:
        spread = {}
        means = {}
        for corner in CORNERS:
            times = [midpoint(sink) for sink in flops[corner]]
            spread[corner] = max(times) - min(times)
            means[corner] = statistics.fmean(times)
        results.line("clock_skew", f"{spread['slow']:.0f} ps at SS, {spread['fast']:.0f} at FF",
                     f"at most {SKEW_LIMIT_PS:.0f} ps", max(spread.values()) <= SKEW_LIMIT_PS,
                     [f"{len(flops['slow'])} flops, mean arrival {means['slow']:.1f} ps at SS and "
                      f"{means['fast']:.1f} ps at FF"])

    # Scheduled offsets
    try:
        if not dump["groups"]:
            raise NotRun("the flow settings define no scheduled groups (skew_groups)")
        if means is None:
            raise NotRun("no flop mean to measure offsets from")
        if arguments.schedule and pathlib.Path(arguments.schedule).exists():
            planned = read_schedule(arguments.schedule, arguments.schedule_section)
            print(f"    planned offsets from {arguments.schedule}"
                  + (f", section {arguments.schedule_section}" if arguments.schedule_section else ""))
        else:
            planned = dict(dump["groups"])
            print("    planned offsets from the flow settings, as the skew schedule document is not written yet")
    except (NotRun, Unreadable, OSError) as problem:
        results.not_run("skew_offsets", problem)
        return
    for group in sorted(set(planned) | set(dump["groups"])):
        key = f"skew_offset_{group}"
        if group not in dump["groups"]:
            results.not_run(key, "the schedule names a group that the flow settings lack")
            continue
        if group not in planned:
            results.not_run(key, "the flow settings name a group that the schedule lacks")
            continue
        members = dump["members"][group]
        if not members:
            results.not_run(key, "no sink matches the group's patterns")
            continue
        faults = []
        if tuple(dump["groups"][group]) != tuple(planned[group]):
            faults.append(f"the flow settings plan {dump['groups'][group]}, the schedule {planned[group]}")
        figures = []
        worst = 0.0
        for index, corner in enumerate(CORNERS):
            offsets = [midpoint(sink) - means[corner] for sink in core[corner] if sink["pin"] in members]
            missing = len(members) - len(offsets)
            if missing:
                faults.append(f"{missing} members without a core_clk arrival at {CORNER_NAMES[corner]}")
                continue
            errors = [offset - planned[group][index] for offset in offsets]
            largest = max(errors, key=abs)
            worst = max(worst, abs(largest))
            figures.append(f"{statistics.fmean(offsets):.0f} ({planned[group][index]:.0f}) at {CORNER_NAMES[corner]}")
        details = [f"{len(members)} sinks, mean offset (plan) {', '.join(figures)}; worst sink {worst:.1f} ps off plan"]
        for role, slack, start, end in dump["paths"].get(group, []):
            verb = "serves" if role == "served" else "takes from"
            details.append(f"{verb} {start} -> {end}, setup slack {slack:.0f} ps at SS")
        details += [f"FAIL {fault}" for fault in faults]
        results.line(key, f"{worst:.1f} ps off plan", f"within {OFFSET_TOLERANCE_PS:.0f} ps",
                     worst <= OFFSET_TOLERANCE_PS and not faults, details)


def check_cells(results, arguments, masters):
    keys = ["hold_buffer_area", "slvt_share"]
    try:
        if not arguments.final or not pathlib.Path(arguments.final).exists():
            raise NotRun(f"no final layout ({arguments.final})")
        components = read_components(arguments.final)
        missing = {master for _, master in components} - masters.keys()
        if missing:
            raise Unreadable(f"no LEF for {sorted(missing)[:3]}")
    except (NotRun, Unreadable, OSError) as problem:
        for key in keys:
            results.not_run(key, problem)
        return

    logic = [(name, master) for name, master in components
             if masters[master]["class"] != "BLOCK" and not PHYSICAL_ONLY.match(master)]
    area = sum(masters[master]["width"] * masters[master]["height"] for _, master in logic)
    hold = [(name, master) for name, master in logic if HOLD_BUFFER.match(name)]
    hold_area = sum(masters[master]["width"] * masters[master]["height"] for _, master in hold)
    if not hold:
        results.not_run("hold_buffer_area", "no cell carries the name of the router's hold buffers (holdN)")
    else:
        share = 100 * hold_area / area
        results.line("hold_buffer_area", f"{share:.1f}% of cell area", f"under {HOLD_AREA_LIMIT_PCT:.0f}%",
                     share < HOLD_AREA_LIMIT_PCT,
                     [f"{len(hold)} hold buffers, {hold_area:,.1f} um2 of {area:,.1f} um2 in {len(logic):,} cells"])

    check_hold_classes(results, arguments, len(hold), hold_area, area)

    slvt = sum(1 for _, master in logic if SLVT.search(master))
    share = 100 * slvt / len(logic)
    results.line("slvt_share", f"{share:.1f}% of cells", f"at most {SLVT_LIMIT_PCT:.0f}%", share <= SLVT_LIMIT_PCT,
                 [f"{slvt:,} SLVT cells of {len(logic):,}"])


def read_hold_classes(path):
    lines = [text for text in pathlib.Path(path).read_text().splitlines() if not text.startswith("#")]
    if not lines or lines[0].split() != ["class", "buffers", "area_um2"]:
        raise Unreadable(f"{path}: no header 'class buffers area_um2'")
    classes = {}
    total = None
    for text in lines[1:]:
        match = HOLD_CLASS_LINE.match(text)
        if not match:
            raise Unreadable(f"{path}: unparsed line '{text}'")
        name, count, area = match[1], int(match[2]), float(match[3])
        if name == "total":
            total = (count, area)
            continue
        budget = "skew group losing sides" if GROUP_LOSING.match(name) else name
        if budget not in HOLD_CLASS_BUDGET_PCT:
            raise Unreadable(f"{path}: class '{name}' has no budget")
        count_sum, area_sum = classes.get(budget, (0, 0.0))
        classes[budget] = (count_sum + count, area_sum + area)
    if total is None:
        raise Unreadable(f"{path}: no total line")
    return classes, total


def check_hold_classes(results, arguments, hold_count, hold_area, cell_area):
    key = "hold_buffer_classes"
    try:
        if not arguments.hold_classes or not pathlib.Path(arguments.hold_classes).exists():
            raise NotRun(f"no hold-buffer classes ({arguments.hold_classes})")
        classes, (total_count, total_area) = read_hold_classes(arguments.hold_classes)
        if sum(count for count, _ in classes.values()) != total_count:
            raise Unreadable(f"{arguments.hold_classes}: the classes do not add up to the total")
        if total_count != hold_count:
            raise Unreadable(f"{arguments.hold_classes}: {total_count} hold buffers classed, "
                             f"the final layout holds {hold_count}")
        if abs(total_area - hold_area) > 0.01 * hold_area + 0.1:
            raise Unreadable(f"{arguments.hold_classes}: {total_area:.1f} um2 of hold buffers classed, "
                             f"the final layout holds {hold_area:.1f} um2")
    except (NotRun, Unreadable, OSError) as problem:
        results.not_run(key, problem)
        return

    details = []
    worst = 0.0
    passed = True
    for budget, limit in HOLD_CLASS_BUDGET_PCT.items():
        count, area = classes.get(budget, (0, 0.0))
        share = 100 * area / cell_area
        worst = max(worst, share / limit)
        verdict = "within" if share <= limit else "FAIL over"
        passed &= share <= limit
        details.append(f"{budget}: {count} buffers, {share:.2f}% of cell area, {verdict} {limit:.1f}%")
    results.line(key, f"{worst:.0%} of the fullest budget", "each class within budget", passed, details)


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", help="DEF of the floorplan, for the utilization at start")
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--final", help="DEF of the final layout")
    parser.add_argument("--arrivals", help="clock arrivals that the timer dumped from the final layout")
    parser.add_argument("--schedule", help="skew schedule document with the planned offsets")
    parser.add_argument("--schedule-section", help="heading of the section whose group table holds the plan")
    parser.add_argument("--hold-classes", help="hold buffers by cause from the path report")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        site = read_site(arguments.lef)
    except (OSError, Unreadable) as problem:
        print(f"check-targets: FAIL, not run: {problem}")
        return 1

    results = Results()
    print(f"{'target':20s} {'figure':34s} {'limit':26s} verdict")
    check_utilization(results, arguments, masters, site)
    check_clocks(results, arguments)
    check_cells(results, arguments, masters)

    if results.failed:
        print(f"check-targets: FAIL, {len(results.failed)} of {results.count} targets: {' '.join(results.failed)}")
        return 1
    print(f"check-targets: PASS, {results.count} targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
