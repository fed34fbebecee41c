#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict


class CheckError(Exception):
    pass


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def liberty_tree(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read cell library {path}: {error}")
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token.strip() and token[:2] not in ("/*", "//")
              and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        # the kit's macro views leave out some semicolons, so a simple attribute takes one token
        if following == ":":
            stack[-1].attributes[name] = tokens[index + 2].strip('"') if index + 2 < len(tokens) else ""
            index += 3
            continue
        if following == "(":
            end = index + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            args = [arg.strip().strip('"') for arg in "".join(tokens[index + 2:end]).split(",") if arg.strip()]
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                end += 1
            index = end
            continue
        raise CheckError(f"{path}: cannot read the statement at '{name} {following}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces at the end")
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.kind = "logic"
        self.data_in = None
        self.data_out = None
        self.clock = None
        self.scan_in = None
        self.scan_enable = None
        self.outputs = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        library = liberty_tree(path)
        libraries = library.find("library")
        if not libraries:
            raise CheckError(f"{path}: no library group")
        types = {}
        for bus_type in libraries[0].find("type"):
            first = int(bus_type.attributes.get("bit_from", "0"))
            last = int(bus_type.attributes.get("bit_to", "0"))
            types[bus_type.args[0]] = (first, last)
        for group in libraries[0].find("cell"):
            cells[group.args[0]] = make_cell(path, group, types)
    if not cells:
        raise CheckError("no cells in the cell libraries")
    return cells


def make_cell(path, group, types):
    cell = Cell(group.args[0])
    functions = {}
    for pin in group.find("pin"):
        for name in pin.args:
            cell.pins[name] = pin.attributes.get("direction", "")
            functions[name] = pin.attributes.get("function", "").replace(" ", "")
            kind = pin.attributes.get("nextstate_type", "")
            if kind == "scan_in":
                cell.scan_in = name
            elif kind == "scan_enable":
                cell.scan_enable = name
            if pin.attributes.get("clock_gate_clock_pin") in ("true", "True"):
                cell.clock = name
            if pin.attributes.get("clock_gate_out_pin") in ("true", "True"):
                cell.data_out = name
    for bus in group.find("bus"):
        bus_type = bus.attributes.get("bus_type", "")
        if bus_type not in types:
            raise CheckError(f"{path}: bus {bus.args[0]} of {cell.name} has an unknown type '{bus_type}'")
        first, last = types[bus_type]
        cell.buses[bus.args[0]] = (first, last)
        step = -1 if first > last else 1
        for bit in range(first, last + step, step):
            cell.pins[f"{bus.args[0]}[{bit}]"] = bus.attributes.get("direction", "")
    inputs = [name for name, direction in cell.pins.items() if direction == "input"]
    outputs = [name for name, direction in cell.pins.items() if direction == "output"]
    flops = group.find("ff")
    latches = group.find("latch")
    if "clock_gating_integrated_cell" in group.attributes:
        cell.kind = "clock_gate"
        if not cell.clock or not cell.data_out:
            raise CheckError(f"{path}: clock gate {cell.name} does not mark its clock pins")
    elif flops:
        state, state_inverted = (flops[0].args + ["", ""])[:2]
        clocked_on = flops[0].attributes.get("clocked_on", "").replace(" ", "")
        cell.clock = clocked_on.lstrip("!")
        cell.kind = "scan_flop" if cell.scan_in and cell.scan_enable else "flop"
        if clocked_on.startswith("!"):
            cell.kind = "negative_" + cell.kind
        for name in outputs:
            if functions[name] == state:
                cell.outputs[name] = False
            elif functions[name] == state_inverted:
                cell.outputs[name] = True
    elif latches or group.find("statetable"):
        cell.kind = "latch"
    elif len(outputs) == 1 and functions[outputs[0]] in ("0", "1") and not inputs:
        cell.kind = "tie"
    elif len(outputs) == 1 and len(inputs) == 1:
        function = re.sub(r"[()]", "", functions[outputs[0]])
        if function == inputs[0]:
            cell.kind = "buffer"
        elif function in ("!" + inputs[0], inputs[0] + "'"):
            cell.kind = "inverter"
        cell.data_in = inputs[0]
        cell.data_out = outputs[0]
    elif not outputs and not cell.buses:
        cell.kind = "physical"
    return cell


VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<attribute>\(\*.*?\*\))|(?P<directive>`[^\n]*)"
    r"|(?P<escaped>\\\S+)|(?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<punct>[()\[\]{},;:.=#])|(?P<other>.)", re.S)


class Netlist:
    def __init__(self, top):
        self.top = top
        self.ports = {}
        self.port_net = {}
        self.instances = {}
        self.widths = {}
        self.port_widths = {}
        self.parent = {}

    def net(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first


def port_bits(name, width):
    if width is None:
        return [name]
    first, last = width
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def constant_bits(text, where):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        raise CheckError(f"{where}: cannot read the number {text}")
    size, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base.lower()]
    if bits_per_digit == 0:
        value = bin(int(digits))[2:]
    else:
        value = "".join(digit * bits_per_digit if digit in "xz?" else bin(int(digit, 16))[2:].zfill(bits_per_digit)
                        for digit in digits)
    size = int(size) if size else len(value)
    value = value.rjust(size, "0")[-size:]
    return [f"1'b{bit}" for bit in value]


def read_verilog(path, top, cells):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute", "directive"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: unexpected character '{match.group()}'")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    netlist = Netlist(top)
    modules = [tokens[index + 1][1] for index, token in enumerate(tokens[:-1]) if token == ("name", "module")]
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    extra = [module for module in modules if module != top and module not in cells]
    if extra:
        raise CheckError(f"{path}: modules other than {top} ({', '.join(extra[:5])}): only a flat netlist is read")
    position = [index for index, token in enumerate(tokens[:-1])
                if token == ("name", "module") and tokens[index + 1][1] == top][0] + 2
    where = f"{path} ({top})"

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][1] != value:
            found = tokens[position][1] if position < len(tokens) else "the end"
            raise CheckError(f"{where}: expected '{value}' near '{found}'")
        position += 1

    def peek():
        return tokens[position][1] if position < len(tokens) else ""

    def number():
        nonlocal position
        kind, value = tokens[position]
        if kind != "number" or "'" in value:
            raise CheckError(f"{where}: expected an index near '{value}'")
        position += 1
        return int(value)

    def width():
        if peek() != "[":
            return None
        expect("[")
        first = number()
        expect(":")
        last = number()
        expect("]")
        return first, last

    def expression():
        nonlocal position
        if peek() == "{":
            expect("{")
            bits = []
            while True:
                bits += expression()
                if peek() == ",":
                    expect(",")
                    continue
                expect("}")
                return bits
        kind, value = tokens[position]
        position += 1
        if kind == "number":
            return constant_bits(value, where)
        if kind not in ("name", "escaped"):
            raise CheckError(f"{where}: cannot read the connection '{value}'")
        if peek() == "[":
            expect("[")
            first = number()
            last = first
            if peek() == ":":
                expect(":")
                last = number()
            expect("]")
            return port_bits(value, (first, last))
        if value in netlist.widths:
            return port_bits(value, netlist.widths[value])
        return [value]

    if peek() == "#":
        raise CheckError(f"{where}: a parameterized top is not a netlist")
    expect("(")
    while peek() != ")":
        position += 1
    expect(")")
    expect(";")
    while True:
        if position >= len(tokens):
            raise CheckError(f"{where}: no endmodule")
        kind, keyword = tokens[position]
        position += 1
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            if peek() in ("wire", "logic", "reg", "tri"):
                position += 1
            bounds = width()
            while True:
                name = tokens[position][1]
                position += 1
                netlist.widths[name] = bounds
                if keyword in ("input", "output", "inout"):
                    netlist.port_widths[name] = bounds
                    for bit in port_bits(name, bounds):
                        netlist.ports[bit] = keyword
                        netlist.port_net[bit] = bit
                elif keyword.startswith("supply"):
                    for bit in port_bits(name, bounds):
                        netlist.join(f"1'b{keyword[-1]}", bit)
                if peek() == ",":
                    expect(",")
                    continue
                expect(";")
                break
            continue
        if keyword == "assign":
            while True:
                left = expression()
                expect("=")
                right = expression()
                if len(left) != len(right):
                    raise CheckError(f"{where}: assign of {len(right)} bits to {len(left)}")
                for first, second in zip(left, right):
                    netlist.join(first, second)
                if peek() == ",":
                    expect(",")
                    continue
                expect(";")
                break
            continue
        if kind in ("name", "escaped") and keyword in cells:
            cell = cells[keyword]
            if peek() == "#":
                raise CheckError(f"{where}: parameters on the cell {keyword}")
            instance = tokens[position][1]
            position += 1
            expect("(")
            connections = {}
            while peek() != ")":
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                bits = expression() if peek() != ")" else []
                expect(")")
                if bits:
                    pins = port_bits(pin, cell.buses[pin]) if pin in cell.buses else [pin]
                    if len(pins) != len(bits):
                        raise CheckError(f"{where}: {instance}.{pin} of {keyword} takes {len(pins)} bits, "
                                         f"gets {len(bits)}")
                    if any(name not in cell.pins for name in pins):
                        raise CheckError(f"{where}: {keyword} has no pin {pin}")
                    connections.update(zip(pins, bits))
                if peek() == ",":
                    expect(",")
            expect(")")
            expect(";")
            if instance in netlist.instances:
                raise CheckError(f"{where}: instance {instance} appears twice")
            netlist.instances[instance] = (keyword, connections)
            continue
        if kind in ("name", "escaped") and position < len(tokens) and tokens[position][0] in ("name", "escaped"):
            raise CheckError(f"{where}: {keyword} is not a cell of the libraries")
        raise CheckError(f"{where}: '{keyword}' is not structural netlist text")
    for instance, (master, connections) in netlist.instances.items():
        for pin, bit in connections.items():
            connections[pin] = netlist.net(bit)
    for bit in netlist.port_net:
        netlist.port_net[bit] = netlist.net(bit)
    return netlist


def def_name(text):
    return text.replace("\\", "")


def read_def(path, top, cells):
    try:
        with open(path) as handle:
            lines = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read layout {path}: {error}")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", lines, re.M)
    if not design or design.group(1) != top:
        raise CheckError(f"{path}: the design is not {top}")
    netlist = Netlist(top)

    def section(name):
        match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", lines, re.M | re.S)
        if not match:
            raise CheckError(f"{path}: no {name} section")
        records = [record.strip() for record in re.split(r";\s*\n", match.group(2)) if record.strip()]
        records = [record for record in records if record.startswith("-")]
        if len(records) != int(match.group(1)):
            raise CheckError(f"{path}: {name} holds {len(records)} entries, its count says {match.group(1)}")
        return records

    for record in section("COMPONENTS"):
        words = record.split()
        if len(words) < 3:
            raise CheckError(f"{path}: cannot read the component '{record[:80]}'")
        netlist.instances[def_name(words[1])] = (words[2], {})
    for record in section("PINS"):
        words = record.split()
        name = def_name(words[1])
        net = re.search(r"\+\s*NET\s+(\S+)", record)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", record)
        if not net or not direction:
            raise CheckError(f"{path}: pin {name} has no net or direction")
        if re.search(r"\+\s*USE\s+(POWER|GROUND)", record):
            continue
        netlist.ports[name] = direction.group(1).lower()
        netlist.port_net[name] = def_name(net.group(1))
    for record in section("NETS"):
        words = record.split()
        name = def_name(words[1])
        connections = record.split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            instance, pin = def_name(instance), def_name(pin)
            if instance == "PIN":
                if netlist.port_net.get(pin) != name:
                    raise CheckError(f"{path}: net {name} names pin {pin}, which is on another net")
                continue
            if instance not in netlist.instances:
                raise CheckError(f"{path}: net {name} reaches an unknown component {instance}")
            netlist.instances[instance][1][pin] = name
    for instance, (master, connections) in netlist.instances.items():
        if master not in cells:
            if connections:
                raise CheckError(f"{path}: component {instance} is a {master}, which no cell library holds")
            continue
        for pin in connections:
            if pin not in cells[master].pins:
                raise CheckError(f"{path}: {master} has no pin {pin} ({instance})")
    width = defaultdict(list)
    for bit in netlist.ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        if match:
            width[match.group(1)].append(int(match.group(2)))
        else:
            netlist.port_widths[bit] = None
    for name, bits in width.items():
        netlist.port_widths[name] = (max(bits), min(bits))
    return netlist


class Connectivity:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = defaultdict(list)
        for instance, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in connections.items():
                if cell.pins.get(pin) == "output":
                    self.drivers[net].append((instance, pin))
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[netlist.port_net[bit]].append(("port", bit))

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def pin_net(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)

    def driver(self, net, what):
        if net is None:
            raise CheckError(f"{what} is unconnected")
        if net.startswith("1'b"):
            raise CheckError(f"{what} is tied to {net}")
        drivers = self.drivers.get(net, [])
        if not drivers:
            raise CheckError(f"{what} is on net {net}, which nothing drives")
        if len(drivers) > 1:
            raise CheckError(f"{what} is on net {net}, which has {len(drivers)} drivers")
        return drivers[0]

    def source(self, net, what, through_gates=False):
        path = []
        inverted = False
        for _ in range(10000):
            instance, pin = self.driver(net, what)
            if instance == "port":
                return pin, inverted, path
            cell = self.cell(instance)
            if cell.kind in ("buffer", "inverter") or (through_gates and cell.kind == "clock_gate"):
                path.append(instance)
                inverted ^= cell.kind == "inverter"
                net = self.pin_net(instance, cell.data_in if cell.kind != "clock_gate" else cell.clock)
                what = f"{instance}.{cell.data_in if cell.kind != 'clock_gate' else cell.clock}"
                continue
            return (instance, pin), inverted, path
        raise CheckError(f"{what}: a loop of buffers")


def trace_chains(netlist, cells, scan_in, scan_out, scan_enable, chain_clocks, unscanned=()):
    connectivity = Connectivity(netlist, cells)
    outputs = sorted((bit for bit in netlist.ports if re.fullmatch(rf"{re.escape(scan_out)}\[\d+\]", bit)),
                     key=lambda bit: int(bit.split("[")[1][:-1]))
    if not outputs:
        raise CheckError(f"the netlist has no port {scan_out}")
    if len(outputs) != len(chain_clocks):
        raise CheckError(f"{scan_out} has {len(outputs)} bits and {len(chain_clocks)} chains are expected")
    errors = []
    chains = []
    owner = {}
    for index in range(len(chain_clocks)):
        out_port = f"{scan_out}[{index}]"
        in_port = f"{scan_in}[{index}]"
        if netlist.ports.get(out_port) != "output" or netlist.ports.get(in_port) != "input":
            errors.append(f"chain {index}: port {in_port} or {out_port} is missing")
            chains.append(None)
            continue
        flops = []
        inverted = False
        cells_on_path = 0
        net = netlist.port_net[out_port]
        what = f"port {out_port}"
        try:
            while True:
                start, parity, path = connectivity.source(net, what)
                inverted ^= parity
                cells_on_path += len(path)
                if start == in_port:
                    break
                if isinstance(start, str):
                    raise CheckError(f"{what} is driven from port {start}, not from {in_port}")
                instance, pin = start
                cell = connectivity.cell(instance)
                if cell.kind != "scan_flop" or pin not in cell.outputs:
                    raise CheckError(f"{what} is driven by {instance}.{pin} ({cell.name}), "
                                     "neither a buffer nor a positive-edge scan flop output")
                if instance in owner:
                    raise CheckError(f"{what} reaches {instance}, which is already on chain {owner[instance]}")
                owner[instance] = index
                inverted ^= cell.outputs[pin]
                flops.append(instance)
                net = connectivity.pin_net(instance, cell.scan_in)
                what = f"{instance}.{cell.scan_in}"
        except CheckError as error:
            errors.append(f"chain {index}: broken, {error}")
            chains.append(None)
            continue
        flops.reverse()
        if not flops:
            errors.append(f"chain {index}: {in_port} reaches {out_port} with no flop")
            chains.append(None)
            continue
        clocks = set()
        for flop in flops:
            cell = connectivity.cell(flop)
            what = f"{flop}.{cell.clock}"
            try:
                clock, clock_inverted, _ = connectivity.source(connectivity.pin_net(flop, cell.clock), what, True)
                if isinstance(clock, tuple):
                    clock = f"{clock[0]}.{clock[1]} ({connectivity.cell(clock[0]).name})"
                clocks.add(f"inverted {clock}" if clock_inverted else clock)
            except CheckError as error:
                clocks.add(f"unknown ({error})")
            what = f"{flop}.{cell.scan_enable}"
            try:
                enable, enable_inverted, _ = connectivity.source(connectivity.pin_net(flop, cell.scan_enable), what)
                if enable != scan_enable or enable_inverted:
                    errors.append(f"chain {index}: {what} comes from {enable}, not from {scan_enable}")
            except CheckError as error:
                errors.append(f"chain {index}: {error}")
        clock = ", ".join(sorted(str(name) for name in clocks))
        if clocks != {chain_clocks[index]}:
            errors.append(f"chain {index}: clocked by {clock}, expected {chain_clocks[index]} alone")
        chains.append({"index": index, "flops": flops, "clock": clock, "inverted": inverted,
                       "cells": cells_on_path})
    all_flops = [instance for instance, (master, _) in netlist.instances.items()
                 if master in cells and "flop" in cells[master].kind]

    # a flop whose clock comes from a tie cell never shifts nor loads, as an unused spare; a clocked
    # flop off the chains passes only where it is listed
    held = []
    for flop in all_flops:
        cell = connectivity.cell(flop)
        try:
            clock, _, _ = connectivity.source(connectivity.pin_net(flop, cell.clock), f"{flop}.{cell.clock}")
        except CheckError:
            continue
        if isinstance(clock, tuple) and connectivity.cell(clock[0]).kind == "tie":
            held.append(flop)
    listed = [flop for flop in all_flops if flop not in owner and flop not in held
              and any(fnmatch.fnmatchcase(flop, pattern) for pattern in unscanned)]
    all_flops = [flop for flop in all_flops if flop not in held and flop not in listed]
    unchained = [flop for flop in all_flops if flop not in owner]
    if unchained:
        errors.append(f"{len(unchained)} of {len(all_flops)} flops are on no chain, for example "
                      + ", ".join(sorted(unchained)[:5]))
    plain = [flop for flop in all_flops if cells[netlist.instances[flop][0]].kind != "scan_flop"]
    if plain:
        errors.append(f"{len(plain)} flops are not positive-edge scan flops, for example "
                      + ", ".join(sorted(plain)[:5]))
    latches = [instance for instance, (master, _) in netlist.instances.items()
               if master in cells and cells[master].kind == "latch"]
    return chains, len(all_flops), latches, errors, held, listed


def chain_clock_list(specs, count):
    clocks = [None] * count
    for spec in specs:
        match = re.fullmatch(r"(\d+)(?:-(\d+))?=(\S+)", spec)
        if not match:
            raise CheckError(f"cannot read --chain-clock {spec} (expected FIRST[-LAST]=PORT)")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        for index in range(first, last + 1):
            if index >= count:
                raise CheckError(f"--chain-clock {spec} names chain {index} of {count}")
            clocks[index] = match.group(3)
    if None in clocks:
        raise CheckError(f"--chain-clock gives no clock for chain {clocks.index(None)}")
    return clocks


def walking_pattern():
    pattern = "01" * 8
    for gap in range(1, 8):
        pattern += "1" + "0" * gap
    state = 0xACE1
    for _ in range(48):
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        pattern += str(bit)
    return pattern


def shift_streams(lengths, margin):
    pattern = walking_pattern()
    shifts = 2 * max(lengths) + len(pattern) + margin
    streams = []
    for length in lengths:
        stream = "1" * length + pattern
        streams.append(stream + "0" * (shifts - len(stream)))
    return streams, shifts


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_netlist(netlist, cells, path):
    numbers = {}

    def wire(net):
        if net.startswith("1'b"):
            return net
        if net not in numbers:
            numbers[net] = f"n{len(numbers)}"
        return numbers[net]

    body = []
    for bit, direction in sorted(netlist.ports.items()):
        if direction == "input":
            body.append(f"  assign {wire(netlist.port_net[bit])} = {bit};")
        elif direction == "output":
            body.append(f"  assign {bit} = {wire(netlist.port_net[bit])};")
    for instance, (master, connections) in sorted(netlist.instances.items()):
        if master not in cells or not connections:
            continue
        cell = cells[master]
        pins = []
        for pin in sorted(set(pin.split("[")[0] for pin in connections)):
            if pin in cell.buses:
                bits = [wire(connections.get(bit, f"{instance}/{bit}")) for bit in port_bits(pin, cell.buses[pin])]
                pins.append(f".{pin}({{{', '.join(bits)}}})")
            else:
                pins.append(f".{pin}({wire(connections[pin])})")
        body.append(f"  {master} {verilog_name(instance)} ({', '.join(pins)});")
    header = [f"module {netlist.top} ({', '.join(sorted(netlist.port_widths))});"]
    for name, bounds in sorted(netlist.port_widths.items()):
        direction = netlist.ports[port_bits(name, bounds)[0]]
        header.append(f"  {direction} {'' if bounds is None else f'[{bounds[0]}:{bounds[1]}] '}{name};")
    header += [f"  wire {name};" for name in numbers.values()]
    with open(path, "w") as handle:
        handle.write("\n".join(header + body + ["endmodule", ""]))


def write_bench(netlist, path, scan_in, scan_out, scan_enable, test_mode, resets, clocks, period, streams, shifts):
    half = period / 2
    ports = []
    declarations = []
    for name, bounds in sorted(netlist.port_widths.items()):
        direction = netlist.ports[port_bits(name, bounds)[0]]
        size = "" if bounds is None else f"[{bounds[0]}:{bounds[1]}] "
        if direction == "input":
            value = "1'b1" if name in [scan_enable, test_mode] + resets else "'0"
            declarations.append(f"  logic {size}{name} = {value};")
            ports.append(f".{name}({name})")
        elif name == scan_out:
            declarations.append(f"  wire {size}{name};")
            ports.append(f".{name}({name})")
    lines = ["`timescale 1ns/1ps", "module wcb_scan_tb;"] + declarations
    for index, stream in enumerate(streams):
        lines.append(f"  localparam bit [{shifts - 1}:0] STREAM_{index} = {shifts}'b{stream[::-1]};")
    lines.append(f"  {netlist.top} dut ({', '.join(ports)});")
    for clock in clocks:
        lines.append(f"  always #{half} {clock} = ~{clock};")
    lines += ["", "  initial begin",
              f"    for (int shift = 0; shift < {shifts}; shift++) begin"]
    lines += [f"      {scan_in}[{index}] = STREAM_{index}[shift];" for index in range(len(streams))]
    lines += [f"      @(negedge {clocks[0]});",
              f"      $display(\"SHIFT %0d %b\", shift + 1, {scan_out});",
              "    end",
              "    $display(\"SHIFT END\");",
              "    $finish;",
              "  end",
              "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def simulate(command, files, log_path, timeout, shifts, chains):
    start = time.time()
    try:
        result = subprocess.run(shlex.split(command) + files, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the simulation did not end within {timeout} s")
    except OSError as error:
        raise CheckError(f"cannot start the simulator ({command}): {error}")
    with open(log_path, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-10:])
        raise CheckError(f"the simulator ended with exit status {result.returncode}:\n{tail}")
    observed = {}
    ended = False
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"\s*SHIFT (\d+) ([01xXzZ]+)\s*", line)
        if match:
            if len(match.group(2)) != chains:
                raise CheckError(f"cannot read the simulator line '{line}'")
            observed[int(match.group(1))] = match.group(2).lower()[::-1]
        elif line.strip() == "SHIFT END":
            ended = True
    missing = [shift for shift in range(1, shifts + 1) if shift not in observed]
    if missing or not ended:
        raise CheckError(f"the simulation printed {len(observed)} of {shifts} shifts"
                         + ("" if ended else " and no end line"))
    return observed, time.time() - start


def judge_chain(stream, observed, index, length, inverted, shifts):
    outputs = "".join(observed[shift][index] for shift in range(1, shifts + 1))
    flip = {"0": "1", "1": "0"}
    expected = [flip[bit] if inverted else bit for bit in stream]
    wrong = [shift for shift in range(length, shifts + 1) if outputs[shift - 1] != expected[shift - length]]
    best = None
    for delay in range(1, shifts - len(walking_pattern()) + 1):
        compared = shifts - delay + 1
        misses = sum(outputs[shift - 1] != expected[shift - delay] for shift in range(delay, shifts + 1))
        if best is None or misses / compared < best[1] / best[2]:
            best = (delay, misses, compared)
    return wrong, best, outputs


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist and shift a pattern "
                                                 "through each in simulation")
    parser.add_argument("--netlist", required=True, help="structural Verilog (.v) or layout (.def)")
    parser.add_argument("--top", default="wcb")
    parser.add_argument("--liberty", action="append", required=True, help="cell library, repeated")
    parser.add_argument("--models", nargs="+", required=True, help="simulation models of the cells and macros")
    parser.add_argument("--simulator", required=True, help="simulator command, given the files after it")
    parser.add_argument("--out", required=True, help="folder for the bench, log and report")
    parser.add_argument("--chain-clock", action="append", required=True, help="FIRST[-LAST]=CLOCK_PORT")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--reset", action="append", default=[], help="active-low reset port held high")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="instance pattern of a clocked flop that may stay off the chains")
    parser.add_argument("--margin", type=int, default=16, help="shifts beyond the pattern's exit")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds allowed to the simulation")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    report = []

    def say(line=""):
        print(line)
        report.append(line)

    status = 0
    try:
        cells = read_liberty(args.liberty)
        if args.netlist.endswith(".def"):
            netlist = read_def(args.netlist, args.top, cells)
        else:
            netlist = read_verilog(args.netlist, args.top, cells)
        say(f"netlist {args.netlist}: {len(netlist.instances)} instances, {len(netlist.ports)} port bits")
        for port in [args.scan_enable, args.test_mode] + args.reset:
            if netlist.ports.get(port) != "input":
                raise CheckError(f"the netlist has no input {port}")
        outputs = [bit for bit in netlist.ports if bit.startswith(args.scan_out + "[")]
        chain_clocks = chain_clock_list(args.chain_clock, len(outputs))
        clocks = sorted(set(chain_clocks))
        for clock in clocks:
            if netlist.ports.get(clock) != "input":
                raise CheckError(f"the netlist has no clock input {clock}")
        chains, flop_count, latches, errors, held, listed = trace_chains(
            netlist, cells, args.scan_in, args.scan_out, args.scan_enable, chain_clocks, args.unscanned)

        say()
        say(f"{'chain':>5}  {'clock':<12} {'flops':>6}  {'path cells':>10}  {'polarity':<9} first / last flop")
        for chain in chains:
            if chain is not None:
                say(f"{chain['index']:>5}  {chain['clock']:<12} {len(chain['flops']):>6}  {chain['cells']:>10}  "
                    f"{'inverted' if chain['inverted'] else 'true':<9} {chain['flops'][0]} / {chain['flops'][-1]}")
        chained = sum(len(chain["flops"]) for chain in chains if chain is not None)
        say(f"{chained} of {flop_count} flops on {sum(chain is not None for chain in chains)} chains")
        if held:
            say(f"note: {len(held)} flops with a tied clock left out, for example {', '.join(sorted(held)[:3])}")
        if listed:
            say(f"note: {len(listed)} listed flops off the chains: {', '.join(sorted(listed))}")
        if latches:
            say(f"note: {len(latches)} latches other than clock gates, for example {', '.join(sorted(latches)[:3])}")
        say()
        for error in errors:
            say(f"FAIL {error}")
        if errors:
            raise CheckError("the chains are not complete, so no simulation was run")

        lengths = [len(chain["flops"]) for chain in chains]
        streams, shifts = shift_streams(lengths, args.margin)
        bench = os.path.join(args.out, "wcb_scan_tb.sv")
        write_bench(netlist, bench, args.scan_in, args.scan_out, args.scan_enable, args.test_mode,
                    args.reset, clocks, args.period, streams, shifts)
        sim_netlist = args.netlist
        if args.netlist.endswith(".def"):
            sim_netlist = os.path.join(args.out, f"{args.top}_from_def.v")
            write_netlist(netlist, cells, sim_netlist)
        for path in args.models:
            if not os.path.isfile(path):
                raise CheckError(f"no model file {path}")
        log = os.path.join(args.out, "simulation.log")
        say(f"shifting {shifts} times at {args.period:g} ns, {args.scan_enable} and {args.test_mode} high")
        observed, seconds = simulate(args.simulator, [bench, sim_netlist] + args.models, log, args.timeout,
                                     shifts, len(chains))
        say(f"simulation took {seconds:.0f} s, log {log}")
        say()
        for chain, stream in zip(chains, streams):
            length = len(chain["flops"])
            wrong, best, outputs = judge_chain(stream, observed, chain["index"], length, chain["inverted"], shifts)
            unknown_before = outputs[:length - 1].count("x") + outputs[:length - 1].count("z")
            if wrong:
                status = 1
                first = wrong[0]
                unknown = sum(outputs[shift - 1] in "xz" for shift in wrong)
                if best[1] == 0:
                    found = f"the pattern left after {best[0]} shifts instead"
                else:
                    found = f"no delay gives the pattern (the closest, {best[0]} shifts, has {best[1]} of {best[2]} wrong)"
                say(f"FAIL chain {chain['index']}: {len(wrong)} of {shifts - length + 1} outputs wrong from shift "
                    f"{length} on ({unknown} unknown), first at shift {first} (got {outputs[first - 1]}); {found}")
            else:
                say(f"pass chain {chain['index']}: the pattern left after exactly {length} shifts "
                    f"({unknown_before} unknown outputs before it)")
    except CheckError as error:
        say(f"FAIL {error}")
        status = 1
    say()
    say(f"scan shift check: {'FAIL' if status else 'PASS'}")
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
