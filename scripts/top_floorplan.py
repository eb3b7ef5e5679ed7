#!/usr/bin/env python3
"""Size the die of asrc_top and write its floorplan figures as Tcl, which the layout flow sources."""

import argparse
import json
import math
import re
import subprocess
import sys


def read_settings(paths):
    script = "".join(f"source {{{path}}}\n" for path in paths)
    script += ("foreach name [lsort [info globals]] {\n"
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


def pin_spans(path, macro, pattern):
    """Count and x extent of the pins of a macro whose names match a pattern."""
    inside = pin = None
    xs = []
    names = set()
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[0] == "PIN":
            pin = words[1]
        elif inside and pin and words[0] == "RECT" and re.fullmatch(pattern, pin):
            xs += [float(words[1]), float(words[3])]
            names.add(pin)
        elif inside and words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == macro:
                break
    if not xs:
        sys.exit(f"no pins of {macro} match {pattern} in {path}")
    return len(names), min(xs), max(xs)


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
    parser.add_argument("--settings", required=True, nargs="+", help="kit and design settings")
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
    strip_height = round(int(settings["strip_rows"]) * row_height, 3)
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

    # The band under the partitions keeps rows only beneath each partition's converter pins, from
    # the partition's west edge to past its last converter pin by the row length that the stream's
    # input registers, their hold cells, the diodes of the partition's converter pins and a spare
    # cluster take at the band's utilization.
    band_rows = int((block_y - float(settings["block_halo_y"]) - margin_y) / row_height + 1e-9)
    pins, _, pins_east = pin_spans(args.block_lef, block, settings["band_pin_pattern"])
    stream_registers = {}
    twin_list = tcl_list(settings["scan_twins"])
    scan_twins = dict(zip(twin_list[0::2], twin_list[1::2]))
    for cell, name in own:
        match = re.match(settings["band_register_pattern"], name)
        if match:
            # at the size of its scan twin, which replaces it in the floorplan
            twin = scan_twins.get(cell, cell)
            stream_registers.setdefault(match.group(1), []).append(sizes[twin][0] * sizes[twin][1])
    if len(stream_registers) != count:
        sys.exit(f"converter input registers of {len(stream_registers)} streams for {count} partitions")
    spare_area = float(settings["band_spare_area"])
    diode_area = pins * sizes[settings["band_diode_cell"]][0] * sizes[settings["band_diode_cell"]][1]
    band_load = max(sum(areas) * (1 + float(settings["band_hold_share"])) + diode_area + spare_area
                    for areas in stream_registers.values())
    reach = band_load / float(settings["band_utilization"]) / (band_rows * row_height)
    window = up(pins_east + reach, site_width)
    band = []
    windows = []
    band_left = margin_x
    for left, _ in origins:
        if left - band_left > 0:
            band.append((band_left, margin_y, round(left, 3), block_y))
        windows.append((round(left, 3), margin_y, round(left + window, 3), block_y))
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
        out.write("set band_windows {" + " ".join(box_text(box) for box in windows) + "}\n")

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
        "band_rows": band_rows,
        "band_window_um": window,
        "band_load_um2": round(band_load, 1),
        "band_registers": {stream: len(areas) for stream, areas in sorted(stream_registers.items())},
        "regions": regions,
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"partition {block_width} x {block_height} um, {count} copies, channels {channel} um")
    print(f"own cells {len(own)}, area {own_area:.0f} um2")
    print(f"die {die_width} x {die_height} um ({summary['die_area_mm2']} mm2), strip {strip_height} um "
          f"at {summary['strip_utilization'] * 100:.1f}%")
    print(f"band of {band_rows} rows, windows of {window} um from each partition's west edge "
          f"(converter pins end at {pins_east} um, {band_load:.0f} um2 a stream)")
    for region in regions:
        print(f"region {region['name']}: {region['cells']} cells, {region['area_um2']:.0f} um2, "
              f"{region['utilization'] * 100:.1f}% of {box_text(region['box'])}")


if __name__ == "__main__":
    main()
