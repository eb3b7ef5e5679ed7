#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, by endpoint, for the run records."""

import argparse
import csv
import sys

CORNERS = {"max": "slow_1p08V_125C", "min": "fast_1p32V_m40C"}


def read_slacks(folder, mode, kind):
    path = f"{folder}/timing/{mode}/{CORNERS[kind]}/sta.tsv"
    try:
        rows = list(csv.reader(open(path), delimiter="\t"))
    except OSError as error:
        sys.exit(f"worst paths: {error}")
    slacks = {}
    for row in rows:
        if not row or row[0] != "slack" or row[1] != kind:
            continue
        if len(row) != 7:
            sys.exit(f"worst paths: {path}: unparsed slack row {row}")
        check, slack, endpoint, startpoint = row[2], float(row[4]), row[5], row[6]
        if endpoint not in slacks or slack < slacks[endpoint][0]:
            slacks[endpoint] = (slack, check, startpoint)
    if not slacks:
        sys.exit(f"worst paths: {path} holds no {kind} slack")
    return slacks


def short(name, width):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off output folder of one level")
    parser.add_argument("--baseline", help="another run's sign-off folder of the same level, for comparison")
    parser.add_argument("--baseline-label", default="before", help="heading of the baseline's column")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    for mode in args.modes:
        for kind, label in (("max", "setup, slow corner"), ("min", "hold, fast corner")):
            slacks = read_slacks(args.folder, mode, kind)
            baseline = read_slacks(args.baseline, mode, kind) if args.baseline else None
            print(f"{mode} {label}: {len(slacks)} endpoints")
            header = f"  {'slack':>7}"
            if baseline is not None:
                header += f" {args.baseline_label:>7}"
            print(header + f"  {'check':<13} {'startpoint':<48} endpoint")
            for endpoint, (slack, check, startpoint) in sorted(slacks.items(), key=lambda item: item[1][0])[:args.count]:
                line = f"  {slack:7.3f}"
                if baseline is not None:
                    line += f" {baseline[endpoint][0]:7.3f}" if endpoint in baseline else f" {'-':>7}"
                print(line + f"  {check:<13} {short(startpoint, 48):<48} {short(endpoint, 60)}")
            if baseline is not None:
                worst_before = min(baseline.values())[0]
                print(f"  worst {args.baseline_label} {worst_before:.3f}, here {min(slacks.values())[0]:.3f}")
            print()


if __name__ == "__main__":
    main()
