#!/usr/bin/env python3

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from ppm_sweep_cases import GRADES, KINDS, GROUPS, CaseError, read_cases

OFFSETS = re.compile(r"^OFFSETS converters (\S+), (\S+), (\S+), (\S+) ppm, symbols (\S+) ppm$")
OWN = re.compile(r"^OFFSETS run's own: converters (\S+), (\S+), (\S+), (\S+) ppm, symbols (\S+) ppm$")
ERROR = re.compile(r"^ERROR [0-9.]+ ns: (.*)$")
FIRST_ERRORS = 3

# the lock-figure probe's lines (tests/ppm_sweep/lock_figures.sv)
FIGURE_STREAM = re.compile(r"^LOCK FIGURES stream ([0-3]): locked peak (-?\d+) before acquired, (-?\d+) after$")
FIGURE_FAULT = re.compile(r"^LOCK FIGURES fault (\d+) on stream ([0-3]) at cycle (\d+), threshold (\d+): "
                          r"reaches 2x (\d+|never), 3x (\d+|never), 4x (\d+|never), peak (\d+)$")
FIGURE_END = re.compile(r"^LOCK FIGURES end: (\d+) faults$")
MULTIPLES = (2, 3, 4)
WORST = 5


# a message without the run's plusargs in its label, and with its times, figures, streams and values
# replaced, so that like failures group
def pattern(message):
    text = re.sub(r"\s*\+\w+=[^\s:]+", "", message)
    text = re.sub(r"-(?=[0-9.]+(?![0-9.%]))", "", text)
    text = re.sub(r"\b[0-9a-fA-F]*[0-9][0-9a-fA-F.]*\b", "N", text)
    return re.sub(r"\s+", " ", text)


def first_of_each(messages):
    seen = {}
    for message in messages:
        seen.setdefault(pattern(message), message)
    return list(seen.values())


def close(values, expected):
    return all(abs(value - want) < 0.0015 for value, want in zip(values, expected))


def read_figures(path):
    """the probe's figures of one run, or an error"""
    try:
        lines = Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        return None, f"no lock figures ({error.strerror})"
    streams = {}
    faults = []
    ends = []
    for line in lines:
        if match := FIGURE_STREAM.match(line):
            streams[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif match := FIGURE_FAULT.match(line):
            reach = [None if value == "never" else int(value) for value in match.group(5, 6, 7)]
            faults.append({"stream": int(match.group(2)), "cycle": int(match.group(3)),
                           "threshold": int(match.group(4)), "reach": reach, "peak": int(match.group(8))})
        elif match := FIGURE_END.match(line):
            ends.append(int(match.group(1)))
        else:
            return None, f"lock figures: unparsed line '{line[:80]}'"
    if sorted(streams) != [0, 1, 2, 3]:
        return None, f"lock figures for streams {sorted(streams)}, expected 0 to 3"
    if len(ends) != 1 or ends[0] != len(faults):
        return None, f"lock figures: {len(faults)} fault lines against end lines {ends}"
    return {"streams": streams, "faults": faults}, ""


def judge(row, runs):
    """verdict (passed, failed or broken), a reason, and the case's ERROR messages"""
    base = Path(runs) / row["case"]
    try:
        status = Path(f"{base}.status").read_text().strip()
        lines = Path(f"{base}.log").read_text(errors="replace").splitlines()
    except OSError as error:
        return "broken", f"no status or log ({error.strerror})", []
    errors = [match.group(1) for match in map(ERROR.match, lines) if match]
    given = [tuple(map(float, match.groups())) for match in map(OFFSETS.match, lines) if match]
    own = [tuple(map(float, match.groups())) for match in map(OWN.match, lines) if match]
    expected = tuple(float(ppm) for ppm in row["adc_ppm"].split(",")) + (float(row["symbol_ppm"]),)
    if len(given) != 1 or not close(given[0], expected):
        return "broken", f"the bench did not report the case's offsets ({len(given)} OFFSETS lines)", errors
    if row["group"] == "failed":
        listed = KINDS[row["kind"]][1] + (KINDS[row["kind"]][2],)
        if len(own) != 1 or not close(own[0], listed):
            return "broken", "the run's own offsets in the log differ from the case list's", errors
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    passed = status == "0" and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in verdicts
    if passed or (status in ("0", "1") and "BENCH FAIL" in verdicts):
        figures, problem = read_figures(f"{base}.figures")
        if figures is None:
            return "broken", problem, errors
        row["figures"] = figures
    if passed:
        return "passed", "", errors
    if status in ("0", "1") and "BENCH FAIL" in verdicts:
        count = next((line for line in lines if line.endswith(" errors")), "errors uncounted")
        return "failed", count, errors
    if not verdicts:
        return "broken", f"exit {status or 'unknown'}, no verdict", errors
    return "broken", f"exit {status or 'unknown'}, last line '{lines[-1][:80] if lines else ''}'", errors


def worst(entries, key, reverse=True):
    ranked = sorted(entries, key=key, reverse=reverse)[:WORST]
    return ", ".join(f"{entry['case']} s{entry['stream']} {key(entry)}" for entry in ranked)


def summarize_figures(results, runs):
    """maxima of the lock figures over every run that has them, with the worst cases by name"""
    locked = []
    faults = []
    for result in results:
        figures = result.get("figures")
        if not figures:
            continue
        for stream, (before, after) in figures["streams"].items():
            locked.append({"case": result["case"], "stream": stream, "before": before, "after": after})
        for fault in figures["faults"]:
            faults.append({"case": result["case"], **fault})
    print()
    print(f"lock figures of {len({entry['case'] for entry in locked})} runs (|a| >> 4 of each lock detector):")
    if not locked:
        print("  none")
        return
    for phase in ("before", "after"):
        print(f"  largest while locked, {phase} acquired: {max(entry[phase] for entry in locked)}; "
              f"worst {worst(locked, lambda entry: entry[phase])}")
    print(f"  {len(faults)} faults")
    for index, multiple in enumerate(MULTIPLES):
        reached = [fault for fault in faults if fault["reach"][index] is not None]
        missed = [fault for fault in faults if fault["reach"][index] is None]
        if reached:
            slowest = max(fault["reach"][index] for fault in reached)
            print(f"  {multiple}x the threshold: reached in {len(reached)}, within {slowest} cycles at most; "
                  f"slowest {worst(reached, lambda fault: fault['reach'][index])}")
        if missed:
            names = ", ".join(f"{fault['case']} s{fault['stream']}" for fault in missed[:WORST])
            print(f"  {multiple}x the threshold: not within the window in {len(missed)}: {names}"
                  f"{', ...' if len(missed) > WORST else ''}")
    if faults:
        print(f"  peak within the window: smallest {min(fault['peak'] for fault in faults)}; "
              f"lowest {worst(faults, lambda fault: fault['peak'], reverse=False)}")

    with open(Path(runs) / "lock_figures.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["case", "stream", "fault_cycle", "threshold", "locked_before", "locked_after", "reach_2x",
                         "reach_3x", "reach_4x", "peak"])
        for entry in locked:
            writer.writerow([entry["case"], entry["stream"], "", "", entry["before"], entry["after"], "", "", "", ""])
        for fault in faults:
            writer.writerow([fault["case"], fault["stream"], fault["cycle"], fault["threshold"], "", ""]
                            + ["" if value is None else value for value in fault["reach"]] + [fault["peak"]])


