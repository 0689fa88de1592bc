#!/usr/bin/env python3
"""Sort the nets of a routed DEF that differ from a start DEF: new nets, nets whose connections changed, and nets
with the same connections whose wiring changed. Their sum is the count of rerouted nets that an ECO's frozen
comparison reports. Usage: rerouted_nets.py START.def FINAL.def"""
import argparse
import collections
import re
import sys


def read_nets(path):
    """Net name -> (connections, wiring) from the NETS section, the wiring as a sorted tuple of its segments."""
    nets = {}
    inside = False
    name = None
    parts = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith('NETS ')
                continue
            if line.startswith('END NETS'):
                return nets
            text = line.strip()
            if name is None:
                if not text.startswith('- '):
                    raise SystemExit(f'{path}: unparsed line in NETS: {text[:80]}')
                name = text.split()[1]
                parts = [text[2 + len(name):]]
            else:
                parts.append(text)
            if text.endswith(';'):
                entry = ' '.join(parts)
                head = entry.split('+', 1)[0]
                start = entry.find('+ ROUTED')
                wiring = entry[start:] if start >= 0 else ''
                segments = tuple(sorted(s.strip() for s in re.split(r'\+ ROUTED|NEW', wiring) if s.strip()))
                nets[name] = (tuple(sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))), segments)
                name = None
    raise SystemExit(f'{path}: no complete NETS section')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('start')
    parser.add_argument('final')
    args = parser.parse_args()
    start = read_nets(args.start)
    final = read_nets(args.final)
    kinds = collections.Counter()
    for name, (pins, wiring) in final.items():
        if name not in start:
            kinds['new'] += 1
        elif start[name][0] != pins:
            kinds['connections changed'] += 1
        elif start[name][1] != wiring:
            kinds['wiring changed, same connections'] += 1
    removed = sum(1 for name in start if name not in final)
    print(f'start nets {len(start)}, final nets {len(final)}, removed {removed}')
    for kind in ('new', 'connections changed', 'wiring changed, same connections'):
        print(f'{kinds[kind]:7d} {kind}')
    print(f'{sum(kinds.values()):7d} rerouted')
    return 0


if __name__ == '__main__':
    sys.exit(main())
