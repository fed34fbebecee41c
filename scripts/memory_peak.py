#!/usr/bin/env python3
"""Run a command and record the peak of the summed resident memory of its process tree.

Samples /proc every second; the sum over every process below the command is what a job of that kind
takes from the machine at once, where a single process's maximum would miss tools run side by side.
Writes one line 'NAME peak_gb X seconds Y exit Z' to --out (appended) and exits with the command's
status. Fails when no sample could be read.
"""
import argparse
import os
import subprocess
import sys
import time


def tree_rss_kb(root):
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
            with open(f"/proc/{entry}/status") as handle:
                status = handle.read()
        except OSError:
            continue
        # the command name may hold spaces and parentheses: the fields follow the last ')'
        parent = int(stat[stat.rindex(")") + 2:].split()[1])
        children.setdefault(parent, []).append(int(entry))
        for line in status.splitlines():
            if line.startswith("VmRSS:"):
                rss[int(entry)] = int(line.split()[1])
    total, stack, seen = 0, [root], set()
    while stack:
        pid = stack.pop()
        if pid in seen:
            continue
        seen.add(pid)
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total if root in rss else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("memory_peak: no command")
    start = time.time()
    process = subprocess.Popen(command)
    peak, samples = 0, 0
    while process.poll() is None:
        value = tree_rss_kb(process.pid)
        if value is not None:
            peak, samples = max(peak, value), samples + 1
        time.sleep(1.0)
    status = process.returncode
    seconds = time.time() - start
    line = f"{args.name} peak_gb {peak / 1048576:.2f} seconds {seconds:.0f} exit {status} samples {samples}"
    if samples == 0 and seconds > 2:
        line += " unmeasured"
        status = status or 1
    with open(args.out, "a") as handle:
        handle.write(line + "\n")
    print(f"memory: {line}")
    sys.exit(status)


if __name__ == "__main__":
    main()
