#!/usr/bin/env python3

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TOLERANCE = 0.001

CLASSES = ["clock network", "sequential", "macros", "combinational logic", "repair buffers", "hold buffers",
           "reset tree", "spare cells", "tie, fill, tap and antenna"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
PARTS = {"u_interpolator": [("multipliers", "u_interpolator.g_tap"),
                            ("adder trees", "u_interpolator.u_adder_tree_")]}

PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tie|tap)")
SEQUENTIAL = re.compile(r"^sg13g2_\w*df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
DELAY = re.compile(r"^sg13g2_dlygate")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|fanout|load_slew|split|max_cap|max_length|wire|input|output)\d+$")
RESET_TREE = re.compile(r"rst\w*_(root|half|trunk|leaf|drop)\d+$")
CLOCK_NAME = re.compile(r"^(clkbuf_|early_clock|late_clock|eco_clock_|balance|root_delay)|clock\w*trunk|clk\w*_drop")
SPARE = re.compile(r"^spare_")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1"}


def fail(message):
    sys.exit(f"power breakdown: {message}")


def need(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path


def read_report(run):
    report = json.loads(need(run / "report.json").read_text())
    figures = report.get("figures", {})
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{run / 'report.json'} has no figure {name}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return report, figures, notes


def read_instances(path):
    rows = {}
    with open(need(path)) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read {line.rstrip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-9):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(need(path)), 1):
        match = pattern.match(line.rstrip("\n"))
        if match:
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
        elif line.startswith("foreach {objects setter}"):
            break
        else:
            fail(f"{path}:{number}: cannot read {line.rstrip()!r}")
    return activity


def load_config(path):
    """The configuration with its included files, whose keys add up as sign-off reads them."""
    config = tomllib.loads(need(path).read_text())
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for key, value in load_config(ROOT / name).items():
            config.setdefault(key, value)
    return config


def read_window(run, config):
    power = config.get("power")
    if not power or "workload" not in power:
        fail("the configuration has no [power] workload")
    # a run of the power check alone has only the activity run's log
    log = run / "bench" / f"run.{power['workload']}.log"
    if not log.exists():
        log = need(run / "activity" / "run.log")
    figures = {}
    for line in open(log):
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = float(words[2])
    window = []
    for key in ("from_ns", "to_ns"):
        value = power.get(key)
        if isinstance(value, str):
            if value not in figures:
                fail(f"{log} prints no FIGURE {value}")
            value = figures[value]
        if not isinstance(value, (int, float)):
            fail(f"the configuration's [power] has no {key}")
        window.append(float(value))
    if window[1] <= window[0]:
        fail(f"the power window {window} is empty")
    return window


def liberty_paths(run):
    script = need(run / "power" / "power.tcl").read_text()
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", script)
    if not match:
        fail(f"{run / 'power' / 'power.tcl'} names no Liberty files")
    return [Path(path) for path in re.findall(r'"([^"]+)"', match[1])]


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in open(need(path)):
            match = re.match(r'\s*(cell|pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)', line)
            if match:
                if match[1] == "cell":
                    cell = cells.setdefault(match[2], {})
                    pin = None
                elif cell is not None:
                    pin = match[2].split("[")[0]
                    cell.setdefault(pin, {})
                continue
            match = re.match(r'\s*(direction|clock)\s*:\s*"?(\w+)"?', line)
            if match and cell is not None and pin:
                cell[pin][match[1]] = match[2]
    return cells


def read_netlist(path, liberty):
    instances = {}
    drivers = {}
    sinks = defaultdict(list)
    for statement in need(path).read_text().split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in KEYWORDS:
            continue
        match = re.fullmatch(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*", statement, re.S)
        if not match:
            fail(f"{path}: cannot read {statement.strip()[:80]!r}")
        cell, name, body = match[1], match[2].lstrip("\\"), match[3]
        if cell not in liberty:
            fail(f"{path}: cell {cell} of {name} is in no Liberty file")
        pins = []
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            direction = liberty[cell].get(pin, {}).get("direction")
            if direction is None:
                fail(f"{path}: {cell} has no pin {pin}")
            for net in nets.strip("{} \n").split(","):
                net = net.strip().lstrip("\\")
                if not net:
                    continue
                pins.append((pin, direction, net))
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))
        instances[name] = (cell, pins)
    return instances, drivers, sinks


