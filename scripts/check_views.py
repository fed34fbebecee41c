import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Hold a revision's hand-off views to its DEF and to each other.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pins", required=True, help="pins of the LEF and Liberty views as a fresh session read them")
parser.add_argument("--liberty", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"))
parser.add_argument("--view-sdc", required=True, help="the view SDC with its files inlined")
parser.add_argument("--read", required=True, help="folder of the SDCs as the timer wrote them back, read_MODE.sdc")
parser.add_argument("--supply-layer", default="TopMetal1")
parser.add_argument("--out", required=True)
args = parser.parse_args()

results = []


def record(name, passed, text):
    results.append((name, passed, text))


def sample(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# ports of the DEF, with the layers of their shapes
ports = {}
supplies = {}
with open(args.def_file) as handle:
    inside = False
    current = None
    for line in handle:
        words = line.split()
        if words[:1] == ["PINS"]:
            inside = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif inside and words[:1] == ["-"]:
            current = words[1].replace("\\", "")
            kind = supplies if "SPECIAL" in words else ports
            kind[current] = {"direction": words[words.index("DIRECTION") + 1].lower(), "layers": set()}
        elif inside and current and words[:2] == ["+", "LAYER"]:
            (supplies if current in supplies else ports)[current]["layers"].add(words[2])
if not ports:
    sys.exit(f"check_views: no ports in {args.def_file}")

# pins as the fresh session read them
lef_pins = {}
lib_pins = {}
lef_size = None
for line in pathlib.Path(args.pins).read_text().splitlines():
    words = line.split()
    if words[:2] == ["size", "lef"]:
        lef_size = (float(words[2]), float(words[3]))
    elif words[:2] == ["pin", "lef"]:
        lef_pins[words[2]] = {"use": words[3], "layers": set(words[4].split(",")) if len(words) > 4 else set()}
    elif words[:1] == ["pin"]:
        lib_pins.setdefault(words[1], {})[words[2]] = words[3]
    else:
        sys.exit(f"check_views: unread line in {args.pins}: {line}")

# LEF: same signal pins on the same layers, supplies on their layer, the die's size
signal_lef = {name: pin for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
missing = ports.keys() - signal_lef.keys()
extra = signal_lef.keys() - ports.keys()
record("lef/pins", not missing and not extra,
       f"{len(signal_lef)} signal pins against {len(ports)} DEF ports; missing {sample(missing) or 'none'}; extra {sample(extra) or 'none'}")
moved = [name for name in ports.keys() & signal_lef.keys() if ports[name]["layers"] != signal_lef[name]["layers"]]
record("lef/layers", not moved, f"{len(moved)} pins on other layers than in the DEF{': ' + sample(moved) if moved else ''}")
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = lef_pins.get(name)
    passed = pin is not None and pin["use"] == use and pin["layers"] == {args.supply_layer}
    record(f"lef/{name}", passed, f"{name} is {pin['use'] + ' on ' + ','.join(sorted(pin['layers'])) if pin else 'missing'}")
die = None
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = ((numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units)
            break
record("lef/size", lef_size is not None and die is not None and abs(lef_size[0] - die[0]) < 0.001
       and abs(lef_size[1] - die[1]) < 0.001, f"LEF {lef_size}, DEF {die}")

# Liberty: every corner loaded, same pins and directions as the DEF
if len(lib_pins) != 3:
    record("liberty/loaded", False, f"{len(lib_pins)} of 3 libraries were read: {', '.join(lib_pins)}")
for library, pins in sorted(lib_pins.items()):
    missing = ports.keys() - pins.keys()
    extra = pins.keys() - ports.keys()
    turned = [name for name in ports.keys() & pins.keys() if pins[name] != ports[name]["direction"]]
    record(f"liberty/{library}", not missing and not extra and not turned,
           f"{len(pins)} pins against {len(ports)} DEF ports; missing {sample(missing) or 'none'}; "
           f"extra {sample(extra) or 'none'}; other direction {sample(turned) or 'none'}")


# one clock-to-output arc, slow above typical above fast
def arc_delay(text, pin):
    block = re.search(r'pin\("' + re.escape(pin) + r'"\)\s*\{(.*?)\n    \}', text, re.S)
    if not block:
        return None
    for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", block.group(1), re.S):
        body = timing.group(1)
        if "timing_type : rising_edge" not in body:
            continue
        values = re.search(r'cell_rise\([^)]*\)\s*\{\s*values\((.*?)\);', body, re.S)
        related = re.search(r'related_pin : "([^"]+)"', body)
        if values and related:
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values.group(1))]
            return related.group(1), numbers[len(numbers) // 2]
    return None


texts = [pathlib.Path(path).read_text() for path in args.liberty]
outputs = [name for name in sorted(ports) if ports[name]["direction"] == "output"]
arc_pin = next((name for name in outputs if arc_delay(texts[0], name) is not None), None)
arcs = [arc_delay(text, arc_pin) for text in texts] if arc_pin else [None] * 3
clocks = {arc[0] for arc in arcs if arc}
delays = [arc[1] if arc else None for arc in arcs]
ordered = None not in delays and len(clocks) == 1 and delays[0] > delays[1] > delays[2]
record("liberty/corners", ordered,
       f"{'/'.join(sorted(clocks)) or 'no clock'} to {arc_pin}, middle of cell_rise: "
       f"slow {delays[0]}, typical {delays[1]}, fast {delays[2]} ns")

# the view SDC: no driving cell, and otherwise what the func SDC gives
drives = [line for line in pathlib.Path(args.view_sdc).read_text().splitlines() if "set_driving_cell" in line]
record("sdc/driving_cell", not drives, f"{len(drives)} set_driving_cell lines in the view SDC")


# a hand-off SDC names one corner's reference register, which the project's constraints choose in each
# session; the interface timing check holds the reference, so it is left out here
reference = re.compile(r" -reference_pin (\[get_pins \{[^}]*\}\]|\S+)")


def constraints(mode):
    path = pathlib.Path(args.read) / f"read_{mode}.sdc"
    return [reference.sub("", line) for line in path.read_text().splitlines() if line and not line.startswith("#")]


# the view SDC against the func SDC, and each hand-off SDC, read from the hand-off folder, against its source
pairs = (("sdc/view", "func", "view"), ("sdc/func", "func", "handoff_func"), ("sdc/shift", "shift", "handoff_shift"))
for name, source, copy in pairs:
    source_lines = constraints(source)
    if copy == "view":
        source_lines = [line for line in source_lines if "set_driving_cell" not in line]
    copy_lines = constraints(copy)
    differ = sorted(set(source_lines) ^ set(copy_lines))
    record(name, bool(source_lines) and not differ,
           f"{len(source_lines)} {source} and {len(copy_lines)} {copy} constraint lines as read; "
           f"{len(differ)} differ{': ' + sample(differ, 2) if differ else ''}")

failed = [name for name, passed, _ in results if not passed]
with open(args.out, "w") as out:
    for name, passed, text in results:
        out.write(f"{'pass' if passed else 'FAIL'} {name}: {text}\n")
    out.write(f"{len(results) - len(failed)} of {len(results)} checks passed\n")
print(pathlib.Path(args.out).read_text(), end="")
sys.exit(1 if failed else 0)
