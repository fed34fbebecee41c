#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

PORTS = ("A", "B")
STATE_PINS = ("MEN", "WEN", "REN")
STATE_KEYS = [f"edges_{state:03b}" for state in range(8)]
# monitor group, Liberty pin of the port
TOGGLE_GROUPS = {"addr": "ADDR", "din": "DIN", "bm": "BM", "men": "MEN", "wen": "WEN", "ren": "REN"}
TOGGLE_KINDS = ("rise_on", "fall_on", "rise_off", "fall_off", "x")
COUNT_KEYS = ["port", "window_ns"] + STATE_KEYS + ["edges_x", "bist_edges", "bist_enabled"] + [
    f"{group}_{kind}" for group in TOGGLE_GROUPS for kind in TOGGLE_KINDS]
GROUPS = (("staging", "u_ingress."), ("banks", "u_linebuf.u_bank"), ("map", "u_linebuf.u_map"))
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class InputError(Exception):
    pass


def need(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{path}: missing or empty")
    return path


# liberty

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    return text


def split_arguments(text):
    return [part.strip().strip('"').strip() for part in re.findall(r'"[^"]*"|[^,]+', text) if part.strip()]


def parse_liberty(path):
    text = strip_comments(need(path).read_text(errors="replace"))
    root = Group("file", [])
    stack = [root]
    position = 0
    statement = re.compile(r'\s*([A-Za-z_][\w.]*)\s*(:|\()', re.S)
    while True:
        while position < len(text) and text[position] in " \t\r\n;":
            position += 1
        if position >= len(text):
            break
        if text[position] == "}":
            if len(stack) == 1:
                raise InputError(f"{path}: unbalanced '}}' at offset {position}")
            stack.pop()
            position += 1
            continue
        match = statement.match(text, position)
        if not match:
            raise InputError(f"{path}: cannot read the Liberty text at offset {position}: {text[position:position + 60]!r}")
        name, mark = match.group(1), match.group(2)
        position = match.end()
        if mark == ":":
            end = position
            quoted = False
            while end < len(text) and (quoted or text[end] not in ";\n}"):
                if text[end] == '"':
                    quoted = not quoted
                end += 1
            stack[-1].attributes[name] = text[position:end].strip().strip('"')
            position = end
            continue
        depth = 1
        end = position
        while end < len(text) and depth:
            if text[end] == "(":
                depth += 1
            elif text[end] == ")":
                depth -= 1
            end += 1
        if depth:
            raise InputError(f"{path}: unclosed '(' after {name}")
        arguments = split_arguments(text[position:end - 1])
        position = end
        while position < len(text) and text[position] in " \t\r\n":
            position += 1
        if position < len(text) and text[position] == "{":
            group = Group(name, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].complex.setdefault(name, []).append(arguments)
    if len(stack) != 1:
        raise InputError(f"{path}: {len(stack) - 1} group(s) not closed")
    return root


def unit_value(text, units, what, path):
    match = re.fullmatch(r'\s*"?\s*([\d.]+)?\s*([a-zA-Z]+)\s*"?\s*', text)
    if not match or match.group(2) not in units:
        raise InputError(f"{path}: cannot read {what} {text!r}")
    return float(match.group(1) or 1) * units[match.group(2)]


def when_function(expression, pins, where):
    if expression is None:
        return lambda values: True
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|()]", expression)
    if "".join(tokens) != re.sub(r"\s", "", expression):
        raise InputError(f"{where}: cannot read when {expression!r}")
    python = []
    for token in tokens:
        if token in ("!", "&", "|", "(", ")"):
            python.append({"!": " not ", "&": " and ", "|": " or ", "(": "(", ")": ")"}[token])
        elif token in pins:
            python.append(f"values[{token!r}]")
        else:
            raise InputError(f"{where}: when {expression!r} names {token}, which is not one of {', '.join(pins)}")
    try:
        code = compile("".join(python).strip(), where, "eval")
    except SyntaxError:
        raise InputError(f"{where}: cannot read when {expression!r}")
    return lambda values: bool(eval(code, {}, {"values": values}))


