"""Table of the layer densities that the kit's density rules measured on a GDS.

Reads the log of the kit's DRC script run with --density_only, and writes one row a layer with its
density, its bounds and whether it lies within them. The block carries no metal fill, so its
layers are expected to lie below their minimum until the top fills the die; the table says so
for each such layer rather than judging the block. The script fails where the run did not finish,
where a layer's line cannot be read, or where no layer is found.
"""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--log", required=True, help="the log of the kit's density run")
parser.add_argument("--gds", required=True, help="the GDS that was measured, named in the table")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = pathlib.Path(args.log).read_text(errors="replace")
if "Completed running Density checks" not in text:
    sys.exit(f"density_summary: {args.log} has no end of the density run")

rows = []
for line in text.splitlines():
    if "Density %" not in line:
        continue
    found = re.search(r":\s*(\S+)\s+Density %\s*=\s*([\d.]+)%\s*\[(.*)\]\s*$", line)
    if not found:
        sys.exit(f"density_summary: unread density line: {line.strip()}")
    layer, density, bounds = found.group(1), float(found.group(2)), found.group(3)
    low = re.search(r"Min\s*=\s*([\d.]+)%", bounds)
    high = re.search(r"Max\s*=\s*([\d.]+)%", bounds)
    if not low and not high:
        sys.exit(f"density_summary: no bound in: {line.strip()}")
    low = float(low.group(1)) if low else None
    high = float(high.group(1)) if high else None
    if low is not None and density < low:
        verdict = "below minimum"
    elif high is not None and density > high:
        verdict = "above maximum"
    else:
        verdict = "within"
    rows.append((layer, density, low, high, verdict))

if not rows:
    sys.exit(f"density_summary: no density line in {args.log}")

violated = re.search(r"Violated rules are : \{(.*)\}", text)
lines = [f"# density of {args.gds} over the whole die, from the kit's density rules; written by scripts/density_summary.py",
         f"{'layer':<11} {'density %':>9} {'min %':>6} {'max %':>6}  verdict"]
for layer, density, low, high, verdict in rows:
    lines.append(f"{layer:<11} {density:9.2f} {'' if low is None else f'{low:.2f}':>6} "
                 f"{'' if high is None else f'{high:.2f}':>6}  {verdict}")
lines.append(f"rules with markers: {', '.join(sorted(r.strip().strip(chr(39)) for r in violated.group(1).split(','))) if violated else 'none'}")
outside = [row for row in rows if row[4] != "within"]
lines.append(f"{len(outside)} of {len(rows)} layers outside their bounds")
pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
