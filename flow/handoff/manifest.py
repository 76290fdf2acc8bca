#!/usr/bin/env python3
"""Manifest of the hand-off views."""

import argparse
import csv
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_verdict(level, report_path, gds_path):
    """The verdict of the level's sign-off run, which must have judged this GDS."""
    with open(report_path) as handle:
        report = json.load(handle)
    judged = report.get("inputs", {}).get(gds_path)
    if judged is None:
        sys.exit(f"manifest: {report_path} does not name {gds_path} among its inputs")
    if judged != sha256(gds_path):
        sys.exit(f"manifest: {gds_path} is not the GDS that {report_path} signed off")
    if report.get("verdict") != "PASS":
        sys.exit(f"manifest: the sign-off of {level} says {report.get('verdict')}, not PASS")
    return f"{report['verdict']} ({report_path})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stage", required=True, help="the flow stage whose databases the views come from")
    parser.add_argument("--signoff", nargs=3, action="append", default=[], metavar=("LEVEL", "REPORT", "GDS"))
    parser.add_argument("--entry", nargs=6, action="append", default=[],
                        metavar=("FILE", "LEVEL", "VIEW", "FROM", "DATABASE", "NOTE"))
    args = parser.parse_args()

    verdicts = {}
    for level, report_path, gds_path in args.signoff:
        verdicts[level] = signoff_verdict(level, report_path, gds_path)
        print(f"manifest: {level} signed off, {verdicts[level]}")

    commit = args.commit.removesuffix("-dirty")
    dirty = "yes" if args.commit.endswith("-dirty") else "no"
    rows = []
    for name, level, view, source, database, note in args.entry:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"manifest: {path} is missing or empty")
        if level not in verdicts:
            sys.exit(f"manifest: no sign-off run is given for {level}")
        rows.append({"file": name, "level": level, "view": view, "from": source, "stage": args.stage, "database": database,
                     "signoff": verdicts[level], "sha256": sha256(path), "commit": commit, "dirty": dirty,
                     "note": note})

    listed = {row["file"] for row in rows} | {os.path.basename(args.out)}
    extra = sorted(name for name in os.listdir(args.folder)
                   if os.path.isfile(os.path.join(args.folder, name)) and name not in listed)
    if extra:
        sys.exit(f"manifest: files in {args.folder} that no entry lists: {', '.join(extra)}")

    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"manifest: {len(rows)} files at commit {commit}{' (dirty)' if dirty == 'yes' else ''}, {args.out}")


if __name__ == "__main__":
    main()
