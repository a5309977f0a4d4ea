#!/usr/bin/env python3
"""Writes the cases of make grid-rules-selftest: small layouts of M8, V8 and M9, one clean and
each other with one fault, into the folder given. Each case's name, the exit code that
scripts/grid_rules.py must give and the rule it must name are in the folder's cases.txt.

usage: grid_rules_cases.py FOLDER
"""
import os
import sys

import klayout.db as db

M8, V8, M9 = (80, 0), (85, 0), (90, 0)
# the database unit of the flow's GDS
DBU = 0.00025


def um(value):
    return round(value / DBU)


def clean(layout, top):
    """Two M8 straps of a row's pitch under one M9 strap, with a via of two cuts on each."""
    m8, v8, m9 = (layout.layer(*pair) for pair in (M8, V8, M9))
    top.shapes(m9).insert(db.Box(um(0), um(0), um(1.6), um(4.0)))
    for y in (1.0, 1.27):
        top.shapes(m8).insert(db.Box(um(-2.0), um(y - 0.07), um(3.6), um(y + 0.07)))
        for x in (0.723, 0.837):
            top.shapes(v8).insert(db.Box(um(x), um(y - 0.02), um(x + 0.04), um(y + 0.02)))
    return m8, v8, m9


def case(folder, name, faults):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("grid_case")
    m8, v8, m9 = clean(layout, top)
    for layer, box in faults:
        top.shapes({"M8": m8, "V8": v8, "M9": m9}[layer]).insert(
            db.Box(um(box[0]), um(box[1]), um(box[2]), um(box[3])))
    layout.write(os.path.join(folder, name + ".gds"))


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    cases = [
        # name, exit code, rule named, shapes added to the clean layout
        ("clean", 0, "-", []),
        # a pad of 40 nm height whose end lies 41 nm beyond a strap's end: tip to side, 43 nm
        ("tip_to_side", 1, "M8.S.2", [("M8", (3.641, 0.98, 4.041, 1.02))]),
        # a pad on a strap that stands 39 nm above it: steps of 39 nm
        ("short_step", 1, "M8.L.1", [("M8", (-1.0, 1.0, 0.0, 1.109))]),
        # a pad of 100 nm height 60 nm beside a strap end: 80 nm for edges of 80 to 120 nm
        ("mid_edge", 1, "M8.S.5", [("M8", (3.66, 0.95, 4.06, 1.05))]),
        # two cuts of one via 39 nm apart merge into one of 40 by 79 nm
        ("cut_size", 1, "V8.W.1", [("V8", (0.723, 1.019, 0.763, 1.059))]),
        # a cut 50 nm from another
        ("cut_space", 1, "V8.S.1-2", [("V8", (0.927, 0.98, 0.967, 1.02))]),
        # long edges 30 nm apart
        ("side_space", 1, "M8.S.1", [("M8", (-2.0, 1.37, 3.6, 1.45))]),
    ]
    for name, _, _, faults in cases:
        case(folder, name, faults)

    # a layout without M8 cannot be judged
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("grid_case")
    top.shapes(layout.layer(*M9)).insert(db.Box(0, 0, um(1.6), um(4.0)))
    top.shapes(layout.layer(*V8)).insert(db.Box(um(0.723), um(0.98), um(0.763), um(1.02)))
    layout.write(os.path.join(folder, "no_m8.gds"))
    cases.append(("no_m8", 2, "-", []))
    cases.append(("missing", 2, "-", []))

    with open(os.path.join(folder, "cases.txt"), "w") as handle:
        for name, code, rule, _ in cases:
            handle.write("%s %d %s\n" % (name, code, rule))


if __name__ == "__main__":
    main()
