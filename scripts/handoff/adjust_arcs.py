#!/usr/bin/env python3
"""Move the setup and hold arcs of a written timing model to the block's own figures at each input port and edge,
where the model writer is known to err. A setup table that comes out short is raised to the block's figure, which
errs on the safe side. A hold table that comes out long is lowered only where it is listed as traced and the trace
holds at this corner and data edge: the block's worst hold path runs through the listed cell at every traced pair of
clock and data slews, and the model exceeds the block by the same amount at each. A listed table whose trace fails
keeps the writer's figure, and a hold gap at a table not listed stops the step. Each table moves by one amount over
all its slews. The tables moved and kept are written beside the model, for the hand-off set."""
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
# A traced hold gap is the same at every traced point within this
TRACE_SPREAD_PS = 0.1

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


def read_listed(path, corner):
    """{(port, edge): (cell, trace)} of the listed hold tables of one corner."""
    listed = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 5 or words[2] not in ("rise", "fall"):
            raise ValueError(f"{path}:{number}: unread line: {line}")
        if words[1] == corner:
            listed[(words[0], words[2])] = (words[3], " ".join(words[4:]))
    return listed


def read_traces(path):
    """{(port, edge): [(clock_slew, data_slew, hold, cells)]} from the port timing step's traces."""
    traces = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# port edge clock_slew data_slew"):
        raise ValueError(f"{path}: no trace table")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 7 or "-" in words[4:6]:
            raise ValueError(f"{path}:{number}: unread line: {line}")
        port, edge, clock_slew, data_slew, slack, start, cells = words
        traces.setdefault((port, edge), []).append(
            (float(clock_slew), float(data_slew), float(start) - float(slack), cells.split(",")))
    return traces


def trace_gaps(points, cell, index_1, index_2, values):
    """The model's excess over the block at each traced point, or the reason why the trace fails."""
    if not points:
        return None, "no traced point"
    gaps = []
    for clock_slew, data_slew, hold, cells in points:
        if clock_slew not in index_1 or data_slew not in index_2:
            return None, f"slews {clock_slew:g}/{data_slew:g} ps are not points of the table's index"
        if not any(name.startswith(cell + "_") for name in cells):
            return None, f"the worst path at slews {clock_slew:g}/{data_slew:g} ps runs through no {cell}"
        gaps.append(liberty.lookup(index_1, index_2, values, clock_slew, data_slew) - hold)
    if max(gaps) - min(gaps) > TRACE_SPREAD_PS:
        return None, f"the gap runs from {min(gaps):.2f} to {max(gaps):.2f} ps over {len(gaps)} points"
    return gaps, None


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def moved_values(rows, amount):
    lines = ['"' + ",".join(number(value + amount) for value in row) + '"' for row in rows]
    return "(" + ",\\\n ".join(lines) + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the model as written")
    parser.add_argument("--table", required=True, help="port timing of the block with derates and no uncertainty")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--listed", required=True, help="the hold tables that may be lowered, with their traces")
    parser.add_argument("--traces", required=True, help="the block's worst hold paths at the listed tables' slews")
    parser.add_argument("--out", required=True)
    parser.add_argument("--moved", required=True, help="the list of moved and kept tables, for the hand-off set")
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
        listed = read_listed(args.listed, args.corner)
        traces = read_traces(args.traces)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        sys.exit(1)

    # Every setup and hold path of the timed groups, rise and fall apart
    edits = []
    moved = []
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
        if gap > kind["limit"]:
            failures.append(f"{port} {kind['check']} {edge}: {model:.2f} ps in the model, {block:.2f} ps on the "
                            f"block, more than {kind['limit']:g} ps apart")
            continue
        what = f"{port} {kind['check']} {edge} on {row['clock']}"
        if side == "min":
            if (port, edge) not in listed:
                failures.append(f"{what}: {model:.2f} ps in the model, {block:.2f} ps on the block, and the table "
                                f"is not listed in {args.listed}")
                continue
            cell, trace = listed[(port, edge)]
            gaps, reason = trace_gaps(traces.get((port, edge), []), cell, index_1, index_2, values)
            if gaps is None:
                print(f"kept {what} at {model:.2f} ps, {gap:.3f} ps above the block: not traced, {reason}")
                moved.append(f"{args.corner} {port} {kind['check']} {edge} kept 0.000 {model:.2f} {block:.2f} "
                             f"not traced: {reason}")
                continue
            # Lowered by the least gap of the traced points, so that no traced point ends below the block
            gap = min(gaps)
            note = (f"through {cell} at {len(gaps)} slew pairs, gap {min(gaps):.2f} to {max(gaps):.2f} ps; "
                    f"listed trace: {trace}")
        else:
            note = "setup raised to the block's figure"
        # Rounded to the model's three decimals towards the safe side: setup up, hold down by no more than the gap
        amount = (math.ceil if side == "max" else math.floor)(gap * 1000) / 1000
        edits.append((table.spans["values"][0], moved_values(values, kind["sign"] * amount)))
        print(f"{kind['verb']} {what} by {amount:.3f} ps ({model:.2f} to {model + kind['sign'] * amount:.2f} ps)")
        moved.append(f"{args.corner} {port} {kind['check']} {edge} {kind['verb']} {amount:.3f} {model:.2f} {block:.2f} "
                     f"{note}")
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
    header = ("# Tables of the written timing model moved or kept by the hand-off step, at ideal edges (ps)\n"
              "# Written by scripts/handoff/adjust_arcs.py\n"
              "# corner port check edge action amount model block note\n")
    Path(args.moved).write_text(header + "".join(line + "\n" for line in moved))
    print(f"{args.out}: {len(edits)} tables moved, {len(moved) - len(edits)} kept, {timed['max']} setup and "
          f"{timed['min']} hold paths checked")


if __name__ == "__main__":
    main()
