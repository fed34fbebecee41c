#!/usr/bin/env python3
import argparse
import collections
import math
import pathlib
import re
import sys

LAYOUT_PREFIXES = {
    "rebuffer": "repair buffers",
    "fanout": "repair buffers",
    "load_slew": "repair buffers",
    "max_cap": "repair buffers",
    "input": "port buffers",
    "output": "port buffers",
    "scan_out_buffer": "port buffers",
    "hold": "hold cells",
    "ANTENNA": "antenna cells",
    "FILLER": "fill",
}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_INPUT_PINS = {"A", "CLK"}
# the kit's SRAM masters, of every size
MACRO_PREFIX = "RM_IHPSG13_"
RARE_CHANGE = 0.10

# read data of each macro port is captured by one register whose clock gate enable is sampled one edge after the read
MACRO_CAPTURE = {
    "u_ingress.u_staging_low": {"b": "u_ingress.u_stage4_gate.enable"},
    "u_ingress.u_staging_high": {"b": "u_ingress.u_stage4_gate.enable"},
    "u_linebuf.u_bank0_low": {"b": "u_linebuf.g_capture[0].u_gate.enable"},
    "u_linebuf.u_bank0_high": {"b": "u_linebuf.g_capture[0].u_gate.enable"},
    "u_linebuf.u_bank1_low": {"b": "u_linebuf.g_capture[1].u_gate.enable"},
    "u_linebuf.u_bank1_high": {"b": "u_linebuf.g_capture[1].u_gate.enable"},
    "u_linebuf.u_bank2_low": {"b": "u_linebuf.g_capture[2].u_gate.enable"},
    "u_linebuf.u_bank2_high": {"b": "u_linebuf.g_capture[2].u_gate.enable"},
    "u_linebuf.u_bank3_low": {"b": "u_linebuf.g_capture[3].u_gate.enable"},
    "u_linebuf.u_bank3_high": {"b": "u_linebuf.g_capture[3].u_gate.enable"},
    "u_linebuf.u_map": {"b": "u_linebuf.u_map_capture_gate.enable"},
}


class InputError(Exception):
    pass


def need(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{path}: missing or empty")
    return path


def register_name(instance):
    return instance.split("$", 1)[0]


def bus_name(register):
    return re.sub(r"\[\d+\]$", "", register)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i])
                       for i, cell in enumerate(row)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


# sign-off power

def read_instances(path):
    instances = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed number") from None
            if any(math.isnan(value) for value in values):
                raise InputError(f"{path}:{number}: not a number")
            instances[fields[0]] = (fields[1], *values)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_groups(path):
    groups = {}
    clocks = {}
    finished = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("sequential", "clock"):
                groups[fields[2]] = fields[1]
            elif len(fields) == 4 and fields[0] == "CLOCK":
                clocks[fields[1]] = (float(fields[2]), int(fields[3]))
            elif fields == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                raise InputError(f"{path}:{number}: unparsed line")
    if not finished:
        raise InputError(f"{path}: no SCRIPT FINISHED line")
    return groups, clocks


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    with open(need(path)) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"{path}: no activity lines")
    return activity


# routed layout

