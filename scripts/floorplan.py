#!/usr/bin/env python3

import argparse
import fnmatch
import json
import math
import re
import subprocess
import sys


def read_settings(files):
    script = "".join(f"source {{{name}}}\n" for name in files)
    script += ("foreach name [lsort [info globals]] {\n"
               "  if {[array exists $name] || $name in {env argv argv0 argc tcl_interactive"
               " tcl_library tcl_patchLevel tcl_version auto_path tcl_pkgPath tcl_platform"
               " auto_index errorInfo errorCode}} continue\n"
               "  puts \"$name\\t[string map {\\n { }} [set $name]]\"\n}\n")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    output = subprocess.run(["tclsh"], input=f"foreach item {{{text}}} {{puts $item}}\n",
                            capture_output=True, text=True, check=True).stdout
    return output.splitlines()


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"use": "SIGNAL", "direction": "INPUT", "rects": []}
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                macros[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                x1, y1, x2, y2 = map(float, words[1:5])
                macros[name]["pins"][pin]["rects"].append((layer, x1, y1, x2, y2))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"module {top} not found in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?"
                             r"\s*([^;()]*?)\s*(?=[;)]|\b(?:input|output|inout)\b)", body):
        direction, high, low = match.group(1), match.group(2), match.group(3)
        for name in match.group(4).split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
                continue
            if high is None:
                ports.append((name, direction, None))
            else:
                step = -1 if int(high) >= int(low) else 1
                for bit in range(int(high), int(low) + step, step):
                    ports.append((name, direction, bit))
    instances = []
    for match in re.finditer(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\(", body, flags=re.M):
        instances.append((match.group(1), match.group(2).lstrip("\\")))
    return ports, instances


def pin_side(macro):
    """Edge of an R0 macro nearest the centroid of its signal pins."""
    width, height = macro["size"]
    xs, ys = [], []
    for pin in macro["pins"].values():
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        for _, x1, y1, x2, y2 in pin["rects"]:
            xs.append((x1 + x2) / 2)
            ys.append((y1 + y2) / 2)
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {"south": y, "north": height - y, "west": x, "east": width - x}
    return min(distances, key=distances.get)


TURN = {"south": 0, "east": 1, "north": 2, "west": 3}


def orientation(side, facing):
    """Rotate for a quarter turn, mirror for a half turn."""
    steps = (TURN[facing] - TURN[side]) % 4
    if steps == 0:
        return "R0"
    if steps == 2:
        return "MX" if side in ("south", "north") else "MY"
    return "R90" if steps == 1 else "R270"


def snap(value, step, up=False, down=False):
    count = value / step
    if up:
        count = math.ceil(count - 1e-9)
    elif down:
        count = math.floor(count + 1e-9)
    else:
        count = round(count)
    return round(count * step, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-area", type=float, help="standard-cell area in um2 in place of the netlist's")
    parser.add_argument("--outline", required=True, help="Tcl for die and core")
    parser.add_argument("--macros", required=True, help="Tcl for the macros")
    parser.add_argument("--pins", required=True, help="Tcl for the ports")
    parser.add_argument("--summary", required=True, help="JSON of the figures")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [settings["cell_lef"]] + tcl_list(settings["sram_lefs"])
    library = read_lef(lefs)
    site_width, row_height = library_site(settings["cell_lef"], settings["site"])

    ports, instances = read_netlist(args.netlist, settings["design"])
    macros = [(cell, name) for cell, name in instances
              if cell in library and library[cell]["class"] == "BLOCK"]
    cells = [(cell, name) for cell, name in instances
             if cell in library and library[cell]["class"] == "CORE"]
    cell_area = sum(library[cell]["size"][0] * library[cell]["size"][1] for cell, _ in cells)
    if args.cell_area is not None:
        cell_area = args.cell_area
    macro_area = sum(library[cell]["size"][0] * library[cell]["size"][1] for cell, _ in macros)

    halo = float(settings["macro_halo"])
    margin = float(settings["core_margin"])
    utilization = float(settings["start_utilization"])

    placements = []
    for rule in tcl_list(settings["macro_plan"]):
        pattern, edge, facing = tcl_list(rule)
        found = [m for m in macros if fnmatch.fnmatch(m[1], pattern)]
        if len(found) != 1:
            sys.exit(f"macro pattern {pattern} matches {len(found)} instances")
        cell, name = found[0]
        turn = orientation(pin_side(library[cell]), facing)
        width, height = library[cell]["size"]
        if turn in ("R90", "R270"):
            width, height = height, width
        placements.append({"instance": name, "cell": cell, "edge": edge, "facing": facing,
                           "orientation": turn, "width": width, "height": height})
    placed = {p["instance"] for p in placements}
    loose = [name for _, name in macros if name not in placed]
    if loose:
        sys.exit(f"macros without a rule: {' '.join(loose)}")

    outline = tcl_list(settings["core_outline"])
    if outline:
        core_width, core_height = map(float, outline)
    else:
        core_area = (cell_area + macro_area) / utilization
        core_width = math.sqrt(core_area / float(settings["core_aspect"]))
        core_height = core_area / core_width
    south = [p for p in placements if p["edge"] == "south"]
    sides = [p for p in placements if p["edge"] in ("west", "east")]
    least_width = max([p["width"] + 2 * halo for p in south] +
                      [sum(p["width"] for p in sides) + 2 * halo])
    least_height = max(p["height"] for p in south) + halo + max([p["height"] for p in sides] + [0]) + halo
    core_width = snap(max(core_width, least_width), site_width, up=True)
    core_height = snap(max(core_height, least_height), row_height, up=True)

    core_x, core_y = snap(margin, site_width, up=True), snap(margin, row_height, up=True)
    die_width = round(core_width + 2 * core_x, 3)
    die_height = round(core_height + 2 * core_y, 3)
    core_top = round(core_y + core_height, 3)
    core_right = round(core_x + core_width, 3)

    fifo_top = core_y
    for p in south:
        p["x"] = snap(core_x + (core_width - p["width"]) / 2, site_width)
        p["y"] = core_y
        fifo_top = max(fifo_top, core_y + p["height"])
    for p in sides:
        centre = max(core_y + core_height / 2, fifo_top + halo + p["height"] / 2)
        centre = min(centre, core_top - p["height"] / 2)
        p["y"] = round(core_y + snap(centre - p["height"] / 2 - core_y, row_height), 3)
        p["x"] = core_x if p["edge"] == "west" else round(core_x + snap(core_width - p["width"], site_width, down=True), 3)
    for p in placements:
        if p["edge"] == "north":
            p["x"] = snap(core_x + (core_width - p["width"]) / 2, site_width)
            p["y"] = round(core_y + snap(core_height - p["height"], row_height, down=True), 3)

    with open(args.outline, "w") as out:
        out.write(f"initialize_floorplan -site {settings['site']} \\\n"
                  f"  -die_area {{0 0 {die_width} {die_height}}} \\\n"
                  f"  -core_area {{{core_x} {core_y} {core_right} {core_top}}}\n")
    with open(args.macros, "w") as out:
        for p in placements:
            out.write(f"place_macro -macro_name {{{p['instance']}}} -location {{{p['x']} {p['y']}}}"
                      f" -orientation {p['orientation']}\n")

    # pins
    west_of_macros = min([p["x"] for p in south] + [core_right]) - halo
    groups = {}
    order = []
    for rule in tcl_list(settings["pin_plan"]):
        pattern, edge, stretch = tcl_list(rule)
        order.append((pattern, edge, stretch))
        groups[(pattern, edge, stretch)] = []
    for name, direction, bit in ports:
        for key in order:
            if fnmatch.fnmatch(name, key[0]):
                groups[key].append(name if bit is None else f"{name}[{bit}]")
                break
    pitch = float(settings["pin_pitch"])
    layer = settings["pin_layer_north_south"]
    centre_port = settings["pin_centre_port"]
    pin_sides = {}
    with open(args.pins, "w") as out:
        for key in order:
            pattern, edge, stretch = key
            names = groups[key]
            if not names:
                continue
            if centre_port in names:
                names.remove(centre_port)
                names.insert(len(names) // 2, centre_port)
            span = (len(names) - 1) * pitch
            if stretch == "centre":
                start = die_width / 2 - span / 2
            elif stretch == "west_of_macros":
                start = core_x + (west_of_macros - core_x - span) / 2
                if start < core_x:
                    sys.exit(f"{len(names)} pins of {pattern} do not fit west of the macros")
            else:
                sys.exit(f"unknown stretch {stretch}")
            y = die_height if edge == "north" else 0.0
            for index, name in enumerate(names):
                x = snap(start + index * pitch, site_width)
                out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}}"
                          f" -force_to_die_boundary\n")
                pin_sides[name] = edge

    summary = {
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "cells": len(cells),
        "core": [core_x, core_y, core_right, core_top],
        "die": [0, 0, die_width, die_height],
        "core_width_um": core_width,
        "core_height_um": core_height,
        "utilization": round((cell_area + macro_area) / (core_width * core_height), 4),
        "macros": placements,
        "pin_sides": pin_sides,
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"cells {len(cells)}, cell area {cell_area:.0f} um2, macro area {macro_area:.0f} um2")
    print(f"core {core_width} x {core_height} um, utilization {summary['utilization'] * 100:.1f}%")
    for p in placements:
        print(f"{p['instance']}: {p['edge']} edge, pins face {p['facing']}, {p['orientation']} at {p['x']} {p['y']}")


def library_site(path, name):
    inside = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["SITE", name]:
            inside = True
        elif inside and words and words[0] == "SIZE":
            return float(words[1]), float(words[3])
    sys.exit(f"site {name} not in {path}")


if __name__ == "__main__":
    main()