def main():
    parser = argparse.ArgumentParser(description="Judge the runs of a ppm sweep and print its summary.")
    parser.add_argument("runs", help="folder with cases.csv and each case's status and log")
    args = parser.parse_args()
    try:
        rows = read_cases(Path(args.runs) / "cases.csv")
    except (CaseError, OSError) as error:
        print(f"ppm sweep: {error}")
        return 1

    results = []
    for row in rows:
        verdict, reason, errors = judge(row, args.runs)
        seconds = Path(args.runs, row["case"] + ".seconds")
        results.append({**row, "verdict": verdict, "reason": reason, "errors": errors,
                        "seconds": seconds.read_text().strip() if seconds.exists() else ""})
        offsets = f"converters {row['adc_ppm']} ppm, symbols {row['symbol_ppm']} ppm"
        if verdict == "passed":
            print(f"ppm case {row['case']}: passed, {offsets}")
            continue
        print(f"ppm case {row['case']}: {verdict.upper()} ({reason}), {offsets}")
        for message in first_of_each(errors)[:FIRST_ERRORS]:
            print(f"  {message[:200]}")

    # kinds by grade
    print()
    grades = list(GRADES)
    table = defaultdict(Counter)
    for result in results:
        table[(result["kind"], result["grade"])][result["verdict"]] += 1
        table[(result["kind"], result["grade"])]["cases"] += 1
    width = max(len(kind) for kind in KINDS)
    print(f"{'kind':<{width}}  " + "  ".join(f"{grade + ' (not passed/cases)':<30}" for grade in grades))
    for kind in KINDS:
        cells = []
        for grade in grades:
            count = table[(kind, grade)]
            if not count["cases"]:
                cells.append(f"{'-':<30}")
                continue
            note = f" ({count['broken']} broken)" if count["broken"] else ""
            cell = f"{count['failed'] + count['broken']}/{count['cases']}{note}"
            cells.append(f"{cell:<30}")
        print(f"{kind:<{width}}  " + "  ".join(cells))

    # failures by the first message of each
    patterns = defaultdict(list)
    for result in results:
        if result["verdict"] != "passed":
            first = result["errors"][0] if result["errors"] else result["reason"]
            patterns[pattern(first)].append(result)
    if patterns:
        print()
        print("not passed, by first message:")
        for key, group in sorted(patterns.items(), key=lambda item: -len(item[1])):
            kinds = Counter(f"{result['kind']} {result['grade']}" for result in group)
            print(f"  {len(group)} cases: {key[:160]}")
            print("    " + ", ".join(f"{name} {count}" for name, count in sorted(kinds.items())))
        print()
        print("not passed, cases with each message:")
        anywhere = Counter(key for result in results if result["verdict"] != "passed"
                           for key in {pattern(message) for message in result["errors"]})
        for key, count in anywhere.most_common():
            print(f"  {count} cases: {key[:160]}")

    summarize_figures(results, args.runs)

    with open(Path(args.runs) / "results.csv", "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["case", "kind", "grade", "group", "adc_ppm", "symbol_ppm", "verdict", "reason", "seconds",
                         "first_error"])
        for result in results:
            writer.writerow([result["case"], result["kind"], result["grade"], result["group"], result["adc_ppm"],
                             result["symbol_ppm"], result["verdict"], result["reason"], result["seconds"],
                             result["errors"][0] if result["errors"] else ""])

    counts = Counter(result["verdict"] for result in results)
    by_group = Counter(result["group"] for result in results if result["verdict"] != "passed")
    summary = ", ".join(f"{group} {by_group[group]}" for group in GROUPS if by_group[group])
    if counts["passed"] != len(results):
        print(f"ppm sweep FAILED: {counts['failed']} failed and {counts['broken']} broken of {len(results)} cases, "
              f"by group {summary}")
        return 1
    print(f"ppm sweep passed: {len(results)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
