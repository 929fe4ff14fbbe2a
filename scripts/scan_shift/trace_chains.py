#!/usr/bin/env python3
# ======================================================================
# trace_chains.py   scan chains traced through a flat netlist
# ======================================================================

import argparse
import json
import os
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------
# Chain targets
# ----------------------------------------------------------------------

CHAIN_CLOCKS = ['clk'] * 8 + ['pclk']
SCAN_FLOP    = re.compile(r'^SDFH')
SYNCHRONIZER = 'itp_sync'

# Cells that pass a signal from A to Y unchanged or inverted, and the
# clock gates, which pass CLK to GCLK.
BUFFER   = re.compile(r'^(BUF|HB)')
INVERTER = re.compile(r'^(INV|CKINV)')
GATE     = re.compile(r'^ICG')

OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'H', 'L', 'SN', 'CON', 'rd_out'}


class Unreadable(Exception):
    pass


class Broken(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def read_netlist(path, top):
    tokens = tokens_of(open(path).read())
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable('netlist ends early')
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unreadable('expected %r, found %r near token %d' % (expected, token, position))
        position += 1
        return token

    def bit_name():
        name = plain(take())
        if peek() == '[':
            take('[')
            index = take()
            take(']')
            name = '%s[%s]' % (name, index)
        return name

    def expression():
        if peek() == '{':
            take('{')
            names = [expression()]
            while peek() == ',':
                take(',')
                names.append(expression())
            take('}')
            return [bit for group in names for bit in group]
        if peek() == ')':
            return []
        return [bit_name()]

    while peek() is not None and not (peek() == 'module' and tokens[position + 1] == top):
        position += 1
    if peek() is None:
        raise Unreadable('no module %s' % top)
    take('module')
    take(top)
    while take() != ';':
        pass

    netlist = Netlist()
    while peek() != 'endmodule':
        word = take()
        if word in ('input', 'output', 'inout', 'wire'):
            width = None
            if peek() == '[':
                take('[')
                high = int(take())
                take(':')
                low = int(take())
                take(']')
                width = (min(high, low), max(high, low))
            while True:
                name = plain(take())
                if word != 'wire':
                    if width:
                        for index in range(width[0], width[1] + 1):
                            netlist.ports['%s[%d]' % (name, index)] = word
                    else:
                        netlist.ports[name] = word
                if take() == ';':
                    break
        elif word == 'assign':
            target = expression()
            take('=')
            source = expression()
            take(';')
            if len(target) != len(source):
                raise Unreadable('assign of unequal widths')
            for left, right in zip(target, source):
                netlist.aliases[left] = right
        else:
            master = word
            name = plain(take())
            take('(')
            pins = {}
            while peek() != ')':
                take('.')
                pin = take()
                take('(')
                bits = expression()
                take(')')
                pins[pin] = bits
                if peek() == ',':
                    take(',')
            take(')')
            take(';')
            netlist.cells[name] = (master, pins)
    return netlist


# ----------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------

def connect(netlist):
    loads = defaultdict(list)
    driver = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, bits in pins.items():
            for bit in bits:
                net = netlist.net(bit)
                if pin in OUTPUT_PINS:
                    if net in driver:
                        raise Unreadable('net %s has two drivers' % net)
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    for port, direction in netlist.ports.items():
        if direction == 'input':
            driver[netlist.net(port)] = (None, port)
    return loads, driver


def single_bit(netlist, cell, pin):
    bits = netlist.cells[cell][1].get(pin, [])
    if len(bits) != 1:
        raise Broken('%s has no single net on %s' % (cell, pin))
    return netlist.net(bits[0])


def reach(netlist, loads, start):
    """Scan inputs and scan outputs reached from a net through buffers
    and inverters, each with the number of inverters passed."""
    found = []
    seen = set()
    pending = [(start, 0)]
    outputs = {netlist.net(port): port for port, direction in netlist.ports.items()
               if direction == 'output' and port.startswith('scan_out[')}
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(('port', outputs[net], inversions))
        for cell, pin in loads.get(net, []):
            master = netlist.cells[cell][0]
            if pin == 'SI' and SCAN_FLOP.match(master):
                found.append(('flop', cell, inversions))
            elif pin == 'A' and BUFFER.match(master):
                pending.append((single_bit(netlist, cell, 'Y'), inversions))
            elif pin == 'A' and INVERTER.match(master):
                pending.append((single_bit(netlist, cell, 'Y'), inversions + 1))
    return found


def clock_root(netlist, driver, net, memo):
    path = []
    while net not in memo:
        path.append(net)
        if net not in driver:
            raise Broken('clock net %s has no driver' % net)
        cell, pin = driver[net]
        if cell is None:
            memo[net] = pin
            break
        master = netlist.cells[cell][0]
        if BUFFER.match(master) or INVERTER.match(master):
            net = single_bit(netlist, cell, 'A')
        elif GATE.match(master):
            net = single_bit(netlist, cell, 'CLK')
        else:
            raise Broken('clock net %s is driven by %s (%s)' % (net, cell, master))
        if len(path) > 200:
            raise Broken('clock path from %s does not end' % path[0])
    root = memo[net]
    for visited in path:
        memo[visited] = root
    return root


# ----------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------

def synchronizer_instances(rtl_files):
    names = set()
    pattern = re.compile(r'\b%s\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(' % SYNCHRONIZER)
    for path in rtl_files:
        text = re.sub(r'//[^\n]*', ' ', open(path).read())
        if re.search(r'^\s*module\s+%s\b' % SYNCHRONIZER, text, re.M):
            continue
        names.update(pattern.findall(text))
    return names


def first_stage(cell, instances):
    match = re.search(r'(?:^|\.)(\w+)\.stage1(?:\[|\$|$)', cell)
    return bool(match) and match.group(1) in instances


# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

def trace(netlist, loads, number):
    start = netlist.net('scan_in[%d]' % number)
    chain = []
    inversions = 0
    seen = set()
    net = start
    while True:
        found = reach(netlist, loads, net)
        flops = [entry for entry in found if entry[0] == 'flop']
        ports = [entry for entry in found if entry[0] == 'port']
        where = 'after %s' % chain[-1] if chain else 'at scan_in[%d]' % number
        if len(flops) > 1:
            raise Broken('chain %d forks %s into %s' % (number, where, ', '.join(entry[1] for entry in flops[:3])))
        if flops:
            _, cell, passed = flops[0]
            if cell in seen:
                raise Broken('chain %d returns to %s' % (number, cell))
            seen.add(cell)
            chain.append(cell)
            inversions += passed + 1
            net = single_bit(netlist, cell, 'QN')
            continue
        if not ports:
            raise Broken('chain %d is broken %s: no scan input or scan_out follows' % (number, where))
        if len(ports) > 1 or ports[0][1] != 'scan_out[%d]' % number:
            raise Broken('chain %d ends on %s' % (number, ', '.join(entry[1] for entry in ports)))
        inversions += ports[0][2]
        return chain, inversions % 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', default='hortensia_itp')
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--table', required=True, help='chain table to write')
    parser.add_argument('--plusargs', required=True, help='simulator arguments to write')
    arguments = parser.parse_args()

    try:
        root = os.path.dirname(os.path.abspath(arguments.design))
        rtl_files = [os.path.join(root, path) for path in json.load(open(arguments.design))['files']]
        instances = synchronizer_instances(rtl_files)
        netlist = read_netlist(arguments.netlist, arguments.top)
        loads, driver = connect(netlist)
    except (OSError, KeyError, ValueError, Unreadable) as error:
        print('FAIL scan chains: cannot read the inputs: %s' % error)
        return 1

    if not instances:
        print('FAIL scan chains: no %s instance found in the RTL' % SYNCHRONIZER)
        return 1
    stage_flops = [cell for cell in netlist.cells if first_stage(cell, instances)]
    if not stage_flops:
        print('FAIL scan chains: no first stage of %s found in the netlist' % ', '.join(sorted(instances)))
        return 1

    # Trace every chain
    failures = []
    chains = []
    memo = {}
    for number, clock in enumerate(CHAIN_CLOCKS):
        try:
            chain, parity = trace(netlist, loads, number)
            roots = {clock_root(netlist, driver, single_bit(netlist, cell, 'CLK'), memo) for cell in chain}
        except Broken as error:
            failures.append(str(error))
            continue
        if not chain:
            failures.append('chain %d holds no flop' % number)
            continue
        if roots != {clock}:
            failures.append('chain %d should be on %s but is clocked from %s' % (number, clock, ', '.join(sorted(roots))))
        if first_stage(chain[-1], instances):
            failures.append('chain %d ends on the synchronizer first stage %s' % (number, chain[-1]))
        chains.append((number, clock, chain, parity))

    # Every scan flop on exactly one chain
    scan_flops = {cell for cell, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}
    chained = [cell for _, _, chain, _ in chains for cell in chain]
    if not failures and set(chained) != scan_flops:
        missing = sorted(scan_flops - set(chained))
        failures.append('%d scan flops are on no chain, first %s' % (len(missing), missing[:1]))

    with open(arguments.table, 'w') as table:
        for number, clock, chain, parity in chains:
            table.write('chain %d %s length %d inversions %s\n' % (number, clock, len(chain), 'odd' if parity else 'even'))
            for cell in chain:
                table.write('  %s\n' % cell)
    with open(arguments.plusargs, 'w') as plusargs:
        plusargs.write('+chains=%d\n' % len(CHAIN_CLOCKS))
        for number, clock, chain, parity in chains:
            plusargs.write('+chain_length_%d=%d\n+chain_invert_%d=%d\n' % (number, len(chain), number, parity))

    for number, clock, chain, parity in chains:
        print('chain %d  %-4s  %5d flops  output %s' % (number, clock, len(chain), 'inverted' if parity else 'true'))
    print('%d scan flops, %d on chains, %d synchronizer first stages' % (len(scan_flops), len(chained), len(stage_flops)))
    for failure in failures:
        print('FAIL scan chains: %s' % failure)
    if failures:
        return 1
    print('PASS scan chains: %d chains traced' % len(chains))
    return 0


if __name__ == '__main__':
    sys.exit(main())
