#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_split.py  Nets whose extracted parasitics fall apart
# ----------------------------------------------------------------------------

"""List the nets of a SPEF file whose pins do not form one resistor network.

A net of two or more pins in *CONN is split when its *RES resistors do not
join every pin to every other, which is what a timer reads as partial
parasitics. Writes one net name a line to standard output and a count to
standard error; exits with 2 on a line that it cannot read, so that a
parse failure never reads as a clean layout.

    spef_split.py FILE.spef
"""

import sys


def find(parent, node):
    """Root of node in the union-find forest, with path halving."""
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def split_nets(lines):
    """Yield (name, groups) for each split net of the SPEF lines."""
    names = {}
    section = None
    net = None
    pins = []
    parent = {}
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("//"):
            continue
        fields = line.split()
        keyword = fields[0]
        if keyword == "*NAME_MAP":
            section = "map"
            continue
        if keyword == "*D_NET":
            if len(fields) < 2:
                raise ValueError(f"line {number}: *D_NET without a name")
            net = names.get(fields[1], fields[1])
            pins = []
            parent = {}
            section = "net"
            continue
        if keyword in ("*CONN", "*CAP", "*RES"):
            if net is None:
                raise ValueError(f"line {number}: {keyword} outside a *D_NET")
            section = keyword
            continue
        if keyword == "*END":
            if net is None:
                raise ValueError(f"line {number}: *END outside a *D_NET")
            if len(pins) >= 2:
                groups = {find(parent, pin) for pin in pins}
                if len(groups) > 1:
                    yield net, len(groups)
            net = None
            section = None
            continue
        if section == "map":
            if keyword.startswith("*") and len(fields) == 2:
                names[keyword] = fields[1]
                continue
            if keyword.startswith("*"):
                section = None
            else:
                raise ValueError(f"line {number}: unread name map line: {line}")
            continue
        if section == "*CONN":
            if keyword not in ("*I", "*P") or len(fields) < 3:
                raise ValueError(f"line {number}: unread connection: {line}")
            pins.append(fields[1])
            continue
        if section == "*RES":
            if len(fields) != 4:
                raise ValueError(f"line {number}: unread resistor: {line}")
            a = find(parent, fields[1])
            b = find(parent, fields[2])
            parent[a] = b
            continue
    if net is not None:
        raise ValueError(f"net {net} has no *END")


def main(argv):
    if len(argv) != 2:
        sys.stderr.write(__doc__)
        return 2
    try:
        with open(argv[1], encoding="ascii", errors="replace") as spef:
            split = list(split_nets(spef))
    except (OSError, ValueError) as error:
        sys.stderr.write(f"spef_split: {argv[1]}: {error}\n")
        return 2
    for name, groups in split:
        print(name)
    sys.stderr.write(f"spef_split: {len(split)} split nets in {argv[1]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
