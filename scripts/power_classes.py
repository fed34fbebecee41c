#!/usr/bin/env python3
"""Power at the workload by class of instance, from sign-off's power/instances.tsv of two or more levels.

Each level is NAME=PATH. The classes are the line-buffer banks, the map and staging macros, the clock
tree (the flow's trunk, h-tree, taps and pads, and the tree builder's buffers), the clock gates, the
registers, the hold cells and the rest of the logic. Fails on a table that it cannot read or that
has no macro.
"""
import argparse
import csv
import re
import sys

CLASSES = [
    ("line-buffer banks", lambda name, cell: cell.startswith("RM_IHPSG13_") and ".u_bank" in name),
    ("map macro", lambda name, cell: cell.startswith("RM_IHPSG13_") and ".u_map" in name),
    ("staging macros", lambda name, cell: cell.startswith("RM_IHPSG13_") and ".u_staging" in name),
    ("clock tree", lambda name, cell: re.match(r"(clock_|clkbuf|clkload)", name) is not None),
    ("clock gates", lambda name, cell: re.match(r"sg13g2_s?lgcp_", cell) is not None),
    ("registers", lambda name, cell: re.match(r"sg13g2_(s?dfrbp|dllrq|dlhq)", cell) is not None),
    ("hold cells", lambda name, cell: cell.startswith("sg13g2_dlygate")),
    ("other logic", lambda name, cell: True),
]


def read(path):
    totals = {name: 0.0 for name, _ in CLASSES}
    macros = 0
    try:
        with open(path) as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            if not rows.fieldnames or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
                raise SystemExit(f"power_classes: {path} has no instance, cell and total_w columns")
            for row in rows:
                try:
                    watts = float(row["total_w"])
                except (TypeError, ValueError):
                    raise SystemExit(f"power_classes: {path}: unreadable power of {row.get('instance')}")
                for name, member in CLASSES:
                    if member(row["instance"], row["cell"]):
                        totals[name] += watts * 1000.0
                        break
                macros += row["cell"].startswith("RM_IHPSG13_")
    except OSError as error:
        raise SystemExit(f"power_classes: {error}")
    if not macros:
        raise SystemExit(f"power_classes: {path} holds no macro")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("levels", nargs="+", help="NAME=PATH of power/instances.tsv")
    arguments = parser.parse_args()
    levels = []
    for level in arguments.levels:
        name, _, path = level.partition("=")
        if not path:
            raise SystemExit(f"power_classes: {level} is not NAME=PATH")
        levels.append((name, read(path)))
    header = f"{'class':20s}" + "".join(f"{name:>12s}" for name, _ in levels)
    if len(levels) > 1:
        header += f"{'difference':>12s}"
    print(f"# power at the workload by class, mW (scripts/power_classes.py); difference: last level less first")
    print(header)
    for name, _ in CLASSES + [("total", None)]:
        values = [sum(totals.values()) if name == "total" else totals[name] for _, totals in levels]
        line = f"{name:20s}" + "".join(f"{value:12.2f}" for value in values)
        if len(levels) > 1:
            line += f"{values[-1] - values[0]:+12.2f}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
