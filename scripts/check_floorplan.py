#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

TOLERANCE = 0.01


def read_def(path):
    design = {"units": 1000, "components": {}, "pins": {}, "rows": [], "nets": {}, "wire_layers": set(),
              "blockages": [], "supply_wires": []}
    section = None
    record = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            design["die"] = [n / design["units"] for n in numbers[:4]]
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            design["rows"].append((x, y, x + count * step, words[2]))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and len(words) > 1:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            record.extend(words)
            if words[-1] == ";":
                store(design, section, record)
                record = []
    units = design["units"]
    design["rows"] = [(x / units, y / units, end / units, site) for x, y, end, site in design["rows"]]
    return design


def store(design, section, words):
    units = design["units"]
    if section == "SPECIALNETS":
        store_supply(design, words)
        return
    if section == "BLOCKAGES":
        if words[1] == "PLACEMENT" and "RECT" in words:
            numbers = [int(w) / units for w in words if re.fullmatch(r"-?\d+", w)]
            design["blockages"].append(tuple(numbers[:4]))
        return
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        entry = {"master": words[2], "place": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["place"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                entry["orient"] = words[index + 5]
                entry["status"] = word
        design["components"][name] = entry
    elif section == "PINS":
        entry = {"net": None, "layer": None, "place": None, "use": "SIGNAL", "direction": None}
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1].replace("\\", "")
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and index + 3 < len(words) and words[index + 1] == "(":
                entry["place"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
        design["pins"][name] = entry
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        design["nets"][name] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW") and position + 1 < len(words):
                design["wire_layers"].add(words[position + 1])


# horizontal supply wires: (net, layer, shape, width, x0, x1, y)
SUPPLY_WIRE = re.compile(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")


def store_supply(design, words):
    units = design["units"]
    net = words[1]
    for layer, width, shape, x0, y0, x1, y1 in SUPPLY_WIRE.findall(" ".join(words)):
        if x1 == "*" or (y1 != "*" and y1 != y0):
            continue
        x0, x1, y = int(x0), int(x1), int(y0)
        design["supply_wires"].append((net, layer, shape, int(width) / units,
                                       min(x0, x1) / units, max(x0, x1) / units, y / units))


def check_mesh(design, settings, boxes):
    faults = []
    layer = settings["mesh_strap_layer"]
    width = float(settings["mesh_strap_width"])
    pitch = float(settings["mesh_strap_pitch"])
    rails = [w for w in design["supply_wires"] if w[1] == "Metal1" and w[2] == "FOLLOWPIN"]
    # the fifo's own straps lie over its body
    straps = [w for w in design["supply_wires"]
              if w[1] == layer and w[2] == "STRIPE" and abs(w[3] - width) < TOLERANCE
              and not any(b[0] <= (w[4] + w[5]) / 2 <= b[2] and b[1] <= w[6] <= b[3] for b in boxes.values())]
    for net in ("VDD", "VSS"):
        net_rails = [r for r in rails if r[0] == net]
        net_straps = [s for s in straps if s[0] == net]
        print(f"{layer} straps of {net}: {len(net_straps)} over {len(net_rails)} rail segments")
        if not net_rails:
            faults.append(f"no {net} rails")
            continue
        if not net_straps:
            faults.append(f"no {layer} straps of {net} over the core")
            continue
        for strap in net_straps:
            if not any(abs(r[6] - strap[6]) < TOLERANCE and abs(r[4] - strap[4]) < TOLERANCE
                       and abs(r[5] - strap[5]) < TOLERANCE for r in net_rails):
                faults.append(f"{layer} strap of {net} at y {strap[6]:.2f} does not lie along a rail of {net}")
        uncovered = [r for r in net_rails
                     if not any(abs(s[6] - r[6]) <= pitch / 2 + TOLERANCE and s[4] < r[5] and r[4] < s[5]
                                for s in net_straps)]
        if uncovered:
            worst = max(uncovered, key=lambda r: r[5] - r[4])
            faults.append(f"{len(uncovered)} rail segments of {net} have no {layer} strap within half a pitch, "
                          f"the longest at y {worst[6]:.2f} from x {worst[4]:.2f} to {worst[5]:.2f}")
    return faults


def layer_index(name):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    return order.index(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--legal", action="store_true", help="cells are legalized, so none may lie in a halo")
    args = parser.parse_args()

    settings = floorplan.read_settings(args.settings)
    library = floorplan.read_lef([settings["cell_lef"]] + floorplan.tcl_list(settings["sram_lefs"]))
    design = read_def(args.layout)
    faults = []
    halo = float(settings["macro_halo"])

    # core from the rows, which the macros cut
    rows = design["rows"]
    row_height = floorplan.library_site(settings["cell_lef"], settings["site"])[1]
    core = [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[1] for r in rows) + row_height]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die = design["die"]

    # starting utilization
    _, instances = floorplan.read_netlist(args.netlist, settings["design"])
    start_area = sum(library[c]["size"][0] * library[c]["size"][1] for c, _ in instances if c in library)
    start = start_area / core_area
    target = float(settings["start_utilization"])
    print(f"outline: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    print(f"starting utilization {start * 100:.1f}% (target {target * 100:.0f}%)")
    if abs(start - target) > TOLERANCE:
        faults.append(f"starting utilization {start * 100:.1f}% is not {target * 100:.0f}%")
    placed_area = sum(library[c["master"]]["size"][0] * library[c["master"]]["size"][1]
                      for c in design["components"].values()
                      if c["master"] in library and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    print(f"utilization now {placed_area / core_area * 100:.1f}%")

    # macros
    boxes = {}
    for name, component in design["components"].items():
        master = library.get(component["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        width, height = master["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = component["place"]
        boxes[name] = (x, y, x + width, y + height)
    south_top = core[1]
    plan = [floorplan.tcl_list(rule) for rule in floorplan.tcl_list(settings["macro_plan"])]
    def_orient = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN"}
    for pattern, edge, facing in plan:
        found = [name for name in boxes if fnmatch.fnmatch(name, pattern)]
        if len(found) != 1:
            faults.append(f"macro pattern {pattern} matches {len(found)} macros")
            continue
        name = found[0]
        box = boxes[name]
        master = library[design["components"][name]["master"]]
        expected = def_orient[floorplan.orientation(floorplan.pin_side(master), facing)]
        actual = design["components"][name]["orient"]
        if actual != expected:
            faults.append(f"{name} is {actual}, so its pins do not face {facing} ({expected})")
        gap = {"south": box[1] - core[1], "north": core[3] - box[3],
               "west": box[0] - core[0], "east": core[2] - box[2]}[edge]
        if abs(gap) > 1.0:
            faults.append(f"{name} is {gap:.2f} um off the {edge} edge")
        if edge in ("south", "north"):
            offset = (box[0] + box[2]) / 2 - (core[0] + core[2]) / 2
            if abs(offset) > 1.0:
                faults.append(f"{name} is {offset:.2f} um off the centre")
            if edge == "south":
                south_top = max(south_top, box[3])
    for pattern, edge, facing in plan:
        for name in boxes:
            if fnmatch.fnmatch(name, pattern) and edge in ("west", "east") and boxes[name][1] < south_top + halo - TOLERANCE:
                faults.append(f"{name} is not above the south macros and their halo")
    for name, box in boxes.items():
        for other, other_box in boxes.items():
            if other < name and box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                faults.append(f"{name} overlaps {other}")
        if box[0] < core[0] - TOLERANCE or box[1] < core[1] - TOLERANCE or box[2] > core[2] + TOLERANCE or box[3] > core[3] + TOLERANCE:
            faults.append(f"{name} lies outside the core")

    # halos
    for name, box in boxes.items():
        keep_out = (box[0] - halo + TOLERANCE, box[1] - halo + TOLERANCE, box[2] + halo - TOLERANCE, box[3] + halo - TOLERANCE)
        for x, y, end, _ in rows:
            if x < keep_out[2] and keep_out[0] < end and y < keep_out[3] and keep_out[1] < y + row_height:
                faults.append(f"a row at y {y} reaches into the halo of {name}")
                break
        clipped = (max(keep_out[0], core[0]), max(keep_out[1], core[1]), min(keep_out[2], core[2]), min(keep_out[3], core[3]))
        if not any(b[0] <= clipped[0] and b[1] <= clipped[1] and b[2] >= clipped[2] and b[3] >= clipped[3]
                   for b in design["blockages"]):
            faults.append(f"no placement blockage covers the halo of {name}")
        if not args.legal:
            continue
        intruders = 0
        for component in design["components"].values():
            master = library.get(component["master"])
            if master is None or master["class"] == "BLOCK" or component["place"] is None:
                continue
            x, y = component["place"]
            if x < keep_out[2] and keep_out[0] < x + master["size"][0] and y < keep_out[3] and keep_out[1] < y + master["size"][1]:
                intruders += 1
        if intruders:
            faults.append(f"{intruders} cells lie in the halo of {name}")

    # pins
    pin_plan = [floorplan.tcl_list(rule) for rule in floorplan.tcl_list(settings["pin_plan"])]
    top_signal = layer_index(settings["top_signal_layer"])
    west_of_macros = min([boxes[n][0] for p, e, _ in plan if e == "south" for n in boxes if fnmatch.fnmatch(n, p)]
                         + [core[2]]) - halo
    width = die[2] - die[0]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] != settings["top_strap_layer"]:
                faults.append(f"supply pin {name} is on {pin['layer']}")
            continue
        if pin["place"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        if layer_index(pin["layer"]) > top_signal:
            faults.append(f"pin {name} is on {pin['layer']}, above {settings['top_signal_layer']}")
        port = name.split("[")[0]
        for pattern, edge, stretch in pin_plan:
            if fnmatch.fnmatch(port, pattern):
                break
        x, y = pin["place"]
        on_edge = {"north": abs(y - die[3]) < 2.0, "south": abs(y - die[1]) < 2.0,
                   "west": abs(x - die[0]) < 2.0, "east": abs(x - die[2]) < 2.0}[edge]
        if not on_edge:
            faults.append(f"pin {name} is not on the {edge} edge")
        if stretch == "centre" and abs(x - (die[0] + die[2]) / 2) > width / 4:
            faults.append(f"pin {name} is not in the middle of the {edge} edge")
        if stretch == "west_of_macros" and x > west_of_macros:
            faults.append(f"pin {name} is not west of the macros")

    # routing layers
    for key in ("signal_layers", "clock_layers"):
        highest = settings[key].split("-")[-1]
        if layer_index(highest) > top_signal:
            faults.append(f"{key} reach {highest}, above {settings['top_signal_layer']}")
    for layer in design["wire_layers"]:
        if layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2") and layer_index(layer) > top_signal:
            faults.append(f"signal wires on {layer}")

    if "mesh_strap_pitch" in settings:
        faults.extend(check_mesh(design, settings, boxes))

    faults.extend(check_chains(design, library, settings))

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"floorplan check failed: {len(faults)} faults")
        sys.exit(1)
    print("floorplan check passed")


def check_chains(design, library, settings):
    faults = []
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, connections in nets.items():
        for component, pin in connections:
            net_of[(component, pin)] = net
    scan_cells = set(floorplan.tcl_list(settings["scan_twins"])[1::2])
    gate_cell = settings["clock_gate_cell"]
    tie_high = floorplan.tcl_list(settings["tie_high"])[0]
    tie_low = floorplan.tcl_list(settings["tie_low"])[0]

    def driver(net):
        for component, pin in nets.get(net, []):
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
                continue
            master = library.get(components[component]["master"])
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return (component, pin)
        return None

    def clock_port(component):
        pin = "CLK"
        for _ in range(32):
            source = driver(net_of.get((component, pin)))
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            component = source[0]
            master = components[component]["master"]
            if master == gate_cell:
                pin = "CLK"
                continue
            inputs = [p for p, d in library[master]["pins"].items()
                      if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
            if len(inputs) != 1:
                return None
            pin = inputs[0]
        return None

    # a spare flop has its clock on a tie cell, and stays off the chains
    def clock_tied(name):
        source = driver(net_of.get((name, "CLK")))
        return source is not None and source[0] != "PIN" and components[source[0]]["master"] in (tie_low, tie_high)

    flops = {name for name, c in components.items() if c["master"] in scan_cells and not clock_tied(name)}
    domain = {name: clock_port(name) for name in flops}

    def first_stage(name):
        source = driver(net_of.get((name, "D")))
        if source is None or source[0] == "PIN":
            return False
        if source[0] in flops and domain[source[0]] != domain[name]:
            return True
        return components[source[0]]["master"] == tie_high

    # scan inputs and ports behind a net, through the buffers that repairs add
    def fan_out(net):
        loads, ports, pending, visited = [], set(), [net], set()
        while pending:
            current = pending.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for component, pin in nets.get(current, []):
                if component == "PIN":
                    ports.add(pin)
                elif pin == "SCD" and component in flops:
                    loads.append(component)
                elif components[component]["master"].startswith("sg13g2_buf") and pin == "A":
                    pending.append(net_of.get((component, "X")))
        return loads, ports

    limit = int(settings["scan_chain_limit"])
    in_port, out_port = settings["scan_in_port"], settings["scan_out_port"]
    seen = set()
    for rule in floorplan.tcl_list(settings["scan_domains"]):
        clock, first, last = floorplan.tcl_list(rule)
        for chain in range(int(first), int(last) + 1):
            net = design["pins"].get(f"{in_port}[{chain}]", {}).get("net")
            end_port = f"{out_port}[{chain}]"
            order = []
            reached = False
            while True:
                loads, ports = fan_out(net)
                reached = end_port in ports
                if len(loads) != 1:
                    break
                order.append(loads[0])
                net = net_of.get((loads[0], "Q"))
            print(f"chain {chain}: {len(order)} flops on {clock}")
            if not order or not reached:
                faults.append(f"chain {chain} does not run from {in_port}[{chain}] to {end_port}")
                continue
            if len(order) > limit:
                faults.append(f"chain {chain} holds {len(order)} flops, over {limit}")
            others = {domain[name] for name in order} - {clock}
            if others:
                faults.append(f"chain {chain} on {clock} also holds flops of {' '.join(map(str, others))}")
            if first_stage(order[-1]):
                faults.append(f"chain {chain} ends on the synchronizer first stage {order[-1]}")
            seen.update(order)
    if flops - seen:
        faults.append(f"{len(flops - seen)} scan flops are in no chain")
    return faults


if __name__ == "__main__":
    main()
