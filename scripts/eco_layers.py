#!/usr/bin/env python3
"""Routed nets and wiring of two DEFs compared layer by layer: which nets and which masks an ECO changed."""

import argparse
import re
import sys
from collections import defaultdict

def read_vias(path):
    """Cut and metal layers of each via that the DEF defines; the LEF's vias come from --lef."""
    vias = {}
    name = None
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0].upper() == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = set()
            elif name and words[0] == "LAYER":
                vias[name].add(words[1])
            elif name and words[:2] == ["END", name]:
                name = None
    return vias


def def_vias(path):
    vias = defaultdict(set)
    inside = False
    name = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("VIAS "):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    name = match.group(1)
                for layer in re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", line):
                    vias[name].add(layer)
                match = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
                if match:
                    vias[name].update(match.groups())
    return vias


def path_length(points):
    length = 0
    previous = None
    for point in points:
        x, y = point.strip("()").split()[:2]
        if previous is not None:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            length += abs(x - previous[0]) + abs(y - previous[1])
        else:
            x, y = int(x), int(y)
        previous = (x, y)
    return length


def wiring(path, vias):
    """Per net, the set of (layer, shape) of its regular wiring and its length, and per layer the special wiring."""
    nets = {}
    lengths = defaultdict(int)
    special = defaultdict(set)
    section = None
    current = None
    text = []

    def close():
        if current is None:
            return
        statement = " ".join(text).replace(";", " ")
        shapes = defaultdict(set)
        for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", statement)[1:]:
            words = part.split()
            if not words:
                continue
            layer = words[0]
            body = " ".join(words[1:]).split("+")[0].strip()
            tokens = re.findall(r"\([^)]*\)|\S+", body)
            points = [token for token in tokens if token.startswith("(")]
            names = [token for token in tokens if not token.startswith("(") and not re.fullmatch(r"-?\d+", token)
                     and token not in ("RECT", "MASK", "VIRTUAL", "STYLE", "SHAPE")]
            if re.search(r"\bRECT\b", body):
                shapes[layer].add("rect " + body)
            elif len(points) > 1 or not names:
                shapes[layer].add(body)
                if section == "NETS":
                    lengths[current] += path_length(points)
            for via in names:
                for via_layer in vias.get(via, {via}):
                    shapes[via_layer].add(f"{via} {points[-1] if points else ''}")
        if section == "NETS":
            nets[current] = shapes
        else:
            for layer, items in shapes.items():
                special[layer] |= {f"{current} {item}" for item in items}

    with open(path) as lines:
        for line in lines:
            if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                section = line.split()[0]
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                close()
                current = None
                section = None
                continue
            if section is None:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                close()
                current = match.group(1)
                text = [line.strip()]
            else:
                text.append(line.strip())
    return nets, special, lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    vias = {}
    for path in args.lef:
        vias.update(read_vias(path))
    vias_start = dict(vias)
    vias_start.update(def_vias(args.start))
    vias_final = dict(vias)
    vias_final.update(def_vias(args.final))
    start, start_special, start_length = wiring(args.start, vias_start)
    final, final_special, final_length = wiring(args.final, vias_final)
    if not start or not final:
        sys.exit("eco layers: no NETS section read")

    changed = defaultdict(set)
    rerouted = []
    for net in sorted(set(start) | set(final)):
        before = start.get(net, {})
        after = final.get(net, {})
        layers = {layer for layer in set(before) | set(after) if before.get(layer, set()) != after.get(layer, set())}
        if layers:
            rerouted.append((net, sorted(layers)))
            for layer in layers:
                changed[layer].add(net)
    special_changed = sorted(layer for layer in set(start_special) | set(final_special)
                             if start_special.get(layer) != final_special.get(layer))
    with open(args.report, "w") as out:
        before = sum(start_length[net] for net, _ in rerouted) / 1000
        after = sum(final_length[net] for net, _ in rerouted) / 1000
        out.write(f"nets whose wiring differs: {len(rerouted)}, {before:.1f} um of wire before and {after:.1f} um after\n")
        for layer in sorted(changed):
            out.write(f"layer {layer}: {len(changed[layer])} nets\n")
        out.write(f"special wiring differs on: {', '.join(special_changed) or 'none'}\n")
        for net, layers in rerouted:
            out.write(f"net {net} {' '.join(layers)}\n")
    before = sum(start_length[net] for net, _ in rerouted) / 1000
    after = sum(final_length[net] for net, _ in rerouted) / 1000
    print(f"eco layers: {len(rerouted)} nets rerouted ({before:.0f} um of wire before, {after:.0f} um after), on {', '.join(sorted(changed)) or 'no layer'}; "
          f"special wiring differs on {', '.join(special_changed) or 'no layer'}")


if __name__ == "__main__":
    main()
