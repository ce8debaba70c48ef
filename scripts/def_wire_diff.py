#!/usr/bin/env python3
# ------------------------------------------------------------------
# def_wire_diff.py   signal wiring changed between two DEFs
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict

# Via name stems of the kit, e.g. VIA12 joins M1 and M2 through V1
VIA_LAYERS = re.compile(r'VIA(\d)(\d)')


def read_nets(path):
    text = open(path).read()
    match = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    if not match:
        sys.exit(f"def_wire_diff: FAIL, no NETS section in {path}")
    nets = {}
    for entry in match.group(1).split(';'):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith('-'):
            sys.exit(f"def_wire_diff: FAIL, cannot read '{entry[:60]}' in {path}")
        name = entry.split()[1]
        nets[name] = shapes(entry)
    return nets


def shapes(entry):
    """Each wire segment and via of a net, as (layer, text)."""
    found = Counter()
    for part in re.split(r'\+ (?:ROUTED|FIXED|COVER)|\bNEW\b', entry)[1:]:
        part = re.sub(r'\+ (USE|SOURCE|WEIGHT|NONDEFAULTRULE)\b.*', '', part, flags=re.S).strip()
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)', part)
        via = [word for word in words[1:] if not word.startswith(('(', ')')) and not re.match(r'^[-\d*]+$', word)
               and word not in ('TAPER', 'STYLE', 'MASK', 'RECT', 'VIRTUAL')]
        if len(points) >= 2:
            found[(layer, 'wire ' + ' '.join(f'{x},{y}' for x, y in points[:2]))] += 1
        for name in via:
            stem = VIA_LAYERS.match(name)
            cut = f'V{stem.group(1)}' if stem else name
            found[(cut, f'via {name} at ' + ' '.join(f'{x},{y}' for x, y in points[-1:]))] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--touched', help='file with the nets that the edits touched, one a line')
    parser.add_argument('--fail-untouched', action='store_true', help='fail where a net not touched changed')
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    touched = set()
    if args.touched:
        touched = {line.split()[0] for line in open(args.touched) if line.strip()}

    by_layer = defaultdict(lambda: [0, 0])
    changed = []
    for name in sorted(set(start) | set(final)):
        before = start.get(name, Counter())
        after = final.get(name, Counter())
        if before == after:
            continue
        added = after - before
        removed = before - after
        layers = sorted({layer for layer, _ in added} | {layer for layer, _ in removed})
        changed.append((name, layers, sum(added.values()), sum(removed.values())))
        for (layer, _), count in added.items():
            by_layer[layer][0] += count
        for (layer, _), count in removed.items():
            by_layer[layer][1] += count

    print(f"{'net':48s} {'touched':8s} {'added':>6s} {'removed':>8s}  layers")
    for name, layers, added, removed in changed:
        mark = 'yes' if name in touched else 'NO'
        print(f"{name:48s} {mark:8s} {added:6d} {removed:8d}  {' '.join(layers)}")
    print()
    print(f"{'layer':8s} {'added':>6s} {'removed':>8s}")
    for layer in sorted(by_layer, key=lambda name: (name[1:].isdigit() and int(name[1:]), name)):
        print(f"{layer:8s} {by_layer[layer][0]:6d} {by_layer[layer][1]:8d}")
    others = [name for name, *_ in changed if name not in touched]
    print(f"\ndef_wire_diff: {len(changed)} nets with changed wiring, {len(others)} of them not touched by the edits")
    if args.fail_untouched and others:
        sys.exit(f"def_wire_diff: FAIL, wiring changed on nets that no edit touched: {' '.join(others[:10])}")


if __name__ == '__main__':
    main()
