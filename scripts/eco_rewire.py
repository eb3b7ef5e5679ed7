#!/usr/bin/env python3
"""Metal-only ECO: the pin moves on the routed netlist that give each differing register the patched logic."""

import argparse
import itertools
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import CONSTANTS, Library, Netlist, Signatures, evaluate, plain, read_points  # noqa: E402

# 262,144 random vectors: each distance of a 14-bit compare is hit about 32 times
import eco_patch  # noqa: E402
eco_patch.SIGNATURE_BITS = 1 << 18

LOGIC = ("logic", "buffer", "inverter")
# candidate nets kept for a pair of inputs, the nearest first
LIMIT = 250
# a net that stands for some loads of another while the search forces them
PROBE = "eco probe"
# spare cells that a required function may take, with their input pins
SPARE_KINDS = ("sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_2", "sg13g2_mux2_1")


def def_locations(path):
    locations = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)), int(match.group(4)), match.group(2))
    return locations


class Symbol:
    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        return Symbol(f"({self.text} & {other.text})")

    def __or__(self, other):
        return Symbol(f"({self.text} | {other.text})")

    def __xor__(self, other):
        return Symbol(f"({self.text} ^ {other.text})")


COMPILED = {}


def compiled(library, cell):
    """The cell's function as a Python function of a pin dictionary and the all-ones word."""
    if cell not in COMPILED:
        pins = library.input_pins(cell)
        text = evaluate(library.functions[cell][1], {pin: Symbol(f"v[{pin!r}]") for pin in pins}, Symbol("mask")).text
        COMPILED[cell] = eval(f"lambda v, mask: {text}")
    return COMPILED[cell]


class Circuit:
    """The routed netlist's logic, simulated on the signatures, with pin moves applied on top."""

    def __init__(self, netlist, signatures, roots):
        self.netlist = netlist
        self.signatures = signatures
        self.mask = signatures.mask
        self.moves = {}
        self.extras = {}
        self.order = []
        self.gates = set()
        seen = set()
        stack = [(net, False) for net in roots]
        while stack:
            net, done = stack.pop()
            source = netlist.driver.get(net)
            gate = source[0] if source and source[0] and netlist.kind(source[0]) in LOGIC else None
            if done:
                self.order.append(gate)
                continue
            if net in seen:
                continue
            seen.add(net)
            if gate is None:
                continue
            self.gates.add(gate)
            stack.append((net, True))
            stack += [(each, False) for each in self.inputs(gate).values() if each not in seen]
        self.values = {}
        for gate in self.order:
            for net in self.inputs(gate).values():
                if net not in self.values and self.driver_gate(net) not in self.gates:
                    self.values[net] = self.leaf(net)
            self.values[self.output(gate)] = self.compute(gate)

    def leaf(self, net):
        if net in CONSTANTS:
            return self.mask if CONSTANTS[net] else 0
        return self.signatures.value(net)

    def driver_gate(self, net):
        source = self.netlist.driver.get(net)
        return source[0] if source and source[0] else None

    def inputs(self, gate):
        cell = self.netlist.cells[gate]
        pins = self.netlist.pins[gate]
        return {pin: self.moves.get((gate, pin), pins[pin]) for pin in self.netlist.library.input_pins(cell)}

    def output(self, gate):
        cell = self.netlist.cells[gate]
        return self.netlist.pins[gate][self.netlist.library.output_pins(cell)[0]]

    def value(self, net):
        if net not in self.values:
            self.values[net] = self.leaf(net)
        return self.values[net]

    def compute(self, gate, substitute=None):
        cell = self.netlist.cells[gate]
        values = {pin: self.value(net) for pin, net in self.inputs(gate).items()}
        if substitute:
            values.update(substitute)
        return compiled(self.netlist.library, cell)(values, self.mask)

    def fanout(self, gate):
        loads = []
        for other in self.order:
            if other != gate and self.output(gate) in self.inputs(other).values():
                loads.append(other)
        return loads

    def downstream(self, net):
        nets = {net}
        for gate in self.order:
            if any(each in nets for each in self.inputs(gate).values()):
                nets.add(self.output(gate))
        return nets

    def propagate(self, changes):
        """Values after forcing some nets, every other gate recomputed in order."""
        values = dict(self.values)
        values.update(changes)
        for _ in range(2 if self.extras else 1):
            self.sweep(values, changes)
            for spare, (cell, pins, out) in self.extras.items():
                inputs = {pin: values[net] if net in values else self.value(net) for pin, net in pins.items()}
                values[out] = compiled(self.netlist.library, cell)(inputs, self.mask)
        if self.extras:
            self.sweep(values, changes)
        return values

    def sweep(self, values, changes):
        for gate in self.order:
            out = self.output(gate)
            if out in changes:
                continue
            cell = self.netlist.cells[gate]
            inputs = {pin: values[net] if net in values else self.value(net) for pin, net in self.inputs(gate).items()}
            values[out] = compiled(self.netlist.library, cell)(inputs, self.mask)

    def move(self, gate, pin, net):
        if gate in self.extras:
            cell, pins, out = self.extras[gate]
            if pin in pins:
                pins[pin] = net
        else:
            self.moves[(gate, pin)] = net
        self.values = self.propagate({})

    def add_spare(self, spare, cell, out):
        pins = {pin: "1'b0" for pin in self.netlist.library.input_pins(cell)}
        self.extras[spare] = (cell, pins, out)

    def drop_spare(self, spare):
        del self.extras[spare]
        self.values = self.propagate({})


