#!/usr/bin/env python3
"""Design description of a patched copy: the 1.0 one, with the new units, bench runs and clock periods."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument('--design', required=True)
parser.add_argument('--copy', required=True, help='folder that holds the patched rtl/ and tb/')
parser.add_argument('--units', nargs='+', required=True)
parser.add_argument('--runs', required=True, help='the bench runs of release 1.1, one line each')
parser.add_argument('--period', action='append', default=[], metavar='PORT=NS', help='a clock of another period')
parser.add_argument('--plusarg', action='append', default=[], help='added to every bench run')
parser.add_argument('-o', '--output', required=True)
arguments = parser.parse_args()

design = json.load(open(arguments.design))
moved = lambda path: f'{arguments.copy}/{path}' if path.startswith(('rtl/', 'tb/')) else path
design['files'] = [moved(path) for path in design['files']] + [f'{arguments.copy}/rtl/{unit}' for unit in arguments.units]
design['bench']['files'] = [moved(path) for path in design['bench']['files']]
design['bench']['plusargs'] = [' '.join([line.strip(), *arguments.plusarg]) for line in open(arguments.runs) if line.strip()]
for setting in arguments.period:
    port, period = setting.split('=')
    clock = next(clock for clock in design['clocks'] if clock['port'] == port)
    clock['period_ns'] = clock['target_ns'] = float(period)
with open(arguments.output, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
