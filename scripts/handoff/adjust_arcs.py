#!/usr/bin/env python3
"""Move the setup and hold arcs of a written timing model to the block's own figures at each input port and edge,
where the model writer is known to err: setup arcs that come out short are raised, hold arcs that come out long are
lowered. Each table moves by one amount over all its slews, as the writer's error is the same at every point."""
import argparse
import math
import sys
from pathlib import Path

import liberty
from ports import MODEL_GROUPS, group_of, input_constraint, read_table

# Below this the model and the block differ only by rounding
THRESHOLD_PS = 0.5

# The writer's two known faults, each with the largest gap that it has been seen to give and a margin. A larger gap,
# or a gap of the other sign, means a fault of another kind, which the step must not hide under a moved arc.
# - setup: the writer leaves out the full adders' carry-to-sum arc, which costs the model under 10 ps;
# - hold: the writer times the early delay through an AO32 cell 5.5 to 6 ps (nominal) shorter than the timer does,
#   by the same amount at every slew and load.
KINDS = {
    "max": {"check": "setup", "timing_type": "setup_rising", "sign": 1, "limit": 20.0, "verb": "raised"},
    "min": {"check": "hold", "timing_type": "hold_rising", "sign": -1, "limit": 10.0, "verb": "lowered"},
}


def arc_table(pin, kind, clock, edge):
    arcs = [arc for arc in pin.children("timing")
            if arc.value("timing_type") == kind["timing_type"] and arc.value("related_pin") == clock]
    if len(arcs) != 1:
        raise ValueError(f"{len(arcs)} {kind['check']} arcs on {clock}, and one is needed")
    tables = arcs[0].children(f"{edge}_constraint")
    if len(tables) != 1 or len(tables[0].spans.get("values", [])) != 1:
        raise ValueError(f"the {kind['check']} arc on {clock} has no {edge}_constraint values")
    return tables[0]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def moved_values(rows, amount):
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

    # Every setup and hold path of the timed groups, rise and fall apart
    edits = []
    failures = []
    timed = {"max": 0, "min": 0}
    for (port, side, edge), row in sorted(rows.items()):
        if row["direction"] != "input" or group_of(port) not in MODEL_GROUPS or row["slack"] is None:
            continue
        kind = KINDS[side]
        timed[side] += 1
        pin = pins.get(port)
        if pin is None:
            failures.append(f"port {port} is not in {args.liberty}")
            continue
        try:
            table = arc_table(pin, kind, row["clock"], edge)
            index_1, index_2, values = liberty.table(table, templates)
            model = liberty.lookup(index_1, index_2, values, 0.0, 0.0)
        except (ValueError, KeyError, IndexError, TypeError, ZeroDivisionError) as error:
            failures.append(f"{port}: {error}")
            continue
        block = input_constraint(row, side)
        gap = kind["sign"] * (block - model)
        if gap <= THRESHOLD_PS:
            continue
        # Rounded to the model's three decimals towards the safe side: setup up, hold down by no more than the gap
        amount = (math.ceil if side == "max" else math.floor)(gap * 1000) / 1000
        if amount > kind["limit"]:
            failures.append(f"{port} {kind['check']} {edge}: {model:.2f} ps in the model, {block:.2f} ps on the "
                            f"block, more than {kind['limit']:g} ps apart")
            continue
        edits.append((table.spans["values"][0], moved_values(values, kind["sign"] * amount)))
        print(f"{kind['verb']} {port} {kind['check']} {edge} on {row['clock']} by {amount:.3f} ps "
              f"({model:.2f} to {block:.2f} ps)")
    for side, count in timed.items():
        if not count:
            failures.append(f"{args.table}: no input port with a {KINDS[side]['check']} path")
    for port, pin in sorted(pins.items()):
        if group_of(port) not in MODEL_GROUPS:
            continue
        for side, kind in KINDS.items():
            if any(arc.value("timing_type") == kind["timing_type"] for arc in pin.children("timing")):
                for edge in ("rise", "fall"):
                    if (port, side, edge) not in rows:
                        failures.append(f"port {port} has a {kind['check']} arc but no {edge} row in {args.table}")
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
        print(f"FAIL the adjusted model does not read back: {error}")
        sys.exit(1)
    Path(args.out).write_text(text)
    print(f"{args.out}: {len(edits)} tables moved, {timed['max']} setup and {timed['min']} hold paths checked")


if __name__ == "__main__":
    main()
