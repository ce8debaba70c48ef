#!/usr/bin/env python3
# ------------------------------------------------------------------
# picture.py   layout picture by unit region, macro and pin group
# ------------------------------------------------------------------
"""Draw the cells of a placed DEF by unit region, with macro roles and pin groups.

Exits 1 with a message, and leaves no picture, when an input cannot be
read or no longer matches the tables below.
"""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

# Legend names by instance name prefix. A cell takes the first prefix
# that its name starts with.
UNITS = [
    ("u_ring_node.u_output",      "ring node output"),
    ("u_ring_node",               "ring node input"),
    ("u_reset_",                  "reset synchronizers"),
    ("u_regfile.u_rings",         "ring registers"),
    ("u_regfile",                 "register file"),
    ("u_schedule.u_time_base",    "time base"),
    ("u_schedule.u_gate_control", "gate control"),
    ("u_schedule.u_shaper",       "shapers"),
    ("u_schedule.u_lookahead",    "lookahead"),
    ("u_issue_path.u_arbiter",    "arbiter"),
    ("u_issue_path.u_done",       "packet done"),
    ("u_issue_path.u_issue",      "issue"),
    ("u_fetch_path.u_desc_cache", "descriptor cache"),
    ("u_fetch_path.u_prefetch",   "prefetch and DMA request"),
]

# The ring node is in no region. It fills the free strips at both ends
# of the core.
RING_PATTERN = "u_ring_node.*"
RING         = "ring node"
OTHER        = "no unit"

# Spare cells and their ties, drawn over the units where a layout has
# them.
SPARE_PREFIX = "spare_"
SPARE        = "spare"

# Label lines of each macro, and the height of the label as a share of
# the macro's. The gate lists are narrower than their labels, so the
# two labels sit at different heights to keep them apart.
MACROS = {
    "u_schedule.u_gate_control.u_list_a.u_macro":       (["gate", "list", "A"],     0.7),
    "u_schedule.u_gate_control.u_list_b.u_macro":       (["gate", "list", "B"],     0.3),
    "u_fetch_path.u_desc_cache.u_bank_even_lo.u_macro": (["cache", "even", "low"],  0.5),
    "u_fetch_path.u_desc_cache.u_bank_odd_lo.u_macro":  (["cache", "odd", "low"],   0.5),
    "u_fetch_path.u_desc_cache.u_bank_even_hi.u_macro": (["cache", "even", "high"], 0.5),
    "u_fetch_path.u_desc_cache.u_bank_odd_hi.u_macro":  (["cache", "odd", "high"],  0.5),
    "u_fetch_path.u_prefetch.u_ctx_ram.u_macro":        (["ring", "context"],       0.5),
}

# Every signal pin must fall in a group, the first that matches.
PIN_GROUPS = [
    ("core_clk, core_rst_n", ["core_clk", "core_rst_n"]),
    ("dma_cpl_*",            ["dma_cpl_*"]),
    ("dma_req_*",            ["dma_req_*"]),
    ("pkt_*",                ["pkt_*"]),
    ("txd_*",                ["txd_*"]),
    ("rr_*",                 ["rr_in_*", "rr_clk", "rr_rst_n"]),
    ("tb_*",                 ["tb_*"]),
    ("scan_en",              ["scan_en"]),
    ("test_mode",            ["test_mode"]),
    ("scan_in",              ["scan_in*"]),
    ("rr_out_*",             ["rr_out_*"]),
    ("scan_out",             ["scan_out*"]),
]

# Region colours go in the order of the settings, west to east.
REGION_COLORS = [0x4C78A8, 0xF58518, 0xB279A2, 0x72B7B2, 0x54A24B, 0x9D755D, 0xEECA3B]
RING_COLOR    = 0xE45756
OTHER_COLOR   = 0xBAB0AC
SPARE_COLOR   = 0x000000
MACRO_FILL    = 0xF4F4F4
MACRO_EDGE    = 0x404040
PIN_COLOR     = 0x202020
TEXT_COLOR    = 0x202020
DIE_COLOR     = 0x808080

# ------------------------------------------------------------------
# Geometry of the picture, in pixels
# ------------------------------------------------------------------

WIDTH         = 1100
OVERSAMPLING  = 2
PAD           = 8
LANE_OFFSET   = 4
LANE_WIDTH    = 4
LANE_PITCH    = 6
LANE_GAP      = 3
LABEL_GAP     = 5
SHORTEST_BAR  = 4
SWATCH        = 11

