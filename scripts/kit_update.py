#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import sys

CAP_FACTORS = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.06, 5: 1.06, 6: 1.06, 7: 1.06}
KEPT_LAYERS = (8, 9)
CORNERS = ("SS", "TT", "FF")
LIBRARY_NAME = re.compile(r"asap7sc7p5t_(\w+?)_(RVT|LVT|SLVT)_(SS|TT|FF)_nldm_\w+$")

RULES = [
    ("three_groups", "AOI and OAI cells whose output function is a flat AND-OR-INVERT or "
                     "OR-AND-INVERT form of three input groups, every threshold"),
    ("slvt_buffer", "SLVT buffers (Y = A) of the two smallest drive levels, the drive level "
                    "being the output pin's max_capacitance"),
    ("slvt_inverter", "SLVT inverters (Y = !A) of the two smallest drive levels, the drive "
                      "level being the output pin's max_capacitance"),
    ("slvt_scan_flop", "SLVT scan flops (pins SE and SI, or a test_cell group) of the smallest "
                       "drive level in each family of one clock edge and next-state function"),
]


class KitError(Exception):
    pass


# liberty reading

TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|.', re.S)
KEPT_ATTRIBUTES = {"area", "direction", "function", "max_capacitance", "clocked_on",
                   "next_state", "dont_use"}


class Group:
    def __init__(self, kind, args, brace, parent):
        self.kind = kind
        self.args = args
        self.brace = brace
        self.attributes = {}
        self.children = []
        if parent is not None:
            parent.children.append(self)

    def name(self):
        return self.args[0] if self.args else ""

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(value):
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        return value[1:-1]
    return value


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="ascii", errors="strict") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise KitError("%s: cannot read: %s" % (path, error))

    def where(offset):
        return "%s:%d" % (path, text.count("\n", 0, offset) + 1)

    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group()
        first = token[0]
        if token.startswith("/*"):
            if len(token) < 4 or not token.endswith("*/"):
                raise KitError("%s: a comment that is never closed" % where(match.start()))
            continue
        if first.isspace() or first == "\\" and len(token) > 1:
            continue
        if first == '"' and (len(token) < 2 or token[-1] != '"'):
            raise KitError("%s: a string that is never closed" % where(match.start()))
        if len(token) == 1 and first in '"\\':
            raise KitError("%s: a stray %s" % (where(match.start()), token))
        tokens.append((token, match.start()))

    root = None
    stack = []
    index = 0
    count = len(tokens)
    while index < count:
        token, offset = tokens[index]
        if token == "}":
            if not stack:
                raise KitError("%s: a closing brace without its group" % where(offset))
            stack.pop()
            index += 1
            continue
        if token in "{}();:,":
            raise KitError("%s: '%s' where a statement should start" % (where(offset), token))
        following = tokens[index + 1][0] if index + 1 < count else ""
        if following == ":":
            # the kit leaves the semicolon off some attributes, so the line end also ends one
            line_end = text.find("\n", tokens[index + 1][1])
            if line_end < 0:
                line_end = len(text)
            end = index + 2
            while end < count and tokens[end][0] not in ";{}" and tokens[end][1] < line_end:
                end += 1
            if end == index + 2:
                raise KitError("%s: attribute %s has no value" % (where(offset), token))
            if end < count and tokens[end][0] in "{}" and tokens[end][1] < line_end:
                raise KitError("%s: attribute %s is not ended" % (where(offset), token))
            if stack and token in KEPT_ATTRIBUTES:
                stack[-1].attributes[token] = " ".join(unquote(value) for value, _ in tokens[index + 2:end])
            index = end + 1 if end < count and tokens[end][0] == ";" else end
            continue
        if following == "(":
            end = index + 2
            args = []
            while end < count and tokens[end][0] not in "){};":
                if tokens[end][0] != ",":
                    args.append(unquote(tokens[end][0]))
                end += 1
            if end >= count or tokens[end][0] != ")":
                raise KitError("%s: the arguments of %s are not closed" % (where(offset), token))
            after = tokens[end + 1][0] if end + 1 < count else ""
            if after == "{":
                if not stack and root is not None:
                    raise KitError("%s: a second top-level group %s" % (where(offset), token))
                group = Group(token, args, tokens[end + 1][1], stack[-1] if stack else None)
                if root is None:
                    root = group
                stack.append(group)
                index = end + 2
                continue
            if after == ";":
                index = end + 2
                continue
            raise KitError("%s: %s ( ) is neither a group nor an attribute" % (where(offset), token))
        raise KitError("%s: cannot read the statement at '%s'" % (where(offset), token))

    if stack:
        open_groups = ", ".join("%s (%s) at %s" % (group.kind, group.name(), where(group.brace))
                                for group in stack)
        raise KitError("%s: unclosed group: %s" % (path, open_groups))
    if root is None or root.kind != "library":
        raise KitError("%s: no library group" % path)
    if not root.groups("cell"):
        raise KitError("%s: no cell group" % path)
    return text, root


