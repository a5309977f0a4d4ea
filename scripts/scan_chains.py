#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys
from collections import defaultdict

CHAINS = 16
CLOCKS = {"clk": 0, "reg_clk": 1}

STATEMENT = re.compile(r"^(?P<master>\\\S+|\w+)\s+(?P<name>\\\S+|\w+)\s*\((?P<pins>.*)\)$", re.DOTALL)
PIN = re.compile(r"\.(?P<pin>\w+)\s*\(\s*(?P<net>[^(){}]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(?P<left>\S+)\s*=\s*(?P<right>\S+)$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


def read_netlist(path):
    text = path.read_text()
    top = re.search(r"^module\s+knickpoint_tl\b", text, re.MULTILINE)
    end = text.find("endmodule", top.start()) if top else -1
    if end < 0:
        sys.exit(f"{path}: no module knickpoint_tl found")
    start = top.start()
    body = text[text.find(";", start) + 1:end]

    masters = {}
    pins = {}
    loads = defaultdict(list)
    driver = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("input", "output", "inout", "wire"):
            continue
        alias = ASSIGN.match(statement)
        if alias:
            loads[alias["right"]].append(("assign", alias["left"]))
            driver[alias["left"]] = ("assign", alias["right"])
            continue
        instance = STATEMENT.match(statement)
        if not instance:
            sys.exit(f"{path}: cannot read the statement {statement[:120]!r}")
        name = instance["name"]
        masters[name] = instance["master"]
        connections = {match["pin"]: match["net"] for match in PIN.finditer(instance["pins"])}
        pins[name] = connections
        for pin, net in connections.items():
            if pin in ("Y", "QN", "GCLK", "H", "L", "CON", "SN", "Q"):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return masters, pins, loads, driver


def is_scan_flop(connections):
    return "SI" in connections and "QN" in connections


def next_stop(net, loads, masters, pins, end_port):
    # follow buffers and inverters until a scan input or the chain's output port
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end_port:
            stops.append(("port", None, parity))
        for instance, pin in loads.get(net, []):
            if instance == "assign":
                pending.append((pin, parity))
                continue
            master = masters[instance]
            output = pins[instance].get("Y")
            if BUFFER.match(master) and pin == "A" and output:
                pending.append((output, parity))
            elif INVERTER.match(master) and pin == "A" and output:
                pending.append((output, parity ^ 1))
            elif pin == "SI" and is_scan_flop(pins[instance]):
                stops.append(("flop", instance, parity))
    return stops


def clock_root(net, driver, masters, pins, cache):
    if net in cache:
        return cache[net]
    root = None
    visited = set()
    walk = net
    while walk not in visited:
        visited.add(walk)
        if walk in CLOCKS:
            root = walk
            break
        source = driver.get(walk)
        if source is None:
            break
        instance, pin = source
        if instance == "assign":
            walk = pin
            continue
        master = masters[instance]
        if (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins[instance]:
            walk = pins[instance]["A"]
        elif CLOCK_GATE.match(master) and "CLK" in pins[instance]:
            walk = pins[instance]["CLK"]
        else:
            break
    cache[net] = root
    return root


def trace(index, masters, pins, loads, driver, clock_cache):
    net = f"scan_in[{index}]"
    end_port = f"scan_out[{index}]"
    flops = []
    inversions = 0
    clocks = set()
    on_chain = set()
    while True:
        stops = next_stop(net, loads, masters, pins, end_port)
        if len(stops) != 1:
            kinds = ", ".join(f"{kind} {name}" if name else kind for kind, name, _ in stops) or "nothing"
            last = flops[-1] if flops else f"scan_in[{index}]"
            return None, f"after {last} the chain reaches {kinds}"
        kind, instance, parity = stops[0]
        inversions += parity
        if kind == "port":
            return (flops, inversions, clocks), None
        if instance in on_chain:
            return None, f"the chain returns to {instance}"
        on_chain.add(instance)
        flops.append(instance)
        inversions += 1
        clocks.add(clock_root(pins[instance].get("CLK", ""), driver, masters, pins, clock_cache))
        net = pins[instance]["QN"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("header", type=pathlib.Path)
    arguments = parser.parse_args()

    masters, pins, loads, driver = read_netlist(arguments.netlist)
    scan_flops = {name for name, connections in pins.items() if is_scan_flop(connections)}

    lengths = []
    inverts = []
    clock_codes = []
    chained = set()
    clock_cache = {}
    print(f"{arguments.netlist}: {len(scan_flops)} scan flops")
    for index in range(CHAINS):
        found, problem = trace(index, masters, pins, loads, driver, clock_cache)
        if found is None:
            print(f"chain {index:2d}: length not found, {problem}")
            lengths.append(0)
            inverts.append(0)
            clock_codes.append(-1)
            continue
        flops, inversions, clocks = found
        chained.update(flops)
        clock = CLOCKS.get(next(iter(clocks)), -1) if len(clocks) == 1 else -1
        clock_name = {0: "clk", 1: "reg_clk"}.get(clock, "mixed or unknown")
        print(f"chain {index:2d}: {len(flops)} flops, {inversions} inversions, clock {clock_name}")
        lengths.append(len(flops))
        inverts.append(inversions % 2)
        clock_codes.append(clock)

    unchained = len(scan_flops - chained)
    print(f"scan flops on no chain: {unchained}")

    def values(items):
        return ", ".join(str(item) for item in items)

    arguments.header.write_text(
        f"localparam int chain_length [{CHAINS}] = '{{{values(lengths)}}};\n"
        f"localparam bit chain_inverts [{CHAINS}] = '{{{values(inverts)}}};\n"
        f"localparam int chain_clock [{CHAINS}] = '{{{values(clock_codes)}}};\n"
        f"localparam int scan_flops = {len(scan_flops)};\n"
        f"localparam int unchained_flops = {unchained};\n")


if __name__ == "__main__":
    main()
