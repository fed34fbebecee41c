import argparse
import pathlib
import sys

parser = argparse.ArgumentParser(
    description="Choose, for each clock, the register whose clock arrival is nearest the mean at every corner, "
    "from the project side's timing files of one mode.")
parser.add_argument("timing", nargs="+", help="project-side timing files, one a corner, as CORNER=FILE")
parser.add_argument("--out", required=True)
args = parser.parse_args()

means = {}
latencies = {}
corners = []
for item in args.timing:
    corner, _, name = item.partition("=")
    path = pathlib.Path(name)
    if not corner or not path.is_file():
        sys.exit(f"handoff_references: {item} is not CORNER=FILE of an existing file")
    corners.append(corner)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "mean" and len(words) == 3:
                means.setdefault(words[1], {})[corner] = float(words[2])
            elif words[0] == "latency" and len(words) == 4:
                latencies.setdefault(words[1], {}).setdefault(words[2], {})[corner] = float(words[3])
            elif words[0] in ("library", "slack"):
                continue
            else:
                raise ValueError
        except ValueError:
            sys.exit(f"handoff_references: {path}:{number}: cannot read '{line}'")

if not means:
    sys.exit("handoff_references: no clock means in the timing files")

lines = []
for clock in sorted(means):
    if sorted(means[clock]) != sorted(corners):
        sys.exit(f"handoff_references: {clock} has a mean at {sorted(means[clock])}, not at every corner")
    ranked = []
    for pin, times in latencies.get(clock, {}).items():
        if len(times) != len(corners):
            continue
        offset = max(abs(times[corner] - means[clock][corner]) for corner in corners)
        ranked.append((offset, pin))
    if not ranked:
        sys.exit(f"handoff_references: no register of {clock} has an arrival at every corner")
    offset, pin = min(ranked)
    lines.append(f"reference {clock} {pin}")
    for corner in corners:
        gap = latencies[clock][pin][corner] - means[clock][corner]
        lines.append(f"offset {clock} {corner} {gap * 1000:.3f} ps of {len(ranked)} registers")

pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