class Rectifier:
    def __init__(self, circuit, locations, ties, pool, depth, spares):
        self.circuit = circuit
        self.locations = locations
        self.ties = ties
        self.pool = pool
        self.depth = depth
        self.spares = spares
        self.used = set()
        self.distances = {}
        self.guards = []

    def apply(self, actions):
        for action in actions:
            if action[0] == "spare":
                self.circuit.add_spare(action[1], action[2], action[3])
                self.used.add(action[1])
            else:
                self.circuit.move(*action[1:])

    def undo(self, actions):
        circuit = self.circuit
        for action in actions:
            if action[0] == "spare":
                circuit.extras.pop(action[1], None)
                self.used.discard(action[1])
            else:
                circuit.moves.pop((action[1], action[2]), None)
        circuit.values = circuit.propagate({})

    def nearest_spare(self, cell, gate):
        here = self.locations[plain(gate)]
        free = [(abs(here[0] - x) + abs(here[1] - y), name) for name, (x, y, kind) in self.spares.items()
                if kind == cell and name not in self.used]
        return min(free)[1] if free else None

    def realize(self, ones, zeros, banned, anchor):
        """The nearest spare gate, fed from nets already there, that is high on ones and low on zeros."""
        circuit = self.circuit
        mask = circuit.mask
        candidates = sorted((net for net in self.pool if net not in banned), key=lambda net: self.distance(anchor, net))
        values = {net: circuit.value(net) for net in candidates}
        options = [("sg13g2_inv_2", {"A": net}) for net in candidates
                   if not (values[net] & ones) and not (~values[net] & zeros & mask)]
        # nand2 is low only where both inputs are high, nor2 high only where both are low
        high_on_zeros = [net for net in candidates if not (~values[net] & zeros & mask)]
        high_on_ones = [net for net in candidates if not (~values[net] & ones & mask)]
        low_on_ones = [net for net in candidates if not (values[net] & ones)]
        low_on_zeros = [net for net in candidates if not (values[net] & zeros)]
        for first, second in itertools.combinations(high_on_zeros[:LIMIT], 2):
            if not (values[first] & values[second] & ones):
                options.append(("sg13g2_nand2_1", {"A": first, "B": second}))
        for first, second in itertools.combinations(low_on_ones[:LIMIT], 2):
            if not (~(values[first] | values[second]) & zeros & mask):
                options.append(("sg13g2_nor2_1", {"A": first, "B": second}))
        # mux2 as an OR or an AND of two nets, its other data input tied
        for select, other in itertools.permutations(low_on_zeros[:LIMIT], 2):
            if not (~(values[select] | values[other]) & ones & mask):
                options.append(("sg13g2_mux2_1", {"S": select, "A0": other, "A1": "1'b1"}))
        for select, other in itertools.permutations(high_on_ones[:LIMIT], 2):
            if not (values[select] & values[other] & zeros):
                options.append(("sg13g2_mux2_1", {"S": select, "A0": "1'b0", "A1": other}))
        best = None
        for cell, pins in options:
            spare = self.nearest_spare(cell, anchor)
            if spare is None:
                continue
            cost = self.distance(anchor, spare) + sum(self.distance(spare, net) for net in pins.values())
            if best is None or cost < best[0]:
                best = (cost, spare, cell, pins)
        return best

    def and_cover(self, ones, zeros, candidates, values):
        """Up to four nets, high on every row of ones, whose AND is low on every row of zeros."""
        mask = self.circuit.mask
        usable = [net for net in candidates if net not in CONSTANTS and not (~values[net] & ones & mask)]
        chosen = []
        left = zeros
        while left and len(chosen) < 4:
            net = max(usable, key=lambda each: bin(~values[each] & left & mask).count("1"), default=None)
            if net is None or not (~values[net] & left & mask):
                return None
            chosen.append(net)
            left &= values[net]
        return chosen if not left else None

    def realize_composite(self, ones, zeros, banned, anchor):
        """An OR of a net already there and an AND of up to four, built from spare gates."""
        circuit = self.circuit
        mask = circuit.mask
        candidates = sorted((net for net in self.pool if net not in banned), key=lambda net: self.distance(anchor, net))
        values = {net: circuit.value(net) for net in candidates}
        # the net that covers most of the ones and is low on every row of zeros
        covering = [net for net in candidates if net not in CONSTANTS and not (values[net] & zeros)]
        for first in sorted(covering, key=lambda net: -bin(values[net] & ones).count("1"))[:10]:
            rest = ones & ~values[first]
            chosen = self.and_cover(rest, zeros, candidates, values)
            if not chosen or len(chosen) not in (2, 4):
                continue
            if len(chosen) == 2:
                plan = [("sg13g2_mux2_1", {"S": chosen[0], "A0": "1'b0", "A1": chosen[1]})]
            else:
                plan = [("sg13g2_nand2_1", {"A": chosen[0], "B": chosen[1]}),
                        ("sg13g2_nand2_1", {"A": chosen[2], "B": chosen[3]}),
                        ("sg13g2_nor2_1", {"A": 0, "B": 1})]
            plan.append(("sg13g2_mux2_1", {"S": first, "A0": len(plan) - 1, "A1": "1'b1"}))
            return plan
        return None

    def plan_actions(self, plan, anchor, loads):
        """Spares for a plan whose pins name nets or, by number, the outputs of earlier steps."""
        actions = []
        outputs = []
        taken = []
        for cell, pins in plan:
            spare = self.nearest_spare(cell, anchor)
            if spare is None:
                for name in taken:
                    self.used.discard(name)
                return None
            self.used.add(spare)
            taken.append(spare)
            out = "eco_" + plain(spare)
            output = self.circuit.netlist.library.output_pins(cell)[0]
            actions.append(("spare", spare, cell, out))
            actions += [("move", spare, pin, outputs[net] if isinstance(net, int) else net) for pin, net in pins.items()]
            actions.append(("move", spare, output, out))
            outputs.append(out)
        for name in taken:
            self.used.discard(name)
        return actions + [("move", gate, pin, outputs[-1]) for gate, pin in loads]

    def spare_actions(self, found, loads):
        _, spare, cell, pins = found
        out = "eco_" + plain(spare)
        output = self.circuit.netlist.library.output_pins(cell)[0]
        return ([("spare", spare, cell, out)] + [("move", spare, each, net) for each, net in pins.items()]
                + [("move", spare, output, out)] + [("move", gate, pin, out) for gate, pin in loads])

    def spare(self, gate, required, care, banned):
        """A spare gate on one input pin of the gate that gives the required values."""
        circuit = self.circuit
        mask = circuit.mask
        best = None
        for pin in circuit.inputs(gate):
            low = circuit.compute(gate, {pin: 0})
            high = circuit.compute(gate, {pin: mask})
            good_low = ~(low ^ required) & care & mask
            good_high = ~(high ^ required) & care & mask
            if care & ~good_low & ~good_high:
                continue
            found = self.realize(good_high & ~good_low, good_low & ~good_high, banned, gate)
            if found and (best is None or found[0] < best[0][0]):
                best = (found, pin)
        return self.spare_actions(best[0], [(gate, best[1])]) if best else None

    def distance(self, gate, net):
        key = (gate, net)
        if key not in self.distances:
            self.distances[key] = self.measure(gate, net)
        return self.distances[key]

    def measure(self, gate, net):
        here = self.locations.get(plain(gate))
        if net in self.spares:
            there = self.spares[net]
            return abs(here[0] - there[0]) + abs(here[1] - there[1])
        if net in CONSTANTS:
            return min((abs(here[0] - x) + abs(here[1] - y) for x, y in self.ties[CONSTANTS[net]]), default=10 ** 9)
        netlist = self.circuit.netlist
        ends = [netlist.driver.get(net, ("", ""))[0]] + [name for name, _ in netlist.loads.get(net, [])]
        points = [self.locations[plain(name)] for name in ends if name and plain(name) in self.locations]
        return min((abs(here[0] - x) + abs(here[1] - y) for x, y, _ in points), default=10 ** 9)

    def local(self, gate, required, care, banned):
        """Up to two pin moves on one gate that give its output the required values."""
        circuit = self.circuit
        mask = circuit.mask
        inputs = circuit.inputs(gate)
        pins = list(inputs)
        candidates = [net for net in self.pool if net not in banned]
        best = None
        for count in (1, 2):
            for chosen in itertools.combinations(pins, count):
                # rows where each value combination of the chosen pins serves
                serves = {}
                for values in itertools.product((0, mask), repeat=count):
                    output = circuit.compute(gate, dict(zip(chosen, values)))
                    serves[values] = ~(output ^ required) & mask
                # nets that leave every care row some value of the other pins that serves
                viable = []
                for position, pin in enumerate(chosen):
                    keep = []
                    for net in candidates:
                        if net == inputs[pin]:
                            continue
                        value = circuit.value(net)
                        covered = 0
                        for values, rows in serves.items():
                            covered |= rows & (value if values[position] else ~value)
                        if not care & ~covered:
                            keep.append(net)
                    if count > 1:
                        keep = sorted(keep, key=lambda net: self.distance(gate, net))[:LIMIT]
                    viable.append(keep)
                for nets in itertools.product(*viable):
                    substitute = {pin: circuit.value(net) for pin, net in zip(chosen, nets)}
                    if (circuit.compute(gate, substitute) ^ required) & care:
                        continue
                    cost = sum(self.distance(gate, net) for net in nets)
                    if best is None or cost < best[0]:
                        best = (cost, [("move", gate, pin, net) for pin, net in zip(chosen, nets)])
            if best:
                return best[1]
        return None

    def forced(self, net, required, care, loads):
        """Required values and their rows for some loads of a net, when they alone can fix the register."""
        circuit = self.circuit
        mask = circuit.mask
        if not loads:
            return None
        point = circuit.inputs(loads[0][0])[loads[0][1]]
        saved = {load: circuit.moves.get(load) for load in loads}
        for load in loads:
            circuit.moves[load] = PROBE
        low = circuit.propagate({PROBE: 0})[net]
        high = circuit.propagate({PROBE: mask})[net]
        for load, source in saved.items():
            if source is None:
                circuit.moves.pop(load)
            else:
                circuit.moves[load] = source
        good_low = ~(low ^ required) & care & mask
        good_high = ~(high ^ required) & care & mask
        if care & ~good_low & ~good_high:
            return None
        point_care = care & (good_low ^ good_high)
        point_required = good_high & ~good_low
        if not (circuit.value(point) ^ point_required) & point_care:
            return None
        return point_required, point_care

    def single_points(self, net, required, care, guards):
        """Nets of the cone, or the loads of a net that lead to no guarded register, that forced to
        other values give the required ones on every row."""
        circuit = self.circuit
        mask = circuit.mask
        cone = set()
        stack = [net]
        while stack:
            current = stack.pop()
            gate = circuit.driver_gate(current)
            if current in cone or gate not in circuit.gates:
                continue
            cone.add(current)
            stack += list(circuit.inputs(gate).values())
        guarded = set(guards)
        points = []
        for point in sorted(cone - {net}):
            reaching = [(gate, pin) for gate in circuit.order for pin, source in circuit.inputs(gate).items()
                        if source == point and net in circuit.downstream(circuit.output(gate))]
            apart = [(gate, pin) for gate, pin in reaching if not guarded & circuit.downstream(circuit.output(gate))]
            for loads in ([reaching, apart] if apart and apart != reaching else [reaching]):
                entry = self.forced(net, required, care, loads)
                if entry:
                    points.append((len(circuit.downstream(point)), point, loads) + entry)
        # the points furthest from the register first, as they are the shared ones
        return [entry[1:] for entry in sorted(points, key=lambda entry: -entry[0])]

    def fix(self, net, required, care, level=0):
        """Candidate edits, nearest first at each level, that give the net the required values where they count."""
        circuit = self.circuit
        mask = circuit.mask
        if not (circuit.value(net) ^ required) & care:
            yield []
            return
        gate = circuit.driver_gate(net)
        if gate not in circuit.gates or level > self.depth:
            return
        banned = circuit.downstream(net)
        moves = self.local(gate, required, care, banned)
        if moves is not None:
            yield moves
        # a net of the cone that, forced to other values, gives the required ones on every row,
        # with a shared source of reconverging paths (an enable) among them
        if level == 0:
            for point, loads, point_required, point_care in self.single_points(net, required, care, self.guards):
                point_gate = circuit.driver_gate(point)
                point_banned = circuit.downstream(point)
                if len(loads) == len(circuit.netlist.loads.get(point, [])):
                    moves = self.local(point_gate, point_required, point_care, point_banned)
                    if moves is not None:
                        yield moves
                found = self.realize(point_required & point_care, ~point_required & point_care & mask,
                                     point_banned, loads[0][0])
                if found:
                    yield self.spare_actions(found, loads)
                    continue
                plan = self.realize_composite(point_required & point_care, ~point_required & point_care & mask,
                                              point_banned, loads[0][0])
                if plan:
                    actions = self.plan_actions(plan, loads[0][0], loads)
                    if actions:
                        yield actions
        # one input that alone can give the required values
        inputs = circuit.inputs(gate)
        for pin, source in inputs.items():
            low = circuit.compute(gate, {pin: 0})
            high = circuit.compute(gate, {pin: mask})
            good_low = ~(low ^ required) & care & mask
            good_high = ~(high ^ required) & care & mask
            if care & ~good_low & ~good_high:
                continue
            if circuit.driver_gate(source) in circuit.gates:
                yield from self.fix(source, good_high & ~good_low, care & (good_low ^ good_high), level + 1)
        # two inputs, each taking the values that it must have where the other keeps its own
        for first, second in itertools.combinations(inputs, 2):
            if not all(circuit.driver_gate(inputs[pin]) in circuit.gates for pin in (first, second)):
                continue
            current = {pin: circuit.value(inputs[pin]) for pin in (first, second)}
            results = {}
            for a, b in itertools.product((0, mask), repeat=2):
                results[(a, b)] = ~(circuit.compute(gate, {first: a, second: b}) ^ required) & mask
            need = care & (circuit.compute(gate) ^ required)
            value_first = current[first]
            value_second = current[second]
            for a, b in itertools.product((0, mask), repeat=2):
                rows = need & results[(a, b)]
                value_first = value_first & ~rows | (a & rows)
                value_second = value_second & ~rows | (b & rows)
                need &= ~rows
            if need:
                continue
            for moves_first in self.fix(inputs[first], value_first, care, level + 1):
                self.apply(moves_first)
                found = next(self.fix(inputs[second], value_second, care, level + 1), None)
                self.undo(moves_first)
                if found is not None:
                    yield moves_first + found
                    break
        moves = self.spare(gate, required, care, banned)
        if moves is not None:
            yield moves


