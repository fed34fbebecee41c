#!/usr/bin/env python3
import argparse
import re
import sys

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
DELAY = re.compile(r"^sg13g2_dlygate4sd\d_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")
DIODE = re.compile(r"^sg13g2_antennanp$")
ANY = re.compile(r".")
SPARE = re.compile(r"^spare_c\d+_")

REPAIR_BUFFER = r"^(fanout|load_slew|max_cap|max_length|wire|split)\d+(_\d+)?$"
ANY_BUFFER = r"^(input|output|port_buffer|fanout|load_slew|max_cap|max_length|wire|split|rebuffer)\d+(_\d+)?$"
CLOCK_TREE = r"^clock_(trunk_\d+|root|south|north|row\d+(_west|_east)?|tap_\d+_\d+|macro_\d+_\d+)$"

# added cells: (class, instance name, master), first match wins; the names are those that the flow
# scripts give and the defaults of the placer's repair, clock tree and antenna commands
ADDED_RULES = [
    ("scan chain output buffers", r"^scan_out_buffer_\d+$", BUFFER),
    ("scan enable tree", r"^scan_enable_\d+_\d+$", BUFFER),
    ("tie cells shared by nearby loads", r"^tie_(hi|lo)_\d+$", TIE),
    ("tie cells on reset pins of swapped flops", r"_reset_tie$", TIE),
    ("inverters for swapped flops' Q_N", r"_qn$", BUFFER),
    ("clock tree, trunk and h-tree", CLOCK_TREE, BUFFER),
    ("clock tree, leaf buffers", r"^clkbuf_", BUFFER),
    ("clock balance delay buffers", r"^clock_pad_(cts|global_route)\d*$", BUFFER),
    ("port buffers", r"^(input|output)\d+$|^port_buffer\d*$", BUFFER),
    ("design-rule repair buffers", REPAIR_BUFFER, BUFFER),
    ("rebuffering, placement and setup repair", r"^rebuffer\d+(_\d+)?$", BUFFER),
    ("logic rebuilt by setup repair", r"^remap\d+(_\d+)?$", ANY),
    ("hold delay cells and buffers", r"^hold\d+(_\d+)?$", DELAY),
    ("hold delay cells and buffers", r"^hold\d+(_\d+)?$", BUFFER),
    ("other added buffers, sized to delay cells", ANY_BUFFER, DELAY),
    ("tie cells, split by load", r"", TIE),
    ("antenna diodes", r"", DIODE),
    ("tap and end cells", r"^(TAP|PHY|WELLTAP|ENDCAP)_", ANY),
]

ORDER = [
    "SRAM macros",
    "spare cells",
    "kept from synthesis, same master",
    "kept from synthesis, resized",
    "scan flops swapped in",
    "scan flops swapped in, then resized",
] + list(dict.fromkeys(rule[0] for rule in ADDED_RULES))


