#!/usr/bin/env python3

import argparse
import sys

from check_schedule import ScheduleError, matches, read_arrivals, read_schedule


def main():
    parser = argparse.ArgumentParser(description="Hold routed clock trees to their insertion and skew limits.")
    parser.add_argument("--schedule", required=True, help="schedule table; its sinks are left out of the skew")
    parser.add_argument("--grade", required=True, help="speed grade whose entries apply")
    parser.add_argument("--arrivals", required=True, help="clock arrivals of the routed layout at the slow corner")
    parser.add_argument("--limit", action="append", required=True, metavar="CLOCK:INSERTION:SKEW",
                        help="limits in ns for one clock")
    args = parser.parse_args()

    try:
        schedule = read_schedule(args.schedule, args.grade)
    except ScheduleError as error:
        sys.exit(f"FAULT {error}")
    arrivals = read_arrivals(args.arrivals)
    faults = []
    for limit in args.limit:
        clock, insertion_limit, skew_limit = limit.split(":")
        sinks = [sink for sink in arrivals if sink["clock"] == clock]
        if not sinks:
            faults.append(f"{clock}: no sink in the arrivals")
            continue
        free = [sink["arrival"] for sink in sinks if not any(matches(entry, sink) for entry in schedule)]
        insertion = max(sink["arrival"] for sink in sinks)
        skew = max(free) - min(free)
        print(f"{clock}: {len(sinks)} sinks, insertion {insertion:.3f} ns (limit {float(insertion_limit):.2f}), "
              f"skew of {len(free)} unscheduled sinks {skew:.3f} ns (limit {float(skew_limit):.2f})")
        if insertion > float(insertion_limit):
            faults.append(f"{clock}: insertion {insertion:.3f} ns over {insertion_limit} ns")
        if skew > float(skew_limit):
            faults.append(f"{clock}: skew {skew:.3f} ns over {skew_limit} ns")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
