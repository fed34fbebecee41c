import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Write a mode's SDC with the project's sourced constraint files inlined.")
parser.add_argument("sdc")
parser.add_argument("--out", required=True)
parser.add_argument("--without-driving-cell", action="store_true", help="leave out every set_driving_cell line")
args = parser.parse_args()

# only files beside the SDC are written in. Sign-off's procedures for the port budgets are an
# installed file and stay a source line, since that file ends with a return that would cut the SDC short.
local_source = re.compile(r"^\s*source\s+\[file join \$constraints_dir (\S+)\]\s*$")


def inline(path, seen):
    if path in seen:
        sys.exit(f"sdc_inline: {path} sources itself")
    lines = []
    for line in path.read_text().splitlines():
        found = local_source.match(line)
        if not found:
            lines.append(line)
            continue
        sourced = path.parent / found.group(1)
        if not sourced.is_file():
            sys.exit(f"sdc_inline: {path} sources {sourced}, which does not exist")
        lines.append(f"# {sourced.name}")
        lines.extend(inline(sourced, seen | {path}))
        lines.append(f"# end of {sourced.name}")
    return lines


sdc = pathlib.Path(args.sdc)
lines = inline(sdc, set())
if args.without_driving_cell:
    kept = [line for line in lines if not line.lstrip().startswith("set_driving_cell")]
    if len(kept) == len(lines):
        sys.exit(f"sdc_inline: {sdc} has no set_driving_cell line to leave out")
    lines = kept
text = "\n".join(lines) + "\n"
if "$constraints_dir" in text.replace("set constraints_dir", ""):
    sys.exit(f"sdc_inline: {sdc} still names a file by $constraints_dir after inlining")
pathlib.Path(args.out).write_text(f"# {sdc.name} with its constraint files inlined\n" + text)
