#!/usr/bin/env python3
"""Width, length, area and spacing rules of M8, M9 and V8 over a whole merged GDS.

The rules and their values are those of the ASAP7 design rule manual, sections "M8-M9 Design
Rules" and "V8-V9 Design Rules". A metal spacing rule is chosen by the whole lengths of the two
facing edges, as the manual states it, so a gap at a short edge (a tip) is measured against the
tip's rule: tip to side (M8.S.2) and the rules for edges of 60 to 120 nm (M8.S.4, M8.S.5). Gaps
are measured between facing parallel edges whose projections overlap.

Tip to tip (M8.S.3) and the wide-line spacings (M8.S.6 to M8.S.8), which the kit's own grids
break as well, are counted and printed but not judged. The length-dependent widths (M8.W.2 to
M8.W.4) and the via enclosures (V8.M8.EN.1, V8.M9.EN.2) are not measured.

usage: grid_rules.py --tech LYT GDS REPORT

Exit 0 when no judged rule has a marker, 1 when one has, 2 when the check cannot run (a missing
file, a layer with no shapes, an edge that is not horizontal or vertical).
"""
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METALS = ("M8", "M9")
CUTS = ("V8",)

# metal rules, in nm and nm2
MIN_WIDTH = 40
MIN_AREA = 7520
MIN_LENGTH = 40
TIP = 80  # an edge shorter than this is a tip


def spacing_rules(first, second):
    """The judged spacing rules for two facing edges of these lengths, with their values."""
    rules = []
    if first >= TIP and second >= TIP:
        rules.append(("S.1", 40))
    elif first >= TIP or second >= TIP:
        rules.append(("S.2", 43))
    if 60 <= first < 80 or 60 <= second < 80:
        rules.append(("S.4", 60))
    if 80 <= first < 120 or 80 <= second < 120:
        rules.append(("S.5", 80))
    return rules


def unjudged_spacing(first, second):
    """The rules that the kit's grids break too, for two facing edges of these lengths."""
    rules = []
    if first < TIP and second < TIP:
        rules.append(("S.3", 46))
    longer = max(first, second)
    if longer >= 1000:
        rules.append(("S.8", 1000))
    elif longer >= 500:
        rules.append(("S.7", 500))
    elif longer >= 120:
        rules.append(("S.6", 120))
    return rules


# cut rules
CUT_SIZES = {(40, 40), (40, 120), (120, 40)}
CUT_SPACE = 57


class CannotRun(Exception):
    pass


def read_layers(tech_path):
    if not os.path.isfile(tech_path):
        raise CannotRun("the technology file %s is missing" % tech_path)
    try:
        technology = ElementTree.parse(tech_path).getroot()
    except ElementTree.ParseError as error:
        raise CannotRun("%s: %s" % (tech_path, error))
    layers = {}
    for entry in technology.iter("symbols"):
        name, separator, value = (entry.text or "").partition("=")
        match = re.fullmatch(r"'?(\d+)/(\d+)'?", value.strip())
        if separator and match:
            layers[name.strip()] = (int(match.group(1)), int(match.group(2)))
    missing = [name for name in METALS + CUTS if name not in layers]
    if missing:
        raise CannotRun("%s gives no layer for %s" % (tech_path, ", ".join(missing)))
    return layers


def flat_region(layout, top, pair, name):
    index = layout.find_layer(*pair)
    if index is None:
        raise CannotRun("the GDS has no %s (%d/%d)" % (name, pair[0], pair[1]))
    region = db.Region(top.begin_shapes_rec(index))
    if region.is_empty():
        raise CannotRun("the GDS has no %s shapes" % name)
    region.merge()
    return region


def at(box, dbu):
    centre = box.center()
    return "(%.3f, %.3f)" % (centre.x * dbu, centre.y * dbu)


def nm(value, dbu):
    return round(value * dbu * 1000)


