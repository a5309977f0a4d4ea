#!/usr/bin/env python3
"""Static drop at each macro's supply pins, estimated from the sign-off's drop analysis.

The sign-off's resistor network leaves out the M9 strap between the node chain over a macro and
the chain beside it, and joins the two only from the strap's far end (runs/closure.rst, static
drop). Its figure at the macros is therefore not the layout's. This check stands in for it:

  drop = edge + strap + stack

  edge   the worst drop at any cell within MARGIN um of the ends of those straps, at the macro's
         edges, from the analysis's voltage file (the grid where the straps leave the macro);
  strap  the macro's current shared over the M9 straps of the rail that cross it, each fed from
         one end only and loaded evenly along the macro's height: I / n * R / 2;
  stack  the macro's current through all of its stacks from M9 down to its M4 pins, level by
         level, with the cut resistances of the analysis.

The current is the specification's macro power over the analysis's VDD supply voltage, and the
limit is the specification's ir_drop_pct of that voltage. Resistances and the supply are read
from the analysis's own files. Anything that cannot be read fails the check.

usage: macro_drop.py DEF IR_DIR LIMITS_TOML MARGIN_UM TECH_LEF MACRO_LEF...
"""
import csv
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
STACK_CUTS = ("V4", "V5", "V6", "V7", "V8")


def fail(message):
    print(f"macro-drop: FAIL: {message}")
    sys.exit(1)


def read_lefs(paths):
    """Macro sizes, and the cut layer and cut count of each fixed via of the technology LEF."""
    sizes, vias = {}, {}
    for path in paths:
        master = via = layer = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                master = words[1]
            elif master and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
            elif words[0] == "VIA" and len(words) >= 2:
                via, layer = words[1], None
            elif via and words[0] == "END" and len(words) >= 2 and words[1] == via:
                via = None
            elif via and words[0] == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif via and words[0] == "RECT" and layer and re.fullmatch(r"V\d", layer):
                previous = vias.get(via, (layer, 0))
                vias[via] = (layer, previous[1] + 1)
    return sizes, vias