def is_clock_pin(liberty, cell, pin):
    if liberty[cell].get(pin, {}).get("clock") == "true":
        return True
    return not cell.startswith("sg13g2_") and re.fullmatch(r"[A-Z]_CLK", pin) is not None


def trace_clocks(instances, drivers, liberty):
    members = {}
    pending = [net for cell, pins in instances.values() for pin, direction, net in pins
               if direction == "input" and is_clock_pin(liberty, cell, pin)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name = drivers[net][0]
        cell, pins = instances[name]
        gate = CLOCK_GATE.match(cell)
        if not (gate or BUFFER.match(cell)):
            continue
        members[name] = [net for pin, direction, net in pins
                         if direction == "input" and (pin == "CLK" or not gate)][0]
        pending.append(members[name])
    roots = {}
    for name in members:
        chain = [name]
        net = members[name]
        while net in drivers and drivers[net][0] in members and drivers[net][0] not in chain:
            chain.append(drivers[net][0])
            net = members[chain[-1]]
        for member in chain:
            roots[member] = net
    return roots


def classify(name, cell, clock):
    if not cell.startswith("sg13g2_"):
        return "macros"
    if PHYSICAL.match(cell):
        return "tie, fill, tap and antenna"
    if SPARE.match(name):
        return "spare cells"
    if name in clock or CLOCK_GATE.match(cell):
        return "clock network"
    if SEQUENTIAL.match(cell):
        return "sequential"
    if HOLD.match(name) or DELAY.match(cell):
        return "hold buffers"
    if RESET_TREE.search(name):
        return "reset tree"
    if REPAIR.match(name):
        return "repair buffers"
    return "combinational logic"


def named_unit(name, kind):
    if "." in name:
        unit = name.split(".")[0]
    elif kind == "macros":
        unit = name
    elif kind == "sequential":
        unit = "top level"
    else:
        return None
    for part, prefix in PARTS.get(unit, []):
        if name.startswith(prefix):
            return (unit, part)
    return (unit, "other" if unit in PARTS else "")


def walk(start, step, units, blocked, limit=200000):
    frontier = [start]
    seen = {start}
    while frontier:
        votes = Counter()
        following = []
        for name in frontier:
            for other in step(name):
                if other in seen:
                    continue
                seen.add(other)
                if other in units:
                    votes[units[other]] += 1
                elif other not in blocked:
                    following.append(other)
        if votes:
            return votes.most_common(1)[0][0]
        if len(seen) > limit:
            return None
        frontier = following
    return None


def attribute(instances, drivers, sinks, units, kinds, clock):
    outputs = {name: [net for pin, direction, net in pins if direction == "output"]
               for name, (cell, pins) in instances.items()}
    inputs = {name: [net for pin, direction, net in pins if direction != "output"]
              for name, (cell, pins) in instances.items()}

    def forward(name):
        return [sink for net in outputs[name] for sink, pin in sinks.get(net, [])]

    def backward(name):
        return [drivers[net][0] for net in inputs[name] if net in drivers]

    blocked = {name for name in instances if name in clock or kinds[name] in ("spare cells", "reset tree")}
    found = {}
    ways = {}
    for name in instances:
        if name in units or name in blocked or not outputs[name]:
            continue
        unit = walk(name, forward, units, blocked)
        ways[name] = "forward"
        if unit is None:
            unit = walk(name, backward, units, blocked)
            ways[name] = "backward"
        if unit is None:
            ways[name] = "none"
        else:
            found[name] = unit
    return found, ways


def partition_power(rows, run, notes, override):
    powers = {}
    for name, (cell, values) in rows.items():
        if cell.startswith("sg13g2_") or cell.startswith("RM_IHPSG13") or values[3] != 0.0:
            continue
        note = [text for text in notes if re.match(rf"each {re.escape(cell)} counts with the ", text)]
        if not note:
            continue
        if cell not in powers:
            folder = Path(override) if override else run.parent / cell
            value = read_report(folder)[1]["power_mw"]
            stated = float(re.search(r"with the ([0-9.]+) mW", note[0])[1])
            if abs(stated - value) > 0.006:
                fail(f"{folder} gives {value:.3f} mW, and sign-off counted {cell} with {stated} mW")
            powers[cell] = value
    return powers


def number(value, digits=3):
    return f"{value:,.{digits}f}"


def table(caption, headers, rows, out):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        text = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        return ("   " + "  ".join(text)).rstrip()

    print(f".. table:: {caption}\n", file=out)
    print(rule, file=out)
    print(line(cells[0]), file=out)
    print(rule, file=out)
    for row in cells[1:]:
        print(line(row), file=out)
    print(rule + "\n", file=out)


def label(unit, part=""):
    if not part:
        return f"``{unit}``"
    prefixes = dict(PARTS.get(unit, []))
    return f"``{prefixes[part]}*`` ({part})" if part in prefixes else f"``{unit}`` (other)"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class, unit, memory and register.")
    parser.add_argument("run", help="the sign-off run folder")
    parser.add_argument("--config", help="the sign-off configuration (default signoff/<run folder>.toml)")
    parser.add_argument("--netlist", help="Verilog netlist of the layout (default layout/final.v in the run)")
    parser.add_argument("--partition-run", help="sign-off run of the partition placed at this level "
                        "(default the run folder named after its cell, beside this one)")
    parser.add_argument("--needed", action="append", default=[], metavar="MEMORY_KIND=PER_SECOND",
                        help="accesses per second that the function needs, such as fifo_write=125e6")
    parser.add_argument("-o", "--output", help="write the tables here instead of to stdout")
    args = parser.parse_args()

    run = Path(args.run)
    config_path = Path(args.config) if args.config else ROOT / "signoff" / f"{run.name}.toml"
    config = load_config(config_path)
    report, figures, notes = read_report(run)
    rows = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    window = read_window(run, config)
    liberty = read_liberty(liberty_paths(run))
    instances, drivers, sinks = read_netlist(Path(args.netlist) if args.netlist else run / "layout" / "final.v",
                                             liberty)

    needed = {}
    for item in args.needed:
        key, _, value = item.partition("=")
        try:
            needed[key] = float(value)
        except ValueError:
            fail(f"--needed {item}: give MEMORY_KIND=PER_SECOND")

    # every instance with pins must be in the netlist
    for name, (cell, values) in rows.items():
        if name not in instances and not PHYSICAL.match(cell):
            fail(f"{name} ({cell}) is in instances.tsv, and not in the netlist")
        if name in instances and instances[name][0] != cell:
            fail(f"{name} is a {cell} in instances.tsv, and a {instances[name][0]} in the netlist")
    missing = [name for name in instances if name not in rows]
    if missing:
        fail(f"{len(missing)} netlist instances are not in instances.tsv, such as {missing[0]}")

    clock = trace_clocks(instances, drivers, liberty)
    partitions = partition_power(rows, run, notes, args.partition_run)
    power = {name: values[3] * 1e3 + partitions.get(cell, 0.0) for name, (cell, values) in rows.items()}
    kinds = {name: classify(name, cell, clock) for name, (cell, values) in rows.items()}

    # classes
    total = figures["power_mw"]
    count = Counter(kinds.values())
    by_class = Counter()
    for name, value in power.items():
        by_class[kinds[name]] += value
    summed = sum(by_class.values())
    if abs(summed - total) > TOLERANCE * total:
        fail(f"the classes add up to {summed:.4f} mW, and sign-off gives {total:.4f} mW")

    out = open(args.output, "w") if args.output else sys.stdout
    print(f"Run ``{report.get('name', run.name)}``, window {window[0]:.0f} to {window[1]:.0f} ns "
          f"({(window[1] - window[0]) / 1e3:.2f} us), {total:.3f} mW in all, which the classes match within "
          f"{100 * TOLERANCE:g} %.\n", file=out)
    class_rows = [[name, count[name], number(by_class[name]), number(100 * by_class[name] / total, 1)]
                  for name in CLASSES]
    class_rows.append(["total", sum(count.values()), number(summed), number(100 * summed / total, 1)])
    table("Power by class", ["Class", "Cells", "mW", "Share %"], class_rows, out)

    grouped = Counter()
    for name, (cell, values) in rows.items():
        if not cell.startswith("sg13g2_"):
            grouped["macro"] += power[name]
        elif name in clock or CLOCK_GATE.match(cell):
            grouped["clock"] += power[name]
        elif SEQUENTIAL.match(cell) or re.match(r"sg13g2_dl[hl]", cell):
            grouped["sequential"] += power[name]
        else:
            grouped["combinational"] += power[name]
    sums = [sum(values[column] for cell, values in rows.values()) * 1e3 for column in range(3)]
    compare = [["clock", "clock_power_mw"], ["sequential", "sequential_power_mw"],
               ["macro", "macro_power_mw"], ["combinational", "combinational_power_mw"]]
    compare_rows = [[group, number(figures[figure]), number(grouped[group]),
                     number(grouped[group] - figures[figure])] for group, figure in compare]
    for index, kind in enumerate(["internal", "switching", "leakage"]):
        figure = figures[f"{kind}_power_mw"]
        compare_rows.append([f"{kind} (cells of this level)", number(figure, 4), number(sums[index], 4),
                             number(sums[index] - figure, 4)])
    table("Sign-off's own groups beside the cells regrouped by its rule", ["Group", "Sign-off mW", "Cells mW",
          "Difference"], compare_rows, out)
    print("Sign-off's combinational group also holds the repair, hold, reset tree, tie and spare cells.\n",
          file=out)
    odd = sorted(name for name in rows if CLOCK_NAME.search(name) and name not in clock
                 and not PHYSICAL.match(rows[name][0]))
    if odd:
        print(f"{len(odd)} cells have clock tree names and drive no clock pin, such as ``{odd[0]}``.\n", file=out)

    # units
    units = {}
    for name in instances:
        unit = named_unit(name, kinds[name])
        if unit:
            units[name] = unit
    found, ways = attribute(instances, drivers, sinks, units, kinds, clock)
    unit_named = Counter()
    unit_found = Counter()
    unit_cells = Counter()
    shared = Counter()
    for name, value in power.items():
        if name in units:
            unit_named[units[name]] += value
            unit_cells[units[name]] += 1
        elif name in found:
            unit_found[found[name]] += value
            unit_cells[found[name]] += 1
        elif kinds[name] in ("clock network", "reset tree", "spare cells"):
            shared[kinds[name]] += value
        elif name not in instances or name not in ways:
            shared["cells without outputs"] += value
        else:
            shared["unattributed"] += value
    whole_named = Counter()
    whole_found = Counter()
    whole_cells = Counter()
    for key in set(unit_named) | set(unit_found):
        whole_named[key[0]] += unit_named[key]
        whole_found[key[0]] += unit_found[key]
        whole_cells[key[0]] += unit_cells[key]
    unit_rows = []
    for unit in sorted(whole_cells, key=lambda unit: -(whole_named[unit] + whole_found[unit])):
        entries = [((unit, ""), whole_named[unit], whole_found[unit], whole_cells[unit])]
        if unit in PARTS:
            keys = [(unit, part) for part, prefix in PARTS[unit]] + [(unit, "other")]
            entries += [(key, unit_named[key], unit_found[key], unit_cells[key]) for key in keys]
        for key, named, attributed, cells in entries:
            value = named + attributed
            unit_rows.append([label(*key), cells, number(named), number(attributed), number(value),
                              number(100 * value / total, 1)])
    for name in ["clock network", "reset tree", "spare cells", "cells without outputs", "unattributed"]:
        if shared[name]:
            unit_rows.append([name, "", "", "", number(shared[name]), number(100 * shared[name] / total, 1)])
    unit_total = sum(unit_named.values()) + sum(unit_found.values()) + sum(shared.values())
    unit_rows.append(["total", "", "", "", number(unit_total), number(100 * unit_total / total, 1)])
    table("Power by unit", ["Unit", "Cells", "Named mW", "Attributed mW", "mW", "Share %"], unit_rows, out)
    way_count = Counter(ways.values())
    way_power = Counter()
    for name, way in ways.items():
        way_power[way] += power[name]
    print(f"Cells without a unit in their name are given the unit of the first named cells that their outputs "
          f"reach (the most common one where several are reached at the same depth): "
          f"{way_count['forward']} cells ({way_power['forward']:.3f} mW) forward, "
          f"{way_count['backward']} cells "
          f"({way_power['backward']:.3f} mW) backward to their drivers where nothing named is reached, and "
          f"{way_count['none']} cells ({way_power['none']:.3f} mW) stay unattributed. "
          f"Clock network, reset tree and spare cells are not split.\n", file=out)

    # memories
    memory_rows = []
    used = set()
    seconds = (window[1] - window[0]) * 1e-9
    for name, (cell, values) in sorted(rows.items()):
        ports = sorted(pin[0] for pin in liberty.get(cell, {}) if re.fullmatch(r"[A-Z]_MEN", pin))
        if not ports:
            continue
        memory = name.split(".")[0].removeprefix("u_")
        rates = {"read": [], "write": []}
        for port in ports:
            pins = {}
            for pin in ("CLK", "MEN", "WEN", "REN", "BIST_EN"):
                key = f"{name}.{port}_{pin}"
                if key not in activity:
                    fail(f"activity.tcl has no {key}")
                pins[pin] = activity[key]
            if pins["BIST_EN"][1] != 0.0:
                fail(f"{key} is high for a share of {pins['BIST_EN'][1]} of the window")
            frequency = pins["CLK"][0] / 2
            writes = frequency * min(pins["MEN"][1], pins["WEN"][1])
            reads = max(0.0, frequency * min(pins["MEN"][1], pins["REN"][1]) - writes)
            rates["read"].append((port, frequency, reads))
            rates["write"].append((port, frequency, writes))
        for kind, entries in rates.items():
            key = f"{memory}_{kind}"
            used.add(key)
            active = [entry for entry in entries if entry[2] > 0]
            rate = sum(entry[2] for entry in active)
            wanted = needed.get(key)
            memory_rows.append([f"``{name}``", kind, "+".join(entry[0] for entry in active) or "none",
                                " ".join(number(entry[1] / 1e6, 2) for entry in active),
                                number(rate / 1e6, 2), f"{rate * seconds:,.0f}",
                                "" if wanted is None else number(wanted / 1e6, 2),
                                "" if wanted is None else f"{wanted * seconds:,.0f}",
                                number(values[3] * 1e3)])
    unknown = sorted(set(needed) - used)
    if unknown:
        fail(f"--needed names no memory and kind: {', '.join(unknown)} (known: {', '.join(sorted(used))})")
    if memory_rows:
        table("Memory accesses in the window", ["Memory", "Kind", "Port", "Clock MHz", "Accesses per us",
              "Accesses in window", "Needed per us", "Needed in window", "Macro mW"], memory_rows, out)
        print("Accesses are the port clock frequency times the share of the window in which the memory enable "
              "and the write enable (for a write) or the read enable with the write enable low (for a read) are "
              "high, taking the lower of the two duties, which is exact where one of the enables is held.\n",
              file=out)
    else:
        print("No SRAM is placed at this level.\n", file=out)

    # flops
    flop_count = Counter()
    flop_power = Counter()
    for name in rows:
        if kinds[name] == "sequential":
            flop_count[units[name]] += 1
            flop_power[units[name]] += power[name]
    flop_rows = [[label(*key), flop_count[key], number(flop_power[key]),
                  number(1e3 * flop_power[key] / flop_count[key], 2)]
                 for key in sorted(flop_count, key=lambda key: -flop_power[key])]
    flops = sum(flop_count.values())
    flop_rows.append(["total", flops, number(sum(flop_power.values())),
                      number(1e3 * sum(flop_power.values()) / max(flops, 1), 2)])
    table("Flops by unit", ["Unit", "Flops", "mW", "Mean uW"], flop_rows, out)
    if partitions:
        print("The flops of a placed partition are counted in its own run.\n", file=out)

    # clock tree
    tree = defaultdict(lambda: [0, 0.0, 0, 0, 0, 0.0])
    for name, root in clock.items():
        cell, pins = instances[name]
        entry = tree[root]
        if CLOCK_GATE.match(cell):
            entry[4] += 1
            entry[5] += power[name]
            continue
        entry[0] += 1
        entry[1] += power[name]
        loads = [sink for pin, direction, net in pins if direction == "output" for sink, _ in sinks.get(net, [])]
        if any(load not in clock for load in loads):
            entry[2] += 1
            entry[3] += len(loads)
    tree_rows = [[f"``{root}``", entry[0], number(entry[1]), entry[2],
                  number(entry[3] / entry[2], 1) if entry[2] else "", entry[4], number(entry[5])]
                 for root, entry in sorted(tree.items())]
    table("Clock tree by root", ["Root", "Buffers", "Buffer mW", "Leaf buffers", "Mean leaf fanout", "Gates",
          "Gate mW"], tree_rows, out)
    print("A leaf buffer drives at least one pin outside the tree, and its fanout counts every pin it drives.",
          file=out)
    if out is not sys.stdout:
        out.close()


if __name__ == "__main__":
    main()