def read_def(path):
    components = {}
    ports = {}
    nets = {}
    section = None
    current = None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(need(path)) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                current = None
                continue
            if section == "components":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    components[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    name = stripped.split()[1].replace("\\", "")
                    current = nets.setdefault(name, [])
                    stripped = stripped[2:].split(None, 1)[1] if len(stripped[2:].split(None, 1)) > 1 else ""
                if current is None:
                    continue
                text = re.split(r"\s\+\s|;", " " + stripped + " ", maxsplit=1)
                for instance, pin in connection.findall(text[0]):
                    instance = instance.replace("\\", "")
                    if instance == "PIN":
                        ports[pin] = name
                    current.append((instance, pin))
                if len(text) > 1:
                    current = None
    if not components or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    return components, ports, nets


def output_net_index(nets, components):
    driven = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                driven.setdefault(instance, []).append(name)
    return driven


def trace_clock(nets, ports, components, groups, driven):
    cells = {}
    sinks = {}
    for root in ("clk_core", "clk_fabric"):
        if root not in ports:
            raise InputError(f"layout: no net on port {root}")
        queue = collections.deque([(ports[root], 0, None, root)])
        while queue:
            net, level, gate, parent = queue.popleft()
            for instance, pin in nets[net]:
                if instance == "PIN" or pin in OUTPUT_PINS:
                    continue
                if groups.get(instance) == "clock" and pin in CLOCK_INPUT_PINS:
                    if instance in cells:
                        raise InputError(f"layout: clock cell {instance} reached twice")
                    own_gate = instance if components[instance].startswith("sg13g2_slgcp") else gate
                    cells[instance] = {"level": level + 1, "gate": gate, "root": root, "parent": parent, "sinks": 0}
                    for output in driven.get(instance, []):
                        queue.append((output, level + 1, own_gate, instance))
                else:
                    sinks[(instance, pin)] = {"driver": parent, "gate": gate, "root": root}
                    if parent in cells:
                        cells[parent]["sinks"] += 1
    missing = [name for name, kind in groups.items() if kind == "clock" and name not in cells]
    if missing:
        raise InputError(f"layout: {len(missing)} clock cells not reached from a clock port, first {missing[0]}")
    return cells, sinks


# workload simulation

def read_vcd_header(handle):
    scopes = []
    variables = {}
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scopes.append(fields[2])
        elif fields[0] == "$upscope":
            scopes.pop()
        elif fields[0] == "$var":
            width = int(fields[2])
            code = fields[3]
            name = fields[4]
            msb, lsb = width - 1, 0
            if len(fields) > 6 and fields[5].startswith("["):
                bounds = fields[5].strip("[]").split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            variables[".".join(scopes + [name])] = (code, width, msb, lsb)
        elif fields[0] == "$enddefinitions":
            return variables
    raise InputError("simulation dump: no $enddefinitions")


def locate(variables, top, register):
    direct = variables.get(f"{top}.{register}")
    if direct and direct[1] == 1:
        return direct[0], 0
    match = re.fullmatch(r"(.+)\[(\d+)\]", register)
    if match:
        found = variables.get(f"{top}.{match.group(1)}")
        if found:
            code, width, msb, lsb = found
            bit = int(match.group(2))
            if min(msb, lsb) <= bit <= max(msb, lsb):
                # vcd strings are msb first
                return code, (msb - bit) if msb >= lsb else (bit - msb)
    return None


def expand(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xz" else "0"
    return fill * (width - len(value)) + value


def simulate_counts(vcd_path, clock_codes, watched_bits, watched_levels):
    with open(need(vcd_path)) as handle:
        variables = read_vcd_header(handle)
        widths = {code: width for code, width, _, _ in variables.values()}
        state = {}
        block = {}
        edges = {clock: 0 for clock in clock_codes}
        changed_counts = collections.Counter()
        level_counts = collections.Counter()
        sequence = {clock: [] for clock in clock_codes}

        def close_block():
            rising = [clock for clock, code in clock_codes.items()
                      if state.get(code) == "0" and block.get(code) == "1"]
            for clock in rising:
                edges[clock] += 1
                sampled = set()
                for key in watched_levels.get(clock, ()):
                    if state.get(key[0], "x" * widths.get(key[0], 1))[key[1]] == "1":
                        level_counts[key] += 1
                        sampled.add(key)
                changed = set()
                for code, value in block.items():
                    bits = watched_bits.get(clock, {}).get(code)
                    if not bits:
                        continue
                    old = state.get(code)
                    if old is None:
                        continue
                    for bit in bits:
                        if old[bit] != value[bit]:
                            changed.add((code, bit))
                for key in changed:
                    changed_counts[key] += 1
                sequence[clock].append((sampled, changed))
            state.update(block)
            block.clear()

        for line in handle:
            if not line or line[0] == "$":
                continue
            head = line[0]
            if head == "#":
                close_block()
            elif head in "01xz":
                block[line[1:].strip()] = head
            elif head == "b":
                value, code = line[1:].split()
                block[code] = expand(value, widths.get(code, len(value)))
            elif head == "r":
                continue
        close_block()
    return variables, edges, changed_counts, level_counts, sequence


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off folder of one block")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the same run")
    parser.add_argument("--vcd", required=True, help="dump of the workload run of the RTL testbench")
    parser.add_argument("--bench-log", required=True, help="log of that run")
    parser.add_argument("--figure", type=float, default=1066.7, help="release workload rate in MB/s")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return analyse(arguments)
    except InputError as error:
        print(f"POWER ANALYSIS FAIL {error}", file=sys.stderr)
        return 1


def analyse(arguments):
    signoff = pathlib.Path(arguments.signoff)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    sections = {}

    # workload figure
    log = need(arguments.bench_log).read_text()
    figure = re.search(r"^FIGURE ingress_mbps (\S+)$", log, re.M)
    if not figure or "BENCH PASS" not in log:
        raise InputError(f"{arguments.bench_log}: no ingress figure or no BENCH PASS")
    if abs(float(figure.group(1)) - arguments.figure) > 0.05:
        raise InputError(f"workload rate {figure.group(1)} MB/s differs from {arguments.figure} MB/s")

    instances = read_instances(signoff / "power/instances.tsv")
    groups, clock_periods = read_groups(signoff / "power/clocks.log")
    activity = read_activity(signoff / "activity/activity.tcl")
    components, ports, nets = read_def(arguments.layout)
    unknown = [name for name in groups if name not in instances]
    if unknown:
        raise InputError(f"clocks.log names {len(unknown)} instances missing from instances.tsv, first {unknown[0]}")
    missing = [name for name in instances if name not in components]
    if missing:
        raise InputError(f"{len(missing)} power instances not in the layout, first {missing[0]}")
    unpowered = [name for name in components if name not in instances]
    if unpowered:
        raise InputError(f"{len(unpowered)} layout instances without power, first {unpowered[0]}")
    driven = output_net_index(nets, components)

    # class of every instance
    def kind(name):
        cell = instances[name][0]
        if cell.startswith(MACRO_PREFIX):
            return "macro"
        return {"sequential": "sequential", "clock": "clock"}.get(groups.get(name), "combinational")

    classes = {name: kind(name) for name in instances}

    # unit of every instance, synthesized logic by the unit that its outputs reach
    def origin(name):
        cell = instances[name][0]
        if classes[name] == "clock":
            return "clock tree"
        if "tie" in cell:
            return "tie cells"
        head = name.split(".", 1)[0]
        if "." in name and head.startswith("u_"):
            return head
        if classes[name] == "sequential":
            return "top"
        for prefix, label in LAYOUT_PREFIXES.items():
            if re.match(rf"{prefix}_?\d", name):
                return label
        if re.match(r"(_\d+_|remap\d+)$", name):
            return None
        raise InputError(f"no unit rule for instance {name} ({cell})")

    units = {name: origin(name) for name in instances}
    sink_nets = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin not in OUTPUT_PINS:
                sink_nets[net].append(instance)
    for _ in range(30):
        moved = 0
        for name, unit in units.items():
            if unit is not None:
                continue
            votes = collections.Counter()
            for net in driven.get(name, []):
                for sink in sink_nets[net]:
                    target = units.get(sink)
                    if target and target.startswith("u_") or target == "top":
                        votes[target] += 1
            if votes:
                units[name] = votes.most_common(1)[0][0]
                moved += 1
        if not moved:
            break
    for name, unit in units.items():
        if unit is None:
            units[name] = "unattributed logic"

    columns = ["macro", "sequential", "clock", "combinational"]
    by_unit = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage, total) in instances.items():
        by_unit[units[name]][classes[name]] += internal + switching
        by_unit[units[name]]["leakage"] += leakage
        by_unit[units[name]]["total"] += total
        by_unit[units[name]]["cells"] += 1
    grand = collections.Counter()
    for values in by_unit.values():
        grand.update(values)
    rows = [[unit, values["cells"]] + [mw(values[column]) for column in columns + ["leakage", "total"]]
            for unit, values in sorted(by_unit.items(), key=lambda item: -item[1]["total"])]
    rows.append(["all", grand["cells"]] + [mw(grand[column]) for column in columns + ["leakage", "total"]])
    sections["units"] = ("power by unit and class in mW (dynamic power by class, leakage apart)\n\n"
                         + table(rows, ["unit", "cells"] + columns + ["leakage", "total"]))

    # clock tree
    cells, sinks = trace_clock(nets, ports, components, groups, driven)
    by_level = collections.defaultdict(lambda: [0, 0.0])
    for name, info in cells.items():
        entry = by_level[(info["root"], info["level"])]
        entry[0] += 1
        entry[1] += instances[name][4]
    rows = [[root, level, count, mw(power)] for (root, level), (count, power) in sorted(by_level.items())]
    clock_total = sum(instances[name][4] for name in cells)
    rows.append(["all", "", len(cells), mw(clock_total)])
    text = ("clock cells by level (level 1 is driven by the port), total power in mW\n\n"
            + table(rows, ["clock", "level", "cells", "power"]))
    leaves = {name: info for name, info in cells.items() if info["sinks"]}
    histogram = collections.Counter((info["root"], info["sinks"]) for info in leaves.values())
    rows = [[root, count, number] for (root, count), number in sorted(histogram.items())]
    text += "\nsinks per leaf (cells of the tree that drive sinks)\n\n" + table(rows, ["clock", "sinks", "leaves"])
    split = collections.Counter()
    for name, info in cells.items():
        if components[name].startswith("sg13g2_slgcp"):
            label = "clock gates"
        else:
            label = "behind a gate" if info["gate"] else "ahead of the gates or ungated"
        split[(info["root"], label)] += 1
        split[(info["root"], label, "power")] += instances[name][4]
    rows = [[root, label, split[(root, label)], mw(split[(root, label, "power")])]
            for root, label in sorted(key for key in split if len(key) == 2)]
    text += "\nclock cells by position\n\n" + table(rows, ["clock", "cells", "count", "power"])
    kinds = collections.Counter()
    for name, info in leaves.items():
        is_gate = components[name].startswith("sg13g2_slgcp")
        behind = info["gate"] is not None
        label = "clock gate" if is_gate else ("buffer behind a gate" if behind else "buffer, ungated sinks")
        kinds[(info["root"], label)] += 1
        kinds[(info["root"], label, "sinks")] += info["sinks"]
        kinds[(info["root"], label, "power")] += instances[name][4]
    rows = [[root, label, kinds[(root, label)], kinds[(root, label, "sinks")], mw(kinds[(root, label, "power")])]
            for root, label in sorted(key for key in kinds if len(key) == 2)]
    text += "\nleaves by what they drive\n\n" + table(rows, ["clock", "leaf", "count", "sinks", "power"])
    sections["clock_tree"] = text

    # flops and their gates
    flops = {}
    for (instance, pin), info in sinks.items():
        if classes.get(instance) == "sequential":
            gate = info["gate"]
            flops[instance] = {"gate": gate.rsplit(".u_cell", 1)[0] if gate else None, "root": info["root"]}
    sequential = [name for name, group in classes.items() if group == "sequential"]
    unclocked = [name for name in sequential if name not in flops]
    if unclocked:
        raise InputError(f"{len(unclocked)} sequential instances without a traced clock, first {unclocked[0]}")

    # simulation
    top = "wcb_tb.dut"
    with open(need(arguments.vcd)) as handle:
        variables = read_vcd_header(handle)
    clock_codes = {root: variables[f"{top}.{root}"][0] for root in ("clk_core", "clk_fabric")}
    watched_bits = collections.defaultdict(lambda: collections.defaultdict(set))
    flop_bits = {}
    unmatched = []
    for name, info in flops.items():
        if instances[name][0].startswith(MACRO_PREFIX):
            continue
        found = locate(variables, top, register_name(name))
        if not found:
            unmatched.append(name)
            continue
        flop_bits[name] = found
        watched_bits[info["root"]][found[0]].add(found[1])
    if unmatched:
        raise InputError(f"{len(unmatched)} flops not found in the dump, first {unmatched[0]}")
    gates = sorted({info["gate"] for info in flops.values() if info["gate"]})
    watched_levels = collections.defaultdict(set)
    gate_keys = {}
    gate_roots = {}
    for gate in gates:
        code = locate(variables, top, f"{gate}.enable")
        if not code:
            raise InputError(f"no enable of {gate} in the dump")
        gate_keys[gate] = code
        gate_roots[gate] = next(info["root"] for info in flops.values() if info["gate"] == gate)
        watched_levels[gate_roots[gate]].add(code)
    port_keys = {}
    for macro in MACRO_CAPTURE:
        for signal in ("a_en", "a_we", "b_en", "b_we"):
            code = locate(variables, top, f"{macro}.{signal}")
            if not code:
                raise InputError(f"no {signal} of {macro} in the dump")
            port_keys[(macro, signal)] = code
            watched_levels["clk_core"].add(code)
    _, edges, _, level_counts, sequence = simulate_counts(
        arguments.vcd, clock_codes, watched_bits, watched_levels)
    for root, count in edges.items():
        if count == 0:
            raise InputError(f"no rising edge of {root} in the dump")

    # gated groups
    members = collections.defaultdict(list)
    for name, info in flops.items():
        if name in flop_bits:
            members[info["gate"]].append(name)
    rows = []
    gate_rows = []
    for gate in gates:
        root = gate_roots[gate]
        keys = {flop_bits[name] for name in members[gate]}
        load = sum(1 for _, changed in sequence[root] if changed & keys)
        opened = level_counts[gate_keys[gate]]
        power = sum(instances[name][4] for name in members[gate])
        idle = opened - load
        gate_rows.append((idle * power, gate, opened, load, len(members[gate]), power, edges[root]))
    gate_rows.sort(reverse=True)
    for score, gate, opened, load, count, power, cycles in gate_rows:
        ratio = f"{opened / load:.2f}" if load else "-"
        share = (opened - load) / opened if opened else 0.0
        rows.append([gate, opened, load, ratio, count, mw(power), f"{score * 1e3:.1f}", mw(power * share)])
    sections["gates"] = (f"gated groups over {edges['clk_core']} clk_core and {edges['clk_fabric']} clk_fabric edges, "
                         "sorted by (open - load) x flop power\n"
                         "open: enable high at the edge; load: at least one flop takes a new value; "
                         "idle power: flop power x (open - load) / open\n\n"
                         + table(rows, ["gate", "open", "load", "open/load", "flops", "flop mW", "idle x mW",
                                        "idle mW"]))

    # ungated registers
    buses = collections.defaultdict(list)
    for name, info in flops.items():
        if info["gate"] is None and name in flop_bits:
            buses[(bus_name(register_name(name)), info["root"])].append(name)
    bus_rows = []
    for (bus, root), names in buses.items():
        keys = {flop_bits[name] for name in names}
        load = sum(1 for _, changed in sequence[root] if changed & keys)
        power = sum(instances[name][4] for name in names)
        bus_rows.append((power, bus, root, len(names), load, load / edges[root]))
    bus_rows.sort(reverse=True)
    rare = [row for row in bus_rows if row[5] < RARE_CHANGE]
    rows = [[bus, root, count, load, f"{fraction:.4f}", mw(power)] for power, bus, root, count, load, fraction in bus_rows]
    total_rare = sum(row[0] for row in rare)
    total_ungated = sum(row[0] for row in bus_rows)
    sections["ungated"] = (f"ungated registers sorted by flop power; {len(rare)} of {len(bus_rows)} load a new value in "
                           f"fewer than {RARE_CHANGE:.0%} of their clock edges, {mw(total_rare)} mW of {mw(total_ungated)} mW "
                           "in ungated flops\n\n"
                           + table(rows, ["register", "clock", "flops", "loads", "fraction", "mW"]))

    # macro ports
    cycles = edges["clk_core"]
    core = sequence["clk_core"]
    rows = []
    for macro, capture in MACRO_CAPTURE.items():
        for port in ("a", "b"):
            enable = port_keys[(macro, f"{port}_en")]
            write = port_keys[(macro, f"{port}_we")]
            reads = writes = unused = 0
            capture_key = locate(variables, top, capture[port]) if port in capture else None
            for index, (sampled, _) in enumerate(core):
                if enable not in sampled:
                    continue
                if write in sampled:
                    writes += 1
                    continue
                reads += 1
                following = core[index + 1][0] if index + 1 < len(core) else set()
                if capture_key is None or capture_key not in following:
                    unused += 1
            stem = f"{macro}.u_mem.{port.upper()}_"
            duty = [activity.get(stem + pin) for pin in ("MEN", "WEN", "REN")]
            if None in duty:
                raise InputError(f"activity has no {stem}MEN, WEN or REN")
            rows.append([f"{macro} {port.upper()}", f"{reads / cycles:.4f}", f"{writes / cycles:.4f}", unused,
                         f"{duty[2][1]:.4f}", f"{duty[1][1]:.4f}", mw(instances[f"{macro}.u_mem"][4])])
    sections["macros"] = (f"macro port accesses per clk_core edge over {cycles} edges; a read is unused when the "
                          "register that captures its data is not clocked at the next edge; duty is the gate-level "
                          "probability of REN and WEN\n\n"
                          + table(rows, ["port", "reads", "writes", "unused reads", "REN duty", "WEN duty",
                                         "macro mW"]))

    # gate enables against gate-level activity
    rows = []
    worst = 0.0
    for gate in gates:
        pin = activity.get(f"{gate}.u_cell.GATE")
        if pin is None:
            raise InputError(f"activity has no {gate}.u_cell.GATE")
        rtl = level_counts[gate_keys[gate]] / edges[gate_roots[gate]]
        worst = max(worst, abs(rtl - pin[1]))
        rows.append([gate, f"{rtl:.4f}", f"{pin[1]:.4f}", f"{rtl - pin[1]:+.4f}"])
    rows.sort(key=lambda row: -abs(float(row[3])))
    sections["enables"] = (f"open fraction of each gate in the RTL run against the gate-level duty of its GATE pin; "
                           f"largest difference {worst:.4f}\n\n"
                           + table(rows, ["gate", "rtl", "gate level", "difference"]))

    # summary against sign-off figures
    summary = [f"workload {figure.group(1)} MB/s, {edges['clk_core']} clk_core and {edges['clk_fabric']} clk_fabric edges",
               f"instances {len(instances)}, flops traced {len(flop_bits)}, gates {len(gates)}, clock cells {len(cells)}",
               "class totals in mW: " + ", ".join(f"{column} {mw(grand[column])}" for column in columns)
               + f", leakage {mw(grand['leakage'])}, total {mw(grand['total'])}"]
    for column in columns:
        if grand[column] <= 0:
            raise InputError(f"no power in class {column}")
    sections["summary"] = "\n".join(summary) + "\n"

    for name, text in sections.items():
        (out / f"{name}.txt").write_text(text)
    for name in ("units", "gates", "ungated", "macros", "clock_tree", "enables", "summary"):
        if name not in sections:
            raise InputError(f"section {name} was not written")
    print(sections["summary"], end="")
    print(f"POWER ANALYSIS DONE {len(sections)} sections in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
