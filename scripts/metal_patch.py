#!/usr/bin/env python3
"""Map the metal revision's logic onto the spare cells of a routed base netlist.

The nets that the change reads are found by their function over named registers and ports,
not by their names, so the script serves any layout of the same RTL. It writes the pin
connections for the layout script and a report of every choice.
"""
import argparse
import math
import re
import sys
from collections import defaultdict

FANOUT_LIMIT = 8


def parse_liberty(path):
    functions = {}
    inputs = {}
    cell = pin = direction = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell, cell_depth = match.group(1), depth
                inputs[cell] = []
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match and cell:
                pin, pin_depth, direction = match.group(1), depth, None
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin:
                direction = match.group(1)
                if direction == 'input':
                    inputs[cell].append(pin)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin and direction == 'output':
                functions[(cell, pin)] = match.group(1)
            depth += line.count('{') - line.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return functions, inputs


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.replace('\\', '').strip()


def parse_netlist(path):
    text = open(path).read()
    body = text[text.index(');') + 2:]
    instances = {}
    ports = {}
    for match in re.finditer(r'^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?([^;]+);', body, re.M):
        for name in match.group(3).split(','):
            ports[clean(name)] = match.group(1)
    assigns = []
    for match in re.finditer(r'^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;', body, re.M):
        assigns.append((clean(match.group(1)), clean(match.group(2))))
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(((?:\\\S+\s)|[^()]*)\)', pins):
            if net.strip():
                connections[pin] = clean(net)
        instances[clean(name)] = (master, connections)
    return instances, ports, assigns


def parse_def_locations(path):
    locations = {}
    units = 1000
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            if line.startswith('COMPONENTS'):
                in_components = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if in_components:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    name = match.group(1).replace('\\', '')
                    locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


def to_python(expression):
    expression = expression.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    return re.sub(r'(?<![\w])([A-Z][A-Z0-9_]*)(?![\w])', r'v["\1"]', expression).strip()


