#!/usr/bin/env python3
import os
import re
import sys

import klayout.db as db

def_path, gds_path, out_dir = sys.argv[1:4]
lef_paths = sys.argv[4:]

# standard cells of the kit and their sizes
sizes = {}
for path in lef_paths:
    master = None
    core = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
            core = False
        elif master and words[:2] == ["CLASS", "CORE"]:
            core = words == ["CLASS", "CORE", ";"]
        elif master and core and words[:1] == ["SIZE"]:
            sizes[master] = (words[1], words[3])
if not sizes:
    sys.exit("base_digest_faults: no standard cells in %s" % " ".join(lef_paths))

lines = open(def_path).readlines()
units = step = first = last = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        units = int(words[3])
    elif words[:1] == ["ROW"] and step is None:
        step = int(words[words.index("STEP") + 1])
    elif words[:1] == ["COMPONENTS"]:
        first = index + 1
    elif words[:2] == ["END", "COMPONENTS"]:
        last = index
        break
if None in (units, step, first, last):
    sys.exit("base_digest_faults: %s has no UNITS, ROW or COMPONENTS section" % def_path)

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
site = round(step / units / layout.dbu)
placed = re.compile(r"^(    - (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)$")


def find_instance(name, master):
    cell = layout.cell(master)
    if cell is None:
        sys.exit("base_digest_faults: %s has no cell %s" % (gds_path, master))
    for parent in cell.each_parent_inst():
        instance = parent.child_inst()
        if instance.property(1) in (name, name.replace("\\", "")):
            return instance
    sys.exit("base_digest_faults: %s has no instance %s" % (gds_path, name))


def twin(master):
    others = [other for other in sorted(sizes)
              if other != master and sizes[other] == sizes[master] and layout.cell(other) is not None]
    return others[0] if others else None


def write_def(case, index, line):
    with open(os.path.join(out_dir, case + ".def"), "w") as handle:
        handle.writelines(lines[:index])
        handle.write(line)
        handle.writelines(lines[index + 1:])


def pick(predicate):
    for index in range(first, last):
        match = placed.match(lines[index].rstrip("\n"))
        if match and match.group(3) in sizes and predicate(match.group(3)):
            return index, match
    sys.exit("base_digest_faults: no placed standard cell for a case")


os.makedirs(out_dir, exist_ok=True)

# the layout written back unchanged, which must keep its digest
layout.write(os.path.join(out_dir, "clean.gds"))

# one standard cell a site east
index, match = pick(lambda master: True)
name, master = match.group(2), match.group(3)
x = int(match.group(4)) + step
write_def("moved", index, "%s%d %s%s\n" % (match.group(1), x, match.group(5), match.group(6)))
instance = find_instance(name, master)
instance.transform(db.Trans(site, 0))
layout.write(os.path.join(out_dir, "moved.gds"))
instance.transform(db.Trans(-site, 0))
print("moved: %s (%s) one site east to x %d" % (name, master, x))

# one standard cell on another master of its size
index, match = pick(lambda master: twin(master) is not None)
name, master = match.group(2), match.group(3)
other = twin(master)
write_def("swapped", index, lines[index].replace(" %s " % master, " %s " % other, 1))
instance = find_instance(name, master)
instance.cell_index = layout.cell(other).cell_index()
layout.write(os.path.join(out_dir, "swapped.gds"))
print("swapped: %s from %s to %s" % (name, master, other))

# the DEF cut off halfway through its components
middle = (first + last) // 2
with open(os.path.join(out_dir, "truncated.def"), "w") as handle:
    handle.writelines(lines[:middle])
    handle.write(lines[middle][:len(lines[middle]) // 2])
print("truncated: cut at line %d of %d" % (middle + 1, len(lines)))
