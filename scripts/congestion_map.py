#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

BIN_UM = 14.4
MARKER = re.compile(r"violation type: (\w+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def read_components(path):
    units = 1000
    components = []
    in_components = False
    record = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            record += line
            if line.rstrip().endswith(";"):
                match = re.search(r"-\s+\S+\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record, re.S)
                if match:
                    components.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units))
                record = ""
    if not components:
        sys.exit(f"congestion map: no placed components in {path}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", help="congestion report of the global route; leave it out where none was written")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=0.5, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.layout] + ([args.report] if args.report else []) + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"congestion map: {path} is missing")
    library = floorplan.read_lef(args.lef)
    x0, y0, x1, y1 = args.area
    columns = int((x1 - x0) / BIN_UM) + 1
    rows = int((y1 - y0) / BIN_UM) + 1
    area = [[0.0] * columns for _ in range(rows)]
    unknown = set()
    for master, x, y in read_components(args.layout):
        cell = library.get(master)
        if cell is None:
            unknown.add(master)
            continue
        if cell["class"] == "BLOCK" or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if x0 <= x < x1 and y0 <= y < y1:
            area[int((y - y0) / BIN_UM)][int((x - x0) / BIN_UM)] += cell["size"][0] * cell["size"][1]
    if unknown:
        sys.exit(f"congestion map: no LEF for {' '.join(sorted(unknown)[:5])}")

    markers = []
    if args.report:
        markers = [(float(a), float(b), float(c), float(d)) for _, a, b, c, d in MARKER.findall(open(args.report).read())]
    width = int((x1 - x0) * args.scale)
    height = int((y1 - y0) * args.scale)
    pixels = bytearray(b"\xff" * (width * height * 3))

    def paint(px0, py0, px1, py1, colour):
        for py in range(max(0, py0), min(height, py1)):
            row = height - 1 - py
            for px in range(max(0, px0), min(width, px1)):
                offset = (row * width + px) * 3
                pixels[offset:offset + 3] = colour

    full = BIN_UM * BIN_UM
    for row in range(rows):
        for column in range(columns):
            level = min(area[row][column] / full, 1.0)
            shade = int(255 - 215 * level)
            paint(int(column * BIN_UM * args.scale), int(row * BIN_UM * args.scale),
                  int((column + 1) * BIN_UM * args.scale), int((row + 1) * BIN_UM * args.scale), bytes([shade] * 3))
    for mx0, my0, mx1, my1 in markers:
        cx, cy = (mx0 + mx1) / 2, (my0 + my1) / 2
        if not (x0 <= cx <= x1 and y0 <= cy <= y1):
            continue
        px, py = int((cx - x0) * args.scale), int((cy - y0) * args.scale)
        paint(px - 3, py - 3, px + 4, py + 4, b"\xd0\x10\x10")

    ppm = args.out + ".ppm"
    with open(ppm, "wb") as image:
        image.write(f"P6 {width} {height} 255\n".encode())
        image.write(pixels)
    subprocess.run(["convert", ppm, "-strip", args.out], check=True)
    os.remove(ppm)
    inside = sum(1 for m in markers if x0 <= (m[0] + m[2]) / 2 <= x1 and y0 <= (m[1] + m[3]) / 2 <= y1)
    print(f"congestion map: {len(markers)} overflow markers, {inside} in the area, written to {args.out}")


if __name__ == "__main__":
    main()
