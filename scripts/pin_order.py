#!/usr/bin/env python3
import argparse
import re
import sys
from fractions import Fraction
from pathlib import Path

EDGES = ("north", "east", "south", "west")
HEADER = "pin,direction,edge,index,layer,x,y"
ORIGIN = "# written by scripts/pin_order.py from "


class Unreadable(Exception):
    pass


def number(value):
    text = f"{float(value):.6f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


# rectangle offsets of a pin shape turned by the placement's orientation
def orient(x, y, orientation):
    turns = {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x),
    }
    if orientation not in turns:
        raise Unreadable(f"unknown orientation {orientation}")
    return turns[orientation]


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(str(error))
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^\s*DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not section:
        raise Unreadable(f"{path} has no UNITS, DIEAREA or PINS section")
    points = [tuple(map(int, point)) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(points) != 2:
        raise Unreadable(f"{path}: the die is not a rectangle")
    scale = Fraction(1, int(units.group(1)))
    die_box = tuple(Fraction(value) * scale for value in (*points[0], *points[1]))

    pins = {}
    statements = section.group(2).split(";")
    if statements and not statements[-1].strip():
        statements.pop()
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{path}: unreadable pin statement '{' '.join(words[:6])}'")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": [], "placements": []}
        position = 2
        while position < len(words):
            word = words[position]
            if word != "+":
                raise Unreadable(f"{path}: pin {name} has '{word}' where a '+' belongs")
            keyword = words[position + 1] if position + 1 < len(words) else ""
            position += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                if position >= len(words):
                    raise Unreadable(f"{path}: pin {name} ends after {keyword}")
                if keyword != "NET":
                    pin[keyword.lower()] = words[position]
                position += 1
            elif keyword in ("SPECIAL", "PORT"):
                pass
            elif keyword == "LAYER":
                layer = words[position]
                rest = " ".join(words[position + 1:])
                shape = re.match(r"(?:(?:MASK|SPACING|DESIGNRULEWIDTH) \d+ )?"
                                 r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
                if not shape:
                    raise Unreadable(f"{path}: pin {name} has an unreadable {layer} shape")
                pin["shapes"].append((layer, tuple(map(int, shape.groups()))))
                position += 1 + len(shape.group(0).split())
            elif keyword in ("PLACED", "FIXED", "COVER"):
                placement = words[position:position + 5]
                if len(placement) != 5 or placement[0] != "(" or placement[3] != ")":
                    raise Unreadable(f"{path}: pin {name} has an unreadable placement")
                pin["placements"].append((int(placement[1]), int(placement[2]), placement[4]))
                position += 5
            else:
                raise Unreadable(f"{path}: pin {name} has an unknown keyword '{keyword}'")
        pins[name] = pin
    if len(pins) != int(section.group(1)):
        raise Unreadable(f"{path} announces {section.group(1)} pins and holds {len(pins)}")
    return die_box, scale, pins


# the pin order of a DEF: rows and the faults that keep a pin out of it
def pin_order(path):
    die_box, scale, pins = read_def(path)
    west, south, east, north = die_box
    rows, faults = [], []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1 or len(pin["placements"]) > 1:
            raise Unreadable(f"{path}: pin {name} has {len(pin['shapes'])} shapes and "
                             f"{len(pin['placements'])} placements, not one of each")
        if not pin["placements"]:
            faults.append(f"pin {name} is not placed")
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        place_x, place_y, orientation = pin["placements"][0]
        corners = [orient(x, y, orientation) for x, y in ((x0, y0), (x1, y1))]
        xs = sorted(Fraction(place_x + x) * scale for x, _ in corners)
        ys = sorted(Fraction(place_y + y) * scale for _, y in corners)
        touched = [edge for edge, hit in (("west", xs[0] == west), ("east", xs[1] == east),
                                          ("south", ys[0] == south), ("north", ys[1] == north)) if hit]
        if len(touched) != 1:
            faults.append(f"pin {name} touches {len(touched)} edges of the die, not one")
            continue
        rows.append({"pin": name, "direction": (pin["direction"] or "none").lower(), "edge": touched[0],
                     "layer": layer, "x": (xs[0] + xs[1]) / 2, "y": (ys[0] + ys[1]) / 2})

    # west to east along the north and south edges, south to north along the others
    ordered = []
    for edge in EDGES:
        along = "x" if edge in ("north", "south") else "y"
        members = sorted((row for row in rows if row["edge"] == edge),
                         key=lambda row: (row[along], row["layer"], row["pin"]))
        for index, row in enumerate(members, 1):
            ordered.append({**row, "index": index, "x": number(row["x"]), "y": number(row["y"])})
    die = " ".join(number(value) for value in die_box)
    return die, ordered, faults


def format_row(row):
    return ",".join(str(row[field]) for field in HEADER.split(","))


def read_order(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    if len(lines) < 3 or not lines[0].startswith(ORIGIN) or not lines[1].startswith("# die ") \
            or lines[2] != HEADER:
        raise Unreadable(f"{path} does not begin with the origin, die and header lines")
    die = lines[1][len("# die "):]
    rows = {}
    for number_of_line, line in enumerate(lines[3:], 4):
        fields = line.split(",")
        if len(fields) != 7:
            raise Unreadable(f"{path}:{number_of_line}: {len(fields)} fields, not 7")
        row = dict(zip(HEADER.split(","), fields))
        rows[row["pin"]] = row
    if not rows:
        raise Unreadable(f"{path} lists no pins")
    return die, rows


def write(arguments):
    die, rows, faults = pin_order(arguments.def_file)
    if faults:
        for fault in faults[:20]:
            print(f"pin order: {fault}")
        print(f"pin order: {len(faults)} pins of {arguments.def_file} have no place in the order, nothing written")
        return 1
    lines = [f"{ORIGIN}{arguments.def_file}", f"# die {die}", HEADER] + [format_row(row) for row in rows]
    Path(arguments.order).write_text("\n".join(lines) + "\n")
    print(f"pin order: {len(rows)} pins of {arguments.def_file} written to {arguments.order}")
    return 0


def check(arguments):
    die, rows, faults = pin_order(arguments.def_file)
    committed_die, committed = read_order(arguments.order)
    found = {row["pin"]: {key: str(value) for key, value in row.items()} for row in rows}
    differences = list(faults)
    if die != committed_die:
        differences.append(f"die {die}, committed {committed_die}")
    for name in sorted(set(committed) - set(found)):
        differences.append(f"pin {name} is committed but not in the DEF")
    for name in sorted(set(found) - set(committed)):
        differences.append(f"pin {name} is in the DEF but not committed")
    for name in sorted(set(found) & set(committed)):
        changed = [f"{key} {found[name][key]} (committed {committed[name][key]})"
                   for key in HEADER.split(",")[1:] if found[name][key] != committed[name][key]]
        if changed:
            differences.append(f"pin {name}: " + ", ".join(changed))
    if differences:
        for difference in differences[:20]:
            print(f"pin order: {difference}")
        print(f"pin order: {len(differences)} differences between {arguments.def_file} and {arguments.order}")
        return 1
    print(f"pin order: the {len(found)} pins of {arguments.def_file} match {arguments.order}")
    return 0


def read_lef(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    size, macro, pins, obstructions = None, None, {}, {}
    pin, layer, in_obstruction = None, None, False
    for number_of_line, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE":
            size = (Fraction(words[1]), Fraction(words[3]))
        elif keyword == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "END":
            if len(words) == 1:
                in_obstruction = False
            elif words[1] == macro:
                macro = None
            pin = None if len(words) > 1 else pin
            layer = None
        elif keyword in ("DIRECTION", "USE") and pin is not None:
            pin[keyword.lower()] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = words[3:] if words[1] == "MASK" else words[1:]
            if layer is None or len(values) != 4:
                raise Unreadable(f"{path}:{number_of_line}: unreadable RECT")
            box = tuple(Fraction(value) for value in values)
            if in_obstruction:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
    if size is None or not pins:
        raise Unreadable(f"{path} holds no macro with a size and pins")
    return size, pins, obstructions


def lef(arguments):
    size, pins, obstructions = read_lef(arguments.lef)
    die, rows = read_order(arguments.order)
    west, south, east, north = (Fraction(value) for value in die.split())
    faults = []
    if size != (east - west, north - south):
        faults.append(f"size {number(size[0])} by {number(size[1])}, die {number(east - west)} by {number(north - south)}")
    for name, row in rows.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"pin {name} is missing")
            continue
        if (pin["direction"] or "none").lower() != row["direction"]:
            faults.append(f"pin {name} is {pin['direction']}, committed {row['direction']}")
        if len(pin["shapes"]) != 1:
            faults.append(f"pin {name} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        x, y = number((x0 + x1) / 2 + west), number((y0 + y1) / 2 + south)
        if (layer, x, y) != (row["layer"], row["x"], row["y"]):
            faults.append(f"pin {name} on {layer} at {x} {y}, committed {row['layer']} at {row['x']} {row['y']}")
    for name in sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")):
        if name not in rows:
            faults.append(f"pin {name} is not in the committed order")
    for use in ("POWER", "GROUND"):
        supplies = [name for name, pin in pins.items() if pin["use"] == use and pin["shapes"]]
        if not supplies:
            faults.append(f"no {use.lower()} pin with a shape")
    for layer in sorted({row["layer"] for row in rows.values()}):
        if not obstructions.get(layer):
            faults.append(f"no obstruction on {layer}, which carries pins")
    if faults:
        for fault in faults[:20]:
            print(f"abstract: {fault}")
        print(f"abstract: {len(faults)} faults in {arguments.lef}")
        return 1
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    print(f"abstract: {arguments.lef} has the {len(rows)} committed pins, supply pins {' '.join(supplies)} "
          f"and obstructions on {' '.join(sorted(obstructions))}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in (("write", write), ("check", check)):
        command = commands.add_parser(name)
        command.add_argument("def_file")
        command.add_argument("order")
        command.set_defaults(function=function)
    command = commands.add_parser("lef")
    command.add_argument("lef")
    command.add_argument("order")
    command.set_defaults(function=lef)
    arguments = parser.parse_args()
    try:
        return arguments.function(arguments)
    except Unreadable as error:
        print(f"pin order: cannot read: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
