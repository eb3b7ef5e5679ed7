#!/usr/bin/env python3
"""Pin map of the routed top by interface, from its DEF, checked against the technology LEF."""

import argparse
import csv
import os
import re
import sys

# interface of each port, first match wins
INTERFACES = [
    ("Converter inputs", r"adc_clk\d|adc_rst\d_n|adc\d_(i|q|valid)"),
    ("Equalizer outputs", r"eq_data\d|eq_valid"),
    ("Core clock and reset", r"core_clk|core_rst_n"),
    ("Register port", r"cfg_clk|cfg_rst_n|reg_\w+"),
    ("Test", r"scan_en|test_mode|scan_in|scan_out"),
]

# Positions further apart than this along the edge start a new row, so that
# a bus split over the partitions shows one row for each group of pins.
GROUP_GAP_UM = 100.0

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class PinMapError(Exception):
    pass


def routing_layers(paths):
    layers = set()
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
            elif name and words[:2] == ["TYPE", "ROUTING"]:
                layers.add(name)
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                name = None
    if not layers:
        raise PinMapError(f"no routing layer in {', '.join(paths)}")
    return layers


def read_pins(path):
    units = None
    die = None
    records = []
    record = None
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "PINS":
            inside = True
        elif inside and words[:2] == ["END", "PINS"]:
            break
        elif inside:
            if words[0] == "-":
                record = []
            record.extend(words)
            if words[-1] == ";":
                records.append(record)
                record = None
    if units is None or die is None:
        raise PinMapError(f"{path} has no UNITS or DIEAREA")
    if not records:
        raise PinMapError(f"{path} has no PINS")
    die = tuple(value / units for value in die)
    return die, [parse_pin(words, units) for words in records]


def parse_pin(words, units):
    pin = {"name": words[1], "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT" or (word == "LAYER" and port is None):
            port = {"shapes": [], "origin": None}
            pin["ports"].append(port)
        if word == "LAYER":
            layer = words[index + 1]
            # skip MASK, SPACING or DESIGNRULEWIDTH and their values
            start = words.index("(", index)
            numbers = [int(value) for value in words[start:start + 8] if re.fullmatch(r"-?\d+", value)]
            port["shapes"].append((layer, numbers))
        elif word in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise PinMapError(f"pin {pin['name']} is placed with no shape")
            x, y = int(words[index + 2]), int(words[index + 3])
            port["origin"] = (x, y, words[index + 5])
        index += 1
    if not pin["ports"] or any(not port["shapes"] for port in pin["ports"]):
        raise PinMapError(f"pin {pin['name']} has no shape")
    if any(port["origin"] is None for port in pin["ports"]):
        raise PinMapError(f"pin {pin['name']} is not placed")

    pin["shapes"] = []
    for port in pin["ports"]:
        x, y, orientation = port["origin"]
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port["shapes"]:
            corners = [turn(x1, y1), turn(x2, y2)]
            xs = [x + cx for cx, _ in corners]
            ys = [y + cy for _, cy in corners]
            pin["shapes"].append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
    return pin


def interface_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for interface, pattern in INTERFACES:
        if re.fullmatch(pattern, base):
            return interface
    raise PinMapError(f"pin {name} belongs to no interface")


def edge_of(pin, die):
    left, bottom, right, top = die
    layers = {shape[0] for shape in pin["shapes"]}
    if len(layers) != 1:
        raise PinMapError(f"pin {pin['name']} has shapes on {', '.join(sorted(layers))}")
    x1 = min(shape[1] for shape in pin["shapes"])
    y1 = min(shape[2] for shape in pin["shapes"])
    x2 = max(shape[3] for shape in pin["shapes"])
    y2 = max(shape[4] for shape in pin["shapes"])
    sides = []
    if abs(y2 - top) < 1e-6:
        sides.append(("north", (x1 + x2) / 2))
    if abs(y1 - bottom) < 1e-6:
        sides.append(("south", (x1 + x2) / 2))
    if abs(x2 - right) < 1e-6:
        sides.append(("east", (y1 + y2) / 2))
    if abs(x1 - left) < 1e-6:
        sides.append(("west", (y1 + y2) / 2))
    if len(sides) != 1:
        raise PinMapError(f"pin {pin['name']} touches {len(sides)} edges of the die")
    side, position = sides[0]
    return side, layers.pop(), round(position, 3)


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def group_rows(rows):
    buses = {}
    for row in rows:
        base, bit = split_bit(row["port"])
        buses.setdefault((base, row["side"], row["layer"]), []).append((bit, row["position"]))
    groups = []
    for (base, side, layer), bits in buses.items():
        bits.sort(key=lambda item: item[1])
        run = [bits[0]]
        for bit in bits[1:]:
            if bit[1] - run[-1][1] > GROUP_GAP_UM:
                groups.append((base, side, layer, run))
                run = []
            run.append(bit)
        groups.append((base, side, layer, run))

    table = []
    for base, side, layer, run in groups:
        indices = sorted(bit for bit, _ in run if bit is not None)
        if indices and indices == list(range(indices[0], indices[-1] + 1)):
            label = f"{base}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"{base}[{indices[0]}]"
        elif indices:
            label = f"{base}[{','.join(str(index) for index in indices)}]"
        else:
            label = base
        low, high = run[0][1], run[-1][1]
        position = f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}"
        table.append((low, label, side, layer, len(run), position))
    table.sort()
    return table


