#!/usr/bin/env python3
"""Writes the drop analysis' feed points: the M9 straps under the bump pads."""
import re
import sys

if len(sys.argv) != 6:
    sys.exit("usage: power_sources.py DEF PITCH_UM PAD_UM POINT_STEP_UM OUT_TOML")
def_file, pitch, pad, step, out_file = sys.argv[1], *map(float, sys.argv[2:5]), sys.argv[5]

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
die_x0, die_y0, die_x1, die_y1 = (int(value) / units for value in die.groups())
special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)

# vertical M9 straps of each supply net
straps = {}
for block in special.split(";"):
    name = re.match(r"\s*- (\S+)", block)
    if not name:
        continue
    for width, x0, y0, x1, y1 in re.findall(
            r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
        x1 = x0 if x1 == "*" else x1
        if x0 != x1:
            sys.exit(f"M9 strap of {name.group(1)} is not vertical")
        straps.setdefault(name.group(1), []).append(
            (int(x0) / units, min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
for net in ("VDD", "VSS"):
    if not straps.get(net):
        sys.exit(f"no M9 straps of {net} in {def_file}")

# bump sites on a square grid, VDD and VSS alternating like a checkerboard
sources = {"VDD": [], "VSS": [], "pads": {"VDD": 0, "VSS": 0}}
row = 0
y = die_y0 + pitch / 2
while y < die_y1:
    column = 0
    x = die_x0 + pitch / 2
    while x < die_x1:
        net = "VDD" if (row + column) % 2 == 0 else "VSS"
        points = []
        for strap_x, strap_y0, strap_y1 in straps[net]:
            if abs(strap_x - x) > pad / 2:
                continue
            offset = -pad / 2
            while offset <= pad / 2 + 1e-9:
                point_y = y + offset
                if strap_y0 <= point_y <= strap_y1:
                    points.append((strap_x, point_y))
                offset += step
        if not points:
            sys.exit(f"no {net} strap under the pad at {x:.1f} {y:.1f}")
        sources[net].extend(points)
        sources["pads"][net] += 1
        x += pitch
        column += 1
    y += pitch
    row += 1

with open(out_file, "w") as out:
    out.write(f"# written by scripts/power_sources.py from {def_file}: bump sites every {pitch:g} um,\n")
    out.write(f"# VDD and VSS alternating, each a {pad:g} um pad fed on the M9 straps under it\n")
    out.write(f"# ({sources['pads']['VDD']} VDD pads, {sources['pads']['VSS']} VSS pads)\n")
    out.write("[power]\n")
    for net in ("VDD", "VSS"):
        rows = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        out.write(f"sources.{net} = [{rows}]\n")
print(f"{sources['pads']['VDD']} VDD pads with {len(sources['VDD'])} points, "
      f"{sources['pads']['VSS']} VSS pads with {len(sources['VSS'])} points")
