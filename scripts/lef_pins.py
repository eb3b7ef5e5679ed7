#!/usr/bin/env python3
"""Outline, pins and pin shapes of a hardened block's LEF, written as a table or held to one."""

import argparse
import csv
import re
import sys


def read_macro(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"LEF pins: {path} has no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        sys.exit(f"LEF pins: {path} gives {name} no SIZE")
    rows = [("outline", "", "", "", f"{float(size.group(1)):.3f} {float(size.group(2)):.3f}")]
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M)
    if not pins:
        sys.exit(f"LEF pins: {path} gives {name} no PIN")
    for pin, pin_body in pins:
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    sys.exit(f"LEF pins: {path} pin {pin} has a RECT before its LAYER")
                box = " ".join(f"{float(value):.3f}" for value in words[1:5])
                rows.append((pin, direction.group(1) if direction else "", use.group(1) if use else "", layer, box))
            elif words[:1] == ["POLYGON"]:
                sys.exit(f"LEF pins: {path} pin {pin} has a POLYGON, which this table cannot hold")
    return name, sorted(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["write", "compare"])
    parser.add_argument("lef")
    parser.add_argument("--table", required=True, help="the table to write, or to hold the LEF to")
    parser.add_argument("--source", default="", help="write: the build that gave the LEF, for the table's first line")
    args = parser.parse_args()

    name, rows = read_macro(args.lef)
    header = ("pin", "direction", "use", "layer", "box")
    if args.command == "write":
        with open(args.table, "w", newline="") as handle:
            handle.write(f"# outline and pins of {name}, written by scripts/lef_pins.py from {args.source or args.lef}\n")
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(header)
            writer.writerows(rows)
        print(f"LEF pins: {len(rows) - 1} pin shapes of {name} written to {args.table}")
        return

    lines = [line for line in open(args.table) if not line.startswith("#")]
    table = list(csv.reader(lines))
    if not table or tuple(table[0]) != header:
        sys.exit(f"LEF pins: {args.table} has no header {','.join(header)}")
    wanted = sorted(tuple(row) for row in table[1:])
    missing = sorted(set(wanted) - set(rows))
    extra = sorted(set(rows) - set(wanted))
    if missing or extra:
        for row in missing[:10]:
            print(f"LEF pins: {args.lef} lacks {' '.join(row)}")
        for row in extra[:10]:
            print(f"LEF pins: {args.lef} adds {' '.join(row)}")
        sys.exit(f"LEF pins: {name} differs from {args.table} in {len(missing)} missing and {len(extra)} added shapes")
    print(f"LEF pins: {name} has the outline and the {len(rows) - 1} pin shapes of {args.table}")


if __name__ == "__main__":
    main()
