#!/usr/bin/env python3

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|\S")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PASS_CELL = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*$")


class Module:
    def __init__(self):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def tokens(text):
    for token in TOKEN.findall(text):
        yield plain(token) if token.startswith("\\") else token


def bits(stream, widths):
    token = next(stream)
    if token == "{":
        found = []
        while True:
            nets, token = bits(stream, widths)
            found += nets
            if token == "}":
                return found, next(stream)
    if token == ")":
        return [], token
    following = next(stream)
    if following == "[":
        index = next(stream)
        next(stream)
        return [f"{token}[{index}]"], next(stream)
    if token in widths:
        high, low = widths[token]
        step = -1 if high >= low else 1
        return [f"{token}[{index}]" for index in range(high, low + step, step)], following
    return [token], following


def read_module(path, name, directions):
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(name) + r"\b", text)
    if not start:
        sys.exit(f"{path}: no module {name}")
    body = text[start.end():text.index("endmodule", start.end())]
    module = Module()
    body = body[body.index(";") + 1:]

    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            kind, high, low, names = re.match(r"\s*(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, re.S).groups()
            for declared in (plain(name.strip()) for name in names.split(",")):
                declared_bits = [declared]
                if high is not None:
                    module.widths[declared] = (int(high), int(low))
                    declared_bits = [f"{declared}[{index}]" for index in range(min(int(high), int(low)),
                                                                                max(int(high), int(low)) + 1)]
                if kind != "wire":
                    for bit in declared_bits:
                        module.ports[bit] = kind
            continue
        if words[0] == "assign":
            left, right = (plain(side.strip()) for side in statement.split("assign", 1)[1].split("="))
            module.cells[f"assign {left}"] = "assign"
            module.pins[f"assign {left}"] = {"A": right, "X": left}
            continue

        stream = tokens(statement)
        cell, instance = next(stream), next(stream)
        if next(stream) != "(":
            sys.exit(f"{path}: cannot read the statement of {instance}")
        connections = {}
        token = next(stream)
        while token == ".":
            pin = next(stream)
            next(stream)
            nets, token = bits(stream, module.widths)
            if token != ")":
                sys.exit(f"{path}: cannot read pin {pin} of {instance}")
            if len(nets) == 1:
                connections[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - offset}]"] = net
            token = next(stream)
            if token == ",":
                token = next(stream)
        module.cells[instance] = cell
        module.pins[instance] = connections

    for port, kind in module.ports.items():
        if kind == "input":
            module.driver[port] = ("port", port)
        else:
            module.loads.setdefault(port, []).append(("port", port))
    for instance, connections in module.pins.items():
        cell = module.cells[instance]
        for pin, net in connections.items():
            output = directions[cell][pin] == "output" if cell in directions else pin in OUTPUT_PINS
            if output:
                module.driver[net] = (instance, pin)
            else:
                module.loads.setdefault(net, []).append((instance, pin))
    return module


def passes(module, instance, clock=False):
    cell = module.cells.get(instance, "")
    return cell == "assign" or PASS_CELL.match(cell) or (clock and CLOCK_GATE.match(cell))


def source(module, net, clock=False):
    inversions = 0
    for _ in range(10000):
        driver = module.driver.get(net)
        if driver is None:
            return None, inversions
        instance, pin = driver
        if instance == "port" or not passes(module, instance, clock):
            return driver, inversions
        inversions += bool(INVERTER.match(module.cells[instance]))
        net = module.pins[instance]["CLK" if CLOCK_GATE.match(module.cells[instance]) else "A"]
    return None, inversions


