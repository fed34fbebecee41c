#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict


class CheckError(Exception):
    pass


CONTROL = {
    "core": ["tlp_hdr_ready", "tlp_pld_ready", "tlp_cpl_valid", "tlp_cpl_last", "tlp_np_ok", "axi_awvalid",
             "axi_wvalid", "axi_wlast", "axi_bready", "axi_arvalid", "axi_rready", "scan_out"],
    "fabric": ["ahb_hreadyout", "ahb_hresp"],
}

# data outputs with the output that marks them valid (none for read data, which the bus takes in its data phase)
DATA = {
    "tlp_cpl_data": "tlp_cpl_valid", "tlp_cpl_tag": "tlp_cpl_valid", "tlp_cpl_req_id": "tlp_cpl_valid",
    "tlp_cpl_status": "tlp_cpl_valid",
    "axi_awaddr": "axi_awvalid", "axi_awlen": "axi_awvalid", "axi_awsize": "axi_awvalid", "axi_awburst": "axi_awvalid",
    "axi_wdata": "axi_wvalid", "axi_wstrb": "axi_wvalid",
    "axi_araddr": "axi_arvalid", "axi_arlen": "axi_arvalid", "axi_arsize": "axi_arvalid", "axi_arburst": "axi_arvalid",
    "ahb_hrdata": None,
}

DOMAIN_OF_DATA = {name: "fabric" if name.startswith("ahb_") else "core" for name in DATA}


def unknown(value):
    return re.search(r"[xXzZ]", value) is not None


def read_design(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    for key in ("top", "files"):
        if not design.get(key):
            raise CheckError(f"{path} has no '{key}'")
    missing = [name for name in design["files"] if not os.path.isfile(name)]
    if missing:
        raise CheckError(f"{path} lists files that do not exist: {', '.join(missing)}")
    return design


def run(command, log_path, timeout):
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation did not end within {timeout} s")
    except OSError as error:
        raise CheckError(f"cannot start the simulator ({' '.join(command[:3])}): {error}")
    with open(log_path, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-15:])
        raise CheckError(f"the simulator ended with exit status {result.returncode}:\n{tail}")
    return result.stdout, time.time() - start


def read_samples(text):
    samples = defaultdict(dict)
    end = None
    for line in text.splitlines():
        if not line.startswith("SAMPLE "):
            continue
        match = re.fullmatch(r"SAMPLE END core (\d+) fabric (\d+)\s*", line)
        if match:
            end = {"core": int(match.group(1)), "fabric": int(match.group(2))}
            continue
        match = re.fullmatch(r"SAMPLE (core|fabric) (\d+)((?: \w+=[0-9a-fA-FxXzZ]+)+)\s*", line)
        if not match:
            raise CheckError(f"cannot read the bench line '{line}'")
        domain, edge = match.group(1), int(match.group(2))
        values = dict(item.split("=") for item in match.group(3).split())
        expected = set(CONTROL[domain]) | {name for name, where in DOMAIN_OF_DATA.items() if where == domain}
        if set(values) != expected:
            names = sorted(set(values) ^ expected)
            raise CheckError(f"the {domain} samples do not hold exactly the expected outputs ({', '.join(names)})")
        samples[domain][edge] = values
    if end is None:
        raise CheckError("the bench printed no end line, so it did not finish")
    return samples, end


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of the RTL from an unknown start, "
                                                 "failing on an unknown control output after reset")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--simulator", required=True, help="simulator command, given the files after it")
    parser.add_argument("--include-option", default="", help="simulator option that precedes an include folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--settle", type=int, default=3, help="cycles of each clock after release left unjudged")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = []

    def say(line=""):
        print(line)
        report.append(line)

    status = 0
    try:
        design = read_design(args.design)
        for path in [args.bench] + args.models:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        includes = []
        for folder in design.get("inc") or []:
            if not args.include_option:
                raise CheckError(f"{args.design} names include folders and no --include-option is given")
            includes += [args.include_option + folder] if args.include_option.endswith("+") else \
                [args.include_option, folder]
        command = shlex.split(args.simulator) + includes + args.models + design["files"] + [args.bench]
        log = os.path.join(args.out, "simulation.log")
        say(f"design {design['top']} from {args.design}: {len(design['files'])} files")
        text, seconds = run(command, log, args.timeout)
        say(f"simulation took {seconds:.0f} s, log {log}")
        samples, end = read_samples(text)

        # the last fabric cycle can end after the bench stops
        for domain in ("core", "fabric"):
            needed = range(args.settle + 1, end[domain])
            missing = [edge for edge in needed if edge not in samples[domain]]
            if not needed or missing:
                raise CheckError(f"the bench printed {len(samples[domain])} {domain} samples and misses "
                                 f"{len(missing)} of the {len(needed)} to judge")
            judged = [edge for edge in samples[domain] if edge > args.settle]
            say(f"{domain}: {len(judged)} cycles judged, from rising edge {args.settle + 1} after release")
        for name in ("tlp_hdr_ready", "tlp_pld_ready"):
            high = [edge for edge in sorted(samples["core"]) if samples["core"][edge][name] == "1"]
            say(f"note: {name} first high at core edge {high[0]}" if high else f"note: {name} never rose")

        say()
        say(f"{'output':<16} {'clock':<7} {'unknown':>8}  first unknown")
        for domain, names in CONTROL.items():
            judged = [edge for edge in sorted(samples[domain]) if edge > args.settle]
            for name in names:
                bad = [edge for edge in judged if unknown(samples[domain][edge][name])]
                first = f"edge {bad[0]}: {samples[domain][bad[0]][name]}" if bad else ""
                say(f"{name:<16} {domain:<7} {len(bad):>8}  {first}")
                if bad:
                    status = 1
        say()
        for name, valid in DATA.items():
            domain = DOMAIN_OF_DATA[name]
            judged = [edge for edge in sorted(samples[domain]) if edge > args.settle]
            bad = [edge for edge in judged if unknown(samples[domain][edge][name])]
            while_valid = [edge for edge in bad if valid and samples[domain][edge][valid] != "0"]
            if while_valid:
                status = 1
                say(f"FAIL {name} is unknown while {valid} is not low, first at {domain} edge {while_valid[0]}")
            elif bad:
                qualifier = f"while {valid} is low" if valid else "with no valid of its own"
                say(f"note: {name} is unknown {qualifier} in {len(bad)} of {len(judged)} cycles")
        if status:
            say("FAIL a control output is unknown after reset")
    except CheckError as error:
        say(f"FAIL {error}")
        status = 1
    say()
    say(f"four-state reset check: {'FAIL' if status else 'PASS'}")
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
