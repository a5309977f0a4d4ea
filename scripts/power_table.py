#!/usr/bin/env python3
"""Power by group from the sign-off's power folder (power/instances.tsv, activity/activity.tcl)."""
import argparse
import collections
import pathlib
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((?P<pin>.*)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FLOP = re.compile(r"^(SDFH|DFF)")
ENABLE_FLOP = re.compile(r"\$_S?DFFC?E_")


def fail(message):
    sys.exit(f"power-table: {message}")


def read_activity(path):
    rates = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        # the file ends in the code that applies the figures, which is not read
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}:{number}: cannot read {line[:80]!r}")
        rates[match["pin"].replace("\\", "")] = float(match["rate"])
    if "clk" not in rates:
        fail(f"{path}: no activity for the clock port clk")
    return rates


def read_instances(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: the header is not {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields")
        try:
            rows.append((fields[0], fields[1], float(fields[2]), float(fields[5])))
        except ValueError:
            fail(f"{path}:{number}: cannot read the figures")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def group_of(name, cell, clock_rate, rates):
    if FLOP.match(cell):
        rate = rates.get(name + ".CLK")
        if rate is None:
            fail(f"no clock activity for {name}")
        return "flops, clock every cycle" if rate > 0.9 * clock_rate else "flops, gated clock"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith(("clkbuf", "clkload")) or "clknet" in name:
        return "clock tree buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro cells (beside the specification's figures)"
    if cell.startswith(("BUF", "INV", "HB")):
        return "other buffers and inverters"
    if cell.startswith(("DECAP", "FILLER", "TAP")):
        return None
    return "other logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, help="the sign-off's output folder of a power run")
    parser.add_argument("--registers", type=int, default=0, help="also list this many register groups clocked every cycle")
    arguments = parser.parse_args()
    for part in ("activity/activity.tcl", "power/instances.tsv"):
        if not (arguments.folder / part).is_file():
            fail(f"{arguments.folder / part} is missing")
    rates = read_activity(arguments.folder / "activity/activity.tcl")
    rows = read_instances(arguments.folder / "power/instances.tsv")
    clock_rate = rates["clk"]

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0])
    for name, cell, internal, total in rows:
        group = group_of(name, cell, clock_rate, rates)
        if group is None:
            continue
        entry = groups[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += total
        if group == "flops, clock every cycle":
            base = re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*", "", name))
            kind = "enable" if ENABLE_FLOP.search(name) else "plain"
            registers[(base, kind)][0] += 1
            registers[(base, kind)][1] += internal

    total = sum(entry[2] for entry in groups.values())
    print(f"{'group':52s} {'instances':>9s} {'total mW':>9s} {'internal mW':>12s}")
    for group, entry in sorted(groups.items(), key=lambda item: -item[1][2]):
        print(f"{group:52s} {entry[0]:9d} {entry[2] * 1e3:9.2f} {entry[1] * 1e3:12.2f}")
    print(f"{'cells':52s} {'':9s} {total * 1e3:9.2f}")
    if arguments.registers:
        print()
        print(f"{'register clocked every cycle':60s} {'kind':6s} {'flops':>6s} {'internal mW':>12s}")
        ranked = sorted(registers.items(), key=lambda item: -item[1][1])[:arguments.registers]
        for (base, kind), entry in ranked:
            print(f"{base:60s} {kind:6s} {entry[0]:6d} {entry[1] * 1e3:12.3f}")


if __name__ == "__main__":
    main()