class Netlist:
    def __init__(self, netlist, liberties, def_path):
        self.functions, self.cell_inputs = {}, {}
        for liberty in liberties:
            functions, inputs = parse_liberty(liberty)
            self.functions.update(functions)
            self.cell_inputs.update(inputs)
        self.instances, self.ports, assigns = parse_netlist(netlist)
        self.locations = parse_def_locations(def_path)
        self.driver = {}
        self.loads = defaultdict(list)
        self.compiled = {}
        for name, (master, pins) in self.instances.items():
            if master not in self.cell_inputs:
                sys.exit(f'metal_patch: no Liberty view of {master}')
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
        self.support_memo = {}

    def is_leaf(self, net):
        if net not in self.driver:
            return True
        name, pin = self.driver[net]
        if name == 'PIN':
            return True
        if name == 'ASSIGN':
            return False
        master = self.instances[name][0]
        function = self.functions.get((master, pin))
        return function is None or 'IQ' in function

    def leaf_name(self, net):
        if net not in self.driver:
            return 'UNDRIVEN:' + net
        name, pin = self.driver[net]
        if name == 'PIN':
            return pin
        register = name.split('$')[0]
        # a register that resets to 1 is kept inverted in a flop that resets to 0
        inverted = re.search(r'\$_(DFF|DFFE|ALDFF)\w*?_[PN][PN]1', name) is not None
        if (pin in ('Q_N', 'QN')) != inverted:
            return register + '~'
        return register

    def support(self, net, limit=14):
        if net in self.support_memo:
            return self.support_memo[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.support_memo:
                continue
            if self.is_leaf(current):
                master = self.instances.get(self.driver.get(current, ('', ''))[0], ('',))[0]
                if master.startswith('sg13g2_tie'):
                    self.support_memo[current] = frozenset()
                else:
                    self.support_memo[current] = frozenset([self.leaf_name(current).rstrip('~')])
                continue
            sources = self.sources(current)
            if not expanded:
                stack.append((current, True))
                stack.extend((source, False) for source in sources if source not in self.support_memo)
                continue
            total = set()
            for source in sources:
                part = self.support_memo.get(source)
                if part is None:
                    total = None
                    break
                total |= part
                if len(total) > limit:
                    total = None
                    break
            self.support_memo[current] = frozenset(total) if total is not None else None
        return self.support_memo[net]

    def sources(self, net):
        name, pin = self.driver[net]
        if name == 'ASSIGN':
            return [pin]
        master, pins = self.instances[name]
        return [pins[p] for p in self.cell_inputs[master] if p in pins]

    def evaluate(self, net, values, memo):
        if net in memo:
            return memo[net]
        if self.is_leaf(net):
            driver = self.driver.get(net, ('', ''))
            master = self.instances.get(driver[0], ('',))[0]
            if master == 'sg13g2_tiehi':
                result = values['ONES']
            elif master == 'sg13g2_tielo':
                result = 0
            else:
                leaf = self.leaf_name(net)
                result = values[leaf.rstrip('~')]
                if leaf.endswith('~'):
                    result = values['ONES'] & ~result
            memo[net] = result
            return result
        name, pin = self.driver[net]
        if name == 'ASSIGN':
            result = self.evaluate(pin, values, memo)
        else:
            master, pins = self.instances[name]
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(to_python(self.functions[key]), key[0], 'eval')
            inputs = {p: self.evaluate(pins[p], values, memo) for p in self.cell_inputs[master] if p in pins}
            result = eval(self.compiled[key], {}, {'v': inputs}) & values['ONES']
        memo[net] = result
        return result

    def truth_table(self, net, leaves):
        size = 1 << len(leaves)
        values = {'ONES': (1 << size) - 1}
        for index, leaf in enumerate(leaves):
            pattern = 0
            for row in range(size):
                if row >> index & 1:
                    pattern |= 1 << row
            values[leaf] = pattern
        return self.evaluate(net, values, {})

    def table_of(self, leaves, function):
        size = 1 << len(leaves)
        result = 0
        for row in range(size):
            bits = {leaf: (row >> index) & 1 for index, leaf in enumerate(leaves)}
            if function(bits):
                result |= 1 << row
        return result

    def find(self, leaves, function):
        leaves = sorted(leaves)
        wanted = self.table_of(leaves, function)
        found = []
        for net in list(self.driver):
            support = self.support(net)
            if not support or not support <= set(leaves) or not support:
                continue
            if self.truth_table(net, leaves) == wanted:
                found.append(net)
        return found

    def location(self, name):
        return self.locations.get(name)

    def pins_of(self, net):
        points = []
        for name, _ in self.loads.get(net, []) + ([self.driver[net]] if net in self.driver else []):
            if name in ('PIN', 'ASSIGN'):
                continue
            point = self.location(name)
            if point:
                points.append(point)
        return points

    def distance(self, net, point):
        points = self.pins_of(net)
        if not points:
            return math.inf
        return min(abs(x - point[0]) + abs(y - point[1]) for x, y in points)

    def register_net(self, register, pin='Q'):
        for name, (master, pins) in self.instances.items():
            if name.split('$')[0] == register and pin in pins:
                return pins[pin]
        sys.exit(f'metal_patch: register {register} not found')

    def register_location(self, register):
        for name in self.instances:
            if name.split('$')[0] == register:
                return self.location(name)
        sys.exit(f'metal_patch: register {register} not found')


def centroid(points):
    points = [p for p in points if p]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    design = Netlist(args.netlist, args.liberty, args.def_path)
    report = []
    used_loads = defaultdict(int)

    def choose(role, candidates, point, new_loads=1):
        ranked = sorted(candidates, key=lambda net: design.distance(net, point))
        for net in ranked:
            loads = len(design.loads.get(net, [])) + used_loads[net]
            if loads + new_loads <= FANOUT_LIMIT:
                used_loads[net] += new_loads
                report.append(f'{role:24s} {net}  ({loads} loads, {design.distance(net, point):.1f} um)')
                return net
        sys.exit(f'metal_patch: no net for {role} with room for a load among {len(candidates)} candidates')

    def equivalents(net):
        support = design.support(net)
        if support is not None and not support:
            tie = design.instances[design.driver[net][0]][0]
            return [other for other, (name, _) in design.driver.items()
                    if name in design.instances and design.instances[name][0] == tie]
        leaves = sorted(support)
        table = design.truth_table(net, leaves)
        return [other for other in design.driver
                if design.support(other) == support and design.truth_table(other, leaves) == table]

    def register_signal(register, point, role):
        true_nets = design.find([register], lambda b: b[register])
        if any(len(design.loads.get(net, [])) + used_loads[net] < FANOUT_LIMIT for net in true_nets):
            return choose(role, true_nets, point)
        complement = choose(role + ' complement', design.find([register], lambda b: not b[register]), point)
        inverter = spare('sg13g2_inv_4', point, role + ' inverter')
        net = 'metal_' + re.sub(r'\W+', '_', register)
        extra_connections.extend([(inverter, 'A', complement), (inverter, 'Y', net)])
        extra_cells.append(inverter)
        return net

    def clock_leaves(reference):
        return [net for net in equivalents(reference)
                if any(design.instances[name][0].startswith(('sg13g2_sdf', 'sg13g2_df'))
                       for name, pin in design.loads.get(net, []) if name not in ('PIN', 'ASSIGN'))]

    # spares that are still tied
    spares = defaultdict(list)
    for name, (master, pins) in design.instances.items():
        if not name.startswith('spare_c') or master.startswith('sg13g2_tie'):
            continue
        tied = all(design.instances.get(design.driver.get(pins.get(pin), ('', ''))[0], ('',))[0] == 'sg13g2_tielo'
                   for pin in design.cell_inputs[master])
        outputs_open = all(not design.loads.get(net) for pin, net in pins.items()
                           if pin not in design.cell_inputs[master])
        if tied and outputs_open and design.location(name):
            spares[master].append(name)
    if not spares:
        sys.exit('metal_patch: the netlist has no free spare cells')
    taken = set()
    extra_connections = []
    extra_cells = []

    def spare(master, point, role):
        free = [name for name in spares.get(master, []) if name not in taken]
        if not free:
            sys.exit(f'metal_patch: no free {master} for {role}')
        best = min(free, key=lambda name: abs(design.location(name)[0] - point[0]) +
                   abs(design.location(name)[1] - point[1]))
        taken.add(best)
        x, y = design.location(best)
        report.append(f'{role:24s} {best} ({master}) at {x:.1f} {y:.1f}')
        return best

    # the registers and nets that the change reads
    owed = [f'u_read.beats_owed[{i}]' for i in range(10)]
    phase = ['u_regs.phase_valid', 'u_regs.phase_write'] + [f'u_regs.phase_offset[{i}]' for i in (5, 6, 7)] + \
        [f'u_regs.phase_size[{i}]' for i in range(3)]

    def read_phase(b):
        legal = not b['u_regs.phase_size[2]'] and not (b['u_regs.phase_size[1]'] and b['u_regs.phase_size[0]'])
        mapped = not (b['u_regs.phase_offset[5]'] or b['u_regs.phase_offset[6]'] or b['u_regs.phase_offset[7]'])
        return b['u_regs.phase_valid'] and not b['u_regs.phase_write'] and mapped and legal

    core_point = centroid([design.register_location(r) for r in
                           ('u_read.axi_rready', 'u_scoreboard.response_valid', 'u_scoreboard.empty', owed[0])])
    regs_point = centroid([design.register_location(r) for r in
                           ('u_regs.phase_offset[2]', 'u_regs.status_mirror[0]', 'u_regs.status_snapshot[0]')])
    report.append(f'core anchor {core_point[0]:.1f} {core_point[1]:.1f}, register anchor {regs_point[0]:.1f} {regs_point[1]:.1f}')

    # core side: the sticky flag
    core = {}
    beat_point = design.register_location('u_read.axi_rready')
    response_point = centroid([design.register_location(r) for r in ('u_scoreboard.response_valid', 'u_scoreboard.empty')])
    for role, master, point in (('beat_nand', 'sg13g2_nand2_2', beat_point),
                                ('response_nand', 'sg13g2_nand2_2', response_point),
                                ('stray', 'sg13g2_o21ai_1', core_point), ('flag_next', 'sg13g2_mux2_2', core_point),
                                ('flag', 'sg13g2_dfrbp_1', core_point), ('flag_buffer', 'sg13g2_buf_8', core_point)):
        core[role] = spare(master, point, role)
    point = design.location(core['beat_nand'])
    rvalid = choose('axi_rvalid', equivalents('axi_rvalid'), point)
    rready = register_signal('u_read.axi_rready', point, 'axi_rready')
    point = design.location(core['stray'])
    owed_nonzero = choose('beats owed nonzero', design.find(owed, lambda b: any(b[r] for r in owed)), point)
    point = design.location(core['response_nand'])
    response_valid = register_signal('u_scoreboard.response_valid', point, 'response_valid')
    empty = register_signal('u_scoreboard.empty', point, 'scoreboard empty')
    flag_point = design.location(core['flag'])
    core_clock = choose('clk_core leaf', clock_leaves(design.register_net('u_regs.flag_berr', 'CLK')), flag_point)
    core_reset = choose('core reset', equivalents(design.register_net('u_regs.flag_berr', 'RESET_B')), flag_point)

    # fabric side: snapshot and mirror bits, and the read data
    regs = {}
    for role, master in (('snapshot', 'sg13g2_dfrbp_1'), ('mirror', 'sg13g2_dfrbp_1'),
                         ('status_select', 'sg13g2_nor3_2'), ('status_term', 'sg13g2_nand3_1'),
                         ('status_old', 'sg13g2_inv_4'), ('status_new', 'sg13g2_nand2_2'),
                         ('id_select', 'sg13g2_nand3_1'), ('id_old', 'sg13g2_inv_4'), ('id_new', 'sg13g2_o21ai_1')):
        regs[role] = spare(master, regs_point, role)
    snapshot_point = design.location(regs['snapshot'])
    mirror_point = design.location(regs['mirror'])
    snapshot_clock = choose('snapshot gated clock',
                            clock_leaves(design.register_net('u_regs.status_snapshot[0]', 'CLK')), snapshot_point)
    # the snapshot has no reset: a spare inverter on its own tie cell holds RESET_B high, since the
    # shared tie-high cells near the register unit have no room for a ninth load
    snapshot_high = spare('sg13g2_inv_4', snapshot_point, 'snapshot reset high')
    mirror_clock = choose('mirror gated clock',
                          clock_leaves(design.register_net('u_regs.status_mirror[0]', 'CLK')), mirror_point)
    fabric_reset = choose('fabric reset', equivalents(design.register_net('u_regs.status_mirror[0]', 'RESET_B')),
                          mirror_point)
    select_point = design.location(regs['status_select'])
    # the STATUS and ID terms each take their own copy where one net has no room for both loads
    not_read_phase_nets = design.find(phase, lambda b: not read_phase(b))
    status_offsets = {i: register_signal(f'u_regs.phase_offset[{i}]', select_point, f'phase_offset[{i}] status')
                      for i in (2, 3, 4)}
    status_not_read_phase = choose('not read phase status', not_read_phase_nets, select_point)
    id_point = design.location(regs['id_select'])
    id_offsets = {i: register_signal(f'u_regs.phase_offset[{i}]', id_point, f'phase_offset[{i}] id') for i in (2, 3, 4)}
    id_not_read_phase = choose('not read phase id', not_read_phase_nets, id_point)

    # the flag crosses the die from the read unit to the register unit, so a second buffer halfway splits the wire
    repeater = spare('sg13g2_buf_8', centroid([core_point, regs_point]), 'flag_repeater')

    # logic outputs ahead of the port buffers of ahb_hrdata[4] and [0]
    def logic_output(port):
        net = port
        while True:
            name, pin = design.driver[net]
            if name == 'ASSIGN':
                net = pin
                continue
            master, pins = design.instances[name]
            if re.match(r'sg13g2_buf_\d+$', master):
                net = pins['A']
                continue
            return name, pin, net

    status_gate, status_pin, status_net = logic_output('ahb_hrdata[4]')
    id_gate, id_pin, id_net = logic_output('ahb_hrdata[0]')
    report.append(f'ahb_hrdata[4] logic       {status_gate}/{status_pin} on {status_net}')
    report.append(f'ahb_hrdata[0] logic       {id_gate}/{id_pin} on {id_net}')

    connections = [
        (core['beat_nand'], 'A', rvalid), (core['beat_nand'], 'B', rready), (core['beat_nand'], 'Y', 'metal_beat_taken_n'),
        (core['response_nand'], 'A', response_valid), (core['response_nand'], 'B', empty),
        (core['response_nand'], 'Y', 'metal_stray_response_n'),
        (core['stray'], 'A1', 'metal_beat_taken_n'), (core['stray'], 'A2', owed_nonzero),
        (core['stray'], 'B1', 'metal_stray_response_n'), (core['stray'], 'Y', 'metal_stray'),
        (core['flag_next'], 'A0', 'metal_stray'), (core['flag_next'], 'A1', 'u_regs.flag_stray'),
        (core['flag_next'], 'S', 'u_regs.flag_stray'), (core['flag_next'], 'X', 'metal_flag_next'),
        (core['flag'], 'D', 'metal_flag_next'), (core['flag'], 'CLK', core_clock), (core['flag'], 'RESET_B', core_reset),
        (core['flag'], 'Q', 'u_regs.flag_stray'),
        (core['flag_buffer'], 'A', 'u_regs.flag_stray'), (core['flag_buffer'], 'X', 'metal_flag_stray_near'),
        (repeater, 'A', 'metal_flag_stray_near'), (repeater, 'X', 'metal_flag_stray_far'),
        (regs['snapshot'], 'D', 'metal_flag_stray_far'), (regs['snapshot'], 'CLK', snapshot_clock),
        (snapshot_high, 'Y', 'metal_snapshot_reset_high'), (regs['snapshot'], 'RESET_B', 'metal_snapshot_reset_high'), (regs['snapshot'], 'Q', 'u_regs.status_snapshot[68]'),
        (regs['mirror'], 'D', 'u_regs.status_snapshot[68]'), (regs['mirror'], 'CLK', mirror_clock),
        (regs['mirror'], 'RESET_B', fabric_reset), (regs['mirror'], 'Q', 'u_regs.status_mirror[68]'),
        (regs['status_select'], 'A', status_not_read_phase), (regs['status_select'], 'B', status_offsets[4]),
        (regs['status_select'], 'C', status_offsets[2]), (regs['status_select'], 'Y', 'metal_status_select'),
        (regs['status_term'], 'A', 'metal_status_select'), (regs['status_term'], 'B', status_offsets[3]),
        (regs['status_term'], 'C', 'u_regs.status_mirror[68]'), (regs['status_term'], 'Y', 'metal_status_term_n'),
        (status_gate, status_pin, 'metal_status_old'),
        (regs['status_old'], 'A', 'metal_status_old'), (regs['status_old'], 'Y', 'metal_status_old_n'),
        (regs['status_new'], 'A', 'metal_status_old_n'), (regs['status_new'], 'B', 'metal_status_term_n'),
        (regs['status_new'], 'Y', status_net),
        (regs['id_select'], 'A', id_offsets[4]), (regs['id_select'], 'B', id_offsets[3]),
        (regs['id_select'], 'C', id_offsets[2]),
        (regs['id_select'], 'Y', 'metal_id_select_n'),
        (id_gate, id_pin, 'metal_id_old'),
        (regs['id_old'], 'A', 'metal_id_old'), (regs['id_old'], 'Y', 'metal_id_old_n'),
        (regs['id_new'], 'A1', 'metal_id_select_n'), (regs['id_new'], 'A2', id_not_read_phase),
        (regs['id_new'], 'B1', 'metal_id_old_n'), (regs['id_new'], 'Y', id_net),
    ]

    connections += extra_connections

    # every input of a used spare must get a net, or it would stay tied
    for name in list(core.values()) + list(regs.values()) + [repeater, snapshot_high] + extra_cells:
        master = design.instances[name][0]
        given = {pin for inst, pin, _ in connections if inst == name}
        missing = set(design.cell_inputs[master]) - given
        if missing and name != snapshot_high:
            sys.exit(f'metal_patch: {name} inputs {sorted(missing)} left tied')

    with open(args.out, 'w') as handle:
        for inst, pin, net in connections:
            handle.write(f'metal_connect {{{inst}}} {pin} {{{net}}}\n')
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
        handle.write(f'{len(connections)} pin connections, {len(core) + len(regs) + 2 + len(extra_cells)} spare cells used\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
