#!/usr/bin/env python3
"""The compare points that eqcheck found to differ, or left undecided, one a line."""

import json
import re
import sys


def main():
    report_path, out_path = sys.argv[1:]
    report = json.load(open(report_path))
    verdict = report.get("verdict")
    reasons = [reason.get("code") for reason in report.get("reasons", [])]
    diagnosis = report.get("diagnosis") or {}
    if verdict == "EQUIVALENT":
        points = []
    elif verdict == "INCONCLUSIVE" and reasons == ["points-left"]:
        # the reason lists every point, the diagnosis only the first few hundred
        reason = report["reasons"][0]
        points = reason.get("objects", [])
        counts = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", reason.get("detail", ""))
        if not counts or len(points) != reason.get("objects_count") or len(points) != int(counts[1]) + int(counts[2]):
            sys.exit(f"{report_path}: {reason.get('detail')}, but {len(points)} points are listed")
        if any(point.split()[0] not in ("differs", "undecided") for point in points):
            sys.exit(f"{report_path}: a point is neither differing nor undecided")
    else:
        sys.exit(f"{report_path}: {verdict} ({', '.join(reasons)}): {report.get('why')}")
    with open(out_path, "w") as out:
        out.writelines(point + "\n" for point in points)
    print(f"compare points: {len(points)} differ or are undecided")


if __name__ == "__main__":
    main()
