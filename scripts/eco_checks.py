#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

FILL_MASTERS = ("FILLER*", "DECAP*", "TAPCELL*")
LIMIT_PERCENT = 5.0
SHOWN = 10
# spare cells and the stepping byte's other-value ties, counted apart from the ECO's changes and
# held in place with their masters
SPARE_PREFIX = "spare_"


class Unmeasured(Exception):
    pass


class Report:
    def __init__(self, path):
        self.handle = open(path, "w") if path else None

    def say(self, line):
        print(line)
        if self.handle:
            self.handle.write(line + "\n")
            self.handle.flush()

    def finish(self, key, passed, figure):
        self.say("%s %s %s" % ("pass" if passed else "miss", key, figure))
        sys.exit(0 if passed else 1)

    def give_up(self, key, reason):
        self.say("miss %s not measured: %s" % (key, reason))
        sys.exit(2)


def plain(name):
    return name.replace("\\", "")


# def reading

PAREN = re.compile(r"(?<!\\)([()])")


def statements(lines, path, section):
    tokens = []
    for number, line in lines:
        for token in PAREN.sub(r" \1 ", line).split():
            if token == ";":
                if tokens:
                    yield number, tokens
                tokens = []
            elif token.endswith(";") and not token.endswith("\\;"):
                tokens.append(token[:-1])
                yield number, tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        raise Unmeasured("%s: %s ends inside a statement" % (path, section))


def point(tokens, index, path, number):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise Unmeasured("%s:%d: a point ( x y ) expected" % (path, number))
    try:
        return int(tokens[index + 1]), int(tokens[index + 2])
    except ValueError:
        raise Unmeasured("%s:%d: a point of whole numbers expected" % (path, number))


def component(tokens, path, number):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Unmeasured("%s:%d: cannot read the component %s" % (path, number, " ".join(tokens[:4])))
    name, master = plain(tokens[1]), tokens[2]
    place = None
    index = 3
    arity = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1, "ROUTEHALO": 3}
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unmeasured("%s:%d: cannot read component %s at %s" % (path, number, name, tokens[index]))
        key = tokens[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            x, y = point(tokens, index + 2, path, number)
            if index + 6 >= len(tokens):
                raise Unmeasured("%s:%d: component %s has no orientation" % (path, number, name))
            place = (key, x, y, tokens[index + 6])
            index += 7
        elif key == "UNPLACED":
            place = ("UNPLACED", None, None, None)
            index += 2
        elif key in arity:
            index += 2 + arity[key]
        elif key == "HALO":
            index += 2
            if tokens[index:index + 1] == ["SOFT"]:
                index += 1
            index += 4
        elif key == "PROPERTY":
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise Unmeasured("%s:%d: component %s has an unknown attribute %s" % (path, number, name, key))
    if index != len(tokens):
        raise Unmeasured("%s:%d: component %s ends early" % (path, number, name))
    return name, master, place


def pin(tokens, path, number):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unmeasured("%s:%d: cannot read the pin %s" % (path, number, " ".join(tokens[:4])))
    name = plain(tokens[1])
    ports = []
    current = None
    index = 2
    single = {"NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unmeasured("%s:%d: cannot read pin %s at %s" % (path, number, name, tokens[index]))
        key = tokens[index + 1]
        index += 2
        if key in single:
            index += 1
        elif key == "SPECIAL":
            pass
        elif key == "PORT":
            current = {"shapes": [], "place": None}
            ports.append(current)
        elif key in ("LAYER", "POLYGON", "VIA"):
            if current is None:
                current = {"shapes": [], "place": None}
                ports.append(current)
            shape = [key, tokens[index]]
            index += 1
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                shape += tokens[index:index + 2]
                index += 2
            while tokens[index:index + 1] == ["("]:
                shape.append(point(tokens, index, path, number))
                index += 4
            if len(shape) < 3:
                raise Unmeasured("%s:%d: pin %s has a shape without points" % (path, number, name))
            current["shapes"].append(tuple(shape))
        elif key in ("PLACED", "FIXED", "COVER"):
            if current is None:
                current = {"shapes": [], "place": None}
                ports.append(current)
            x, y = point(tokens, index, path, number)
            if index + 4 >= len(tokens):
                raise Unmeasured("%s:%d: pin %s has no orientation" % (path, number, name))
            current["place"] = (x, y, tokens[index + 4])
            index += 5
        elif key.startswith("ANTENNA"):
            index += 1
            if tokens[index:index + 1] == ["LAYER"]:
                index += 2
        else:
            raise Unmeasured("%s:%d: pin %s has an unknown attribute %s" % (path, number, name, key))
    if index != len(tokens):
        raise Unmeasured("%s:%d: pin %s ends early" % (path, number, name))
    return name, tuple(sorted((tuple(sorted(port["shapes"])), port["place"]) for port in ports))


def read_def(path):
    layout = {"units": None, "die": None, "components": None, "pins": None}
    section = None
    declared = 0
    collected = []
    try:
        handle = open(path)
    except OSError as error:
        raise Unmeasured("cannot read %s: %s" % (path, error))
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section:
                if text == "END " + section:
                    entries = {}
                    reader = component if section == "COMPONENTS" else pin
                    for start, tokens in statements(collected, path, section):
                        entry = reader(tokens, path, start)
                        if entry[0] in entries:
                            raise Unmeasured("%s:%d: %s %s is given twice" % (path, start, section.lower(), entry[0]))
                        entries[entry[0]] = entry[1:] if section == "COMPONENTS" else entry[1]
                    if len(entries) != declared:
                        raise Unmeasured("%s: %s declares %d entries and holds %d"
                                         % (path, section, declared, len(entries)))
                    layout[section.lower()] = entries
                    section = None
                    collected = []
                    if layout["components"] is not None and layout["pins"] is not None:
                        break
                else:
                    collected.append((number, line))
                continue
            match = re.match(r"(COMPONENTS|PINS)\s+(\d+)\s*;", text)
            if match:
                section = match.group(1)
                declared = int(match.group(2))
                continue
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)\s*;", text)
            if match:
                layout["units"] = int(match.group(1))
                continue
            match = re.match(r"DIEAREA\s+(.*);", text)
            if match:
                layout["die"] = " ".join(PAREN.sub(r" \1 ", match.group(1)).split())
    if section:
        raise Unmeasured("%s: section %s is not closed" % (path, section))
    for part in ("units", "die", "components", "pins"):
        if layout[part] is None:
            raise Unmeasured("%s: no %s" % (path, part if part != "die" else "DIEAREA"))
    if not layout["components"]:
        raise Unmeasured("%s: no components" % path)
    return layout


def read_banned(path):
    banned = set()
    try:
        with open(path) as handle:
            for line in handle:
                text = line.split("#", 1)[0].strip()
                if text:
                    banned.add(text)
    except OSError as error:
        raise Unmeasured("cannot read %s: %s" % (path, error))
    if not banned:
        raise Unmeasured("%s lists no cell" % path)
    return banned


def is_fill(master):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in FILL_MASTERS)


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def logic(layout):
    return {name: entry[0] for name, entry in layout["components"].items()
            if not is_fill(entry[0]) and not is_spare(name)}


