#!/usr/bin/env python3
"""Raise the setup arcs of a written timing model to the block's own setup at each input port and edge."""
import argparse
import math
import sys
from pathlib import Path

import liberty
from ports import MODEL_GROUPS, group_of, input_constraint, read_table

# Below this the model and the block differ only by rounding
THRESHOLD_PS = 0.5

# The dropped carry-to-sum arc costs the model under 10 ps. A larger gap means a fault of another kind, which the
# step must not hide under a raised arc.
LIMIT_PS = 20.0


def setup_table(pin, clock, edge):
    arcs = [arc for arc in pin.children("timing")
            if arc.value("timing_type") == "setup_rising" and arc.value("related_pin") == clock]
    if len(arcs) != 1:
        raise ValueError(f"{len(arcs)} setup arcs on {clock}, and one is needed")
    tables = arcs[0].children(f"{edge}_constraint")
    if len(tables) != 1 or len(tables[0].spans.get("values", [])) != 1:
        raise ValueError(f"the setup arc on {clock} has no {edge}_constraint values")
    return tables[0]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def raised_values(rows, amount):
    lines = ['"' + ",".join(number(value + amount) for value in row) + '"' for row in rows]
    return "(" + ",\\\n ".join(lines) + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the model as written")
    parser.add_argument("--table", required=True, help="port timing of the block with derates and no uncertainty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.liberty).read_text()
        library = liberty.parse(text)
        cells = library.children("cell")
        if len(cells) != 1:
            raise ValueError(f"{len(cells)} cells")
        pins = liberty.pins(cells[0])
        templates = liberty.templates(library)
        rows = read_table(args.table)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)

    # Every setup path of the timed groups, rise and fall apart
    edits = []
    failures = []
    timed = 0
    for (port, side, edge), row in sorted(rows.items()):
        if row["direction"] != "input" or side != "max" or group_of(port) not in MODEL_GROUPS:
            continue
        if row["slack"] is None:
            continue
        timed += 1
        pin = pins.get(port)
        if pin is None:
            failures.append(f"port {port} is not in {args.liberty}")
            continue
        try:
            table = setup_table(pin, row["clock"], edge)
            index_1, index_2, values = liberty.table(table, templates)
            model = liberty.lookup(index_1, index_2, values, 0.0, 0.0)
        except (ValueError, KeyError, IndexError, TypeError, ZeroDivisionError) as error:
            failures.append(f"{port}: {error}")
            continue
        block = input_constraint(row, side)
        if block - model <= THRESHOLD_PS:
            continue
        amount = math.ceil((block - model) * 1000) / 1000
        if amount > LIMIT_PS:
            failures.append(f"{port} setup {edge}: {model:.2f} ps in the model, {block:.2f} ps on the block, more "
                            f"than {LIMIT_PS:g} ps apart")
            continue
        edits.append((table.spans["values"][0], raised_values(values, amount)))
        print(f"raised {port} setup {edge} on {row['clock']} by {amount:.3f} ps ({model:.2f} to {block:.2f} ps)")
    if not timed:
        failures.append(f"{args.table}: no input port with a setup path")
    for port, pin in sorted(pins.items()):
        has_setup = any(arc.value("timing_type") == "setup_rising" for arc in pin.children("timing"))
        if group_of(port) in MODEL_GROUPS and has_setup:
            for edge in ("rise", "fall"):
                if (port, "max", edge) not in rows:
                    failures.append(f"port {port} has a setup arc but no {edge} row in {args.table}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)

    # Edits in place, from the end of the file so that the earlier spans hold
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    try:
        liberty.parse(text)
    except ValueError as error:
        print(f"FAIL the raised model does not read back: {error}")
        sys.exit(1)
    Path(args.out).write_text(text)
    print(f"{args.out}: {len(edits)} setup tables raised, {timed} checked")


if __name__ == "__main__":
    main()
