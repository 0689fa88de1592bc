#!/usr/bin/env python3
"""Idle power against full load, from the testbench's idle and workload runs on the layout netlist."""

import argparse
import json
import os
import re
import sys

# FIGURE lines that bound each run's window
RUNS = {'idle': ('idle_start_ns', 'idle_end_ns'), 'workload': ('load_start_ns', 'load_end_ns')}

# Sign-off's power check asks the same of its workload.
MIN_ANNOTATED = 95.0


class CheckError(Exception):
    pass


def window(folder, run):
    path = os.path.join(folder, run + '.log')
    if not os.path.exists(path):
        raise CheckError('%s is missing' % path)
    lines = [line.strip() for line in open(path) if line.strip()]
    if not lines or lines[-1] != 'BENCH PASS':
        raise CheckError('%s does not end in BENCH PASS' % path)
    figures = dict(re.findall(r'^FIGURE (\S+) (\S+)$', '\n'.join(lines), re.M))
    bounds = []
    for name in RUNS[run]:
        if name not in figures:
            raise CheckError('%s has no FIGURE %s' % (path, name))
        bounds.append(float(figures[name]))
    if bounds[1] <= bounds[0]:
        raise CheckError('%s: the window ends before it starts' % path)
    return bounds


# Standard-cell power: every group but the macros and pads
def cell_power(folder, run):
    path = os.path.join(folder, run + '.json')
    if not os.path.exists(path):
        raise CheckError('%s is missing' % path)
    try:
        groups = {name: values['total'] for name, values in json.load(open(path)).items()}
    except (ValueError, KeyError, AttributeError, TypeError) as error:
        raise CheckError('%s not understood: %s' % (path, error))
    for name in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total'):
        if name not in groups:
            raise CheckError('%s has no %s group' % (path, name))
    return 1000.0 * (groups['Total'] - groups['Macro'] - groups['Pad']), groups


# Where the standard-cell power goes: clock cells (their internal and switching power, the clock pins' load
# included), the registers' clock pins (their internal power with the other pins quiet), the rest of the logic, and
# leakage
def power_split(folder, run, cell_total):
    path = os.path.join(folder, run + '_split.json')
    if not os.path.exists(path):
        raise CheckError('%s is missing' % path)
    try:
        classes = json.load(open(path))
        clock, registers, logic, pins = (classes[name] for name in ('clock', 'registers', 'logic',
                                                                    'register_clock_pins'))
        parts = {
            'clock cells': clock['internal'] + clock['switching'],
            'register clock pins': pins['internal'],
            'logic': registers['internal'] - pins['internal'] + registers['switching'] + logic['internal']
                     + logic['switching'],
            'leakage': clock['leakage'] + registers['leakage'] + logic['leakage'],
        }
        clocked = (pins['clocked'], pins['cells'])
    except (ValueError, KeyError, AttributeError, TypeError) as error:
        raise CheckError('%s not understood: %s' % (path, error))
    parts = {name: 1000.0 * value for name, value in parts.items()}
    total = sum(parts.values())
    if abs(total - cell_total) > 0.01 * cell_total:
        raise CheckError('%s: the split adds up to %.3f mW, not the %.3f mW of the standard cells'
                         % (run, total, cell_total))
    return parts, clocked, classes


# The regional gates by their region names; each must have a row of its own
GATED_REGIONS = ('chq0', 'chq1', 'stage0', 'stage1', 'kernel')
# Rows without a regional gate, in the order printed
OTHER_REGIONS = ('mclk ungated', 'mclk trunk', 'hclk')
REGION_KEYS = ('clock_cells', 'registers', 'leaf_gates', 'gate', 'clock_internal', 'clock_switching',
               'clock_leakage', 'pin_internal')


# The registers and gates of each region: the register count (registers behind a leaf gate count under the regional
# gate above them), leaf gates, the region's clock cells and their power, and its registers' clock-pin power
def regions(folder, run):
    path = os.path.join(folder, run + '_regions.json')
    if not os.path.exists(path):
        raise CheckError('%s is missing' % path)
    try:
        rows = json.load(open(path))
        for name, values in rows.items():
            missing = [key for key in REGION_KEYS if key not in values]
            if missing:
                raise CheckError('%s: region %s has no %s' % (path, name, ', '.join(missing)))
            for key in REGION_KEYS:
                if key != 'gate' and not isinstance(values[key], (int, float)):
                    raise CheckError('%s: region %s: %s is not a number' % (path, name, key))
    except (ValueError, AttributeError, TypeError) as error:
        raise CheckError('%s not understood: %s' % (path, error))
    order = [name for name in GATED_REGIONS if name in rows] + sorted(
        (name for name in rows if name not in GATED_REGIONS and name not in OTHER_REGIONS)) + [
        name for name in OTHER_REGIONS if name in rows]
    return [(name, rows[name]) for name in order]


