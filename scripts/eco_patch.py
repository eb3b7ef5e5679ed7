#!/usr/bin/env python3
"""Functional ECO on the routed top: pairs the routed and the patched netlist, and lists the edits."""

import argparse
import hashlib
import itertools
import json
import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
CONSTANTS = {"1'b0": 0, "1'b1": 1}


def odb_name(escaped):
    # the database keeps a bracket of an escaped name behind a backslash, a bus bit without one
    return re.sub(r"([\[\]])", r"\\\1", escaped)


def plain(name):
    return name.replace("\\", "")


def register_base(name):
    return REGISTER_SUFFIX.sub("", plain(name))


# cell library
class Library:
    def __init__(self, lefs, liberties):
        self.classes = {}
        self.directions = defaultdict(dict)
        for path in lefs:
            self.read_lef(path)
        self.functions = {}
        self.pin_functions = defaultdict(dict)
        self.clock_pins = defaultdict(set)
        self.sequential = set()
        self.clock_gates = set()
        for path in liberties:
            self.read_liberty(path)
        self.truth = {cell: self.truth_table(cell) for cell in self.functions}

    def read_lef(self, path):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "CLASS" and pin is None:
                self.classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                self.directions[macro][pin] = words[1].lower()
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None

    def read_liberty(self, path):
        text = open(path).read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = text[match.end():block_end(text, match.end())]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                self.sequential.add(name)
            if "clock_gating_integrated_cell" in body:
                self.clock_gates.add(name)
            outputs = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin_match.end():block_end(body, pin_match.end())]
                if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                    self.clock_pins[name].add(pin_match.group(1))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function and re.search(r"direction\s*:\s*\"?output", pin_body):
                    outputs[pin_match.group(1)] = function.group(1)
                    self.pin_functions[name][pin_match.group(1)] = function.group(1)
            if name not in self.sequential and len(outputs) == 1:
                self.functions[name] = next(iter(outputs.items()))

    def truth_table(self, cell):
        output, function = self.functions[cell]
        inputs = sorted(pin for pin, direction in self.directions[cell].items() if direction == "input")
        table = 0
        for row, values in enumerate(itertools.product((0, 1), repeat=len(inputs))):
            if evaluate(function, dict(zip(inputs, values))):
                table |= 1 << row
        return tuple(inputs), table

    def kind(self, cell):
        if cell in self.clock_gates:
            return "gate"
        if cell in self.sequential:
            return "register"
        group = self.classes.get(cell, "")
        if group.startswith("BLOCK"):
            return "block"
        if "SPACER" in group or "ANTENNA" in group or "WELLTAP" in group or "ENDCAP" in group:
            return "physical"
        if cell in self.functions:
            inputs, table = self.truth[cell]
            if not inputs:
                return "tie"
            if len(inputs) == 1:
                return {0b10: "buffer", 0b01: "inverter"}.get(table, "logic")
            return "logic"
        return "unknown"

    def output_pins(self, cell):
        return [pin for pin, direction in self.directions[cell].items() if direction == "output"]

    def input_pins(self, cell):
        return [pin for pin, direction in self.directions[cell].items() if direction == "input"]

    # pins that can trade nets without a change of function
    def symmetric_classes(self, cell):
        inputs, table = self.truth[cell]
        classes = []
        for pin in inputs:
            for group in classes:
                if self.swaps(cell, group[0], pin):
                    group.append(pin)
                    break
            else:
                classes.append([pin])
        return classes

    def swaps(self, cell, first, second):
        inputs, table = self.truth[cell]
        a, b = inputs.index(first), inputs.index(second)
        count = len(inputs)
        for row in range(1 << count):
            bit_a = (row >> (count - 1 - a)) & 1
            bit_b = (row >> (count - 1 - b)) & 1
            swapped = row
            if bit_a != bit_b:
                swapped ^= (1 << (count - 1 - a)) | (1 << (count - 1 - b))
            if ((table >> row) & 1) != ((table >> swapped) & 1):
                return False
        return True


