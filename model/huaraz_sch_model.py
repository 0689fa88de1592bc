#!/usr/bin/env python3
"""Transaction-level reference model of the Huaraz-SCH scheduler."""

import argparse
import sys
from dataclasses import dataclass

CONFIG_WINDOW = 0x1F
THROTTLE = 0x02
RESET_RATE_MAX = 256
RESET_BUCKET_DEPTH = 8

# Grants that can be on their way to the port (formation queue and output
# buffer). The interface specification does not give the figure; the RTL uses 6.
DEFAULT_CREDITS = 6


def split_line(line):
    """Channel, bank, row and column of a line address."""
    return line & 1, (line >> 8) & 0x3F, (line >> 14) & ((1 << 28) - 1), (line >> 1) & 0x7F


@dataclass
class HostRequest:
    number: int
    tag: int
    write: bool
    line: int
    data: int = 0
    old: bool = False
    issued: bool = False
    completed: bool = False
    answered: bool = False

    @property
    def config(self):
        return (self.line >> 42) & 0x1F == CONFIG_WINDOW

    @property
    def place(self):
        return split_line(self.line)

    @property
    def kind(self):
        if self.config:
            return 3 if self.write else 2
        return 1 if self.write else 0


class Descriptor:
    def __init__(self, fields):
        self.filter = fields.get("type") == "filter"
        base, count, stride = fields.get("base", 0), fields.get("count", 0), fields.get("stride", 0)
        self.reads = [(i, split_line(base + i * stride)) for i in range(count)]
        self.result_base = fields.get("result_base", 0)
        self.result_count = fields.get("result_count", 0) if self.filter else 0
        self.results = 0
        self.staged = []


class Bucket:
    """Upper bound on the kernel grants of one channel, from the largest rate and depth in force."""

    def __init__(self, credits):
        self.credits = credits
        self.restart(RESET_RATE_MAX, RESET_BUCKET_DEPTH)

    def restart(self, rate, depth):
        self.rate, self.depth = rate, depth
        self.grants = 0
        self.lowest = None

    def spend(self, cycle):
        # Kernel grants in any window of n cycles are at most depth + rate * n / 256,
        # and commands can trail their grants by the credits.
        level = 256 * self.grants - self.rate * cycle
        self.lowest = level if self.lowest is None else min(self.lowest, level)
        self.grants += 1
        excess = level - self.lowest + 256 - self.rate
        return excess <= 256 * (self.depth + self.credits)


