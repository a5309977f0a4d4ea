#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_timing_derate", "set_load",
    "set_input_transition", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_sense",
}
HELPERS = {"get_ports", "get_clocks", "get_pins", "get_cells", "get_lib_cells", "all_inputs", "all_outputs",
           "list"}
VALUE_OPTIONS = {"-clock", "-reference_pin"}
NUMBER = re.compile(r"^-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


class Unreadable(Exception):
    pass


# tcl words of one command; brackets and braces keep their text
def split_words(text, line):
    words, position = [], 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start, depth, opener = position, [], None
        while position < len(text) and (depth or not text[position].isspace()):
            character = text[position]
            if character == "\\":
                position += 2
                continue
            if character in "[{":
                depth.append("]" if character == "[" else "}")
            elif depth and character == depth[-1]:
                depth.pop()
            elif character in "]}":
                raise Unreadable(f"line {line}: unmatched '{character}'")
            position += 1
        if depth:
            raise Unreadable(f"line {line}: unclosed '{'[' if depth[-1] == ']' else '{'}'")
        words.append(text[start:position])
    return words


def commands(text):
    found, pending, first = [], "", 0
    for number_of_line, line in enumerate(text.splitlines(), 1):
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not pending:
            first = number_of_line
        pending += line
        if pending.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        if pending.count("[") != pending.count("]") or pending.count("{") != pending.count("}"):
            pending += " "
            continue
        for part in split_commands(pending):
            words = split_words(part, first)
            if words:
                found.append((first, words))
        pending = ""
    if pending:
        raise Unreadable(f"line {first}: the command does not end")
    return found


def split_commands(text):
    parts, depth, start = [], 0, 0
    for position, character in enumerate(text):
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        elif character == ";" and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return parts


def bracket_faults(word, line):
    faults, braces = [], 0
    for position, character in enumerate(word):
        if character == "{":
            braces += 1
        elif character == "}":
            braces -= 1
        elif braces == 0 and character == "[":
            name = re.match(r"\s*([^\s\]]+)", word[position + 1:])
            if not name or name.group(1) not in HELPERS:
                faults.append(f"line {line}: [{name.group(1) if name else ''} ...] calls more than an object query")
        elif braces == 0 and character == "$":
            faults.append(f"line {line}: '{word}' reads a variable")
    return faults


def port_delay_faults(words, line):
    positional, position = [], 1
    while position < len(words):
        word = words[position]
        if word == "-reference_pin":
            return [f"line {line}: {words[0]} counts from a reference pin, not from the clock"]
        if word in VALUE_OPTIONS:
            position += 2
            continue
        if not word.startswith("-") or NUMBER.match(word):
            positional.append(word)
        position += 1
    if len(positional) != 2 or not NUMBER.match(positional[0]):
        return [f"line {line}: {words[0]} has no plain number as its delay"]
    return []


def check_text(text):
    faults, counts = [], {}
    for line, words in commands(text):
        name = words[0]
        counts[name] = counts.get(name, 0) + 1
        if name == "source":
            faults.append(f"line {line}: sources {' '.join(words[1:])}")
            continue
        if name == "set_driving_cell":
            faults.append(f"line {line}: set_driving_cell, which the views are written without")
            continue
        if name not in COMMANDS:
            faults.append(f"line {line}: {name} is not a constraint")
            continue
        for word in words[1:]:
            faults.extend(bracket_faults(word, line))
        if name in ("set_input_delay", "set_output_delay"):
            faults.extend(port_delay_faults(words, line))
    for name in ("create_clock", "set_input_delay", "set_output_delay"):
        if not counts.get(name):
            faults.append(f"no {name}")
    return faults, counts


def check(arguments):
    try:
        text = Path(arguments.sdc).read_text()
        faults, counts = check_text(text)
    except (OSError, Unreadable) as error:
        print(f"standalone sdc: cannot read {arguments.sdc}: {error}")
        return 2
    if faults:
        for fault in faults[:20]:
            print(f"standalone sdc: {fault}")
        print(f"standalone sdc: {len(faults)} faults in {arguments.sdc}")
        return 1
    delays = counts.get("set_input_delay", 0) + counts.get("set_output_delay", 0)
    print(f"standalone sdc: {arguments.sdc} passes, {sum(counts.values())} commands, {delays} port delays")
    return 0


# port delays of a written SDC made to count from the clock port: the clock arrival at the reference
# register, late or early as the timer takes it for each check, is added to the delay
def resolve(arguments):
    try:
        arrivals = {}
        for line in Path(arguments.arrivals).read_text().splitlines():
            clock, pin, early, late = line.split()
            arrivals[clock] = (pin, float(early), float(late))
        raw = Path(arguments.raw).read_text().splitlines()
    except (OSError, ValueError) as error:
        print(f"standalone sdc: cannot read {arguments.raw} or {arguments.arrivals}: {error}")
        return 2
    pattern = re.compile(r"^(set_(input|output)_delay) (\S+) (.*?) -reference_pin \[get_pins \{([^}]*)\}\] (.*)$")
    written, changed = [], 0
    for line in raw:
        match = pattern.match(line)
        if match:
            command, direction, value, options, pin, ports = match.groups()
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", options)
            check = re.search(r"(^| )-(max|min)( |$)", options)
            if not clock or clock.group(1) not in arrivals or arrivals[clock.group(1)][0] != pin \
                    or not check or not NUMBER.match(value):
                print(f"standalone sdc: cannot resolve '{line[:160]}'")
                return 2
            _, early, late = arrivals[clock.group(1)]
            if direction == "input":
                value = float(value) + (late if check.group(2) == "max" else early)
            else:
                value = float(value) - (early if check.group(2) == "max" else late)
            line = f"{command} {value:.4f} {options} {ports}"
            changed += 1
        written.append(line)
    header = [f"# port delays count from the clock ports and include the clock arrival at {pin} of {clock}, "
              f"early {early:.4f} and late {late:.4f}" for clock, (pin, early, late) in arrivals.items()]
    Path(arguments.out).write_text("\n".join(header + written) + "\n")
    print(f"standalone sdc: {changed} port delays of {arguments.raw} resolved into {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands_parser = parser.add_subparsers(dest="command", required=True)
    command = commands_parser.add_parser("check")
    command.add_argument("sdc")
    command.set_defaults(function=check)
    command = commands_parser.add_parser("resolve")
    command.add_argument("raw")
    command.add_argument("arrivals")
    command.add_argument("out")
    command.set_defaults(function=resolve)
    arguments = parser.parse_args()
    return arguments.function(arguments)


if __name__ == "__main__":
    sys.exit(main())
