#!/usr/bin/env python3
"""Holds a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import subprocess
import re
import sys
import tomllib
from collections import defaultdict


REPEATER = r'(BUF|INV|CKINV|HB)'


class CheckError(Exception):
    pass


# Settings: the subset of Tcl that flow/settings.tcl uses

def tcl_words(text):
    words = []
    i = 0
    while i < len(text):
        if text[i].isspace():
            i += 1
        elif text[i] == '{':
            depth = 0
            start = i
            while i < len(text):
                if text[i] == '{':
                    depth += 1
                elif text[i] == '}':
                    depth -= 1
                    if depth == 0:
                        break
                i += 1
            if depth:
                raise CheckError('unbalanced braces in: ' + text[:60])
            words.append(text[start + 1:i])
            i += 1
        elif text[i] == '"':
            end = text.index('"', i + 1)
            words.append(text[i + 1:end])
            i = end + 1
        else:
            start = i
            while i < len(text) and not text[i].isspace():
                i += 1
            words.append(text[start:i])
    return words


def read_settings(path):
    # The settings are Tcl, so Tcl reads them; each value comes back with its length
    if not os.path.exists(path):
        raise CheckError('settings file missing: ' + path)
    script = ('source {%s}\n'
              'foreach name [lsort [info globals]] {\n'
              '    if {$name in {env tcl_platform errorInfo errorCode auto_path auto_index tcl_interactive'
              ' tcl_library tcl_patchLevel tcl_version tcl_pkgPath argv argv0 argc} || ![info exists ::$name]'
              ' || [array exists ::$name]} continue\n'
              '    set value [set ::$name]\n'
              '    puts -nonewline "$name [string length $value]\\n$value\\n"\n'
              '}\n') % path
    run = subprocess.run(['tclsh'], input=script, capture_output=True, text=True)
    if run.returncode:
        raise CheckError('settings not read: ' + run.stderr.strip()[:200])
    values = {}
    text = run.stdout
    position = 0
    while position < len(text):
        header_end = text.index('\n', position)
        name, length = text[position:header_end].split(' ')
        start = header_end + 1
        values[name] = text[start:start + int(length)]
        position = start + int(length) + 1
    return values


def number_list(text):
    return [float(word) for word in tcl_words(text)]


# LEF: class, size and pin directions of each master

def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError('LEF file missing: ' + path)
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = {'class': None, 'size': None, 'pins': {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == 'CLASS' and pin is None and macro['class'] is None:
                macro['class'] = words[1]
            elif words[0] == 'SIZE':
                macro['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
                macro['pins'][pin] = 'INOUT'
            elif words[0] == 'DIRECTION' and pin is not None:
                macro['pins'][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif macro is not None and words[1] in masters and masters[words[1]] is macro:
                    macro = None
    return masters


# DEF: outline, rows, components, pins, blockages and nets

def def_statements(path):
    if not os.path.exists(path):
        raise CheckError('DEF file missing: ' + path)
    tokens = open(path).read().split()
    section = None
    statement = []
    for token in tokens:
        if section is None:
            statement.append(token)
            if token == ';':
                yield None, statement
                statement = []
            elif len(statement) == 1 and token in ('COMPONENTS', 'PINS', 'BLOCKAGES', 'NETS', 'SPECIALNETS', 'VIAS',
                                                    'NONDEFAULTRULES', 'REGIONS', 'GROUPS', 'SCANCHAINS', 'FILLS'):
                section = token
                statement = []
        else:
            if token == 'END' and not statement:
                section = 'END'
                continue
            if section == 'END':
                section = None
                statement = []
                continue
            statement.append(token)
            if token == ';':
                if statement[0] == '-':
                    yield section, statement
                statement = []


class Design:
    def __init__(self, path, masters):
        self.path = path
        self.scale = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.pin_nets = defaultdict(dict)
        self.wire_layers = set()
        self.masters = masters
        for section, words in def_statements(path):
            if section is None:
                self.header(words)
            elif section == 'COMPONENTS':
                self.component(words)
            elif section == 'PINS':
                self.pin(words)
            elif section == 'BLOCKAGES':
                self.blockage(words)
            elif section == 'NETS':
                self.net(words)
        if self.die is None:
            raise CheckError(path + ' has no DIEAREA')

    def um(self, value):
        return float(value) / self.scale

    def header(self, words):
        if words[0] == 'UNITS':
            self.scale = float(words[3])
        elif words[0] == 'DIEAREA':
            points = [self.um(w) for w in words if re.fullmatch(r'-?\d+', w)]
            xs, ys = points[0::2], points[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == 'ROW':
            self.rows.append(words)

    def component(self, words):
        name, master = words[1], words[2]
        place = None
        for i, word in enumerate(words):
            if word in ('PLACED', 'FIXED', 'FIRM', 'COVER'):
                place = (self.um(words[i + 2]), self.um(words[i + 3]), words[i + 5])
        self.components[name] = (master, place)

    def pin(self, words):
        name = words[1]
        info = {'layer': None, 'place': None, 'direction': None, 'net': None, 'use': 'SIGNAL'}
        for i, word in enumerate(words):
            if word == 'LAYER':
                info['layer'] = words[i + 1]
            elif word in ('PLACED', 'FIXED', 'COVER'):
                info['place'] = (self.um(words[i + 2]), self.um(words[i + 3]))
            elif word == 'DIRECTION':
                info['direction'] = words[i + 1]
            elif word == 'NET':
                info['net'] = words[i + 1]
            elif word == 'USE':
                info['use'] = words[i + 1]
        if info['use'] in ('POWER', 'GROUND'):
            return
        self.pins[name] = info

    def blockage(self, words):
        if words[1] != 'PLACEMENT':
            return
        soft = 'SOFT' in words or 'PARTIAL' in words
        numbers = [self.um(w) for w in words if re.fullmatch(r'-?\d+', w)]
        for i in range(0, len(numbers) - 3, 4):
            self.blockages.append((soft, tuple(numbers[i:i + 4])))

    def net(self, words):
        name = words[1]
        members = []
        i = 2
        while i < len(words) and words[i] != '+' and words[i] != ';':
            if words[i] == '(':
                members.append((words[i + 1], words[i + 2]))
                i += 4
            else:
                i += 1
        for i, word in enumerate(words):
            if word in ('ROUTED', 'NEW', 'FIXED', 'COVER', 'NOSHIELD') and i + 1 < len(words):
                self.wire_layers.add(words[i + 1])
        self.nets[name] = members
        for inst, pin in members:
            self.pin_nets[inst][pin] = name

    def master_of(self, inst):
        return self.components[inst][0]

    def is_macro(self, inst):
        master = self.masters.get(self.master_of(inst))
        return master is not None and master['class'] == 'BLOCK'

    def box(self, inst):
        master, place = self.components[inst]
        if place is None:
            raise CheckError('%s is not placed' % inst)
        width, height = self.masters[master]['size']
        if place[2] in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return (place[0], place[1], place[0] + width, place[1] + height)

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == 'PIN':
                if self.pins.get(pin, {}).get('direction') == 'INPUT':
                    return inst, pin
                continue
            master = self.masters.get(self.master_of(inst))
            if master and master['pins'].get(pin) == 'OUTPUT':
                return inst, pin
        return None


def plain(name):
    return name.replace('\\/', '/').replace('\\', '').replace('.', '/')


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def covers(outer, inner, slack=0.002):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def overlap(a, b, slack=0.002):
    return min(a[2], b[2]) - max(a[0], b[0]) > slack and min(a[3], b[3]) - max(a[1], b[1]) > slack


def format_box(box):
    return '(%s)' % ' '.join('%.3f' % value for value in box)


# Checks

class Checker:
    def __init__(self, settings, floorplan, placed, chains, top_layer):
        self.settings = settings
        self.top_layer = top_layer
        self.floorplan = floorplan
        self.placed = placed
        self.chain_file = chains
        self.passed = 0
        self.failed = 0

    def result(self, ok, name, detail):
        print('%s %s: %s' % ('PASS' if ok else 'FAIL', name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def core(self, design):
        margin = float(self.settings['core_margin'])
        x0, y0, x1, y1 = design.die
        return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)

    def facing(self, name):
        rules = tcl_words(self.settings['macro_facing'])
        for pattern, side in zip(rules[0::2], rules[1::2]):
            if fnmatch.fnmatchcase(plain(name), pattern):
                return side
        return None

    def macros(self, design, pattern='*'):
        return sorted(name for name in design.components
                      if design.is_macro(name) and fnmatch.fnmatchcase(plain(name), pattern))

    def check_utilization(self):
        design = self.floorplan
        tap = self.settings['tap_master']
        total = 0.0
        for name, (master, _) in design.components.items():
            if master == tap:
                continue
            if master not in design.masters:
                raise CheckError('no LEF for master %s' % master)
            width, height = design.masters[master]['size']
            total += width * height
        percent = 100.0 * total / area(self.core(design))
        low, high = number_list(self.settings['utilization_band'])
        self.result(low <= percent <= high, 'utilization',
                    'floorplan %.2f%% of the core, band %.1f to %.1f%%' % (percent, low, high))

        design = self.placed
        placed = sum(area(design.box(name)) for name in design.components
                     if design.components[name][1] is not None)
        print('INFO utilization: placed %.2f%% with taps, buffers and scan flops'
              % (100.0 * placed / area(self.core(design))))

    def check_outline(self):
        die = tuple(number_list(self.settings['die_area']))
        core = tuple(number_list(self.settings['core_area']))
        margin = float(self.settings['core_margin'])
        if len(die) != 4 or len(core) != 4:
            raise CheckError('die_area and core_area need four numbers each')
        faults = []
        for stage, design in (('floorplan', self.floorplan), ('placement', self.placed)):
            if any(abs(a - b) > 0.0005 for a, b in zip(design.die, die)):
                faults.append('%s die %s, settings %s' % (stage, format_box(design.die), format_box(die)))
        inset = tuple(value + sign * margin for value, sign in zip(die, (1, 1, -1, -1)))
        if any(abs(a - b) > 0.0005 for a, b in zip(core, inset)):
            faults.append('core %s is not the die less %.3f um' % (format_box(core), margin))
        width = die[2] - die[0]
        height = die[3] - die[1]
        self.result(not faults, 'outline', '; '.join(faults) if faults else
                    'die %.3f x %.3f um (%.0f um2), as the settings fix it' % (width, height, width * height))

    def check_keepouts(self):
        design = self.placed
        core = self.core(design)
        halo = float(self.settings['macro_halo'])
        keepout = float(self.settings['pin_keepout'])
        hard = [box for soft, box in design.blockages if not soft]
        soft = [box for soft, box in design.blockages if soft]
        missing = []
        for name in self.macros(design):
            x0, y0, x1, y1 = design.box(name)
            ring = (max(x0 - halo, core[0]), max(y0 - halo, core[1]), min(x1 + halo, core[2]), min(y1 + halo, core[3]))
            if not any(covers(box, ring) for box in hard):
                missing.append('%s halo' % plain(name))
            if self.facing(name) == 'west':
                strip = (max(ring[0] - keepout, core[0]), ring[1], ring[0], ring[3])
            else:
                strip = (ring[2], ring[1], min(ring[2] + keepout, core[2]), ring[3])
            if area(strip) > 0 and not any(covers(box, strip) for box in soft + hard):
                missing.append('%s pin keep-out' % plain(name))
        self.result(not missing, 'keep-outs',
                    'every macro has a %.2f um halo and a %.2f um pin keep-out' % (halo, keepout)
                    if not missing else ', '.join(missing[:6]))

        intruders = []
        for name, (master, place) in design.components.items():
            if place is None or design.is_macro(name):
                continue
            cell = design.box(name)
            if any(overlap(cell, box) for box in hard):
                intruders.append(plain(name))
        self.result(not intruders, 'halo clear',
                    'no cell in a hard halo' if not intruders else
                    '%d cells in hard halos, first %s' % (len(intruders), intruders[0]))

    def stretch(self, design, span, edge):
        x0, y0, x1, y1 = design.die
        low, high = (y0, y1) if edge in ('west', 'east') else (x0, x1)
        if span == 'middle':
            middle = (low + high) / 2
            return middle, middle
        words = tcl_words(span)
        if len(words) == 2 and all(re.fullmatch(r'[\d.]+', w) for w in words):
            start, end = (float(w) for w in words)
            return low + start * (high - low), low + end * (high - low)
        boxes = [design.box(name) for name in self.macros(design, span)]
        if not boxes:
            raise CheckError('no macro matches pin stretch %s' % span)
        if edge in ('west', 'east'):
            return min(b[1] for b in boxes), max(b[3] for b in boxes)
        return min(b[0] for b in boxes), max(b[2] for b in boxes)

    def check_pins(self):
        design = self.placed
        x0, y0, x1, y1 = design.die
        tolerance = float(self.settings['pin_tolerance'])
        grouped = set()
        faults = []
        for group in tcl_words(self.settings['pin_groups']):
            patterns, edge, layers, span = tcl_words(group)
            patterns = tcl_words(patterns)
            layers = tcl_words(layers)
            names = sorted(name for name in design.pins
                           if any(fnmatch.fnmatchcase(name, p) for p in patterns))
            if not names:
                faults.append('group %s matches no port' % ' '.join(patterns))
                continue
            low, high = self.stretch(design, span, edge)
            used = defaultdict(int)
            for name in names:
                grouped.add(name)
                pin = design.pins[name]
                if pin['place'] is None:
                    faults.append('%s is not placed' % name)
                    continue
                x, y = pin['place']
                sides = {'west': abs(x - x0), 'east': abs(x - x1), 'south': abs(y - y0), 'north': abs(y - y1)}
                side = min(sides, key=sides.get)
                along = y if edge in ('west', 'east') else x
                if side != edge or sides[side] > 1.0:
                    faults.append('%s on the %s edge, not %s' % (name, side, edge))
                elif not low - tolerance <= along <= high + tolerance:
                    faults.append('%s at %.2f um, outside %.2f to %.2f' % (name, along, low, high))
                if pin['layer'] not in layers:
                    faults.append('%s on %s, not %s' % (name, pin['layer'], '/'.join(layers)))
                used[pin['layer']] += 1
            if len(layers) > 1 and len(names) >= len(layers) and any(used[layer] == 0 for layer in layers):
                faults.append('group %s leaves out one of %s' % (' '.join(patterns), '/'.join(layers)))
        strays = sorted(set(design.pins) - grouped)
        if strays:
            faults.append('%d ports in no group, first %s' % (len(strays), strays[0]))
        self.result(not faults, 'pins',
                    '%d ports on their edges, stretches and layers' % len(grouped) if not faults else
                    '; '.join(faults[:6]) + (' and %d more' % (len(faults) - 6) if len(faults) > 6 else ''))

    def check_macros(self):
        design = self.placed
        core = self.core(design)
        clearance = float(self.settings['pin_clearance'])
        faults = []
        names = self.macros(design)
        for name in names:
            side = self.facing(name)
            orient = design.components[name][1][2]
            # The LEF puts every pin on the left edge.
            actual = {'N': 'west', 'FS': 'west', 'FN': 'east', 'S': 'east'}.get(orient, 'north or south')
            if side is None:
                faults.append('%s has no declared pin side' % plain(name))
                continue
            if actual != side:
                faults.append('%s faces %s, not %s' % (plain(name), actual, side))
                continue
            x0, y0, x1, y1 = design.box(name)
            front = (x0 - clearance, y0, x0, y1) if side == 'west' else (x1, y0, x1 + clearance, y1)
            if not covers(core, front):
                faults.append('%s faces the core edge' % plain(name))
            for other in names:
                if other != name and overlap(front, design.box(other)):
                    faults.append('%s faces %s' % (plain(name), plain(other)))
        self.result(not faults and names, 'macro orientation',
                    '%d macros face their logic with %.1f um clear' % (len(names), clearance) if not faults and names
                    else '; '.join(faults[:6]) or 'no macros')

    def through_repeaters(self, design, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            source = design.driver(net)
            if source is None or source[0] == 'PIN':
                return source
            master = design.master_of(source[0])
            if not re.match(REPEATER, master):
                return source
            net = design.pin_nets[source[0]].get('A')
        return None

    def clock_root(self, design, inst):
        net = design.pin_nets[inst].get('CLK')
        for _ in range(64):
            if net is None:
                return None
            source = design.driver(net)
            if source is None:
                return None
            if source[0] == 'PIN':
                return source[1]
            master = design.master_of(source[0])
            if re.match(REPEATER, master):
                net = design.pin_nets[source[0]].get('A')
            elif master.startswith('ICG'):
                net = design.pin_nets[source[0]].get('CLK')
            else:
                return None
        return None

    def synchronizer_of(self, name):
        levels = plain(name).split('/')[:-1]
        for depth, level in enumerate(levels):
            if any(fnmatch.fnmatchcase(level, p) for p in tcl_words(self.settings['synchronizers'])):
                return '/'.join(levels[:depth + 1])
        return None

    def first_stages(self, design):
        stages = set()
        for name in design.components:
            wrapper = self.synchronizer_of(name)
            if wrapper is None or not re.match(r'(DFFHQN|SDFH)', design.master_of(name)):
                continue
            source = self.through_repeaters(design, design.pin_nets[name].get('D'))
            if (source is None or source[0] == 'PIN' or not re.match(r'(DFFHQN|SDFH)', design.master_of(source[0]))
                    or self.synchronizer_of(source[0]) != wrapper):
                stages.add(name)
        return stages

    def check_chains(self):
        design = self.placed
        if not os.path.exists(self.chain_file):
            raise CheckError('chain report missing: ' + self.chain_file)
        by_plain = {plain(name): name for name in design.components}
        chains = []
        for line in open(self.chain_file):
            words = line.split()
            if not words:
                continue
            if words[0] == 'chain':
                chains.append({'index': words[1], 'clock': words[2], 'count': int(words[3]),
                               'in': words[4], 'out': words[5], 'members': []})
            elif not chains or len(words) != 1:
                raise CheckError('chain report line not understood: ' + line.strip())
            else:
                if words[0] not in by_plain:
                    raise CheckError('chain member %s is not in the DEF' % words[0])
                chains[-1]['members'].append(by_plain[words[0]])
        limit = int(self.settings['scan_chain_limit'])
        first = self.first_stages(design)
        faults = []
        seen = set()
        ports = sorted(name for name in design.pins if fnmatch.fnmatchcase(name, 'scan_in*'))
        if len(chains) != len(ports):
            faults.append('%d chains for %d scan_in ports' % (len(chains), len(ports)))
        for chain in chains:
            label = 'chain %s' % chain['index']
            members = chain['members']
            if not members or len(members) != chain['count']:
                faults.append('%s lists %d of %d flops' % (label, len(members), chain['count']))
                continue
            if len(members) > limit:
                faults.append('%s has %d flops, over %d' % (label, len(members), limit))
            clocks = {self.clock_root(design, name) for name in members}
            if clocks != {chain['clock']}:
                faults.append('%s spans clocks %s' % (label, ', '.join(sorted(str(c) for c in clocks))))
            for name in members:
                if name in seen:
                    faults.append('%s repeats %s' % (label, plain(name)))
                seen.add(name)
                if not design.master_of(name).startswith('SDFH'):
                    faults.append('%s holds %s, not a scan flop' % (label, plain(name)))
            if set(members) & first:
                faults.append('%s holds a synchronizer first stage' % label)
            if members[-1] in first:
                faults.append('%s ends on a synchronizer first stage' % label)
            expected = ('PIN', chain['in'])
            for name in members:
                source = self.through_repeaters(design, design.pin_nets[name].get('SI'))
                if source != expected:
                    faults.append('%s: SI of %s not driven by %s' % (label, plain(name), '.'.join(expected)))
                    break
                expected = (name, 'QN')
            out = design.pins.get(chain['out'], {}).get('net')
            if out is None or self.through_repeaters(design, out) != expected:
                faults.append('%s: %s not driven by its last flop' % (label, chain['out']))
        # Spare flops, which the settings' spare cells name, stay off the chains
        spare_masters = set(tcl_words(self.settings.get('spare_cells', '')))
        loose = [name for name in design.components if name not in seen and name not in first
                 and re.match(r'(DFF|SDF|DHL|DLL)', design.master_of(name))
                 and not (re.fullmatch(r'spare_\d+_\d+', plain(name)) and design.master_of(name) in spare_masters)]
        if loose:
            faults.append('%d flops in no chain, first %s' % (len(loose), plain(loose[0])))
        longest = max((len(c['members']) for c in chains), default=0)
        self.result(not faults, 'scan chains',
                    '%d chains, longest %d flops, one clock each, no synchronizer first stage'
                    % (len(chains), longest) if not faults else
                    '; '.join(faults[:6]) + (' and %d more' % (len(faults) - 6) if len(faults) > 6 else ''))

    def check_layers(self):
        design = self.placed
        low, high = tcl_words(self.settings['signal_layers'])
        allowed = ['M%d' % n for n in range(int(low[1:]), int(high[1:]) + 1)]
        faults = sorted({pin['layer'] for pin in design.pins.values()} - set(allowed))
        faults += sorted(design.wire_layers - set(allowed))
        faults = ['signals on ' + layer for layer in faults]
        if self.top_layer and int(high[1:]) > int(self.top_layer[1:]):
            faults.append('settings route signals up to %s, above %s' % (high, self.top_layer))
        self.result(not faults, 'signal layers',
                    'pins and signal wires on %s to %s' % (low, high) if not faults else '; '.join(faults))

    def run(self):
        for check in (self.check_outline, self.check_utilization, self.check_keepouts, self.check_pins, self.check_macros,
                      self.check_chains, self.check_layers):
            try:
                check()
            except (CheckError, KeyError, ValueError, IndexError) as error:
                self.result(False, check.__name__[6:], 'could not run: %s' % error)
        print('%d passed, %d failed' % (self.passed, self.failed))
        return self.failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--floorplan', required=True, help='DEF of the floorplan stage')
    parser.add_argument('--placed', required=True, help='DEF of the placement stage')
    parser.add_argument('--chains', required=True, help='chain report of the scan stage')
    parser.add_argument('--limits', help='limits of the specification, for the top signal layer')
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        top_layer = None
        if args.limits:
            with open(args.limits, 'rb') as handle:
                top_layer = tomllib.load(handle)['routing']['top_layer']
        lefs = [settings['tech_lef']]
        lefs += [settings['cell_lef_pattern'].replace('%s', tag) for tag in tcl_words(settings['vt_tags'])]
        lefs += [settings['macro_lef_pattern'].replace('%s', m) for m in tcl_words(settings['macro_masters'])]
        masters = read_lef(lefs)
        floorplan = Design(args.floorplan, masters)
        placed = floorplan if args.placed == args.floorplan else Design(args.placed, masters)
    except (CheckError, KeyError, ValueError, OSError, tomllib.TOMLDecodeError) as error:
        print('FAIL input: %s' % error)
        print('0 passed, 1 failed')
        return 1
    return 0 if Checker(settings, floorplan, placed, args.chains, top_layer).run() else 1


if __name__ == '__main__':
    sys.exit(main())
