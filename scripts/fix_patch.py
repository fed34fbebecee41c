#!/usr/bin/env python3
"""Derive a functional ECO from a routed netlist and the synthesized netlist of new RTL.

Registers, clock gates, macro inputs and output ports are matched by name. Their next-state
functions are compared by simulation over the named registers and ports, and the fan-in of every
point that changed or is new is copied from the new netlist until it reaches a net of the routed
netlist with the same function. The script writes the cells and connections for the layout script
and a report of every choice.
"""
import argparse
import math
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__('os').path.dirname(__file__))
from metal_patch import clean, parse_def_locations, parse_liberty, parse_netlist, to_python  # noqa: E402

PATTERN_WORDS = 64
FANOUT_LIMIT = 8
FLOP_MASTERS = {'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1', 'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2',
                'sg13g2_dfrbp_1': 'sg13g2_sdfrbpq_1', 'sg13g2_dfrbp_2': 'sg13g2_sdfrbpq_2'}


def port_bits(path):
    text = open(path).read()
    body = text[text.index(');') + 2:]
    ports = {}
    for match in re.finditer(r'^\s*(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);', body, re.M):
        for name in match.group(5).split(','):
            name = clean(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = match.group(1)
            else:
                ports[name] = match.group(1)
    return ports


class Design:
    def __init__(self, path, library, locations=None):
        self.functions, self.cell_inputs = library
        self.instances, _, assigns = parse_netlist(path)
        self.ports = port_bits(path)
        self.locations = locations or {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if master not in self.cell_inputs:
                sys.exit(f'fix_patch: no Liberty view of {master}')
            for pin, net in pins.items():
                if pin in self.cell_inputs[master]:
                    self.loads[net].append((name, pin))
                else:
                    self.driver[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver.setdefault(port, ('PIN', port))
            else:
                self.loads[port].append(('PIN', port))
        for left, right in assigns:
            self.driver[left] = ('ASSIGN', right)
            self.loads[right].append(('ASSIGN', left))

    def master(self, name):
        return self.instances[name][0]

    def is_register(self, name):
        master = self.master(name)
        return any('IQ' in (self.functions.get((master, pin)) or '') for pin in ('Q', 'Q_N'))

    def is_clock_gate(self, name):
        return 'GCLK' in self.instances[name][1] or self.master(name).startswith('sg13g2_slgcp')

    def is_macro(self, name):
        return self.master(name).startswith('RM_')

    def leaf(self, net):
        """Name of the register, port or macro pin behind a leaf net, None if the net is logic."""
        if net not in self.driver:
            return ('UNDRIVEN', net)
        name, pin = self.driver[net]
        if name == 'PIN':
            return ('PORT', pin)
        if name == 'ASSIGN':
            return None
        master = self.master(name)
        if master == 'sg13g2_tielo':
            return ('CONST', 0)
        if master == 'sg13g2_tiehi':
            return ('CONST', 1)
        function = self.functions.get((master, pin))
        if function is not None and 'IQ' not in function:
            return None
        if self.is_register(name):
            register = name.split('$')[0]
            # a register that resets to 1 is kept inverted in a flop that resets to 0
            inverted = re.search(r'\$_(DFF|DFFE|ALDFF)\w*?_[PN][PN]1', name) is not None
            return ('REG', register, (pin in ('Q_N', 'QN')) != inverted)
        return ('PINOF', f'{name}/{pin}')

    def sources(self, net):
        name, pin = self.driver[net]
        if name == 'ASSIGN':
            return [pin]
        master, pins = self.instances[name]
        return [pins[p] for p in self.cell_inputs[master] if p in pins]

    def key_points(self):
        """Next-state and observation points by name: register D, clock-gate enable, macro inputs, outputs."""
        points = {}
        for name, (master, pins) in self.instances.items():
            if self.is_register(name):
                if 'D' in pins:
                    points[('D', name.split('$')[0])] = (pins['D'], name, 'D')
            elif self.is_clock_gate(name):
                if 'GATE' in pins:
                    points[('GATE', name)] = (pins['GATE'], name, 'GATE')
            elif self.is_macro(name):
                for pin in self.cell_inputs[master]:
                    if pin in pins and not pin.startswith('A_CLK') and not pin.startswith('B_CLK'):
                        points[('MACRO', f'{name}/{pin}')] = (pins[pin], name, pin)
        for port, direction in self.ports.items():
            if direction == 'output' and not port.startswith('scan_out'):
                # a port behind an output buffer is changed at the buffer's input
                name, pin = self.driver.get(port, ('PIN', port))
                if name not in ('PIN', 'ASSIGN') and self.functions.get((self.master(name), pin)) == 'A':
                    points[('PORT', port)] = (self.instances[name][1]['A'], name, 'A')
                else:
                    points[('PORT', port)] = (port, 'PIN', port)
        return points


class Simulator:
    def __init__(self, design, values, ones):
        self.design = design
        self.values = values
        self.ones = ones
        self.memo = {}
        self.compiled = {}

    def leaf_value(self, leaf):
        kind = leaf[0]
        if kind == 'CONST':
            return self.ones if leaf[1] else 0
        if kind == 'REG':
            value = self.values.value(('REG', leaf[1]))
            return (self.ones & ~value) if leaf[2] else value
        return self.values.value(leaf)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.design.leaf(current)
            if leaf is not None:
                self.memo[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            sources = self.design.sources(current)
            missing = [source for source in sources if source not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            name, pin = self.design.driver[current]
            if name == 'ASSIGN':
                self.memo[current] = self.memo[pin]
                continue
            master, pins = self.design.instances[name]
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(to_python(self.design.functions[key]), master, 'eval')
            inputs = {p: self.memo[pins[p]] for p in self.design.cell_inputs[master] if p in pins}
            self.memo[current] = eval(self.compiled[key], {}, {'v': inputs}) & self.ones
        return self.memo[net]


class Patterns:
    """Random leaf values in words of 64 patterns. Each word of a register bank or bus is drawn with one
    bias, chosen anew for every bank and word, so that rare terms such as a counter at all ones occur."""

    BIASES = [(0, 1), (1, 1), (1, 2), (1, 3), (1, 5), (2, 2), (2, 3), (2, 5)]

    def __init__(self, seed):
        self.seed = seed
        self.random = random.Random(seed)
        self.table = {}
        self.group_bias = {}

    def bias(self, group, index):
        key = (group, index)
        if key not in self.group_bias:
            self.group_bias[key] = self.random.choice(self.BIASES)
        return self.group_bias[key]

    def value(self, leaf):
        if leaf not in self.table:
            group = re.sub(r'\[\d+\]$', '', str(leaf[1]))
            total = 0
            for index in range(PATTERN_WORDS):
                kind, depth = self.bias(group, index)
                word = self.random.getrandbits(64)
                for _ in range(depth - 1):
                    other = self.random.getrandbits(64)
                    word = word & other if kind == 1 else word | other
                total |= word << (64 * index)
            self.table[leaf] = total
        return self.table[leaf]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [p for p in points if p]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def clock_root(design, net, memo):
    """The port or clock-gate output that a clock net comes from, through buffers and inverters."""
    path = []
    while net not in memo:
        path.append(net)
        driver = design.driver.get(net)
        if driver is None:
            memo[net] = None
            break
        name, pin = driver
        if name == 'PIN':
            memo[net] = ('PORT', pin)
            break
        if name == 'ASSIGN':
            net = pin
            continue
        master, pins = design.instances[name]
        if design.is_clock_gate(name):
            memo[net] = ('GATE', name)
            break
        if re.match(r'sg13g2_(buf|inv)_', master):
            net = pins['A']
            continue
        memo[net] = None
        break
    result = memo[net]
    for item in path:
        memo[item] = result
    return result


def clock_domain(design, net, memo):
    """The clock port behind a clock net, through buffers, inverters and clock gates."""
    root = clock_root(design, net, memo)
    for _ in range(8):
        if root is None or root[0] == 'PORT':
            return root
        root = clock_root(design, design.instances[root[1]][1]['CLK'], memo)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='routed netlist')
    parser.add_argument('--start-def', required=True)
    parser.add_argument('--target', required=True, help='synthesized netlist of the new RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--prefix', default='fix')
    parser.add_argument('--spare-reach', type=float, default=60.0, help='um from a new gate to a spare that may stand in')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    functions, inputs = {}, {}
    for path in arguments.liberty:
        more_functions, more_inputs = parse_liberty(path)
        functions.update(more_functions)
        inputs.update(more_inputs)
    library = (functions, inputs)
    locations = parse_def_locations(arguments.start_def)
    start = Design(arguments.start, library, locations)
    target = Design(arguments.target, library)
    report = []

    patterns = Patterns(1)
    ones = (1 << (64 * PATTERN_WORDS)) - 1
    start_sim = Simulator(start, patterns, ones)
    target_sim = Simulator(target, patterns, ones)

    # points that changed, are new, or are gone
    start_points = start.key_points()
    target_points = target.key_points()
    gone = sorted(key for key in set(start_points) - set(target_points) if not key[1].startswith('spare_'))
    if gone:
        sys.exit('fix_patch: points of the start missing from the new netlist: ' + ', '.join(map(str, gone[:20])))
    changed = []
    for key, (net, name, pin) in sorted(target_points.items()):
        if key not in start_points:
            changed.append(key)
        elif start_sim.value(start_points[key][0]) != target_sim.value(net):
            changed.append(key)
    new_registers = sorted(key[1] for key in changed if key not in start_points)
    report.append(f'{len(target_points)} points compared, {len(changed)} changed or new, '
                  f'{len(new_registers)} new registers')
    for key in changed:
        report.append(f'  {"new" if key not in start_points else "changed"} {key[0]} {key[1]}')

    # every signal net of the start, by its function
    start_by_value = defaultdict(list)
    clock_memo = {}
    for net in start.driver:
        if start.driver[net][0] == 'PIN' and net.startswith(('clk', 'scan_in')):
            continue
        name = start.driver[net][0]
        if name not in ('PIN', 'ASSIGN') and name.startswith('spare_'):
            continue
        if name not in ('PIN', 'ASSIGN') and (start.is_clock_gate(name) or clock_root(start, net, clock_memo)):
            if any(start.is_register(load) or start.is_clock_gate(load) for load, pin in start.loads.get(net, [])
                   if load not in ('PIN', 'ASSIGN') and pin in ('CLK',)):
                continue
        start_by_value[start_sim.value(net)].append(net)

    # where each register of the new netlist stands, for new registers the centre of the start registers they feed
    register_location = {}
    for name in start.instances:
        if start.is_register(name):
            register_location[name.split('$')[0]] = locations.get(name)

    def fanout_points(net, seen, limit=4000):
        found = []
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in target.loads.get(current, []):
                if load == 'PIN':
                    continue
                if load == 'ASSIGN':
                    stack.append(pin)
                    continue
                if target.is_register(load) or target.is_clock_gate(load) or target.is_macro(load):
                    found.append(load)
                    continue
                master, pins = target.instances[load]
                stack.extend(net for p, net in pins.items() if p not in target.cell_inputs[master])
        return found

    anchor = {}
    for key in changed:
        if key[0] == 'D' and key[1] in register_location:
            anchor[key] = register_location[key[1]]
        elif key[0] in ('GATE', 'MACRO'):
            anchor[key] = locations.get(key[1].split('/')[0])
        elif key[0] == 'PORT' and key in start_points:
            anchor[key] = locations.get(start_points[key][1])
    for register in new_registers:
        key = ('D', register)
        flop = target_points[key][1]
        q_nets = [net for pin, net in target.instances[flop][1].items() if pin in ('Q', 'Q_N')]
        points = []
        for net in q_nets:
            for load in fanout_points(net, set()):
                base = load.split('$')[0]
                if base in register_location:
                    points.append(register_location[base])
                elif load in locations:
                    points.append(locations[load])
        anchor[key] = centroid(points)
    for register in new_registers:
        key = ('D', register)
        if anchor[key] is None:
            # a new register that feeds only new registers stands beside them
            others = [anchor[('D', r)] for r in new_registers if anchor[('D', r)]]
            anchor[key] = centroid(others)
        if anchor[key] is None:
            sys.exit(f'fix_patch: no place found for {register}')

    tie_nets = {0: [], 1: []}
    for net, (name, pin) in start.driver.items():
        if name not in ('PIN', 'ASSIGN') and not name.startswith('spare_') \
                and start.master(name) in ('sg13g2_tiehi', 'sg13g2_tielo'):
            tie_nets[1 if start.master(name) == 'sg13g2_tiehi' else 0].append(net)

    # the patch: new cells, their connections, and pins of the start moved to new nets
    load_count = {net: len(start.loads.get(net, [])) for net in start.driver}
    new_cells = {}
    net_map = {}
    connections = []
    reconnections = []
    copied_nets = {}

    def name_net(target_net):
        return f'{arguments.prefix}_' + re.sub(r'[^A-Za-z0-9_]', '_', target_net.strip('\\'))

    def choose(candidates, place):
        with_room = [net for net in candidates if load_count.get(net, 0) < FANOUT_LIMIT - 1]
        pool = with_room or candidates

        def how_far(net):
            driver = start.driver[net][0]
            points = [locations.get(driver)] if driver in locations else []
            points += [locations.get(load) for load, _ in start.loads.get(net, []) if load in locations]
            points = [p for p in points if p]
            return min((distance(p, place) for p in points), default=math.inf)
        return min(pool, key=how_far)

    def map_net(target_net, place):
        """A net of the start that carries the new netlist's signal, copying gates where none does."""
        if target_net in net_map:
            return net_map[target_net]
        leaf = target.leaf(target_net)
        if leaf is not None and leaf[0] == 'REG' and ('D', leaf[1]) in changed and ('D', leaf[1]) not in start_points:
            result = name_net(target_net)
            net_map[target_net] = result
            return result
        value = target_sim.value(target_net)
        candidates = start_by_value.get(value, [])
        if candidates and value not in (0, ones):
            result = choose(candidates, place)
            load_count[result] = load_count.get(result, 0) + 1
            net_map[target_net] = result
            return result
        if leaf is not None and leaf[0] == 'CONST':
            # a constant takes a tie cell of the start with room, or a new one beside its load
            with_room = [net for net in tie_nets[leaf[1]] if load_count.get(net, 0) < FANOUT_LIMIT - 1]
            if with_room:
                result = choose(with_room, place)
            else:
                tie = f'{arguments.prefix}_tie_{len(new_cells)}'
                result = f'{arguments.prefix}_const_{len(new_cells)}'
                new_cells[tie] = {'master': 'sg13g2_tiehi' if leaf[1] else 'sg13g2_tielo', 'place': place,
                                  'source': 'constant'}
                connections.append((tie, 'L_HI' if leaf[1] else 'L_LO', result))
                tie_nets[leaf[1]].append(result)
            load_count[result] = load_count.get(result, 0) + 1
            return result
        if leaf is not None:
            sys.exit(f'fix_patch: no net of the start carries {leaf} ({target_net})')
        name, pin = target.driver[target_net]
        if name == 'ASSIGN':
            result = map_net(pin, place)
            net_map[target_net] = result
            return result
        master, pins = target.instances[name]
        cell = f'{arguments.prefix}_{len(new_cells)}'
        result = name_net(target_net)
        net_map[target_net] = result
        new_cells[cell] = {'master': master, 'place': place, 'source': name}
        for input_pin in target.cell_inputs[master]:
            if input_pin in pins:
                connections.append((cell, input_pin, map_net(pins[input_pin], place)))
        connections.append((cell, pin, result))
        copied_nets[result] = target_net
        return result

    for key in changed:
        target_net, name, pin = target_points[key]
        place = anchor.get(key) or locations.get(name)
        mapped = map_net(target_net, place)
        if key in start_points:
            start_net, start_name, start_pin = start_points[key]
            if start_name == 'PIN':
                sys.exit(f'fix_patch: output port {start_pin} changed; the script does not rewire ports')
            reconnections.append((start_name, start_pin, mapped))
            load_count[mapped] = load_count.get(mapped, 0) + 1

    # new registers as scan flops: data, clock, reset, scan enable and a place in the nearest chain
    scan_enable_value = start_sim.value('scan_en')
    scan_enable_nets = [net for net in start_by_value.get(scan_enable_value, []) if net != 'scan_en']
    chain_flops = []
    for name, (master, pins) in start.instances.items():
        if master.startswith('sg13g2_sdfrbp') and 'SCD' in pins and clock_root(start, pins['CLK'], clock_memo) is not None:
            chain_flops.append(name)
    # nets of each clock tree by root: leaves feed registers, the rest feed tree buffers
    clock_nets = defaultdict(list)
    tree_nets = defaultdict(list)
    for net, loads in start.loads.items():
        if net not in start.driver or start.driver[net][0] in ('PIN', 'ASSIGN'):
            continue
        sinks = [load for load, pin in loads if pin == 'CLK' and load not in ('PIN', 'ASSIGN') and start.is_register(load)]
        buffers = [load for load, pin in loads if pin == 'A' and load not in ('PIN', 'ASSIGN')
                   and re.match(r'sg13g2_(buf|inv)_', start.master(load))
                   and clock_root(start, start.instances[load][1].get('X', start.instances[load][1].get('Y', '')), clock_memo)]
        if not sinks and not buffers:
            continue
        root = clock_root(start, net, clock_memo)
        if root is None:
            continue
        if sinks:
            clock_nets[root].append(net)
        depth, current = 0, net
        while start.driver.get(current, ('PIN', ''))[0] not in ('PIN', 'ASSIGN') \
                and not start.is_clock_gate(start.driver[current][0]):
            depth += 1
            current = start.instances[start.driver[current][0]][1]['A']
        tree_nets[root].append((net, depth))
    scd_net = {name: start.instances[name][1]['SCD'] for name in chain_flops}
    stitched = []
    clock_choices = []
    for register in new_registers:
        key = ('D', register)
        flop = target_points[key][1]
        master, pins = target.instances[flop]
        place = anchor[key]
        if master not in FLOP_MASTERS:
            sys.exit(f'fix_patch: no scan flop for {master} ({register})')
        cell = flop
        new_cells[cell] = {'master': FLOP_MASTERS[master], 'place': place, 'source': flop}
        root = clock_root(target, pins['CLK'], {})
        if root is None:
            sys.exit(f'fix_patch: the clock of {register} comes from no port or clock gate')
        candidates = [net for net in clock_nets.get(root, []) if load_count.get(net, 0) < FANOUT_LIMIT]
        if not candidates:
            # every leaf of the group is full: the deepest net of its tree with room, the gate output at worst
            inner = [(net, depth) for net, depth in tree_nets.get(root, []) if load_count.get(net, 0) < FANOUT_LIMIT]
            if not inner:
                sys.exit(f'fix_patch: no net of the clock tree from {root} has room for {register}')
            deepest = max(depth for _, depth in inner)
            candidates = [net for net, depth in inner if depth == deepest]
            report.append(f'  register {register}: every leaf from {root} is full, clocked {deepest} levels below the root')
        # a clock net is judged by its driver, which the new sink's wire runs from; the layout stage picks
        # again among the nearest once the flop has its legal place
        def driver_distance(net):
            driver = start.driver[net][0]
            return distance(locations[driver], place) if driver in locations else math.inf
        nearest = sorted(candidates, key=driver_distance)[:16]
        clock_net = min([net for net in nearest if load_count.get(net, 0) < FANOUT_LIMIT] or nearest, key=driver_distance)
        load_count[clock_net] = load_count.get(clock_net, 0) + 1
        connections.append((cell, 'CLK', clock_net))
        clock_choices.append((cell, nearest))
        if root[0] == 'GATE':
            # a gated flop stands among the sinks of its group's net, so that its clock wire stays short
            sinks = [locations.get(load) for load, pin in start.loads.get(clock_net, []) if pin == 'CLK']
            driver = start.driver[clock_net][0]
            group = centroid(sinks) or locations.get(driver)
            if group:
                place = group
                new_cells[cell]['place'] = place
                anchor[key] = place
        connections.append((cell, 'D', map_net(pins['D'], place)))
        q_net = name_net(pins['Q']) if 'Q' in pins else f'{arguments.prefix}_{register}_q'
        net_map.setdefault(pins.get('Q', q_net), q_net)
        connections.append((cell, 'Q', q_net))
        if 'Q_N' in pins:
            inverter = f'{arguments.prefix}_{len(new_cells)}'
            new_cells[inverter] = {'master': 'sg13g2_inv_1', 'place': place, 'source': flop}
            connections.extend([(inverter, 'A', q_net), (inverter, 'Y', map_net(pins['Q_N'], place))])
        connections.append((cell, 'RESET_B', map_net(pins['RESET_B'], place)))
        enable_net = choose(scan_enable_nets, place)
        load_count[enable_net] = load_count.get(enable_net, 0) + 1
        connections.append((cell, 'SCE', enable_net))
        domain = clock_domain(target, pins['CLK'], {})
        same_domain = [name for name in chain_flops if name in locations
                       and clock_domain(start, start.instances[name][1]['CLK'], clock_memo) == domain]
        follower = min(same_domain, key=lambda name: distance(locations[name], place))
        connections.append((cell, 'SCD', scd_net[follower]))
        reconnections.append((follower, 'SCD', q_net))
        stitched.append((cell, scd_net[follower], follower))
        scd_net[follower] = q_net
        report.append(f'  register {register}: {FLOP_MASTERS[master]} at ({place[0]:.1f}, {place[1]:.1f}), '
                      f'clock {clock_net}, reset {dict((p, n) for c, p, n in connections if c == cell)["RESET_B"]}, '
                      f'scan ahead of {follower}')

    # spares of the start that can stand in for a copied gate of the same kind
    spares = defaultdict(list)
    for name, (master, pins) in start.instances.items():
        if name.startswith('spare_') and name in locations and not start.is_register(name) \
           and not master.startswith('sg13g2_tie'):
            spares[master].append(name)
    function_of = {}
    for (master, pin), function in functions.items():
        function_of.setdefault(master, []).append((pin, function))
    used_spares = {}
    new_flops = {target_points[('D', register)][1] for register in new_registers}
    for cell, info in list(new_cells.items()):
        signature = sorted(function_of.get(info['master'], []))
        if not signature or cell in new_flops:
            continue
        options = [spare for master, names in spares.items() if sorted(function_of.get(master, [])) == signature
                   and inputs[master] == inputs[info['master']] for spare in names if spare not in used_spares.values()]
        options = [spare for spare in options if distance(locations[spare], info['place']) <= arguments.spare_reach]
        if options:
            chosen = min(options, key=lambda spare: distance(locations[spare], info['place']))
            used_spares[cell] = chosen
    if used_spares:
        connections = [(used_spares.get(cell, cell), pin, net) for cell, pin, net in connections]
        for cell, spare in used_spares.items():
            report.append(f'  gate {cell} ({new_cells[cell]["master"]}) on spare {spare}')
            del new_cells[cell]

    # a check of the patch on fresh patterns: the start with the patch applied must equal the new netlist
    patched = Design.__new__(Design)
    patched.functions, patched.cell_inputs = library
    patched.ports = start.ports
    patched.locations = locations
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in start.instances.items()}
    for cell, info in new_cells.items():
        patched.instances[cell] = (info['master'], {})
    for name, pin, net in reconnections:
        patched.instances[name][1][pin] = net
    for cell, pin, net in connections:
        patched.instances[cell][1][pin] = net
    patched.driver, patched.loads = {}, defaultdict(list)
    for name, (master, pins) in patched.instances.items():
        for pin, net in pins.items():
            if pin in inputs[master]:
                patched.loads[net].append((name, pin))
            else:
                patched.driver[net] = (name, pin)
    for net, driver in start.driver.items():
        if driver[0] in ('PIN', 'ASSIGN'):
            patched.driver.setdefault(net, driver)
    fresh = Patterns(2)
    patched_sim = Simulator(patched, fresh, ones)
    fresh_target = Simulator(target, fresh, ones)
    patched_points = patched.key_points()
    mismatches = [key for key, (net, _, _) in target_points.items()
                  if key not in patched_points or patched_sim.value(patched_points[key][0]) != fresh_target.value(net)]
    report.append(f'check on fresh patterns: {len(mismatches)} of {len(target_points)} points differ')
    for key in mismatches[:20]:
        report.append(f'  differs: {key}')

    # places: a copied gate stands at the centre of the start pins and new cells that it connects
    for cell in new_cells:
        if new_cells[cell]['place'] is None:
            others = [info['place'] for info in new_cells.values() if info['place']]
            new_cells[cell]['place'] = centroid(others)
    for _ in range(6):
        for cell, info in new_cells.items():
            if cell.split('$')[0] in new_registers:
                continue
            points = []
            for net in {net for c, _, net in connections if c == cell}:
                for other, _, other_net in connections:
                    if other_net == net and other != cell and other in new_cells:
                        points.append(new_cells[other]['place'])
                for load, _ in start.loads.get(net, []):
                    if load in locations:
                        points.append(locations[load])
                driver = start.driver.get(net, ('', ''))[0]
                if driver in locations:
                    points.append(locations[driver])
            for name, pin, net in reconnections:
                if net in {n for c, _, n in connections if c == cell} and name in locations:
                    points.append(locations[name])
            if points:
                info['place'] = centroid(points)

    # the database keeps the brackets of a register's name escaped, as the netlist reader stores them
    def escaped(name):
        return re.sub(r'(?<!\\)([\[\]])', r'\\\1', name)

    with open(arguments.out, 'w') as handle:
        handle.write(f'# generated by scripts/fix_patch.py from {arguments.start} and {arguments.target}\n')
        for cell, info in sorted(new_cells.items()):
            x, y = info['place']
            handle.write(f'fix_add_cell {{{escaped(cell)}}} {info["master"]} {x:.3f} {y:.3f}\n')
        for cell, pin, net in connections:
            handle.write(f'fix_connect {{{escaped(cell)}}} {pin} {{{net}}}\n')
        for name, pin, net in reconnections:
            handle.write(f'fix_connect {{{escaped(name)}}} {pin} {{{net}}}\n')
        for cell in sorted(used_spares.values()):
            handle.write(f'fix_spare_used {{{cell}}}\n')
        for cell, nets in clock_choices:
            handle.write(f'fix_clock_candidates {{{escaped(cell)}}} {" ".join("{" + net + "}" for net in nets)}\n')
        for cell, previous, follower in stitched:
            handle.write(f'fix_scan_segment {{{escaped(cell)}}} {{{previous}}} {{{escaped(follower)}}}\n')
    masters = defaultdict(int)
    for info in new_cells.values():
        masters[info['master']] += 1
    report.append(f'{len(new_cells)} new cells ({len(new_registers)} flops), {len(used_spares)} spares used, '
                  f'{len(connections) + len(reconnections)} pin connections, {len(reconnections)} start pins moved')
    report.append('new cells by master: ' + ', '.join(f'{m} {n}' for m, n in sorted(masters.items())))
    with open(arguments.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report[:3] + report[-4:]))
    if mismatches:
        sys.exit('fix_patch: the patched start differs from the new netlist')


if __name__ == '__main__':
    main()