# checks

def check_banned(arguments, report):
    banned = read_banned(arguments.banned)
    layout = read_def(arguments.eco)
    found = {}
    for name, (master, _) in sorted(layout["components"].items()):
        if master in banned:
            found.setdefault(master, []).append(name)
    report.say("layout %s, banned list %s (%d cells)" % (arguments.eco, arguments.banned, len(banned)))
    for master in sorted(found):
        report.say("  %-26s %6d  e.g. %s" % (master, len(found[master]), found[master][0]))
    total = sum(len(names) for names in found.values())
    report.finish("eco_banned", total == 0, "%d banned instances of %d cells" % (total, len(found)))


def check_changes(arguments, report):
    banned = read_banned(arguments.banned)
    frozen = logic(read_def(arguments.frozen))
    eco = logic(read_def(arguments.eco))

    replaced = {name for name, master in frozen.items() if master in banned}
    replacement = re.compile(r"(.+)_eco\d+$")
    replacements = set()
    for name in eco:
        if name in frozen:
            continue
        match = replacement.match(name)
        if match and match.group(1) in replaced:
            replacements.add(name)

    added = sorted(name for name in eco if name not in frozen and name not in replacements)
    removed = sorted(name for name in frozen if name not in eco and name not in replaced)
    resized = sorted(name for name in frozen
                     if name in eco and name not in replaced and eco[name] != frozen[name])
    kept_name = sum(1 for name in replaced if name in eco)

    report.say("frozen %s: %d instances without fill, decap and taps" % (arguments.frozen, len(frozen)))
    report.say("eco    %s: %d instances without fill, decap and taps" % (arguments.eco, len(eco)))
    report.say("banned in the frozen layout: %d, kept by name: %d, taken out: %d, new cells named after them: %d"
               % (len(replaced), kept_name, len(replaced) - kept_name, len(replacements)))
    for label, names in (("added", added), ("removed", removed), ("resized", resized)):
        shown = ", ".join(names[:SHOWN]) + (" ..." if len(names) > SHOWN else "")
        report.say("%-8s %6d  %s" % (label, len(names), shown))
    changed = len(added) + len(removed) + len(resized)
    percent = 100.0 * changed / len(frozen)
    report.finish("eco_changes", percent <= LIMIT_PERCENT,
                  "%d changed instances, %.2f%% of %d (limit %.0f%%)"
                  % (changed, percent, len(frozen), LIMIT_PERCENT))


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        try:
            with open(path) as handle:
                current = None
                for line in handle:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO" and len(words) > 1:
                        current = words[1]
                        classes[current] = None
                    elif words[0] == "CLASS" and current and classes[current] is None:
                        classes[current] = " ".join(words[1:]).rstrip(" ;")
                    elif words[0] == "END" and current and words[1:2] == [current]:
                        current = None
        except OSError as error:
            raise Unmeasured("cannot read %s: %s" % (path, error))
    if not classes:
        raise Unmeasured("the LEF files hold no cell")
    return classes