def check_metal(name, region, dbu, markers, unjudged):
    for edge_pair in region.width_check(round(MIN_WIDTH / 1000 / dbu)).each():
        markers.append((name + ".W.1", edge_pair.bbox(), nm(edge_pair.distance(), dbu), MIN_WIDTH))
    for polygon in region.with_area(0, round(MIN_AREA / 1e6 / dbu / dbu), False).each():
        markers.append((name + ".A.1", polygon.bbox(), round(polygon.area() * dbu * dbu * 1e6), MIN_AREA))

    # every edge of the merged shapes: M8.L.1, and the facing-edge lookup below
    for edge in region.edges().each():
        if edge.dx() != 0 and edge.dy() != 0:
            raise CannotRun("%s has an edge that is neither horizontal nor vertical at %s" %
                            (name, at(edge.bbox(), dbu)))
        if nm(edge.length(), dbu) < MIN_LENGTH:
            markers.append((name + ".L.1", edge.bbox(), nm(edge.length(), dbu), MIN_LENGTH))

    # spacing between facing parallel edges, up to the largest judged value, with whole edges
    reach = round(80 / 1000 / dbu)
    seen = set()
    pairs = region.space_check(reach, True, db.Metrics.Projection, None, None, None, True)
    for edge_pair in pairs.each():
        first, second = edge_pair.first, edge_pair.second
        key = tuple(sorted([(first.p1.x, first.p1.y, first.p2.x, first.p2.y),
                            (second.p1.x, second.p1.y, second.p2.x, second.p2.y)]))
        if key in seen:
            continue
        seen.add(key)
        if first.dy() == 0 and second.dy() == 0:
            gap = abs(first.p1.y - second.p1.y)
            low = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
            high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
            where = db.Box(low, min(first.p1.y, second.p1.y), high, max(first.p1.y, second.p1.y))
        elif first.dx() == 0 and second.dx() == 0:
            gap = abs(first.p1.x - second.p1.x)
            low = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
            high = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
            where = db.Box(min(first.p1.x, second.p1.x), low, max(first.p1.x, second.p1.x), high)
        else:
            raise CannotRun("%s: edges that face each other are not parallel at %s" %
                            (name, at(edge_pair.bbox(), dbu)))
        if high <= low:
            continue
        lengths = (nm(first.length(), dbu), nm(second.length(), dbu))
        gap_nm = nm(gap, dbu)
        for rule, value in spacing_rules(*lengths):
            if gap_nm < value:
                markers.append((name + "." + rule, where, gap_nm, value,
                                "edges %d and %d nm" % lengths))
        for rule, value in unjudged_spacing(*lengths):
            if gap_nm < value:
                unjudged[name + "." + rule] += 1


def check_cut(name, region, metals, dbu, markers):
    for polygon in region.each():
        box = polygon.bbox()
        size = (nm(box.width(), dbu), nm(box.height(), dbu))
        if not polygon.is_box() or size not in CUT_SIZES:
            markers.append((name + ".W.1", box, "%dx%d" % size, "40x40, 40x120 or 120x40"))
    for edge_pair in region.space_check(round(CUT_SPACE / 1000 / dbu)).each():
        markers.append((name + ".S.1-2", edge_pair.bbox(), nm(edge_pair.distance(), dbu), CUT_SPACE))
    for metal in metals:
        for polygon in (region - metal).each():
            markers.append((name + ".AUX.1", polygon.bbox(), "outside its metal", "inside"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech", required=True)
    parser.add_argument("gds")
    parser.add_argument("report")
    args = parser.parse_args()
    start = time.time()
    try:
        layers = read_layers(args.tech)
        if not os.path.isfile(args.gds):
            raise CannotRun("the GDS %s is missing" % args.gds)
        layout = db.Layout()
        layout.read(args.gds)
        if len(layout.top_cells()) != 1:
            raise CannotRun("%s has %d top cells" % (args.gds, len(layout.top_cells())))
        top = layout.top_cell()
        dbu = layout.dbu
        regions = {name: flat_region(layout, top, layers[name], name) for name in METALS + CUTS}
        markers = []
        unjudged = collections.Counter()
        for name in METALS:
            check_metal(name, regions[name], dbu, markers, unjudged)
        check_cut("V8", regions["V8"], (regions["M8"], regions["M9"]), dbu, markers)
    except CannotRun as error:
        print("grid_rules: cannot run: %s" % error)
        return 2

    by_rule = collections.Counter(marker[0] for marker in markers)
    lines = ["# written by scripts/grid_rules.py from %s" % args.gds,
             "# rule, place (um), measured, required"]
    for marker in sorted(markers, key=lambda each: (each[0], each[1].left, each[1].bottom)):
        rule, box, measured, required = marker[:4]
        extra = " (%s)" % marker[4] if len(marker) > 4 else ""
        lines.append("%s %s %s %s%s" % (rule, at(box, dbu), measured, required, extra))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print("grid_rules: %s, top cell %s, %.0f s" % (args.gds, top.name, time.time() - start))
    for name in METALS + CUTS:
        print("grid_rules: %s %d merged shapes" % (name, regions[name].count()))
    for rule in sorted(unjudged):
        print("grid_rules: not judged, as the kit's grids break it too: %s %d" % (rule, unjudged[rule]))
    if not markers:
        print("grid_rules: no marker in the judged rules of M8, M9 and V8")
        return 0
    for rule in sorted(by_rule):
        first = next(marker for marker in markers if marker[0] == rule)
        print("grid_rules: %s %d markers, the first at %s" % (rule, by_rule[rule], at(first[1], dbu)))
    print("grid_rules: %d markers in %d rules; places in %s" % (len(markers), len(by_rule), args.report))
    return 1


if __name__ == "__main__":
    sys.exit(main())
