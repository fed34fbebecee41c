#!/usr/bin/env python3
"""List the nets and cells that a revision rewired, by comparing its DEF with the base DEF.

A net is listed when it holds a pin that it did not hold in the base, and a cell when it is new
or one of its pins moved to another net. The lists feed scripts/layout_marks.tcl.
"""
import argparse
import re
import sys

CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def read_connections(path):
    nets = {}
    cells = set()
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ('COMPONENTS', 'NETS') and section is None:
                section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == 'COMPONENTS' and words[0] == '-':
                cells.add(unescape(words[1]))
            if section != 'NETS':
                continue
            if words[0] == '-':
                name = unescape(words[1])
                nets[name] = set()
                line = line.split(None, 2)[2] if len(words) > 2 else ''
            if name is None:
                continue

            # connections come before the first property, routing after it
            head = line.split('+', 1)[0].split(';', 1)[0]
            for instance, pin in CONNECTION.findall(head):
                nets[name].add((unescape(instance), unescape(pin)))
            if '+' in line or ';' in line:
                name = None
    if not nets:
        sys.exit(f'def_changes: no nets read from {path}')
    return nets, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--base', required=True, help='DEF of the base revision')
    parser.add_argument('--revised', required=True, help='DEF of the revision')
    parser.add_argument('--nets', required=True, help='list of rewired nets to write')
    parser.add_argument('--cells', required=True, help='list of new or rewired cells to write')
    args = parser.parse_args()

    base_nets, base_cells = read_connections(args.base)
    revised_nets, revised_cells = read_connections(args.revised)

    base_pin_net = {pin: net for net, pins in base_nets.items() for pin in pins}
    revised_pin_net = {pin: net for net, pins in revised_nets.items() for pin in pins}

    rewired_nets = sorted(net for net, pins in revised_nets.items()
                          if pins - base_nets.get(net, set()))
    moved_pins = {pin for pin in set(base_pin_net) | set(revised_pin_net)
                  if pin[0] != 'PIN' and base_pin_net.get(pin) != revised_pin_net.get(pin)}
    rewired_cells = sorted((revised_cells - base_cells)
                           | {instance for instance, _ in moved_pins if instance in revised_cells})
    shrunk = sum(1 for net, pins in base_nets.items()
                 if net in revised_nets and base_nets[net] - revised_nets[net]
                 and net not in rewired_nets)

    if not rewired_nets and not rewired_cells:
        sys.exit('def_changes: the two DEFs connect the same pins')
    with open(args.nets, 'w') as handle:
        handle.writelines(f'{net}\n' for net in rewired_nets)
    with open(args.cells, 'w') as handle:
        handle.writelines(f'{cell}\n' for cell in rewired_cells)
    print(f'def_changes: {len(rewired_nets)} nets with new pins, {len(rewired_cells)} cells new or '
          f'rewired, {len(revised_cells - base_cells)} of them new, {shrunk} nets that only lost pins')


if __name__ == '__main__':
    main()