def read_lef(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
                elif master and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(master)
                elif master and words == ["END", master]:
                    master = None
    return sizes, blocks


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        sys.exit(f"cell_classes: {path} holds {len(modules)} modules, a flat netlist has one")
    cells = {}
    body = text.split(";", 1)[1]
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = r"(input|output|inout|wire|reg|assign|supply0|supply1|endmodule)\b"
        if not statement or re.match(declaration, statement):
            continue
        match = re.match(r"(\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, flags=re.S)
        if not match:
            sys.exit(f"cell_classes: unparsed statement in {path}: {statement[:120]}")
        name = match.group(2).lstrip("\\")
        if name in cells:
            sys.exit(f"cell_classes: instance {name} appears twice in {path}")
        cells[name] = match.group(1)
    if not cells:
        sys.exit(f"cell_classes: no instances in {path}")
    return cells


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not match:
        sys.exit(f"cell_classes: no COMPONENTS section in {path}")
    cells = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"cell_classes: unparsed component in {path}: {statement.strip()[:120]}")
        name = words[1].replace("\\", "")
        if name in cells:
            sys.exit(f"cell_classes: component {name} appears twice in {path}")
        cells[name] = words[2]
    if len(cells) != int(match.group(1)):
        sys.exit(f"cell_classes: {path} declares {match.group(1)} components and lists {len(cells)}")
    return cells


def classify(name, master, synthesized, blocks, scan_cell):
    if master in blocks:
        return "SRAM macros"
    if FILL.match(master):
        return "fill"
    # spares come before the synthesized names, so that a spare flop is never taken for a swapped one
    if SPARE.match(name):
        return "spare cells"
    if name in synthesized:
        before = synthesized[name]
        if FLOP.match(before) and not SCAN_FLOP.match(before) and SCAN_FLOP.match(master):
            return "scan flops swapped in" if master == scan_cell else "scan flops swapped in, then resized"
        return "kept from synthesis, same master" if master == before else "kept from synthesis, resized"
    for label, pattern, masters in ADDED_RULES:
        if re.search(pattern, name) and masters.match(master):
            return label
    return None


parser = argparse.ArgumentParser(description="count the layout's cells by where they came from")
parser.add_argument("--netlist", required=True, help="synthesized netlist")
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, for areas")
parser.add_argument("--scan-cell", default="sg13g2_sdfrbpq_1")
parser.add_argument("--out", help="also write the table here")
args = parser.parse_args()

try:
    sizes, blocks = read_lef(args.lef)
    synthesized = read_netlist(args.netlist)
    placed = read_def(args.def_file)
except OSError as error:
    sys.exit(f"cell_classes: {error}")

missing = sorted({master for master in list(synthesized.values()) + list(placed.values()) if master not in sizes})
if missing:
    sys.exit(f"cell_classes: no LEF size for {', '.join(missing[:10])}")

counts = {}
areas = {}
unclassified = []
for name, master in placed.items():
    label = classify(name, master, synthesized, blocks, args.scan_cell)
    if label is None:
        unclassified.append(f"{name} ({master})")
        continue
    counts[label] = counts.get(label, 0) + 1
    areas[label] = areas.get(label, 0.0) + sizes[master]
if unclassified:
    print(f"cell_classes: {len(unclassified)} cells in no class, such as:", file=sys.stderr)
    for entry in unclassified[:10]:
        print(f"  {entry}", file=sys.stderr)
    sys.exit(1)

removed = [name for name in synthesized if name not in placed]
removed_masters = {}
for name in removed:
    master = synthesized[name]
    kind = "ties" if TIE.match(master) else "buffers and inverters" if BUFFER.match(master) else "logic"
    removed_masters[kind] = removed_masters.get(kind, 0) + 1

lines = [f"{'class':44s} {'cells':>7s} {'area um2':>12s}"]


def row(label, count, area):
    lines.append(f"{label:44s} {count:7d} {area:12.1f}")


for label in ORDER:
    row(label, counts.get(label, 0), areas.get(label, 0.0))
standard = [label for label in counts if label not in ("SRAM macros", "fill")]
kept = ("kept from synthesis, same master", "kept from synthesis, resized",
        "scan flops swapped in", "scan flops swapped in, then resized")
added = [label for label in standard if label not in kept and label != "spare cells"]


def total(label, group):
    row(label, sum(counts.get(name, 0) for name in group), sum(areas.get(name, 0.0) for name in group))


total("standard cells without fill", standard)
total("  of which kept from synthesis", kept)
total("  of which added by the layout flow", added)
total("  of which spare cells", ["spare cells"])
row("fill and decap (apart)", counts.get("fill", 0), areas.get("fill", 0.0))
synth_standard = [name for name, master in synthesized.items() if master not in blocks]
lines.append("")
lines.append(f"synthesis: {len(synth_standard)} standard cells, "
             f"{sum(sizes[synthesized[name]] for name in synth_standard):.1f} um2, and "
             f"{len(synthesized) - len(synth_standard)} macros")
lines.append(f"synthesis cells not in the layout: {len(removed)} "
             f"({', '.join(f'{count} {kind}' for kind, count in sorted(removed_masters.items()))})")

text = "\n".join(lines) + "\n"
print(text, end="")
if args.out:
    with open(args.out, "w") as handle:
        handle.write(text)
