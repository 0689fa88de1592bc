#!/usr/bin/env python3
"""Register banks of the five gated regions of A1 that share one load enable, for revision B0's leaf clock gates.

find   Yosys on A1's patched RTL (proc, flatten, opt_dff): every enable flop of u_chq0, u_chq1, u_stage0, u_stage1
       and u_kernel, grouped by its enable (and its sync reset where the reset overrides the enable), each register
       named as in A1's routed netlist. Writes the banks, the netlist names for the timing query and the flattened
       design for the duty run.
duty   The released workload run of the testbench on that flattened design, with a tap on every bank's enable and
       clock; counts, in the workload window, the mclk cycles with the enable high and the bank's clock edges.
table  The bank table: width, duty, share of the register clock-pin power at full load (power check's per-register
       figures with the other pins quiet), worst setup slack at SS in func mode at the D pins, port registers and
       SRAM feeders, and the choice by the plan's rules with an estimate of the saving.

Every input must exist and every line must parse; the script stops with FAIL otherwise.
"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

REGIONS = ('u_chq0', 'u_chq1', 'u_stage0', 'u_stage1', 'u_kernel')
REGION_TAGS = {'u_chq0': 'chq0', 'u_chq1': 'chq1', 'u_stage0': 'stage0', 'u_stage1': 'stage1', 'u_kernel': 'kernel'}
ENABLE_TYPES = ('$dffe', '$sdffe', '$sdffce', '$adffe', '$aldffe', '$dffsre')

# The plan's rules
MIN_WIDTH = 8
MIN_SLACK_PS = 100.0
IDLE_LIMIT = 0.15


class Fail(Exception):
    pass


def need(path):
    if not os.path.exists(path):
        raise Fail('%s is missing' % path)
    return path


def run(command, log):
    with open(log, 'w') as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status:
        tail = open(log).read().splitlines()[-20:]
        raise Fail('%s exited with %d (log %s):\n%s' % (command[0], status, log, '\n'.join(tail)))


# Netlist flops: the name without synthesis' $_<type>_ suffix, which is the RTL register and its flat bit index
FLOP = re.compile(r'^\s*((?:DFFHQN|SDFH)\w+)\s+(\S+)\s*\(')


def netlist_flops(path):
    flops = {}
    for line in open(need(path)):
        match = FLOP.match(line)
        if match:
            name = match.group(2).lstrip('\\')
            base = name.split('$_', 1)[0] if '$_' in name else name
            flops[base] = name
    if not flops:
        raise Fail('%s: no flops found' % path)
    return flops


# Black boxes for the macros and the kit's clock gates, which the RTL instantiates
def stubs(design, path):
    text = []
    macros = sorted({os.path.join(os.path.dirname(f), 'macros') for f in design['files']})
    for folder in macros:
        for name in sorted(os.listdir(need(folder))):
            if not name.endswith('.v'):
                continue
            source = open(os.path.join(folder, name)).read()
            match = re.search(r'module\s+(\w+)\s*\((.*?)\);', source, re.S)
            if not match:
                raise Fail('%s: no module header understood' % os.path.join(folder, name))
            ports = [re.sub(r'\breg\b', '', port).strip() for port in match.group(2).split(',')]
            text.append('(* blackbox *)\nmodule %s (\n  %s\n);\nendmodule\n' % (match.group(1), ',\n  '.join(ports)))
    for cell in ('ICGx1_ASAP7_75t_R', 'ICGx2_ASAP7_75t_R', 'ICGx3_ASAP7_75t_R'):
        text.append('(* blackbox *)\nmodule %s (output GCLK, input ENA, input SE, input CLK);\nendmodule\n' % cell)
    open(path, 'w').write('\n'.join(text))


def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module['netnames'].items():
        bits = net['bits']
        offset = net.get('offset', 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, int):
                index = offset + (len(bits) - 1 - position if net.get('upto') else position)
                names[bit].append((net.get('hide_name', 0), name, index, len(bits)))
    return names


def best_name(names, bit):
    shown = sorted((len(name), name, index, width) for hidden, name, index, width in names.get(bit, []) if not hidden)
    if not shown:
        return None
    _, name, index, width = shown[0]
    return name if width == 1 else '%s[%d]' % (name, index)


def find(args):
    design = json.load(open(need(args.design)))
    flops = netlist_flops(args.netlist)
    os.makedirs(args.work, exist_ok=True)
    stub_file = os.path.join(args.work, 'stubs.v')
    stubs(design, stub_file)
    files = [need(f) for f in design['files']]
    json_file = os.path.join(args.work, 'a1_rtl.json')
    flat_file = os.path.join(args.work, 'a1_rtl_flat.v')
    script = os.path.join(args.work, 'banks.ys')
    with open(script, 'w') as handle:
        handle.write('read_slang %s %s --top %s\n' % (' '.join(files), stub_file, design['top']))
        handle.write('hierarchy -top %s\nproc\nflatten\nopt_expr\nopt_clean\nopt_dff\nopt_merge -share_all\nopt_clean\n' % design['top'])
        handle.write('write_json %s\nbwmuxmap\nbmuxmap\ndemuxmap\nwrite_verilog -noattr -norename %s\n' % (json_file, flat_file))
    run([args.yosys, '-m', 'slang', '-q', '-s', script], os.path.join(args.work, 'yosys.log'))
    module = json.load(open(need(json_file)))['modules'][design['top']]
    names = bit_names(module)

    banks = collections.OrderedDict()
    unmatched = []
    for cell_name, cell in sorted(module['cells'].items()):
        if cell['type'] not in ENABLE_TYPES:
            continue
        connections = cell['connections']
        parameters = cell['parameters']
        registers = []
        for bit in connections['Q']:
            candidates = [n if w == 1 else '%s[%d]' % (n, i) for h, n, i, w in names.get(bit, []) if not h]
            match = [c for c in candidates if c in flops]
            if match:
                registers.append(flops[match[0]])
            else:
                unmatched.append((cell_name, candidates[:3]))
        region = None
        for name in registers:
            prefix = name.split('.', 1)[0]
            if prefix in REGIONS:
                region = prefix
        if region is None:
            continue
        if any(name.split('.', 1)[0] != region for name in registers):
            raise Fail('%s: registers of more than one region in one cell' % cell_name)
        enable = connections['EN'][0]
        polarity = int(str(parameters.get('EN_POLARITY', '1')), 2)
        reset = None
        if cell['type'] == '$sdffe':
            reset = [connections['SRST'][0], int(str(parameters.get('SRST_POLARITY', '1')), 2)]
        key = '%s/%s/%s/%s' % (region, enable, polarity, reset)
        bank = banks.setdefault(key, {
            'region': REGION_TAGS[region], 'enable_bit': enable, 'enable_polarity': polarity,
            'enable': best_name(names, enable) or 'logic', 'reset_bit': reset and reset[0],
            'reset_polarity': reset and reset[1], 'reset': reset and (best_name(names, reset[0]) or 'logic'),
            'clock_bit': connections['CLK'][0], 'types': [], 'registers': []})
        if cell['type'] not in bank['types']:
            bank['types'].append(cell['type'])
        bank['registers'] += registers
    if unmatched:
        # Registers of the gated regions that synthesis removed or merged have no flop of their own.
        regional = [u for u in unmatched if any(c.split('.', 1)[0] in REGIONS for c in u[1])]
        print('note: %d enable-flop bits have no flop of their name in %s (%d of them in the five regions), '
              'e.g. %s' % (len(unmatched), args.netlist, len(regional), regional[:3]))
    ordered = sorted(banks.values(), key=lambda b: (REGIONS.index('u_' + b['region']), -len(b['registers']),
                                                     b['registers'][0]))
    for number, bank in enumerate(ordered):
        bank['id'] = 'B%03d' % number
        bank['summary'] = summary(bank['registers'])
    json.dump({'netlist': args.netlist, 'banks': ordered}, open(args.output, 'w'), indent=1)
    with open(os.path.join(args.work, 'bank_pins.txt'), 'w') as handle:
        for bank in ordered:
            for name in bank['registers']:
                handle.write('%s %s\n' % (bank['id'], name))
    print('%d banks of %d registers in the five regions' % (len(ordered), sum(len(b['registers']) for b in ordered)))


# Register names in short: each RTL register with its flat bit range
def summary(registers):
    groups = collections.OrderedDict()
    for name in registers:
        base = name.split('$_', 1)[0]
        match = re.fullmatch(r'(.*)\[(\d+)\]', base)
        stem, index = (match.group(1), int(match.group(2))) if match else (base, None)
        groups.setdefault(stem, []).append(index)
    parts = []
    for stem, indices in groups.items():
        numbers = sorted(i for i in indices if i is not None)
        if not numbers:
            parts.append(stem)
            continue
        ranges = []
        start = previous = numbers[0]
        for number in numbers[1:] + [None]:
            if number is not None and number == previous + 1:
                previous = number
                continue
            ranges.append('%d' % start if start == previous else '%d:%d' % (previous, start))
            if number is not None:
                start = previous = number
        parts.append('%s[%s]' % (stem, ','.join(ranges)))
    return ' '.join(parts)


# The duty run: taps on every bank's enable (with its reset where the reset overrides it) and clock in the
# flattened design, the released workload run around it, and a dump of the taps
def duty(args):
    design = json.load(open(need(args.design)))
    banks = json.load(open(need(args.banks)))['banks']
    flat = open(need(os.path.join(args.work, 'a1_rtl_flat.v'))).read()
    module = json.load(open(need(os.path.join(args.work, 'a1_rtl.json'))))['modules'][design['top']]
    names = bit_names(module)

    # A bit as the flattened Verilog names it: escaped where needed, indexed unless its wire is a plain scalar
    def reference(bit):
        for hidden, name, index, width in sorted(names.get(bit, [])):
            net = module['netnames'][name]
            if net.get('upto'):
                continue
            escaped = name if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', name) else '\\%s ' % name
            return escaped if width == 1 and net.get('offset', 0) == 0 else '%s[%d]' % (escaped, index)
        raise Fail('bit %s has no wire in the flattened design' % bit)

    clocks = sorted({b['clock_bit'] for b in banks})
    taps = []
    for bank in banks:
        term = reference(bank['enable_bit'])
        term = term if bank['enable_polarity'] else '~%s' % term
        if bank['reset_bit'] is not None:
            reset = reference(bank['reset_bit'])
            term = '(%s | %s)' % (term, reset if bank['reset_polarity'] else '~%s' % reset)
        taps.append(term)
    clock_terms = [reference(bit) for bit in clocks]
    lines = ['  wire [%d:0] bank_en_tap;' % (len(taps) - 1), '  wire [%d:0] bank_clk_tap;' % (len(clock_terms) - 1)]
    lines += ['  assign bank_en_tap[%d] = %s;' % (i, t) for i, t in enumerate(taps)]
    lines += ['  assign bank_clk_tap[%d] = %s;' % (i, t) for i, t in enumerate(clock_terms)]
    header = re.search(r'module\s+%s\s*\(' % re.escape(design['top']), flat)
    if not header:
        raise Fail('the flattened design has no module %s' % design['top'])
    end = flat.index('endmodule', header.end())
    tapped = flat[:end] + '\n'.join(lines) + '\n' + flat[end:]
    tapped_file = os.path.join(args.work, 'a1_rtl_tapped.v')
    open(tapped_file, 'w').write(tapped)
    json.dump({'banks': [b['id'] for b in banks], 'clocks': clocks,
               'bank_clock': [clocks.index(b['clock_bit']) for b in banks]},
              open(os.path.join(args.work, 'taps.json'), 'w'))

    models = [os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'),
                           'platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v')]
    macros = sorted({os.path.join(os.path.dirname(f), 'macros') for f in design['files']})
    for folder in macros:
        models += [os.path.join(folder, n) for n in sorted(os.listdir(folder)) if n.endswith('.v')]
    file_list = os.path.join(args.work, 'duty.f')
    with open(file_list, 'w') as handle:
        for name in models + [tapped_file] + design['bench']['files'] + [need(args.wrapper)]:
            handle.write(need(name) + '\n')
    plusargs = [p for p in design['bench']['plusargs'] if p.split()[0] == '+test=workload']
    if len(plusargs) != 1:
        raise Fail('%s: no single workload run among the bench runs' % args.design)
    if plusargs[0] != args.plusargs:
        raise Fail('the workload run is released as "%s", not "%s"' % (plusargs[0], args.plusargs))
    vcd = os.path.join(args.work, 'duty.vcd')
    log = os.path.join(args.work, 'duty_sim.log')
    command = [args.sim, 'sim', '-f', file_list, '--top', 'bank_duty_top', '--timescale', '1ns/1ps', '--threads', '8',
               '--build-threads', '8', '--cache', os.path.join(args.work, 'cache'), '+duty_vcd=%s' % vcd]
    command += plusargs[0].split()
    run(command, log)
    lines = [line.strip() for line in open(log) if line.strip()]
    if not lines or lines[-1] != 'BENCH PASS':
        raise Fail('%s does not end in BENCH PASS' % log)
    figures = dict(re.findall(r'^FIGURE (\S+) (\S+)$', '\n'.join(lines), re.M))
    for name in ('load_start_ns', 'load_end_ns'):
        if name not in figures:
            raise Fail('%s has no FIGURE %s' % (log, name))
    start, end = float(figures['load_start_ns']), float(figures['load_end_ns'])
    counts = count_vcd(vcd, len(taps), len(clock_terms), start, end)
    with open(args.output, 'w') as handle:
        handle.write('# window %.1f to %.1f ns, %d mclk cycles; bank enable_cycles clock_edges enabled_clock_edges\n'
                     % (start, end, counts['cycles']))
        for index, bank in enumerate(banks):
            clock = clocks.index(bank['clock_bit'])
            handle.write('%s %d %d %d\n' % (bank['id'], counts['enable'][index], counts['edges'][clock],
                                            counts['enabled_edges'][index]))
    print('duty of %d banks over %d mclk cycles, %.1f to %.1f ns' % (len(banks), counts['cycles'], start, end))


# Values strictly before each rising edge, which is what the flops take
def count_vcd(path, taps, clocks, start, end):
    codes = {}
    scale = 1.0
    with open(need(path)) as handle:
        text = handle.read()
    header, _, body = text.partition('$enddefinitions')
    timescale = re.search(r'\$timescale\s+(\d+)\s*(\w+)', header)
    if timescale:
        scale = float(timescale.group(1)) * {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0, 'ps': 1e-3, 'fs': 1e-6}[
            timescale.group(2)]
    for match in re.finditer(r'\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[[^\]]*\])?\s+\$end', header):
        width, code, name = int(match.group(1)), match.group(2), match.group(3)
        codes.setdefault(code, []).append((name, width))
    wanted = {}
    for code, entries in codes.items():
        for name, width in entries:
            if name in ('bank_en_tap', 'bank_clk_tap', 'mclk'):
                wanted[name] = (code, width)
    for name, width in (('bank_en_tap', taps), ('bank_clk_tap', clocks), ('mclk', 1)):
        if name not in wanted:
            raise Fail('%s has no %s' % (path, name))
        if wanted[name][1] != width:
            raise Fail('%s: %s is %d bits wide, not %d' % (path, name, wanted[name][1], width))
    by_code = {code: name for name, (code, width) in wanted.items()}
    state = {'bank_en_tap': '0' * taps, 'bank_clk_tap': '0' * clocks, 'mclk': '0'}
    counts = {'cycles': 0, 'enable': [0] * taps, 'edges': [0] * clocks, 'enabled_edges': [0] * taps}
    time = 0.0
    pending = {}

    def settle():
        # Edges at this time see the values from before it
        before = dict(state)
        for name, value in pending.items():
            state[name] = value
        if not (start <= time < end):
            return
        if before['mclk'] == '0' and state['mclk'] == '1':
            counts['cycles'] += 1
            enables = before['bank_en_tap'][::-1]
            for index in range(taps):
                if enables[index] == '1':
                    counts['enable'][index] += 1
        old, new = before['bank_clk_tap'][::-1], state['bank_clk_tap'][::-1]
        rising = [index for index in range(clocks) if old[index] == '0' and new[index] == '1']
        if rising:
            enables = before['bank_en_tap'][::-1]
            for index in rising:
                counts['edges'][index] += 1
            for index in range(taps):
                if bank_clock[index] in rising and enables[index] == '1':
                    counts['enabled_edges'][index] += 1

    bank_clock = json.load(open(os.path.join(os.path.dirname(path), 'taps.json')))['bank_clock']
    for line in body.splitlines():
        line = line.strip()
        if not line or line.startswith('$'):
            continue
        if line[0] == '#':
            settle()
            pending = {}
            time = int(line[1:]) * scale
            continue
        if line[0] in 'bB':
            value, code = line[1:].split()
        elif line[0] in '01xXzZ':
            value, code = line[0], line[1:]
        elif line[0] in 'rR':
            continue
        else:
            raise Fail('%s: line not understood: %s' % (path, line))
        if code in by_code:
            name = by_code[code]
            width = len(state[name])
            value = value.lower().replace('x', '0').replace('z', '0')
            pending[name] = value.rjust(width, '0')[-width:]
    settle()
    if not counts['cycles']:
        raise Fail('%s: no mclk cycles in the window' % path)
    return counts


def read_table(path, columns, comment='#'):
    rows = []
    for number, line in enumerate(open(need(path)), 1):
        line = line.strip()
        if not line or line.startswith(comment):
            continue
        fields = line.split()
        if len(fields) != columns:
            raise Fail('%s:%d: line not understood: %s' % (path, number, line))
        rows.append(fields)
    return rows


def table(args):
    banks = json.load(open(need(args.banks)))['banks']
    duty_rows = read_table(args.duty, 4)
    header = open(args.duty).readline()
    cycles_match = re.search(r'(\d+) mclk cycles', header)
    if not cycles_match:
        raise Fail('%s: first line not understood: %s' % (args.duty, header.strip()))
    cycles = int(cycles_match.group(1))
    duties = {}
    for bank, enabled, edges, enabled_edges in duty_rows:
        duties[bank] = (int(enabled), int(edges), int(enabled_edges))
    slack_rows = read_table(args.slack, 6)
    slack = {}
    for bank, name, value, port, sram, leaf_sram in slack_rows:
        slack[name] = (float(value) if value != '-' else None, port == '1', sram == '1', leaf_sram == '1')

    # Per-register clock-pin power and clock driver; per-cell clock power
    registers = {}
    clock_cells = {}
    sinks = collections.Counter()
    for fields in read_table(args.cells, 7):
        kind, region, name, internal, switching, leakage, drives = fields
        if kind == 'register':
            registers[name] = (region, float(internal), drives)
            sinks[drives] += 1
        elif kind == 'clock':
            clock_cells[name] = (region, float(internal), float(switching))
        else:
            raise Fail('%s: kind %s not understood' % (args.cells, kind))

    def plain(name):
        return name.replace('\\', '').replace('.', '/')

    power = {}
    for run in ('idle', 'workload'):
        groups = json.load(open(need(os.path.join(args.power, run + '.json'))))
        power[run] = 1000.0 * (groups['Total']['total'] - groups['Macro']['total'] - groups['Pad']['total'])
    total_pins = sum(v[1] for v in registers.values()) * 1000.0
    regional_gate = [v for n, v in clock_cells.items() if re.search(r'u_clocking/u_gate_\w+/u_cell$', n)]
    if len(regional_gate) != 5:
        raise Fail('%s: %d regional gates, not 5' % (args.cells, len(regional_gate)))
    # A gate's own power: the largest regional gate's internal power at full load, a bound for a leaf gate
    gate_power = max(v[1] for v in regional_gate) * 1000.0
    # One leaf gate per leaf cluster: the median count of registers on a leaf net of the five regions in A1
    gated_tags = set(REGION_TAGS.values())
    leaf_sizes = sorted(count for driver, count in sinks.items()
                        if driver in clock_cells and clock_cells[driver][0] in gated_tags)
    if not leaf_sizes:
        raise Fail('%s: no leaf nets in the five regions' % args.cells)
    cluster = leaf_sizes[len(leaf_sizes) // 2]

    rows = []
    for bank in banks:
        if bank['id'] not in duties:
            raise Fail('%s: no duty for %s' % (args.duty, bank['id']))
        names = [plain(n) for n in bank['registers']]
        missing = [n for n in names if n not in registers]
        if missing:
            raise Fail('%s: no power figures for %s' % (args.cells, missing[:3]))
        missing = [n for n in bank['registers'] if n not in slack]
        if missing:
            raise Fail('%s: no slack for %s' % (args.slack, missing[:3]))
        enabled, edges, enabled_edges = duties[bank['id']]
        pins = 1000.0 * sum(registers[n][1] for n in names)
        regions = {registers[n][0] for n in names}
        slacks = [slack[n][0] for n in bank['registers'] if slack[n][0] is not None]
        drivers = collections.Counter(registers[n][2] for n in names)
        # Leaf nets: each register's share of its leaf driver's switching power, by count of registers on the net
        leaf = 0.0
        for driver, count in drivers.items():
            if driver in clock_cells:
                leaf += 1000.0 * clock_cells[driver][2] * count / sinks[driver]
        effective = enabled_edges / edges if edges else 0.0
        row = {
            'bank': bank, 'width': len(names), 'duty': enabled / cycles, 'clocked': edges / cycles,
            'effective': effective, 'pins': pins, 'share': pins / total_pins, 'leaf': leaf,
            'gates': -(-len(names) // cluster), 'nets': len(drivers), 'slack': min(slacks) if slacks else None,
            'ports': sum(1 for n in bank['registers'] if slack[n][1]),
            'srams': sum(1 for n in bank['registers'] if slack[n][2]),
            'leaf_sram': sum(1 for n in bank['registers'] if slack[n][3]),
            'regions': regions,
        }
        reasons = []
        if row['width'] < MIN_WIDTH:
            reasons.append('width %d < %d' % (row['width'], MIN_WIDTH))
        if row['slack'] is None or row['slack'] < MIN_SLACK_PS:
            reasons.append('slack %s ps < %d' % ('-' if row['slack'] is None else '%.1f' % row['slack'], MIN_SLACK_PS))
        if row['ports']:
            reasons.append('%d port registers' % row['ports'])
        if row['srams']:
            reasons.append('%d feed an SRAM' % row['srams'])
        if regions != {bank['region']}:
            reasons.append('clocked from %s' % ','.join(sorted(regions)))
        row['reasons'] = reasons
        # Full-load saving: clock pins and leaf nets of the cycles that the gate stops, less the gates' own power
        row['saving'] = (pins + leaf) * (1.0 - effective) - row['gates'] * gate_power
        rows.append(row)

    chosen = [r for r in rows if not r['reasons']]
    worth = [r for r in chosen if r['saving'] > 0]
    patch = [r for r in rows if re.search(r'\.(row_q|bank_q|open_row_q|open_known_q)\[', ' '.join(r['bank']['registers']))
             and r['bank']['region'] in ('chq0', 'chq1')]
    def choice(row):
        return 'out' if row['reasons'] else ('gate' if row['saving'] > 0 else 'nogain')

    with open(args.output, 'w') as out:
        def say(text=''):
            out.write(text + '\n')
        say('# Register banks of A1 that share one load enable, in the five gated regions')
        say('# rules: at least %d registers, enable-path slack (worst setup at the D pins, SS, func) at least %d ps,'
            % (MIN_WIDTH, MIN_SLACK_PS))
        say('#        no port register (is_port_register of scripts/clock_procs.tcl: an output port driven, or D fed from an input')
        say('#        port, through repeaters and at most one logic cell), no SRAM feeder (an SRAM input reached the same way)')
        say('# duty: mclk cycles of the workload window with the enable high, of %d; clocked: the bank\'s regional '
            'clock edges per mclk cycle;' % cycles)
        say('# eff: enabled edges of the bank\'s clock per clock edge; pins: register clock-pin power at full load, '
            'mW; share: of all %.3f mW;' % total_pins)
        say('# leaf: the bank\'s share (by register count) of the switching power of the A1 leaf nets it sits on, mW; '
            'nets: those leaf nets;')
        say('# gates: leaf gates, one per cluster of %d registers (median registers per leaf net of the five regions); '
            'saving: (pins + leaf) x (1 - eff) - gates x %.4f mW (largest regional gate\'s internal power)'
            % (cluster, gate_power))
        say('# choice: gate (passes the rules and saves), nogain (passes, but the gates cost more), out (fails a rule)')
        say('%-5s %-7s %5s %6s %6s %6s %7s %6s %6s %4s %5s %8s %7s %-7s %s' % (
            'bank', 'region', 'width', 'duty', 'clockd', 'eff', 'pins', 'share', 'leaf', 'nets', 'gates', 'slack', 'saving',
            'choice', 'registers; enable; reason'))
        for row in sorted(rows, key=lambda r: -r['saving']):
            bank = row['bank']
            enable = bank['enable'] + ('' if bank['enable_polarity'] else ' (low)')
            if bank['reset']:
                enable += ' | reset ' + bank['reset']
            say('%-5s %-7s %5d %6.3f %6.3f %6.3f %7.4f %5.2f%% %6.4f %4d %5d %8s %7.4f %-7s %s; en %s%s' % (
                bank['id'], bank['region'], row['width'], row['duty'], row['clocked'], row['effective'], row['pins'],
                100.0 * row['share'], row['leaf'], row['nets'], row['gates'],
                '-' if row['slack'] is None else '%.1f' % row['slack'], row['saving'],
                choice(row), bank['summary'], enable,
                '; ' + ', '.join(row['reasons']) if row['reasons'] else
                ('' if row['saving'] > 0 else '; passes the rules, but the gates cost more than they save')))
        say()
        say('# summary')
        say('banks %d (%d registers); pass the rules %d (%d registers), of which %d save (choice gate); left out %d' % (
            len(rows), sum(r['width'] for r in rows), len(chosen), sum(r['width'] for r in chosen), len(worth),
            len(rows) - len(chosen)))
        reasons = collections.Counter()
        for row in rows:
            for reason in row['reasons']:
                reasons[re.sub(r'[-0-9.]+', 'N', reason)] += 1
        say('left out by reason: ' + ', '.join('%s %d' % item for item in reasons.most_common()))
        patch_out = [r for r in patch if r['reasons']]
        say('the patch\'s banks (row_q/bank_q and open_row_q/open_known_q of each entry of u_chq0 and u_chq1): %d found, '
            '%d pass the rules, widths %s, duty %.3f to %.3f, slack %.1f to %.1f ps%s' % (
                len(patch), len(patch) - len(patch_out), '/'.join(str(w) for w in sorted({r['width'] for r in patch})),
                min(r['duty'] for r in patch), max(r['duty'] for r in patch), min(r['slack'] for r in patch),
                max(r['slack'] for r in patch),
                '' if not patch_out else '; left out: ' + ', '.join(r['bank']['id'] for r in patch_out)))
        further = sorted((r for r in worth if r not in patch), key=lambda r: -r['saving'])
        say('further chosen banks, most saving first: ' + ', '.join(
            '%s %s %.3f mW' % (r['bank']['id'], r['bank']['summary'].split()[0].split('[')[0], r['saving'])
            for r in further[:12]))
        groups = [('chosen banks with a positive saving', worth), ('the patch\'s banks', patch),
                  ('the patch\'s banks that pass the rules', [r for r in patch if not r['reasons']]),
                  ('the patch\'s passing banks and the 12 further banks above',
                   [r for r in patch if not r['reasons']] + further[:12])]
        for label, group in groups:
            saving = sum(r['saving'] for r in group)
            say('%s: %d banks, %d registers, clock pins %.3f mW, leaf nets %.3f mW, gates %d, saving %.3f mW' % (
                label, len(group), sum(r['width'] for r in group), sum(r['pins'] for r in group),
                sum(r['leaf'] for r in group), sum(r['gates'] for r in group), saving))
            spread = saving - sum(r['nets'] - r['gates'] for r in group) * gate_power
            say('  with one gate per A1 leaf net that a bank spans instead (%d gates): saving %.3f mW'
                % (sum(r['nets'] for r in group), spread))
            after = power['workload'] - saving
            say('  full load %.3f -> %.3f mW (%.1f%% less); idle %.3f mW is %.2f%% of it; floor idle/0.15 = '
                '%.3f mW: %s' % (power['workload'], after, 100.0 * saving / power['workload'], power['idle'],
                                 100.0 * power['idle'] / after, power['idle'] / IDLE_LIMIT,
                                 'met' if after >= power['idle'] / IDLE_LIMIT else 'NOT met'))
    with open(os.path.splitext(args.output)[0] + '_registers.txt', 'w') as out:
        for row in rows:
            for name in row['bank']['registers']:
                out.write('%s %s %s\n' % (row['bank']['id'], choice(row), name))
    print('wrote %s: %d banks, %d pass the rules, %d of them gated' % (args.output, len(rows), len(chosen), len(worth)))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest='command', required=True)
    part = commands.add_parser('find')
    part.add_argument('--design', required=True)
    part.add_argument('--netlist', required=True)
    part.add_argument('--work', required=True)
    part.add_argument('--yosys', default='yosys')
    part.add_argument('-o', dest='output', required=True)
    part = commands.add_parser('duty')
    part.add_argument('--design', required=True)
    part.add_argument('--banks', required=True)
    part.add_argument('--work', required=True)
    part.add_argument('--sim', required=True)
    part.add_argument('--wrapper', required=True)
    part.add_argument('--plusargs', required=True)
    part.add_argument('-o', dest='output', required=True)
    part = commands.add_parser('table')
    part.add_argument('--banks', required=True)
    part.add_argument('--duty', required=True)
    part.add_argument('--slack', required=True)
    part.add_argument('--cells', required=True)
    part.add_argument('--power', required=True)
    part.add_argument('-o', dest='output', required=True)
    args = parser.parse_args()
    try:
        {'find': find, 'duty': duty, 'table': table}[args.command](args)
    except (Fail, OSError, ValueError, KeyError) as error:
        print('FAIL banks %s: %s' % (args.command, error))
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
