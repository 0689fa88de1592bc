#!/usr/bin/env python3
"""Change list of release 1.1: the statistics units and their joins to the routed 1.0 block.

Writes OpenROAD Tcl for flow/stats_eco.tcl from the routed 1.0 netlist, the Liberty files and the release 1.1
synthesis, in which the new units are modules of their own.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 1024
MASK = (1 << WIDTH) - 1


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        text = opener(path, 'rt').read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
            body = block_body(text, match.end())
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', body):
                top = block_body(body, pin.end())
                while '{' in top:
                    top = re.sub(r'\{[^{}]*\}', '', top)
                direction = re.search(r'direction\s*:\s*"?(\w+)', top)
                function = re.search(r'function\s*:\s*"([^"]*)"', top)
                pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def block_body(text, start):
    depth = 1
    end = start
    while depth and end < len(text):
        if text[end] == '{':
            depth += 1
        elif text[end] == '}':
            depth -= 1
        end += 1
    return text[start:end]


def read_instances(text):
    instances = {}
    for match in re.finditer(r'^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$.\[\]]+)\s*\((.*?)\);', text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body):
            net = net.strip()
            if net.startswith('{'):
                net = [bit.strip().lstrip('\\') for bit in net.strip('{} ').split(',')]
            else:
                net = net.lstrip('\\')
            pins[pin] = net
        instances[name.lstrip('\\')] = (cell, pins)
    return instances


def read_module(path, name):
    text = open(path).read()
    start = text.index(f'module {name}(')
    return text[start:text.index('endmodule', start)]


class Netlist:
    def __init__(self, instances, liberty):
        self.instances = instances
        self.liberty = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                direction = liberty.get(cell, {}).get(pin, (None, None))[0]
                if direction == 'output':
                    self.driver[net] = (name, pin)
                elif direction == 'input':
                    self.loads[net].append((name, pin))
        self.functions = {}
        for cell, pins in liberty.items():
            inputs = {pin for pin, (direction, _) in pins.items() if direction == 'input'}
            for pin, (direction, function) in pins.items():
                if direction == 'output' and function and set(re.findall(r'[A-Za-z_]\w*', function)) <= inputs:
                    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
                    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', expression)
                    self.functions[(cell, pin)] = compile(expression, cell, 'eval')

    def combinational(self, name):
        cell = self.instances[name][0]
        outputs = [pin for pin, (direction, _) in self.liberty.get(cell, {}).items() if direction == 'output']
        return bool(outputs) and all((cell, pin) in self.functions for pin in outputs)

    def simulate(self, fixed, seed):
        # Registers start mostly at 0, so that wide ORs of state are not always 1.
        generator = random.Random(seed)
        values = {}
        combinational = {name for name in self.instances if self.combinational(name)}
        for net, (name, pin) in self.driver.items():
            if name not in combinational:
                if net in fixed:
                    values[net] = fixed[net]
                else:
                    state = generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH)
                    values[net] = ~state & MASK if pin == 'QN' else state
        waiting = {}
        for name in combinational:
            cell, pins = self.instances[name]
            inputs = [net for pin, net in pins.items() if self.liberty[cell][pin][0] == 'input']
            waiting[name] = sum(1 for net in inputs if net in self.driver and self.driver[net][0] in combinational)
        ready = [name for name, count in waiting.items() if count == 0]
        while ready:
            name = ready.pop()
            cell, pins = self.instances[name]
            v = {}
            for pin, (direction, _) in self.liberty[cell].items():
                if direction == 'input':
                    net = pins.get(pin)
                    if net == "1'b1":
                        v[pin] = MASK
                    elif net in (None, "1'b0"):
                        v[pin] = 0
                    else:
                        if net not in values:
                            values[net] = generator.getrandbits(WIDTH)
                        v[pin] = values[net]
            for pin, (direction, _) in self.liberty[cell].items():
                if direction == 'output' and pin in pins:
                    values[pins[pin]] = eval(self.functions[(cell, pin)]) & MASK
                    for load, _ in self.loads[pins[pin]]:
                        if load in combinational:
                            waiting[load] -= 1
                            if waiting[load] == 0:
                                ready.append(load)
        return values

    def register(self, prefix):
        found = [name for name in self.instances if name.startswith(prefix + '$')]
        if len(found) != 1:
            sys.exit(f'change list: {len(found)} registers named {prefix}')
        return found[0]

    def pin(self, instance, pin):
        return self.instances[instance][1][pin]

    def is_repeater(self, name):
        return re.match(r'(BUF|INV|HB)', self.instances[name][0]) is not None

    def source(self, net):
        """The first net behind buffers and inverters, and whether it is inverted."""
        inverted = False
        while net in self.driver and self.is_repeater(self.driver[net][0]):
            name = self.driver[net][0]
            inverted ^= self.instances[name][0].startswith('INV')
            net = self.pin(name, 'A')
        return net, inverted


class ChangeList:
    def __init__(self):
        self.lines = []
        self.cells = 0

    def cell(self, master, name, pins):
        self.cells += 1
        self.lines.append(f'stats_cell {master} {{{name}}} {{{" ".join(f"{pin} {{{net}}}" for pin, net in pins.items())}}}')

    def gate(self, master, name, inputs, output_pin='Y'):
        net = f'{name}_y'
        self.cell(master, name, {**inputs, output_pin: net})
        return net

    def after(self, net, master, name, inputs, through):
        """A gate between a net and all its loads; the loads move to the gate's output."""
        self.cells += 1
        self.lines.append(f'stats_after {{{net}}} {master} {{{name}}} {through} '
                          f'{{{" ".join(f"{pin} {{{value}}}" for pin, value in inputs.items())}}}')

    def ahead(self, instance, pin, master, name, inputs, through):
        """A gate ahead of one input pin; the pin's old net enters the gate at 'through'."""
        self.cells += 1
        self.lines.append(f'stats_ahead {{{instance}}} {pin} {master} {{{name}}} {through} '
                          f'{{{" ".join(f"{p} {{{value}}}" for p, value in inputs.items())}}}')


