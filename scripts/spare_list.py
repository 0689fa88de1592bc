#!/usr/bin/env python3
"""Spare cells of the finished block: instance, master, place and the gated region that clocks its group."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from targets import CheckError, clock_cell, plain, read_components, read_netlist  # noqa: E402

SPARE = re.compile(r'spare_(\d+)_(\w+)$')
GATE = re.compile(r'u_clocking/u_gate_(\w+)/u_cell$')


# Master and place of each spare component, in um
def read_places(path):
    places = {}
    _, masters = read_components(path, places)
    spares = {}
    for name, master in masters.items():
        if SPARE.match(plain(name)):
            if name not in places:
                raise CheckError('%s is not placed' % plain(name))
            spares[plain(name)] = (master, *places[name])
    return spares


# The regional gate above a flop's clock pin, through the tree's buffers and inverters
def region_of(flop, instances, drivers):
    net = instances[flop][1].get('CLK')
    for _ in range(100):
        if net not in drivers:
            break
        name = drivers[net]
        match = GATE.search(name)
        if match:
            return match.group(1)
        master, pins = instances[name]
        net = pins.get(clock_cell(master)[1])
    raise CheckError('the clock of %s comes from no regional gate' % flop)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        places = read_places(args.def_file)
        if not places:
            raise CheckError('%s holds no spare cells' % args.def_file)
        instances, drivers, _ = read_netlist(args.netlist)
        groups = {}
        for name, (master, _, _) in places.items():
            if name not in instances:
                raise CheckError('%s is in the DEF but not in the netlist' % name)
            if 'CLK' in instances[name][1]:
                groups[SPARE.match(name).group(1)] = region_of(name, instances, drivers)
        # A spare is in use once a metal change has taken an input off its group's tie or given its output a load.
        ties = {SPARE.match(name).group(1): instances[name][1].get('L') for name in places
                if SPARE.match(name).group(2) == 'tie'}
        used = set()
        for name in places:
            group, index = SPARE.match(name).groups()
            if index == 'tie':
                continue
            for pin, net in instances[name][1].items():
                if pin in ('Y', 'QN'):
                    if net:
                        used.add(name)
                elif pin != 'CLK' and net != ties.get(group):
                    used.add(name)
        rows = []
        def order(name):
            group, index = SPARE.match(name).groups()
            return int(group), int(index) if index.isdigit() else -1

        for name in sorted(places, key=order):
            master, x, y = places[name]
            group = SPARE.match(name).group(1)
            if group not in groups:
                raise CheckError('spare group %s has no flop' % group)
            row = '%-16s %-24s %9.3f %9.3f  %s' % (name, master, x, y, groups[group])
            rows.append(row + ('  used, group %s' % group if name in used else ''))
    except CheckError as error:
        print('FAIL spare list: %s' % error)
        return 1
    with open(args.out, 'w') as handle:
        handle.write('# Spare cells: instance, master, lower left corner in um, region of the group\'s clock%s\n'
                     % (', and the group of each spare that a metal change uses' if used else ''))
        handle.write('\n'.join(rows) + '\n')
    print('spare list: %d cells in %d groups, %d of them used, written to %s' % (len(rows), len(groups), len(used),
                                                                              args.out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
