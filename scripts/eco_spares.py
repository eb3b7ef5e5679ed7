#!/usr/bin/env python3
"""The spare cells that an ECO rewired, with their cluster, distance and slack, and the spares left in each cluster."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_rewire import def_locations  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edits", required=True, help="edits.json of the ECO")
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO's routed DEF")
    parser.add_argument("--slack", help="eco_spares.tsv of the ECO's final database")
    parser.add_argument("--names", help="write the rewired spares' names here, one a line")
    parser.add_argument("--report", help="write the tables here")
    args = parser.parse_args()

    edits = json.load(open(args.edits))
    used = [entry["spare"].replace("\\", "") for entry in edits["spares"]]
    if args.names:
        Path(args.names).write_text("".join(name + "\n" for name in used))
        return
    locations = def_locations(args.def_path)
    slack = {}
    if args.slack:
        for row in csv.DictReader(open(args.slack), delimiter="\t"):
            slack[row["spare"].replace("\\", "")] = (row["setup_ns"], row["hold_ns"])
        missing = [name for name in used if name not in slack]
        if missing:
            sys.exit(f"eco spares: no slack for {', '.join(missing)}")

    # the cells that each spare's output reaches, and its inputs' sources
    loads = defaultdict(list)
    for move in edits["moves"]:
        net = move["new_net"]
        if net.startswith("eco_") and not move["instance"].replace("\\", "").startswith("spare_"):
            loads[net].append(move["instance"].replace("\\", ""))
    lines = ["spare\tcluster\tcell\tdistance_um\tsetup_ns\thold_ns"]
    for entry in edits["spares"]:
        name = entry["spare"].replace("\\", "")
        cluster = re.match(r"spare_(\d+)_", name).group(1)
        x, y, _ = locations[name]
        # the nearest cell that the spare drives, or the next spare of its chain
        targets = loads.get(entry["net"], []) or [move["instance"].replace("\\", "") for move in edits["moves"]
                                                  if move["new_net"] == entry["net"] and move["pin"] != "X"
                                                  and move["pin"] != "Y"]
        distance = min((abs(x - locations[t][0]) + abs(y - locations[t][1])) / 1000 for t in targets if t in locations)
        setup, hold = slack.get(name, ("", ""))
        lines.append(f"{name}\t{cluster}\t{entry['cell']}\t{distance:.1f}\t{setup}\t{hold}")
    clusters = defaultdict(lambda: defaultdict(int))
    for name, (_, _, cell) in locations.items():
        match = re.match(r"spare_(\d+)_(nand2|nor2|inv|mux2|a21oi|flop)$", name)
        if match and name not in used:
            clusters[int(match.group(1))][match.group(2)] += 1
    lines.append("")
    lines.append("cluster\tspares left")
    for cluster in sorted(clusters):
        lines.append(f"{cluster}\t" + " ".join(f"{kind} {count}" for kind, count in sorted(clusters[cluster].items())))
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