# boolean functions as truth tables over the cell's inputs

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


def truth_table(function, inputs):
    """truth table of function as an integer, bit m for the input assignment m."""
    size = 1 << len(inputs)
    full = (1 << size) - 1
    columns = {}
    for position, name in enumerate(inputs):
        column = 0
        for assignment in range(size):
            if assignment >> position & 1:
                column |= 1 << assignment
        columns[name] = column

    tokens = []
    for match in EXPRESSION_TOKEN.finditer(function):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        elif match.group(3):
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        value = parse_xor()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            value |= parse_xor()
        return value

    def parse_xor():
        value = parse_and()
        while peek() == ("op", "^"):
            take()
            value ^= parse_and()
        return value

    def parse_and():
        value = parse_unary()
        while True:
            kind, text = peek()
            if (kind, text) in (("op", "*"), ("op", "&")):
                take()
                value &= parse_unary()
            elif kind in ("name", "const") or (kind, text) in (("op", "("), ("op", "!")):
                value &= parse_unary()
            else:
                return value

    def parse_unary():
        kind, text = take()
        if (kind, text) == ("op", "!"):
            value = full ^ parse_unary()
        elif (kind, text) == ("op", "("):
            value = parse_or()
            if take() != ("op", ")"):
                raise KitError("unbalanced parentheses in \"%s\"" % function)
        elif kind == "name":
            if text not in columns:
                raise KitError("\"%s\" names %s, which is not an input pin" % (function, text))
            value = columns[text]
        elif kind == "const":
            value = full if text == "1" else 0
        else:
            raise KitError("cannot read \"%s\" at '%s'" % (function, text))
        while peek() == ("op", "'"):
            take()
            value ^= full
        return value

    value = parse_or()
    if position != len(tokens):
        raise KitError("cannot read \"%s\" after '%s'" % (function, tokens[position - 1][1]))
    return value


def disjoint_groups(table, width):
    """input groups of a monotone sum of products whose products share no input, or None."""
    size = 1 << width
    for assignment in range(size):
        if table >> assignment & 1:
            for position in range(width):
                if not table >> (assignment | 1 << position) & 1:
                    return None
    minimal = []
    for assignment in range(size):
        if table >> assignment & 1 and all(
                not (assignment >> position & 1) or not table >> (assignment & ~(1 << position)) & 1
                for position in range(width)):
            minimal.append(assignment)
    used = 0
    for term in minimal:
        if used & term:
            return None
        used |= term
    if used != size - 1:
        return None
    return minimal


