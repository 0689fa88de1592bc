#!/usr/bin/env python3
"""Targets that sign-off does not measure: SLVT share, utilization and scan chains of the finished block."""

import argparse
import os
import re
import subprocess
import sys

SETTINGS = ('vt_tags', 'macro_masters', 'cell_lef_pattern', 'macro_lef_pattern', 'core_margin', 'utilization_band',
            'scan_chain_limit')

# Taps, fill and decaps
PHYSICAL = ('CORE SPACER', 'CORE WELLTAP', 'ENDCAP')

# Spare cells, as the placement stage names them
SPARE = re.compile(r'spare_\d+_\w+')


class CheckError(Exception):
    pass


# The layout settings as Tcl leaves them, each a list of words
def read_settings(path):
    if not os.path.exists(path):
        raise CheckError('%s is missing' % path)
    script = 'source %s\nforeach name {%s} {puts "$name [join [set $name]]"}\n' % (path, ' '.join(SETTINGS))
    run = subprocess.run(['tclsh'], input=script, capture_output=True, text=True)
    if run.returncode:
        raise CheckError('%s: %s' % (path, run.stderr.strip()))
    return {line.split()[0]: line.split()[1:] for line in run.stdout.splitlines() if line.strip()}


# Class and size of each master
def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError('%s is missing' % path)
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = masters.setdefault(words[1], {'class': None, 'size': None})
            elif macro and words[:1] == ['CLASS'] and macro['class'] is None:
                macro['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif macro and words[:1] == ['SIZE']:
                macro['size'] = (float(words[1]), float(words[3]))
    return masters


# Instance names with the hierarchy written as /, as the chain report has them
def plain(name):
    return name.replace('\\/', '/').replace('\\', '').replace('.', '/')


# Output pin and the input that a clock passes through, for buffers, inverters and clock gates
CLOCK_CELLS = {'BUF': ('Y', 'A'), 'HB': ('Y', 'A'), 'INV': ('Y', 'A'), 'CKINV': ('Y', 'A'), 'ICG': ('GCLK', 'CLK')}


def clock_cell(master):
    return next((pins for prefix, pins in CLOCK_CELLS.items() if master.startswith(prefix)), None)


# Die and the master of each component, read no further than the end of COMPONENTS; PLACES, where given, gets the
# lower left corner of each placed component in um
def read_components(path, places=None):
    if not os.path.exists(path):
        raise CheckError('%s is missing' % path)
    scale = 1000.0
    die = None
    masters = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == 'UNITS':
                    scale = float(words[3])
                elif words[0] == 'DIEAREA':
                    numbers = [float(w) / scale for w in words if re.fullmatch(r'-?\d+', w)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == 'COMPONENTS':
                    inside = True
                continue
            if words[:2] == ['END', 'COMPONENTS']:
                break
            statement += words
            if statement[-1] == ';':
                if statement[0] == '-':
                    masters[statement[1]] = statement[2]
                    if places is not None and '(' in statement:
                        at = statement.index('(')
                        places[statement[1]] = (float(statement[at + 1]) / scale, float(statement[at + 2]) / scale)
                statement = []
        else:
            raise CheckError('%s ends before END COMPONENTS' % path)
    if die is None:
        raise CheckError('%s has no DIEAREA' % path)
    return die, masters


# Instances and their connections, the drivers of clock nets and the input ports
def read_netlist(path):
    if not os.path.exists(path):
        raise CheckError('%s is missing' % path)
    text = open(path).read()
    inputs = set(re.findall(r'^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;', text, re.M))
    instances = {}
    drivers = {}
    for master, name, body in re.findall(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        if master == 'module':
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        instances[plain(name)] = (master, pins)
        through = clock_cell(master)
        if through and through[0] in pins:
            drivers[pins[through[0]]] = plain(name)
    if not instances:
        raise CheckError('%s holds no instances' % path)
    return instances, drivers, inputs


class Targets:
    def __init__(self, settings, masters):
        self.settings = settings
        self.masters = masters
        self.failed = 0

    def result(self, ok, name, detail):
        print('%s %s: %s' % ('PASS' if ok else 'FAIL', name, detail))
        self.failed += not ok

    def kind(self, master):
        if master not in self.masters:
            raise CheckError('no LEF for master %s' % master)
        if self.masters[master]['class'] == 'BLOCK':
            return 'macro'
        if self.masters[master]['class'].startswith(PHYSICAL):
            return 'physical'
        return 'cell'

    # Standard cells and macros over the core, taps and fill left out
    def utilization(self, path):
        die, components = read_components(path)
        margin = float(self.settings['core_margin'][0])
        core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
        used = 0.0
        for master in components.values():
            if self.kind(master) != 'physical':
                width, height = self.masters[master]['size']
                used += width * height
        return 100.0 * used / core

    def check_utilization(self, floorplan, final):
        low, high = (float(word) for word in self.settings['utilization_band'])
        start = self.utilization(floorplan)
        self.result(low <= start <= high, 'utilization',
                    'floorplan %.2f%% of the core, band %.1f to %.1f%%' % (start, low, high))
        end = self.utilization(final)
        print('INFO utilization: %s %.2f%%, %+.2f points from the floorplan' % (final, end, end - start))

    # Spare cells are counted apart and left out of the share
    def check_slvt(self, final, limit):
        _, components = read_components(final)
        cells = [master for name, master in components.items() if self.kind(master) == 'cell'
                 and not SPARE.fullmatch(plain(name))]
        spares = sum(bool(SPARE.fullmatch(plain(name))) for name in components)
        slvt = sum(master.endswith('_SL') for master in cells)
        if not cells:
            raise CheckError('%s holds no standard cells' % final)
        share = 100.0 * slvt / len(cells)
        self.result(share <= limit, 'SLVT share', '%d of %d standard cells of the function (%.1f%%), limit %.0f%%'
                    % (slvt, len(cells), share, limit))
        if spares:
            print('INFO cells: %d of the function and %d spare' % (len(cells), spares))

    def check_chains(self, path, netlist):
        if not os.path.exists(path):
            raise CheckError('%s is missing' % path)
        instances, drivers, inputs = read_netlist(netlist)
        chains = []
        for line in open(path):
            words = line.split()
            if words and words[0] == 'chain' and len(words) == 6:
                chains.append((words[1], words[2], int(words[3]), []))
            elif len(words) == 1 and chains:
                chains[-1][3].append(words[0])
            elif words:
                raise CheckError('%s: line not understood: %s' % (path, line.strip()))
        if not chains:
            raise CheckError('%s lists no chains' % path)
        limit = int(self.settings['scan_chain_limit'][0])
        faults = []
        for index, clock, count, members in chains:
            if len(members) != count:
                faults.append('chain %s lists %d of %d flops' % (index, len(members), count))
            if len(members) > limit:
                faults.append('chain %s has %d flops, over %d' % (index, len(members), limit))
            roots = {self.clock_root(member, instances, drivers, inputs) for member in members}
            if roots != {clock}:
                faults.append('chain %s of %s holds flops of %s' % (index, clock, ', '.join(sorted(roots - {clock}))))
        longest = max(len(members) for *_, members in chains)
        self.result(not faults, 'scan chains', '; '.join(faults[:6]) if faults else
                    '%d chains, longest %d flops, limit %d, one clock each' % (len(chains), longest, limit))

    # Clock port of a flop, back through buffers, inverters and clock gates
    def clock_root(self, flop, instances, drivers, inputs):
        if flop not in instances:
            return 'no clock (%s is not in the netlist)' % flop
        net = instances[flop][1].get('CLK')
        for _ in range(100):
            if net in inputs:
                return net
            if net not in drivers:
                return 'no clock (%s)' % flop
            master, pins = instances[drivers[net]]
            net = pins.get(clock_cell(master)[1])
        return 'no clock (%s)' % flop


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--floorplan', required=True, help='DEF of the floorplan stage')
    parser.add_argument('--final', required=True, help='DEF of the finished block')
    parser.add_argument('--netlist', required=True, help='netlist of the finished block')
    parser.add_argument('--chains', required=True, help='chain report of the scan stage')
    parser.add_argument('--slvt-limit', type=float, required=True, help='largest share of SLVT cells, %%')
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        lefs = [settings['cell_lef_pattern'][0] % tag for tag in settings['vt_tags']]
        lefs += [settings['macro_lef_pattern'][0] % master for master in settings['macro_masters']]
        targets = Targets(settings, read_lef(lefs))
    except (CheckError, KeyError, ValueError, OSError) as error:
        print('FAIL input: %s' % error)
        return 1
    checks = [(targets.check_slvt, args.final, args.slvt_limit),
              (targets.check_utilization, args.floorplan, args.final),
              (targets.check_chains, args.chains, args.netlist)]
    for check, *inputs in checks:
        try:
            check(*inputs)
        except (CheckError, KeyError, ValueError, IndexError, TypeError, AttributeError, OSError) as error:
            targets.result(False, check.__name__[6:], 'could not run: %s' % error)
    print('targets: %d of %d failed' % (targets.failed, len(checks)))
    return 1 if targets.failed else 0


if __name__ == '__main__':
    sys.exit(main())
