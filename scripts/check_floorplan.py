#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py   placed design against floorplan and scan targets
# ------------------------------------------------------------------
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

usage: check_floorplan.py --def PLACED.def --netlist SYNTH.v --settings flow/settings.tcl --lef LEF...
                          [--reference FLOORPLAN.def]

Prints one line for each fault and exits 1 if there is any, 2 if an input
cannot be read.
"""

import argparse
import fnmatch
import collections
import math
import re
import sys

# Edge of each interface (Massasauga-TAS architecture, sections 7 and 8).
PIN_SIDES = [
    (r"core_clk|core_rst_n", "north"),
    (r"dma_.*", "north"),
    (r"txd_.*|pkt_.*", "south"),
    (r"rr_in_.*|rr_clk|rr_rst_n|tb_clk|tb_rst_n|tb_tick|scan_en|test_mode|scan_in.*", "west"),
    (r"rr_out_.*|scan_out.*", "east"),
]
CENTRE_PINS = r"core_clk|core_rst_n"
CENTRE_SHARE = 0.1

# Macros that sit back to back, west one first.
PAIRS = [("u_list_a", "u_list_b"), ("u_bank_even_lo", "u_bank_odd_lo"), ("u_bank_even_hi", "u_bank_odd_hi")]

UTILIZATION_TOLERANCE = 0.01
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match[1]] = match[2].strip("{}")
    for key in ("core_utilization", "macro_halo", "least_channel", "scan_chains", "scan_held_out", "signal_layers",
                "row_height"):
        if key not in values:
            raise Unreadable(f"settings: {key} is not set in {path}")
    return values


def read_lefs(paths):
    """Size, class and pin directions of each LEF macro."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match[2]
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin[2])
                pins[pin[1]] = direction[1] if direction else "INOUT"
            shapes = re.findall(r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+[\d.]+", body.split("OBS")[0])
            masters[match[1]] = {
                "width": float(size[1]), "height": float(size[2]),
                "class": kind[1] if kind else "CORE", "pins": pins,
                "pin_xs": [(float(low) + float(high)) / 2 for low, high in shapes],
            }
    if not masters:
        raise Unreadable("no LEF macro read")
    return masters


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match[1] if match else ""


def read_def(path, unplaced=False):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units[1])
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": {}, "pins": {}, "nets": {}}
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    for item in sections(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item, re.S)
        if match:
            name = match[1].replace("\\", "")
            design["components"][name] = {"master": match[2], "x": int(match[4]) / scale, "y": int(match[5]) / scale,
                                          "orient": match[6]}
        elif item.strip() and not (unplaced and re.fullmatch(r"-\s+\S+\s+\S+", item.strip())):
            raise Unreadable(f"{path}: unplaced or unparsed component: {item.strip()[:80]}")
    for item in sections(text, "PINS").split(";"):
        if not item.strip():
            continue
        name = re.search(r"-\s+(\S+)", item)
        layer = re.search(r"LAYER\s+(\w+)", item)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not (name and layer and place):
            raise Unreadable(f"{path}: unplaced or unparsed pin: {item.strip()[:80]}")
        design["pins"][name[1].replace("\\", "")] = {"layer": layer[1], "x": int(place[2]) / scale, "y": int(place[3]) / scale,
                                                     "supply": bool(re.search(r"USE\s+(POWER|GROUND)", item))}
    for item in sections(text, "NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match[2].split("+")[0])
        design["nets"][match[1].replace("\\", "")] = [(owner.replace("\\", ""), pin) for owner, pin in ends]
    if not design["components"] or not design["pins"] or not design["rows"]:
        raise Unreadable(f"{path}: no components, pins or rows")
    return design


def netlist_area(path, masters):
    area = 0.0
    for cell in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", open(path).read(), re.M):
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        if cell not in masters:
            raise Unreadable(f"{path}: cell {cell} has no LEF")
        if masters[cell]["class"] != "BLOCK":
            area += masters[cell]["width"] * masters[cell]["height"]
    if area == 0:
        raise Unreadable(f"{path}: no cells")
    return area


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def core_of(design, row_height):
    left = min(row[0] for row in design["rows"])
    right = max(row[2] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    top = max(row[1] for row in design["rows"]) + row_height
    return left, bottom, right, top


def check_utilization(design, masters, settings, synthesized, faults):
    left, bottom, right, top = core_of(design, float(settings["row_height"]))
    macros = sum(masters[one["master"]]["width"] * masters[one["master"]]["height"]
                 for one in design["components"].values() if masters[one["master"]]["class"] == "BLOCK")
    start = (synthesized + macros) / ((right - left) * (top - bottom))
    target = float(settings["core_utilization"])
    print(f"utilization at start {100 * start:.1f}% (target {100 * target:.0f}%)")
    if abs(target - 0.54) > 1e-9:
        faults.append(f"settings: core_utilization is {target}, the target is 0.54")
    if abs(start - 0.54) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization at start {100 * start:.1f}%, the target is 54%")


def check_reference(design, reference, masters, faults):
    """A grade that takes another layout's place keeps its outline, rows, macros and pins."""
    if design["die"] != reference["die"]:
        faults.append(f"reference: outline {design['die']} differs from {reference['die']}")
    if sorted(design["rows"]) != sorted(reference["rows"]):
        faults.append(f"reference: {len(design['rows'])} rows differ from the reference's {len(reference['rows'])}")
    for name, one in reference["components"].items():
        if masters.get(one["master"], {}).get("class") != "BLOCK":
            continue
        placed = design["components"].get(name)
        if placed is None:
            faults.append(f"reference: macro {name} is missing")
        elif (placed["x"], placed["y"], placed["orient"]) != (one["x"], one["y"], one["orient"]):
            faults.append(f"reference: macro {name} moved from ({one['x']}, {one['y']}) {one['orient']} "
                          f"to ({placed['x']}, {placed['y']}) {placed['orient']}")
    signals = {name: pin for name, pin in reference["pins"].items() if not pin["supply"]}
    placed = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    for name in sorted(signals.keys() ^ placed.keys()):
        faults.append(f"reference: pin {name} is in only one of the layouts")
    for name in sorted(signals.keys() & placed.keys()):
        if placed[name] != signals[name]:
            faults.append(f"reference: pin {name} moved from {signals[name]} to {placed[name]}")
    print(f"reference: {len(signals)} pins, {sum(masters.get(one['master'], {}).get('class') == 'BLOCK' for one in reference['components'].values())} macros compared")


def check_macros(design, masters, settings, faults):
    halo = float(settings["macro_halo"])
    least = float(settings["least_channel"])
    row_height = float(settings["row_height"])
    left, bottom, right, top = core_of(design, row_height)
    macros = {name: one for name, one in design["components"].items() if masters[one["master"]]["class"] == "BLOCK"}
    if len(macros) != 7:
        faults.append(f"{len(macros)} macros placed, the design has 7")
    boxes = {name: box(one, masters) for name, one in macros.items()}

    for name, (x0, y0, x1, y1) in boxes.items():
        if not (top - row_height < y1 <= top + 1e-6):
            faults.append(f"{name}: top edge at {y1:.3f} um, not flush with the north core edge at {top:.3f} um")
        if macros[name]["orient"] not in ("N", "FN"):
            faults.append(f"{name}: orientation {macros[name]['orient']}, pins must stay on a side edge")

    # Pins face away from the partner and from the die edge.
    for name, (x0, y0, x1, y1) in boxes.items():
        pins_west = macros[name]["orient"] == "N"
        face = x0 if pins_west else x1
        if abs(face - (left if pins_west else right)) < halo + 1e-6:
            faults.append(f"{name}: pins face the core edge")
        for other, (u0, v0, u1, v1) in boxes.items():
            if other != name and min(y1, v1) > max(y0, v0) and (abs(face - u1) < 1e-6 if pins_west else abs(face - u0) < 1e-6):
                faults.append(f"{name}: pins face the abutting macro {other}")

    def find(part):
        found = [name for name in macros if f"{part}." in name or name.endswith(part)]
        return found[0] if len(found) == 1 else None

    for west, east in PAIRS:
        one, two = find(west), find(east)
        if not one or not two:
            faults.append(f"macro pair {west}, {east} not found")
            continue
        if abs(boxes[one][2] - boxes[two][0]) > 1e-6:
            faults.append(f"{one} and {two} do not stand back to back, west and east")

    # Channels between neighbours abut or leave tapped rows.
    ordered = sorted(boxes.items(), key=lambda item: item[1][0])
    for (name, first), (other, second) in zip(ordered, ordered[1:]):
        gap = second[0] - first[2]
        if gap > 1e-6 and gap - 2 * halo < least - 1e-6:
            faults.append(f"channel of {gap:.2f} um between {name} and {other}, rows under {least:g} um after halos")

    # Keep-outs hold no cell.
    for name, one in design["components"].items():
        if name in macros:
            continue
        x0, y0, x1, y1 = box(one, masters)
        for macro, (u0, v0, u1, v1) in boxes.items():
            if x0 < u1 + halo - 1e-6 and u0 - halo < x1 - 1e-6 and y0 < v1 + halo - 1e-6 and v0 - halo < y1 - 1e-6:
                faults.append(f"{name} lies in the keep-out of {macro}")
                break


def check_pins(design, settings, faults):
    x0, y0, x1, y1 = design["die"]
    top_layer = settings["signal_layers"].split()[-1]
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        if pin["layer"] not in LAYERS or LAYERS.index(pin["layer"]) > LAYERS.index(top_layer):
            faults.append(f"pin {name} on {pin['layer']}, above {top_layer}")
        sides = [side for side, at in (("west", pin["x"] - x0), ("east", x1 - pin["x"]),
                                       ("south", pin["y"] - y0), ("north", y1 - pin["y"])) if at < 0.5]
        wanted = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        if wanted is None:
            faults.append(f"pin {name} belongs to no interface")
        elif wanted not in sides:
            faults.append(f"pin {name} on the {'/'.join(sides) or 'inner'} edge, its interface is on the {wanted}")
        if re.fullmatch(CENTRE_PINS, name) and abs(pin["x"] - (x0 + x1) / 2) > CENTRE_SHARE * (x1 - x0):
            faults.append(f"pin {name} is not at the middle of the north edge")


def check_layers(settings, faults):
    layers = settings["signal_layers"].split()
    if layers != ["M1", "M7"]:
        faults.append(f"settings: signal layers {' to '.join(layers)}, the target is M1 to M7")


def check_chains(design, masters, settings, faults, unchained=None):
    count = int(settings["scan_chains"])
    pins_of = collections.defaultdict(dict)
    for net, ends in design["nets"].items():
        for owner, pin in ends:
            pins_of[owner][pin] = net

    def output(owner):
        master = masters[design["components"][owner]["master"]]
        return [pins_of[owner][pin] for pin, way in master["pins"].items() if way == "OUTPUT" and pin in pins_of[owner]]

    def clock_root(owner, depth=0):
        net = pins_of[owner].get("CLK") or pins_of[owner].get("A")
        for _ in range(64):
            if net is None:
                return None
            ends = design["nets"][net]
            if any(end[0] == "PIN" for end in ends):
                return net
            drivers = [end[0] for end in ends if end[0] != "PIN" and
                       masters[design["components"][end[0]]["master"]]["pins"].get(end[1]) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            net = pins_of[drivers[0]].get("CLK") or pins_of[drivers[0]].get("A")
        return None

    def next_hops(net):
        """Scan inputs, lockup latches and scan outputs that a net reaches through buffers."""
        found, waiting, visited = [], [net], set()
        while waiting:
            net = waiting.pop()
            if net in visited:
                continue
            visited.add(net)
            for owner, pin in design["nets"][net]:
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((owner, pin))
                    continue
                master = design["components"][owner]["master"]
                if pin == "SI":
                    found.append((owner, pin))
                elif pin == "D" and master.startswith("DLL"):
                    found.append((owner, pin))
                elif pin == "A" and re.match(r"(BUF|HB|INV)", master):
                    waiting += output(owner)
        return found

    port_nets = {pin: net for net, ends in design["nets"].items() for owner, pin in ends if owner == "PIN"}
    scan_flops = {name for name, one in design["components"].items() if "SI" in masters[one["master"]]["pins"]}
    lengths, seen = [], set()
    for chain in range(count):
        net = port_nets.get(f"scan_in[{chain}]")
        if net is None:
            faults.append(f"chain {chain}: scan_in[{chain}] drives nothing")
            continue
        length, previous, latched, ended = 0, None, False, False
        for _ in range(len(design["components"]) + 2):
            hops = next_hops(net)
            if (("PIN", f"scan_out[{chain}]")) in hops:
                ended = True
                break
            if len(hops) != 1:
                faults.append(f"chain {chain}: net {net} continues to {len(hops)} scan inputs")
                break
            owner, pin = hops[0]
            if pin == "SI":
                if owner in seen:
                    faults.append(f"chain {chain}: {owner} is stitched twice")
                    break
                seen.add(owner)
                root = clock_root(owner)
                if previous is not None and root != previous and not latched:
                    faults.append(f"chain {chain}: clock changes at {owner} without a lockup latch")
                previous, latched = root, False
                length += 1
            else:
                latched = True
            nets = output(owner)
            if len(nets) != 1:
                faults.append(f"chain {chain}: {owner} has no single output net")
                break
            net = nets[0]
        if not ended:
            faults.append(f"chain {chain}: does not reach scan_out[{chain}]")
        lengths.append(length)
    print(f"scan chains: {len(lengths)} of lengths {sorted(set(lengths))}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains unbalanced, {min(lengths)} to {max(lengths)} flops")
    spares = {name for name in scan_flops if unchained and fnmatch.fnmatchcase(name, unchained)}
    if spared := spares & seen:
        faults.append(f"{len(spared)} flops that the plan keeps off the chains lie on one, such as {sorted(spared)[0]}")
    if spares:
        print(f"scan: {len(spares)} spare flops kept off the chains")
    if missing := scan_flops - seen - spares:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    # Plain flops without scan are the synchronizer first stages that
    # the settings hold out, and nothing else.
    held_out = re.compile(settings["scan_held_out"])
    plain = {name for name, one in design["components"].items() if re.match(r"DFF[HL]", one["master"])}
    kept = {name for name in plain if held_out.search(name.replace("\\", ""))}
    print(f"scan: {len(kept)} plain flops held out of the chains")
    if not kept:
        faults.append(f"no plain flop matches the held-out pattern {settings['scan_held_out']}")
    if stray := plain - kept:
        faults.append(f"{len(stray)} flops without scan outside the held-out pattern, such as {sorted(stray)[0]}")
    if stitched := {name for name in scan_flops if held_out.search(name.replace("\\", ""))}:
        faults.append(f"{len(stitched)} held-out flops have scan, such as {sorted(stitched)[0]}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reference", help="floorplan DEF whose outline, rows, macros and pins the layout keeps")
    parser.add_argument("--unchained", help="pattern of the flops that the plan keeps off the chains (spares)")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings)
        masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        missing = {one["master"] for one in design["components"].values()} - masters.keys()
        if missing:
            raise Unreadable(f"no LEF for {sorted(missing)[:5]}")
        synthesized = netlist_area(arguments.netlist, masters)
        reference = read_def(arguments.reference, unplaced=True) if arguments.reference else None
    except (OSError, Unreadable) as problem:
        print(f"check_floorplan: cannot check: {problem}")
        return 2

    faults = []
    # A layout that keeps a reference's outline is not sized from its own netlist.
    if reference:
        check_reference(design, reference, masters, faults)
    else:
        check_utilization(design, masters, settings, synthesized, faults)
    check_macros(design, masters, settings, faults)
    check_pins(design, settings, faults)
    check_layers(settings, faults)
    check_chains(design, masters, settings, faults, arguments.unchained)

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