# The table of one run, and what in it does not add up to the split
def region_table(run, rows, split_file):
    failures = []
    print('%-18s %-32s %9s %10s %11s %14s %22s' % ('regions, ' + run, 'regional gate', 'registers', 'leaf gates',
                                                  'clock cells', 'clock cells mW', 'register clock pins mW'))
    sums = {'registers': 0, 'leaf_gates': 0, 'clock_cells': 0, 'clock': 0.0, 'pins': 0.0}
    for name, values in rows:
        clock = 1000.0 * (values['clock_internal'] + values['clock_switching'])
        pins = 1000.0 * values['pin_internal']
        print('  %-16s %-32s %9d %10d %11d %14.3f %22.3f' % (name, values['gate'] or '-', values['registers'],
                                                           values['leaf_gates'], values['clock_cells'], clock, pins))
        for key in ('registers', 'leaf_gates', 'clock_cells'):
            sums[key] += values[key]
        sums['clock'] += clock
        sums['pins'] += pins
    print('  %-16s %-32s %9d %10d %11d %14.3f %22.3f' % ('sum', '', sums['registers'], sums['leaf_gates'],
                                                       sums['clock_cells'], sums['clock'], sums['pins']))
    split_clock = 1000.0 * (split_file['clock']['internal'] + split_file['clock']['switching'])
    split_pins = 1000.0 * split_file['register_clock_pins']['internal']
    print('  %-16s %-32s %9d %10s %11d %14.3f %22.3f' % ('split', '', split_file['registers']['cells'], '',
                                                       split_file['clock']['cells'], split_clock, split_pins))
    missing = [name for name in GATED_REGIONS if name not in dict(rows)]
    if missing:
        failures.append('%s: no row for the regional gate of %s' % (run, ', '.join(missing)))
    if sums['registers'] != split_file['registers']['cells']:
        failures.append('%s: the regions hold %d registers, not the %d of the split'
                        % (run, sums['registers'], split_file['registers']['cells']))
    if sums['clock_cells'] != split_file['clock']['cells']:
        failures.append('%s: the regions hold %d clock cells, not the %d of the split'
                        % (run, sums['clock_cells'], split_file['clock']['cells']))
    for label, total, split_total in (('clock cells', sums['clock'], split_clock),
                                      ('register clock pins', sums['pins'], split_pins)):
        if abs(total - split_total) > max(0.001, 0.001 * split_total):
            failures.append('%s: the %s add up to %.3f mW over the regions, not the %.3f mW of the split'
                            % (run, label, total, split_total))
    return failures


def annotated(folder, run):
    path = os.path.join(folder, run + '.json.annotation')
    if not os.path.exists(path):
        raise CheckError('%s is missing' % path)
    counts = {}
    for line in open(path):
        if not line.strip():
            continue
        match = re.fullmatch(r'(\S+)\s+(\d+)', line.strip())
        if not match:
            raise CheckError('%s: line not understood: %s' % (path, line.strip()))
        counts[match.group(1)] = int(match.group(2))
    total = sum(counts.values())
    if not total:
        raise CheckError('%s counts no pins' % path)
    return 100.0 * (total - counts.get('unannotated', 0)) / total


def judge(folder, limit, basis):
    print('power: %s, typical corner, macros left out' % (basis or folder))
    figures = {}
    splits = {}
    region_rows = {}
    for run in RUNS:
        start, end = window(folder, run)
        share = annotated(folder, run)
        if share < MIN_ANNOTATED:
            raise CheckError('%s: activity for %.1f%% of the pins, under %.0f%%' % (run, share, MIN_ANNOTATED))
        power, groups = cell_power(folder, run)
        figures[run] = power
        print('%-8s %8.1f to %8.1f ns  %7.3f mW  (sequential %.3f, combinational %.3f, clock %.3f; '
              'activity for %.1f%% of the pins)'
              % (run, start, end, power, 1000.0 * groups['Sequential'], 1000.0 * groups['Combinational'],
                 1000.0 * groups['Clock'], share))
        splits[run] = power_split(folder, run, power)
        region_rows[run] = regions(folder, run)
    print('%-10s %11s %20s %6s %8s %12s %18s' % ('split (mW)', 'clock cells', 'register clock pins', 'logic',
                                                 'leakage', 'clock share', 'registers clocked'))
    for run, (parts, clocked, _) in splits.items():
        clock = parts['clock cells'] + parts['register clock pins']
        print('%-10s %11.3f %20.3f %6.3f %8.3f %11.1f%% %9d of %d'
              % (run, parts['clock cells'], parts['register clock pins'], parts['logic'], parts['leakage'],
                 100.0 * clock / figures[run], clocked[0], clocked[1]))
    failures = []
    for run in RUNS:
        failures += region_table(run, region_rows[run], splits[run][2])
    if figures['workload'] <= 0.0:
        raise CheckError('full-load power is %.3f mW' % figures['workload'])
    ratio = 100.0 * figures['idle'] / figures['workload']
    verdict = 'PASS' if ratio <= limit else 'FAIL'
    print('%s idle power: %.3f mW idle, %.3f mW load, %.2f%% of full load, limit %.0f%%'
          % (verdict, figures['idle'], figures['workload'], ratio, limit))
    for failure in failures:
        print('FAIL power regions: %s' % failure)
    if not failures:
        print('PASS power regions: registers, clock cells and their power add up to the split in both runs')
    return verdict == 'PASS' and not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('command', choices=['window', 'judge'])
    parser.add_argument('folder')
    parser.add_argument('--run', choices=sorted(RUNS), help='window: the run whose window is printed, in ps')
    parser.add_argument('--limit', type=float, default=15.0, help='judge: largest idle share of full load, %%')
    parser.add_argument('--basis', default='', help='judge: the database and parasitics, as printed')
    args = parser.parse_args()
    try:
        if args.command == 'window':
            start, end = window(args.folder, args.run)
            print('%d %d' % (round(start * 1000), round(end * 1000)))
            return 0
        return 0 if judge(args.folder, args.limit, args.basis) else 1
    except (CheckError, OSError) as error:
        print('FAIL idle power: %s' % error)
        return 1


if __name__ == '__main__':
    sys.exit(main())
