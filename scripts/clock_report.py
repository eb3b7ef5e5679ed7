#!/usr/bin/env python3
"""Insertion delay and skew of each clock over both levels, from the flat arrivals at the slow corner."""

import argparse
import csv
import fnmatch
import sys

from check_schedule import ScheduleError, read_schedule


def scheduled(pin, clock, schedule, partitions):
    for partition in partitions:
        if not fnmatch.fnmatchcase(pin, partition + "/*"):
            continue
        inner = pin.split("/", 1)[1]
        for pattern, entry_clock in schedule:
            target = pattern if "/" in pattern else pattern + "/*"
            if entry_clock == clock and fnmatch.fnmatchcase(inner, target):
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True, help="clock, pin, early and late arrival of every sink")
    parser.add_argument("--schedule", required=True, help="the partition's skew schedule")
    parser.add_argument("--grade", required=True, help="speed grade of the partition")
    parser.add_argument("--partitions", default="u_stream*", help="instance pattern of the partition")
    parser.add_argument("--limit", action="append", required=True,
                        help="CLOCK_PATTERN:INSERTION_NS:SKEW_NS, the first that matches binds")
    parser.add_argument("--report")
    args = parser.parse_args()

    limits = []
    for text in args.limit:
        pattern, insertion, skew = text.split(":")
        limits.append((pattern, float(insertion), float(skew)))
    try:
        schedule = [(entry["pattern"], entry["clock"]) for entry in read_schedule(args.schedule, args.grade)]
    except ScheduleError as error:
        sys.exit(f"FAULT {error}")

    clocks = {}
    with open(args.arrivals, newline="") as file:
        for row in csv.DictReader(file):
            clocks.setdefault(row["clock"], []).append(row)

    lines = []
    failed = False
    for clock in sorted(clocks):
        limit = next((entry for entry in limits if fnmatch.fnmatchcase(clock, entry[0])), None)
        if limit is None:
            lines.append(f"{clock}: no limit")
            continue
        _, insertion_limit, skew_limit = limit
        # Sinks on the partition's schedule are held to it apart, and the
        # limit on skew is for the others alone.
        sinks = [row for row in clocks[clock]
                 if not scheduled(row["pin"], clock, schedule, [args.partitions])]
        late = [(float(row["late_ns"]), row["pin"]) for row in sinks]
        latest = max(late)
        earliest = min(late)
        skew = latest[0] - earliest[0]
        insertion = max(float(row["late_ns"]) for row in clocks[clock])
        verdict = []
        if insertion > insertion_limit:
            verdict.append(f"insertion over {insertion_limit:.2f}")
        if skew > skew_limit:
            verdict.append(f"skew over {skew_limit:.2f}")
        failed = failed or bool(verdict)
        inside = sum(1 for row in sinks if fnmatch.fnmatchcase(row["pin"], args.partitions + "/*"))
        lines.append(f"{clock}: {len(sinks)} sinks ({inside} in partitions, "
                     f"{len(clocks[clock]) - len(sinks)} scheduled left out), "
                     f"insertion {insertion:.3f} ns (limit {insertion_limit:.2f}), "
                     f"skew {skew:.3f} ns (limit {skew_limit:.2f}) from {earliest[1]} at {earliest[0]:.3f} "
                     f"to {latest[1]} at {latest[0]:.3f}: {', '.join(verdict) or 'met'}")

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as file:
            file.write(text + "\n")
    if failed:
        sys.exit("clock trees: a limit is exceeded")


if __name__ == "__main__":
    main()