# KLayout draws text in a bitmap font of fixed size, whatever the zoom.
# Size 1 advances 9.3 pixels a character.
FONT_SIZE     = 1
CHAR_WIDTH    = 9.3
LINE_HEIGHT   = 16


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error.strerror}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            kind = re.search(r"CLASS\s+(\w+)(?:\s+(\w+))?\s*;", match[2])
            if not size:
                raise Unreadable(f"LEF {path}: {match[1]} has no SIZE")
            masters[match[1]] = {
                "width": float(size[1]), "height": float(size[2]),
                "class": " ".join(part for part in kind.groups() if part) if kind else "CORE",
            }
    if not masters:
        raise Unreadable("no LEF macro read")
    return masters


def read_def(path):
    """Die, components and signal pins, in DEF units. Reading stops at the nets."""
    design = {"name": "top", "scale": None, "die": None, "components": {}, "pins": {}}
    section = None
    statement = ""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] in ("NETS", "SPECIALNETS") and design["components"] and design["pins"]:
                    break
                elif words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["scale"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(word) for word in words if re.fullmatch(r"-?\d+", word)][:4]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                read_component(design, statement, path)
            else:
                read_pin(design, statement, path)
            statement = ""
    if not design["scale"] or not design["die"] or len(design["die"]) != 4:
        raise Unreadable(f"DEF {path}: no UNITS or DIEAREA")
    if not design["components"] or not design["pins"]:
        raise Unreadable(f"DEF {path}: no COMPONENTS or PINS")
    return design


def read_component(design, text, path):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.S)
    if not match:
        raise Unreadable(f"DEF {path}: unplaced or unreadable component: {text.strip()[:80]}")
    design["components"][match[1].replace("\\", "")] = {
        "master": match[2], "x": int(match[4]), "y": int(match[5]), "orient": match[6]}


def read_pin(design, text, path):
    name = re.search(r"-\s+(\S+)", text)
    place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not (name and place):
        raise Unreadable(f"DEF {path}: unplaced or unreadable pin: {text.strip()[:80]}")
    if not re.search(r"USE\s+(POWER|GROUND)", text):
        design["pins"][name[1].replace("\\", "")] = (int(place[2]), int(place[3]))


def tcl_words(text):
    words = []
    depth = 0
    word = ""
    for character in text:
        if character == "{":
            if depth:
                word += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth < 0:
                raise Unreadable("settings: unbalanced braces in regions")
            if depth:
                word += character
        elif character.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if word:
        words.append(word)
    return words