def escaped(name):
    """A name as the database keeps those read from Verilog, with its brackets escaped."""
    return name.replace('[', '\\[').replace(']', '\\]')


def unit_cells(changes, module_text, prefix, ports, scan_flops):
    """Instances of a unit's netlist, renamed under its instance path, with its ports on the given nets."""
    for name, (cell, pins) in read_instances(module_text[module_text.index(');') + 2:]).items():
        name = escaped(name)
        connected = {}
        for pin, net in pins.items():
            if net in ports:
                connected[pin] = ports[net]
            elif net in ("1'b0", "1'b1"):
                connected[pin] = net
            else:
                connected[pin] = f'{prefix}.{escaped(net)}'
        flop = re.match(r'DFFHQNx(\d+)_ASAP7_75t_(\w+)$', cell)
        if flop:
            cell = f'SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}'
            scan_flops.append(f'{prefix}.{name}')
        changes.cell(cell, f'{prefix}.{name}', connected)


def bus(name, width):
    return {f'{name}[{bit}]': None for bit in range(width)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--routed', required=True, help='netlist of the routed 1.0 block')
    parser.add_argument('--liberty', required=True, help='list of the Liberty files of synthesis')
    parser.add_argument('--synthesis', required=True, help='release 1.1 netlist with the new units kept apart')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    liberty = read_liberty(open(arguments.liberty).read().split())
    netlist = Netlist(read_instances(open(arguments.routed).read()), liberty)
    changes = ChangeList()
    scan_flops = []
    qn = lambda prefix: netlist.pin(netlist.register(prefix), 'QN')

    # Register outputs in true polarity
    def state(prefix, name):
        return changes.gate('INVx1_ASAP7_75t_R', f'eco_stats_{name}', {'A': qn(prefix)})

    cfg_write = state('u_ingress.head_write', 'cfg_write')
    cfg_index = [state(f'u_ingress.head_line[{bit}]', f'cfg_index_{bit}') for bit in range(8)]
    rsp_valid = state('u_config.rsp_valid', 'rsp_valid')
    m_rst = state('u_clocking.m_rst', 'm_rst')
    hold_cycles = [state(f'u_config.hold_cycles[{bit}]', f'hold_cycles_{bit}') for bit in range(8)]
    grant = {}
    for queue in (0, 1):
        grant[queue] = (state(f'u_chq{queue}.grant_valid_q', f'grant_valid_{queue}'),
                        state(f'u_chq{queue}.grant_hit_q', f'grant_hit_{queue}'))

    # Ingress head offered to the configuration unit, and the regions' open flags
    head = changes.gate('NOR2x1_ASAP7_75t_R', 'eco_stats_head_config',
                        {'A': qn('u_ingress.head_valid'), 'B': qn('u_ingress.head_config')})
    cfg_valid = changes.gate('AND3x1_ASAP7_75t_R', 'eco_stats_cfg_valid',
                             {'A': head, 'B': qn('u_clocking.m_rst'), 'C': qn('u_clocking.u_h_rst_m_sync.q')})
    region_open = {}
    for region in (0, 1, 4):
        enable = changes.gate('INVx1_ASAP7_75t_R', f'eco_stats_enable_{region}', {'A': qn(f'u_clocking.enable[{region}]')})
        region_open[region] = changes.gate('AND2x2_ASAP7_75t_R', f'eco_stats_open_{region}',
                                           {'A': enable, 'B': qn('u_clocking.m_rst')})

    # Units of the release 1.1 synthesis
    config_text = read_module(arguments.synthesis, 'huaraz_config_stats')
    queue_text = read_module(arguments.synthesis, 'huaraz_chq_stats')
    counts = {queue: [f'eco_stats_counts_{queue}_{bit}' for bit in range(64)] for queue in (0, 1)}
    ports = {'cfg_valid': cfg_valid, 'cfg_write': cfg_write, 'rsp_valid': rsp_valid,
             'queue_open[0]': region_open[0], 'queue_open[1]': region_open[1], 'kernel_open': region_open[4],
             'clear_valid[0]': 'eco_stats_clear_valid_0', 'clear_valid[1]': 'eco_stats_clear_valid_1',
             'kernel_clear': 'eco_stats_kernel_clear', 'accept': 'eco_stats_accept', 'stats_read': 'eco_stats_read'}
    ports.update({f'cfg_index[{bit}]': cfg_index[bit] for bit in range(8)})
    ports.update({f'counts[{bit}]': counts[0][bit] for bit in range(64)})
    ports.update({f'counts[{64 + bit}]': counts[1][bit] for bit in range(64)})
    ports.update({f'stats_data[{bit}]': f'eco_stats_data_{bit}' for bit in range(64)})
    unit_cells(changes, config_text, 'u_config.u_stats', ports, scan_flops)
    for queue in (0, 1):
        clear = changes.gate('AND2x2_ASAP7_75t_R', f'eco_stats_clear_{queue}',
                             {'A': f'eco_stats_clear_valid_{queue}', 'B': region_open[queue]})
        ports = {'clk': f'eco_stats_clock_{queue}', 'm_rst': m_rst, 'grant_valid': grant[queue][0],
                 'grant_hit': grant[queue][1], 'clear': clear}
        ports.update({f'counts[{bit}]': counts[queue][bit] for bit in range(64)})
        unit_cells(changes, queue_text, f'u_chq{queue}.u_stats', ports, scan_flops)

    # Clear requests wake their region: next_on of each region ORs in the request, and the hold count reloads
    requests = {0: 'eco_stats_clear_valid_0', 1: 'eco_stats_clear_valid_1', 4: 'eco_stats_kernel_clear'}
    for region, request in requests.items():
        request_low = changes.gate('INVx1_ASAP7_75t_R', f'eco_stats_request_low_{region}', {'A': request})
        root, inverted = netlist.source(netlist.pin(netlist.register(f'u_clocking.enable[{region}]'), 'D'))
        if inverted:
            changes.after(root, 'AND2x2_ASAP7_75t_R', f'eco_stats_wake_{region}', {'B': request_low}, 'A')
        else:
            changes.after(root, 'OR2x2_ASAP7_75t_R', f'eco_stats_wake_{region}', {'B': request}, 'A')
        for bit in range(8):
            flop = netlist.register(f'u_clocking.hold_count[{8 * region + bit}]')
            changes.ahead(flop, 'D', 'AO22x1_ASAP7_75t_R', f'eco_stats_hold_{region}_{bit}',
                          {'A1': request, 'A2': hold_cycles[bit], 'B1': request_low}, 'B2')

    # Packet acceptance waits for the clear's region
    fixed, target = acceptance_patterns(netlist, qn)
    values = netlist.simulate(fixed, 11)
    roots = [net for net, value in values.items() if value in (target, ~target & MASK) and net in netlist.driver
             and not netlist.is_repeater(netlist.driver[net][0])]
    if not roots:
        sys.exit('change list: no net takes the configuration packet')
    accept_low = None
    for number, root in enumerate(sorted(roots)):
        if values[root] == target:
            changes.after(root, 'AND2x2_ASAP7_75t_R', f'eco_stats_accept_packet_{number}',
                          {'B': 'eco_stats_accept'}, 'A')
        else:
            if accept_low is None:
                accept_low = changes.gate('INVx1_ASAP7_75t_R', 'eco_stats_accept_low', {'A': 'eco_stats_accept'})
            changes.after(root, 'OR2x2_ASAP7_75t_R', f'eco_stats_refuse_packet_{number}', {'B': accept_low}, 'A')

    # Statistics read, ahead of the response register
    select = changes.gate('AND4x1_ASAP7_75t_R', 'eco_stats_read_select',
                          {'A': cfg_valid, 'B': qn('u_ingress.head_write'), 'C': qn('u_config.rsp_valid'),
                           'D': 'eco_stats_read'})
    select_low = changes.gate('INVx1_ASAP7_75t_R', 'eco_stats_read_select_low', {'A': select})
    for bit in range(64):
        flop = netlist.register(f'u_config.response_data[{bit}]')
        changes.ahead(flop, 'D', 'AO22x1_ASAP7_75t_R', f'eco_stats_read_{bit}',
                      {'A1': select, 'A2': f'eco_stats_data_{bit}', 'B1': select_low}, 'B2')

    # Kernel error counts take the clear
    keep = changes.gate('NAND2x1_ASAP7_75t_R', 'eco_stats_error_keep',
                        {'A': 'eco_stats_kernel_clear', 'B': region_open[4]})
    for count in ('launch_drops', 'result_drops'):
        for bit in range(16):
            flop = netlist.register(f'u_kernel.{count}[{bit}]')
            changes.ahead(flop, 'D', 'AND2x2_ASAP7_75t_R', f'eco_stats_{count}_{bit}', {'B': keep}, 'A')

    with open(arguments.output, 'w') as handle:
        handle.write('# Generated by flow/stats_changes.py from the routed 1.0 netlist and the release 1.1 synthesis\n')
        handle.write('\n'.join(changes.lines) + '\n')
        for queue in (0, 1):
            flops = [flop for flop in scan_flops if flop.startswith(f'u_chq{queue}.')]
            handle.write(f'stats_scan u_chq{queue} {{{" ".join(flops)}}}\n')
        handle.write(f'# {changes.cells} cells\n')
    print(f'change list: {changes.cells} cells, {len(scan_flops)} flops')


def acceptance_patterns(netlist, qn):
    """Register values that exercise the packet acceptance, and its value under them."""
    generator = random.Random(5)
    fixed = {}
    states = {}

    def drive(prefix, bits):
        states[prefix] = bits
        fixed[qn(prefix)] = ~bits & MASK

    indexes = [0x05, 0x06, 0x16, 0x10, 0x11, 0x13, 0x14, 0x15, 0x00, 0x01, 0x04, 0x18]
    index = [generator.choice(indexes) if generator.random() < 0.8 else generator.getrandbits(8) for _ in range(WIDTH)]
    for bit in range(8):
        drive(f'u_ingress.head_line[{bit}]', sum(((index[k] >> bit) & 1) << k for k in range(WIDTH)))
    for name in ('u_config.rsp_valid', 'u_ingress.head_write', 'u_ingress.head_valid', 'u_ingress.head_config',
                 'u_clocking.enable[4]'):
        drive(name, generator.getrandbits(WIDTH))
    for name in ('u_clocking.m_rst', 'u_clocking.u_h_rst_m_sync.q'):
        drive(name, generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH) & generator.getrandbits(WIDTH))
    low = lambda bits: ~bits & MASK
    descriptor = sum(1 << k for k in range(WIDTH) if 0x10 <= index[k] <= 0x15)
    kernel_open = states['u_clocking.enable[4]'] & low(states['u_clocking.m_rst'])
    ready = low(states['u_config.rsp_valid']) & low(states['u_ingress.head_write'] & descriptor & low(kernel_open))
    valid = states['u_ingress.head_valid'] & states['u_ingress.head_config'] & \
        low(states['u_clocking.m_rst'] | states['u_clocking.u_h_rst_m_sync.q'])
    return fixed, valid & ready


if __name__ == '__main__':
    main()
