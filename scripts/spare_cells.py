#!/usr/bin/env python3

import argparse
import collections
import re
import sys


# direction of every signal pin, by cell and pin
def lef_pins(paths):
    pins = {}
    for path in paths:
        cell = pin = None
        direction = use = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    pins.setdefault(cell, {})
                elif words[0] == "PIN" and cell:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            pins[cell][pin] = direction
                        pin = None
                    elif cell and words[1] == cell:
                        cell = None
    return pins


# statements of one DEF section, each as one string
def def_statements(path, section):
    statements = []
    inside = False
    current = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == section
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                break
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                statements.append(" ".join(current))
                current = []
    if not inside:
        raise SystemExit(f"{path}: no {section} section")
    return statements


def main():
    parser = argparse.ArgumentParser(
        description="Count the spare cells of a DEF, and check that each has its inputs on its own tie nets, "
        "which reach no clock, scan or functional pin, and its outputs unconnected.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for pin directions")
    parser.add_argument("--tie-cells", nargs="+", required=True, help="tie-low and tie-high cells")
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    pins = lef_pins(args.lef)

    masters = {}
    for statement in def_statements(args.def_file, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if match:
            masters[match.group(1)] = match.group(2)
    spares = {name: master for name, master in masters.items() if name.startswith(args.prefix)}
    if not spares:
        print(f"spares: none named {args.prefix}* in {args.def_file}")
        return 1

    # connections, up to the first property or wire
    net_of = {}
    members = {}
    kinds = {}
    for statement in def_statements(args.def_file, "NETS"):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            continue
        net = match.group(1)
        head = statement[match.end():].split(" + ")[0]
        members[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        kind = re.search(r"\+\s+USE\s+(\S+)", statement)
        kinds[net] = kind.group(1) if kind else "SIGNAL"
        for inst, pin in members[net]:
            net_of[(inst, pin)] = net

    faults = []
    counts = collections.Counter()
    clusters = set()
    ties = 0
    for name, master in sorted(spares.items()):
        if master not in pins:
            faults.append(f"{name}: cell {master} is in no LEF")
            continue
        clusters.add(name[len(args.prefix):].split("_")[0])
        if master in args.tie_cells:
            ties += 1
            for pin, direction in pins[master].items():
                net = net_of.get((name, pin))
                if net is None:
                    faults.append(f"{name}: {pin} drives nothing")
                    continue
                for inst, other in members[net]:
                    if inst == name:
                        continue
                    if inst == "PIN" or not inst.startswith(args.prefix) or masters.get(inst) in args.tie_cells:
                        faults.append(f"{name}: {net} reaches {inst}/{other}, which is no spare input")
            continue
        counts[master] += 1
        for pin, direction in pins[master].items():
            net = net_of.get((name, pin))
            if direction == "OUTPUT":
                if net is not None and len(members[net]) > 1:
                    faults.append(f"{name}: output {pin} is connected to {net}")
                continue
            if net is None:
                faults.append(f"{name}: input {pin} is unconnected")
                continue
            drivers = [inst for inst, _ in members[net] if masters.get(inst) in args.tie_cells]
            if kinds[net] != "SIGNAL":
                faults.append(f"{name}: {pin} is on {kinds[net].lower()} net {net}")
            elif len(drivers) != 1 or not drivers[0].startswith(args.prefix):
                faults.append(f"{name}: {pin} is on {net}, which no spare tie cell drives alone")

    mix = ", ".join(f"{master} {count}" for master, count in sorted(counts.items()))
    print(f"spares: {sum(counts.values())} cells in {len(clusters)} clusters ({mix}), {ties} tie cells")
    for fault in faults:
        print(f"spares: {fault}")
    if faults:
        print(f"spares: {len(faults)} faults")
        return 1
    print("spares: every input tied, no output connected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