def supply_rows(pins):
    rows = []
    for pin in pins:
        shapes = sorted(pin["shapes"], key=lambda shape: (shape[2], shape[1]))
        layers = sorted({shape[0] for shape in shapes})
        horizontal = all(shape[3] - shape[1] > shape[4] - shape[2] for shape in shapes)
        if horizontal:
            width = shapes[0][4] - shapes[0][2]
            span = f"x {min(s[1] for s in shapes):.2f} to {max(s[3] for s in shapes):.2f}"
            centres = [(shape[2] + shape[4]) / 2 for shape in shapes]
            placement = f"y {centres[0]:.2f} to {centres[-1]:.2f}"
        else:
            shapes.sort(key=lambda shape: shape[1])
            width = shapes[0][3] - shapes[0][1]
            span = f"y {min(s[2] for s in shapes):.2f} to {max(s[4] for s in shapes):.2f}"
            centres = [(shape[1] + shape[3]) / 2 for shape in shapes]
            placement = f"x {centres[0]:.2f} to {centres[-1]:.2f}"
        pitch = f", every {centres[1] - centres[0]:.2f}" if len(centres) > 1 else ""
        rows.append((pin["name"], ", ".join(layers), len(shapes), f"{width:.2f}", span, placement + pitch))
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        cells = [str(cell) for cell in row]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return "\n".join(lines) + "\n"


def code(text):
    return f"``{text}``"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for the layer names")
    parser.add_argument("--csv", help="one row a pin")
    parser.add_argument("--rst", help="one table an interface")
    args = parser.parse_args()

    try:
        for path in [args.def_path] + args.lef:
            if not os.path.isfile(path):
                raise PinMapError(f"{path} does not exist")
        layers = routing_layers(args.lef)
        die, pins = read_pins(args.def_path)

        rows = []
        supplies = []
        for pin in pins:
            unknown = {shape[0] for shape in pin["shapes"]} - layers
            if unknown:
                raise PinMapError(f"pin {pin['name']} is on {', '.join(sorted(unknown))}, not a routing layer")
            if pin["use"] in ("POWER", "GROUND"):
                supplies.append(pin)
                continue
            interface = interface_of(pin["name"])
            side, layer, position = edge_of(pin, die)
            rows.append({"port": pin["name"], "interface": interface, "side": side, "layer": layer,
                         "position": position})
    except (PinMapError, OSError) as error:
        sys.exit(f"pin_map: {error}")

    if args.csv:
        with open(args.csv, "w", newline="") as file:
            writer = csv.DictWriter(file, fieldnames=["port", "interface", "side", "layer", "position"])
            writer.writeheader()
            writer.writerows(sorted(rows, key=lambda row: (row["interface"], row["side"], row["position"])))

    if args.rst:
        with open(args.rst, "w") as file:
            for interface, _ in INTERFACES:
                members = [row for row in rows if row["interface"] == interface]
                if not members:
                    continue
                table = [(code(label), side, layer, count, position)
                         for _, label, side, layer, count, position in group_rows(members)]
                file.write(list_table(interface, ("Port", "Side", "Layer", "Pins", "Position (um)"), table))
                file.write("\n")
            if supplies:
                table = [(code(name), layer, count, width, span, placement)
                         for name, layer, count, width, span, placement in supply_rows(supplies)]
                file.write(list_table("Supply", ("Net", "Layer", "Straps", "Width (um)", "Length", "Straps at"),
                                      table))

    sides = {}
    for row in rows:
        sides[row["side"]] = sides.get(row["side"], 0) + 1
    counts = ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
    print(f"pin_map: die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, {len(rows)} signal pins ({counts}), "
          f"{len(supplies)} supply pins")


if __name__ == "__main__":
    main()
