#!/usr/bin/env python3
"""Shorten full_clock_expanded path reports to their data paths.

For each '=== class NAME' block of scripts/budget_paths.tcl's report, keeps the start and end, the
launch clock's arrival at the start register, each stage of the data path with its delay, and the
capture side's clock arrival, uncertainty, pessimism, setup and slack. Fails on a block that it
cannot read.
"""
import re
import sys


def excerpt(block):
    lines = block.splitlines()
    out = []
    start = next((l for l in lines if l.startswith("Startpoint:")), None)
    end = next((l for l in lines if l.startswith("Endpoint:")), None)
    if not start or not end:
        return None
    out += [start.strip(), end.strip()]
    rows = [l for l in lines if re.match(r"^\s+(\d+\s+)?[\d.]+\s+[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+[\^v]\s", l)
            or re.match(r"^\s+[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+[\^v]\s", l)]
    arrival = next((i for i, l in enumerate(lines) if "data arrival time" in l), None)
    if arrival is None:
        return None
    # the data path: from the launch register's clock pin to the arrival line
    first = next((i for i, l in enumerate(lines[:arrival]) if re.search(r"/(CLK|A_CLK|B_CLK) ", l)), None)
    if first is None:
        first = next((i for i, l in enumerate(lines[:arrival]) if "(in)" in l and "clk" not in l), 0)
    out += [l.rstrip() for l in lines[first:arrival + 1]]
    keep = r"uncertainty|pessimism|setup time|required time|slack|clock clk_\w+ \(rise edge\)|/(CLK|A_CLK|B_CLK|GATE) |output external delay"
    for line in lines[arrival + 1:]:
        if re.search(keep, line) and (not out or out[-1] != line.rstrip()):
            out.append(line.rstrip())
    return "\n".join(out)


def main():
    text = open(sys.argv[1]).read()
    blocks = re.split(r"^=== class (.*)$", text, flags=re.M)
    if len(blocks) < 3:
        sys.exit("path_excerpt: no class blocks")
    for name, block in zip(blocks[1::2], blocks[2::2]):
        body = excerpt(block)
        if body is None:
            sys.exit(f"path_excerpt: class {name}: no readable path")
        print(f"=== {name}\n{body}\n")


if __name__ == "__main__":
    main()
