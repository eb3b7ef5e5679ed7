#!/usr/bin/env python3
import argparse
import json
import statistics
import sys
from pathlib import Path


def figures(results, bound):
    relocks = [r["relock_after_fault_end"] for r in results]
    known = sorted(v for v in relocks if v is not None)
    worst = max(results, key=lambda r: -1 if r["relock_after_fault_end"] is None else r["relock_after_fault_end"])
    return {
        "cases": len(results),
        "worst": known[-1] if known else None,
        "worst_case": worst["name"],
        "median": int(statistics.median(known)) if known else None,
        "margin": bound - known[-1] if known else None,
        "never": sum(v is None for v in relocks),
        "beyond": sum(v is not None and v > bound for v in relocks),
        "left_lock": sum(bool(r["others_left_lock"]) for r in results),
        "slips": sum(r["others_slips"] for r in results),
        "delay_moves": sum(r["others_delay_moves"] for r in results),
        "spread": max(r["others_spread_max"] for r in results),
        "offset": max(r["final_offset"] for r in results),
        "twice": sum(r["lock_rises_after_fault_end"] > 1 for r in results),
    }


def main():
    parser = argparse.ArgumentParser(description="Worst relock and the others' figures of fault_runs.py result files.")
    parser.add_argument("results", type=Path, nargs="+", help="files written by fault_runs.py --json")
    parser.add_argument("--bound", type=int, default=20000)
    args = parser.parse_args()
    failed = False
    print("set  cases  worst relock (case)  median  margin  never  beyond  others: left lock, slips, delay moves, "
          "spread  faulted offset  locked twice")
    for path in args.results:
        try:
            results = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            print(f"{path.name}: no results ({error})")
            failed = True
            continue
        if not results:
            print(f"{path.name}: no results")
            failed = True
            continue
        f = figures(results, args.bound)
        print(f"{path.stem}  {f['cases']}  {f['worst']} ({f['worst_case']})  {f['median']}  {f['margin']}  {f['never']}  "
              f"{f['beyond']}  {f['left_lock']}, {f['slips']}, {f['delay_moves']}, {f['spread']:.4f}  {f['offset']:.4f}  "
              f"{f['twice']}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
