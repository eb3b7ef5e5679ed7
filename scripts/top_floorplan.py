#!/usr/bin/env python3
"""Size the die of asrc_top and write its floorplan figures as Tcl, which the layout flow sources."""

import argparse
import json
import math
import re
import subprocess
import sys


def read_settings(path):
    script = (f"source {{{path}}}\n"
              "foreach name [lsort [info globals]] {\n"
              "  if {[array exists $name] || [string match tcl* $name] || $name in {env argv argv0 argc auto_path"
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


def macro_sizes(path):
    sizes = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
        elif words[0] == "SIZE" and name is not None:
            sizes[name] = (float(words[1]), float(words[3]))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
    return sizes


def site_size(path, site):
    inside = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["SITE", site]:
            inside = True
        elif inside and words and words[0] == "SIZE":
            return float(words[1]), float(words[3])
    sys.exit(f"site {site} not in {path}")


def def_outline(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x1, y1, x2, y2 = (int(value) / units for value in box.groups())
    return x2 - x1, y2 - y1


def netlist_cells(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"module {top} not found in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    cells = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, flags=re.M):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--block-lef", help="abstract of the partition")
    parser.add_argument("--block-def", help="placed partition, whose DIEAREA is its outline")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    block = settings["block_cell"]
    if args.block_def:
        block_width, block_height = def_outline(args.block_def)
    elif args.block_lef:
        block_width, block_height = macro_sizes(args.block_lef)[block]
    else:
        sys.exit("give --block-lef or --block-def")
    site_width, row_height = site_size(args.cell_lef, "CoreSite")
    sizes = macro_sizes(args.cell_lef)

    cells = netlist_cells(args.netlist, settings["design"])
    blocks = sorted(name for cell, name in cells if cell == block)
    own = [(cell, name) for cell, name in cells if cell in sizes]
    area = {name: sizes[cell][0] * sizes[cell][1] for cell, name in own}
    own_area = sum(area.values())
    count = len(blocks)

    # die width from the row of partitions
    inset_x = up(float(settings["block_inset"]), site_width)
    channel = down(float(settings["block_channel"]), site_width)
    die_width = round(count * block_width + (count - 1) * channel + 2 * inset_x, 3)
    # the core starts at the halo of the outer partitions, which leaves no sliver of rows beside them
    margin_x = round(inset_x - up(float(settings["block_halo_x"]), site_width), 3)
    margin_y = float(settings["core_margin_y"])
    core_width = round(die_width - 2 * margin_x, 3)

    block_y = up(float(settings["block_inset"]), float(settings["track_pitch_y"]))
    block_top = round(block_y + block_height, 3)
    strip_bottom = round(margin_y + up(block_top + float(settings["block_halo_y"]) - margin_y, row_height), 3)

    utilization = float(settings["strip_utilization"])
    strip_height = round(min(up(own_area / utilization / core_width, row_height),
                             int(settings["strip_rows"]) * row_height), 3)
    core_top = round(strip_bottom + strip_height, 3)
    die_height = round(core_top + margin_y, 3)
    strip_area = core_width * strip_height

    origins = [(round(inset_x + index * (block_width + channel), 3), block_y) for index in range(count)]

    # The register block is fenced into the north-east corner at full strip height, because
    # the gains and status that it shares with all four streams would pull it to the centre.
    # Everything else settles by its connections to the partitions' pins and the ports.
    def prefixed(prefixes):
        return [name for name in area if any(name.startswith(prefix) for prefix in prefixes)]

    core_right = round(margin_x + core_width, 3)
    regions = []
    for rule in tcl_list(settings["region_plan"]):
        name, prefixes = tcl_list(rule)
        members = prefixed(tcl_list(prefixes))
        member_area = sum(area[member] for member in members)
        width = up(member_area / utilization / strip_height, site_width)
        box = (round(core_right - width, 3), strip_bottom, core_right, core_top)
        regions.append({"name": name, "prefixes": tcl_list(prefixes), "box": box, "cells": len(members),
                        "area_um2": round(member_area, 1),
                        "utilization": round(member_area / (width * strip_height), 3)})

    channels = []
    for (left, _), (right, _) in zip(origins, origins[1:]):
        channels.append((round(left + block_width, 3), block_y, right, strip_bottom))

    # the band under the partitions keeps rows only beneath each partition's converter pins
    window = float(settings["band_window"])
    band = []
    band_left = margin_x
    for left, _ in origins:
        if left - band_left > 0:
            band.append((band_left, margin_y, round(left, 3), block_y))
        band_left = round(left + window, 3)
    band.append((band_left, margin_y, round(margin_x + core_width, 3), block_y))

    def box_text(box):
        return "{" + " ".join(f"{value:g}" for value in box) + "}"

    with open(args.tcl, "w") as out:
        out.write(f"set die_area {box_text((0, 0, die_width, die_height))}\n")
        out.write(f"set core_area {box_text((margin_x, margin_y, margin_x + core_width, core_top))}\n")
        out.write(f"set strip_area {box_text((margin_x, strip_bottom, margin_x + core_width, core_top))}\n")
        out.write("set block_origins {" + " ".join(box_text(origin) for origin in origins) + "}\n")
        out.write("set regions {\n")
        for region in regions:
            prefixes = " ".join("{" + prefix + "}" for prefix in region["prefixes"])
            out.write(f"  {{{region['name']} {box_text(region['box'])} {{{prefixes}}}}}\n")
        out.write("}\n")
        out.write("set channels {" + " ".join(box_text(box) for box in channels) + "}\n")
        out.write("set band_blockages {" + " ".join(box_text(box) for box in band) + "}\n")

    summary = {
        "block": [block_width, block_height],
        "blocks": blocks,
        "own_cells": len(own),
        "own_area_um2": round(own_area, 1),
        "die": [die_width, die_height],
        "die_area_mm2": round(die_width * die_height / 1e6, 3),
        "inset_um": inset_x,
        "channel_um": channel,
        "block_origins": origins,
        "strip_height_um": strip_height,
        "strip_utilization": round(own_area / strip_area, 4),
        "regions": regions,
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"partition {block_width} x {block_height} um, {count} copies, channels {channel} um")
    print(f"own cells {len(own)}, area {own_area:.0f} um2")
    print(f"die {die_width} x {die_height} um ({summary['die_area_mm2']} mm2), strip {strip_height} um "
          f"at {summary['strip_utilization'] * 100:.1f}%")
    for region in regions:
        print(f"region {region['name']}: {region['cells']} cells, {region['area_um2']:.0f} um2, "
              f"{region['utilization'] * 100:.1f}% of {box_text(region['box'])}")


if __name__ == "__main__":
    main()
