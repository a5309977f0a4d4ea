#!/usr/bin/env python3
import os
import re
import sys

frozen_path, banned_path, out_dir = sys.argv[1:4]

sections = {}
section = None
for line in open(banned_path):
    text = line.strip()
    if text.startswith("# ") and ":" not in text:
        section = text[2:]
    elif text and not text.startswith("#"):
        sections[text] = section
three_groups = {name for name, rule in sections.items() if rule == "three_groups"}
if not three_groups or len(sections) == len(three_groups):
    sys.exit("eco_faults: %s holds no usable banned list" % banned_path)

head = []
components = []
pins = []
part = head
for line in open(frozen_path):
    if line.startswith("COMPONENTS "):
        part = components
        continue
    if line.startswith("END COMPONENTS"):
        part = head
        head.append(None)
        continue
    if line.startswith("PINS "):
        part = pins
        continue
    if line.startswith("END PINS"):
        break
    part.append(line)
if not components or not pins or head.count(None) != 1:
    sys.exit("eco_faults: %s has no COMPONENTS and PINS sections in that order" % frozen_path)

entry = re.compile(r"    - (\S+) (\S+) (.*)\n$")
placed = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;")


def split(line):
    match = entry.match(line)
    if not match:
        sys.exit("eco_faults: cannot read the component line %s" % line.strip())
    return list(match.groups())


def join(name, master, rest):
    return "    - %s %s %s\n" % (name, master, rest)


def twin(master):
    # the same cell at LVT, which the banned list leaves free
    return re.sub(r"_ASAP7_75t_SL$", "_ASAP7_75t_L", master)


# every banned instance replaced, and each faulty case breaks one rule on top of that. only the
# sections that the checks read are written, to keep the copies small.
clean = []
replaced = 0
for line in components:
    name, master, rest = split(line)
    if master in three_groups:
        threshold = master.rsplit("_", 1)[1]
        if replaced % 2 == 0:
            clean.append(join(name, "AOI21x1_ASAP7_75t_" + threshold, rest))
        else:
            clean.append(join(name + "_eco1", "AOI21x1_ASAP7_75t_" + threshold, rest))
            clean.append(join(name + "_eco2", "NOR2x1_ASAP7_75t_" + threshold, rest))
        replaced += 1
    elif master in sections:
        if twin(master) in sections or twin(master) == master:
            sys.exit("eco_faults: no free twin of %s" % master)
        clean.append(join(name, twin(master), rest))
    else:
        clean.append(line)


def write(case, component_lines, pin_lines):
    path = os.path.join(out_dir, case + ".def")
    with open(path, "w") as handle:
        for line in head:
            if line is None:
                handle.write("COMPONENTS %d ;\n" % len(component_lines))
                handle.writelines(component_lines)
                handle.write("END COMPONENTS\n")
                handle.write("PINS %d ;\n" % len([line for line in pin_lines if line.startswith("    - ")]))
                handle.writelines(pin_lines)
                handle.write("END PINS\n")
            else:
                handle.write(line)
        handle.write("END DESIGN\n")


def first(predicate):
    for index, line in enumerate(clean):
        name, master, rest = split(line)
        if predicate(name, master, rest):
            return index, name, master, rest
    sys.exit("eco_faults: no component for a case")


def moved(rest, dx):
    match = placed.search(rest)
    if not match:
        sys.exit("eco_faults: no placement in %s" % rest)
    return rest[:match.start()] + "+ %s ( %d %s ) %s ;" % (
        match.group(1), int(match.group(2)) + dx, match.group(3), match.group(4)) + rest[match.end():]


os.makedirs(out_dir, exist_ok=True)
write("clean", clean, pins)

# one scan flop back at its banned master
index, name, master, rest = first(lambda name, master, rest: master == "SDFHx1_ASAP7_75t_L"
                                  and "u_passthru" not in name)
case = list(clean)
case[index] = join(name, "SDFHx1_ASAP7_75t_SL", rest)
write("banned_left", case, pins)

# a RAM one row height west
index, name, master, rest = first(lambda name, master, rest: master == "fakeram7_64x256")
case = list(clean)
case[index] = join(name, master, moved(rest, -270))
write("moved_macro", case, pins)

# a pass-through flop one site east
index, name, master, rest = first(lambda name, master, rest: "u_passthru" in name)
case = list(clean)
case[index] = join(name, master, moved(rest, 54))
write("moved_flop", case, pins)

# a spare cell one site east
index, name, master, rest = first(lambda name, master, rest: name.startswith("spare_"))
case = list(clean)
case[index] = join(name, master, moved(rest, 54))
write("moved_spare", case, pins)

# pt_out[7] two M7 tracks east, and reg_req from M5 to M7
pin_start = {}
for index, line in enumerate(pins):
    match = re.match(r"    - (\S+) ", line)
    if match:
        pin_start[match.group(1)] = index
for pin_name in ("pt_out[7]", "reg_req"):
    if pin_name not in pin_start:
        sys.exit("eco_faults: no pin %s" % pin_name)
case = list(pins)
for index in range(pin_start["pt_out[7]"], len(case)):
    if placed.search(case[index]):
        case[index] = moved(case[index], 128)
        break
write("moved_pin", clean, case)
case = list(pins)
for index in range(pin_start["reg_req"], len(case)):
    if "+ LAYER " in case[index]:
        if "+ LAYER M5 " not in case[index]:
            sys.exit("eco_faults: reg_req is not on M5")
        case[index] = case[index].replace("+ LAYER M5 ", "+ LAYER M7 ")
        break
write("pin_layer", clean, case)

# other cells swapped to their LVT or SLVT twin, at 4.5% (inside the limit) and 6% of the
# frozen instances
logic = [index for index, line in enumerate(clean)
         if not re.match(r"(FILLER|DECAP|TAPCELL)", split(line)[1])]
candidates = [index for index in logic
              if split(clean[index])[1].endswith("_ASAP7_75t_L")
              and split(clean[index])[1].replace("_75t_L", "_75t_SL") not in sections
              and "u_passthru" not in split(clean[index])[0]]
frozen_count = len([line for line in components if not re.match(r"(FILLER|DECAP|TAPCELL)", split(line)[1])])
for case_name, share in (("resized_within", 0.045), ("resized", 0.06)):
    wanted = int(frozen_count * share) + 1
    if wanted > len(candidates):
        sys.exit("eco_faults: only %d cells to resize" % len(candidates))
    step = len(candidates) / wanted
    case = list(clean)
    for number in range(wanted):
        index = candidates[int(number * step)]
        name, master, rest = split(case[index])
        case[index] = join(name, master.replace("_75t_L", "_75t_SL"), rest)
    write(case_name, case, pins)
print("eco_faults: cases written to %s" % out_dir)
