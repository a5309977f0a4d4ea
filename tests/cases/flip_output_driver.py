#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(?P<master>(?:INV|BUF)x\w+_ASAP7_75t_(?P<vt>\w+))\s+(?P<name>\\\S+|\w+)\s*\((?P<pins>.*?)\);",
                      re.MULTILINE | re.DOTALL)
OUTPUT = re.compile(r"\boutput\s+(?:\[[^\]]*\]\s*)?(?P<names>[^;]+);")
Y_PIN = re.compile(r"\.Y\s*\(\s*(?P<net>\\\S+|[\w\[\]]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("flipped", type=pathlib.Path)
    parser.add_argument("--skip", nargs="*", default=[])
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    outputs = set()
    for declaration in OUTPUT.finditer(text):
        outputs.update(name.strip() for name in declaration["names"].split(","))
    outputs -= set(arguments.skip)

    # The first inverter or buffer that drives an output port is swapped for its
    # complement, so that port is inverted in every cycle.
    for instance in INSTANCE.finditer(text):
        pin = Y_PIN.search(instance["pins"])
        if not pin or re.sub(r"\[\d+\]$", "", pin["net"]) not in outputs:
            continue
        other = "BUFx2" if instance["master"].startswith("INV") else "INVx2"
        master = f"{other}_ASAP7_75t_{instance['vt']}"
        start, end = instance.span("master")
        arguments.flipped.write_text(text[:start] + master + text[end:])
        print(f"{arguments.flipped}: {instance['name']} is now {master} in place of "
              f"{instance['master']}, on output {pin['net']}")
        return
    sys.exit(f"{arguments.netlist}: no inverter or buffer drives an output port")


if __name__ == "__main__":
    main()
