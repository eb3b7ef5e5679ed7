#!/usr/bin/env python3

import argparse
import csv
import fnmatch
import math
import statistics
import sys

TOLERANCE_NS = 0.150
OFFSET_LIMIT_NS = 1.2
COLUMNS = ["grade", "sinks", "clock", "offset_ns", "reason"]
# the speed grades of constraints/speed_grades.tcl
GRADES = ("standard", "fast")


class ScheduleError(Exception):
    pass


# every row of the table, each grade's entries complete and each row whole
def read_table(path):
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            raise ScheduleError(f"{path}: header {header}, not {','.join(COLUMNS)}")
        rows = []
        seen = set()
        for fields in reader:
            where = f"{path} line {reader.line_num}"
            if len(fields) != len(COLUMNS) or not all(field.strip() for field in fields):
                raise ScheduleError(f"{where}: {fields} is not {','.join(COLUMNS)}")
            grade, pattern, clock, offset, reason = fields
            if grade not in GRADES:
                raise ScheduleError(f"{where}: grade {grade!r} is none of {', '.join(GRADES)}")
            try:
                value = float(offset)
            except ValueError:
                raise ScheduleError(f"{where}: offset {offset!r} is not a number") from None
            if not math.isfinite(value):
                raise ScheduleError(f"{where}: offset {offset!r} is not a number")
            if (grade, pattern, clock) in seen:
                raise ScheduleError(f"{where}: {pattern} on {clock} is scheduled twice for grade {grade}")
            seen.add((grade, pattern, clock))
            rows.append({"grade": grade, "pattern": pattern, "clock": clock, "offset": value,
                         "offset_text": offset, "reason": reason})
    for grade in GRADES:
        if not any(row["grade"] == grade for row in rows):
            raise ScheduleError(f"{path}: no entry for grade {grade}")
    return rows


def read_schedule(path, grade):
    if grade not in GRADES:
        raise ScheduleError(f"grade {grade!r} is none of {', '.join(GRADES)}")
    return [row for row in read_table(path) if row["grade"] == grade]


# one grade's entries as the hand-off gives them, without the grade column
def write_grade_table(schedule, path):
    with open(path, "w", newline="") as stream:
        table = csv.writer(stream, lineterminator="\n")
        table.writerow(COLUMNS[1:])
        for entry in schedule:
            table.writerow([entry["pattern"], entry["clock"], entry["offset_text"], entry["reason"]])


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
    parser.add_argument("--schedule", required=True, help="schedule table (grade, sinks, clock, offset_ns, reason)")
    parser.add_argument("--grade", required=True, help="speed grade whose entries are checked")
    parser.add_argument("--arrivals", required=True, help="clock arrivals of the routed layout at the slow corner")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS)
    parser.add_argument("--report", help="file for the table of scheduled sinks")
    parser.add_argument("--grade-table", help="file for the grade's entries without the grade column")
    args = parser.parse_args()

    try:
        schedule = read_schedule(args.schedule, args.grade)
    except ScheduleError as error:
        sys.exit(f"FAULT {error}")
    if args.grade_table:
        write_grade_table(schedule, args.grade_table)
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
