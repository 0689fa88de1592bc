#!/usr/bin/env python3
"""Streams the final DEF to GDS with the layouts of the library cells."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--views', required=True, help='lines of "tech PATH", "lef PATH" and "gds PATH"')
    parser.add_argument('--allow-empty', default='^fake', help='cells that may have no layout')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    tech = None
    lefs = []
    cell_layouts = []
    with open(args.views) as views:
        for line in views:
            kind, path = line.split()
            if kind == 'tech':
                tech = path
            elif kind == 'lef':
                lefs.append(path)
            elif kind == 'gds':
                layout = db.Layout()
                layout.read(path)
                cell_layouts.append(layout)
            else:
                sys.exit(f'{args.views}: unknown view kind {kind}')

    # The technology's own LEF path is relative to the DEF's folder, so every LEF is named here in full,
    # the technology LEF first.
    technology = db.Technology()
    if tech is None:
        sys.exit(f'{args.views} names no technology file')
    technology.load(tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_layouts = cell_layouts

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    allowed = re.compile(args.allow_empty)
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.bbox().empty() and not allowed.search(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f'cells without layout: {", ".join(sorted(empty)[:20])}')

    layout.write(args.out)
    print(f'{args.out}: top cell {top.name}, {len(top.called_cells())} cells, '
          f'{top.child_instances()} instances')


if __name__ == '__main__':
    main()
