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
    if status == "0" and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in verdicts:
        return "passed", "", errors
    if status in ("0", "1") and "BENCH FAIL" in verdicts:
        count = next((line for line in lines if line.endswith(" errors")), "errors uncounted")
        return "failed", count, errors
    if not verdicts:
        return "broken", f"exit {status or 'unknown'}, no verdict", errors
    return "broken", f"exit {status or 'unknown'}, last line '{lines[-1][:80] if lines else ''}'", errors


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