def sinks(module, net):
    found, waiting, seen = [], [(net, 0)], set()
    while waiting:
        net, inversions = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in module.loads.get(net, []):
            if instance != "port" and passes(module, instance):
                output = "X" if "X" in module.pins[instance] else "Y"
                waiting.append((module.pins[instance][output], inversions + bool(INVERTER.match(module.cells[instance]))))
            else:
                found.append(((instance, pin), inversions))
    return found


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("chain"):
            _, number, clock, length, *_ = line.split()
            chains.append({"chain": int(number), "clock": clock, "length": int(length), "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    return chains


def port_source(module, net, clock=False):
    driver, inversions = source(module, net, clock)
    return driver[1] if driver and driver[0] == "port" and not inversions % 2 else None


def port_of(found, prefix):
    ports = [end[1] for end, inversions in found if end[0] == "port" and end[1].startswith(prefix) and not inversions % 2]
    return ports[0] if len(ports) == 1 else None


def check_chain(module, chain, faults):
    label = f"chain {chain['chain']}"
    flops = chain["flops"]
    if len(flops) != chain["length"]:
        faults.append(f"{label}: {len(flops)} flops listed, length {chain['length']}")
    for flop in flops:
        if flop not in module.cells:
            faults.append(f"{label}: {flop} is not in the netlist")
            return None, None
        clock = port_source(module, module.pins[flop]["CLK"], clock=True)
        if clock != chain["clock"]:
            faults.append(f"{label}: {flop} is clocked from {clock}, not {chain['clock']}")
    for previous, flop in zip(flops, flops[1:]):
        driver, inversions = source(module, module.pins[flop]["SCD"])
        if driver != (previous, "Q") or inversions % 2:
            faults.append(f"{label}: {flop} shifts from {driver}, not {previous}")
    scan_in = port_source(module, module.pins[flops[0]]["SCD"])
    scan_out = port_of(sinks(module, module.pins[flops[-1]]["Q"]), "scan_out")
    return scan_in, scan_out


def main():
    parser = argparse.ArgumentParser(description="List the scan chains of a routed level with their ports, "
                                     "checked against its netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", required=True, help="chains of the level as stitched")
    parser.add_argument("--block", nargs=4, metavar=("NETLIST", "MODULE", "CHAINS", "CLOCK_PORTS"),
                        help="a partition that the level contains, its chains, and its clock ports (a,b)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = {}
    block_chains = []
    if args.block:
        block_netlist, block_name, block_chain_file, block_clocks = args.block
        block = read_module(block_netlist, block_name, {})
        directions[block_name] = block.ports
        block_chains = read_chains(block_chain_file)
    module = read_module(args.netlist, args.top, directions)
    faults = []
    rows = []

    chains = read_chains(args.chains)
    for chain in chains:
        scan_in, scan_out = check_chain(module, chain, faults)
        rows.append((chain["chain"], chain["clock"], chain["length"], scan_in, scan_out))

    # chains that run through a partition take its length and the top's clock port
    if args.block:
        for instance in sorted(name for name, cell in module.cells.items() if cell == block_name):
            pins = module.pins[instance]
            for chain in block_chains:
                number = chain["chain"]
                scan_in = port_source(module, pins[f"scan_in[{number}]"])
                scan_out = port_of(sinks(module, pins[f"scan_out[{number}]"]), "scan_out")
                clock_port = chain["clock"]
                if clock_port not in block_clocks.split(","):
                    faults.append(f"{instance} chain {number}: clock {clock_port} is not a clock port of {block_name}")
                    continue
                clock = port_source(module, pins[clock_port], clock=True)
                if clock is None:
                    faults.append(f"{instance} chain {number}: clock {clock_port} comes from no top port")
                if not scan_in or not scan_out or scan_in[scan_in.index("["):] != scan_out[scan_out.index("["):]:
                    faults.append(f"{instance} chain {number}: ports {scan_in} and {scan_out} do not pair")
                    continue
                rows.append((int(scan_in[scan_in.index("[") + 1:-1]), clock, chain["length"], scan_in, scan_out))

    for chain, clock, length, scan_in, scan_out in rows:
        if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: reached from {scan_in} and read at {scan_out}")

    numbers = [row[0] for row in rows]
    if sorted(numbers) != list(range(len(numbers))):
        faults.append(f"chains are not numbered 0 to {len(numbers) - 1}: {sorted(numbers)}")
    chained = [flop for chain in chains for flop in chain["flops"]]
    listed = set(chained)
    # spare flops have their clocks tied, and shift in no chain
    tied = {name for name in module.cells
            if module.driver.get(module.pins[name].get("CLK"), ("", ""))[1] in ("L_HI", "L_LO")}
    unchained = sorted(name for name, cell in module.cells.items()
                       if SCAN_FLOP.match(cell) and name not in listed | tied)
    if unchained:
        faults.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
    if len(chained) != len(set(chained)):
        faults.append("a flop is listed in more than one chain")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        sys.exit(1)
    with open(args.out, "w") as table:
        table.write("chain,clock,length,scan_in,scan_out\n")
        for row in sorted(rows):
            table.write(",".join(str(field) for field in row) + "\n")
    print(f"{args.top}: {len(rows)} chains, {sum(row[2] for row in rows)} flops, "
          f"longest {max(row[2] for row in rows)}")


if __name__ == "__main__":
    main()