class Model:
    def __init__(self, credits=DEFAULT_CREDITS):
        self.credits = credits
        self.errors = []
        self.verdicts = []
        self.history = []
        self.mclk_reset()

    def mclk_reset(self):
        self.requests = []
        self.count = 0
        self.bound = {}
        self.descriptors = {}
        self.kernel_out = {}
        self.open_rows = {}
        self.sequence = [0, 0]
        self.rate, self.depth = RESET_RATE_MAX, RESET_BUCKET_DEPTH
        self.throttle_pending = None
        self.buckets = [Bucket(self.credits), Bucket(self.credits)]

    def error(self, cycle, text):
        self.errors.append(f"{cycle}: {text}")

    def current(self):
        return [r for r in self.requests if not r.old]

    def set_throttle(self, rate, depth):
        if (rate, depth) != (self.rate, self.depth):
            self.rate, self.depth = rate, depth
            for bucket in self.buckets:
                bucket.restart(rate, depth)

    # host side

    def on_req(self, cycle, f):
        # The ingress takes a request only after an hclk reset's flush, so an
        # old request that has no command by now never gets one.
        self.requests = [r for r in self.requests if not (r.old and not r.issued)]
        request = HostRequest(self.count, f["tag"], bool(f.get("write", 0)), f["line"], f.get("data", 0))
        self.count += 1
        if any(r.tag == request.tag for r in self.current()):
            self.error(cycle, f"host reused tag {request.tag} while it is outstanding (trace error)")
        self.requests.append(request)
        self.history.append(request)
        if request.config and request.write and request.line & 0xFF == THROTTLE:
            rate = (request.data & 0x3FF) or 1
            depth = ((request.data >> 40) & 0xFF) or 1
            # Until the write is acknowledged the old and new values both apply.
            self.throttle_pending = (request, rate, depth)
            self.set_throttle(max(rate, self.rate), max(depth, self.depth))

    def on_hrst(self, cycle, f):
        for request in self.requests:
            request.old = True
        self.requests = [r for r in self.requests if not r.config and not r.completed]

    def on_mrst(self, cycle, f):
        self.mclk_reset()

    def on_rsp(self, cycle, f):
        tag, kind = f["tag"], f["kind"]
        match = [r for r in self.current() if r.tag == tag]
        if not match:
            self.error(cycle, f"response tag {tag} kind {kind} answers no current request")
            return
        request = match[0]
        if kind != request.kind:
            self.error(cycle, f"response tag {tag} has kind {kind}, request wants {request.kind}")
        if not request.config and not request.completed:
            self.error(cycle, f"response tag {tag} before its request's completion")
        self.requests.remove(request)
        request.answered = True
        if self.throttle_pending and self.throttle_pending[0] is request:
            self.set_throttle(*self.throttle_pending[1:])
            self.throttle_pending = None

    # kernel side

    def on_launch(self, cycle, f):
        self.descriptors[f["id"]] = Descriptor(f)

    def on_result(self, cycle, f):
        descriptor = self.descriptors.get(f["id"])
        if descriptor is None or descriptor.results >= descriptor.result_count:
            return
        k = descriptor.results
        descriptor.staged.append((k, split_line(descriptor.result_base + k)))
        descriptor.results += 1

    # channel side

    def on_cmd(self, cycle, f):
        channel = f["ch"]
        place = (channel, f["bank"], f["row"], f["column"])
        write, kernel, tag = bool(f["write"]), bool(f["kernel"]), f["cpl_tag"]
        reason = self.check_command(cycle, channel, place, write, kernel, tag, f)
        self.verdicts.append((cycle, channel, f["sequence"], reason))
        if reason != "allowed":
            self.error(cycle, f"command ch{channel} sequence {f['sequence']}: {reason}")

    def check_command(self, cycle, channel, place, write, kernel, tag, f):
        if f["sequence"] != self.sequence[channel]:
            return f"sequence {f['sequence']}, expected {self.sequence[channel]}"
        self.sequence[channel] = (self.sequence[channel] + 1) % 4096
        bank_key = (channel, place[1])
        open_row = self.open_rows.get(bank_key)
        self.open_rows[bank_key] = place[2]
        if f.get("hit") and open_row != place[2]:
            return f"false row hit (open row {open_row}, command row {place[2]})"
        if bool(tag >> 7) != kernel:
            return "completion tag and kernel bit disagree"
        if kernel:
            return self.check_kernel(cycle, channel, place, write, tag)
        return self.check_host(channel, place, write, tag)

    def check_host(self, channel, place, write, tag):
        waiting = [r for r in self.requests if not r.config and not r.issued]
        match = [r for r in waiting if r.place == place and r.write == write]
        if not match:
            return "host command with no waiting request (lost, repeated or invented)"
        request = match[0]
        if not request.old:
            for other in waiting:
                if not other.old and other.number < request.number and other.place[:3] == place[:3]:
                    return f"same-source same-row order: host tag {request.tag} before tag {other.tag}"
        index = (channel, tag & 0x7F)
        if index in self.bound:
            return f"completion tag {tag} still in use"
        request.issued = True
        self.bound[index] = request
        return "allowed"

    def check_kernel(self, cycle, channel, place, write, tag):
        descriptor = self.descriptors.get(tag & 0x3F)
        if descriptor is None or bool((tag >> 6) & 1) != write:
            return "kernel command of no running descriptor"
        pending = descriptor.staged if write else descriptor.reads
        match = [entry for entry in pending if entry[1] == place]
        if not match:
            return "kernel write of an unstaged result" if write else "kernel read that no descriptor issues"
        entry = match[0]
        if any(other[0] < entry[0] and other[1][:3] == place[:3] for other in pending):
            return "same-source same-row order: kernel command ahead of an older one"
        if not self.buckets[channel].spend(cycle):
            return f"token bucket overdrawn (rate {self.rate}/256, depth {self.depth})"
        pending.remove(entry)
        key = (channel, tag)
        self.kernel_out[key] = self.kernel_out.get(key, 0) + 1
        return "allowed"

    def on_cpl(self, cycle, f):
        channel, tag = f["ch"], f["tag"]
        if tag >> 7:
            key = (channel, tag)
            if not self.kernel_out.get(key):
                self.error(cycle, f"kernel completion ch{channel} tag {tag:#x} with no command")
            else:
                self.kernel_out[key] -= 1
            return
        request = self.bound.pop((channel, tag & 0x7F), None)
        if request is None:
            self.error(cycle, f"host completion ch{channel} index {tag} with no command")
            return
        request.completed = True
        if request.old and request in self.requests:
            self.requests.remove(request)

    def on_idle(self, cycle, f):
        for request in self.current():
            self.error(cycle, f"no response to tag {request.tag} kind {request.kind}")
        for (channel, index) in self.bound:
            self.error(cycle, f"ch{channel} index {index} never completed")
        for (channel, tag), count in self.kernel_out.items():
            if count:
                self.error(cycle, f"ch{channel} kernel tag {tag:#x}: {count} commands not completed")
        for number, descriptor in self.descriptors.items():
            if descriptor.reads or descriptor.staged:
                self.error(cycle, f"descriptor {number}: {len(descriptor.reads)} reads and "
                                  f"{len(descriptor.staged)} staged writes not issued")

    def predicted_responses(self):
        # Every request answered so far, and every current one that is due.
        return [(r.tag, r.kind, r.answered) for r in self.history
                if r.answered or (not r.old and r in self.requests and (r.config or r.completed))]

    def run(self, lines):
        for number, text in enumerate(lines, 1):
            text = text.split("#")[0].strip()
            if not text:
                continue
            words = text.split()
            try:
                cycle, event = int(words[0], 0), words[1]
                fields = {}
                for word in words[2:]:
                    key, value = word.split("=", 1)
                    fields[key] = value if key == "type" else int(value, 0)
                handler = getattr(self, "on_" + event)
            except (ValueError, IndexError, AttributeError):
                raise SystemExit(f"trace line {number}: cannot parse: {text}")
            try:
                handler(cycle, fields)
            except KeyError as missing:
                raise SystemExit(f"trace line {number}: {event} needs {missing}")
        return not self.errors


