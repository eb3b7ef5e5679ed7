#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
SCAN_OUTPUTS = {"Q": 0, "Q_N": 1}
MAX_STEPS = 100000


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.pins = defaultdict(dict)
        self.sinks = defaultdict(list)
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


# netlist reading
def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|`[^\n]*", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def constant_width(token):
    return int(token.split("'")[0])


class Expression:
    counter = 0

    def __init__(self, module, items):
        self.module = module
        self.items = items
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.parse()
                separator = self.take()
                if separator == "}":
                    return bits
        if "'" in token:
            Expression.counter += 1
            return [f"<constant {Expression.counter}>"] * constant_width(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take()
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take()
            return [f"{token}[{high}]"]
        return self.module.bits(token)


def declare(module, statement, kind):
    rest = statement[1:]
    bounds = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        if close == 4 and rest[1].isdigit() and rest[3].isdigit():
            bounds = (int(rest[1]), int(rest[3]))
        rest = rest[close + 1:]
    for name in rest:
        if name == ",":
            continue
        if bounds:
            module.ranges[name] = bounds
        if kind in ("input", "output", "inout"):
            module.ports[name] = kind


def read_modules(paths, modules):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        module = None
        for statement in statements(text):
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
            elif head == "endmodule":
                module = None
            elif module is None:
                continue
            elif head in ("input", "output", "inout", "wire", "reg"):
                declare(module, statement, head)
            elif head == "assign":
                split = statement.index("=")
                left = Expression(module, statement[1:split]).parse()
                right = Expression(module, statement[split + 1:]).parse()
                for target, source in zip(left, right):
                    module.alias[target] = source
            elif head in ("specify", "table", "primitive", "initial", "always"):
                continue
            elif len(statement) > 2 and statement[1] != "#" and statement[2] == "(" and re.match(r"[A-Za-z_]", head):
                read_instance(module, statement)


def read_instance(module, statement):
    cell, name = statement[0], statement[1]
    module.cells[name] = cell
    position = 3
    while position < len(statement) - 1:
        if statement[position] != ".":
            position += 1
            continue
        pin = statement[position + 1]
        depth = 0
        start = position + 3
        end = start
        while True:
            token = statement[end]
            if token == "(":
                depth += 1
            elif token == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        if end > start:
            module.pins[name][pin] = Expression(module, statement[start:end]).parse()
        position = end + 1


def connect(modules, module):
    for name, cell in module.cells.items():
        definition = modules.get(cell)
        for pin, nets in module.pins[name].items():
            direction = definition.ports.get(pin, "input") if definition else "input"
            pin_bits = definition.bits(pin) if definition else [pin]
            if len(pin_bits) != len(nets):
                pin_bits = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
            resolved = {}
            for pin_bit, net in zip(pin_bits, nets):
                net = module.net(net)
                resolved[pin_bit] = net
                if direction == "input":
                    module.sinks[net].append((name, pin_bit))
            module.pins[name] = {**module.pins[name], **resolved}


# chain tracing, into the blocks that carry their own chains
class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.memo = {}

    def single_output(self, module, name):
        cell = module.cells[name]
        definition = self.modules.get(cell)
        if definition is None:
            return None
        outputs = [pin for pin, kind in definition.ports.items() if kind == "output"]
        return outputs[0] if len(outputs) == 1 else None

    # a Q net also feeds the logic, so only buffers and inverters are followed from it
    def next_stops(self, module, start):
        ends = []
        queue = deque(start)
        visited = set()
        while queue:
            net, parity = queue.popleft()
            if (net, parity) in visited:
                continue
            visited.add((net, parity))
            port_bit = re.fullmatch(rf"{self.scan_out}\[(\d+)\]", net)
            if port_bit and module.ports.get(self.scan_out) == "output":
                ends.append(("out", int(port_bit.group(1)), parity))
            for name, pin in module.sinks.get(net, []):
                cell = module.cells[name]
                if pin == "SCD":
                    ends.append(("flop", name, parity))
                elif cell in self.modules and self.modules[cell].cells:
                    block_bit = re.fullmatch(rf"{self.scan_in}\[(\d+)\]", pin)
                    if block_bit:
                        ends.append(("block", (name, int(block_bit.group(1))), parity))
                elif PASS_THROUGH.match(cell):
                    output = self.single_output(module, name)
                    if output and output in module.pins[name]:
                        flip = 1 if "_inv_" in cell else 0
                        queue.append((module.pins[name][output], parity ^ flip))
        return ends

    def walk(self, module, start_net):
        flops = []
        parity = 0
        blocks = []
        on_chain = set()
        stops = self.next_stops(module, [(module.net(start_net), 0)])
        for _ in range(MAX_STEPS):
            if len(stops) != 1:
                last = flops[-1][1] if flops else start_net
                problem = "ends" if not stops else f"forks into {len(stops)}"
                return {"flops": flops, "blocks": blocks, "parity": parity, "out": None,
                        "problem": f"{problem} after {last}"}
            kind, where, step_parity = stops[0]
            parity ^= step_parity
            if kind == "out":
                return {"flops": flops, "blocks": blocks, "parity": parity, "out": where, "problem": None}
            if kind == "flop":
                if where in on_chain:
                    return {"flops": flops, "blocks": blocks, "parity": parity, "out": None,
                            "problem": f"loops back to {where}"}
                on_chain.add(where)
                flops.append((module.name, where))
                outputs = [(module.pins[where][pin], flip) for pin, flip in SCAN_OUTPUTS.items()
                           if pin in module.pins[where]]
                stops = self.next_stops(module, outputs)
                continue
            instance, chain = where
            inner = self.block_chain(module.cells[instance], chain)
            blocks.append((instance, chain))
            flops += [(name, f"{instance}/{flop}") for name, flop in inner["flops"]]
            parity ^= inner["parity"]
            if inner["problem"]:
                return {"flops": flops, "blocks": blocks, "parity": parity, "out": None,
                        "problem": f"in {instance}: {inner['problem']}"}
            exit_net = module.pins[instance].get(f"{self.scan_out}[{inner['out']}]")
            if exit_net is None:
                return {"flops": flops, "blocks": blocks, "parity": parity, "out": None,
                        "problem": f"{instance} {self.scan_out}[{inner['out']}] is unconnected"}
            stops = self.next_stops(module, [(exit_net, 0)])
        return {"flops": flops, "blocks": blocks, "parity": parity, "out": None, "problem": "too long"}

    def block_chain(self, cell, chain):
        if (cell, chain) not in self.memo:
            module = self.modules[cell]
            self.memo[(cell, chain)] = self.walk(module, f"{self.scan_in}[{chain}]")
        return self.memo[(cell, chain)]


# stitch record: a line a chain, then its flops from scan_in
def read_record(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if line.startswith("chain "):
                current = int(fields[1])
                chains[current] = {"domain": fields[2], "length": int(fields[3]), "flops": []}
            elif current is not None:
                chains[current]["flops"].append(fields[0].replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--record", action="append", required=True, metavar="MODULE=FILE")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--include", required=True)
    arguments = parser.parse_args()

    modules = {}
    read_modules(arguments.models, modules)
    read_modules(arguments.netlist, modules)
    designs = [module for module in modules.values() if module.cells]
    for module in designs:
        connect(modules, module)
    if arguments.top not in modules:
        sys.exit(f"scan trace: no module {arguments.top} in {' '.join(arguments.netlist)}")
    top = modules[arguments.top]

    records = {}
    for item in arguments.record:
        name, path = item.split("=", 1)
        records[name] = read_record(path)
    own_record = records.get(arguments.top, {})

    width = top.ranges.get(arguments.scan_in, (0, 0))
    chains = abs(width[0] - width[1]) + 1
    tracer = Tracer(modules, arguments.scan_in, arguments.scan_out)
    faults = []
    stitched = []
    on_chains = set()

    # trace and compare with the stitch records
    for chain in range(chains):
        trace = tracer.walk(top, f"{arguments.scan_in}[{chain}]")
        expected = own_record[chain]["length"] if chain in own_record else 0
        for instance, inner in trace["blocks"]:
            block_record = records.get(top.cells[instance], {})
            if inner in block_record:
                expected += block_record[inner]["length"]
        stitched.append(expected)
        own = [flop for name, flop in trace["flops"] if name == top.name]
        on_chains.update(own)

        where = " ".join(f"{instance}:{inner}" for instance, inner in trace["blocks"])
        print(f"scan trace: chain {chain}: {len(trace['flops'])} flops traced, {expected} stitched"
              + (f", through {where}" if where else ""))
        if trace["problem"]:
            faults.append(f"chain {chain} {trace['problem']}")
        elif trace["out"] != chain:
            faults.append(f"chain {chain} leaves on {arguments.scan_out}[{trace['out']}]")
        if trace["parity"]:
            faults.append(f"chain {chain} inverts")
        if len(trace["flops"]) != expected:
            faults.append(f"chain {chain} has {len(trace['flops'])} flops, {expected} stitched")
        if chain in own_record:
            listed = own_record[chain]["flops"]
            for position, wanted in enumerate(listed):
                if position >= len(own):
                    faults.append(f"chain {chain} stops before flop {position + 1}, stitched {wanted}")
                    break
                if own[position] != wanted:
                    faults.append(f"chain {chain} flop {position + 1} is {own[position]}, stitched {wanted}")
                    break
    # flops left off every chain, at each level
    traced = defaultdict(set)
    traced[top.name] = on_chains
    for (cell, inner_chain), inner in tracer.memo.items():
        if inner["problem"]:
            faults.append(f"{cell} chain {inner_chain} {inner['problem']}")
        traced[cell].update(flop for name, flop in inner["flops"] if name == cell)
    for name, flops in traced.items():
        module = modules[name]
        # spare flops have their clocks tied, and shift in no chain
        tied = {module.pins[cell].get(pin) for cell, kind in module.cells.items()
                if kind.startswith("sg13g2_tie") for pin in ("L_HI", "L_LO")}
        missing = sorted({flop for flop in module.cells
                          if "SCD" in module.pins[flop] and module.pins[flop].get("CLK") not in tied} - flops)
        if missing:
            faults.append(f"{len(missing)} scan flops of {name} are on no chain, first {missing[0]}")

    # testbench view of the chains
    with open(arguments.include, "w") as handle:
        handle.write(f"`define {top.name.upper()}\n")
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int STITCHED [CHAINS] = '{{{', '.join(str(length) for length in stitched)}}};\n")
        handle.write(f"localparam int LONGEST = {max(stitched)};\n")

    faults = list(dict.fromkeys(faults))
    for fault in faults:
        print(f"scan trace: {fault}")
    print(f"scan trace: {chains} chains, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
