#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def fail(message):
    print(f"count-gate: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: count_gate.py REPORT KEY PENDING")

report, key, pending = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
if not report.is_file():
    fail(f"{report} is missing")

# the report must hold the key's count exactly once
counts = re.findall(rf"^{re.escape(key)} (\d+)$", report.read_text(), re.M)
if len(counts) != 1:
    fail(f"{report} has {len(counts)} lines '{key} N', not one")
count = int(counts[0])
print(f"count-gate: {key} {count}")

rows = []
if pending.is_file():
    rows = [line.split(None, 1) for line in pending.read_text().splitlines() if line.strip() and not line.startswith("#")]
listed = [row for row in rows if row[0] == key]

if count == 0:
    if listed:
        fail(f"{key} is clean but {pending} still lists it: remove the row")
    sys.exit(0)
if not listed:
    fail(f"{count} left and {pending} has no row {key}")
print(f"count-gate: listed in {pending}: {listed[0][1] if len(listed[0]) > 1 else ''}")
