#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"^\s*(?P<master>SDF\w+)\s+(?P<name>\\\S+|\w+)\s*\((?P<pins>[^;]*?)\);", re.MULTILINE)


def pin_span(instance, pin):
    match = re.search(rf"\.{pin}\s*\(\s*(?P<net>[^()]*?)\s*\)", instance["pins"])
    if not match:
        sys.exit(f"{instance['name']} has no pin {pin}")
    offset = instance.start("pins")
    return offset + match.start("net"), offset + match.end("net"), match["net"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("broken", type=pathlib.Path)
    parser.add_argument("fault", choices=["scan-link", "scan-enable", "core-reset"])
    parser.add_argument("--flop", type=int, default=1000, help="index of the scan flop in netlist order")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()

    # the core reset never reaches the netlist's loads of rst_n
    if arguments.fault == "core-reset":
        broken, count = re.subn(r"\(\s*rst_n\s*\)", "(1'b1)", text)
        if count == 0:
            sys.exit(f"{arguments.netlist}: no load of rst_n")
        arguments.broken.write_text(broken)
        print(f"{arguments.broken}: {count} loads of rst_n tied high")
        return

    # one scan flop's scan input or scan enable is tied low
    flops = list(SCAN_FLOP.finditer(text))
    if len(flops) <= arguments.flop:
        sys.exit(f"{arguments.netlist}: {len(flops)} scan flops, no flop {arguments.flop}")
    instance = flops[arguments.flop]
    pin = "SI" if arguments.fault == "scan-link" else "SE"
    start, end, net = pin_span(instance, pin)
    arguments.broken.write_text(text[:start] + "1'b0" + text[end:])
    print(f"{arguments.broken}: {pin} of {instance['name']} tied low in place of {net}")


if __name__ == "__main__":
    main()
