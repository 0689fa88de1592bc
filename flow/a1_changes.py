#!/usr/bin/env python3
"""Logic change list of revision A1: the edits to the finished A0 netlist that give the A1 synthesis's registers.

Both netlists are simulated on the same random register states and port values. Every register whose next state
differs is one of the change's. A register whose new value is its old one ORed with the mclk reset (or ANDed with
its inverse) gets that gate at its functional D input. Any other register gets one edit in its read logic, found by
trying each input pin of its cone: a tie to a constant, or the pin's net ORed with a net of the cone of another
changed register. The edit kept must give the A1 next state on every pattern, and the one furthest from the
register is preferred, so that the register's hold, write mask and read mux act on the new term as on the old.
Writes OpenROAD Tcl for flow/a1_eco.tcl; the ECO stage picks the spare cells.
"""

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stats_changes import MASK, WIDTH, Netlist, read_instances, read_liberty  # noqa: E402

RESET_REGISTER = 'u_clocking.m_rst'
SEARCH_SALTS = 24
CHECK_SALTS = 96


def base(name):
    """A register's name without the suffix that synthesis gives its cell."""
    return name.split('$')[0]


def keyed(key, dense, salt=0):
    """Random bits that depend only on the key, so that both netlists see the same values. Half of the patterns
    hold registers mostly at 0, so that index decodes and wide ORs take both values."""
    words = []
    for part in range(4):
        digest = hashlib.sha256(('%s/%d/%d' % (key, part, salt)).encode()).digest()
        words.append(int.from_bytes(digest * (WIDTH // 256), 'little') & MASK)
    if not dense:
        return words[0]
    sparse = words[1] & words[2] & words[3]
    half = (1 << (WIDTH // 2)) - 1
    return (words[0] & half) | (sparse & ~half & MASK)


def normal(edit):
    """A found edit as (depth, 'or' or 'and', gate, pin, net, terms): the pin's net ORed with the AND of the terms,
    or ANDed with their NAND. A term is a net, with ~ for its inverse."""
    depth, kind, name, pin, net, donor = edit
    terms = donor.split()
    if kind == 'or_pair':
        return (depth, 'or', name, pin, net, tuple(terms))
    if kind == 'and_pair':
        return (depth, 'and', name, pin, net, tuple(terms))
    inverse = kind.endswith('_inverse')
    if kind.startswith('or'):
        return (depth, 'or', name, pin, net, ('~' + donor if inverse else donor,))
    return (depth, 'and', name, pin, net, (donor if inverse else '~' + donor,))


def apply_edits(design, names, chosen, salt):
    """Values of the gates in names with the ties and the read edits made."""
    design.salt = salt
    overrides = {(edit[1], edit[2]): edit[3] * MASK for edit in chosen if edit[0] == 'tie'}
    values = design.evaluate(names, {}, overrides)
    for edit in chosen:
        if edit[0] not in ('or', 'and'):
            continue
        present = design.value(values, design.pin(edit[1], edit[2]))
        term = MASK
        for word in edit[3]:
            value = design.value(values, word.lstrip('~'))
            term &= ~value & MASK if word.startswith('~') else value
        overrides[(edit[1], edit[2])] = present | term if edit[0] == 'or' else present & ~term & MASK
    values = design.evaluate(names, {}, overrides)
    design.salt = 0
    return values


def pair_edits(design, union_values, search, offered, name, pin, net, depth, need_one, need_zero):
    """Edits that take the AND of two terms: the pin's net ORed with it (one AO22) or ANDed with its inverse (a
    NAND2 and an AO22). Each term is a net of another changed register's cone or its inverse."""
    terms = []
    for donor in offered:
        for inverted in (False, True):
            values = {}
            for salt in search:
                design.salt = salt
                value = design.value(union_values[salt], donor)
                values[salt] = ~value & MASK if inverted else value
            terms.append((('~' if inverted else '') + donor, values))
    edits = []
    for operation in ('or', 'and'):
        cover, avoid = {}, {}
        possible = True
        for salt in search:
            design.salt = salt
            present = design.value(union_values[salt], net)
            if operation == 'or':
                cover[salt], avoid[salt] = need_one[salt] & ~present & MASK, need_zero[salt]
                possible &= not present & need_zero[salt]
            else:
                cover[salt], avoid[salt] = need_zero[salt] & present, need_one[salt]
                possible &= not need_one[salt] & ~present & MASK
        if not possible:
            continue
        wide = [term for term in terms if all(term[1][salt] & cover[salt] == cover[salt] for salt in search)]
        for first in range(len(wide)):
            for second in range(first + 1, len(wide)):
                a, b = wide[first][1], wide[second][1]
                if all(not a[salt] & b[salt] & avoid[salt] for salt in search):
                    edits.append((depth, operation + '_pair', name, pin, net, wide[first][0] + ' ' + wide[second][0]))
    design.salt = 0
    return edits


def routed_cone_values(design, names, salt):
    design.salt = salt
    values = design.evaluate(names, {})
    design.salt = 0
    return values


class Design(Netlist):
    def __init__(self, path, liberty):
        text = open(path).read()
        super().__init__(read_instances(text), liberty)
        self.ports = set(re.findall(r'^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;', text, re.M))
        self.flops = {base(name): name for name, (cell, _) in self.instances.items() if re.match(r'S?DFF|SDF', cell)}
        self.order = self.topological()
        self.salt = 0

    def topological(self):
        combinational = {name for name in self.instances if self.combinational(name)}
        self.is_gate = combinational
        order = []
        state = {}
        for start in sorted(combinational):
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                cell, pins = self.instances[name]
                for pin, net in pins.items():
                    if self.liberty[cell][pin][0] != 'input' or net not in self.driver:
                        continue
                    driver = self.driver[net][0]
                    if driver in combinational and not state.get(driver):
                        stack.append((driver, False))
        return order

    def leaf(self, net):
        """Value of a net that no gate drives: a register's output, a macro's, a port or a constant."""
        if net == "1'b1":
            return MASK
        if net in (None, "1'b0"):
            return 0
        if net not in self.driver:
            return keyed('port/' + net, False, self.salt)
        name, pin = self.driver[net]
        if base(name) in self.flops and self.flops[base(name)] == name:
            state = keyed('register/' + base(name), True, self.salt)
            return ~state & MASK if pin == 'QN' else state
        return keyed('cell/%s/%s' % (name, pin), False, self.salt)

    def inputs(self, name, values, overrides=None):
        cell, pins = self.instances[name]
        v = {}
        for pin, (direction, _) in self.liberty[cell].items():
            if direction != 'input':
                continue
            if overrides and (name, pin) in overrides:
                v[pin] = overrides[(name, pin)]
                continue
            net = pins.get(pin)
            v[pin] = values[net] if net in values else self.leaf(net)
        return v

    def evaluate(self, names, values, overrides=None):
        for name in names:
            cell, pins = self.instances[name]
            v = self.inputs(name, values, overrides)
            for pin, (direction, _) in self.liberty[cell].items():
                if direction == 'output' and pin in pins:
                    values[pins[pin]] = eval(self.functions[(cell, pin)]) & MASK
        return values

    def simulate_all(self):
        return self.evaluate(self.order, {})

    def value(self, values, net):
        return values[net] if net in values else self.leaf(net)

    def cone(self, net):
        """Gates in the fan-in of a net up to registers, macros and ports, in evaluation order."""
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in self.driver:
                continue
            name = self.driver[current][0]
            if name in found or name not in self.is_gate:
                continue
            found.add(name)
            cell, pins = self.instances[name]
            stack += [n for p, n in pins.items() if self.liberty[cell][p][0] == 'input']
        return [name for name in self.order if name in found]

    def fanout(self, names):
        """Output nets of the gates given and of every gate that they reach, up to registers."""
        nets = set()
        stack = list(names)
        seen = set(stack)
        while stack:
            cell, pins = self.instances[stack.pop()]
            for pin, net in pins.items():
                if self.liberty[cell][pin][0] != 'output':
                    continue
                nets.add(net)
                for load, _ in self.loads[net]:
                    if load in self.is_gate and load not in seen:
                        seen.add(load)
                        stack.append(load)
        return nets

    def exclusive(self, order, flop):
        """Gates of a cone whose every load lies in the cone or is the register's D input, so that an edit there
        reaches no other register or port."""
        own = set()
        for name in reversed(order):
            cell, pins = self.instances[name]
            outputs = [net for pin, net in pins.items() if self.liberty[cell][pin][0] == 'output']
            if all(self.loads[net] and all(load[0] in own or load == (flop, 'D') for load in self.loads[net])
                   and re.sub(r'\[\d+\]$', '', net) not in self.ports for net in outputs):
                own.add(name)
        return own


def copies(design, net):
    """The nets that carry the same value as net through buffers and inverters of the same tree."""
    root, inverted = design.source(net)
    found = []
    frontier = [(root, False)]
    while frontier:
        current, parity = frontier.pop()
        if parity == inverted:
            found.append(current)
        for name, _ in design.loads[current]:
            if design.is_repeater(name) and not design.instances[name][0].startswith('HB'):
                frontier.append((design.pin(name, 'Y'), parity ^ design.instances[name][0].startswith('INV')))
    if net not in found:
        sys.exit('change list: %s is missing from the copies of its own tree' % net)
    return sorted(found)


def tcl(word):
    return '{%s}' % word


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--routed', required=True, help='netlist of the finished A0 block')
    parser.add_argument('--reference', required=True, help='synthesis of the A1 RTL')
    parser.add_argument('--liberty', required=True, help='file with one Liberty path a line')
    parser.add_argument('-o', '--out', required=True)
    args = parser.parse_args()

    liberty = read_liberty([line.strip() for line in open(args.liberty) if line.strip()])
    routed = Design(args.routed, liberty)
    reference = Design(args.reference, liberty)
    routed_values = routed.simulate_all()
    reference_values = reference.simulate_all()

    # Registers whose next state differs
    changed = {}
    missing = sorted(set(routed.flops) ^ set(reference.flops))
    for register in sorted(set(routed.flops) & set(reference.flops)):
        old = routed.value(routed_values, routed.pin(routed.flops[register], 'D'))
        new = reference.value(reference_values, reference.pin(reference.flops[register], 'D'))
        if old != new:
            changed[register] = (old, new)
    print('change list: %d registers in both netlists, %d differ, %d in one only'
          % (len(set(routed.flops) & set(reference.flops)), len(changed), len(missing)))
    for register in missing:
        print('  only in %s: %s' % ('A0' if register in routed.flops else 'A1', register))
    if not changed:
        sys.exit('change list: no register differs, so there is nothing to change')
    if RESET_REGISTER not in routed.flops:
        sys.exit('change list: no register %s' % RESET_REGISTER)

    # True copies of the reset: the register's output through buffers and inverters of even count
    reset_flop = routed.flops[RESET_REGISTER]
    reset_state = keyed('register/' + RESET_REGISTER, True)
    reset_nets = []
    frontier = [(routed.pin(reset_flop, pin), pin == 'QN') for pin in ('Q', 'QN') if pin in routed.instances[reset_flop][1]]
    while frontier:
        net, inverted = frontier.pop()
        if not inverted:
            reset_nets.append(net)
        for name, pin in routed.loads[net]:
            if routed.is_repeater(name) and not routed.instances[name][0].startswith('HB'):
                frontier.append((routed.pin(name, 'Y'), inverted ^ routed.instances[name][0].startswith('INV')))
    if not reset_nets:
        sys.exit('change list: the reset has no copy in true polarity')

    lines = ['# Generated by flow/a1_changes.py from %s and %s' % (args.routed, args.reference)]
    read_edits = []
    chosen = []
    for register, (old, new) in changed.items():
        flop = routed.flops[register]
        if new == old | reset_state and new != old:
            chosen.append(('reset', register))
            lines.append('a1_reset_ahead %s D %s' % (tcl(flop), tcl(' '.join(sorted(reset_nets)))))
            print('  %s: reset value 1, the reset ORed in at D' % register)
        elif new == old & ~reset_state & MASK and new != old:
            sys.exit('change list: %s resets to 0 now, which takes a gate that this list does not write' % register)
        else:
            read_edits.append(register)

    # Read logic
    # The nets that another changed register's cone offers, and each register's cone with its downstream lists
    cones = {register: routed.cone(routed.pin(routed.flops[register], 'D')) for register in read_edits}
    donors = defaultdict(set)
    for register in read_edits:
        for name in cones[register]:
            for pin, net in routed.instances[name][1].items():
                if routed.liberty[routed.instances[name][0]][pin][0] == 'output':
                    donors[register].add(net)
    # The capture of a response is rare on random states, so the cones alone are simulated on many pattern sets
    search = range(SEARCH_SALTS)
    union = [name for name in routed.order if any(name in set(cones[register]) for register in read_edits)]
    union_values = {salt: routed_cone_values(routed, union, salt) for salt in search}
    ties = {}
    for register in read_edits:
        flop = routed.flops[register]
        d_net = routed.pin(flop, 'D')
        reference_cone = reference.cone(reference.pin(reference.flops[register], 'D'))
        targets = {salt: reference.value(routed_cone_values(reference, reference_cone, salt),
                                         reference.pin(reference.flops[register], 'D')) for salt in search}
        order = cones[register]
        depth = {name: index for index, name in enumerate(order)}
        own = routed.exclusive(order, flop)
        offered = sorted(net for other in read_edits if other != register for net in donors[other])
        found = []
        for name in order:
            if name not in own:
                continue
            cell, pins = routed.instances[name]
            downstream = [n for n in order if depth[n] >= depth[name]]
            for pin, net in pins.items():
                if routed.liberty[cell][pin][0] != 'input':
                    continue

                # The patterns on which the pin must be 1, and those on which it must be 0
                need_one, need_zero, possible = {}, {}, True
                for salt in search:
                    routed.salt = salt
                    results = []
                    for constant in (0, MASK):
                        values = dict(union_values[salt])
                        routed.evaluate(downstream, values, {(name, pin): constant})
                        results.append(~(routed.value(values, d_net) ^ targets[salt]) & MASK)
                    need_one[salt] = results[1] & ~results[0] & MASK
                    need_zero[salt] = results[0] & ~results[1] & MASK
                    if ~(results[0] | results[1]) & MASK:
                        possible = False
                        break
                if not possible:
                    continue
                if not any(need_one.values()):
                    found.append((depth[name], 'tie', name, pin, net, 0))
                    continue
                if not any(need_zero.values()):
                    found.append((depth[name], 'tie', name, pin, net, 1))
                    continue

                # A term of another changed register's cone, ORed in or ANDed in, in either polarity
                for donor in offered:
                    for inverted in (False, True):
                        for operation in ('or', 'and'):
                            good = True
                            for salt in search:
                                routed.salt = salt
                                present = routed.value(union_values[salt], net)
                                value = routed.value(union_values[salt], donor)
                                value = ~value & MASK if inverted else value
                                result = present | value if operation == 'or' else present & value
                                if result & need_one[salt] != need_one[salt] or result & need_zero[salt]:
                                    good = False
                                    break
                            if good:
                                found.append((depth[name], operation + ('_inverse' if inverted else ''), name, pin,
                                              net, donor))
                if not any(edit[2:4] == (name, pin) for edit in found):
                    found += pair_edits(routed, union_values, search, offered, name, pin, net, depth[name],
                                        need_one, need_zero)
        routed.salt = 0
        if not found:
            sys.exit('change list: no edit of one or two terms gives the A1 value of %s' % register)
        ties[register] = found
        print('  %s: %d edits give the A1 value (%s)' % (register, len(found), ', '.join(
            '%d %s' % (sum(1 for edit in found if edit[1] == kind), kind)
            for kind in ('tie', 'or', 'and', 'or_inverse', 'and_inverse', 'or_pair', 'and_pair'))))

    # A tie first. Otherwise the edit whose terms lie upstream of every tie, with the net that a tie frees among
    # them, the fewest inverters and the pin furthest from the register.
    for register in read_edits:
        tied = [edit for edit in ties[register] if edit[1] == 'tie']
        if tied:
            edit = min(tied, key=lambda e: (e[0], e[2], e[3]))
            lines.append('a1_tie %s %s %d' % (tcl(edit[2]), edit[3], edit[5]))
            chosen.append(('tie', edit[2], edit[3], edit[5]))
            print('  %s: %s/%s tied to %d (was %s)' % (register, edit[2], edit[3], edit[5], edit[4]))
    freed = {routed.pin(edit[1], edit[2]) for edit in chosen if edit[0] == 'tie'}
    after_ties = routed.fanout({edit[1] for edit in chosen if edit[0] == 'tie'})
    for register in read_edits:
        if any(edit[0] == 'tie' and edit[1] in cones[register] for edit in chosen):
            continue
        edits = [normal(edit) for edit in ties[register]]
        edits = [edit for edit in edits if not any(term.lstrip('~') in after_ties for term in edit[5])]
        if not edits:
            sys.exit('change list: every edit of %s reads a net that a tie changes' % register)
        edit = min(edits, key=lambda e: (not any(term.lstrip('~') in freed for term in e[5]),
                                         sum(term.startswith('~') for term in e[5]), e[0], e[2], e[3], e[5]))
        if any(term.startswith('~') for term in edit[5]):
            sys.exit('change list: the edit of %s needs an inverted term, which the ECO stage does not make' % register)
        terms = ' '.join(tcl(' '.join(copies(routed, term))) for term in edit[5])
        lines.append('a1_%s_ahead %s %s %s' % (edit[1], tcl(edit[2]), edit[3], tcl(terms)))
        chosen.append((edit[1], edit[2], edit[3], edit[5]))
        print('  %s: %s/%s (%s) %s %s' % (register, edit[2], edit[3], edit[4],
                                          'ORed with AND of' if edit[1] == 'or' else 'ANDed with NAND of',
                                          ' '.join(edit[5])))

    # The read edits on the cones, on pattern sets that the search did not see
    changed_patterns = defaultdict(int)
    for salt in range(SEARCH_SALTS, SEARCH_SALTS + CHECK_SALTS):
        values = apply_edits(routed, union, chosen, salt)
        for register in read_edits:
            d_pin = reference.pin(reference.flops[register], 'D')
            target = reference.value(routed_cone_values(reference, reference.cone(d_pin), salt), d_pin)
            routed.salt = salt
            old = routed.value(union_values.get(salt) or routed_cone_values(routed, union, salt),
                               routed.pin(routed.flops[register], 'D'))
            new = routed.value(values, routed.pin(routed.flops[register], 'D'))
            routed.salt = 0
            if new != target:
                sys.exit('change list: with the edits, %s differs on pattern set %d' % (register, salt))
            changed_patterns[register] += bin(old ^ new).count('1')
    for register in read_edits:
        if not changed_patterns[register]:
            sys.exit('change list: the check patterns never reach the change of %s' % register)
        print('  %s: A1 value on %d pattern sets, %d patterns where it differs from A0'
              % (register, CHECK_SALTS, changed_patterns[register]))

    # The edits again on patterns of their own
    routed.salt = reference.salt = 1
    routed_values = routed.simulate_all()
    reference_values = reference.simulate_all()
    routed_values = apply_edits(routed, routed.order, chosen, 1)
    routed.salt = 1
    reset_state = keyed('register/' + RESET_REGISTER, True, 1)
    reset_registers = {edit[1] for edit in chosen if edit[0] == 'reset'}
    for register in sorted(set(routed.flops) & set(reference.flops)):
        old = routed.value(routed_values, routed.pin(routed.flops[register], 'D'))
        if register in reset_registers:
            old |= reset_state
        new = reference.value(reference_values, reference.pin(reference.flops[register], 'D'))
        if old != new:
            sys.exit('change list: with the edits, %s still differs on a second set of patterns' % register)
    print('change list: with the edits, every register of both netlists agrees on a second set of patterns')

    for register in changed:
        lines.append('a1_endpoint %s' % tcl(routed.flops[register]))
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('change list: %d edits written to %s' % (len(chosen), args.out))


if __name__ == '__main__':
    main()