# self-test

GOOD = """
# host read and write to one row of channel 0, bank 3, row 5
0 req tag=1 write=0 line=0x14302
1 req tag=2 write=1 line=0x14304
10 cmd ch=0 write=0 kernel=0 hit=0 bank=3 row=5 column=1 cpl_tag=0 sequence=0
11 cmd ch=0 write=1 kernel=0 hit=1 bank=3 row=5 column=2 cpl_tag=1 sequence=1
# scan of two lines on channel 1, filter with one result written to channel 0
12 launch id=4 type=scan base=0x28101 count=2 stride=2
13 launch id=5 type=filter base=0x28103 count=0 stride=0 result_base=0x8210 result_count=1
14 cmd ch=1 write=0 kernel=1 hit=0 bank=1 row=10 column=0 cpl_tag=0x84 sequence=0
15 cmd ch=1 write=0 kernel=1 hit=1 bank=1 row=10 column=1 cpl_tag=0x84 sequence=1
16 result id=5
20 cmd ch=0 write=1 kernel=1 hit=0 bank=2 row=2 column=8 cpl_tag=0xc5 sequence=2
30 cpl ch=0 tag=0
31 cpl ch=0 tag=1
32 cpl ch=1 tag=0x84
33 cpl ch=1 tag=0x84
34 cpl ch=0 tag=0xc5
40 rsp kind=0 tag=1
41 rsp kind=1 tag=2
# configuration write of THROTTLE, then tag reuse across an hclk reset
50 req tag=3 write=1 line=0x7c0000000002 data=0x080000000100
55 rsp kind=3 tag=3
60 req tag=7 write=0 line=0x14302
70 cmd ch=0 write=0 kernel=0 hit=1 bank=3 row=5 column=1 cpl_tag=2 sequence=3
75 hrst
90 req tag=7 write=0 line=0x14304
95 cpl ch=0 tag=2
100 cmd ch=0 write=0 kernel=0 hit=1 bank=3 row=5 column=2 cpl_tag=3 sequence=4
110 cpl ch=0 tag=3
120 rsp kind=0 tag=7
130 idle
"""

