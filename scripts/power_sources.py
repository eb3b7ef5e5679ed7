#!/usr/bin/env python3
"""Supply sources at the ends of the top's TopMetal2 straps, from its DEF, for sign-off's [power] table."""

import argparse
import re
import sys

LAYER = "TopMetal2"
NETS = ("VDD", "VSS")


def strap_ends(path, inset):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not pins:
        sys.exit(f"power sources: {path} has no PINS section")
    ends = {}
    for net in NETS:
        match = re.search(r"^\s*- " + net + r" \+ NET " + net + r" (.*?);", pins.group(1), re.S | re.M)
        if not match:
            sys.exit(f"power sources: {path} has no pin of {net}")
        body = match.group(1)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", body)
        if not place:
            sys.exit(f"power sources: the pin of {net} is not placed unturned")
        x0, y0 = int(place.group(1)), int(place.group(2))
        shapes = re.findall(r"\+ LAYER " + LAYER + r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
        if not shapes:
            sys.exit(f"power sources: the pin of {net} has no {LAYER} shape")
        points = []
        for left, bottom, right, top in (map(int, shape) for shape in shapes):
            y = (y0 + (bottom + top) / 2) / units
            points.append((round((x0 + left) / units + inset, 3), round(y, 3)))
            points.append((round((x0 + right) / units - inset, 3), round(y, 3)))
        ends[net] = sorted(points, key=lambda point: (point[1], point[0]))
    return ends


def toml_lists(ends):
    text = ""
    for net in NETS:
        points = ends[net]
        text += f"sources.{net} = [\n"
        for index in range(0, len(points), 2):
            pair = points[index:index + 2]
            text += "  " + ", ".join(f'["{LAYER}", {x:g}, {y:g}]' for x, y in pair) + ",\n"
        text += "]\n"
    return text


BLOCK = re.compile(r"sources\.VDD = \[\n.*?\]\nsources\.VSS = \[\n.*?\]\n", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the top's DEF with its supply pins")
    parser.add_argument("--inset", type=float, default=1.8, help="distance of a source from a strap's end, um")
    parser.add_argument("--toml", required=True, help="sign-off configuration whose [power] sources to compare")
    parser.add_argument("--write", action="store_true", help="rewrite the sources instead of comparing them")
    args = parser.parse_args()

    ends = strap_ends(args.layout, args.inset)
    config = open(args.toml).read()
    found = BLOCK.findall(config)
    if len(found) != 1:
        sys.exit(f"power sources: {args.toml} holds {len(found)} blocks of sources.VDD and sources.VSS")
    wanted = toml_lists(ends)
    count = sum(len(points) for points in ends.values())
    if args.write:
        open(args.toml, "w").write(BLOCK.sub(lambda _: wanted, config))
        print(f"power sources: {count} strap ends written to {args.toml}")
    elif found[0] != wanted:
        sys.exit(f"power sources: {args.toml} does not give the {count} strap ends of {args.layout}; "
                 f"run scripts/power_sources.py --write")
    else:
        print(f"power sources: {args.toml} gives the {count} strap ends of {args.layout}")


if __name__ == "__main__":
    main()
