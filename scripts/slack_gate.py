#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def fail(message):
    print(f"slack-gate: {message}")
    sys.exit(1)


if len(sys.argv) not in (4, 5) or (len(sys.argv) == 5 and sys.argv[4] not in ("max", "min")):
    fail("usage: slack_gate.py REPORT KEY PENDING [max|min]")

report, key, pending = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
check = sys.argv[4] if len(sys.argv) == 5 else "max"
if not report.is_file():
    fail(f"{report} is missing")

# the report must hold exactly one worst-slack and one tns line
text = report.read_text()
worst = re.findall(rf"^worst slack {check} (-?[0-9.]+)$", text, re.M)
total = re.findall(rf"^tns {check} (-?[0-9.]+)$", text, re.M)
if len(worst) != 1 or len(total) != 1:
    fail(f"{report} has {len(worst)} worst-slack and {len(total)} tns lines, not one each")
worst_ps, total_ps = float(worst[0]), float(total[0])
print(f"slack-gate: {key} worst {worst_ps:.1f} ps, tns {total_ps:.1f} ps")

rows = []
if pending.is_file():
    rows = [line.split(None, 1) for line in pending.read_text().splitlines() if line.strip() and not line.startswith("#")]
listed = [row for row in rows if row[0] == key]

if worst_ps >= 0:
    if listed:
        fail(f"{key} meets timing but {pending} still lists it: remove the row")
    sys.exit(0)
if not listed:
    fail(f"negative slack {worst_ps:.1f} ps and {pending} has no row {key}")
print(f"slack-gate: listed in {pending}: {listed[0][1] if len(listed[0]) > 1 else ''}")
