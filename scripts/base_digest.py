#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# the lowest metal that a metal-only change may touch. it, the via below it and every layer above
# it in the technology's connectivity stay out of the base
FIRST_METAL_LAYER = "M2"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}


class DigestError(Exception):
    pass


# layer map

def parse_layer(text, where):
    match = re.fullmatch(r"(\d+)/(\d+)", text.strip().strip("'"))
    if not match:
        raise DigestError("%s: cannot read the layer %s" % (where, text))
    return int(match.group(1)), int(match.group(2))


def read_layer_map(tech_path):
    if not os.path.isfile(tech_path):
        raise DigestError("the technology file %s is missing" % tech_path)
    try:
        technology = ElementTree.parse(tech_path).getroot()
    except ElementTree.ParseError as error:
        raise DigestError("%s: %s" % (tech_path, error))

    symbols = {}
    for entry in technology.iter("symbols"):
        name, separator, value = (entry.text or "").partition("=")
        if not separator:
            raise DigestError("%s: cannot read the symbol %s" % (tech_path, entry.text))
        symbols[name.strip()] = value.strip()
    connections = []
    for entry in technology.iter("connection"):
        layers = [name.strip() for name in (entry.text or "").split(",")]
        if len(layers) != 3:
            raise DigestError("%s: cannot read the connection %s" % (tech_path, entry.text))
        connections.append(layers)
    if FIRST_METAL_LAYER not in symbols or not connections:
        raise DigestError("%s: no connectivity up to %s" % (tech_path, FIRST_METAL_LAYER))

    # walk the stack up from the first metal layer
    upper = {FIRST_METAL_LAYER}
    grown = True
    while grown:
        grown = False
        for lower, via, top in connections:
            reached = {via} if top in upper else set()
            if lower in upper:
                reached |= {via, top}
            if not reached <= upper:
                upper |= reached
                grown = True
    upper_numbers = set()
    for name in upper:
        if name in symbols:
            upper_numbers.add(parse_layer(symbols[name], "%s symbol %s" % (tech_path, name))[0])

    properties_name = technology.findtext("layer-properties_file")
    if not properties_name:
        raise DigestError("%s names no layer properties file" % tech_path)
    properties_path = os.path.join(os.path.dirname(tech_path), properties_name.strip())
    if not os.path.isfile(properties_path):
        raise DigestError("the layer properties file %s is missing" % properties_path)
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except ElementTree.ParseError as error:
        raise DigestError("%s: %s" % (properties_path, error))
    mapped = set()
    for source in properties.iter("source"):
        text = (source.text or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", text)
        if not match:
            raise DigestError("%s: cannot read the layer source %s" % (properties_path, text))
        mapped.add((int(match.group(1)), int(match.group(2))))

    base = {pair for pair in mapped if pair[0] not in upper_numbers}
    m1 = parse_layer(symbols.get("M1", ""), "%s symbol M1" % tech_path)
    if m1 not in base:
        raise DigestError("%s: M1 (%d/%d) is not below %s" % (tech_path, m1[0], m1[1], FIRST_METAL_LAYER))
    return base, mapped


# components of the DEF

def read_components(def_path):
    if not os.path.isfile(def_path):
        raise DigestError("the DEF %s is missing" % def_path)
    design = units = None
    declared = None
    section_done = design_done = False
    records = {}
    statement = []
    start = 0
    in_section = False
    with open(def_path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if in_section:
                if text == "END COMPONENTS":
                    if statement:
                        raise DigestError("%s:%d: COMPONENTS ends inside a statement" % (def_path, start))
                    in_section = False
                    section_done = True
                    continue
                if not statement:
                    start = number
                statement.extend(text.split())
                if statement and statement[-1].endswith(";"):
                    add_component(statement, records, def_path, start)
                    statement = []
                continue
            if text.startswith("DESIGN ") and design is None:
                design = text.split()[1]
            elif text.startswith("UNITS DISTANCE MICRONS"):
                units = text.split()[3]
            elif text.startswith("COMPONENTS "):
                match = re.fullmatch(r"COMPONENTS\s+(\d+)\s*;", text)
                if not match or section_done:
                    raise DigestError("%s:%d: cannot read the line %s" % (def_path, number, text))
                declared = int(match.group(1))
                in_section = True
            elif text == "END DESIGN":
                design_done = True
                break

    if in_section:
        raise DigestError("%s: the file ends inside COMPONENTS" % def_path)
    if not design_done:
        raise DigestError("%s: no END DESIGN, so the file is cut short" % def_path)
    if design is None or units is None:
        raise DigestError("%s: no DESIGN or UNITS line" % def_path)
    if not section_done:
        raise DigestError("%s: no COMPONENTS section" % def_path)
    if len(records) != declared:
        raise DigestError("%s: COMPONENTS declares %d entries and holds %d" % (def_path, declared, len(records)))
    if not records:
        raise DigestError("%s: COMPONENTS is empty" % def_path)
    return design, units, records


def add_component(tokens, records, def_path, number):
    tokens[-1] = tokens[-1][:-1]
    if not tokens[-1]:
        tokens.pop()
    if len(tokens) < 3 or tokens[0] != "-":
        raise DigestError("%s:%d: cannot read the component %s" % (def_path, number, " ".join(tokens[:4])))
    name, master = tokens[1], tokens[2]
    place = None
    index = 3
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DigestError("%s:%d: cannot read component %s at %s" % (def_path, number, name, tokens[index]))
        key = tokens[index + 1]
        if key in PLACEMENTS or key == "UNPLACED":
            if place is not None:
                raise DigestError("%s:%d: component %s is placed twice" % (def_path, number, name))
        if key in PLACEMENTS:
            point = tokens[index + 2:index + 7]
            if len(point) != 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS \
                    or not re.fullmatch(r"-?\d+", point[1]) or not re.fullmatch(r"-?\d+", point[2]):
                raise DigestError("%s:%d: cannot read the placement of %s" % (def_path, number, name))
            place = (point[1], point[2], point[4], key)
            index += 7
        elif key == "UNPLACED":
            place = ("-", "-", "-", key)
            index += 2
        else:
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    if place is None:
        place = ("-", "-", "-", "UNPLACED")
    if name in records:
        raise DigestError("%s:%d: component %s is given twice" % (def_path, number, name))
    records[name] = (master,) + place


# base-layer geometry of the GDS

def cell_digests(layout, base_indexes):
    # each cell's base shapes are hashed once, and a parent hashes the digests of its children
    # with their transformations, so that the standard cells are never flattened
    digests = {}
    shape_count = 0
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        lines = []
        for pair, layer_index in base_indexes:
            polygons = []
            for shape in cell.shapes(layer_index).each():
                if shape.is_text():
                    continue
                if not (shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path()):
                    raise DigestError("cell %s holds a shape of an unexpected kind on %d/%d: %s"
                                      % (cell.name, pair[0], pair[1], shape))
                polygons.append(str(shape.polygon))
            if polygons:
                polygons.sort()
                lines.append("layer %d/%d" % pair)
                lines.extend(polygons)
                shape_count += len(polygons)
        references = []
        for instance in cell.each_inst():
            child = digests.get(instance.cell_index)
            if child is None:
                continue
            for transformation in instance.cell_inst.each_cplx_trans():
                references.append("%s %s" % (child, transformation))
        references.sort()
        lines.extend(references)
        if lines:
            digests[cell_index] = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    return digests, shape_count


def read_geometry(gds_path, design, base, mapped):
    if not os.path.isfile(gds_path):
        raise DigestError("the GDS %s is missing" % gds_path)
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        raise DigestError("cannot read %s: %s" % (gds_path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DigestError("%s has %d top cells, not one" % (gds_path, len(tops)))
    top = tops[0]
    if top.name != design:
        raise DigestError("%s has the top cell %s, not the DEF's design %s" % (gds_path, top.name, design))

    base_indexes = []
    unmapped = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        pair = (info.layer, info.datatype)
        if pair in base:
            base_indexes.append((pair, layer_index))
        elif pair not in mapped and any(not cell.shapes(layer_index).is_empty() for cell in layout.each_cell()):
            unmapped.append(pair)
    base_indexes.sort()

    digests, shape_count = cell_digests(layout, base_indexes)
    if top.cell_index() not in digests or shape_count == 0:
        raise DigestError("%s holds no base-layer geometry" % gds_path)
    return digests[top.cell_index()], sorted(unmapped), len(digests)


def main():
    parser = argparse.ArgumentParser(description="digest of a layout's cells, places and base layers")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("gds_path", metavar="GDS")
    parser.add_argument("output", metavar="OUT")
    arguments = parser.parse_args()

    began = time.time()
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    try:
        base, mapped = read_layer_map(arguments.tech)
        design, units, records = read_components(arguments.def_path)
        geometry, unmapped, cells = read_geometry(arguments.gds_path, design, base, mapped)
    except (DigestError, OSError, UnicodeDecodeError) as error:
        print("base_digest: %s" % error, file=sys.stderr)
        sys.exit(1)

    masters = collections.Counter(record[0] for record in records.values())
    placement = hashlib.sha256()
    for name in sorted(records):
        placement.update((" ".join((name,) + records[name]) + "\n").encode())

    lines = ["# written by scripts/base_digest.py (make base-digest) from a layout's DEF and merged GDS",
             "design %s" % design, "def units %s" % units, "components %d" % len(records)]
    lines += ["master %s %d" % (master, masters[master]) for master in sorted(masters)]
    lines.append("placement sha256 %s" % placement.hexdigest())
    lines.append("base layers %s" % " ".join("%d/%d" % pair for pair in sorted(base)))
    lines.append("unmapped layers %s" % (" ".join("%d/%d" % pair for pair in unmapped) or "none"))
    lines.append("base geometry sha256 %s" % geometry)

    partial = arguments.output + ".partial"
    with open(partial, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(partial, arguments.output)
    print("base_digest: %d components of %d masters, base geometry in %d cells, unmapped layers %s, %.0f s"
          % (len(records), len(masters), cells, " ".join("%d/%d" % pair for pair in unmapped) or "none",
             time.time() - began))


if __name__ == "__main__":
    main()