def read_def(path, masters, lef_vias):
    """Macros (name, master, origin, orientation), M9 straps and stack vias of each rail."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS line")
    dbu = float(units.group(1))

    macros = []
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        fail(f"{path}: no COMPONENTS section")
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             components.group(1)):
        name, master, x, y, orient = match.groups()
        if master in masters:
            macros.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))

    vias = dict(lef_vias)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no VIAS section")
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        layers = re.search(r"\+ LAYERS \S+ (V\d) \S+", entry)
        if layers:
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[head.group(1)] = (layers.group(1), cuts)
            continue
        rects = re.findall(r"\+ RECT (V\d) ", entry)
        if rects:
            vias[head.group(1)] = (rects[0], len(rects))
            continue
        fail(f"{path}: via {head.group(1)} has neither LAYERS nor cut rectangles")

    straps = {rail: [] for rail in RAILS}
    stacks = {rail: [] for rail in RAILS}
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        fail(f"{path}: no SPECIALNETS section")
    rail = None
    for line in special.group(1).splitlines():
        head = re.match(r"\s*-\s+(\S+)", line)
        if head:
            rail = head.group(1) if head.group(1) in RAILS else None
            continue
        if rail is None:
            continue
        wire = re.search(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                         line)
        if wire:
            width, x0, y0, x1, y1 = wire.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 == x1:
                straps[rail].append((int(x0) / dbu, min(int(y0), int(y1)) / dbu, max(int(y0), int(y1)) / dbu,
                                     int(width) / dbu))
            continue
        via = re.search(r"(?:ROUTED|NEW) M\d+ 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) (\S+)", line)
        if via:
            x, y, name = via.groups()
            if name not in vias:
                fail(f"{path}: via {name} of {rail} is not defined")
            cut, cuts = vias[name]
            if cut in STACK_CUTS:
                stacks[rail].append((int(x) / dbu, int(y) / dbu, cut, cuts))
    return macros, straps, stacks


def read_analysis(ir_dir, rail):
    tcl = Path(ir_dir) / f"{rail}.tcl"
    log = Path(ir_dir) / f"{rail}.log"
    voltage = Path(ir_dir) / f"{rail}.voltage.csv"
    ohms_line = re.search(r"set ::so::ohms \[list (.*?)\]", tcl.read_text())
    if not ohms_line:
        fail(f"{tcl}: no layer resistances")
    words = re.findall(r'"([^"]*)"', ohms_line.group(1))
    ohms = {words[i]: float(words[i + 1]) for i in range(0, len(words) - 1, 2)}
    for layer in ("M9",) + STACK_CUTS:
        if layer not in ohms:
            fail(f"{tcl}: no resistance for {layer}")
    supply = re.search(r"Supply voltage\s*:\s*(\S+) V", log.read_text())
    if not supply:
        fail(f"{log}: no supply voltage")
    # VSS is analysed at 0 V: its drop is the rise above it, and the current is the VDD supply's
    rows = []
    with voltage.open() as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{voltage}: unexpected header {header}")
        for row in reader:
            if len(row) != 6:
                fail(f"{voltage}: unparsed line {row}")
            try:
                rows.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                fail(f"{voltage}: unparsed line {row}")
    if not rows:
        fail(f"{voltage}: no node")
    return ohms, float(supply.group(1)), rows


def main():
    if len(sys.argv) < 6:
        fail(__doc__.strip().splitlines()[-1])
    def_path, ir_dir, limits_path, margin = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    limits = tomllib.loads(Path(limits_path).read_text())
    try:
        macro_mw = limits["power"]["macro_mw"]
        drop_pct = float(limits["limits"]["ir_drop_pct"])
    except KeyError as missing:
        fail(f"{limits_path}: no {missing}")
    sizes, lef_vias = read_lefs(sys.argv[5:])
    for master in macro_mw:
        if master not in sizes:
            fail(f"no LEF size for {master}")
    macros, straps, stacks = read_def(def_path, set(macro_mw), lef_vias)
    if not macros:
        fail(f"{def_path}: no macro of {sorted(macro_mw)}")

    worst = 0.0
    failed = []
    print(f"{'macro':<48} {'rail':<4} {'edge':>6} {'strap':>6} {'stack':>6} {'drop':>6}  straps stacks")
    supply = None
    for rail in RAILS:
        ohms, rail_volts, rows = read_analysis(ir_dir, rail)
        if rail == "VDD":
            supply = rail_volts
            if supply <= 0:
                fail(f"{ir_dir}: VDD supply of {supply} V")
        limit_mv = drop_pct / 100 * supply * 1000
        macro_names = {name for name, *_ in macros}
        for name, master, x0, y0, orient in macros:
            width, height = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
            x1, y1 = x0 + width, y0 + height
            current = macro_mw[master] / 1000 / supply

            crossing = [(x, w) for x, ya, yb, w in straps[rail]
                        if x + w / 2 > x0 and x - w / 2 < x1 and ya <= y0 and yb >= y1]
            if not crossing:
                fail(f"{name} {rail}: no M9 strap crosses the macro")
            # the grid where the straps leave the macro: cells within MARGIN of a strap's end
            edge = []
            for x, w in crossing:
                for end, below in ((y0, True), (y1, False)):
                    edge += [supply - v if rail == "VDD" else v
                             for inst, cx, cy, v in rows
                             if inst not in macro_names and abs(cx - x) <= w / 2 + margin
                             and (end - margin <= cy < end if below else end < cy <= end + margin)]
            if not edge:
                fail(f"{name} {rail}: no cell within {margin} um of the ends of its straps")
            strap_ohms = min(ohms["M9"] * height / w for _, w in crossing)
            strap = current / len(crossing) * strap_ohms / 2

            inside = [s for s in stacks[rail] if x0 <= s[0] <= x1 and y0 <= s[1] <= y1]
            cuts = {cut: sum(n for *_, c, n in inside if c == cut) for cut in STACK_CUTS}
            if not all(cuts.values()):
                fail(f"{name} {rail}: stack levels without a cut inside the macro: "
                     f"{[c for c in STACK_CUTS if not cuts[c]]}")
            stack = current * sum(ohms[cut] / cuts[cut] for cut in STACK_CUTS)

            drop_mv = (max(edge) + strap + stack) * 1000
            worst = max(worst, drop_mv)
            stack_count = sum(1 for s in inside if s[2] == "V8")
            print(f"{name:<48} {rail:<4} {max(edge) * 1000:6.1f} {strap * 1000:6.1f} {stack * 1000:6.1f} "
                  f"{drop_mv:6.1f}  {len(crossing):6d} {stack_count:6d}")
            if drop_mv > limit_mv:
                failed.append(f"{name} {rail} {drop_mv:.1f} mV")
    if failed:
        fail(f"over {limit_mv:.1f} mV: " + ", ".join(failed))
    print(f"macro-drop: pass, worst {worst:.1f} mV at the macros' pins, limit {limit_mv:.1f} mV")


if __name__ == "__main__":
    main()
