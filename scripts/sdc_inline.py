import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Write a mode's SDC with the project's sourced constraint files inlined.")
parser.add_argument("sdc")
parser.add_argument("--out", required=True)
parser.add_argument("--without-driving-cell", action="store_true", help="leave out every set_driving_cell line")
parser.add_argument("--references", help="reference pins chosen for the routed block, 'reference CLOCK PIN' lines; "
                    "the SDC then sources nothing and propagates its clocks")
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
title = f"# {sdc.name} with its constraint files inlined\n"


# the routed block's SDC: each port budget's reference written in as a register's clock pin, and the
# clocks propagated, so that a timer reads it without sign-off's procedures
def resolve(text, path):
    references = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "reference":
            references[words[1]] = words[2]
        elif words and words[0] != "offset":
            sys.exit(f"sdc_inline: {path}:{number}: cannot read '{line}'")
    propagate = ("if {[info exists ::clock_tree_built] && $::clock_tree_built} {\n"
                 "  set_propagated_clock [all_clocks]\n}\n")
    if text.count(propagate) != 1:
        sys.exit(f"sdc_inline: {sdc} has not exactly one conditional set_propagated_clock block")
    text = text.replace(propagate, "set_propagated_clock [all_clocks]\n")
    kept = []
    for line in text.splitlines():
        if re.fullmatch(r"set constraints_dir \[file dirname \[info script\]\]", line.strip()):
            continue
        if re.fullmatch(r"source /opt/signoff/sdc\.tcl", line.strip()):
            continue
        found = re.fullmatch(r"(\s*set \w+) \[at_mean_arrival (\w+)\]", line)
        if found:
            clock = found.group(2)
            if clock not in references:
                sys.exit(f"sdc_inline: no reference pin for {clock} in {path}")
            line = f"{found.group(1)} [list -clock {clock} -reference_pin [get_pins {{{references[clock]}}}]]"
        kept.append(line)
    text = "\n".join(kept) + "\n"
    for word in ("source", "at_mean_arrival", "mean_clock_arrival", "clock_tree_built", "info script"):
        if re.search(rf"(^|[\s\[]){word}\b", text, re.MULTILINE):
            sys.exit(f"sdc_inline: {sdc} still holds '{word}' after the references were written in")
    return text


if args.references:
    text = resolve(text, args.references)
    title = (f"# {sdc.name} with its constraint files inlined, for the routed block: each port budget's reference\n"
             f"# is the register clock pin nearest the clock's mean arrival at every corner, and the clocks propagate\n")
pathlib.Path(args.out).write_text(title + text)