def and_or_invert_groups(function, inputs):
    """('AOI' or 'OAI', group count) for a flat two-level inverting form, else None.

    !Y of an AOI cell is a sum of products that share no input, and Y(!x) of an OAI cell is
    one. A form whose groups are single inputs is a NOR or NAND gate and is not counted.
    """
    width = len(inputs)
    if width == 0 or width > 12:
        return None
    table = truth_table(function, inputs)
    size = 1 << width
    full = (1 << size) - 1
    complement = full ^ table
    mirrored = 0
    for assignment in range(size):
        if table >> assignment & 1:
            mirrored |= 1 << (assignment ^ (size - 1))
    for form, candidate in (("AOI", complement), ("OAI", mirrored)):
        groups = disjoint_groups(candidate, width)
        if groups and any(bin(group).count("1") > 1 for group in groups):
            return form, len(groups)
    return None


# banned cells

class Cell:
    def __init__(self, group, threshold, corner, path):
        self.name = group.name()
        self.threshold = threshold
        self.corner = corner
        self.path = path
        self.pins = {}
        for pin in group.groups("pin"):
            for name in pin.args:
                self.pins[name] = pin.attributes
        for bus in group.groups("bus"):
            for pin in bus.groups("pin"):
                for name in pin.args:
                    self.pins[name] = pin.attributes
        self.test_cell = bool(group.groups("test_cell"))
        self.storage = group.groups("ff") + group.groups("latch") + group.groups("ff_bank")
        self.inputs = [name for name, pin in self.pins.items() if pin.get("direction") == "input"]
        self.outputs = [name for name, pin in self.pins.items()
                        if pin.get("direction") == "output" and "function" in pin]

    def drive(self):
        values = []
        for name in self.outputs:
            text = self.pins[name].get("max_capacitance")
            if text is None:
                raise KitError("%s: output %s of %s has no max_capacitance" % (self.path, name, self.name))
            try:
                values.append(float(text))
            except ValueError:
                raise KitError("%s: max_capacitance of %s is %s" % (self.path, self.name, text))
        return min(values)

    def single_function(self):
        if len(self.outputs) != 1 or self.storage:
            return None
        return self.pins[self.outputs[0]]["function"]

    def is_scan_flop(self):
        return bool(self.storage) and (self.test_cell or {"SE", "SI"} <= set(self.inputs))


def smallest_levels(cells, levels, rule, corner, found):
    drives = sorted({cell.drive() for cell in cells})
    if len(drives) < levels:
        raise KitError("%s cells at %s: %d drive levels, fewer than %d" % (rule, corner, len(drives), levels))
    kept = drives[:levels]
    for cell in cells:
        if cell.drive() in kept:
            found.setdefault(cell.name, (rule, cell.drive()))


def banned_cells(cells):
    found = {}
    for cell in cells:
        function = cell.single_function()
        if function is None:
            continue
        try:
            form = and_or_invert_groups(function, cell.inputs)
        except KitError as error:
            raise KitError("%s: cell %s: %s" % (cell.path, cell.name, error))
        if form and form[1] == 3:
            found.setdefault(cell.name, ("three_groups", form[0]))

    for corner in CORNERS:
        slvt = [cell for cell in cells if cell.threshold == "SLVT" and cell.corner == corner]
        if not slvt:
            continue
        buffers = []
        inverters = []
        for cell in slvt:
            function = cell.single_function()
            if function is None or len(cell.inputs) != 1:
                continue
            table = truth_table(function, cell.inputs)
            if table == 0b10:
                buffers.append(cell)
            elif table == 0b01:
                inverters.append(cell)
        if not buffers or not inverters:
            raise KitError("no SLVT buffer or inverter at %s" % corner)
        smallest_levels(buffers, 2, "slvt_buffer", corner, found)
        smallest_levels(inverters, 2, "slvt_inverter", corner, found)

        families = {}
        for cell in slvt:
            if not cell.is_scan_flop():
                continue
            signature = tuple(sorted((group.kind, group.attributes.get("clocked_on", ""),
                                      group.attributes.get("next_state", ""))
                                     for group in cell.storage))
            signature += tuple(sorted(cell.pins[name]["function"] for name in cell.outputs))
            families.setdefault(signature, []).append(cell)
        if not families:
            raise KitError("no SLVT scan flop at %s" % corner)
        for members in families.values():
            smallest_levels(members, 1, "slvt_scan_flop", corner, found)
    return found


