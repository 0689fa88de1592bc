#!/usr/bin/env python3
"""Design description of release 1.1: the 1.0 one, on the patched copies, with the new units and bench runs."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument('--design', required=True)
parser.add_argument('--copy', required=True, help='folder that holds the patched rtl/ and tb/')
parser.add_argument('--units', nargs='+', required=True)
parser.add_argument('--runs', required=True, help='the bench runs of release 1.1, one line each')
parser.add_argument('-o', '--output', required=True)
arguments = parser.parse_args()

design = json.load(open(arguments.design))
moved = lambda path: f'{arguments.copy}/{path}' if path.startswith(('rtl/', 'tb/')) else path
design['files'] = [moved(path) for path in design['files']] + [f'{arguments.copy}/rtl/{unit}' for unit in arguments.units]
design['bench']['files'] = [moved(path) for path in design['bench']['files']]
design['bench']['plusargs'] = [line.strip() for line in open(arguments.runs) if line.strip()]
with open(arguments.output, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