# Each wrong trace is the good one with one change, and names the error it must give.
WRONG = [
    ("host commands to one row out of order", "same-source same-row order",
     [("10 cmd ch=0 write=0 kernel=0 hit=0 bank=3 row=5 column=1 cpl_tag=0 sequence=0",
       "10 cmd ch=0 write=1 kernel=0 hit=0 bank=3 row=5 column=2 cpl_tag=1 sequence=0"),
      ("11 cmd ch=0 write=1 kernel=0 hit=1 bank=3 row=5 column=2 cpl_tag=1 sequence=1",
       "11 cmd ch=0 write=0 kernel=0 hit=1 bank=3 row=5 column=1 cpl_tag=0 sequence=1")]),
    ("kernel write before its result", "unstaged result",
     [("16 result id=5", "21 result id=5")]),
    ("old response answers a reused tag", "before its request's completion",
     [("120 rsp kind=0 tag=7", "96 rsp kind=0 tag=7")]),
    ("response twice", "answers no current request",
     [("41 rsp kind=1 tag=2", "41 rsp kind=1 tag=2\n42 rsp kind=1 tag=2")]),
    ("false row hit", "false row hit",
     [("15 cmd ch=1 write=0 kernel=1 hit=1 bank=1 row=10 column=1",
       "15 cmd ch=1 write=0 kernel=1 hit=1 bank=1 row=11 column=1")]),
    ("token bucket overdrawn", "token bucket overdrawn",
     [("13 launch id=5", "13 launch id=6 type=scan base=0x101 count=12 stride=0\n13 launch id=5"),
      ("14 cmd", "\n".join(f"{21 + i} cmd ch=1 write=0 kernel=1 hit={int(i > 0)} bank=1 row=0 column=0 "
                           f"cpl_tag=0x86 sequence={i + 2}" for i in range(12)) + "\n14 cmd")]),
]


def selftest():
    ok = True
    model = Model()
    if not model.run(GOOD.splitlines()):
        print("selftest: good trace rejected:\n  " + "\n  ".join(model.errors))
        ok = False
    else:
        print(f"selftest: good trace accepted, {len(model.verdicts)} commands allowed")
    for name, expect, edits in WRONG:
        text = GOOD
        for old, new in edits:
            if old not in text:
                raise SystemExit(f"selftest: case '{name}' does not apply")
            text = text.replace(old, new, 1)
        model = Model()
        if name == "token bucket overdrawn":
            text = "0 req tag=9 write=1 line=0x7c0000000002 data=0x0000000010\n1 rsp kind=3 tag=9\n" + text
        model.run(sorted(text.splitlines(), key=lambda line: int(line.split()[0], 0) if line.strip()
                         and not line.startswith("#") else -1))
        found = [e for e in model.errors if expect in e]
        print(f"selftest: {name}: " + (f"rejected ({found[0]})" if found else "NOT rejected"))
        ok = ok and bool(found)
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", nargs="?", help="trace file, one event per line")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--credits", type=int, default=DEFAULT_CREDITS)
    parser.add_argument("--verbose", action="store_true", help="print a verdict for every command")
    parser.add_argument("--predict", action="store_true", help="print the predicted host responses")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1
    if not args.trace:
        parser.error("a trace or --selftest is needed")
    model = Model(args.credits)
    with open(args.trace) as handle:
        passed = model.run(handle)
    if args.verbose:
        for cycle, channel, sequence, reason in model.verdicts:
            print(f"{cycle} ch{channel} sequence {sequence}: {reason}")
    if args.predict:
        for tag, kind, answered in model.predicted_responses():
            print(f"response tag {tag} kind {kind}: " + ("seen" if answered else "due, not seen"))
    for text in model.errors:
        print("error: " + text)
    print(f"{len(model.verdicts)} commands, {len(model.errors)} errors")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
