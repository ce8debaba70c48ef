#!/usr/bin/env python3
# ------------------------------------------------------------------
# held_wires.py   hold routed nets as special wiring for an ECO route
# ------------------------------------------------------------------

# hold:   every routed signal net that the edits left alone becomes a
#         special net with its shapes as special wires, so that the
#         router takes them as fixed and routes only the open nets.
# splice: the wiring of the open nets, as routed in the held design, is
#         written into the edited design in place of their empty entries.

import argparse
import re
import sys

SECTION = r'^{0} (\d+) ;\n(.*?)^END {0}\n'


def fail(message):
    sys.exit(f"held_wires: FAIL, {message}")


def section(text, name, path):
    match = re.search(SECTION.format(name), text, re.S | re.M)
    if not match:
        fail(f"no {name} section in {path}")
    return match


def entries(body):
    """Net entries of a NETS or SPECIALNETS body, each ending in ';'."""
    found = []
    for entry in re.split(r'(?<=;)\n', body):
        if entry.strip():
            found.append(entry.rstrip('\n') + '\n')
    return found


def layer_widths(lef_path):
    widths = {}
    layer = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ['LAYER'] and len(words) >= 2:
            layer = words[1]
        elif words[:1] == ['END']:
            layer = None
        elif layer and words[:1] == ['WIDTH'] and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
    return widths


def rule_widths(text):
    rules = {}
    match = re.search(r'^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES', text, re.S | re.M)
    if not match:
        return rules
    for rule in re.split(r'^\s*- ', match.group(1), flags=re.M)[1:]:
        name = rule.split()[0]
        rules[name] = {layer: int(width) for layer, width in re.findall(r'\+ LAYER (\S+) WIDTH (\d+)', rule)}
    return rules


POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)')


def special_wiring(entry, widths, rules, units):
    """The entry's wiring written as special wiring statements."""
    rule = re.search(r'\+ NONDEFAULTRULE (\S+)', entry)
    rule_width = rules.get(rule.group(1), {}) if rule else {}
    routed = re.search(r'\+ ROUTED (.*?)(?=\n\s*\+ (?!ROUTED)|\s*;\s*$)', entry, re.S)
    if not routed:
        return []
    statements = []
    for part in re.split(r'\n\s*NEW ', routed.group(1)):
        words = part.split()
        layer = words[0]
        rest = part[len(layer):].strip()
        rest = re.sub(r'\bMASK \d+\b', '', rest)
        taper = 'TAPER' in rest
        rest = rest.replace('TAPER', '').replace('VIRTUAL', '')
        width = widths.get(layer) if taper else rule_width.get(layer, widths.get(layer))
        if width is None:
            fail(f"no width for layer {layer}")
        rect = re.search(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)', rest)
        points = POINT.findall(rest.split('RECT')[0])
        vias = [word for word in re.sub(r'\([^)]*\)', ' ', rest.split('RECT')[0]).split()]
        if rect:
            if len(points) != 1:
                fail(f"cannot read '{part.strip()}'")
            x, y = int(points[0][0]), int(points[0][1])
            dx1, dy1, dx2, dy2 = map(int, rect.groups())
            statements.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
            continue
        coordinates = []
        for px, py, extension in points:
            x = int(px) if px != '*' else coordinates[-1][0]
            y = int(py) if py != '*' else coordinates[-1][1]
            ext = int(extension) if extension else width // 2
            coordinates.append((x, y, ext))
        if not coordinates:
            fail(f"cannot read '{part.strip()}'")
        if len(coordinates) >= 2:
            path = ' '.join(f"( {x} {y} {ext} )" for x, y, ext in coordinates)
            statements.append(f"ROUTED {layer} {width} {path}")
        for via in vias:
            x, y, _ = coordinates[-1]
            statements.append(f"ROUTED {layer} 0 ( {x} {y} ) {via}")
    return statements


def hold(args):
    text = open(args.def_path).read()
    widths = layer_widths(args.tech_lef)
    rules = rule_widths(text)
    open_nets = {line.split()[0] for line in open(args.open) if line.strip()}

    nets = section(text, 'NETS', args.def_path)
    kept, held = [], []
    for entry in entries(nets.group(2)):
        name = entry.split()[1]
        if name in open_nets or '+ ROUTED' not in entry:
            kept.append(entry)
            continue
        statements = special_wiring(entry, widths, rules, 1000)
        routed = [s for s in statements if s.startswith('ROUTED')]
        shapes = [s for s in statements if not s.startswith('ROUTED')]
        wiring = ''
        if routed:
            wiring += '\n      + ' + '\n      NEW '.join(routed).replace('NEW ROUTED ', 'NEW ')
        for shape in shapes:
            wiring += '\n      ' + shape
        head = re.split(r'\s\+ ', entry, maxsplit=1)[0].rstrip()
        held.append(f"{head}{wiring}\n      + USE SIGNAL ;\n")

    special = section(text, 'SPECIALNETS', args.def_path)
    special_body = special.group(2) + ''.join(held)
    out = text[:special.start()] + f"SPECIALNETS {int(special.group(1)) + len(held)} ;\n" + special_body \
        + "END SPECIALNETS\n" + text[special.end():]
    nets = section(out, 'NETS', args.def_path)
    out = out[:nets.start()] + f"NETS {len(kept)} ;\n" + ''.join(kept) + "END NETS\n" + out[nets.end():]
    open(args.out, 'w').write(out)
    print(f"held_wires: {len(held)} nets held as special wiring, {len(kept)} left as nets, "
          f"{len(open_nets)} of them open for the router")


def splice(args):
    routed = open(args.routed).read()
    open_nets = {line.split()[0] for line in open(args.open) if line.strip()}
    found = {}
    for entry in entries(section(routed, 'NETS', args.routed).group(2)):
        name = entry.split()[1]
        if name in open_nets:
            found[name] = entry
    missing = sorted(open_nets - set(found))
    if missing:
        fail(f"open nets missing from {args.routed}: {' '.join(missing[:5])}")
    unrouted = sorted(name for name, entry in found.items() if '+ ROUTED' not in entry)
    if unrouted:
        fail(f"open nets left unrouted in {args.routed}: {' '.join(unrouted[:5])}")

    design = open(args.design).read()
    nets = section(design, 'NETS', args.design)
    spliced, replaced = [], 0
    for entry in entries(nets.group(2)):
        name = entry.split()[1]
        if name in found:
            if '+ ROUTED' in entry:
                fail(f"open net {name} has wiring in {args.design}")
            entry = found[name]
            replaced += 1
        spliced.append(entry)
    if replaced != len(found):
        fail(f"{len(found) - replaced} open nets are not in {args.design}")
    out = design[:nets.start()] + f"NETS {len(spliced)} ;\n" + ''.join(spliced) + "END NETS\n" + design[nets.end():]
    open(args.out, 'w').write(out)
    print(f"held_wires: wiring of {replaced} open nets spliced into {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    hold_command = commands.add_parser('hold')
    hold_command.add_argument('--def', dest='def_path', required=True)
    hold_command.add_argument('--tech-lef', required=True)
    hold_command.add_argument('--open', required=True)
    hold_command.add_argument('--out', required=True)
    splice_command = commands.add_parser('splice')
    splice_command.add_argument('--design', required=True)
    splice_command.add_argument('--routed', required=True)
    splice_command.add_argument('--open', required=True)
    splice_command.add_argument('--out', required=True)
    args = parser.parse_args()
    hold(args) if args.command == 'hold' else splice(args)


if __name__ == '__main__':
    main()
