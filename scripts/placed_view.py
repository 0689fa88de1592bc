#!/usr/bin/env python3
"""Placed view of a routed DEF: the same file with the wires of its NETS section taken out."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument('routed')
parser.add_argument('placed')
arguments = parser.parse_args()

text = open(arguments.routed).read()
start = text.index('\nNETS ')
end = text.index('\nEND NETS', start)
nets = re.sub(r'\s\+\s(ROUTED|FIXED|COVER|NOSHIELD)\b[^;]*;', ' ;', text[start:end])
if re.search(r'\b(ROUTED|NEW)\s+M\d', nets):
    raise SystemExit(f'{arguments.routed}: wires left in NETS')
open(arguments.placed, 'w').write(text[:start] + nets + text[end:])