def scalar_power(group, kind, where):
    tables = group.children(kind)
    if not tables:
        return 0.0
    if len(tables) > 1:
        raise InputError(f"{where}: {len(tables)} {kind} tables")
    values = tables[0].complex.get("values")
    if not values:
        raise InputError(f"{where}: {kind} without values")
    numbers = [float(number) for row in values[0] for number in row.split(",")]
    if tables[0].name() != "scalar" or len(numbers) != 1:
        raise InputError(f"{where}: {kind} is a table ({tables[0].name()}, {len(numbers)} entries), not a scalar")
    return numbers[0]


class Macro:
    def __init__(self, path):
        library = parse_liberty(path)
        libraries = library.children("library")
        if len(libraries) != 1:
            raise InputError(f"{path}: {len(libraries)} library groups")
        library = libraries[0]
        cells = library.children("cell")
        if len(cells) != 1:
            raise InputError(f"{path}: {len(cells)} cells, one expected")
        cell = cells[0]
        self.path = path
        self.name = cell.name()
        capacitance = library.complex.get("capacitive_load_unit")
        if not capacitance or len(capacitance[0]) != 2:
            raise InputError(f"{path}: no capacitive_load_unit")
        farad = float(capacitance[0][0]) * {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9}[capacitance[0][1].lower()]
        volt = unit_value(library.attributes.get("voltage_unit", ""), {"V": 1.0, "mV": 1e-3}, "voltage_unit", path)
        self.joule = farad * volt * volt
        watt = unit_value(library.attributes.get("leakage_power_unit", ""),
                          {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12}, "leakage_power_unit", path)
        if "cell_leakage_power" not in cell.attributes:
            raise InputError(f"{path}: {self.name} has no cell_leakage_power")
        self.leakage_w = float(cell.attributes["cell_leakage_power"]) * watt
        # internal power groups of each pin or bus by its base name: when, rise and fall in joules
        self.pins = {}
        self._collect(cell, None, path)
        self.clock = {}
        for port in PORTS:
            self.clock[port] = self._clock_states(port)

    def _collect(self, group, bus, path):
        for child in group.groups:
            if child.kind == "bus":
                self._collect(child, child.name(), path)
            elif child.kind == "pin":
                base = re.sub(r"\[.*\]$", "", child.name())
                if bus and base != bus:
                    raise InputError(f"{path}: pin {child.name()} inside bus {bus}")
                for power in child.children("internal_power"):
                    where = f"{path}: {child.name()} internal_power"
                    when = power.attributes.get("when")
                    entry = (when, scalar_power(power, "rise_power", where) * self.joule,
                             scalar_power(power, "fall_power", where) * self.joule)
                    self.pins.setdefault(base, []).append(entry)

    def _clock_states(self, port):
        pin = f"{port}_CLK"
        groups = self.pins.get(pin)
        if not groups:
            raise InputError(f"{self.path}: {pin} has no internal_power groups")
        names = [f"{port}_{name}" for name in STATE_PINS]
        energies = []
        for state in range(8):
            values = {name: bool(state >> (2 - index) & 1) for index, name in enumerate(names)}
            matches = [group for group in groups if when_function(group[0], names, f"{self.path}: {pin}")(values)]
            if len(matches) != 1:
                raise InputError(f"{self.path}: {pin} has {len(matches)} internal_power groups for state "
                                 f"{state:03b} of {'/'.join(names)}, one expected")
            energies.append(matches[0][1] + matches[0][2])
        return energies

    def pin_energy(self, port, pin, enabled, rising):
        # energy of one toggle of a pin of the port with MEN at the given value
        names = [f"{port}_{name}" for name in STATE_PINS]
        full = f"{port}_{pin}"
        groups = self.pins.get(full, [])
        total = 0.0
        for when, rise, fall in groups:
            variables = re.findall(r"[A-Za-z_]\w*", when or "")
            if any(name != f"{port}_MEN" for name in variables):
                raise InputError(f"{self.path}: {full} has when {when!r}, which the monitor does not split by")
            if when_function(when, names, f"{self.path}: {full}")({names[0]: enabled, names[1]: False, names[2]: False}):
                total += rise if rising else fall
        return total