# liberty copies

def marked_copy(text, root, banned):
    inserts = []
    for group in root.groups("cell"):
        if group.name() in banned and "dont_use" not in group.attributes:
            line_start = text.rfind("\n", 0, group.brace) + 1
            indent = re.match(r"[ \t]*", text[line_start:]).group()
            inserts.append((group.brace + 1, "\n%s  dont_use : true;" % indent))
    pieces = []
    position = 0
    for offset, piece in inserts:
        pieces.append(text[position:offset])
        pieces.append(piece)
        position = offset
    pieces.append(text[position:])
    return "".join(pieces), len(inserts)


# placement rc

def scaled_rc(path, signal_layers):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise KitError("%s: cannot read: %s" % (path, error))
    layer_line = re.compile(r"(set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)\s*$")
    via_line = re.compile(r"set_layer_rc\s+-via\s+V\d+\s+-resistance\s+\S+\s*$")
    wire_line = re.compile(r"(set_wire_rc\s+-(signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)\s*$")
    capacitance = {}
    for number, line in enumerate(lines, 1):
        match = layer_line.match(line.strip())
        if match:
            capacitance[int(match.group(2))] = float(match.group(3))
        elif not (line.strip() == "" or line.strip().startswith("#") or via_line.match(line.strip())
                  or wire_line.match(line.strip())):
            raise KitError("%s:%d: cannot read: %s" % (path, number, line))
    for layer in CAP_FACTORS:
        if layer not in capacitance:
            raise KitError("%s: no capacitance for M%d" % (path, layer))

    # the M1 figure of the kit is a placeholder, so the signal average is scaled by the signal
    # layers' figures alone; every clock layer (M4 to M7) takes the same factor
    first, last = signal_layers
    signal_layers_used = list(range(first, last + 1))
    for layer in signal_layers_used:
        if layer not in CAP_FACTORS:
            raise KitError("signal layer M%d has no capacitance factor" % layer)
    before = sum(capacitance[layer] for layer in signal_layers_used)
    after = sum(capacitance[layer] * CAP_FACTORS[layer] for layer in signal_layers_used)
    factors = {"signal": after / before, "clock": 1.06}

    written = []
    seen_wires = set()
    for line in lines:
        match = layer_line.match(line.strip())
        wire = wire_line.match(line.strip())
        if match and int(match.group(2)) in CAP_FACTORS:
            value = float(match.group(3)) * CAP_FACTORS[int(match.group(2))]
            written.append("%s%.5E" % (match.group(1), value))
        elif wire:
            seen_wires.add(wire.group(2))
            written.append("%s%.5E" % (wire.group(1), float(wire.group(3)) * factors[wire.group(2)]))
        else:
            written.append(line)
    if seen_wires != {"signal", "clock"}:
        raise KitError("%s: set_wire_rc for signal and clock not both found" % path)
    return "\n".join(written) + "\n", factors


# extraction rules