def pin_text(ports):
    parts = []
    for shapes, place in ports:
        words = []
        for shape in shapes:
            words += [item if isinstance(item, str) else "(%d %d)" % item for item in shape]
        if place:
            words.append("at (%d %d) %s" % place)
        parts.append(" ".join(words))
    return "; ".join(parts)


def passthru_pattern(settings):
    try:
        with open(settings) as handle:
            text = handle.read()
    except OSError as error:
        raise Unmeasured("cannot read %s: %s" % (settings, error))
    match = re.search(r"^set passthru_pattern (\S+)", text, re.M)
    if not match:
        raise Unmeasured("%s has no passthru_pattern" % settings)
    return match.group(1)


def check_fixed(arguments, report):
    classes = read_lef_classes(arguments.lef)
    pattern = passthru_pattern(arguments.settings)
    frozen = read_def(arguments.frozen)
    eco = read_def(arguments.eco)
    if frozen["units"] != eco["units"]:
        raise Unmeasured("the layouts' database units differ (%d and %d)" % (frozen["units"], eco["units"]))

    macros = []
    flops = []
    spares = []
    for name, (master, place) in frozen["components"].items():
        if master not in classes:
            raise Unmeasured("%s of %s is in no LEF file" % (master, name))
        if classes[master] == "BLOCK":
            macros.append(name)
        elif fnmatch.fnmatchcase(name, pattern):
            flops.append(name)
        elif is_spare(name):
            spares.append(name)
    if not macros or not flops:
        raise Unmeasured("the frozen layout has %d macros and %d instances matching %s"
                         % (len(macros), len(flops), pattern))

    def moved(names):
        result = []
        for name in sorted(names):
            before = frozen["components"][name][1]
            after = eco["components"].get(name, (None, None))[1]
            if after is None:
                result.append("%s is missing" % name)
            elif before[1:] != after[1:]:
                result.append("%s from (%s %s) %s to (%s %s) %s" % ((name,) + before[1:] + after[1:]))
        return result

    moved_macros = moved(macros)
    moved_flops = moved(flops)
    moved_spares = moved(spares)
    for name in sorted(spares):
        after = eco["components"].get(name)
        if after is not None and after[0] != frozen["components"][name][0]:
            moved_spares.append("%s from %s to %s" % (name, frozen["components"][name][0], after[0]))
    moved_pins = []
    for name, shapes in sorted(frozen["pins"].items()):
        if name not in eco["pins"]:
            moved_pins.append("%s is missing" % name)
        elif eco["pins"][name] != shapes:
            moved_pins.append("%s from %s to %s" % (name, pin_text(shapes), pin_text(eco["pins"][name])))
    added_pins = sorted(set(eco["pins"]) - set(frozen["pins"]))
    die_changed = frozen["die"] != eco["die"]

    report.say("frozen %s, eco %s" % (arguments.frozen, arguments.eco))
    report.say("die area: %s" % ("changed from %s to %s" % (frozen["die"], eco["die"]) if die_changed else "kept"))
    for label, names, faults in (("macros", macros, moved_macros),
                                 ("pass-through instances (%s)" % pattern, flops, moved_flops),
                                 ("spare cells (%s*)" % SPARE_PREFIX, spares, moved_spares),
                                 ("pins", frozen["pins"], moved_pins)):
        report.say("%s: %d, %d moved or changed" % (label, len(names), len(faults)))
        for fault in faults[:SHOWN]:
            report.say("  %s" % fault)
    if added_pins:
        report.say("pins added: %d, e.g. %s" % (len(added_pins), added_pins[0]))
    faults = len(moved_macros) + len(moved_flops) + len(moved_spares) + len(moved_pins) + len(added_pins) \
        + die_changed
    report.finish("eco_fixed", faults == 0,
                  "%d of %d macros, %d of %d pass-through flops, %d of %d spare cells, %d of %d pins moved or changed"
                  % (len(moved_macros), len(macros), len(moved_flops), len(flops), len(moved_spares), len(spares),
                     len(moved_pins) + len(added_pins), len(frozen["pins"])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report")
    commands = parser.add_subparsers(dest="check", required=True)
    banned = commands.add_parser("banned")
    banned.add_argument("--banned", required=True)
    banned.add_argument("--eco", required=True)
    changes = commands.add_parser("changes")
    changes.add_argument("--banned", required=True)
    changes.add_argument("--frozen", required=True)
    changes.add_argument("--eco", required=True)
    fixed = commands.add_parser("fixed")
    fixed.add_argument("--settings", required=True)
    fixed.add_argument("--frozen", required=True)
    fixed.add_argument("--eco", required=True)
    fixed.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    report = Report(arguments.report)
    key = "eco_" + arguments.check
    try:
        {"banned": check_banned, "changes": check_changes, "fixed": check_fixed}[arguments.check](arguments, report)
    except Unmeasured as error:
        report.give_up(key, str(error))


if __name__ == "__main__":
    main()
