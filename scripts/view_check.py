#!/usr/bin/env python3
# ------------------------------------------------------------------
# view_check.py   hand-off views against the flat block
# ------------------------------------------------------------------
"""Write the view's top netlist, judge the view's port timing and pins against the flat block, or judge the
LEF abstract's obstructions and pins against the GDS."""

import argparse
import bisect
import pathlib
import re
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
CELL = "massasauga_tas"
TOP = "massasauga_tas_top"

# Tolerance: 2 ps or 2% of the arc, whichever is larger.
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02

GROUPS = (
    ("reset", re.compile(r"_rst_n$")),
    ("rr_in", re.compile(r"^rr_in_")),
    ("rr_out", re.compile(r"^rr_out_")),
    ("dma", re.compile(r"^dma_")),
    ("pkt", re.compile(r"^pkt_")),
    ("txd", re.compile(r"^txd_")),
    ("tb", re.compile(r"^tb_")),
    ("scan", re.compile(r"^scan_")),
)
ARC_KINDS = ("setup", "hold", "out_max", "out_min")


class NotRun(Exception):
    pass


def tolerance(value):
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(value))


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.search(port):
            return name
    return "other"


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

TOKEN = re.compile(r'\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+|\s+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children if child.kind == kind and (name is None or name in child.names)]


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.isspace() or word == "\\\n":
            continue
        yield word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    """The library as nested groups; simple and complex attributes keep their words."""
    try:
        text = pathlib.Path(path).read_text()
        words = list(tokens(re.sub(r"/\*.*?\*/", " ", text, flags=re.S)))
    except OSError as problem:
        raise NotRun(f"no view Liberty {path}: {problem.strerror}")
    stack = [Group("file", [])]
    at = 0
    while at < len(words):
        word = words[at]
        if word == "}":
            if len(stack) < 2:
                raise NotRun(f"{path}: unbalanced braces")
            stack.pop()
            at += 1
        elif at + 1 < len(words) and words[at + 1] == ":":
            end = words.index(";", at)
            stack[-1].attributes[word] = " ".join(words[at + 2:end])
            at = end + 1
        elif at + 1 < len(words) and words[at + 1] == "(":
            close = words.index(")", at)
            arguments = [item for item in words[at + 2:close] if item != ","]
            if close + 1 < len(words) and words[close + 1] == "{":
                group = Group(word, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                at = close + 2
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
                at = close + 2 if close + 1 < len(words) and words[close + 1] == ";" else close + 1
        else:
            raise NotRun(f"{path}: unparsed Liberty word '{word}'")
    if len(stack) != 1:
        raise NotRun(f"{path}: ends inside a group")
    return stack[0]


def numbers(text):
    return [float(item) for item in text.split(",")]


class View:
    def __init__(self, path):
        root = parse_liberty(path)
        libraries = root.find("library")
        if len(libraries) != 1:
            raise NotRun(f"{path}: no single library group")
        library = libraries[0]
        self.templates = {}
        for template in library.find("lu_table_template"):
            self.templates[template.names[0]] = {
                key: numbers(template.attributes[key][0][0]) for key in ("index_1", "index_2")
                if key in template.attributes}
        cells = library.find("cell", CELL)
        if len(cells) != 1:
            raise NotRun(f"{path}: no cell {CELL}")
        self.cell = cells[0]
        self.widths = {}
        for kind in library.find("type"):
            self.widths[kind.names[0]] = (int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"]))
        self.pins = {}
        self.buses = []
        for bus in self.cell.find("bus"):
            bus_type = bus.attributes.get("bus_type")
            if bus_type not in self.widths:
                raise NotRun(f"{path}: bus {bus.names[0]} has no type")
            self.buses.append((bus.names[0], bus.attributes["direction"], self.widths[bus_type]))
            for pin in bus.find("pin"):
                self.pins[pin.names[0]] = pin
        self.scalars = []
        for pin in self.cell.find("pin"):
            self.pins[pin.names[0]] = pin
            self.scalars.append((pin.names[0], pin.attributes["direction"]))

    def capacitance(self, port):
        pin = self.pins.get(port)
        return float(pin.attributes.get("capacitance", "nan")) if pin else float("nan")

    def clock_tree(self, port, timing_type, slew):
        """The view's clock-tree delay of a rising edge at this input slew."""
        pin = self.pins.get(port)
        groups = [group for group in (pin.find("timing") if pin else [])
                  if group.attributes.get("timing_type") == timing_type]
        if len(groups) != 1 or not groups[0].find("cell_rise"):
            raise NotRun(f"the view has no {timing_type} on {port}")
        table = groups[0].find("cell_rise")[0]
        template = self.templates.get(table.names[0], {})
        index = template.get("index_1")
        if "index_1" in table.attributes:
            index = numbers(table.attributes["index_1"][0][0])
        values = numbers(table.attributes["values"][0][0])
        if not index or len(index) != len(values):
            raise NotRun(f"the {timing_type} table of {port} does not match its template")
        return interpolate(index, values, slew)


def interpolate(index, values, x):
    at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
    x0, x1 = index[at], index[at + 1]
    return values[at] + (values[at + 1] - values[at]) * (x - x0) / (x1 - x0)


# ------------------------------------------------------------------
# Top netlist
# ------------------------------------------------------------------

def write_top(arguments):
    view = View(arguments.lib)
    declarations = []
    names = []
    for name, direction, (high, low) in view.buses:
        declarations.append(f"  {direction} [{high}:{low}] {name};")
        names.append(name)
    for name, direction in view.scalars:
        declarations.append(f"  {direction} {name};")
        names.append(name)
    if not names:
        raise NotRun(f"{arguments.lib}: the view has no pins")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    text = (f"// one instance of the {CELL} view, every port wired to a top port\n"
            f"module {TOP} ({', '.join(names)});\n" + "\n".join(declarations) +
            f"\n\n  {CELL} u_block (\n{connections}\n  );\nendmodule\n")
    pathlib.Path(arguments.out).write_text(text)
    print(f"view-check: top netlist {arguments.out}, {len(names)} ports, {len(view.pins)} bits")
    return 0


# ------------------------------------------------------------------
# Session results
# ------------------------------------------------------------------

def view_path(views, mode, corner):
    stem = CELL if mode == "func" else f"{CELL}_{mode}"
    return pathlib.Path(views) / f"{stem}_{corner}.lib"


class Side:
    def __init__(self, path, side, corner, mode):
        self.path = path
        self.references = {}
        self.arcs = {}
        self.constants = {}
        self.latency = {}
        self.clock_pins = {}
        self.outline = None
        self.pins = {}
        try:
            lines = pathlib.Path(path).read_text().splitlines()
        except OSError:
            raise NotRun(f"no {side} timing {path}")
        if not lines or lines[0].split() != ["side", side, corner, mode]:
            raise NotRun(f"{path} is not the {side} timing at {corner} in {mode} mode")
        if lines[-1] != "end":
            raise NotRun(f"{path} ends early, the session stopped")
        for number, line in enumerate(lines[1:-1], 2):
            try:
                self.read(line.split())
            except (ValueError, IndexError, KeyError):
                raise NotRun(f"unparsed line {number} of {path}: {line}")

    def read(self, words):
        kind = words[0]
        if kind == "reference" and len(words) == 5:
            self.references[words[1]] = (words[2], float(words[3]), float(words[4]))
        elif kind == "arc" and len(words) == 4 and words[3] == "none":
            self.arcs[(words[1], words[2])] = None
        elif kind == "arc" and len(words) == 11 and words[2] in ARC_KINDS:
            port, arc, value, slack, external, drive, clock, check, macro, far = words[1:]
            if check not in ("clock", "bound") or macro not in ("0", "1"):
                raise ValueError
            self.arcs[(port, arc)] = dict(value=float(value), slack=float(slack), external=float(external),
                                          drive=float(drive), clock=clock, check=check,
                                          estimate=macro == "1", far=far)
        elif kind == "constant" and len(words) == 3:
            self.constants[words[1]] = words[2]
        elif kind == "latency" and len(words) == 9 and words[2] in ("derated", "nominal"):
            clock, which, early, late, early_pin, late_pin, early_sram, late_sram = words[1:]
            self.latency[(clock, which)] = dict(early=float(early), late=float(late), early_pin=early_pin,
                                                late_pin=late_pin, early_sram=early_sram == "1",
                                                late_sram=late_sram == "1")
        elif kind == "clock_pin" and len(words) == 7:
            self.clock_pins[words[1]] = (words[2], *map(float, words[3:]))
        elif kind == "outline" and len(words) == 3:
            self.outline = (float(words[1]), float(words[2]))
        elif kind == "pin" and len(words) == 7:
            self.pins.setdefault(words[1], []).append((words[2], *map(float, words[3:])))
        else:
            raise ValueError

    def ports(self):
        return {port for port, arc in self.arcs} | set(self.constants)


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

class Verdict:
    def __init__(self):
        self.failures = []

    def fail(self, corner, text):
        self.failures.append(f"{corner}: {text}")
        print(f"  FAIL {text}")


def cause(arc, flat, top, view, port):
    if flat["check"] == "bound":
        return "bound without clock latency (set_max_delay -ignore_clock_latency); the view's arc counts from the clock pin"
    drive = top["drive"] - flat["drive"]
    if arc in ("setup", "hold") and abs(drive) >= 0.5 * abs(top["value"] - flat["value"]):
        return (f"driving cell: the view lumps the port net into {view.capacitance(port):.1f} fF of pin load, "
                f"which the flat net's resistance shields (driver {drive:+.1f} ps)")
    return "inside the view's arc"


def compare_arcs(corner, flat, top, view, verdict, summary):
    if flat.constants != top.constants:
        verdict.fail(corner, "the case values differ: flat "
                     f"{sorted(flat.constants.items())}, top {sorted(top.constants.items())}")
    for port in sorted(flat.ports() ^ top.ports()):
        verdict.fail(corner, f"{port} is on one side only")
    worst = {}
    outside = []
    for port in sorted(flat.ports() & top.ports()):
        if port in flat.constants:
            continue
        arcs = ("setup", "hold") if (port, "setup") in flat.arcs else ("out_max", "out_min")
        if all(flat.arcs.get((port, arc)) is None and top.arcs.get((port, arc)) is None for arc in arcs):
            verdict.fail(corner, f"{port} has no arc")
            continue
        for arc in arcs:
            flat_arc, top_arc = flat.arcs.get((port, arc)), top.arcs.get((port, arc))
            if flat_arc is None and top_arc is None:
                continue
            if flat_arc is None or top_arc is None:
                verdict.fail(corner, f"{port} {arc}: an arc on the {'top' if flat_arc is None else 'flat'} side only")
                continue
            if arc in ("setup", "hold") and abs(flat_arc["external"] - top_arc["external"]) > 0.01:
                verdict.fail(corner, f"{port} {arc}: budgets differ, flat {flat_arc['external']:.3f}, "
                             f"top {top_arc['external']:.3f} ps")
            difference = top_arc["value"] - flat_arc["value"]
            limit = tolerance(flat_arc["value"])
            key = (group_of(port), arc)
            entry = (abs(difference), difference, port, flat_arc, limit)
            if key not in worst or entry[0] > worst[key][0]:
                worst[key] = entry
            summary.setdefault(arc, []).append((abs(difference), difference, port, flat_arc["estimate"]))
            if abs(difference) > limit:
                outside.append((port, arc, flat_arc, top_arc, difference, limit))

    print(f"  {'group':8s} {'arc':8s} {'ports':>5s} {'worst':>9s} {'tolerance':>9s}  port")
    for (group, arc), (_, difference, port, flat_arc, limit) in sorted(worst.items()):
        count = sum(1 for key in flat.arcs if group_of(key[0]) == group and key[1] == arc and flat.arcs[key])
        mark = " estimate" if flat_arc["estimate"] else ""
        print(f"  {group:8s} {arc:8s} {count:5d} {difference:+9.2f} {limit:9.2f}  {port}{mark}")
    for port, arc, flat_arc, top_arc, difference, limit in outside:
        mark = ", estimate (SRAM typical model)" if flat_arc["estimate"] else ""
        verdict.fail(corner, f"{port} {arc}: view {top_arc['value']:.2f} against flat {flat_arc['value']:.2f} ps, "
                     f"{difference:+.2f} outside {limit:.2f}{mark}; {cause(arc, flat_arc, top_arc, view, port)}; "
                     f"flat path {flat_arc['far']}")


def compare_latency(corner, flat, top, view, verdict, summary):
    clocks = sorted({clock for clock, which in flat.latency})
    if not clocks:
        raise NotRun(f"{flat.path} holds no clock latency")
    print(f"  {'clock':8s} {'edge':5s} {'view':>8s} {'flat':>8s} {'diff':>7s} {'tolerance':>9s} "
          f"{'flat derated':>12s}  register")
    for clock in clocks:
        if (clock, "nominal") not in flat.latency or (clock, "derated") not in flat.latency:
            raise NotRun(f"{flat.path} lacks a latency of {clock}")
        if clock not in top.clock_pins:
            raise NotRun(f"{top.path} lacks the clock pin of {clock}")
        port, early_arrival, early_slew, late_arrival, late_slew = top.clock_pins[clock]
        nominal = flat.latency[(clock, "nominal")]
        derated = flat.latency[(clock, "derated")]
        for edge, arrival, slew, timing_type in (("early", early_arrival, early_slew, "min_clock_tree_path"),
                                                 ("late", late_arrival, late_slew, "max_clock_tree_path")):
            figure = arrival + view.clock_tree(port, timing_type, slew)
            difference = figure - nominal[edge]
            limit = tolerance(nominal[edge])
            estimate = nominal[f"{edge}_sram"]
            mark = " estimate" if estimate else ""
            print(f"  {clock:8s} {edge:5s} {figure:8.2f} {nominal[edge]:8.2f} {difference:+7.2f} {limit:9.2f} "
                  f"{derated[edge]:12.2f}  {nominal[edge + '_pin']}{mark}")
            summary.setdefault(f"latency_{edge}", []).append((abs(difference), difference, clock, estimate))
            if abs(difference) > limit:
                verdict.fail(corner, f"{clock} {edge} latency: view {figure:.2f} against flat {nominal[edge]:.2f} ps"
                             f"{', estimate (SRAM typical model)' if estimate else ''}")


def edge_of(shape, outline):
    layer, x0, y0, x1, y1 = shape
    width, height = outline
    edges = [name for name, touches in (("west", x0 <= 0.0005), ("east", x1 >= width - 0.0005),
                                        ("south", y0 <= 0.0005), ("north", y1 >= height - 0.0005)) if touches]
    return "+".join(edges) or "inside"


def shapes_text(shapes, outline):
    return "; ".join(f"{shape[0]} {edge_of(shape, outline)} ({shape[1]:.3f} {shape[2]:.3f}) "
                     f"({shape[3]:.3f} {shape[4]:.3f})" for shape in shapes[:3])


def compare_pins(corner, flat, top, verdict):
    if flat.outline is None or top.outline is None:
        raise NotRun("an outline is missing")
    if not flat.pins or not top.pins:
        raise NotRun("no pins were written")
    if any(abs(a - b) > 0.0005 for a, b in zip(flat.outline, top.outline)):
        verdict.fail(corner, f"outline: abstract {top.outline} against layout {flat.outline} um")
    differences = 0
    for name in sorted(set(flat.pins) | set(top.pins)):
        if name not in top.pins or name not in flat.pins:
            verdict.fail(corner, f"pin {name}: in the {'layout' if name in flat.pins else 'abstract'} only")
            differences += 1
            continue
        layout = sorted(flat.pins[name])
        abstract = sorted(top.pins[name])
        same = len(layout) == len(abstract) and all(
            a[0] == b[0] and edge_of(a, flat.outline) == edge_of(b, top.outline)
            and all(abs(p - q) <= 0.0005 for p, q in zip(a[1:], b[1:])) for a, b in zip(layout, abstract))
        if not same:
            differences += 1
            verdict.fail(corner, f"pin {name}: abstract {shapes_text(abstract, top.outline)} against layout "
                         f"{shapes_text(layout, flat.outline)}")
    shapes = sum(len(shapes) for shapes in flat.pins.values())
    print(f"  pins: {len(flat.pins)} pins, {shapes} shapes, {differences} differ in layer, edge or position")


def judge(arguments):
    verdict = Verdict()
    worst = {}
    results = pathlib.Path(arguments.results)
    views = pathlib.Path(arguments.views)
    mode = arguments.mode
    for corner in arguments.corners:
        print(f"corner {corner} ({CORNER_NAMES[corner]})" + ("" if mode == "func" else f", {mode} mode"))
        summary = {}
        try:
            view = View(view_path(views, mode, corner))
            flat = Side(results / f"flat_{corner}.txt", "flat", corner, mode)
            top = Side(results / f"top_{corner}.txt", "top", corner, mode)
            compare_arcs(corner, flat, top, view, verdict, summary)
            compare_latency(corner, flat, top, view, verdict, summary)
            compare_pins(corner, flat, top, verdict)
        except NotRun as problem:
            verdict.fail(corner, f"not run: {problem}")
            continue
        for kind, entries in summary.items():
            worst[(corner, kind)] = max(entries)

    print("worst view-against-flat difference, ps")
    kinds = [*ARC_KINDS, "latency_early", "latency_late"]
    print(f"  {'corner':8s} " + " ".join(f"{kind:>14s}" for kind in kinds))
    for corner in arguments.corners:
        cells = []
        for kind in kinds:
            entry = worst.get((corner, kind))
            cells.append(f"{entry[1]:+8.2f}{' est' if entry[3] else '    '}" if entry else f"{'-':>12s}")
        print(f"  {corner:8s} " + " ".join(f"{cell:>14s}" for cell in cells))
    if verdict.failures:
        print(f"view-check: FAIL, {len(verdict.failures)} findings")
        return 1
    print(f"view-check: PASS, {'' if mode == 'func' else mode + ' mode, '}corners {' '.join(arguments.corners)}")
    return 0


# ------------------------------------------------------------------
# Abstract against the GDS
# ------------------------------------------------------------------

def lef_words(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as problem:
        raise NotRun(f"no abstract {path}: {problem.strerror}")
    words = []
    for line in text.splitlines():
        words.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    return words


class Abstract:
    """Size, pin shapes and obstructions of the block's macro, in um."""

    def __init__(self, path):
        self.path = path
        self.words = lef_words(path)
        self.at = 0
        self.size = None
        self.pins = {}
        self.obstructions = {}
        found = False
        while self.at < len(self.words):
            word = self.take()
            if word == "MACRO":
                name = self.take()
                if name == CELL:
                    self.macro()
                    found = True
                else:
                    self.skip_to("END", name)
            elif word == "UNITS":
                self.skip_to("END", "UNITS")
            elif word == "END":
                if self.take() != "LIBRARY":
                    self.unparsed(self.words[self.at - 1])
                break
            elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            else:
                self.unparsed(word)
        if not found:
            raise NotRun(f"{path} holds no macro {CELL}")
        if self.size is None:
            raise NotRun(f"{path}: {CELL} has no SIZE")

    def take(self):
        if self.at >= len(self.words):
            raise NotRun(f"{self.path} ends early")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self):
        while self.take() != ";":
            pass

    def skip_to(self, *ending):
        while tuple(self.words[self.at:self.at + len(ending)]) != ending:
            self.take()
        self.at += len(ending)

    def unparsed(self, word):
        raise NotRun(f"unparsed abstract word '{word}' near word {self.at} of {self.path}")

    def macro(self):
        while True:
            word = self.take()
            if word == "END":
                if self.take() != CELL:
                    self.unparsed(self.words[self.at - 1])
                return
            if word == "SIZE":
                width, by, height, end = (self.take() for _ in range(4))
                if by != "BY" or end != ";":
                    self.unparsed(by)
                self.size = (float(width), float(height))
            elif word == "ORIGIN":
                x, y, end = (self.take() for _ in range(3))
                if float(x) != 0.0 or float(y) != 0.0 or end != ";":
                    raise NotRun(f"{self.path}: origin {x} {y} is not handled")
            elif word == "PIN":
                self.pin(self.take())
            elif word == "OBS":
                for layer, box in self.geometry():
                    self.obstructions.setdefault(layer, []).append(box)
            elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                self.statement()
            else:
                self.unparsed(word)

    def pin(self, name):
        while True:
            word = self.take()
            if word == "END":
                if self.take() != name:
                    self.unparsed(self.words[self.at - 1])
                return
            if word == "PORT":
                self.pins.setdefault(name, []).extend(self.geometry())
            elif word in ("DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "PROPERTY"):
                self.statement()
            else:
                self.unparsed(word)

    def geometry(self):
        shapes = []
        layer = None
        while True:
            word = self.take()
            if word == "END":
                return shapes
            if word == "LAYER":
                layer = self.take()
                self.statement()
            elif word == "RECT" and layer is not None:
                values = [self.take() for _ in range(5)]
                if values[4] != ";":
                    self.unparsed(values[0])
                x0, y0, x1, y1 = map(float, values[:4])
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            else:
                self.unparsed(word)


def layer_map(tech):
    """Layer names of the platform's KLayout technology, as (layer, datatype)."""
    try:
        text = pathlib.Path(tech).read_text()
    except OSError as problem:
        raise NotRun(f"no layer map {tech}: {problem.strerror}")
    names = {name: (int(layer), int(datatype))
             for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}
    if "DIEAREA" not in names or not any(re.fullmatch(r"M\d+", name) for name in names):
        raise NotRun(f"{tech} maps no die area or metal layers")
    return names


def judge_abstract(arguments):
    try:
        import klayout.db as db
    except ImportError:
        raise NotRun(f"no klayout module in {sys.executable}")

    verdict = Verdict()
    abstract = Abstract(arguments.lef)
    names = layer_map(arguments.tech)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as problem:
        raise NotRun(f"the GDS {arguments.gds} was not read: {problem}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != CELL:
        raise NotRun(f"{arguments.gds} has no single top cell {CELL}")
    top = tops[0]
    dbu = layout.dbu

    def index(name):
        layer, datatype = names[name]
        return layout.find_layer(layer, datatype)

    def region(name, recursive=True):
        found = index(name)
        if found is None:
            return db.Region()
        shapes = top.begin_shapes_rec(found) if recursive else top.shapes(found)
        return db.Region(shapes).moved(-origin.x, -origin.y).merged()

    def units(value):
        return int(round(value / dbu))

    def box_region(boxes):
        result = db.Region()
        for x0, y0, x1, y1 in boxes:
            result.insert(db.Box(units(x0), units(y0), units(x1), units(y1)))
        return result.merged()

    def um(value):
        return value * dbu

    def boxes_text(part):
        return "; ".join(f"({um(box.left):.3f} {um(box.bottom):.3f}) ({um(box.right):.3f} {um(box.top):.3f})"
                         for box in (polygon.bbox() for polygon in list(part.each())[:3]))

    die_index = index("DIEAREA")
    if die_index is None or top.bbox_per_layer(die_index).empty():
        raise NotRun(f"{arguments.gds} has no die area")
    die = top.bbox_per_layer(die_index)
    origin = die.p1
    outline = (um(die.width()), um(die.height()))
    print(f"abstract {arguments.lef} against GDS {arguments.gds}")
    if any(abs(a - b) > 0.0005 for a, b in zip(abstract.size, outline)):
        verdict.fail("abstract", f"outline: abstract {abstract.size} against GDS {outline} um")

    # Obstructions of the shape layers equal the GDS metal; every other
    # layer's metal lies under an obstruction or a pin.
    metals = sorted((name for name in names if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))
    for layer in arguments.layers:
        if layer not in metals:
            raise NotRun(f"{layer} is no metal layer of {arguments.tech}")
    print(f"  {'layer':6s} {'rule':10s} {'abstract':>9s} {'GDS':>9s} {'extra um2':>10s} {'bare um2':>10s}")
    for layer in metals:
        metal = region(layer)
        obstruction = box_region(box for box in abstract.obstructions.get(layer, []))
        pins = box_region(box for shapes in abstract.pins.values() for name, box in shapes if name == layer)
        if layer in arguments.layers:
            rule = "shapes"
            extra = obstruction - metal
            bare = metal - obstruction
        else:
            rule = "covered"
            extra = db.Region()
            bare = metal - (obstruction + pins)
        print(f"  {layer:6s} {rule:10s} {obstruction.count():9d} {metal.count():9d} "
              f"{extra.area() * dbu * dbu:10.3f} {bare.area() * dbu * dbu:10.3f}")
        if not extra.is_empty():
            verdict.fail("abstract", f"{layer} obstruction outside the GDS metal, {extra.area() * dbu * dbu:.3f} um2: "
                         f"{boxes_text(extra)}")
        if not bare.is_empty():
            what = "obstruction" if layer in arguments.layers else "obstruction or pin"
            verdict.fail("abstract", f"{layer} metal of the GDS under no {what}, {bare.area() * dbu * dbu:.3f} um2: "
                         f"{boxes_text(bare)}")

    # Pin shapes of the GDS carry their port's name as property 1.
    layout_pins = {}
    for layer in metals:
        found = index(f"{layer}.PIN") if f"{layer}.PIN" in names else None
        if found is None:
            continue
        for shape in top.shapes(found).each():
            name = shape.property(1)
            if name is None or not shape.is_box():
                raise NotRun(f"a {layer} pin shape of the GDS without a name or not a box: {shape}")
            box = shape.box.moved(-origin.x, -origin.y)
            layout_pins.setdefault(str(name), []).append((layer, (box.left, box.bottom, box.right, box.top)))
    if not layout_pins or not abstract.pins:
        raise NotRun("no pin shapes in the GDS or the abstract")
    differences = 0
    for name in sorted(set(layout_pins) | set(abstract.pins)):
        if name not in layout_pins or name not in abstract.pins:
            differences += 1
            verdict.fail("abstract", f"pin {name}: in the {'GDS' if name in layout_pins else 'abstract'} only")
            continue
        lef = sorted((layer, tuple(units(value) for value in box)) for layer, box in abstract.pins[name])
        gds = sorted(layout_pins[name])
        if lef != gds:
            differences += 1
            text = [" ".join([layer, *(f"{um(value):.3f}" for value in box)]) for layer, box in lef[:3]]
            other = [" ".join([layer, *(f"{um(value):.3f}" for value in box)]) for layer, box in gds[:3]]
            verdict.fail("abstract", f"pin {name}: abstract {'; '.join(text)} against GDS {'; '.join(other)}")
    shapes = sum(len(shapes) for shapes in layout_pins.values())
    print(f"  pins: {len(layout_pins)} pins, {shapes} shapes, {differences} differ in layer or position")
    if verdict.failures:
        print(f"view-check abstract: FAIL, {len(verdict.failures)} findings")
        return 1
    print(f"view-check abstract: PASS, {' '.join(arguments.layers)} obstructed over the GDS metal alone")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top", help="top netlist with one instance of the view")
    top.add_argument("--lib", required=True)
    top.add_argument("--out", required=True)
    check = commands.add_parser("judge", help="view against flat, every corner")
    check.add_argument("--views", required=True, help="folder of the views")
    check.add_argument("--results", required=True, help="folder of the session results")
    check.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    check.add_argument("--mode", choices=MODES, default="func")
    abstract = commands.add_parser("abstract", help="LEF abstract against the GDS")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--gds", required=True)
    abstract.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
    abstract.add_argument("--layers", nargs="+", required=True, help="layers obstructed over their shapes alone")
    arguments = parser.parse_args()
    run = {"top": write_top, "judge": judge, "abstract": judge_abstract}[arguments.command]
    try:
        return run(arguments)
    except NotRun as problem:
        name = "view-check abstract" if arguments.command == "abstract" else "view-check"
        print(f"{name}: FAIL, not run: {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
