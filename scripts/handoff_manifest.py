#!/usr/bin/env python3

import argparse
import csv
import hashlib
import json
import os
import sys

MANIFEST = "manifest.csv"
CHANGES = "changes.csv"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def files(folder):
    found = []
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(root, name), folder)
            if path != MANIFEST:
                found.append(path)
    return sorted(found)


def signed_off(args):
    report = json.load(open(args.report))
    faults = []
    if report.get("verdict") != "PASS":
        faults.append(f"{args.report}: verdict {report.get('verdict')}")
    for source in args.source:
        judged = report.get("inputs", {}).get(source)
        if judged is None:
            faults.append(f"{source}: not among the inputs of {args.report}")
        elif digest(source) != judged:
            faults.append(f"{source}: changed since the sign-off run of {args.report}")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        sys.exit(1)
    print(f"{args.report}: PASS on the {len(args.source)} files given")


def write(args):
    names = files(args.folder)
    if not names:
        print(f"FAULT {args.folder}: no files")
        sys.exit(1)
    with open(os.path.join(args.folder, MANIFEST), "w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["file", "bytes", "sha256"])
        for name in names:
            path = os.path.join(args.folder, name)
            table.writerow([name, os.path.getsize(path), digest(path)])
    total = sum(os.path.getsize(os.path.join(args.folder, name)) for name in names)
    print(f"{args.folder}: {len(names)} files, {total / 1e6:.1f} MB, manifest written")


def check(args):
    path = os.path.join(args.folder, MANIFEST)
    if not os.path.exists(path):
        print(f"FAULT {path}: no manifest")
        sys.exit(1)
    with open(path, newline="") as stream:
        listed = {row["file"]: row for row in csv.DictReader(stream)}
    faults = []
    for name, row in listed.items():
        target = os.path.join(args.folder, name)
        if not os.path.isfile(target):
            faults.append(f"{name}: missing")
        elif os.path.getsize(target) != int(row["bytes"]):
            faults.append(f"{name}: {os.path.getsize(target)} bytes, the manifest gives {row['bytes']}")
        elif digest(target) != row["sha256"]:
            faults.append(f"{name}: checksum differs from the manifest")
    for name in files(args.folder):
        if name not in listed:
            faults.append(f"{name}: not in the manifest")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        sys.exit(1)
    print(f"{args.folder}: {len(listed)} files match the manifest")


def read_table(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(line for line in stream if not line.startswith("#")))


def compare(args):
    """Every file that differs from the previous release's hand-off, with its reason."""
    # the previous release's own list of changes is no file of the hand-off to compare
    previous = {row["file"]: row["sha256"] for row in read_table(args.previous) if row["file"] != CHANGES}
    reasons = {row["file"]: row["reason"] for row in read_table(args.reasons)}
    current = {name: digest(os.path.join(args.folder, name)) for name in files(args.folder) if name != CHANGES}
    differing = sorted(name for name in set(previous) | set(current) if previous.get(name) != current.get(name))
    faults = [f"{name}: differs from the previous release, and no reason is given" for name in differing
              if not reasons.get(name, "").strip()]
    faults += [f"{name}: a reason is given, but the file equals the previous release's" for name in reasons
               if name not in differing]
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        sys.exit(1)
    with open(os.path.join(args.folder, CHANGES), "w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["file", "previous_sha256", "sha256", "reason"])
        for name in differing:
            table.writerow([name, previous.get(name, "none"), current.get(name, "none"), reasons[name]])
    print(f"{args.folder}: {len(differing)} of {len(current)} files differ from the previous release, each with its reason")


def main():
    parser = argparse.ArgumentParser(description="Write or check the manifest of a hand-off folder, "
                                     "or check that its sources are the signed-off ones.")
    modes = parser.add_subparsers(dest="mode", required=True)
    source = modes.add_parser("signed-off", help="the report's verdict is PASS and it judged these very files")
    source.add_argument("report", help="sign-off's report.json")
    source.add_argument("source", nargs="+", help="files as the report names them, from the project's root")
    writer = modes.add_parser("write", help="list every file of the folder with its size and SHA-256")
    writer.add_argument("folder")
    checker = modes.add_parser("check", help="verify the folder against its manifest")
    checker.add_argument("folder")
    comparer = modes.add_parser("compare", help="list the files that differ from the previous release's, "
                                "each with its reason, in changes.csv")
    comparer.add_argument("folder")
    comparer.add_argument("--previous", required=True, help="the previous release's manifest")
    comparer.add_argument("--reasons", required=True, help="file,reason for each file expected to differ")
    args = parser.parse_args()

    if args.mode == "signed-off":
        signed_off(args)
    elif args.mode == "write":
        write(args)
    elif args.mode == "compare":
        compare(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
