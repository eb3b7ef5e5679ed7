#!/usr/bin/env python3

import argparse
import csv
import fnmatch
import statistics
import sys

TOLERANCE_NS = 0.150
OFFSET_LIMIT_NS = 1.2


def read_schedule(path):
    with open(path, newline="") as stream:
        return [
            {"pattern": row["sinks"], "clock": row["clock"], "offset": float(row["offset_ns"]), "reason": row["reason"]}
            for row in csv.DictReader(stream)
        ]


def read_arrivals(path):
    with open(path, newline="") as stream:
        return [
            {"pin": row["pin"], "clock": row["clock"], "kind": row["kind"], "arrival": float(row["arrival_ns"])}
            for row in csv.DictReader(stream)
        ]


# a pattern with a slash names macro pins, any other names registers by instance
def matches(entry, sink):
    if sink["clock"] != entry["clock"]:
        return False
    if "/" in entry["pattern"]:
        return fnmatch.fnmatchcase(sink["pin"], entry["pattern"])
    instance = sink["pin"].rsplit("/", 1)[0]
    return sink["kind"] == "register" and fnmatch.fnmatchcase(instance, entry["pattern"])


def main():
    parser = argparse.ArgumentParser(description="Compare routed clock arrivals with the skew schedule.")
    parser.add_argument("--schedule", required=True, help="schedule table (sinks, clock, offset_ns, reason)")
    parser.add_argument("--arrivals", required=True, help="clock arrivals of the routed layout at the slow corner")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS)
    parser.add_argument("--report", help="file for the table of scheduled sinks")
    args = parser.parse_args()

    schedule = read_schedule(args.schedule)
    arrivals = read_arrivals(args.arrivals)
    faults = []

    for entry in schedule:
        if abs(entry["offset"]) > OFFSET_LIMIT_NS:
            faults.append(f"{entry['pattern']}: offset {entry['offset']:+.2f} ns lies beyond +/-{OFFSET_LIMIT_NS} ns")

    # mean of the registers that no entry names, clock by clock
    means = {}
    for clock in sorted({entry["clock"] for entry in schedule}):
        free = [
            sink["arrival"] for sink in arrivals
            if sink["clock"] == clock and sink["kind"] == "register"
            and not any(matches(entry, sink) for entry in schedule)
        ]
        if not free:
            faults.append(f"{clock}: no unscheduled register in the arrivals")
            continue
        means[clock] = statistics.mean(free)
        print(f"{clock}: {len(free)} unscheduled registers, mean arrival {means[clock]:.3f} ns, "
              f"spread {min(free):.3f} to {max(free):.3f} ns")

    lines = ["pin,clock,entry,offset_ns,measured_ns,error_ns"]
    for entry in schedule:
        if entry["clock"] not in means:
            continue
        sinks = [sink for sink in arrivals if matches(entry, sink)]
        if not sinks:
            faults.append(f"{entry['pattern']}: no sink in the arrivals")
            continue
        errors = []
        for sink in sinks:
            measured = sink["arrival"] - means[entry["clock"]]
            error = measured - entry["offset"]
            errors.append(error)
            lines.append(f"{sink['pin']},{entry['clock']},{entry['pattern']},{entry['offset']:.3f},{measured:.3f},{error:+.3f}")
            if abs(error) > args.tolerance:
                faults.append(f"{sink['pin']}: {measured:+.3f} ns against {entry['offset']:+.3f} ns "
                              f"({error:+.3f} ns, limit {args.tolerance:.3f})")
        worst = max(errors, key=abs)
        print(f"{entry['pattern']:32} {entry['clock']:9} {entry['offset']:+.2f} ns: {len(sinks):3} sinks, "
              f"worst error {worst:+.3f} ns")

    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        sys.exit(1)
    print("schedule met")


if __name__ == "__main__":
    main()
