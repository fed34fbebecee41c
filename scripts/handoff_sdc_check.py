import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(
    description="Hold the worst interface slacks of a plain timer reading the hand-off views to those of the "
    "project's constraints on the same routed database, at each mode and corner.")
parser.add_argument("--pair", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "PROJECT", "HANDOFF"),
                    help="the two timing files of one mode and corner")
parser.add_argument("--sdc", nargs="+", required=True, help="the hand-off SDC files, which must source nothing")
parser.add_argument("--tolerance-ps", type=float, default=2.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def slacks(path):
    path = pathlib.Path(path)
    if not path.is_file():
        sys.exit(f"handoff_sdc_check: {path} does not exist")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] in ("library", "mean", "latency"):
            continue
        if words[0] != "slack" or len(words) != 5 or words[2] not in ("setup", "hold"):
            sys.exit(f"handoff_sdc_check: {path}:{number}: cannot read '{line}'")
        try:
            value = None if words[3] == "none" else float(words[3])
            ports = int(words[4])
        except ValueError:
            sys.exit(f"handoff_sdc_check: {path}:{number}: cannot read '{line}'")
        found[(words[1], words[2])] = (value, ports)
    if not found:
        sys.exit(f"handoff_sdc_check: {path} holds no slack")
    return found


results = []
for sdc in args.sdc:
    text = pathlib.Path(sdc).read_text()
    sourced = [line.strip() for line in text.splitlines()
               if re.search(r"(^|[\s\[])(source|at_mean_arrival|mean_clock_arrival)\b", line.split("#")[0])]
    results.append((f"{pathlib.Path(sdc).name} sources nothing", not sourced,
                    f"{len(sourced)} lines source a file or call a procedure{': ' + sourced[0] if sourced else ''}"))

for mode, corner, project_file, handoff_file in args.pair:
    project = slacks(project_file)
    handoff = slacks(handoff_file)
    for key in sorted(set(project) | set(handoff)):
        group, check = key
        name = f"{mode} {corner} {group} {check}"
        if key not in project or key not in handoff:
            results.append((name, False, f"only in the {'project' if key in project else 'hand-off'} timing"))
            continue
        (mine, ports), (theirs, handoff_ports) = project[key], handoff[key]
        if ports != handoff_ports or mine is None or theirs is None:
            results.append((name, False, f"{ports} and {handoff_ports} ports, slacks {mine} and {theirs}"))
            continue
        gap = (theirs - mine) * 1000
        results.append((name, abs(gap) <= args.tolerance_ps,
                        f"project {mine:.4f} ns, hand-off {theirs:.4f} ns, {gap:+.2f} ps over {ports} ports"))

failed = [name for name, passed, _ in results if not passed]
with open(args.out, "w") as out:
    for name, passed, text in results:
        out.write(f"{'pass' if passed else 'FAIL'} {name}: {text}\n")
    out.write(f"{len(results) - len(failed)} of {len(results)} checks passed, "
              f"slacks within {args.tolerance_ps:g} ps\n")
print(f"handoff_sdc_check: {len(results) - len(failed)} of {len(results)} checks passed, written to {args.out}")
for name in failed[:10]:
    print(f"FAIL {name}")
sys.exit(1 if failed else 0)
