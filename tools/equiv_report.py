#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def load(run):
    status_file = run / "out" / "status"
    report_file = run / "out" / "report.json"
    if not status_file.is_file():
        sys.exit(f"equiv: {status_file} is missing, so the checker did not run")
    status = status_file.read_text().strip()
    if not status.isdigit():
        sys.exit(f"equiv: unreadable exit status '{status}' in {status_file}")
    if not report_file.is_file():
        sys.exit(f"equiv: exit {status} and no report {report_file}")
    try:
        report = json.loads(report_file.read_text())
    except ValueError as error:
        sys.exit(f"equiv: {report_file} could not be parsed ({error})")
    missing = [key for key in ("verdict", "exit_code", "end", "comparison", "designs") if key not in report]
    if missing or len(report["designs"]) != 2 or "differences_found" not in report["comparison"]:
        sys.exit(f"equiv: {report_file} lacks {', '.join(missing) or 'its comparison or designs'}")
    return int(status), report


def summary(status, report):
    candidate = report["designs"][1]["compare_points"]
    counted = report.get("counted", {})
    resources = report.get("resources", {})
    rows = [
        ("verdict", report["verdict"]),
        ("exit", status),
        ("wall time, s", f"{resources.get('wall_s', 0):.1f}"),
        ("peak memory, MB", resources.get("peak_rss_mb", "")),
        ("outputs compared", counted.get("outputs_compared", "")),
        ("macro pins compared", counted.get("box_pins_compared", "")),
        ("registers, reference and netlist", " and ".join(map(str, counted.get("stores", [])))),
        ("compare points in the netlist", candidate.get("collected", "")),
        ("points open", candidate.get("open", "")),
        ("points broken", candidate.get("broken", "")),
        ("points one-sided", candidate.get("one_sided", "")),
        ("differences", report["comparison"]["differences_found"]),
    ]
    lines = [f"{name:34} {value}" for name, value in rows]
    for assumption in report.get("assumes", []):
        lines.append(f"{'assumed':34} {assumption}")
    if report.get("why"):
        lines.append(f"{'why':34} {report['why']}")
    for difference in report["comparison"].get("differences", [])[:4]:
        lines.append(f"{'differs at':34} {difference.get('golden')} in frame {difference.get('frames')}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path)
    parser.add_argument("--expect-difference", action="store_true")
    arguments = parser.parse_args()

    status, report = load(arguments.run)
    text = summary(status, report)
    (arguments.run / "out" / "summary.txt").write_text(text)
    if not arguments.expect_difference:
        print(text, end="")

    proved = (
        status == 0
        and report["exit_code"] == 0
        and report["verdict"] == "EQUIVALENT"
        and report["end"] == "pass"
        and report["comparison"]["differences_found"] == 0
        and report["designs"][1]["compare_points"].get("open", 0) == 0
        and report["designs"][1]["compare_points"].get("broken", 0) == 0
    )
    refuted = (
        status == 1
        and report["exit_code"] == 1
        and report["verdict"] == "NOT-EQUIVALENT"
        and report["comparison"]["differences_found"] > 0
    )

    if arguments.expect_difference:
        if not refuted:
            sys.exit("equiv: the changed netlist was not shown to differ")
        first = (report["comparison"].get("differences") or [{}])[0]
        print(f"equiv: the changed netlist differs at {first.get('golden')}, as it should")
    elif not proved:
        sys.exit(f"equiv: not proved ({report['verdict']}, exit {status})")
    else:
        print("equiv: proved")


if __name__ == "__main__":
    main()
