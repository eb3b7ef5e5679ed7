#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# liberty reading

LIBERTY_TOKEN = re.compile(
    r"(?P<space>\s+|\\\n|/\*.*?\*/|//[^\n]*)"
    r'|(?P<string>"(?:[^"\\]|\\.)*")'
    r"|(?P<punct>[(){}:;,])"
    r'|(?P<word>[^\s(){}:;,"]+)',
    re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    line = 1
    end = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != end:
            raise CheckError(f"{path}:{line}: characters outside the liberty syntax")
        end = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind != "space":
            if kind == "string":
                value = value[1:-1].replace("\\\n", " ")
            tokens.append((kind, value, line))
        line += match.group().count("\n")
    if end != len(text):
        raise CheckError(f"{path}:{line}: characters outside the liberty syntax")
    return tokens


def parse_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read(), path)
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][1] != value:
            found = tokens[position] if position < len(tokens) else ("end", "end of file", "?")
            raise CheckError(f'{path}:{found[2]}: expected "{value}", found "{found[1]}"')
        position += 1

    def statement(parent):
        nonlocal position
        kind, name, line = tokens[position]
        if kind not in ("word", "string"):
            raise CheckError(f'{path}:{line}: unexpected "{name}"')
        position += 1
        if position < len(tokens) and tokens[position][1] == ":":
            position += 1
            words = []
            while position < len(tokens) and tokens[position][1] not in (";", "}") \
                    and tokens[position][2] == line:
                words.append(tokens[position][1])
                position += 1
            if position < len(tokens) and tokens[position][1] == ";":
                position += 1
            parent.attrs.setdefault(name, []).append(" ".join(words))
            return
        expect("(")
        args = []
        while tokens[position][1] != ")":
            if tokens[position][1] != ",":
                args.append(tokens[position][1])
            position += 1
        position += 1
        if position < len(tokens) and tokens[position][1] == "{":
            position += 1
            group = Group(name, args, line)
            while tokens[position][1] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position][1] == ";":
                position += 1
            parent.attrs.setdefault(name, []).append(" ".join(args))

    root = Group("file", [], 0)
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        raise CheckError(f"{path}: liberty file ends inside a group")
    return root


def attr(group, name):
    values = group.attrs.get(name)
    return values[-1].strip('"').strip() if values else None


def names_in(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", expression or ""))


class Pin:
    def __init__(self, name, direction, function=None):
        self.name = name
        self.direction = direction
        self.function = function
        self.role = None


class CellModel:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.ports = {}
        self.kind = "comb"
        self.storage = None
        self._compiled = {}

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction in ("input", "inout")]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction in ("output", "inout")]

    def evaluate(self, output, values):
        if output not in self._compiled:
            self._compiled[output] = compile_function(self.pins[output].function, self)
        return self._compiled[output](values)


def bus_bits(library, cell_group, bus):
    type_name = attr(bus, "bus_type")
    for scope in (cell_group, library):
        for group in scope.children("type"):
            if group.args and group.args[0] == type_name:
                first = int(attr(group, "bit_from"))
                last = int(attr(group, "bit_to"))
                step = 1 if last >= first else -1
                return [f"{bus.args[0]}[{bit}]" for bit in range(first, last + step, step)]
    raise CheckError(f"bus {bus.args[0]} of cell {cell_group.args[0]}: type {type_name} not found")


def read_cells(path, cells):
    library_file = parse_liberty(path)
    for library in library_file.children("library"):
        for group in library.children("cell"):
            name = group.args[0]
            cell = CellModel(name)
            for pin_group in group.children("pin"):
                for pin_name in pin_group.args:
                    direction = attr(pin_group, "direction")
                    if direction == "internal":
                        continue
                    cell.pins[pin_name] = Pin(pin_name, direction, attr(pin_group, "function"))
                    cell.ports[pin_name] = [pin_name]
                    if attr(pin_group, "clock") == "true" or attr(pin_group, "clock_gate_clock_pin") == "true":
                        cell.pins[pin_name].role = "clock"
            for bus in group.children("bus"):
                direction = attr(bus, "direction")
                bits = bus_bits(library, group, bus)
                cell.ports[bus.args[0]] = bits
                for bit in bits:
                    cell.pins[bit] = Pin(bit, direction)
                    if attr(bus, "clock") == "true":
                        cell.pins[bit].role = "clock"

            clocks, resets = set(), set()
            storage = group.children("ff") + group.children("latch") + group.children("ff_bank") \
                + group.children("latch_bank")
            for element in storage:
                for key in ("clocked_on", "clocked_on_also", "enable", "enable_also"):
                    clocks |= names_in(attr(element, key))
                for key in ("clear", "preset"):
                    resets |= names_in(attr(element, key))
            if group.children("memory") or name.startswith("RM_IHPSG13_"):
                cell.kind = "memory"
                cell.storage = "SRAM macro"
            elif storage or group.children("statetable") or attr(group, "clock_gating_integrated_cell"):
                cell.kind = "sequential"
                if attr(group, "clock_gating_integrated_cell") or group.children("statetable"):
                    cell.storage = "clock gate"
                elif group.children("latch") or group.children("latch_bank"):
                    cell.storage = "latch"
                else:
                    cell.storage = "flop"
            for pin in cell.inputs():
                if pin.name in resets:
                    pin.role = "async"
                elif pin.name in clocks or pin.role == "clock":
                    pin.role = "clock"
                elif cell.kind == "comb":
                    pin.role = "comb"
                else:
                    pin.role = "capture"
            if cell.kind == "comb" and any(pin.direction == "inout" for pin in cell.pins.values()):
                cell.kind = "bidirectional"
            cells[name] = cell


FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|([!'*&+|^()]))")


def compile_function(text, cell):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f'cell {cell.name}: cannot read function "{text}"')
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
        if text[position:].strip() == "":
            break
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f'cell {cell.name}: function "{text}" ends early')
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise CheckError(f'cell {cell.name}: unbalanced function "{text}"')
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "True" if token == "1" else "False"
        elif token in cell.pins:
            result = f"v[{token!r}]"
        else:
            raise CheckError(f'cell {cell.name}: function "{text}" names unknown pin {token}')
        while peek() == "'":
            take()
            result = f"(not {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} != {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} and {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} or {both()})"
        return result

    expression = either()
    if index != len(tokens):
        raise CheckError(f'cell {cell.name}: cannot read function "{text}"')
    return eval(f"lambda v: bool({expression})")


# netlist reading

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+|/\*.*?\*/|//[^\n]*|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{}:;,.=#])"
    r"|(?P<other>.)",
    re.S)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "always", "initial",
            "parameter", "localparam", "defparam", "generate", "function", "task", "supply0", "supply1", "tri",
            "integer", "specify", "primitive", "wand", "wor"}


class Module:
    def __init__(self, name, path, line):
        self.name = name
        self.path = path
        self.line = line
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.nets = {}
        self.net_names = []
        self.assigns = []
        self.instances = []

    def net(self, name, bit):
        key = (name, bit)
        if key not in self.nets:
            self.nets[key] = len(self.net_names)
            self.net_names.append(name if bit is None else f"{name}[{bit}]")
        return self.nets[key]

    def bits(self, name):
        declared = self.ranges[name]
        if declared is None:
            return [None]
        first, last = declared
        step = 1 if last >= first else -1
        return list(range(first, last + step, step))


CONST0, CONST1, FLOATING = -1, -2, -3


def verilog_tokens(text, path):
    tokens = []
    line = 1
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise CheckError(f'{path}:{line}: unexpected "{value}"')
        if kind == "escaped":
            end = match.end()
            if end < len(text) and not text[end].isspace():
                raise CheckError(f"{path}:{line}: escaped name without a closing space")
            value = value[1:]
        if kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n") if kind == "space" else 0
    return tokens