def read_regions(path):
    """Unit regions of the flow settings, west to east, as (name, patterns)."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"settings {path}: {error.strerror}")
    match = re.search(r"^set\s+regions\s+\{(.*?)^\}", text, re.M | re.S)
    if not match:
        raise Unreadable(f"settings {path}: no regions")
    words = tcl_words(match[1])
    if not words or len(words) % 2:
        raise Unreadable(f"settings {path}: regions is not a list of names and patterns")
    regions = [(words[index], tcl_words(words[index + 1])) for index in range(0, len(words), 2)]
    if len(regions) > len(REGION_COLORS):
        raise Unreadable(f"settings {path}: {len(regions)} regions, but colours for {len(REGION_COLORS)}")
    return regions


# ------------------------------------------------------------------
# Cells, macros and pins
# ------------------------------------------------------------------

def box_of(component, masters, scale):
    master = masters[component["master"]]
    width = round(master["width"] * scale)
    height = round(master["height"] * scale)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(component["x"], component["y"], component["x"] + width, component["y"] + height)


def sort_cells(design, masters, regions):
    """Cell boxes and unit counts by category, and macro boxes by name."""
    categories = [(name, color) for (name, _), color in zip(regions, REGION_COLORS)]
    categories += [(RING, RING_COLOR), (OTHER, OTHER_COLOR), (SPARE, SPARE_COLOR)]
    boxes = {name: [] for name, _ in categories}
    units = {name: {} for name, _ in categories}
    placed_by = {(region, pattern): 0 for region, patterns in regions for pattern in patterns}
    unit_cells = {prefix: 0 for prefix, _ in UNITS}
    macros = {}

    for name, component in design["components"].items():
        if component["master"] not in masters:
            raise Unreadable(f"{name}: master {component['master']} is in no LEF")
        kind = masters[component["master"]]["class"]
        if kind.startswith("BLOCK"):
            macros[name] = box_of(component, masters, design["scale"])
            continue
        if kind in ("CORE WELLTAP", "CORE SPACER") or kind.startswith("ENDCAP"):
            continue

        if name.startswith(SPARE_PREFIX):
            boxes[SPARE].append(box_of(component, masters, design["scale"]))
            continue

        # The longest matching pattern decides, as in the floorplan.
        category, found = OTHER, None
        for region, patterns in regions:
            for pattern in patterns:
                if fnmatch.fnmatchcase(name, pattern) and (found is None or len(pattern) > len(found[1])):
                    category, found = region, (region, pattern)
        if found:
            placed_by[found] += 1
        elif fnmatch.fnmatchcase(name, RING_PATTERN):
            category = RING
        boxes[category].append(box_of(component, masters, design["scale"]))

        for prefix, unit in UNITS:
            if name.startswith(prefix):
                unit_cells[prefix] += 1
                units[category][unit] = units[category].get(unit, 0) + 1
                break

    for (region, pattern), count in placed_by.items():
        if not count:
            raise Unreadable(f"settings: pattern {pattern} of region {region} decides no cell")
    for prefix, count in unit_cells.items():
        if not count:
            raise Unreadable(f"no cell of unit {prefix}")
    if not boxes[RING]:
        raise Unreadable(f"no cell matches {RING_PATTERN}")
    for name in MACROS:
        if name not in macros:
            raise Unreadable(f"macro {name} is not in the DEF")
    for name in macros:
        if name not in MACROS:
            raise Unreadable(f"macro {name} has no role")
    if not boxes[SPARE]:
        categories = [(name, color) for name, color in categories if name != SPARE]
    return categories, boxes, units, macros


def group_pins(design):
    """Pin positions along the edge, by edge and group."""
    west, south, east, north = design["die"]
    groups = {}
    for name, (x, y) in design["pins"].items():
        label = next((label for label, patterns in PIN_GROUPS
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if label is None:
            raise Unreadable(f"pin {name} is in no pin group")
        distances = {"west": x - west, "east": east - x, "south": y - south, "north": north - y}
        edge = min(distances, key=distances.get)
        groups.setdefault((edge, label), []).append(x if edge in ("north", "south") else y)
    for label, _ in PIN_GROUPS:
        if not any(found == label for _, found in groups):
            raise Unreadable(f"pin group {label} matches no pin")
    return groups


# ------------------------------------------------------------------
# Layout of the labels
# ------------------------------------------------------------------

def spread(wanted, sizes, low, high):
    """Centres as near the wanted ones as labels of these sizes allow, between low and high."""
    order = sorted(range(len(wanted)), key=lambda index: wanted[index])
    centres = list(wanted)
    for step, index in enumerate(order):
        least = low + sizes[index] / 2
        if step:
            before = order[step - 1]
            least = centres[before] + (sizes[before] + sizes[index]) / 2
        centres[index] = max(centres[index], least)
    for step in reversed(range(len(order))):
        index = order[step]
        most = high - sizes[index] / 2
        if step < len(order) - 1:
            after = order[step + 1]
            most = centres[after] - (sizes[after] + sizes[index]) / 2
        centres[index] = min(centres[index], most)
    return centres


def lanes_of(spans, gap):
    """Lane of each span, lowest first, keeping the gap between spans in one lane."""
    lanes = {}
    ends = []
    for key, (start, end) in sorted(spans.items(), key=lambda item: item[1]):
        for lane, last in enumerate(ends):
            if start > last + gap:
                lanes[key] = lane
                ends[lane] = end
                break
        else:
            lanes[key] = len(ends)
            ends.append(end)
    return lanes


# ------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------

class Picture:
    def __init__(self, design):
        self.view = lay.LayoutView()
        self.index = self.view.create_layout(True)
        self.layout = self.view.cellview(self.index).layout()
        self.layout.dbu = 1.0 / design["scale"]
        self.top = self.layout.create_cell(design["name"])
        self.view.select_cell(self.top.cell_index(), self.index)
        self.layers = {}

    def shapes(self, name, fill, frame=None, hollow=False):
        if name not in self.layers:
            number = len(self.layers) + 1
            self.layers[name] = self.layout.layer(number, 0)
            props = lay.LayerPropertiesNode()
            props.source = f"{number}/0@{self.index + 1}"
            props.fill_color = fill
            props.frame_color = fill if frame is None else frame
            props.dither_pattern = 1 if hollow else 0
            self.view.insert_layer(self.view.end_layers(), props)
        return self.top.shapes(self.layers[name])

    def text(self, string, x, y, halign, valign=db.Text.VAlignCenter):
        text = db.Text(string, db.Trans(db.Vector(round(x), round(y))))
        text.halign = halign
        text.valign = valign
        self.shapes("text", TEXT_COLOR).insert(text)

    def save(self, path, area, width, height):
        self.view.set_config("background-color", "#ffffff")
        self.view.set_config("grid-visible", "false")
        self.view.set_config("text-lazy-rendering", "false")
        self.view.set_config("default-font-size", str(FONT_SIZE))
        self.view.max_hier()
        self.view.save_image_with_options(path, width, height, 1, OVERSAMPLING, 0, area.to_dtype(self.layout.dbu), False)


def draw(design, categories, boxes, units, macros, pins, path):
    west_edge, south_edge, east_edge, north_edge = design["die"]
    die_width = east_edge - west_edge
    die_height = north_edge - south_edge
    base = {"west": west_edge, "east": east_edge, "south": south_edge, "north": north_edge}
    outward = {"west": -1, "south": -1, "east": 1, "north": 1}

    # Scale, pin lanes and margins
    pixel = WIDTH / die_width
    for _ in range(2):
        spans = {edge: {} for edge in base}
        for (edge, label), positions in pins.items():
            half = SHORTEST_BAR / 2 / pixel
            spans[edge][label] = (min(positions) - half, max(positions) + half)
        lanes = {edge: lanes_of(spans[edge], LANE_GAP / pixel) for edge in base}
        lane_count = {edge: max(lanes[edge].values(), default=-1) + 1 for edge in base}
        reach = {edge: LANE_OFFSET + lane_count[edge] * LANE_PITCH + LABEL_GAP for edge in base}
        margin = {edge: PAD + reach[edge] + max((len(label) for label in spans[edge]), default=0) * CHAR_WIDTH
                  for edge in ("west", "east")}
        pixel = (WIDTH - margin["west"] - margin["east"]) / die_width
    unit = 1 / pixel
    legend_rows = (len(categories) + 2) // 2
    margin["north"] = PAD + LINE_HEIGHT + reach["north"]
    margin["south"] = reach["south"] + LINE_HEIGHT + 2 * PAD + legend_rows * LINE_HEIGHT + 2 * PAD
    height = round(margin["north"] + margin["south"] + die_height * pixel)

    picture = Picture(design)

    # Cells and macros
    for category, color in categories:
        shapes = picture.shapes(category, color)
        for box in boxes[category]:
            shapes.insert(box)
    shapes = picture.shapes("macros", MACRO_FILL, MACRO_EDGE)
    for name, box in macros.items():
        shapes.insert(box)
        lines, share = MACROS[name]
        middle = box.bottom + share * box.height()
        for row, line in enumerate(lines):
            y = middle + ((len(lines) - 1) / 2 - row) * LINE_HEIGHT * unit
            picture.text(line, box.center().x, y, db.Text.HAlignCenter)
    picture.shapes("die", DIE_COLOR, hollow=True).insert(db.Box(*design["die"]))

    # Pin bars
    bars = picture.shapes("pins", PIN_COLOR)
    for (edge, label), positions in pins.items():
        inner = base[edge] + outward[edge] * (LANE_OFFSET + lanes[edge][label] * LANE_PITCH) * unit
        low, high = sorted((inner, inner + outward[edge] * LANE_WIDTH * unit))
        half = SHORTEST_BAR / 2 * unit
        for position in positions:
            if edge in ("west", "east"):
                bars.insert(db.Box(round(low), round(position - half), round(high), round(position + half)))
            else:
                bars.insert(db.Box(round(position - half), round(low), round(position + half), round(high)))

    # Pin labels. A label that cannot sit beside its bar, or whose bar
    # lies in an inner lane, gets a leader.
    leaders = picture.shapes("leaders", PIN_COLOR)
    for edge in base:
        labels = sorted(spans[edge])
        across = edge in ("west", "east")
        line = base[edge] + outward[edge] * reach[edge] * unit
        if across:
            sizes = [LINE_HEIGHT * unit] * len(labels)
            low, high = south_edge - (margin["north"] - PAD) * unit, north_edge + (margin["north"] - PAD) * unit
        else:
            sizes = [(len(label) * CHAR_WIDTH + 2 * LABEL_GAP) * unit for label in labels]
            low, high = west_edge - margin["west"] * unit, east_edge + margin["east"] * unit
        wanted = [sum(spans[edge][label]) / 2 for label in labels]
        for label, centre, size in zip(labels, spread(wanted, sizes, low, high), sizes):
            start, end = spans[edge][label]
            if edge == "west":
                picture.text(label, line, centre, db.Text.HAlignRight)
            elif edge == "east":
                picture.text(label, line, centre, db.Text.HAlignLeft)
            else:
                valign = db.Text.VAlignTop if edge == "south" else db.Text.VAlignBottom
                picture.text(label, centre, line, db.Text.HAlignCenter, valign)
            if start - size / 2 < centre < end + size / 2 and lanes[edge][label] == lane_count[edge] - 1:
                continue
            anchor = min(max(centre, start), end)
            lane = base[edge] + outward[edge] * (LANE_OFFSET + lanes[edge][label] * LANE_PITCH + LANE_WIDTH) * unit
            ends = [(line - outward[edge] * 2 * unit, centre), (lane, anchor)]
            if not across:
                ends = [(along, away) for away, along in ends]
            leaders.insert(db.Path([db.Point(round(x), round(y)) for x, y in ends], round(unit)))

    # Legend in two columns, west to east
    entries = []
    for category, color in categories:
        names = sorted(units[category], key=lambda name: -units[category][name])
        if category == OTHER:
            names = ["buffers and logic outside the units"]
        if category == SPARE:
            names = [f"spare cells and their ties, {len(boxes[SPARE])} cells"]
        entries.append((category, ", ".join(names), color, color))
    entries.append(("SRAM", "macro, labelled by role", MACRO_FILL, MACRO_EDGE))
    top = south_edge - (reach["south"] + LINE_HEIGHT + 2 * PAD) * unit
    x = west_edge - (margin["west"] - PAD) * unit
    for column in (entries[:legend_rows], entries[legend_rows:]):
        title_width = (max(len(title) for title, *_ in column) + 2) * CHAR_WIDTH * unit
        text_width = max(len(text) for _, text, *_ in column) * CHAR_WIDTH * unit
        for row, (title, text, fill, frame) in enumerate(column):
            y = top - (row + 0.5) * LINE_HEIGHT * unit
            swatch = db.Box(round(x), round(y - SWATCH / 2 * unit), round(x + SWATCH * unit), round(y + SWATCH / 2 * unit))
            picture.shapes(f"swatch {title}", fill, frame).insert(swatch)
            picture.text(title, x + (SWATCH + 6) * unit, y, db.Text.HAlignLeft)
            picture.text(text, x + (SWATCH + 6) * unit + title_width, y, db.Text.HAlignLeft)
        x += (SWATCH + 6 + 4 * CHAR_WIDTH) * unit + title_width + text_width

    area = db.Box(round(west_edge - margin["west"] * unit), round(south_edge - margin["south"] * unit),
                  round(east_edge + margin["east"] * unit), round(north_edge + margin["north"] * unit))
    partial = path + ".part"
    picture.save(partial, area, WIDTH, height)
    os.replace(partial, path)
    return WIDTH, height


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="flow settings with the unit regions")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--out", required=True, help="PNG file")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        regions = read_regions(args.settings)
        design = read_def(args.def_file)
        categories, boxes, units, macros = sort_cells(design, masters, regions)
        pins = group_pins(design)
    except Unreadable as error:
        print(f"picture: FAIL, {error}")
        return 1

    for category, _ in categories:
        counts = ", ".join(f"{name} {count}" for name, count in sorted(units[category].items()))
        print(f"picture: {category:10s} {len(boxes[category]):6d} cells  {counts}")
    width, height = draw(design, categories, boxes, units, macros, pins, args.out)
    print(f"picture: {args.out}, {width} x {height} px, {os.path.getsize(args.out)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
