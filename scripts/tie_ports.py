#!/usr/bin/env python3
# ------------------------------------------------------------------
# tie_ports.py   wrapper that ties a netlist module's new inputs
# ------------------------------------------------------------------
"""Append to a netlist a wrapper of one module with some inputs tied.

A module that gained an input in a new release (such as a scan enable)
is compared with its old RTL through this wrapper, which has the old
ports and ties the new ones to constants.
"""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def module_ports(text, top):
    match = re.search(r"^\s*module\s+\\?" + re.escape(top) + r"\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no module {top}")
    order = [name.strip() for name in match.group(1).split(",") if name.strip()]
    declared = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            declared[name.strip()] = (direction, width or "")
    missing = [name for name in order if name not in declared]
    if missing:
        raise Unreadable(f"module {top}: ports without a direction: {' '.join(missing)}")
    return [(name, *declared[name]) for name in order]


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat netlist; the wrapper is appended to it")
    parser.add_argument("--top", required=True, help="module to wrap")
    parser.add_argument("--wrapper", required=True, help="name of the wrapper module")
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=VALUE", help="input tied to 0 or 1")
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
        ports = module_ports(text, arguments.top)
        ties = {}
        for tie in arguments.tie:
            name, _, value = tie.partition("=")
            if value not in ("0", "1"):
                raise Unreadable(f"tie {tie}: the value must be 0 or 1")
            ties[name] = value
        directions = {name: (direction, width) for name, direction, width in ports}
        for name in ties:
            if name not in directions:
                raise Unreadable(f"module {arguments.top} has no port {name}")
            if directions[name][0] != "input" or directions[name][1]:
                raise Unreadable(f"port {name} of {arguments.top} is no one-bit input")
        kept = [(name, direction, width) for name, direction, width in ports if name not in ties]
        lines = [f"module {arguments.wrapper} ({', '.join(name for name, _, _ in kept)});"]
        lines += [f"  {direction} {width + ' ' if width else ''}{name};" for name, direction, width in kept]
        connections = [f".{name}({name})" for name, _, _ in kept]
        connections += [f".{name}(1'b{value})" for name, value in ties.items()]
        lines.append(f"  {arguments.top} u_wrapped ({', '.join(connections)});")
        lines.append("endmodule")
        with open(arguments.netlist, "a") as handle:
            handle.write("\n// Wrapper written by scripts/tie_ports.py\n" + "\n".join(lines) + "\n")
        print(f"tie_ports: {arguments.wrapper} wraps {arguments.top} with "
              + ", ".join(f"{name} = {value}" for name, value in ties.items()))
    except (Unreadable, OSError) as error:
        print(f"tie_ports: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
