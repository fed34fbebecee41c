#!/usr/bin/env python3
"""Sort the failing endpoints of scripts/budget_paths.tcl into path classes.

Each endpoint joins the first class whose rule matches: the fabric crossing (start and end on
different clocks), reset recovery (end at a flop's reset pin), clock-gate enables, port paths, macro reads (start at a macro's clock pin),
macro writes (end at a macro pin), the overlap check (end in the read unit or the scoreboard), the
write and drain buses (start or end in the line buffer), the line timeout (the age compare into
timed_out), the drain's pick of the next line, the tag lookup from stage 5 to stage 6, and otherwise
the unit of the endpoint. Prints each class's count, WNS and TNS, and writes each class's worst start
and end for the stage-by-stage report.
"""
import argparse
import sys

# the kit's SRAM masters, of every size
SRAM_PREFIX = "RM_IHPSG13_"


def unit(name):
    return name.split(".", 1)[0] if "." in name else "top"


def classify(row):
    start, end = row["start"], row["end"]
    if row["start_clock"] != row["end_clock"] and row["start_clock"] and row["end_clock"]:
        return "fabric crossing"
    if end.endswith("/RESET_B"):
        return "reset recovery"
    if "lgcp" in row["end_master"]:
        return "clock-gate enables"
    if row["start_master"] == "port" or row["end_master"] == "port":
        return "port paths"
    if row["start_master"].startswith(SRAM_PREFIX):
        return "macro reads"
    if row["end_master"].startswith(SRAM_PREFIX):
        return "macro writes"
    if unit(start) == "u_read" or unit(end) in ("u_read", "u_scoreboard") or ".flush_request[" in end:
        return "overlap check"
    if unit(start) == "u_linebuf" or unit(end) == "u_linebuf":
        return "write and drain buses"
    if ".timed_out[" in end or ".age_" in end:
        return "line timeout"
    if ".pick_" in end or ".oldest_stamp" in end:
        return "drain pick"
    if ".stage6_" in end or ".slot_is_" in end:
        return "tag lookup"
    return "other: " + unit(end)


# the classes that the budget names, listed even when nothing fails in them
NAMED = ["overlap check", "macro reads", "macro writes", "port paths", "write and drain buses",
         "clock-gate enables", "fabric crossing", "line timeout", "drain pick", "tag lookup", "reset recovery"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--worst", required=True)
    args = parser.parse_args()
    lines = open(args.tsv).read().splitlines()
    header = lines[0].split("\t")
    need = ["slack", "group", "start", "start_master", "start_clock", "end", "end_master", "end_clock"]
    if [h for h in need if h not in header]:
        sys.exit(f"budget_classes: {args.tsv} lacks columns {[h for h in need if h not in header]}")
    classes = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"budget_classes: {args.tsv}:{number}: {len(fields)} fields, {len(header)} expected")
        row = dict(zip(header, fields))
        row["slack"] = float(row["slack"])
        classes.setdefault(classify(row), []).append(row)
    with open(args.worst, "w") as out:
        print(f"{'class':28} {'count':>6} {'WNS ns':>8} {'TNS ns':>9}  worst start -> end")
        for name, rows in sorted(classes.items(), key=lambda item: min(r["slack"] for r in item[1])):
            worst = min(rows, key=lambda r: r["slack"])
            print(f"{name:28} {len(rows):6d} {worst['slack']:8.3f} {sum(min(0.0, r['slack']) for r in rows):9.3f}  "
                  f"{worst['start']} -> {worst['end']}")
            out.write(f"{name}\t{worst['start']}\t{worst['end']}\n")
        for name in NAMED:
            if name not in classes:
                print(f"{name:28} {0:6d} {'-':>8} {'-':>9}")
        total = sum(len(rows) for rows in classes.values())
        print(f"{'all':28} {total:6d}")


if __name__ == "__main__":
    main()