class VerilogReader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.tokens = verilog_tokens(handle.read(), path)
        self.position = 0

    def fail(self, message, token=None):
        token = token or self.peek_token()
        raise CheckError(f"{self.path}:{token[2]}: {message}")

    def peek_token(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", "end of file", self.tokens[-1][2] if self.tokens else 0)

    def peek(self):
        return self.peek_token()[1]

    def take(self):
        token = self.peek_token()
        if token[0] == "end":
            self.fail("unexpected end of file")
        self.position += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            self.fail(f'expected "{value}", found "{token[1]}"', token)
        return token

    def identifier(self):
        token = self.take()
        if token[0] not in ("name", "escaped") or (token[0] == "name" and token[1] in KEYWORDS):
            self.fail(f'expected a name, found "{token[1]}"', token)
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            self.fail(f'expected a plain number, found "{token[1]}"', token)
        return int(token[1])

    def modules(self):
        found = []
        while self.peek_token()[0] != "end":
            token = self.take()
            if token[1] != "module":
                self.fail(f'construct not understood: "{token[1]}"', token)
            found.append(self.module(token[2]))
        return found

    def module(self, line):
        module = Module(self.identifier(), self.path, line)
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout", "."):
                    self.fail("port declarations inside the module header are not read")
                module.port_order.append(self.identifier())
                if self.peek() == ",":
                    self.take()
            self.take()
        self.expect(";")

        while True:
            token = self.take()
            word = token[1] if token[0] == "name" else None
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                self.assignment(module)
            elif token[0] in ("name", "escaped") and word not in KEYWORDS:
                self.instances(module, token[1])
            else:
                self.fail(f'construct not understood: "{token[1]}"', token)

        for name in module.port_order:
            if name not in module.directions:
                self.fail(f"port {name} of module {module.name} has no direction")
        return module

    def declaration(self, module, word):
        if word != "wire" and self.peek() == "wire":
            self.take()
        declared = None
        if self.peek() == "[":
            self.take()
            first = self.integer()
            self.expect(":")
            last = self.integer()
            self.expect("]")
            declared = (first, last)
        while True:
            token = self.peek_token()
            name = self.identifier()
            if name in module.ranges and module.ranges[name] != declared:
                self.fail(f"{name} declared again with another width", token)
            module.ranges[name] = declared
            if word != "wire":
                module.directions[name] = word
            if self.peek() != ",":
                break
            self.take()
        self.expect(";")

    def assignment(self, module):
        while True:
            target = self.expression(module)
            self.expect("=")
            source = self.expression(module, len(target))
            if any(bit < 0 for bit in target):
                self.fail("assignment to a constant")
            if len(target) != len(source):
                self.fail(f"assignment of {len(source)} bits to {len(target)}")
            module.assigns.extend(zip(target, source))
            if self.peek() != ",":
                break
            self.take()
        self.expect(";")

    def instances(self, module, cell):
        if self.peek() == "#":
            self.fail(f"parameters of {cell} instances are not read")
        while True:
            token = self.peek_token()
            name = self.identifier()
            if self.peek() == "[":
                self.fail("instance arrays are not read")
            self.expect("(")
            connections = []
            while self.peek() != ")":
                if self.peek() != ".":
                    self.fail(f"{name}: only named pin connections are read")
                self.take()
                pin = self.identifier()
                self.expect("(")
                bits = [] if self.peek() == ")" else self.expression(module)
                self.expect(")")
                connections.append((pin, bits))
                if self.peek() == ",":
                    self.take()
                elif self.peek() != ")":
                    self.fail(f'{name}: expected "," or ")" after pin {pin}')
            self.take()
            module.instances.append((cell, name, connections, token[2]))
            if self.peek() != ",":
                break
            self.take()
        self.expect(";")

    def expression(self, module, width=None):
        token = self.peek_token()
        if token[1] == "{":
            self.take()
            if self.peek_token()[0] == "number" and self.peek().isdigit():
                count = self.integer()
                self.expect("{")
                inner = self.expression(module)
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() != ",":
                    break
                self.take()
            self.expect("}")
            return bits
        if token[0] == "number":
            self.take()
            return self.constant(token, width)
        name = self.identifier()
        if name not in module.ranges:
            self.fail(f"{name} is not declared in module {module.name}", token)
        if self.peek() != "[":
            return [module.net(name, bit) for bit in module.bits(name)]
        self.take()
        first = self.integer()
        last = first
        if self.peek() == ":":
            self.take()
            last = self.integer()
        self.expect("]")
        declared = module.bits(name)
        step = 1 if last >= first else -1
        selected = list(range(first, last + step, step))
        if declared == [None] or any(bit not in declared for bit in selected):
            self.fail(f"{name}[{first}:{last}] is outside the declared range", token)
        return [module.net(name, bit) for bit in selected]

    def constant(self, token, width):
        text = token[1].replace("_", "")
        if "'" not in text:
            size = width or 32
            digits = bin(int(text))[2:]
        else:
            size_text, rest = text.split("'")
            rest = rest.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
            rest = rest[1:]
            size = int(size_text) if size_text else (width or 32)
            if base == 10:
                if not rest.isdigit():
                    self.fail(f"constant {token[1]} not read", token)
                digits = bin(int(rest))[2:]
            else:
                per_digit = {2: 1, 8: 3, 16: 4}[base]
                digits = ""
                for digit in rest:
                    if digit in "xXzZ?":
                        digits += "z" * per_digit
                    else:
                        digits += bin(int(digit, base))[2:].zfill(per_digit)
        if len(digits) > size and set(digits[:-size]) - {"0"}:
            self.fail(f"constant {token[1]} does not fit {size} bits", token)
        digits = digits[-size:].rjust(size, "0")
        return [{"0": CONST0, "1": CONST1}.get(digit, FLOATING) for digit in digits]


# flattening

class Design:
    def __init__(self):
        self.parent = []
        self.names = []
        self.instances = []
        self.ports = {}

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            low, high = min(first, second), max(first, second)
            self.parent[high] = low


class Instance:
    __slots__ = ("path", "register", "cell", "pins")

    def __init__(self, path, cell, pins):
        self.path = path
        self.register = path.split("$", 1)[0]
        self.cell = cell
        self.pins = pins


def flatten(modules, cells, top):
    design = Design()
    design.const = {0: design.new_net("1'b0"), 1: design.new_net("1'b1")}
    unknown = set()

    def elaborate(module, prefix, bound, stack):
        if module.name in stack:
            raise CheckError(f"module {module.name} instantiates itself")
        base = len(design.parent)
        for name in module.net_names:
            design.new_net(prefix + name)
        for key, net in bound.items():
            design.union(base + module.nets[key], net)

        def resolve(bit):
            if bit == CONST0:
                return design.const[0]
            if bit == CONST1:
                return design.const[1]
            if bit == FLOATING:
                return design.new_net(prefix + "<floating>")
            return base + bit

        for target, source in module.assigns:
            design.union(resolve(target), resolve(source))

        for cell_name, name, connections, line in module.instances:
            path = prefix + name
            if cell_name in modules:
                child = modules[cell_name]
                child_bound = {}
                for port, bits in connections:
                    if port not in child.directions:
                        raise CheckError(f"{module.path}:{line}: {path}: module {cell_name} has no port {port}")
                    keys = [(port, bit) for bit in child.bits(port)]
                    if len(keys) != len(bits):
                        raise CheckError(f"{module.path}:{line}: {path}.{port}: {len(bits)} bits "
                                         f"connected to a {len(keys)}-bit port")
                    for key, bit in zip(keys, bits):
                        child.net(*key)
                        child_bound[key] = resolve(bit)
                elaborate(child, path + ".", child_bound, stack | {module.name})
            elif cell_name in cells:
                cell = cells[cell_name]
                pins = {}
                for port, bits in connections:
                    if port not in cell.ports:
                        raise CheckError(f"{module.path}:{line}: {path}: cell {cell_name} has no pin {port}")
                    if len(cell.ports[port]) != len(bits) and bits:
                        raise CheckError(f"{module.path}:{line}: {path}.{port}: {len(bits)} bits "
                                         f"connected to a {len(cell.ports[port])}-bit pin")
                    for pin, bit in zip(cell.ports[port], bits):
                        pins[pin] = resolve(bit)
                design.instances.append(Instance(path, cell, pins))
            else:
                unknown.add(f"{cell_name} ({path}, {module.path}:{line})")

    if top not in modules:
        raise CheckError(f"top module {top} is not defined in any netlist")
    top_module = modules[top]
    for port in top_module.port_order:
        for bit in top_module.bits(port):
            top_module.net(port, bit)
    top_base = len(design.parent)
    elaborate(top_module, "", {}, set())
    if unknown:
        raise CheckError("cells found in no liberty file and no netlist module:\n  "
                         + "\n  ".join(sorted(unknown)))

    for port in top_module.port_order:
        design.ports[port] = (top_module.directions[port],
                              [design.find(top_base + top_module.nets[(port, bit)]) for bit in top_module.bits(port)])
    for instance in design.instances:
        for pin, net in instance.pins.items():
            instance.pins[pin] = design.find(net)
    design.name = [design.names[design.find(net)] for net in range(len(design.parent))]
    return design


# analysis

class Check:
    def __init__(self, design, resets, statics):
        self.design = design
        self.resets = resets
        self.problems = []
        self.drivers = {}
        self.loads = defaultdict(list)
        self.constant = {design.const[0]: False, design.const[1]: True}
        self.arc_cache = {}
        self.outputs = {net for direction, nets in design.ports.values() if direction == "output" for net in nets}
        self.declared = {}
        self.reads_reset = {}
        self.reads_clear = {}
        self.takers_memo = {}

        for port, (direction, nets) in design.ports.items():
            if direction == "inout":
                raise CheckError(f"top port {port} is bidirectional")
            if direction == "input":
                for net in nets:
                    self.drive(net, ("port", port))
        for port, value in statics.items():
            for net in design.ports[port][1]:
                self.constant[net] = bool(value)
        for net in self.constant:
            self.drive(net, ("constant", None))

        for instance in design.instances:
            if instance.cell.kind == "bidirectional":
                raise CheckError(f"{instance.path}: bidirectional cell {instance.cell.name} is not read")
            for pin in instance.cell.outputs():
                if pin.name in instance.pins:
                    self.drive(instance.pins[pin.name], ("cell", instance, pin.name))
            for pin in instance.cell.inputs():
                if pin.name in instance.pins:
                    self.loads[instance.pins[pin.name]].append((instance, pin.name))
        self.propagate_constants()

    def drive(self, net, driver):
        if net in self.drivers:
            if driver[0] == "constant" and self.drivers[net][0] == "port":
                self.drivers[net] = driver
                return
            raise CheckError(f"net {self.design.name[net]} has more than one driver "
                             f"({self.describe(self.drivers[net])}, {self.describe(driver)})")
        self.drivers[net] = driver

    def describe(self, driver):
        if driver[0] == "cell":
            return f"{driver[1].path}.{driver[2]}"
        return f"{driver[0]} {driver[1]}".strip()

    # constants cut logic in functional mode
    def arcs(self, instance):
        cell = instance.cell
        inputs = [pin.name for pin in cell.inputs()]
        known = tuple(self.constant.get(instance.pins.get(pin)) for pin in inputs)
        key = (cell.name, known)
        cache = self.arc_cache
        if key not in cache:
            free = [pin for pin, value in zip(inputs, known) if value is None]
            fixed = {pin: value for pin, value in zip(inputs, known) if value is not None}
            result = {}
            for output in cell.outputs():
                if output.function is None:
                    result[output.name] = (None, [pin for pin in free])
                    continue
                table = {}
                for code in range(1 << len(free)):
                    values = dict(fixed)
                    for index, pin in enumerate(free):
                        values[pin] = bool(code >> index & 1)
                    table[code] = cell.evaluate(output.name, values)
                results = set(table.values())
                if len(results) == 1:
                    result[output.name] = (results.pop(), [])
                    continue
                depends = [pin for index, pin in enumerate(free)
                           if any(table[code] != table[code ^ (1 << index)] for code in table)]
                result[output.name] = (None, depends)
            cache[key] = result
        return cache[key]

    def propagate_constants(self):
        pending = [instance for instance in self.design.instances if instance.cell.kind == "comb"]
        while pending:
            instance = pending.pop()
            for output, (value, _) in self.arcs(instance).items():
                net = instance.pins.get(output)
                if value is not None and net is not None and net not in self.constant:
                    self.constant[net] = value
                    pending.extend(load for load, _ in self.loads[net] if load.cell.kind == "comb")

    def storage(self):
        return [instance for instance in self.design.instances if instance.cell.kind != "comb"]

    # reset roots
    def reset_roots(self):
        memo = {}
        for register in self.storage():
            stack = [(("register", register), False)]
            started = set()
            while stack:
                node, expanded = stack.pop()
                if node in memo:
                    continue
                if expanded:
                    value = set(self.root_base(node))
                    for child in self.root_inputs(node):
                        value |= memo.get(child, frozenset())
                    memo[node] = frozenset(value)
                    continue
                # a clear that loops back to its own register adds no root of its own
                started.add(node)
                stack.append((node, True))
                for child in self.root_inputs(node):
                    if child not in memo and child not in started:
                        stack.append((child, False))
        self.net_roots = {node[1]: value for node, value in memo.items() if node[0] == "net" and value}
        roots = {node[1].path: value for node, value in memo.items() if node[0] == "register"}

        # a reset synchronizer's output is a reset too where only logic reads it, as the
        # registered clears of the registers that feed an SRAM macro do
        chain = set()
        moved = True
        while moved:
            moved = False
            for register in self.storage():
                if register.path in chain or not roots.get(register.path):
                    continue
                nets = self.capture_nets(register)
                if nets and all(net in self.constant or self.driven_by(net) in chain for net in nets):
                    chain.add(register.path)
                    moved = True
                    for pin in register.cell.outputs():
                        if pin.name in register.pins:
                            self.net_roots[register.pins[pin.name]] = roots[register.path]
        return roots

    def driven_by(self, net):
        driver = self.drivers.get(net)
        if driver is not None and driver[0] == "cell" and driver[1].cell.kind != "comb":
            return driver[1].path
        return None

    def root_inputs(self, node):
        kind, item = node
        if kind == "register":
            return [("net", item.pins[pin.name]) for pin in item.cell.inputs()
                    if pin.role == "async" and pin.name in item.pins]
        if item in self.constant:
            return []
        driver = self.drivers.get(item)
        if driver is None or driver[0] != "cell":
            return []
        instance, output = driver[1], driver[2]
        if instance.cell.kind != "comb":
            return [("register", instance)]
        return [("net", instance.pins[pin]) for pin in self.arcs(instance)[output][1]]

    def root_base(self, node):
        kind, item = node
        if kind == "register" or item in self.constant:
            return []
        driver = self.drivers.get(item)
        if driver is None:
            self.problems.append(f"reset trace reaches undriven net {self.design.name[item]}")
            return []
        if driver[0] == "port":
            if driver[1] in self.resets:
                return [driver[1]]
            self.problems.append(f"reset trace reaches input port {driver[1]}, which is neither "
                                 f"a reset nor static")
        return []

    # resets that a net reads through logic alone, up to storage outputs; with sampled, also
    # those of the storage elements at the edge of that logic that register a reset
    def read_roots(self, sampled=None):
        memo = {}
        for start in list(self.drivers):
            if start in memo:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in memo and not expanded:
                    continue
                driver = self.drivers.get(net)
                inputs = []
                if net not in self.constant and driver is not None and driver[0] == "cell" \
                        and driver[1].cell.kind == "comb":
                    inputs = [driver[1].pins[pin] for pin in self.arcs(driver[1])[driver[2]][1]
                              if pin in driver[1].pins]
                if expanded:
                    value = set(self.net_roots.get(net, ()))
                    if sampled is not None and driver is not None and driver[0] == "cell" \
                            and driver[1].cell.kind != "comb":
                        value |= sampled.get(driver[1].path, frozenset())
                    for upstream in inputs:
                        value |= memo.get(upstream, frozenset())
                    memo[net] = frozenset(value)
                    continue
                memo[net] = frozenset()
                stack.append((net, True))
                stack.extend((upstream, False) for upstream in inputs if upstream not in memo)
        return memo

    def capture_nets(self, register):
        return [register.pins[pin.name] for pin in register.cell.inputs()
                if pin.role == "capture" and pin.name in register.pins]

    # storage elements whose capture or clock pins a net reaches through logic
    def reached(self, nets):
        seen = set(nets)
        pending = list(nets)
        data, clocked, ports = set(), set(), False
        while pending:
            net = pending.pop()
            if net in self.constant:
                continue
            if net in self.outputs:
                ports = True
            for instance, pin in self.loads[net]:
                if instance.cell.kind != "comb":
                    role = instance.cell.pins[pin].role
                    if role == "capture":
                        data.add(instance)
                    elif role == "clock":
                        clocked.add(instance)
                    continue
                for output, (value, depends) in self.arcs(instance).items():
                    target = instance.pins.get(output)
                    if target is not None and pin in depends and target not in seen:
                        seen.add(target)
                        pending.append(target)
        return data, clocked, ports

    # The resets that hold each storage element: its own clear or preset, a clear that its
    # logic reads from a reset or from a register that samples one, and for a clock gate or
    # an element without either, the resets that hold every element that takes its value or
    # its clock. An SRAM macro or an output port is held by none.
    def membership(self, roots, every):
        storage = self.storage()
        direct = self.read_roots()
        sampled = {register.path: frozenset().union(*(direct.get(net, frozenset())
                                                      for net in self.capture_nets(register)))
                   for register in storage}
        full = self.read_roots(sampled)
        held = {}
        derived = {}
        for register in storage:
            if register.cell.kind == "memory":
                held[register.path] = frozenset()
                continue
            if register.path in self.declared:
                held[register.path] = frozenset(self.declared[register.path]) | roots.get(register.path, frozenset())
                continue
            own = set(roots.get(register.path, frozenset()))
            capture_direct = set()
            capture_full = set()
            for net in self.capture_nets(register):
                capture_direct |= direct.get(net, frozenset())
                capture_full |= full.get(net, frozenset())
            self.reads_reset[register.path] = frozenset(capture_direct)
            self.reads_clear[register.path] = frozenset(capture_full)
            own |= capture_full
            outputs = [register.pins[pin.name] for pin in register.cell.outputs() if pin.name in register.pins]
            data, clocked, ports = self.reached(outputs)
            if register.cell.storage == "clock gate":
                derived[register.path] = ([item.path for item in clocked], False)
            elif own:
                held[register.path] = frozenset(own)
            else:
                derived[register.path] = ([item.path for item in data | clocked], ports)
        value = {path: frozenset(every) for path in derived}
        value.update(held)
        users = defaultdict(list)
        for path, (takers, _) in derived.items():
            for taker in takers:
                users[taker].append(path)
        pending = list(derived)
        while pending:
            path = pending.pop()
            takers, ports = derived[path]
            result = frozenset() if ports else frozenset(every).intersection(*(value[taker] for taker in takers))
            if result != value[path]:
                value[path] = result
                pending.extend(users[path])
        return value

    # forward from the reset-domain registers
    def crossings(self, roots, first_stage, late_entry=None):
        root_sets = sorted({value for value in roots.values() if value}, key=sorted)
        index = {value: number for number, value in enumerate(root_sets)}
        label = defaultdict(int)
        pending = []
        for register in self.storage():
            value = roots.get(register.path)
            if not value:
                continue
            for pin in register.cell.outputs():
                net = register.pins.get(pin.name)
                if net is not None and net not in self.constant:
                    label[net] |= 1 << index[value]
                    pending.append(net)
        while pending:
            net = pending.pop()
            for instance, pin in self.loads[net]:
                if instance.cell.kind != "comb":
                    continue
                for output, (value, depends) in self.arcs(instance).items():
                    target = instance.pins.get(output)
                    if target is None or pin not in depends:
                        continue
                    if label[target] | label[net] != label[target]:
                        label[target] |= label[net]
                        pending.append(target)

        found = []
        excused = []
        clock_hits = []
        self.held = self.membership(roots, frozenset().union(*root_sets))
        for register in self.storage():
            own = self.held[register.path]
            for pin in register.cell.inputs():
                net = register.pins.get(pin.name)
                if net is None or not label.get(net):
                    continue
                if pin.role == "clock":
                    clock_hits.append((register, pin.name, net))
                    continue
                if pin.role != "capture":
                    continue
                bad = 0
                for number, value in enumerate(root_sets):
                    if label[net] >> number & 1 and not value <= own:
                        bad |= 1 << number
                if not bad:
                    continue
                sink = excused if first_stage(register) else found
                for source in self.sources(net, bad, label, index, roots):
                    sink.append((roots[source.path], source, register, pin.name))
        self.late = self.late_crossings(roots, label, index, root_sets, late_entry)
        return found, excused, clock_hits

    # A register whose logic reads nothing but resets and constants samples the reset: one
    # bit that settles to old or new as a whole, so that what it clears, clears together.
    def samples_reset_alone(self, register):
        pending = list(self.capture_nets(register))
        seen = set(pending)
        while pending:
            net = pending.pop()
            if net in self.constant or net in self.net_roots:
                continue
            driver = self.drivers.get(net)
            if driver is None or driver[0] != "cell" or driver[1].cell.kind != "comb":
                return False
            for pin in self.arcs(driver[1])[driver[2]][1]:
                upstream = driver[1].pins.get(pin)
                if upstream is not None and upstream not in seen:
                    seen.add(upstream)
                    pending.append(upstream)
        return True

    # the registers that take a register's value at the next edge, a clock gate's through
    # the registers on its gated clock
    # with the pins that they take it on
    def takers(self, register):
        if register.path not in self.takers_memo:
            outputs = [register.pins[pin.name] for pin in register.cell.outputs() if pin.name in register.pins]
            result = set()
            for item, pin in self.reached_pins(outputs):
                if item.cell.storage == "clock gate":
                    gated = [item.pins[name.name] for name in item.cell.outputs() if name.name in item.pins]
                    result |= {(taker, name) for taker, name in self.reached_pins(gated)
                               if taker.cell.storage != "clock gate"}
                else:
                    result.add((item, pin))
            self.takers_memo[register.path] = result
        return self.takers_memo[register.path]

    def reached_pins(self, nets):
        seen = set(nets)
        pending = list(nets)
        found = set()
        while pending:
            net = pending.pop()
            if net in self.constant:
                continue
            for instance, pin in self.loads[net]:
                if instance.cell.kind != "comb":
                    if instance.cell.pins[pin].role in ("capture", "clock"):
                        found.add((instance, pin))
                    continue
                for output, (value, depends) in self.arcs(instance).items():
                    target = instance.pins.get(output)
                    if target is not None and pin in depends and target not in seen:
                        seen.add(target)
                        pending.append(target)
        return found

    # An SRAM port whose write enable is tied low only reads, and a read changes no memory.
    # Its data out then holds what the address picked until the next read.
    def read_only_pin(self, memory, pin):
        port = pin.split("_", 1)[0]
        enable = memory.pins.get(f"{port}_WEN")
        return "_" in pin and enable is not None and self.constant.get(enable) is False

    # The edge, counted from the one at which a reset asserts, by which it has certainly
    # cleared a register that takes it late: the next edge where the register's logic reads
    # the reset itself, the one after where it reads a register that samples the reset,
    # never where nothing clears it. A register cleared at once never holds a caught value.
    def clear_edge(self, register, reset, roots):
        if reset in roots.get(register.path, frozenset()):
            return 0
        if reset in self.reads_reset.get(register.path, frozenset()):
            return 1
        if reset in self.reads_clear.get(register.path, frozenset()):
            return 2
        return None

    # A register that a reset clears at once moves at the assertion, and one that takes it
    # late can catch a mix of old and reset bits at that edge, as can one whose logic reads
    # the reset itself. It holds the mix until its clear acts and passes it on meanwhile.
    # Each register that can hold such a value gets the first edge at which it can; a
    # register that the reset does not hold and that takes one is a late crossing.
    def late_crossings(self, roots, label, index, root_sets, late_entry=None):
        found = []
        self.late_matched = []
        storage = self.storage()
        resets = sorted(frozenset().union(*root_sets)) if root_sets else []
        for reset in resets:
            wanted = 0
            for value, number in index.items():
                if reset in value:
                    wanted |= 1 << number
            first = {}
            origin = {}
            pending = []

            def catch(register, edge, source):
                limit = self.clear_edge(register, reset, roots)
                if limit == 0:
                    return
                if limit is not None and edge >= limit:
                    return
                if register.path in first and first[register.path] <= edge:
                    return
                first[register.path] = edge
                origin[register.path] = source
                pending.append(register)

            for register in storage:
                if register.cell.kind == "memory" or reset in roots.get(register.path, frozenset()):
                    continue
                if reset not in self.held[register.path]:
                    continue
                if self.samples_reset_alone(register):
                    continue
                for net in self.capture_nets(register):
                    if label.get(net, 0) & wanted:
                        for source in self.sources(net, wanted, label, index, roots):
                            catch(register, 0, (source, register))
                            break
                if reset in self.reads_reset.get(register.path, frozenset()) \
                        and not self.samples_reset_alone(register):
                    catch(register, 0, (None, register))

            while pending:
                pending.sort(key=lambda item: first[item.path], reverse=True)
                register = pending.pop()
                edge = first[register.path]
                if origin[register.path][1] is not register:
                    continue
                for taker, pin in sorted(self.takers(register), key=lambda item: (item[0].path, item[1])):
                    if reset in roots.get(taker.path, frozenset()):
                        continue
                    if taker.cell.kind == "memory" and self.read_only_pin(taker, pin):
                        catch(taker, edge + 1, (origin[register.path][0], taker))
                        continue
                    if taker.cell.kind == "memory" or reset not in self.held[taker.path]:
                        crossing = (reset, origin[register.path][0], register, taker, edge + 1)
                        entry = late_entry(taker, reset) if late_entry else None
                        if entry is None:
                            found.append(crossing)
                        else:
                            self.late_matched.append((entry, crossing))
                        continue
                    catch(taker, edge + 1, (origin[register.path][0], taker))
        return found

    def sources(self, net, wanted, label, index, roots):
        seen = {net}
        pending = [net]
        result = {}
        while pending:
            current = pending.pop()
            driver = self.drivers.get(current)
            if driver is None or driver[0] != "cell":
                continue
            instance = driver[1]
            if instance.cell.kind != "comb":
                value = roots.get(instance.path)
                if value and wanted >> index[value] & 1:
                    result[instance.path] = instance
                continue
            for pin in self.arcs(instance)[driver[2]][1]:
                upstream = instance.pins.get(pin)
                if upstream is not None and upstream not in seen and label.get(upstream, 0) & wanted:
                    seen.add(upstream)
                    pending.append(upstream)
        return list(result.values())


# report

def split_bus(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_list(bits):
    numbers = sorted(bit for bit in bits if bit is not None)
    if not numbers:
        return ""
    spans = []
    start = previous = numbers[0]
    for number in numbers[1:] + [None]:
        if number is not None and number == previous + 1:
            previous = number
            continue
        spans.append(str(start) if start == previous else f"{start}:{previous}")
        if number is not None:
            start = previous = number
    return "[" + ",".join(spans) + "]"


def root_text(value):
    return "{" + " ".join(sorted(value)) + "}" if value else "{none}"


def group_crossings(found, roots):
    groups = defaultdict(lambda: (set(), set(), set(), []))
    for value, source, target, pin in found:
        source_bus, source_bit = split_bus(source.register)
        target_bus, target_bit = split_bus(target.register)
        pin_bus, pin_bit = split_bus(pin)
        target_roots = roots.get(target.path, frozenset())
        key = (value, source_bus, target_roots, target_bus, pin_bus)
        entry = groups[key]
        entry[0].add(source_bit)
        entry[1].add(target_bit)
        entry[2].add(pin_bit)
        entry[3].append((source.register, target.register, pin))
    lines = []
    for key in sorted(groups, key=lambda item: (sorted(item[0]), item[1], item[3], item[4])):
        value, source_bus, target_roots, target_bus, pin_bus = key
        source_bits, target_bits, pin_bits, pairs = groups[key]
        lines.append((f"crossing {root_text(value)} {source_bus}{bit_list(source_bits)} -> "
                      f"{target_bus}{bit_list(target_bits)} held by {root_text(target_roots)} "
                      f"pin {pin_bus}{bit_list(pin_bits)} ({len(pairs)} paths)", sorted(pairs)))
    return lines


def group_late(late):
    groups = defaultdict(lambda: (set(), set(), set(), set(), []))
    for reset, source, caught, target, edge in late:
        source_bus, source_bit = split_bus(source.register) if source is not None else (f"{reset} itself", None)
        caught_bus, caught_bit = split_bus(caught.register)
        target_bus, target_bit = split_bus(target.register)
        entry = groups[(reset, source_bus, caught_bus, target_bus)]
        entry[0].add(source_bit)
        entry[1].add(caught_bit)
        entry[2].add(target_bit)
        entry[3].add(edge)
        entry[4].append((source.register if source is not None else reset, caught.register, target.register))
    lines = []
    for key in sorted(groups):
        reset, source_bus, caught_bus, target_bus = key
        source_bits, caught_bits, target_bits, edges, paths = groups[key]
        edge_text = ",".join(str(edge) for edge in sorted(edges))
        lines.append((f"late crossing {{{reset}}} {source_bus}{bit_list(source_bits)} caught by "
                      f"{caught_bus}{bit_list(caught_bits)} -> {target_bus}{bit_list(target_bits)} "
                      f"at edge {edge_text} ({len(set(paths))} paths)", sorted(set(paths))))
    return lines


def read_first_stages(path):
    entries = []
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [cell.strip() for cell in rows[0]] != ["instance", "reason"]:
        raise CheckError(f'{path}: the first line must be "instance,reason"')
    for number, row in enumerate(rows[1:], start=2):
        if not row or not "".join(row).strip():
            continue
        if len(row) != 2 or not row[0].strip() or not row[1].strip():
            raise CheckError(f"{path}:{number}: expected an instance pattern and a reason")
        pattern = row[0].strip()
        expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
        entries.append((pattern, row[1].strip(), expression))
    return entries


def read_held(path, resets):
    entries = []
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [cell.strip() for cell in rows[0]] != ["instance", "resets", "reason"]:
        raise CheckError(f'{path}: the first line must be "instance,resets,reason"')
    for number, row in enumerate(rows[1:], start=2):
        if not row or not "".join(row).strip():
            continue
        if len(row) != 3 or not all(cell.strip() for cell in row):
            raise CheckError(f"{path}:{number}: expected an instance pattern, resets and a reason")
        pattern = row[0].strip()
        names = frozenset(row[1].split())
        if not names <= resets:
            raise CheckError(f"{path}:{number}: {' '.join(sorted(names - resets))} is not a reset")
        expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
        entries.append((pattern, names, row[2].strip(), expression))
    return entries


def read_late(path, resets):
    entries = []
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or [cell.strip() for cell in rows[0]] != ["instance", "resets", "kind", "reason"]:
        raise CheckError(f'{path}: the first line must be "instance,resets,kind,reason"')
    for number, row in enumerate(rows[1:], start=2):
        if not row or not "".join(row).strip():
            continue
        if len(row) != 4 or not all(cell.strip() for cell in row):
            raise CheckError(f"{path}:{number}: expected an instance pattern, resets, a kind and a reason")
        kind = row[2].strip()
        if kind not in ("accepted", "open"):
            raise CheckError(f'{path}:{number}: the kind must be "accepted" or "open"')
        names = frozenset(row[1].split())
        if not names <= resets:
            raise CheckError(f"{path}:{number}: {' '.join(sorted(names - resets))} is not a reset")
        pattern = row[0].strip()
        expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
        entries.append((pattern, names, kind, row[3].strip(), expression))
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", action="append", required=True)
    parser.add_argument("--static", action="append", default=[])
    parser.add_argument("--first-stage")
    parser.add_argument("--held", help="storage elements held by the resets that the logic reading them obeys")
    parser.add_argument("--late", help="registers and memories that may take a value caught at a reset's "
                        "assertion, accepted with a reason or listed as open")
    parser.add_argument("--report")
    options = parser.parse_args()

    try:
        cells = {}
        for path in options.liberty:
            read_cells(path, cells)
        modules = {}
        for path in options.netlist:
            for module in VerilogReader(path).modules():
                if module.name in modules:
                    raise CheckError(f"module {module.name} is defined twice ({modules[module.name].path}, {path})")
                modules[module.name] = module
        design = flatten(modules, cells, options.top)

        statics = {}
        for setting in options.static:
            port, _, value = setting.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"--static {setting}: the value must be 0 or 1")
            statics[port] = int(value)
        for port in list(statics) + options.reset:
            if port not in design.ports or design.ports[port][0] != "input":
                raise CheckError(f"{port} is not an input of {options.top}")
        first_stages = read_first_stages(options.first_stage) if options.first_stage else []

        held = read_held(options.held, set(options.reset)) if options.held else []
        check = Check(design, set(options.reset), statics)
        roots = check.reset_roots()
        storage = check.storage()
        matches = {pattern: sorted(register.register for register in storage
                                   if expression.fullmatch(register.register))
                   for pattern, _, expression in first_stages}
        for pattern, names, _, expression in held:
            matches[pattern] = sorted(register.register for register in storage
                                      if expression.fullmatch(register.register))
            for register in storage:
                if expression.fullmatch(register.register):
                    check.declared[register.path] = names

        def first_stage(register):
            return any(expression.fullmatch(register.register) for _, _, expression in first_stages)

        late_entries = read_late(options.late, set(options.reset)) if options.late else []

        def late_entry(register, reset):
            for entry in late_entries:
                if reset in entry[1] and entry[4].fullmatch(register.register):
                    return entry
            return None

        found, excused, clock_hits = check.crossings(roots, first_stage, late_entry)
    except (CheckError, OSError) as error:
        print(f"reset crossings: cannot run: {error}", file=sys.stderr)
        return 2

    lines = group_crossings(found, check.held)
    late_lines = group_late(check.late)
    late_used = defaultdict(list)
    for entry, crossing in check.late_matched:
        late_used[entry[0]].append(crossing)
    open_lines = []
    for pattern, names, kind, reason, _ in late_entries:
        if kind == "open":
            for line, _ in group_late(late_used[pattern]):
                open_lines.append(f"open, listed: {line}")
    unmatched = [pattern for pattern, names in matches.items() if not names]
    unmatched += [pattern for pattern, _, _, _, _ in late_entries if not late_used[pattern]]
    clock_lines = sorted(f"reset-domain signal reaches clock pin {register.path}.{pin} (net {design.name[net]})"
                         for register, pin, net in clock_hits)
    problems = sorted(set(check.problems))
    failed = bool(found or check.late or clock_lines or problems or unmatched)
    summary = (f"reset crossings: {len(storage)} storage elements, {len(found)} crossing paths in "
               f"{len(lines)} groups, {len(check.late)} late crossing paths in {len(late_lines)} groups, "
               f"{len(check.late_matched)} late paths at listed entries ({len(open_lines)} groups open), "
               f"{len(clock_lines)} clock pins reached, {len(unmatched)} entries unmatched")

    for line, _ in lines + late_lines:
        print(line)
    for line in open_lines + clock_lines + problems:
        print(line)
    for pattern in unmatched:
        print(f"entry {pattern} matches no storage element")
    print(summary + (": FAILED" if failed else ": passed"))
    if options.report:
        write_report(options.report, summary, storage, roots, first_stages, held, matches, excused, found,
                     lines + late_lines, clock_lines + problems, late_entries, late_used)
    return 1 if failed else 0


def write_report(path, summary, storage, roots, first_stages, held, matches, excused, found, lines, errors,
                 late_entries=(), late_used=None):
    domains = defaultdict(int)
    for register in storage:
        domains[roots.get(register.path, frozenset())] += 1
    kinds = defaultdict(lambda: [set(), 0])
    for value, source, target, pin in found:
        entry = kinds[(value, target.cell.storage)]
        entry[0].add((split_bus(source.register)[0], split_bus(target.register)[0], split_bus(pin)[0]))
        entry[1] += 1
    register_roots = {register.register: roots.get(register.path, frozenset()) for register in storage}

    with open(path, "w") as report:
        report.write(f"{summary}\n\nstorage elements by reset roots\n")
        for value in sorted(domains, key=lambda item: (len(item), sorted(item))):
            report.write(f"  {root_text(value)} {domains[value]}\n")

        report.write("\ncrossings by source roots and destination\n")
        for value, storage_kind in sorted(kinds, key=lambda item: (sorted(item[0]), item[1])):
            groups, paths = kinds[(value, storage_kind)]
            report.write(f"  {root_text(value)} into {storage_kind}s: {len(groups)} groups, {paths} paths\n")

        report.write("\nheld by the logic that reads them\n")
        for pattern, names, reason, expression in held:
            report.write(f"  {pattern}: {root_text(names)}, {len(matches[pattern])} matched ({reason})\n")

        report.write("\nfirst stages\n")
        for pattern, reason, expression in first_stages:
            report.write(f"  {pattern}: {len(matches[pattern])} matched ({reason})\n")
            for name in matches[pattern]:
                report.write(f"    {name} {root_text(register_roots[name])}\n")
            for value, source, target, pin in sorted(excused, key=lambda item: (item[2].path, item[3], item[1].path)):
                if expression.fullmatch(target.register):
                    report.write(f"    excused: {source.register} {root_text(value)} -> {target.register} {pin}\n")

        report.write("\nvalues caught at a reset's assertion, by entry\n")
        for pattern, names, kind, reason, _ in late_entries:
            report.write(f"  {pattern}: {root_text(names)}, {kind}, {len(late_used[pattern])} paths ({reason})\n")
            for line, _ in group_late(late_used[pattern]):
                report.write(f"    {line}\n")

        if errors:
            report.write("\nerrors\n")
            for line in errors:
                report.write(f"  {line}\n")

        report.write("\ncrossings\n")
        for line, pairs in lines:
            report.write(f"{line}\n")
            for source, target, pin in pairs:
                report.write(f"    {source} -> {target} {pin}\n")


if __name__ == "__main__":
    sys.exit(main())
