#!/usr/bin/env python3
"""Table of the M8 to M9 vias of a routed DEF's supply grid.

usage: grid_vias.py DEF MACRO.lef... [--halo X] [--list FILE]

Every via of cut layer V8 on VDD and VSS is sorted by what it joins to the M9
strap (an M8 strap, a stack to the rails or a stack to a macro's bar), by
whether it covers the strap's whole width and sits on the strap's centre line,
and, where it does not, by where the shape below it ends (a macro's halo, a
macro's edge, the die's edge or elsewhere). Exit 0 prints the table, exit 2
means the DEF could not be read in full.
"""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"error: {message}")
    sys.exit(2)


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


VIA_NAME = re.compile(r"^via8_9_(\d+)_(\d+)_(\d+)_(\d+)_")


def read_def(path, sizes):
    units = None
    die = None
    macros = []
    vias = []
    m9 = collections.defaultdict(list)
    m8 = collections.defaultdict(list)
    rails = collections.defaultdict(list)
    section = None
    net = None
    layer = None
    width = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                coords = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (coords[0], coords[1], coords[2], coords[3])
            elif words[0] in ("COMPONENTS", "SPECIALNETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in sizes:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    fail(f"macro {words[1]} without a placement")
                x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
                w, h = (round(v * units) for v in sizes[words[2]])
                if orient in ("E", "W", "FE", "FW"):
                    w, h = h, w
                macros.append((words[1], x, y, x + w, y + h))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    continue
                if words[0] not in ("+", "NEW") or "SHAPE" not in words and "ROUTED" not in words:
                    continue
                start = 1 if words[0] == "NEW" else 2
                if words[0] == "+" and words[1] != "ROUTED":
                    continue
                layer, width = words[start], int(words[start + 1])
                points = point.findall(line)
                tail = line.rsplit(")", 1)[-1].split()
                if tail and tail[0].startswith("via8_9_"):
                    match = VIA_NAME.match(tail[0])
                    if not match:
                        fail(f"unparsed via name {tail[0]}")
                    x, y = int(points[-1][0]), int(points[-1][1])
                    vias.append((net, x, y, tail[0]) + tuple(int(v) for v in match.groups()))
                elif len(points) == 2 and layer in ("M2", "M8", "M9"):
                    (x1, y1, _), (x2, y2, _) = points
                    x1 = int(x1)
                    y1 = int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    if layer == "M9" and x1 == x2:
                        m9[net].append((x1 - width // 2, x1 + width // 2, min(y1, y2), max(y1, y2)))
                    elif layer == "M8" and y1 == y2 and "STRIPE" in words:
                        m8[net].append((y1 - width // 2, y1 + width // 2, min(x1, x2), max(x1, x2)))
                    elif layer == "M2" and y1 == y2 and "FOLLOWPIN" in words:
                        rails[net].append((y1, min(x1, x2), max(x1, x2)))
    if units is None or die is None:
        fail("no UNITS or DIEAREA")
    if not vias or not m9:
        fail("no M8 to M9 vias or no M9 straps on the supply nets")
    if not rails:
        fail("no M2 rails on the supply nets")
    return units, die, macros, vias, m9, m8, rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--halo", type=float, default=1.08)
    parser.add_argument("--list", help="write every via that is partial or off the centre line here")
    args = parser.parse_args()

    sizes = read_macro_sizes(args.lefs)
    units, die, macros, vias, m9, m8, rails = read_def(args.def_file, sizes)
    halo = round(args.halo * units)
    tolerance = 1
    # a via's overlap stops short of a halo or a bar's end by its enclosure and the site grid
    near = round(0.2 * units)

    def strap_at(net, x, y):
        for left, right, bottom, top in m9[net]:
            if left <= x <= right and bottom <= y <= top:
                return left, right
        return None

    def place_of(edge, y):
        for name, x1, y1, x2, y2 in macros:
            if y1 - halo <= y <= y2 + halo:
                if abs(edge - (x1 - halo)) <= near or abs(edge - (x2 + halo)) <= near:
                    return "macro halo"
                if abs(edge - x1) <= near or abs(edge - x2) <= near:
                    return "macro edge"
        if edge - die[0] <= 2 * halo or die[2] - edge <= 2 * halo:
            return "die edge"
        return "other"

    rail_halo = round(0.54 * units)

    def near_macro(x, y):
        return any(x1 - halo < x < x2 + halo and y1 - rail_halo < y < y2 + rail_halo for _, x1, y1, x2, y2 in macros)

    # what lies under the via: an M8 strap, a rail of the net under the strap, or a macro's bar
    def kind_of(net, x, y, left, right):
        if any(bottom <= y <= top and x0 <= x <= x1 for bottom, top, x0, x1 in m8[net]):
            return "M8 strap"
        if any(rail_y == y and x0 < right and left < x1 for rail_y, x0, x1 in rails[net]):
            return "stack to rails"
        if near_macro(x, y):
            return "stack to a macro bar"
        return None

    table = collections.Counter()
    full_cuts = {}
    listed = []
    for net, x, y, name, w, h, rows, cols in vias:
        strap = strap_at(net, x, y)
        if strap is None:
            fail(f"via {name} at ({x}, {y}) on {net} lies on no M9 strap")
        left, right = strap
        kind = kind_of(net, x, y, left, right)
        if kind is None:
            fail(f"via {name} at ({x}, {y}) on {net} joins no strap, rail or macro")
        centre = (left + right) // 2
        strap_width = right - left
        partial = w < strap_width
        off = abs(x - centre) > tolerance
        if not partial and not off:
            full_cuts.setdefault(kind, collections.Counter())[rows * cols] += 1
            table[(kind, "full, centred", rows * cols)] += 1
            continue
        inner = x + w // 2 if x - w // 2 <= left + tolerance else x - w // 2
        place = place_of(inner, y)
        table[(kind, place, rows * cols)] += 1
        listed.append((net, x / units, y / units, name, kind, place, rows * cols, (x - centre) / units))

    # a full via's cut count is the commonest among the full, centred vias of its kind
    full_cuts = {kind: counts.most_common(1)[0][0] for kind, counts in full_cuts.items()}
    print(f"{'joins':22} {'where':15} {'cuts':>4} {'full':>4} {'vias':>6}")
    for (kind, place, cuts), count in sorted(table.items()):
        print(f"{kind:22} {place:15} {cuts:4d} {full_cuts.get(kind, 0):4d} {count:6d}")
    bad = sum(count for (kind, place, _), count in table.items() if place != "full, centred")
    print(f"partial or off the centre line: {bad} of {len(vias)}")
    if args.list:
        with open(args.list, "w") as out:
            out.write("net,x_um,y_um,via,joins,where,cuts,offset_um\n")
            for row in listed:
                out.write(",".join(str(v) for v in row) + "\n")


if __name__ == "__main__":
    main()
