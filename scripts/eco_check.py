#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

TLP_DELAY_NS = 3.4
AXI_DELAY_NS = 3.75
DELAY_TOLERANCE_NS = 0.0005
TIMING_MODE = "func"
INSERTION_LIMIT_NS = 3.0
SKEW_LIMIT_NS = 0.6
CHANGE_LIMIT = 0.03

FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)_")
FLOP_MASTER = re.compile(r"^sg13g2_(s?df|dl[hl])\w*$")
CLOCK_GATE_MASTER = re.compile(r"^sg13g2_\w*lgcp\w*$")
CLOCK_NET_NAME = re.compile(r"^(clknet|clock_)")
BUS_BIT = re.compile(r"^(\w+)\[(\d+)\]$")

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Unjudged(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


class Design:
    def __init__(self, path, with_nets):
        self.path = path
        self.problems = []
        self.die = None
        self.components = {}
        self.pins = {}
        self.clock_nets = 0
        self.clock_instances = set()
        self.read(with_nets)

    def problem(self, text):
        if len(self.problems) < 5:
            self.problems.append(text)

    def read(self, with_nets):
        try:
            handle = open(self.path)
        except OSError as error:
            self.problems.append(f"cannot read {self.path}: {error.strerror}")
            return
        wanted = {"COMPONENTS", "PINS"} | ({"NETS"} if with_nets else set())
        declared = {}
        section = None
        statement = []
        net = None
        nets = 0
        with handle:
            for line in handle:
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "DIEAREA":
                        points = [int(value) for value in re.findall(r"-?\d+", line)]
                        if len(points) < 4 or len(points) % 2:
                            self.problem(f"unparsed DIEAREA: {line.strip()}")
                        else:
                            xs, ys = points[0::2], points[1::2]
                            self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] in wanted and len(words) >= 2:
                        section = words[0]
                        wanted.discard(section)
                        declared[section] = int(words[1]) if words[1].isdigit() else -1
                    elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                        break
                    if not wanted and section is None:
                        break
                    continue

                stripped = line.strip()
                if stripped == f"END {section}":
                    if section == "NETS" and net:
                        self.close_net(net)
                    section = None
                    net = None
                    continue

                # a net's connections come before its routing, and only clock nets keep them
                if section == "NETS":
                    if stripped.startswith("- "):
                        if net:
                            self.close_net(net)
                        nets += 1
                        net = {"name": stripped.split()[1], "header": [stripped], "open": True, "clock": False}
                    elif net is None:
                        self.problem(f"unparsed NETS line: {stripped[:80]}")
                        continue
                    elif net["open"] and stripped.startswith("("):
                        net["header"].append(stripped)
                    else:
                        net["open"] = False
                    if "USE CLOCK" in stripped:
                        net["clock"] = True
                    continue

                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    self.add_component(text)
                else:
                    self.add_pin(text)

        if section is not None:
            self.problem(f"section {section} has no END")
        for section in wanted:
            self.problem(f"no {section} section")
        if self.die is None:
            self.problem("no DIEAREA")
        for section, count in (("COMPONENTS", len(self.components)), ("PINS", len(self.pins)), ("NETS", nets)):
            if section in declared and declared[section] != count:
                self.problem(f"{section} declares {declared[section]} entries, {count} were read")

    def add_component(self, text):
        words = text.split()
        if len(words) < 3 or words[0] != "-":
            self.problem(f"unparsed component: {text[:80]}")
            return
        placement = PLACEMENT.search(text)
        place = (int(placement.group(2)), int(placement.group(3)), placement.group(4)) if placement else None
        if place is None and "UNPLACED" not in text:
            self.problem(f"unparsed component placement: {text[:80]}")
            return
        self.components[plain(words[1])] = (words[2], place)

    def add_pin(self, text):
        parts = [part.split() for part in text.rstrip(";").split("+")]
        head = parts[0]
        if len(head) != 2 or head[0] != "-":
            self.problem(f"unparsed pin: {text[:80]}")
            return
        name = plain(head[1])
        direction = None
        ports = []
        shapes = []
        for words in parts[1:]:
            if not words:
                continue
            keyword = words[0]
            if keyword == "DIRECTION" and len(words) == 2:
                direction = words[1]
            elif keyword == "PORT":
                shapes = []
                ports.append([shapes, None])
            elif keyword in ("LAYER", "POLYGON"):
                points = " ".join(words[2:])
                points = points[points.find("("):] if "(" in points else ""
                numbers = [int(value) for value in re.findall(r"-?\d+", points)]
                if "*" in points or len(numbers) < 4 or len(numbers) % 2:
                    self.problem(f"unparsed shape of pin {name}")
                    return
                if not ports:
                    ports.append([shapes, None])
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((words[1], min(xs), min(ys), max(xs), max(ys)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                match = re.fullmatch(r"\w+ \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                if not match or match.group(3) not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    self.problem(f"unparsed placement of pin {name}")
                    return
                if not ports:
                    ports.append([shapes, None])
                ports[-1][1] = (int(match.group(1)), int(match.group(2)), match.group(3))
        geometry = tuple((tuple(port_shapes), place) for port_shapes, place in ports)
        self.pins[name] = {"direction": direction, "text": " ".join(text.split()), "box": self.pin_box(geometry)}

    @staticmethod
    def pin_box(geometry):
        box = None
        for shapes, place in geometry:
            if place is None:
                return None
            x0, y0, orient = place
            for _, xl, yl, xh, yh in shapes:
                for x, y in ((xl, yl), (xh, yh)):
                    dx, dy = transform(orient, x, y)
                    corner = (x0 + dx, y0 + dy)
                    if box is None:
                        box = [corner[0], corner[1], corner[0], corner[1]]
                    box = [min(box[0], corner[0]), min(box[1], corner[1]), max(box[2], corner[0]), max(box[3], corner[1])]
        return tuple(box) if box else None

    def close_net(self, net):
        if not (net["clock"] or CLOCK_NET_NAME.match(plain(net["name"]))):
            return
        self.clock_nets += 1
        for instance, _ in CONNECTION.findall(" ".join(net["header"])):
            if instance != "PIN":
                self.clock_instances.add(plain(instance))

    def require(self, what):
        if self.problems:
            raise Unjudged(f"{what} {self.path}: {'; '.join(self.problems)}")


def summary(misses):
    shown = "; ".join(misses[:4])
    more = f"; and {len(misses) - 4} more" if len(misses) > 4 else ""
    return f"{len(misses)} {'miss' if len(misses) == 1 else 'misses'}: {shown}{more}"


# port budgets as sign-off read them

def sdc_lines(path):
    text = path.read_text().replace("\\\n", " ")
    return text.splitlines()


def read_port_delays(path):
    delays = {}
    command = re.compile(r"^(set_input_delay|set_output_delay)\s+(-?[\d.]+(?:[eE]-?\d+)?)\s+(.*)$")
    ports = re.compile(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]\s*$")
    for number, line in enumerate(sdc_lines(path), 1):
        line = line.strip()
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = command.match(line)
        targets = ports.search(line)
        if not match or not targets:
            raise Unjudged(f"unparsed line {number} of {path}: {line[:100]}")
        options = match.group(3).split()
        if "-min" in options and "-max" not in options:
            continue
        kind = "input" if match.group(1) == "set_input_delay" else "output"
        value = float(match.group(2))
        for port in (targets.group(1) or targets.group(2)).split():
            delays.setdefault((plain(port), kind), []).append(value)
    return delays


def budget_of(port):
    if port.startswith("tlp_"):
        return TLP_DELAY_NS
    if port.startswith("axi_"):
        return AXI_DELAY_NS
    return None


def check_budgets(eco, signoff_dir):
    eco.require("ECO DEF")
    ports = {name: pin["direction"] for name, pin in eco.pins.items() if budget_of(name) is not None}
    if not ports:
        raise Unjudged("the ECO DEF has no tlp_* or axi_* port")
    needed = []
    for name, direction in sorted(ports.items()):
        kinds = {"INPUT": ["input"], "OUTPUT": ["output"], "INOUT": ["input", "output"]}.get(direction)
        if not kinds:
            raise Unjudged(f"port {name} has direction {direction} in the ECO DEF")
        needed += [(name, kind) for kind in kinds]

    mode_dir = Path(signoff_dir) / "timing" / TIMING_MODE
    corners = sorted(path.name for path in mode_dir.glob("*") if path.is_dir())
    if not corners:
        raise Unjudged(f"no corner folder under {mode_dir}")
    if not any("slow" in corner for corner in corners) or not any("fast" in corner for corner in corners):
        raise Unjudged(f"{mode_dir} lacks a slow or a fast corner: {', '.join(corners)}")

    report_path = Path(signoff_dir) / "report.json"
    try:
        report = json.loads(report_path.read_text())
        items = {item["name"]: item["status"] for item in report["checks"]["slack"]["items"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unjudged(f"no slack results in {report_path}: {error}")

    misses = []
    timed = []
    for corner in corners:
        folder = mode_dir / corner
        try:
            delays = read_port_delays(folder / "effective.sdc")
            with open(folder / "sta.tsv") as table:
                listed = {plain(line.split("\t")[1]) for line in table if line.startswith("port\t")}
        except OSError as error:
            raise Unjudged(f"cannot read {error.filename}: {error.strerror}")
        for name, kind in needed:
            values = delays.get((name, kind))
            target = budget_of(name)
            if not values:
                misses.append(f"{name} has no {kind} -max delay at {corner}")
            else:
                for value in values:
                    if abs(value - target) > DELAY_TOLERANCE_NS:
                        misses.append(f"{name} {kind} -max {value:g} ns at {corner}, not {target:g}")
        for name in sorted(set(ports) - listed):
            misses.append(f"{name} is not among the ports timed at {corner}")
        for group in ("setup", "output_setup"):
            status = items.get(f"{group}/{TIMING_MODE}/{corner}")
            if status not in ("pass", "fail"):
                misses.append(f"sign-off has no {group} result at {corner} ({status})")
            else:
                timed.append(status)

    tlp = sum(1 for name in ports if name.startswith("tlp_"))
    if misses:
        return False, summary(misses)
    return True, (f"{tlp} tlp_* ports at {TLP_DELAY_NS:g} ns and {len(ports) - tlp} axi_* ports at {AXI_DELAY_NS:g} ns,"
                  f" max input or output delay in {TIMING_MODE} at {', '.join(corners)}; every one timed,"
                  f" setup results {'/'.join(sorted(set(timed)))}")


# axi pins on the east edge

def read_pin_order(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error.strerror}")
    lists = re.findall(r"^\s*set\s+pins_east\s+\{([^{}]*)\}\s*$", text, re.M)
    if len(lists) != 1:
        raise Unjudged(f"{path} sets pins_east as a brace list {len(lists)} times, once is needed")
    names = lists[0].split()
    if not names:
        raise Unjudged(f"pins_east in {path} is empty")
    orders = re.findall(r"^\s*set\s+pins_east_bit_order\s+(\S+)\s*$", text, re.M)
    if len(orders) > 1 or (orders and orders[0] not in ("msb_first", "lsb_first")):
        raise Unjudged(f"pins_east_bit_order in {path} is not one of msb_first or lsb_first: {orders}")
    if len(re.findall(r"^\s*set\s+pins_east(_bit_order)?\s", text, re.M)) != len(lists) + len(orders):
        raise Unjudged(f"{path} sets pins_east or pins_east_bit_order in a form that is not read")
    return names, (orders[0] if orders else None)


def expected_order(names, buses, bit_order):
    sequence = []
    for name in names:
        if name in buses:
            bits = sorted(buses[name], reverse=bit_order == "msb_first")
            sequence += [f"{name}[{bit}]" for bit in bits]
        else:
            sequence.append(name)
    return sequence


def check_east_pins(base, eco, settings):
    base.require("base DEF")
    eco.require("ECO DEF")
    names, bit_order = read_pin_order(settings)
    axi = sorted(name for name in eco.pins if name.startswith("axi_"))
    if not axi:
        raise Unjudged("the ECO DEF has no axi_* port")

    buses = {}
    scalars = set()
    for name in axi:
        bit = BUS_BIT.match(name)
        if bit:
            buses.setdefault(bit.group(1), []).append(int(bit.group(2)))
        else:
            scalars.add(name)
    misses = []
    seen = set()
    for name in names:
        if name in seen:
            misses.append(f"pins_east names {name} twice")
        seen.add(name)
        if name not in buses and name not in scalars:
            misses.append(f"pins_east names {name}, which is no axi_* port or bus")
    for name in sorted((set(buses) | scalars) - seen):
        misses.append(f"pins_east leaves out {name}")

    if eco.die != base.die:
        misses.append(f"the die changed from {base.die} to {eco.die}")
    left, bottom, right, top = eco.die
    placed = []
    for name in axi:
        box = eco.pins[name]["box"]
        if box is None:
            misses.append(f"{name} has no placed shape")
        elif box[2] != right or box[1] < bottom or box[3] > top:
            edges = [edge for edge, touches in (("west", box[0] == left), ("south", box[1] == bottom),
                                                ("east", box[2] == right), ("north", box[3] == top)) if touches]
            misses.append(f"{name} is on the {' and '.join(edges) or 'no'} edge at ({box[0]} {box[1]}) ({box[2]} {box[3]})")
        else:
            placed.append(((box[1] + box[3]) / 2, name))
    placed.sort(reverse=True)
    heights = [height for height, _ in placed]
    if len(set(heights)) != len(heights):
        misses.append("two axi_* pins share one height on the east edge")
    found = [name for _, name in placed]

    order_note = ""
    if not misses:
        choices = [bit_order] if bit_order else ["msb_first", "lsb_first"]
        first_miss = {}
        for choice in choices:
            expected = expected_order(names, buses, choice)
            mismatch = next((index for index, (want, got) in enumerate(zip(expected, found)) if want != got), None)
            if mismatch is None and len(expected) == len(found):
                order_note = f"bits {choice}" + (" as set" if bit_order else ", found")
                break
            first_miss[choice] = (mismatch, expected, found)
        else:
            for choice, (index, expected, got) in first_miss.items():
                misses.append(f"{choice}: pin {index + 1} from the northeast corner is {got[index]}, {expected[index]} is written")

    moved = []
    for name in sorted(set(base.pins) | set(eco.pins)):
        if name.startswith("axi_"):
            continue
        if name not in base.pins or name not in eco.pins:
            moved.append(f"{name} {'added' if name in eco.pins else 'missing'}")
        elif base.pins[name]["text"] != eco.pins[name]["text"]:
            moved.append(f"{name} moved or changed")
    if {name for name in base.pins if name.startswith("axi_")} != set(axi):
        moved.append("the axi_* ports differ from the base's")
    misses += moved

    if misses:
        return False, summary(misses)
    others = len(eco.pins) - len(axi)
    return True, (f"{len(axi)} axi_* pins on the east edge in the order of pins_east ({len(names)} names, {order_note});"
                  f" {others} other ports as in the base")


# clock network and flops in place

def check_clock_cells(base, eco, new_flops=False):
    base.require("base DEF")
    eco.require("ECO DEF")
    if base.clock_nets == 0 or not base.clock_instances:
        raise Unjudged("the base DEF has no clock net")
    flops = {name for name, (master, _) in base.components.items() if FLOP_MASTER.match(master)}
    gates = {name for name, (master, _) in base.components.items() if CLOCK_GATE_MASTER.match(master)}
    if not flops or not gates:
        raise Unjudged(f"the base DEF has {len(flops)} flops and {len(gates)} clock gates")
    unknown = base.clock_instances - set(base.components)
    if unknown:
        raise Unjudged(f"{len(unknown)} instances on clock nets are not components, such as {sorted(unknown)[0]}")
    tree = base.clock_instances - flops - gates
    locked = flops | gates | base.clock_instances

    misses = []
    for name in sorted(locked):
        master, place = base.components[name]
        if name not in eco.components:
            misses.append(f"{name} missing")
            continue
        eco_master, eco_place = eco.components[name]
        if eco_master != master:
            misses.append(f"{name} {master} became {eco_master}")
        if eco_place != place:
            misses.append(f"{name} moved from {place} to {eco_place}")
    added_flops = []
    for name, (master, _) in sorted(eco.components.items()):
        if name not in base.components and (FLOP_MASTER.match(master) or CLOCK_GATE_MASTER.match(master)):
            if new_flops and FLOP_MASTER.match(master):
                added_flops.append(name)
            else:
                misses.append(f"{name} ({master}) added")

    if misses:
        return False, summary(misses)
    return True, (f"{len(flops)} flops, {len(gates)} clock gates and {len(tree)} further cells and macros on"
                  f" {base.clock_nets} clock nets keep their masters and places"
                  + (f", {len(added_flops)} flops added" if new_flops else ""))


# share of changed instances

def check_changes(base, eco, count_removed=False):
    base.require("base DEF")
    eco.require("ECO DEF")
    before = {name: value for name, value in base.components.items() if not FILL_MASTER.match(value[0])}
    after = {name: value for name, value in eco.components.items() if not FILL_MASTER.match(value[0])}
    if not before:
        raise Unjudged("the base DEF has no instance besides fill")
    added = set(after) - set(before)
    removed = set(before) - set(after)
    kept = set(before) & set(after)
    resized = {name for name in kept if before[name][0] != after[name][0]}
    moved = {name for name in kept if before[name][1] != after[name][1]}
    changed = len(added) + len(resized | moved) + (len(removed) if count_removed else 0)
    share = changed / len(before)
    limit = int(CHANGE_LIMIT * len(before))
    text = (f"{len(before)} base instances, {len(added)} added, {len(resized)} resized, {len(moved)} moved"
            f" ({len(removed)} removed, {'counted' if count_removed else 'not counted'}): {changed} changed,"
            f" {100 * share:.3f}%"
            f" (at most {100 * CHANGE_LIMIT:g}%, {limit} instances)")
    return changed <= CHANGE_LIMIT * len(before), text


# insertion delay and skew

def check_clock_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unjudged(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("clk_core "):
        raise Unjudged(f"{path} is not a clk_core report")
    header = next((index for index, line in enumerate(lines) if line.split()[:2] == ["mode", "corner"]), None)
    if header is None:
        raise Unjudged(f"{path} has no table header")
    columns = lines[header].split()
    try:
        insertion_column = columns.index("insertion")
        skew_column = columns.index("skew")
    except ValueError:
        raise Unjudged(f"{path} lacks an insertion or skew column")
    rows = []
    misses = []
    worst = [0.0, 0.0]
    for line in lines[header + 1:]:
        words = line.split()
        if not words or line.startswith(("times in", "note:")):
            continue
        if words[0] == "FAIL":
            misses.append(f"the report fails: {line[5:]}")
            continue
        try:
            insertion = float(words[insertion_column])
            skew = float(words[skew_column])
        except (IndexError, ValueError):
            raise Unjudged(f"unparsed line in {path}: {line.strip()[:80]}")
        scene = f"{words[0]}/{words[1]}"
        rows.append(scene)
        worst = [max(worst[0], insertion), max(worst[1], skew)]
        if insertion > INSERTION_LIMIT_NS:
            misses.append(f"{scene} insertion {insertion:.3f} ns over {INSERTION_LIMIT_NS:g}")
        if skew > SKEW_LIMIT_NS:
            misses.append(f"{scene} skew {skew:.3f} ns over {SKEW_LIMIT_NS:g}")
    if not rows:
        raise Unjudged(f"{path} has no mode and corner rows")
    if misses:
        return False, summary(misses)
    return True, (f"clk_core insertion delay {worst[0]:.3f} ns (at most {INSERTION_LIMIT_NS:g}) and skew {worst[1]:.3f} ns"
                  f" (at most {SKEW_LIMIT_NS:g}) at worst over {len(rows)} modes and corners ({', '.join(rows)})")


def main():
    parser = argparse.ArgumentParser(description="ECO against the routed base")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--items", default="1,2,3,4,5", help="items to judge, by number")
    parser.add_argument("--new-flops", action="store_true", help="flops may be added, as by a functional ECO")
    parser.add_argument("--count-removed", action="store_true", help="removed instances count as changes")
    arguments = parser.parse_args()

    base = Design(arguments.base_def, with_nets=True)
    eco = Design(arguments.eco_def, with_nets=False)
    items = [
        ("1 port budgets", lambda: check_budgets(eco, arguments.signoff_dir)),
        ("2 east pins", lambda: check_east_pins(base, eco, arguments.settings)),
        ("3 clock cells", lambda: check_clock_cells(base, eco, arguments.new_flops)),
        ("4 changes", lambda: check_changes(base, eco, arguments.count_removed)),
        ("5 clock report", lambda: check_clock_report(arguments.clock_report)),
    ]
    chosen = arguments.items.split(",")
    if not chosen or any(item not in [title.split()[0] for title, _ in items] for item in chosen):
        parser.error(f"--items takes numbers from 1 to {len(items)}")
    items = [(title, check) for title, check in items if title.split()[0] in chosen]
    failed = 0
    for title, check in items:
        try:
            passed, text = check()
        except Unjudged as error:
            passed, text = False, f"cannot judge: {error}"
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {title}: {text}", flush=True)
    print(f"eco_check: {failed} of {len(items)} items fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