def write_outputs(args, old, registers, resolved, spares_used):
    """The edit list as JSON and Tcl, and the routed netlist with the moves, for the equivalence proof."""
    Path(args.json).write_text(json.dumps({"registers": registers, "moves": resolved, "spares": spares_used},
                                          indent=1) + "\n")
    with open(args.tcl, "w") as out:
        for spare in spares_used:
            out.write(f"eco_new_net {{{spare['net']}}}\n")
        for move in resolved:
            out.write(f"eco_move_pin {{{move['instance']}}} {move['pin']} {{{move['old_net']}}} {{{move['new_net']}}}\n")

    # the routed netlist with the moves, for the equivalence proof
    def verilog(name):
        return "\\" + plain(name) + " " if "\\" in name or not re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else name

    text = old.text
    for move in resolved:
        escaped = verilog(move["instance"]).rstrip()
        start = text.find(" " + escaped + " (")
        if start < 0:
            sys.exit(f"eco rewire: instance {move['instance']} not found in {args.old}")
        end = text.find(";", start)
        body = text[start:end]
        written = verilog(move["new_net"])
        changed, count = re.subn(r"(\.%s\()[^()]*(\))" % re.escape(move["pin"]),
                                 lambda m: m.group(1) + written + m.group(2), body)
        if count == 0 and not move["old_net"]:
            changed, count = body.replace("(", f"(.{move['pin']}({written}),\n    ", 1), 1
        if count != 1:
            sys.exit(f"eco rewire: pin {move['pin']} of {move['instance']} not found once")
        text = text[:start] + changed + text[end:]
    declarations = "".join(f" wire {verilog(spare['net'])};\n" for spare in spares_used)
    first_wire = text.find("\n wire ")
    text = text[:first_wire + 1] + declarations + text[first_wire + 1:]
    Path(args.patched).write_text(text)
    print(f"eco rewire: {len(resolved)} pin moves for {len(registers)} registers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the cells' places")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--points", required=True, help="compare points that differ")
    parser.add_argument("--depth", type=int, default=6)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--patched", required=True, help="the routed netlist with the moves, for the proof")
    parser.add_argument("--apply", help="take the edits of this edit list (edits.json) in place of the search")
    args = parser.parse_args()

    library = Library(args.lef, args.liberty)
    old = Netlist(args.old, library)
    if args.apply:
        edits = json.load(open(args.apply))
        missing = [move["instance"] for move in edits["moves"] if move["instance"] not in old.cells]
        if missing:
            sys.exit(f"eco rewire: {args.apply} moves pins of {missing[0]}, which {args.old} lacks")
        write_outputs(args, old, edits["registers"], edits["moves"], edits["spares"])
        print(f"eco rewire: {len(edits['moves'])} pin moves for {len(edits['registers'])} registers, from {args.apply}")
        return
    new = Netlist(args.new, library)
    by_plain = {plain(name): name for name in old.cells}
    new_by_plain = {plain(name): name for name in new.cells}
    registers = []
    for point in read_points(args.points):
        register, _, what = point.rpartition(":")
        if what != "data" or register not in by_plain or register not in new_by_plain:
            sys.exit(f"eco rewire: point {point} is not the next state of a register of both netlists")
        registers.append(register)
    if not registers:
        sys.exit("eco rewire: no compare point differs")

    old_signatures = Signatures(old, plain)
    new_signatures = Signatures(new, plain)
    data = {}
    for name in registers:
        old_name, new_name = by_plain[name], new_by_plain[name]
        if "D" not in old.pins[old_name] or "D" not in new.pins[new_name]:
            sys.exit(f"eco rewire: register {name} has no D pin in both netlists")
        data[name] = (old.pins[old_name]["D"], new_signatures.value(new.pins[new_name]["D"]))

    locations = def_locations(args.def_path)
    ties = {0: [], 1: []}
    for name, cell in old.cells.items():
        if cell in ("sg13g2_tielo", "sg13g2_tiehi") and plain(name) in locations:
            x, y, _ = locations[plain(name)]
            ties[1 if cell == "sg13g2_tiehi" else 0].append((x, y))

    spares = {name: locations[plain(name)][:2] + (cell,) for name, cell in old.cells.items()
               if plain(name).startswith("spare_") and cell in SPARE_KINDS and plain(name) in locations}

    # The registers of the differing registers' module are held to their own logic while the
    # search rewires nets that they share.
    prefix = registers[0].split(".")[0] + "."
    guards = {}
    for name in sorted(old.sequential()):
        if plain(name).startswith(prefix) and plain(name) not in data and "D" in old.pins[name]:
            guards[plain(name)] = old.pins[name]["D"]
    targets = Circuit(old, old_signatures, [net for net, _ in data.values()])
    pool = sorted({net for gate in targets.gates for net in targets.inputs(gate).values()} | set(CONSTANTS))
    circuit = Circuit(old, old_signatures, [net for net, _ in data.values()] + list(guards.values()))
    for name, net in guards.items():
        guards[name] = (net, circuit.value(net))
    rectifier = Rectifier(circuit, locations, ties, pool, args.depth, spares)
    rectifier.guards = [net for net, _ in guards.values()]

    def intact(done):
        wrong = [name for name in done if circuit.value(data[name][0]) != data[name][1]]
        wrong += [name for name, (net, value) in guards.items() if circuit.value(net) != value]
        return wrong

    actions = []
    done = []
    def group(name):
        return re.sub(r"\[\d+\]", "", name)

    for name in registers:
        net, target = data[name]
        rectifier.guards = [each for each, _ in guards.values()] + \
            [data[other][0] for other in registers if group(other) != group(name)]
        tried = 0
        for found in rectifier.fix(net, target, circuit.mask):
            tried += 1
            rectifier.apply(found)
            if circuit.value(net) == target and not intact(done):
                break
            rectifier.undo(found)
            if tried >= 50:
                break
        else:
            found = None
        if found is None or circuit.value(net) != target:
            sys.exit(f"eco rewire: no edits found for {name} ({tried} candidates tried)")
        actions += found
        done.append(name)
        print(f"eco rewire: {name}: {len(found)} edits, candidate {tried}", flush=True)
    wrong = intact(done)
    if wrong:
        sys.exit(f"eco rewire: {len(wrong)} registers differ after the edits, {wrong[0]} first")

    # constants come from the nearest tie cell of their value
    resolved = []
    created = [action for action in actions if action[0] == "spare"]
    for _, gate, pin, net in (action for action in actions if action[0] == "move"):
        if net in CONSTANTS:
            here = locations[plain(gate)]
            value = CONSTANTS[net]
            cell = "sg13g2_tiehi" if value else "sg13g2_tielo"
            best = min((abs(here[0] - locations[plain(name)][0]) + abs(here[1] - locations[plain(name)][1]), name)
                       for name, each in old.cells.items() if each == cell and plain(name) in locations)
            tie = best[1]
            net = old.pins[tie][library.output_pins(cell)[0]]
        resolved.append({"instance": gate, "pin": pin, "old_net": old.pins[gate].get(pin, ""), "new_net": net,
                         "cell": old.cells[gate]})
    spares_used = [{"spare": spare, "cell": cell, "net": out, "x_um": spares[spare][0] / 1000,
                    "y_um": spares[spare][1] / 1000} for _, spare, cell, out in created]
    write_outputs(args, old, registers, resolved, spares_used)


if __name__ == "__main__":
    main()