# counts

def parse_counts(path, scope):
    counts = {}
    window = None
    for number, line in enumerate(need(path).read_text(errors="replace").splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if fields[0] != "MACRO_EDGES" or len(fields) < 4:
            raise InputError(f"{path}:{number}: not a count line: {line[:80]!r}")
        if fields[-1] != "end":
            raise InputError(f"{path}:{number}: the line is cut short (no closing 'end')")
        values = {}
        for field in fields[2:-1]:
            key, mark, value = field.partition("=")
            if not mark or key in values:
                raise InputError(f"{path}:{number}: cannot read {field!r}")
            values[key] = value
        missing = [key for key in COUNT_KEYS if key not in values]
        extra = [key for key in values if key not in COUNT_KEYS]
        if missing or extra:
            raise InputError(f"{path}:{number}: {'missing ' + ', '.join(missing) if missing else ''}"
                             f"{' unknown ' + ', '.join(extra) if extra else ''}")
        try:
            numbers = {key: int(values[key]) for key in COUNT_KEYS if key not in ("port", "window_ns")}
            line_window = float(values["window_ns"])
        except ValueError as error:
            raise InputError(f"{path}:{number}: {error}")
        if window is not None and abs(line_window - window) > 1e-6:
            raise InputError(f"{path}:{number}: window {line_window} ns differs from {window} ns of the lines before")
        window = line_window
        name = fields[1].replace("\\", "")
        suffix = f".u_macro_edges.u_port_{values['port'].lower()}"
        if not name.startswith(scope + ".") or not name.endswith(suffix) or values["port"] not in PORTS:
            raise InputError(f"{path}:{number}: scope {name} is not {scope}.<instance>{suffix}")
        instance = name[len(scope) + 1:-len(suffix)]
        if (instance, values["port"]) in counts:
            raise InputError(f"{path}:{number}: {instance} port {values['port']} counted twice")
        counts[(instance, values["port"])] = numbers
    if not counts:
        raise InputError(f"{path}: no count lines")
    instances = sorted({instance for instance, _ in counts})
    for instance in instances:
        for port in PORTS:
            if (instance, port) not in counts:
                raise InputError(f"{path}: {instance} has no line for port {port}")
    if window <= 0:
        raise InputError(f"{path}: window of {window} ns")
    return counts, instances, window * 1e-9


def parse_instances(path, masters):
    rows = {}
    total = 0.0
    lines = need(path).read_text().splitlines()
    if lines[0].split("\t") != INSTANCE_COLUMNS:
        raise InputError(f"{path}: columns {lines[0]!r}, expected {' '.join(INSTANCE_COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(INSTANCE_COLUMNS):
            raise InputError(f"{path}:{number}: {len(fields)} columns")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read {line[:80]!r}")
        total += values[3]
        if fields[1] in masters or fields[1].startswith("RM_IHPSG13_"):
            rows[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                               "leakage": values[2], "total": values[3]}
    return rows, total


def parse_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except (AttributeError, ValueError):
            raise InputError(f"{path}:{number}: cannot read {line[:80]!r}")
    if not activity:
        raise InputError(f"{path}: no activity lines")
    return activity


def pin_bits(activity):
    # toggle rates of every bit of a pin or bus, by instance and pin name
    bits = {}
    for key, (rate, _) in activity.items():
        bits.setdefault(re.sub(r"\[\d+\]$", "", key), []).append(rate)
    return bits


# power

def counted_port(macro, port, numbers):
    energy_states = [numbers[key] * macro.clock[port][state] for state, key in enumerate(STATE_KEYS)]
    # an edge with an unknown enable is taken at the port's largest energy, as a bound
    unknown = numbers["edges_x"] * max(macro.clock[port])
    pins = 0.0
    pins_unknown = 0.0
    for group, pin in TOGGLE_GROUPS.items():
        energies = {
            "rise_on": macro.pin_energy(port, pin, True, True), "fall_on": macro.pin_energy(port, pin, True, False),
            "rise_off": macro.pin_energy(port, pin, False, True), "fall_off": macro.pin_energy(port, pin, False, False)}
        for kind, energy in energies.items():
            pins += numbers[f"{group}_{kind}"] * energy
        pins_unknown += numbers[f"{group}_x"] * max(energies.values())
    return energy_states, unknown, pins, pins_unknown


def left_out(macro, instance, bits):
    # Liberty pins with internal energy that the monitor does not count, at sign-off's toggle rates
    counted = {f"{port}_{pin}" for port in PORTS for pin in TOGGLE_GROUPS.values()} | {f"{port}_CLK" for port in PORTS}
    items = []
    for pin, groups in sorted(macro.pins.items()):
        if pin in counted:
            continue
        largest = max(max(rise, fall) for _, rise, fall in groups)
        if largest <= 0:
            continue
        rates = bits.get(f"{instance}.{pin}")
        toggles = sum(rates) if rates else None
        items.append((pin, largest, toggles))
    return items


def group_of(instance):
    for name, prefix in GROUPS:
        if instance.startswith(prefix):
            return name
    raise InputError(f"{instance} belongs to none of the groups {', '.join(prefix + '*' for _, prefix in GROUPS)}")


def milliwatt(value):
    return f"{value * 1e3:9.3f}"


def report(arguments):
    macros = {}
    for path in arguments.liberty:
        macro = Macro(path)
        macros[macro.name] = macro
    counts, instances, window = parse_counts(arguments.counts, arguments.scope)
    rows, signoff_total = parse_instances(arguments.instances, macros)
    activity = parse_activity(arguments.activity)
    bits = pin_bits(activity)

    unknown_cells = sorted({row["cell"] for row in rows.values() if row["cell"] not in macros})
    if unknown_cells:
        raise InputError(f"no Liberty given for {', '.join(unknown_cells)}")
    only_counted = [instance for instance in instances if instance not in rows]
    only_signoff = [instance for instance in rows if instance not in instances]
    if only_counted:
        raise InputError(f"{arguments.instances}: no macro row for counted {', '.join(only_counted)}")
    if only_signoff:
        raise InputError(f"{arguments.counts}: no counts for sign-off's macro {', '.join(only_signoff)}")

    lines = [f"level {arguments.level}: macro power at the workload, typical corner",
             f"window {window * 1e9:.3f} ns (simulation start to finish), the span of sign-off's activity", ""]
    lines.append("Liberty energies of a clock edge by MEN WEN REN (pJ)")
    for macro in macros.values():
        for port in PORTS:
            energies = " ".join(f"{state:03b}={energy / 1e-12:.4f}" for state, energy in enumerate(macro.clock[port]))
            lines.append(f"  {macro.name} {port}_CLK: {energies} (scalar values, no slew or load index)")
        lines.append(f"  {macro.name} leakage {macro.leakage_w * 1e9:.4f} nW")
    lines.append("")

    results = []
    window_checks = []
    toggle_checks = []
    left = {}
    for instance in instances:
        row = rows[instance]
        macro = macros[row["cell"]]
        result = {"instance": instance, "cell": macro.name, "group": group_of(instance), "ports": {}}
        counted_internal = 0.0
        bound = 0.0
        for port in PORTS:
            numbers = counts[(instance, port)]
            if numbers["bist_edges"] or numbers["bist_enabled"]:
                raise InputError(f"{instance} port {port}: {numbers['bist_edges']} BIST clock edges and "
                                 f"{numbers['bist_enabled']} edges with BIST_EN not low, which this count does not price")
            energy_states, unknown, pins, pins_unknown = counted_port(macro, port, numbers)
            clock_edges = sum(numbers[key] for key in STATE_KEYS) + numbers["edges_x"]
            signoff_edges = activity.get(f"{instance}.{port}_CLK", (None,))[0]
            if signoff_edges is None:
                raise InputError(f"activity has no entry for {instance}.{port}_CLK")
            window_checks.append(clock_edges - signoff_edges * window / 2)
            for group, pin in TOGGLE_GROUPS.items():
                counted_toggles = sum(numbers[f"{group}_{kind}"] for kind in TOGGLE_KINDS)
                if f"{instance}.{port}_{pin}" not in bits:
                    raise InputError(f"activity has no entry for {instance}.{port}_{pin}")
                signoff_toggles = sum(bits[f"{instance}.{port}_{pin}"]) * window
                toggle_checks.append((counted_toggles - signoff_toggles, counted_toggles, signoff_toggles,
                                      f"{instance}.{port}_{pin}"))
            counted_internal += (sum(energy_states) + unknown + pins + pins_unknown) / window
            bound += (unknown + pins_unknown) / window
            result["ports"][port] = {
                "edges": {key[-3:]: numbers[key] for key in STATE_KEYS} | {"x": numbers["edges_x"]},
                "clock_w": (sum(energy_states) + unknown) / window, "pins_w": (pins + pins_unknown) / window,
                "state_energy_j": {key[-3:]: energy for key, energy in zip(STATE_KEYS, energy_states)}}
        result["counted_internal_w"] = counted_internal
        result["bound_w"] = bound
        result["switching_w"] = row["switching"]
        result["leakage_w"] = macro.leakage_w
        result["counted_total_w"] = counted_internal + row["switching"] + macro.leakage_w
        result["signoff_internal_w"] = row["internal"]
        result["signoff_leakage_w"] = row["leakage"]
        result["signoff_total_w"] = row["total"]
        results.append(result)
        for item in left_out(macro, instance, bits):
            left.setdefault(item[0], []).append(item)

    lines.append("Clock edges by state MEN WEN REN with their energy, and the other pins' toggle energy, in the window")
    for result in results:
        for port, data in result["ports"].items():
            states = [f"{state}: {count} = {data['state_energy_j'][state] * 1e9:.3f} nJ"
                      for state, count in data["edges"].items() if count and state != "x"]
            if data["edges"]["x"]:
                states.append(f"unknown: {data['edges']['x']}")
            lines.append(f"  {result['instance']:40s} {port}  {', '.join(states)}; pins {data['pins_w'] * window * 1e9:.3f} nJ")
    lines.append("")

    lines.append("Macro power (mW): counted internal, sign-off's switching, leakage, counted total; sign-off's internal and")
    lines.append("total for the same instance")
    header = (f"  {'instance':40s} {'internal':>9s} {'switch':>9s} {'leakage':>9s} {'total':>9s} {'so int':>9s}"
              f" {'so total':>9s}")
    lines.append(header)

    def row_text(name, items):
        return (f"  {name:40s} {milliwatt(sum(item['counted_internal_w'] for item in items))}"
                f" {milliwatt(sum(item['switching_w'] for item in items))} {milliwatt(sum(item['leakage_w'] for item in items))}"
                f" {milliwatt(sum(item['counted_total_w'] for item in items))} {milliwatt(sum(item['signoff_internal_w'] for item in items))}"
                f" {milliwatt(sum(item['signoff_total_w'] for item in items))}")

    for result in results:
        lines.append(row_text(result["instance"], [result]))
    lines.append("")
    for name, prefix in GROUPS:
        members = [result for result in results if result["group"] == name]
        lines.append(row_text(f"{name} ({prefix}*, {len(members)})", members))
    lines.append(row_text(f"all macros ({len(results)})", results))
    lines.append("")

    signoff_macros = sum(result["signoff_total_w"] for result in results)
    counted_macros = sum(result["counted_total_w"] for result in results)
    level_counted = signoff_total - signoff_macros + counted_macros
    worst_window = max(abs(value) for value in window_checks)
    # a count over another span than sign-off's activity would not add to its total
    if worst_window > 2:
        raise InputError(f"clock edges counted differ from sign-off's clock pin rate over {window * 1e9:.3f} ns by "
                         f"{worst_window:.1f} edges, so the two windows are not the same")
    bound = sum(result["bound_w"] for result in results)
    lines.append(f"level power by sign-off            {milliwatt(signoff_total)} mW")
    lines.append(f"  of which macros                  {milliwatt(signoff_macros)} mW")
    lines.append(f"macros counted                     {milliwatt(counted_macros)} mW")
    lines.append(f"level power with macros counted    {milliwatt(level_counted)} mW")
    lines.append("")
    lines.append(f"clock edges counted against sign-off's clock pin rate over the window: worst difference "
                 f"{worst_window:.2f} edges")
    worst_toggles = max(toggle_checks, key=lambda item: abs(item[0]))
    lines.append(f"pin toggles counted {sum(item[1] for item in toggle_checks)} against sign-off's rates over the window "
                 f"{sum(item[2] for item in toggle_checks):.0f}; worst pin {worst_toggles[3]}, {worst_toggles[1]} against "
                 f"{worst_toggles[2]:.1f}")
    lines.append(f"edges and toggles with an unknown pin, taken at their largest energy: {bound * 1e3:.4f} mW of the count")
    lines.append("")
    lines.append("Liberty pins with internal energy that are not counted, at sign-off's toggle rates:")
    for pin, items in sorted(left.items()):
        largest = max(item[1] for item in items)
        rates = [item[2] for item in items]
        if any(rate is None for rate in rates):
            raise InputError(f"activity has no entry for pin {pin} of a macro, so its share cannot be bounded")
        power = sum(item[1] * item[2] for item in items)
        lines.append(f"  {pin:14s} up to {largest / 1e-12:.4f} pJ a toggle, {sum(rates):.4g} toggles/s over "
                     f"{len(items)} macros, at most {power * 1e3:.4f} mW")
    if not left:
        lines.append("  none")
    text = "\n".join(lines) + "\n"

    summary = {"level": arguments.level, "window_ns": window * 1e9, "signoff_macros_w": signoff_macros,
               "counted_macros_w": counted_macros,
               "signoff_total_w": signoff_total, "level_counted_w": level_counted,
               "groups": {name: {"counted_w": sum(result["counted_total_w"] for result in results if result["group"] == name),
                                 "signoff_w": sum(result["signoff_total_w"] for result in results if result["group"] == name)}
                          for name, _ in GROUPS},
               "macros": results}
    if arguments.seconds:
        try:
            summary["simulation_s"] = float(need(arguments.seconds).read_text())
        except ValueError:
            raise InputError(f"{arguments.seconds}: cannot read the run time")
    return text, summary


def summarize(paths, signoff_reports):
    summaries = [json.loads(need(path).read_text()) for path in paths]
    lines = ["Macro power at the workload by level, typical corner (mW)", "",
             f"{'level':12s} {'macros':>9s} {'macros':>9s} {'level':>9s} {'level with':>11s} {'banks':>9s} {'banks':>9s}"
             f" {'simulation':>11s}",
             f"{'':12s} {'sign-off':>9s} {'counted':>9s} {'sign-off':>9s} {'macros':>11s} {'sign-off':>9s} {'counted':>9s}"
             f" {'(s)':>11s}"]
    for summary in summaries:
        if "simulation_s" not in summary:
            raise InputError(f"{summary['level']}: no simulation run time in its summary")
        lines.append(f"{summary['level']:12s} {summary['signoff_macros_w'] * 1e3:9.2f} {summary['counted_macros_w'] * 1e3:9.2f}"
                     f" {summary['signoff_total_w'] * 1e3:9.2f} {summary['level_counted_w'] * 1e3:11.2f}"
                     f" {summary['groups']['banks']['signoff_w'] * 1e3:9.2f} {summary['groups']['banks']['counted_w'] * 1e3:9.2f}"
                     f" {summary['simulation_s']:11.1f}")
    lines += ["", "Macro power by group, sign-off's and counted, and the difference (mW)", "",
              f"{'':12s}" + "".join(f" {name:^26s}" for name, _ in GROUPS),
              f"{'level':12s}" + f" {'sign-off':>8s} {'counted':>8s} {'change':>8s}" * len(GROUPS)]
    for summary in summaries:
        cells = []
        for name, _ in GROUPS:
            group = summary["groups"][name]
            cells.append(f" {group['signoff_w'] * 1e3:8.2f} {group['counted_w'] * 1e3:8.2f}"
                         f" {(group['counted_w'] - group['signoff_w']) * 1e3:+8.2f}")
        lines.append(f"{summary['level']:12s}" + "".join(cells))
    if signoff_reports:
        # static drop is linear in the sink currents with non-negative transfer resistances, so raising
        # every current by at most a factor raises the worst drop by at most that factor
        if len(signoff_reports) != len(summaries):
            raise InputError("--signoff-reports needs one sign-off report for each summary, in the same order")
        lines += ["", "Static IR drop with the macros counted (% of 1.2 V), from sign-off's worst drop: an estimate",
                  "scaled by the level's power, and a bound scaled by the largest ratio of a macro's counted power to",
                  "sign-off's", "",
                  f"{'level':12s} {'sign-off':>9s} {'estimate':>9s} {'ratio':>7s} {'bound':>7s}  macro of the largest ratio"]
        for summary, path in zip(summaries, signoff_reports):
            figures = json.loads(need(path).read_text()).get("figures", {})
            if "ir_drop_pct" not in figures:
                raise InputError(f"{path}: no ir_drop_pct figure")
            drop = figures["ir_drop_pct"]
            worst = max(summary["macros"], key=lambda result: result["counted_total_w"] / result["signoff_total_w"])
            ratio = max(1.0, worst["counted_total_w"] / worst["signoff_total_w"])
            estimate = drop * summary["level_counted_w"] / summary["signoff_total_w"]
            lines.append(f"{summary['level']:12s} {drop:9.3f} {estimate:9.3f} {ratio:7.3f} {drop * ratio:7.3f}  {worst['instance']}")
    return "\n".join(line.rstrip() for line in lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="macro power from counted clock edges and the kit's Liberty")
    parser.add_argument("--level")
    parser.add_argument("--counts")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--instances")
    parser.add_argument("--activity")
    parser.add_argument("--scope", default="wcb_tb.dut")
    parser.add_argument("--seconds", help="file with the simulation's run time, for the summary")
    parser.add_argument("--out")
    parser.add_argument("--summary", nargs="+", help="summary files of several levels, tabled to --out")
    parser.add_argument("--signoff-reports", nargs="+", default=[],
                        help="sign-off's report.json of each summarized level, for the IR drop with the macros counted")
    arguments = parser.parse_args()
    try:
        if arguments.summary:
            text = summarize(arguments.summary, arguments.signoff_reports)
        else:
            for option in ("level", "counts", "instances", "activity", "out"):
                if not getattr(arguments, option):
                    raise InputError(f"--{option} is needed")
            if not arguments.liberty:
                raise InputError("--liberty is needed")
            text, summary = report(arguments)
            pathlib.Path(arguments.out).with_suffix(".json").write_text(json.dumps(summary, indent=1) + "\n")
        if arguments.out:
            pathlib.Path(arguments.out).write_text(text)
        sys.stdout.write(text)
    except (InputError, OSError) as error:
        print(f"macro_power: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
