#!/usr/bin/env python3
"""Scan shift check: write the patterns for every chain, then judge the scan outputs that the simulation printed."""
import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
FLOP = re.compile(r"^  \S+$")
SAMPLE = re.compile(r"^(\d+) ([01xzXZ]+)$")


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = HEADER.match(line)
        if header:
            index, clock, length, scan_in, scan_out = header.groups()
            if not index == scan_in == scan_out:
                sys.exit(f"{path}:{number}: chain {index} is not on scan_in[{index}] and scan_out[{index}]")
            if any(chain["index"] == int(index) for chain in chains):
                sys.exit(f"{path}:{number}: chain {index} is listed twice")
            chains.append({"index": int(index), "clock": clock, "length": int(length)})
        elif not FLOP.match(line):
            sys.exit(f"{path}:{number}: unread line: {line}")
    if not chains:
        sys.exit(f"{path}: no chains")
    return chains


def port_count(netlist):
    match = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", netlist, re.M)
    if not match:
        sys.exit("the netlist has no scan_in bus")
    return int(match.group(1)) + 1


# Patterns
# Every chain gets an alternating fill longer than the longest chain, in opposite phase on neighbouring chains, and
# then a one that walks across the chains, so that a chain one stage short or long, or two chains crossed, shows.
def patterns(ports, longest):
    fill = longest + 2
    size = fill + ports + 2
    rows = []
    for cycle in range(size):
        if cycle < fill:
            rows.append([(cycle + chain) % 2 for chain in range(ports)])
        else:
            rows.append([int(cycle - fill == chain) for chain in range(ports)])
    return rows


def plan(chains, ports):
    longest = max(chain["length"] for chain in chains)
    rows = patterns(ports, longest)
    return rows, len(rows) + longest + 2


def prepare(args):
    chains = read_chains(args.chains)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    ports = port_count(Path(args.netlist).read_text())
    rows, cycles = plan(chains, ports)
    rows += [[0] * ports] * (cycles - len(rows))
    with open(out / "patterns.txt", "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    (out / "scan_shift_size.sv").write_text(
        f"package scan_shift_size;\n  localparam int CHAINS = {ports};\n  localparam int CYCLES = {cycles};\nendpackage\n")
    print(f"scan: {len(chains)} chains in the report, {ports} scan ports, {cycles} shift cycles")


def read_samples(log, ports, cycles):
    samples = {}
    done = False
    for line in Path(log).read_text(errors="replace").splitlines():
        sample = SAMPLE.match(line)
        if sample and len(sample.group(2)) == ports:
            bits = sample.group(2).lower()
            samples[int(sample.group(1))] = bits[::-1]
        elif line == "scan shift done":
            done = True
        elif line.startswith("simulator exit status"):
            print(line)
            done = False
    if not done or sorted(samples) != list(range(cycles)):
        return None
    return [samples[cycle] for cycle in range(cycles)]


# The scan flops have only QN, so each stage inverts, and a chain gives back its input after exactly LENGTH
# cycles, inverted when LENGTH is odd.
def judge_chain(chain, sent, seen, cycles):
    length = chain["length"]
    size = len(sent)

    def matches(delay, invert):
        return all(seen[delay + cycle] == str(sent[cycle] ^ invert) for cycle in range(size))

    if matches(length, length % 2):
        return None
    for delay in range(cycles - size + 1):
        for invert in (0, 1):
            if matches(delay, invert):
                polarity = "inverted" if invert else "not inverted"
                return f"the pattern comes out after {delay} cycles, {polarity}"
    unknown = sum(1 for bit in seen[length:] if bit not in "01")
    if unknown:
        return f"{unknown} unknown scan outputs from cycle {length} on"
    return "the pattern does not come out"


def judge(args):
    chains = read_chains(args.chains)
    out = Path(args.out)
    ports = port_count(Path(args.netlist).read_text())
    rows, cycles = plan(chains, ports)
    samples = read_samples(out / "shift.log", ports, cycles)

    passed = 0
    failed = 0
    indices = {chain["index"] for chain in chains}
    for port in range(ports):
        if port not in indices:
            print(f"scan_out[{port}]: FAIL, no chain in the report")
            failed += 1
    for chain in chains:
        name = f"chain {chain['index']} {chain['clock']} {chain['length']}"
        if chain["index"] >= ports:
            problem = "no such scan port in the netlist"
        elif samples is None:
            problem = "the simulation did not finish"
        else:
            sent = [row[chain["index"]] for row in rows]
            seen = [cycle[chain["index"]] for cycle in samples]
            problem = judge_chain(chain, sent, seen, cycles)
        if problem:
            print(f"{name}: FAIL, {problem}")
            failed += 1
        else:
            print(f"{name}: pass")
            passed += 1
    print(f"scan: {passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("judge")
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