def block_end(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            return len(text)
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return position - 1


def evaluate(function, values, mask=1):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def alternatives():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = conjunction() | value
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            value = exclusive() & value
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value ^= unary()
        return value

    def unary():
        if peek() == "!":
            take()
            return mask ^ unary()
        token = take()
        if token == "(":
            value = alternatives()
            take()
        elif token in ("0", "1"):
            value = mask if token == "1" else 0
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = mask ^ value
        return value

    return alternatives()


# flat netlists, with names as the layout database spells them
class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.text = open(path).read()
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        self.read()

    def read(self):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", self.text, flags=re.S)
        statement = []
        for token in TOKEN.findall(text):
            if token == ";" or token == "endmodule":
                if statement:
                    self.statement(statement)
                statement = []
            else:
                statement.append(token)
        for name, pins in self.pins.items():
            cell = self.cells[name]
            for pin, net in pins.items():
                direction = self.library.directions.get(cell, {}).get(pin)
                if direction is None:
                    raise SystemExit(f"{self.path}: {cell} has no pin {pin} in the LEF")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    def statement(self, words):
        head = words[0]
        if head == "module":
            self.module = words[1]
        elif head in ("input", "output", "inout", "wire"):
            rest = words[1:]
            bits = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                high, low = int(rest[1]), int(rest[3])
                bits = range(high, low - 1, -1) if high >= low else range(high, low + 1)
                rest = rest[close + 1:]
            for name in rest:
                if name == ",":
                    continue
                name = self.identifier(name)
                if bits is not None:
                    self.ranges[name] = list(bits)
                if head in ("input", "output", "inout"):
                    for bit in self.bits(name):
                        self.ports[bit] = head
        elif head == "assign":
            raise SystemExit(f"{self.path}: assign statements are not read")
        elif len(words) > 2 and words[2] == "(" and head not in ("module",):
            self.instance(words)

    def identifier(self, token):
        return odb_name(token[1:]) if token.startswith("\\") else token

    def bits(self, name):
        if name in self.ranges:
            return [f"{name}[{index}]" for index in self.ranges[name]]
        return [name]

    def expression(self, words):
        nets = []
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("{", "}", ","):
                position += 1
                continue
            if "'" in word:
                width = int(word.split("'")[0])
                value = int(re.sub(r"^\d+'[sS]?[bB]", "", word), 2)
                nets += [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
                position += 1
                continue
            name = self.identifier(word)
            if position + 1 < len(words) and words[position + 1] == "[":
                nets.append(f"{name}[{words[position + 2]}]")
                position += 4
            else:
                nets += self.bits(name)
                position += 1
        return nets

    def instance(self, words):
        cell, name = words[0], self.identifier(words[1])
        self.cells[name] = cell
        known = self.library.directions.get(cell, {})
        position = 3
        while position < len(words):
            if words[position] != ".":
                position += 1
                continue
            pin = words[position + 1]
            depth = 0
            end = position + 3
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            nets = self.expression(words[position + 3:end])
            if len(nets) == 1 and pin in known:
                self.pins[name][pin] = nets[0]
            elif nets:
                indexes = sorted((int(re.search(r"\[(\d+)\]$", bit).group(1)) for bit in known
                                  if bit.startswith(pin + "[")), reverse=True)
                if len(indexes) != len(nets):
                    raise SystemExit(f"{self.path}: {name}.{pin} has {len(nets)} bits, the LEF {len(indexes)}")
                for index, net in zip(indexes, nets):
                    self.pins[name][f"{pin}[{index}]"] = net
            position = end + 1

    def kind(self, name):
        return self.library.kind(self.cells[name])

    # spare flops have their clock tied and stay out of every comparison
    def sequential(self):
        return {name for name in self.cells
                if self.kind(name) in ("register", "gate") and not plain(name).startswith("spare_")}

    # clock port behind a clock pin, through buffers, inverters and clock gates
    def clock_port(self, name):
        cell = self.cells[name]
        pins = self.library.clock_pins.get(cell, set())
        net = next((self.pins[name][pin] for pin in pins if pin in self.pins[name]), None)
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "":
                return pin
            if self.kind(source) == "gate":
                clock = next(iter(self.library.clock_pins[self.cells[source]]))
                net = self.pins[source].get(clock)
            elif self.kind(source) in ("buffer", "inverter"):
                net = self.pins[source].get(self.library.input_pins(self.cells[source])[0])
            else:
                return None
        return None


# Random words on every register output, input port and partition output,
# the same in both netlists for a register of the same name, give each net a
# signature. Nets of equal signatures are taken as equal functions, which
# the equivalence checker then proves of the whole edit.
SIGNATURE_BITS = 65536


class Signatures:
    def __init__(self, netlist, register_key):
        self.netlist = netlist
        self.register_key = register_key
        self.mask = (1 << SIGNATURE_BITS) - 1
        self.values = {}

    def random(self, key):
        seed = hashlib.sha256(key.encode()).digest()
        return int.from_bytes(hashlib.shake_256(seed).digest(SIGNATURE_BITS // 8), "little")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            inputs = self.pending(current)
            if inputs:
                stack += inputs
                continue
            self.values[current] = self.compute(current)
            stack.pop()
        return self.values[net]

    def pending(self, net):
        source = self.netlist.driver.get(net)
        if source is None or source[0] == "" or self.netlist.kind(source[0]) not in ("logic", "buffer", "inverter"):
            return []
        pins = self.netlist.pins[source[0]]
        cell = self.netlist.cells[source[0]]
        return [pins[pin] for pin in self.netlist.library.input_pins(cell) if pins.get(pin) not in self.values
                and pins.get(pin) is not None]

    def compute(self, net):
        if net in CONSTANTS:
            return self.mask if CONSTANTS[net] else 0
        source = self.netlist.driver.get(net)
        if source is None:
            return self.random(f"undriven {plain(net)}")
        name, pin = source
        if name == "":
            return self.random(f"port {plain(pin)}")
        kind = self.netlist.kind(name)
        cell = self.netlist.cells[name]
        if kind == "register":
            word = self.random(f"register {plain(self.register_key(name))}")
            function = self.netlist.library.pin_functions.get(cell, {}).get(pin, "")
            return self.mask ^ word if function.startswith("IQN") or pin.endswith("_N") else word
        if kind in ("gate", "block", "physical", "unknown"):
            return self.random(f"{kind} {plain(name)}.{pin}")
        function = self.netlist.library.functions[cell][1]
        pins = self.netlist.pins[name]
        values = {each: self.values[pins[each]] for each in self.netlist.library.input_pins(cell)}
        return evaluate(function, values, self.mask)


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise SystemExit(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


# registers paired by name, or by their RTL name where only the cell's suffix differs
def pair_registers(old, new):
    old_registers = old.sequential()
    new_registers = new.sequential()
    pairs = {name: name for name in new_registers & old_registers}
    rest_old = defaultdict(list)
    for name in sorted(old_registers - set(pairs.values())):
        rest_old[register_base(name)].append(name)
    for name in sorted(new_registers - set(pairs)):
        matches = rest_old.get(register_base(name), [])
        if len(matches) == 1:
            pairs[name] = matches.pop()
    added = sorted(new_registers - set(pairs))
    removed = sorted(old_registers - set(pairs.values()))
    return pairs, added, removed


def verilog_name(name):
    return "\\" + plain(name) + " "


# a copy of a sequential cell of one netlist for the other, every input but its clock held low
def mirror(netlist, name):
    cell = netlist.cells[name]
    clocks = netlist.library.clock_pins.get(cell, set())
    port = netlist.clock_port(name)
    if port is None:
        raise SystemExit(f"{plain(name)}: no clock port found behind its clock pin")
    connections = []
    for pin in sorted(netlist.library.directions[cell]):
        direction = netlist.library.directions[cell][pin]
        if direction not in ("input", "output"):
            continue
        if direction == "output":
            connections.append(f".{pin}()")
        elif pin in clocks:
            connections.append(f".{pin}({port})")
        else:
            connections.append(f".{pin}(1'b0)")
    return f"  {cell} {verilog_name(name)}({', '.join(connections)});\n"


def drop_physical(text, library):
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\([^;]*\);\n", re.M)
    return statement.sub(lambda match: "" if library.kind(match.group(1)) == "physical" else match.group(0), text)


def insert_cells(text, lines):
    end = text.rindex("endmodule")
    return text[:end] + "".join(lines) + text[end:]


def command_pair(args):
    library = Library(args.lef, args.liberty)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    pairs, added, removed = pair_registers(old, new)

    old_text = drop_physical(old.text, library)
    new_text = drop_physical(new.text, library)
    for new_name, old_name in sorted(pairs.items()):
        if new_name != old_name:
            new_text = new_text.replace(verilog_name(new_name), verilog_name(old_name))
    old_text = insert_cells(old_text, [mirror(new, name) for name in added])
    new_text = insert_cells(new_text, [mirror(old, name) for name in removed])
    open(args.old_out, "w").write(old_text)
    open(args.new_out, "w").write(new_text)

    renamed = {plain(old_name): plain(new_name) for new_name, old_name in pairs.items() if new_name != old_name}
    summary = {"added": [plain(name) for name in added], "removed": [plain(name) for name in removed],
               "renamed": renamed}
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"registers: {len(pairs)} paired ({len(renamed)} by their RTL name), {len(added)} new, {len(removed)} gone")


# edits
class Patch:
    def __init__(self, old, new, pairs, exact=()):
        self.old = old
        self.new = new
        self.exact = set(exact)
        self.library = old.library
        self.pairs = pairs
        self.names = set(old.cells) | set(old.driver) | set(old.loads)
        self.memo = {}
        self.created = {}
        self.created_nets = []
        self.connections = []
        self.rewires = []
        self.clocks = []
        self.ties = {}
        self.roots = {}
        self.index = {}
        self.copies = defaultdict(list)
        self.symmetric = {}
        self.reused = set()
        self.matched = set()
        self.rectified = 0
        self.mux = self.find_mux()
        self.build_index()
        self.signatures()

    # a net's root through buffers and inverters, and the parity of the inverters on the way
    def root(self, net):
        path = []
        current, parity = net, 0
        while current not in self.roots:
            source = self.old.driver.get(current)
            kind = self.old.kind(source[0]) if source and source[0] else None
            if kind not in ("buffer", "inverter"):
                self.roots[current] = (current, 0)
                break
            path.append((current, parity))
            parity ^= kind == "inverter"
            current = self.old.pins[source[0]][self.library.input_pins(self.old.cells[source[0]])[0]]
        base, base_parity = self.roots[current]
        for each, each_parity in path:
            self.roots[each] = (base, base_parity ^ parity ^ each_parity)
        return self.roots[net]

    def key(self, cell, inputs):
        names, table = self.library.truth[cell]
        canonical = []
        if cell not in self.symmetric:
            self.symmetric[cell] = self.library.symmetric_classes(cell)
        for group in self.symmetric[cell]:
            canonical.append(tuple(sorted(self.root(inputs[pin]) for pin in group)))
        return names, table, tuple(canonical)

    def build_index(self):
        for name, cell in self.old.cells.items():
            kind = self.old.kind(name)
            outputs = self.library.output_pins(cell)
            if kind == "tie":
                self.ties.setdefault(self.library.truth[cell][1] & 1, self.old.pins[name].get(outputs[0]))
            if kind in ("buffer", "inverter") and outputs[0] in self.old.pins[name]:
                net = self.old.pins[name][outputs[0]]
                if not self.delayed(net):
                    self.copies[self.root(net)].append(net)
            if kind != "logic" or len(outputs) != 1 or outputs[0] not in self.old.pins[name]:
                continue
            inputs = self.old.pins[name]
            if not all(pin in inputs for pin in self.library.input_pins(cell)):
                continue
            self.index.setdefault(self.key(cell, inputs), inputs[outputs[0]])
        for net in list(self.old.driver):
            root = self.root(net)
            if root == (net, 0):
                self.copies[root].insert(0, net)

    # the smallest two-input multiplexer of the library, and its pins by role
    def find_mux(self):
        best = None
        for cell in sorted(self.library.truth):
            inputs, table = self.library.truth[cell]
            if len(inputs) != 3 or self.library.kind(cell) != "logic" or cell not in self.library.functions:
                continue
            for zero, one, select in itertools.permutations(inputs):
                if all(evaluate(self.library.functions[cell][1], {zero: a, one: b, select: c}) == (b if c else a)
                       for a, b, c in itertools.product((0, 1), repeat=3)):
                    size = int(re.search(r"(\d+)$", cell).group(1)) if re.search(r"(\d+)$", cell) else 0
                    if best is None or size < best[0]:
                        best = (size, (cell, zero, one, select, self.library.functions[cell][0]))
                    break
        return best[1] if best else None

    # database nets by signature, a root net before its copies; constants and output ports are left out
    def signatures(self):
        old_names = {name: name for name in self.old.sequential()}
        new_names = {name: self.pairs.get(name, name) for name in self.new.sequential()}
        self.old_signatures = Signatures(self.old, lambda name: old_names[name])
        self.new_signatures = Signatures(self.new, lambda name: new_names[name])
        self.by_signature = {}
        mask = self.old_signatures.mask
        candidates = sorted(self.old.driver, key=lambda net: (self.root(net) != (net, 0), self.delayed(net), net))
        for net in candidates:
            if net in CONSTANTS or any(load[0] == "" for load in self.old.loads.get(net, [])) or self.delayed(net):
                continue
            source = self.old.driver[net]
            if source[0] and self.old.kind(source[0]) not in ("logic", "buffer", "inverter", "register", "block"):
                continue
            value = self.old_signatures.value(net)
            if value not in (0, mask):
                self.by_signature.setdefault(value, net)

    # a net behind a delay cell is left to hold paths
    def delayed(self, net):
        for _ in range(64):
            source = self.old.driver.get(net)
            if source is None or source[0] == "":
                return False
            cell = self.old.cells[source[0]]
            if self.old.kind(source[0]) not in ("buffer", "inverter"):
                return False
            if "dly" in cell:
                return True
            net = self.old.pins[source[0]][self.library.input_pins(cell)[0]]
        return False

    def fresh(self, name):
        prefix, separator, leaf = name.rpartition(".")
        leaf = leaf.lstrip("_")
        candidate = f"{prefix}{separator}eco_{leaf}"
        count = 1
        while candidate in self.names:
            count += 1
            candidate = f"{prefix}{separator}eco_{leaf}_{count}"
        self.names.add(candidate)
        return candidate

    def new_net(self, hint):
        net = self.fresh(hint)
        self.created_nets.append(net)
        return net

    # the database net that carries what a net of the patched netlist carries
    def materialize(self, net):
        if net in self.memo:
            return self.memo[net]
        if net in CONSTANTS:
            result = self.tie(CONSTANTS[net])
        else:
            source = self.new.driver.get(net)
            if source is None:
                raise SystemExit(f"{plain(net)} of the patched netlist has no driver")
            name, pin = source
            if name == "":
                result = self.old_pin_net(None, pin)
            else:
                result = self.materialize_cell(name, pin, net)
        self.memo[net] = result
        return result

    def materialize_cell(self, name, pin, net):
        kind = self.new.kind(name)
        cell = self.new.cells[name]
        if kind in ("register", "gate"):
            if name in self.created:
                return self.created_output(name, pin, net)
            return self.old_pin_net(self.pairs[name], pin)
        if kind == "block":
            return self.old_pin_net(name, pin)
        if kind == "tie":
            return self.tie(self.library.truth[cell][1] & 1)
        if kind in ("logic", "inverter") and net not in self.exact:
            match = self.by_signature.get(self.new_signatures.value(net))
            if match is not None:
                self.matched.add(match)
                return match
        inputs = {each: self.materialize(self.new.pins[name][each]) for each in self.library.input_pins(cell)
                  if each in self.new.pins[name]}
        if kind == "buffer":
            return next(iter(inputs.values()))
        if kind == "inverter":
            base, parity = self.root(next(iter(inputs.values())))
            for copy in self.copies.get((base, parity ^ 1), []):
                self.reused.add(copy)
                return copy
        elif kind == "logic":
            key = self.key(cell, inputs)
            if key in self.index:
                self.reused.add(self.index[key])
                return self.index[key]
        else:
            raise SystemExit(f"{plain(name)}: no way to rebuild a {cell}")
        created = self.create(name, cell, inputs)
        output = self.created_output(created, pin, net)
        self.roots[output] = (output, 0)
        self.copies[(output, 0)] = [output]
        if kind == "logic":
            self.index[self.key(cell, inputs)] = output
        return output

    def create(self, name, cell, inputs):
        created = self.fresh(name)
        kind = self.new.kind(name) if name in self.new.cells else self.library.kind(cell)
        self.created[created] = {"cell": cell, "source": name, "kind": kind, "outputs": {}}
        for pin, net in sorted(inputs.items()):
            self.connections.append((created, pin, net))
        return created

    def created_output(self, created, pin, net):
        outputs = self.created[created]["outputs"]
        if pin not in outputs:
            outputs[pin] = self.new_net(net)
            self.connections.append((created, pin, outputs[pin]))
        return outputs[pin]

    def old_pin_net(self, name, pin):
        if name is None:
            return pin
        net = self.old.pins[name].get(pin)
        if net is None:
            net = self.new_net(f"{name}_{pin}")
            self.old.pins[name][pin] = net
            self.old.driver[net] = (name, pin)
            self.connections.append((name, pin, net))
        return net

    def tie(self, value):
        if value not in self.ties:
            cell = next(cell for cell in sorted(self.library.truth) if not self.library.truth[cell][0]
                        and self.library.truth[cell][1] == value)
            created = self.fresh(f"tie{value}")
            self.created[created] = {"cell": cell, "source": None, "kind": "tie", "outputs": {}}
            self.ties[value] = self.created_output(created, self.library.output_pins(cell)[0], f"tie{value}")
        return self.ties[value]

    # register new in the patch
    def add_register(self, name):
        cell = self.new.cells[name]
        self.created[name] = {"cell": cell, "source": name, "kind": self.new.kind(name), "outputs": {}}
        self.names.add(name)

    def wire_register(self, name):
        cell = self.new.cells[name]
        clocks = self.library.clock_pins.get(cell, set())
        for pin in self.library.input_pins(cell):
            net = self.new.pins[name].get(pin)
            if net is None:
                continue
            if pin in clocks:
                self.clocks.append((name, pin, self.clock_source(net)))
            else:
                self.connections.append((name, pin, self.materialize(net)))

    # the clock of the patched netlist, as a port or as a clock gate of the database
    def clock_source(self, net):
        for _ in range(64):
            source = self.new.driver.get(net)
            if source is None:
                raise SystemExit(f"clock net {plain(net)} has no driver")
            name, pin = source
            if name == "":
                return ("port", pin)
            kind = self.new.kind(name)
            if kind == "gate":
                if name in self.created:
                    return ("net", self.created_output(name, pin, net))
                return ("gate", self.pairs[name])
            if kind != "buffer":
                raise SystemExit(f"clock net {plain(net)} is driven by {self.new.cells[name]}")
            net = self.new.pins[name][self.library.input_pins(self.new.cells[name])[0]]
        raise SystemExit(f"clock net {plain(net)}: no source")

    def old_clock_source(self, net):
        for _ in range(64):
            source = self.old.driver.get(net)
            if source is None:
                return None
            name, pin = source
            if name == "":
                return ("port", pin)
            kind = self.old.kind(name)
            if kind == "gate":
                return ("gate", name)
            if kind not in ("buffer", "inverter"):
                return None
            net = self.old.pins[name][self.library.input_pins(self.old.cells[name])[0]]
        return None


    # signals at the edge of a cone, and their signatures
    def leaves(self, netlist, signatures, net):
        found = {}
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = netlist.driver.get(current)
            if source and source[0] and netlist.kind(source[0]) in ("logic", "buffer", "inverter"):
                cell = netlist.cells[source[0]]
                stack += [netlist.pins[source[0]][pin] for pin in netlist.library.input_pins(cell)
                          if pin in netlist.pins[source[0]]]
            elif current not in CONSTANTS:
                found[current] = signatures.value(current)
        return found

    # A changed function is often the old one under a select that the patch
    # brings in: a register that now holds, or takes a constant, while a new
    # signal says so. Where the signatures show that, the old net stays and a
    # multiplexer goes in front of it, in place of a rebuilt cone.
    def rectify(self, old_net, new_net, scope, depth=2):
        mask = self.old_signatures.mask
        wanted = self.new_signatures.value(new_net)
        have = self.old_signatures.value(old_net)
        new_leaves = self.leaves(self.new, self.new_signatures, new_net)
        old_values = set(self.leaves(self.old, self.old_signatures, old_net).values())
        selects = [net for net, value in sorted(new_leaves.items()) if value not in old_values]
        if not selects or len(selects) > 8 or self.mux is None:
            return None
        plan = self.mux_plan(wanted, have, mask, selects, new_leaves, depth)
        if plan is None:
            return None
        return self.build_plan(plan, old_net, scope)

    def mux_plan(self, wanted, have, care, selects, leaves, depth):
        if (wanted ^ have) & care == 0:
            return ("old",)
        if depth == 0:
            return None
        mask = self.old_signatures.mask
        for select in selects:
            value = leaves[select]
            for polarity, region in ((1, value), (0, mask ^ value)):
                if (wanted ^ have) & care & (mask ^ region):
                    continue
                rest = care & region
                for other, other_value in [("1'b0", 0), ("1'b1", mask)] + sorted(leaves.items()):
                    if (wanted ^ other_value) & rest == 0:
                        return ("mux", select, polarity, ("net", other), ("old",))
                inner = self.mux_plan(wanted, have, rest, [each for each in selects if each != select], leaves,
                                      depth - 1)
                if inner is not None and inner != ("old",):
                    return ("mux", select, polarity, inner, ("old",))
        return None

    def build_plan(self, plan, old_net, scope):
        if plan[0] == "old":
            return old_net
        if plan[0] == "net":
            return self.materialize(plan[1])
        _, select, polarity, taken, kept = plan
        taken_net = self.build_plan(taken, old_net, scope)
        kept_net = self.build_plan(kept, old_net, scope)
        cell, pin_zero, pin_one, pin_select, output = self.mux
        inputs = {pin_select: self.materialize(select)}
        inputs[pin_one if polarity else pin_zero] = taken_net
        inputs[pin_zero if polarity else pin_one] = kept_net
        created = self.create(f"{scope}mux", cell, inputs)
        net = self.created_output(created, output, f"{scope}mux")
        self.roots[net] = (net, 0)
        self.rectified += 1
        return net

    # an input pin of the database that takes the net of the patched one
    def rewire(self, name, pin, new_net):
        current = self.old.pins[name].get(pin)
        scope = name.rsplit(".", 1)[0] + "." if "." in name else ""
        target = self.rectify(current, new_net, scope) if current is not None and new_net not in self.exact else None
        if target is None:
            target = self.materialize(new_net)
        if current is not None and self.root(current) == self.root(target):
            return False
        self.rewires.append((name, pin, target))
        return True


# the routed netlist with the edits applied, for the equivalence checker
def verilog_net(netlist, net):
    if net in CONSTANTS:
        return net
    bit = re.fullmatch(r"(\w+)\[(\d+)\]", net)
    if bit and bit.group(1) in netlist.ranges:
        return net
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", net):
        return net
    return verilog_name(net)


def render_instance(netlist, cell, name, pins):
    groups = defaultdict(list)
    for pin, net in pins.items():
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if bit and pin not in netlist.library.directions.get(cell, {}) or (bit and netlist.library.kind(cell) == "block"):
            groups[bit.group(1)].append((int(bit.group(2)), net))
        else:
            groups[pin].append((None, net))
    connections = []
    for pin in sorted(groups):
        bits = groups[pin]
        if bits[0][0] is None:
            connections.append(f".{pin}({verilog_net(netlist, bits[0][1])})")
        else:
            nets = [verilog_net(netlist, net) for _, net in sorted(bits, reverse=True)]
            connections.append(f".{pin}({{{', '.join(nets)}}})")
    return f"  {cell} {verilog_name(name)}({', '.join(connections)});\n"


def write_patched(patch, removed, renamed, path):
    old = patch.old
    library = old.library
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
    pins = {}
    for name, pin, net in patch.rewires:
        pins.setdefault(name, dict(old.pins[name]))[pin] = net
    for name, pin, net in patch.connections:
        if name in old.cells:
            pins.setdefault(name, dict(old.pins[name]))[pin] = net
    rename = dict(renamed)
    gone = set(removed)

    def replace(match):
        name = old.identifier(match.group(2))
        if match.group(1) == "module" or name not in old.cells:
            return match.group(0)
        if name in gone:
            return ""
        if name in pins or name in rename:
            return render_instance(old, old.cells[name], rename.get(name, name), pins.get(name, old.pins[name]))
        return match.group(0)

    wires = "".join(f"  wire {verilog_name(net)};\n" for net in patch.created_nets)
    added = []
    new_pins = defaultdict(dict)
    for name, pin, net in patch.connections:
        if name in patch.created:
            new_pins[name][pin] = net
    for name, pin, source in patch.clocks:
        if source[0] == "gate":
            net = old.pins[source[1]][library.output_pins(old.cells[source[1]])[0]]
        else:
            net = source[1]
        if name in patch.created:
            new_pins[name][pin] = net
        else:
            pins.setdefault(name, dict(old.pins[name]))[pin] = net
    for name, record in sorted(patch.created.items()):
        added.append(render_instance(old, record["cell"], name, new_pins[name]))
    text = statement.sub(replace, old.text)
    header = text.index(");", text.index("module")) + 3
    end = text.rindex("endmodule")
    open(path, "w").write(text[:header] + wires + text[header:end] + "".join(added) + text[end:])


def read_points(path):
    points = []
    for line in open(path):
        words = line.split(None, 1)
        if len(words) == 2 and words[0] in ("differs", "undecided"):
            points.append(words[1].strip())
        elif words:
            raise SystemExit(f"{path}: cannot read '{line.strip()}'")
    return points


# the pins that a compare point stands for, in the patched netlist
def point_pins(point, new, pairs_by_old):
    if ":" in point:
        register = point.rsplit(":", 1)[0]
        names = [name for name, old_name in pairs_by_old.items() if plain(old_name) == register]
        names += [name for name in new.sequential() if plain(name) == register]
        if not names:
            raise SystemExit(f"compare point {point}: no such register in the patched netlist")
        name = names[0]
        cell = new.cells[name]
        return [(name, pin) for pin in new.library.input_pins(cell) if pin in new.pins[name]]
    for port, direction in new.ports.items():
        if plain(port) == point and direction == "output":
            return [("", port)]
    for name in new.cells:
        if new.kind(name) == "block" and point.startswith(plain(name) + "."):
            pin = point[len(plain(name)) + 1:]
            if pin in new.pins[name]:
                return [(name, pin)]
    raise SystemExit(f"compare point {point} is neither a register, an output nor a partition pin")


# cells in the logic cones behind some nets, up to registers, ports and partitions
def cone(netlist, nets, kinds=("logic", "buffer", "inverter")):
    found = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        source = netlist.driver.get(net)
        if source is None or source[0] == "":
            continue
        name = source[0]
        if name in found or netlist.kind(name) not in kinds:
            continue
        found.add(name)
        stack += [net for pin, net in netlist.pins[name].items()
                  if netlist.library.directions[netlist.cells[name]].get(pin) == "input"]
    return found


def command_edits(args):
    library = Library(args.lef, args.liberty)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    pairs, added, removed = pair_registers(old, new)
    for name in added + removed:
        if (new if name in added else old).kind(name) == "gate":
            raise SystemExit(f"clock gate {plain(name)} is {'new' if name in added else 'gone'}: not handled")
    points = read_points(args.points)

    # Where the proof of an earlier edit list found points that differ, no net
    # in their cones is taken by its signature.
    exact = set()
    if args.exact:
        exact_points = read_points(args.exact)
        cone_cells = cone(new, [new.pins[name][pin] if name else pin
                                for point in exact_points for name, pin in point_pins(point, new, pairs)])
        exact = {net for name in cone_cells for pin, net in new.pins[name].items()
                 if library.directions[new.cells[name]].get(pin) == "output"}
    patch = Patch(old, new, pairs, exact)

    # every pin behind a point that differs, and every pin of a new register
    for name in added:
        patch.add_register(name)
    targets = []
    for point in points:
        targets += point_pins(point, new, pairs)
    targets = list(dict.fromkeys(targets))
    changed_registers = set()
    rewired_nets = []
    for name, pin in targets:
        if name in added:
            continue
        if name == "":
            source = old.driver.get(pin)
            if source is None or not source[0] or old.kind(source[0]) != "buffer":
                raise SystemExit(f"output {plain(pin)} has no port buffer in the routed netlist")
            target_name = source[0]
            target_pin = library.input_pins(old.cells[target_name])[0]
        else:
            target_name = pairs.get(name, name)
            target_pin = pin
        cell = new.cells.get(name)
        if name and pin in library.clock_pins.get(cell, set()):
            wanted = patch.clock_source(new.pins[name][pin])
            if wanted != patch.old_clock_source(old.pins[target_name][pin]):
                patch.clocks.append((target_name, pin, wanted))
                changed_registers.add(target_name)
            continue
        old_net = old.pins[target_name].get(target_pin)
        if patch.rewire(target_name, target_pin, new.pins[name][pin] if name else pin):
            changed_registers.add(target_name)
            if old_net is not None:
                rewired_nets.append(old_net)
    for name in added:
        patch.wire_register(name)

    removed_nets = []
    for name in removed:
        cell = old.cells[name]
        removed_nets += [net for pin, net in old.pins[name].items()
                         if library.directions[cell].get(pin) == "input" and pin not in library.clock_pins[cell]]
    sweep = sorted(cone(old, rewired_nets + removed_nets))
    renamed = sorted((old_name, new_name) for new_name, old_name in pairs.items()
                     if new_name != old_name and old_name not in removed)

    # copies of each signal that a new or rewired pin takes
    used = {net for _, _, net in patch.connections} | {net for _, _, net in patch.rewires} | set(args.signal)
    copies = {}
    for net in sorted(used):
        choices = [each for each in patch.copies.get(patch.root(net), [net])
                   if not any(load[0] == "" for load in old.loads.get(each, []))]
        if len(choices) > 1:
            copies[net] = choices

    # clock nets of registers, by the port or clock gate behind them
    leaves = defaultdict(set)
    for name in sorted(old.sequential()):
        if old.kind(name) != "register":
            continue
        cell = old.cells[name]
        for pin in library.clock_pins.get(cell, set()):
            net = old.pins[name].get(pin)
            source = patch.old_clock_source(net) if net else None
            if source:
                leaves[source].add(net)

    clock_sources = {source for _, _, source in patch.clocks if source[0] != "net"}
    for source in clock_sources:
        if not leaves.get(source):
            raise SystemExit(f"no clock net of {source[0]} {plain(source[1])} in the routed netlist")

    domains = {name: new.clock_port(name) for name in added}

    with open(args.out, "w") as out:
        for net in patch.created_nets:
            out.write(f"net {tcl_word(net)}\n")
        for name, record in sorted(patch.created.items()):
            if record["kind"] == "register":
                out.write(f"register {tcl_word(name)} {record['cell']} {domains[name]}\n")
            else:
                out.write(f"cell {tcl_word(name)} {record['cell']}\n")
        for name, pin, net in patch.connections:
            out.write(f"connect {tcl_word(name)} {pin} {tcl_word(net)}\n")
        for name, pin, net in patch.rewires:
            out.write(f"rewire {tcl_word(name)} {tcl_word(pin)} {tcl_word(net)}\n")
        for old_name, new_name in renamed:
            out.write(f"rename {tcl_word(old_name)} {tcl_word(new_name)}\n")
        for name in removed:
            out.write(f"remove {tcl_word(name)}\n")
        for name in sweep:
            out.write(f"sweep {tcl_word(name)}\n")
        for source in sorted(clock_sources):
            nets = " ".join(tcl_word(net) for net in sorted(leaves[source]))
            out.write(f"leaves {source[0]} {tcl_word(source[1])} {{{nets}}}\n")
        for name, pin, source in patch.clocks:
            if source[0] == "net":
                out.write(f"connect {tcl_word(name)} {pin} {tcl_word(source[1])}\n")
            else:
                out.write(f"clock {tcl_word(name)} {pin} {source[0]} {tcl_word(source[1])}\n")
        for net, choices in sorted(copies.items()):
            out.write(f"copies {tcl_word(net)} {{{' '.join(tcl_word(each) for each in choices)}}}\n")

    # size of the patch, for the ECO's goals
    new_points = [net for name, pin in targets for net in ([new.pins[name][pin]] if name else [pin])]
    new_points += [net for name in added for pin, net in new.pins[name].items()
                   if library.directions[new.cells[name]].get(pin) == "input"]
    cone_new = cone(new, new_points, ("logic", "buffer", "inverter", "tie"))
    created_cells = [name for name, record in patch.created.items() if record["kind"] not in ("register", "gate")]
    summary = {
        "points": len(points),
        "registers_added": [plain(name) for name in added],
        "registers_removed": [plain(name) for name in removed],
        "registers_renamed": {plain(a): plain(b) for a, b in renamed},
        "registers_rewired": sorted(plain(name) for name in changed_registers),
        "patch_cone_cells": len(cone_new),
        "routed_cone_cells": len(sweep),
        "cells_created": len(created_cells),
        "cells_reused": len(patch.reused - set(patch.created_nets)),
        "nets_matched": len(patch.matched),
        "points_rectified": patch.rectified,
        "exact_nets": len(exact),
        "nets_created": len(patch.created_nets),
        "pins_rewired": len(patch.rewires),
        "clock_pins": len(patch.clocks),
    }
    if args.proof:
        write_patched(patch, removed, renamed, args.proof)
    json.dump(summary, open(args.summary, "w"), indent=1)
    print(f"edits: {len(points)} compare points differ, {len(changed_registers)} registers and pins rewired, "
          f"{len(added)} registers new, {len(removed)} gone")
    print(f"edits: {len(created_cells)} cells created of {len(cone_new)} in the patch's cones, "
          f"{len(patch.matched)} nets found in the routed netlist by their signatures, "
          f"{len(sweep)} cells in the routed cones may be swept")


# goals of the sign-off configuration from the patch's synthesized size
def command_goals(args):
    summary = json.load(open(args.summary))
    patch = summary["patch_cone_cells"] + len(summary["registers_added"])
    goals = {"cells_added": 2 * patch, "cells_removed": summary["routed_cone_cells"], "nets_rerouted": 3 * patch}
    for figure, limit in goals.items():
        print(f'[[goal]]\nfigure = "{figure}"\nmax = {limit}\n')


# names of removed cells for [frozen] except: a pattern for a module that lost many, the others by name, and a
# pattern for each bus of registers that only took the name of their new cell
def command_except(args):
    names = [line.strip() for line in open(args.removed) if line.strip()]
    modules = defaultdict(list)
    for name in names:
        modules[name.rsplit(".", 1)[0] if "." in name else ""].append(name)
    patterns = sorted(f"{module}.*" for module, cells in modules.items() if module and len(cells) >= 10)
    exact = sorted(name for module, cells in modules.items() if not module or len(cells) < 10 for name in cells)
    renamed = json.load(open(args.summary))["registers_renamed"] if args.summary else {}
    patterns += sorted({re.sub(r"\[\d+\](\$_[A-Z0-9_]+_)$", r"*\1", name) for name in renamed})
    words = [f'"{name}"' for name in patterns + exact]
    lines = []
    line = "except = ["
    for word in words:
        if len(line) + len(word) > 110:
            lines.append(line.rstrip())
            line = "  "
        line += word + ", "
    lines.append(line.rstrip(", ") + "]")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("pair", "edits"):
        command = commands.add_parser(name)
        command.add_argument("--old", required=True, help="netlist of the routed database")
        command.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
        command.add_argument("--lef", nargs="+", required=True)
        command.add_argument("--liberty", nargs="+", required=True)
        command.add_argument("--summary", required=True)
    pair = commands.choices["pair"]
    pair.add_argument("--old-out", required=True)
    pair.add_argument("--new-out", required=True)
    edits = commands.choices["edits"]
    edits.add_argument("--points", required=True, help="compare points that differ, from the equivalence checker")
    edits.add_argument("--out", required=True)
    edits.add_argument("--signal", nargs="*", default=[], help="input ports whose copies the layout needs too")
    edits.add_argument("--exact", help="points whose cones are rebuilt gate by gate, without signatures")
    edits.add_argument("--proof", help="the routed netlist with the edits applied, written for the checker")
    goals = commands.add_parser("goals")
    goals.add_argument("--summary", required=True, help="the summary of the edits")
    removed = commands.add_parser("except")
    removed.add_argument("--removed", required=True, help="cells that the edit swept, one a line")
    removed.add_argument("--summary", help="the summary of the edits, for the registers that were renamed")
    args = parser.parse_args()
    {"pair": command_pair, "edits": command_edits, "goals": command_goals, "except": command_except}[args.command](args)


if __name__ == "__main__":
    main()
