#!/usr/bin/env python3
import re
import sys
from pathlib import Path

if len(sys.argv) != 5:
    sys.exit("usage: pin_order_swap.py DEF SWAPPED_DEF PIN PIN")
source, target, first, second = sys.argv[1:]
text = Path(source).read_text()
section = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.S | re.M)
if not section:
    sys.exit(f"{source} has no PINS section")

# the two pins trade their shapes and placements
placements = {}
for name in (first, second):
    statement = re.search(rf"^\s*- {re.escape(name)} .*?;", section.group(0), re.S | re.M)
    place = statement and re.search(r"\+ PORT.*?\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \w+", statement.group(0), re.S)
    if not place:
        sys.exit(f"{source} has no placed pin {name}")
    placements[name] = (statement.group(0), place.group(0))
pins = section.group(0)
for name, other in ((first, second), (second, first)):
    statement, place = placements[name]
    pins = pins.replace(statement, statement.replace(place, placements[other][1]))
Path(target).write_text(text[:section.start()] + pins + text[section.end():])
print(f"{target}: {first} and {second} swapped")
