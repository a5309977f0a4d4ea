#!/usr/bin/env python3
"""Hold-repair cells by the endpoint class that they serve.

Reads the cell table of scripts/hold_cells.tcl, the hold cells' names at each earlier stage
(the same script with HOLD_NAMES), and optionally the sign-off's power instance table, and
prints one row for each class: cells, area, power at the power check's corner, the stage that
inserted them, and the hold slack at FF of their chains with and without the chain.
"""
import argparse
import collections
import csv
import pathlib
import statistics
import sys

HEADER = ["cell", "master", "area_um2", "chain_head", "source_kind", "source", "loads", "first_load",
          "chain_cells", "slack_with_ps", "slack_without_ps"]
CLASSES = [
    "pt_in to the first pass-through stage",
    "mc_rd_data to the read port register",
    "lrx_flit to the receive port entries",
    "other input ports, scan_in",
    "scan links (to SI)",
    "to macro inputs",
    "to flop D pins",
    "to output ports",
    "into other logic",
]


def fail(message):
    sys.exit(f"hold-table: {message}")


def class_of(row):
    kind, source, loads = row["source_kind"], row["source"], row["loads"]
    kinds = {part.split(":")[0] for part in loads.split(",") if part}
    if not kinds:
        fail(f"{row['cell']}: its chain has no loads")
    if kind == "port":
        if source.startswith("pt_in"):
            return CLASSES[0]
        if source.startswith("mc_rd_data"):
            return CLASSES[1]
        if source.startswith("lrx_flit"):
            return CLASSES[2]
        return CLASSES[3]
    if kinds == {"SI"}:
        return CLASSES[4]
    if "macro" in kinds:
        return CLASSES[5]
    if kinds & {"D", "SE"}:
        return CLASSES[6]
    if "port" in kinds:
        return CLASSES[7]
    return CLASSES[8]


def read_cells(path):
    with path.open() as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != HEADER:
            fail(f"{path}: the header is not {' '.join(HEADER)}")
        rows = list(reader)
    if not rows:
        fail(f"{path}: no hold cells")
    return rows


def read_power(path):
    power = {}
    with path.open() as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None or header[0] != "instance" or header[-1] != "total_w":
            fail(f"{path}: not a power instance table")
        for number, fields in enumerate(reader, 2):
            try:
                power[fields[0].replace("\\", "")] = float(fields[-1])
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot read the line")
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", type=pathlib.Path, help="the TSV of scripts/hold_cells.tcl")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=FILE",
                        help="hold cell names at the end of a stage, in flow order")
    parser.add_argument("--power", type=pathlib.Path, help="the power check's power/instances.tsv")
    parser.add_argument("--tsv", action="store_true", help="print tab-separated values")
    parser.add_argument("--max-area", type=float, help="fail if the hold cells' area (um2) is over this")
    arguments = parser.parse_args()

    rows = read_cells(arguments.cells)
    stages = []
    for entry in arguments.stage:
        name, _, file = entry.partition("=")
        if not file:
            fail(f"--stage {entry}: give NAME=FILE")
        stages.append((name, set(pathlib.Path(file).read_text().split())))
    stage_names = [name for name, _ in stages] + (["later"] if stages else [])
    power = read_power(arguments.power) if arguments.power else None

    table = collections.OrderedDict((name, collections.Counter()) for name in CLASSES)
    chains = collections.defaultdict(dict)
    masters = collections.defaultdict(collections.Counter)
    missing_power = 0
    for row in rows:
        name = class_of(row)
        entry = table[name]
        entry["cells"] += 1
        entry["area"] += float(row["area_um2"])
        masters[name][row["master"].split("_ASAP7_75t_")[0] + "_" + row["master"].split("_ASAP7_75t_")[1]] += 1
        if power is not None:
            if row["cell"] not in power:
                missing_power += 1
            else:
                entry["power"] += power[row["cell"]]
        for stage, names in stages:
            if row["cell"] in names:
                entry["stage " + stage] += 1
                break
        else:
            if stages:
                entry["stage later"] += 1
        chains[name][row["chain_head"]] = (row["slack_with_ps"], row["slack_without_ps"])
    if missing_power:
        fail(f"{missing_power} hold cells are not in the power table")

    columns = ["class", "cells", "area_um2"] + (["power_mw"] if power is not None else []) + \
        [f"from_{name}" for name in stage_names] + \
        ["chains", "with_worst_ps", "without_worst_ps", "without_median_ps", "chains_failing_without", "cells_by_master"]
    out = []
    total = collections.Counter()
    for name, entry in table.items():
        if not entry["cells"]:
            continue
        with_values = [float(a) for a, b in chains[name].values() if a != ""]
        without_values = [float(b) for a, b in chains[name].values() if b != ""]
        unread = len(chains[name]) - len(without_values)
        if unread:
            fail(f"{name}: {unread} chains have no slack (unconstrained loads)")
        line = [name, entry["cells"], f"{entry['area']:.1f}"]
        if power is not None:
            line.append(f"{entry['power'] * 1e3:.3f}")
        line += [entry["stage " + stage] for stage in stage_names]
        line += [len(chains[name]), f"{min(with_values):.1f}", f"{min(without_values):.1f}",
                 f"{statistics.median(without_values):.1f}", sum(1 for value in without_values if value < 0),
                 " ".join(f"{master}:{count}" for master, count in masters[name].most_common())]
        out.append(line)
        for key, value in entry.items():
            total[key] += value
        total["chains"] += len(chains[name])
    line = ["all", total["cells"], f"{total['area']:.1f}"]
    if power is not None:
        line.append(f"{total['power'] * 1e3:.3f}")
    line += [total["stage " + stage] for stage in stage_names] + [total["chains"], "", "", "", "", ""]
    out.append(line)

    if arguments.tsv:
        print("\t".join(columns))
        for line in out:
            print("\t".join(str(value) for value in line))
    else:
        widths = [max(len(str(value)) for value in column) for column in zip(columns, *out)]
        for line in [columns] + out:
            print("  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip())
    if arguments.max_area is not None:
        verdict = "pass" if total["area"] <= arguments.max_area else "miss"
        print(f"{verdict} hold cells' area {total['area']:.1f} um2 (limit {arguments.max_area:.1f} um2)")
        if verdict == "miss":
            sys.exit(1)


if __name__ == "__main__":
    main()