def scaled_rules(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise KitError("%s: cannot read: %s" % (path, error))
    section = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\s*$")
    table = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) \d+\s*$|Metal (\d+) OVER \d+ UNDER \d+\s*$")
    header = re.compile(r"(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|"
                        r"DensityRate [\d.]+\s+[\d.]+|DensityModel \d+|END DensityModel \d+)\s*$")
    width = re.compile(r"WIDTH Table \d+ entries:(\s+[-\d.eE+]+)*\s*$")
    dist = re.compile(r"DIST count (\d+) width [-\d.eE+]+\s*$")
    number = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")

    written = []
    tables = {}
    metal = None
    family = None
    rows_left = None
    scaled = 0
    for line_number, line in enumerate(lines, 1):
        text = line.strip()
        if rows_left is not None:
            if rows_left == 0:
                if text != "END DIST":
                    raise KitError("%s:%d: END DIST expected, found: %s" % (path, line_number, line))
                rows_left = None
                written.append(line)
                continue
            fields = text.split()
            if len(fields) != 4 or not all(number.match(field) for field in fields):
                raise KitError("%s:%d: a table row of four numbers expected, found: %s" % (path, line_number, line))
            factor = CAP_FACTORS.get(metal) if family != "RESOVER" else None
            if factor:
                for column in (1, 2):
                    value = float(fields[column])
                    if value != 0.0:
                        fields[column] = "%.6g" % (value * factor)
                        scaled += 1
                line = " ".join(fields)
            rows_left -= 1
            written.append(line)
            continue
        written.append(line)
        if text == "" or header.match(text) or width.match(text):
            continue
        match = section.match(text)
        if match:
            metal = int(match.group(1))
            family = match.group(2)
            continue
        match = table.match(text)
        if match:
            layer = int(match.group(1) or match.group(3))
            if layer != metal:
                raise KitError("%s:%d: table of Metal %d inside the Metal %s section" % (path, line_number, layer, metal))
            continue
        match = dist.match(text)
        if match:
            if metal is None:
                raise KitError("%s:%d: a table before any Metal section" % (path, line_number))
            rows_left = int(match.group(1))
            tables[metal] = tables.get(metal, 0) + 1
            continue
        raise KitError("%s:%d: cannot read: %s" % (path, line_number, line))
    if rows_left is not None:
        raise KitError("%s: the file ends inside a table" % path)
    for layer in list(CAP_FACTORS) + list(KEPT_LAYERS):
        if not tables.get(layer):
            raise KitError("%s: no table for Metal %d" % (path, layer))
    return "\n".join(written), scaled, tables


def signal_layer_range(settings):
    try:
        with open(settings) as handle:
            text = handle.read()
    except OSError as error:
        raise KitError("%s: cannot read: %s" % (settings, error))
    match = re.search(r"^set signal_layers \{M(\d+) M(\d+)\}", text, re.M)
    if not match:
        raise KitError("%s: no signal_layers setting" % settings)
    return int(match.group(1)), int(match.group(2))


def update(arguments):
    signal_layers = signal_layer_range(arguments.settings)
    rc_text, rc_factors = scaled_rc(arguments.rc, signal_layers)
    rules_text, scaled_values, rules_tables = scaled_rules(arguments.rules)

    if not arguments.liberty:
        raise KitError("no Liberty file given")
    libraries = []
    cells = []
    for path in arguments.liberty:
        text, root = read_liberty(path)
        match = LIBRARY_NAME.match(root.name())
        if not match:
            raise KitError("%s: library %s is no cell library of the R, L or SL threshold at SS, TT or FF"
                           % (path, root.name()))
        threshold, corner = match.group(2), match.group(3)
        libraries.append((path, text, root))
        for group in root.groups("cell"):
            cells.append(Cell(group, threshold, corner, path))
        print("read %s: %d cells" % (os.path.basename(path), len(root.groups("cell"))))
    banned = banned_cells(cells)

    # the whole result goes to a new folder that replaces the old one only at the end
    staging = arguments.out.rstrip("/") + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(os.path.join(staging, "lib"))
    marked = {}
    for path, text, root in libraries:
        copy, count = marked_copy(text, root, banned)
        name = os.path.basename(path)
        if name.endswith(".gz"):
            name = name[:-3]
        with open(os.path.join(staging, "lib", name), "w") as handle:
            handle.write(copy)
        marked[name] = count

    by_rule = {}
    for name, (rule, measure) in banned.items():
        by_rule.setdefault(rule, []).append((name, measure))
    with open(os.path.join(staging, "banned_cells.txt"), "w") as handle:
        for rule, text in RULES:
            handle.write("# %s: %s\n" % (rule, text))
        for rule, _ in RULES:
            handle.write("\n# %s\n" % rule)
            for name, measure in sorted(by_rule.get(rule, [])):
                handle.write("%s\n" % name)
    with open(os.path.join(staging, "dont_use.tcl"), "w") as handle:
        handle.write("set kit_banned_cells {\n")
        for name in sorted(banned):
            handle.write("  %s\n" % name)
        handle.write("}\n")
    with open(os.path.join(staging, "setRC.tcl"), "w") as handle:
        handle.write(rc_text)
    with open(os.path.join(staging, "rcx_patterns.rules"), "w") as handle:
        handle.write(rules_text)

    for rule, _ in RULES:
        if not by_rule.get(rule):
            raise KitError("rule %s bans no cell" % rule)
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.rename(staging, arguments.out)

    for rule, _ in RULES:
        names = sorted(by_rule[rule])
        print("%s: %d cells" % (rule, len(names)))
        for name, measure in names:
            print("  %s %s" % (name, measure))
    print("placement rc: signal average x%.4f, clock average x%.4f" % (rc_factors["signal"], rc_factors["clock"]))
    print("extraction rules: %d capacitance values scaled, tables per layer %s"
          % (scaled_values, " ".join("M%d:%d" % item for item in sorted(rules_tables.items()))))
    print("liberty: %d files, %d dont_use marks" % (len(marked), sum(marked.values())))


