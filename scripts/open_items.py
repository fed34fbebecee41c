#!/usr/bin/env python3
"""Hold a level's sign-off report to its rows in signoff/pending.

Passes only when the verdict is OPEN, every row of the level has a failing item under it, and no item
fails outside the rows. A row is LEVEL:CHECK or LEVEL:CHECK:ITEM followed by its reason.
"""
import argparse
import fnmatch
import json
import sys

PASSING = {"pass", "n/a", "na"}


def rows_of(path, level):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"open_items: {error}")
    for line in lines:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        parts = key.split(":")
        if parts[0] != level:
            continue
        if len(parts) not in (2, 3) or len(line.split()) < 2:
            sys.exit(f"open_items: unreadable row in {path}: {line}")
        rows.append((parts[1], parts[2] if len(parts) == 3 else "*"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    arguments = parser.parse_args()
    rows = rows_of(arguments.pending, arguments.level)
    if not rows:
        sys.exit(f"open_items: {arguments.pending} has no row of {arguments.level}")
    try:
        report = json.load(open(arguments.report))
        checks = report["checks"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"open_items: cannot read {arguments.report}: {error}")
    failing = []
    for check, result in checks.items():
        items = result.get("items") or []
        bad = [item["name"] for item in items if str(item.get("status", "")).lower() not in PASSING]
        if not bad and str(result.get("status", "")).lower() not in PASSING:
            bad = ["*"]
        failing += [(check, name) for name in bad]
    used = set()
    stray = []
    for check, name in failing:
        match = [row for row in rows if row[0] == check and fnmatch.fnmatchcase(name, row[1])]
        if match:
            used.update(match)
        else:
            stray.append(f"{check}:{name}")
    unused = [f"{check}:{item}" for check, item in rows if (check, item) not in used]
    print(f"open_items: {arguments.level}: verdict {verdict}, {len(failing)} failing items, "
          f"{len(rows)} pending rows")
    status = 0
    if verdict != "OPEN":
        print(f"open_items: the verdict is {verdict}, OPEN required")
        status = 1
    for item in stray:
        print(f"open_items: {item} fails and no pending row covers it")
        status = 1
    for item in unused:
        print(f"open_items: pending row {arguments.level}:{item} has nothing failing under it")
        status = 1
    if status == 0:
        print(f"open_items: {arguments.level} is open on exactly its {len(rows)} pending rows")
    return status


if __name__ == "__main__":
    sys.exit(main())
