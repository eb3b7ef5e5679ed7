#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

LIMIT_PCT = 8.0


def read_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_components(path):
    components = []
    inside = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"]:
            components.append((words[1].replace("\\", ""), words[2]))
    return components


def main():
    parser = argparse.ArgumentParser(description="Area of the hold buffers as a share of the standard-cell area.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--hold-pattern", default="hold*", help="instance names that the hold repair gives")
    parser.add_argument("--skip", nargs="*", default=["sg13g2_fill_*", "sg13g2_decap_*"],
                        help="masters that are no logic")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="share in percent that must not be reached")
    args = parser.parse_args()

    sizes, classes = read_sizes(args.lef)
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, master in read_components(args.def_file):
        if master not in sizes:
            sys.exit(f"no LEF size for {master} ({name})")
        if classes.get(master) == "BLOCK" or any(fnmatch.fnmatchcase(master, skip) for skip in args.skip):
            continue
        cell_area += sizes[master]
        if fnmatch.fnmatchcase(name, args.hold_pattern):
            hold_area += sizes[master]
            hold_count += 1

    share = 100.0 * hold_area / cell_area
    print(f"hold buffers: {hold_count}, {hold_area:.1f} um2 of {cell_area:.1f} um2 of standard cells, "
          f"{share:.2f}% (limit under {args.limit:g}%)")
    if share >= args.limit:
        print(f"FAULT hold buffers take {share:.2f}% of the standard-cell area")
        sys.exit(1)


if __name__ == "__main__":
    main()