# instance counts of a netlist

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
                "module", "endmodule", "parameter", "localparam"}


def count(arguments):
    banned = []
    try:
        with open(arguments.banned) as handle:
            for line in handle:
                text = line.split("#", 1)[0].strip()
                if text:
                    banned.append(text)
        with open(arguments.netlist) as handle:
            netlist = handle.read()
    except OSError as error:
        raise KitError("cannot read: %s" % error)
    if not banned:
        raise KitError("%s lists no cell" % arguments.banned)

    netlist = re.sub(r"/\*.*?\*/", " ", netlist, flags=re.S)
    netlist = re.sub(r"//[^\n]*", " ", netlist)
    instance = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    counts = {name: 0 for name in banned}
    instances = 0
    modules = 0
    for statement in netlist.split(";"):
        text = statement.strip()
        if not text:
            continue
        while text.startswith("endmodule"):
            text = text[len("endmodule"):].strip()
        if not text:
            continue
        keyword = text.split(None, 1)[0]
        if keyword == "module":
            modules += 1
            continue
        if keyword in DECLARATIONS:
            continue
        match = instance.match(text)
        if not match:
            raise KitError("%s: cannot read the statement: %s" % (arguments.netlist, text[:80]))
        instances += 1
        if match.group(1) in counts:
            counts[match.group(1)] += 1
    if modules != 1 or instances == 0:
        raise KitError("%s: %d modules and %d instances, one flat module expected"
                       % (arguments.netlist, modules, instances))

    lines = ["# banned instances of %s, %d instances in all" % (arguments.netlist, instances)]
    for name in banned:
        lines.append("%-28s %d" % (name, counts[name]))
    lines.append("%-28s %d" % ("total", sum(counts.values())))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    update_command = commands.add_parser("update")
    update_command.add_argument("--rc", required=True)
    update_command.add_argument("--rules", required=True)
    update_command.add_argument("--settings", required=True)
    update_command.add_argument("--out", required=True)
    update_command.add_argument("liberty", nargs="*")
    count_command = commands.add_parser("count")
    count_command.add_argument("banned")
    count_command.add_argument("netlist")
    count_command.add_argument("out")
    arguments = parser.parse_args()
    try:
        if arguments.command == "update":
            update(arguments)
        else:
            count(arguments)
    except KitError as error:
        # the progress lines go first, so the error stays the log's last line when stdout is buffered
        sys.stdout.flush()
        print("kit update: %s" % error, file=sys.stderr)
        if arguments.command == "update":
            shutil.rmtree(arguments.out.rstrip("/") + ".new", ignore_errors=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
