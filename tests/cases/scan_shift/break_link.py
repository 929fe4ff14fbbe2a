#!/usr/bin/env python3
# ======================================================================
# break_link.py   netlist copy with one scan link cut
# ======================================================================

import argparse
import re
import sys


def chain_members(table, number):
    members = []
    inside = False
    for line in open(table):
        if line.startswith('chain '):
            inside = line.split()[1] == str(number)
        elif inside and line.strip():
            members.append(line.strip())
    return members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--table', required=True, help='chain table of the netlist')
    parser.add_argument('--chain', type=int, default=3)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    members = chain_members(arguments.table, arguments.chain)
    if len(members) < 3:
        print('chain %d has too few flops to cut in its middle' % arguments.chain)
        return 1
    victim = members[len(members) // 2]

    # The flop in the middle of the chain loses its scan input, which is
    # tied low, so the flops ahead of it are cut off from scan_out.
    text = open(arguments.netlist).read()
    name = re.escape(victim)
    statement = re.search(r'(?:\\%s|\b%s)\s+\([^;]*?;' % (name, name), text)
    if not statement:
        print('no instance %s in %s' % (victim, arguments.netlist))
        return 1
    body = statement.group(0)
    cut, replaced = re.subn(r'\.SI\([^()]*\)', ".SI(1'b0)", body)
    if replaced != 1:
        print('%s has no single SI connection' % victim)
        return 1
    open(arguments.out, 'w').write(text[:statement.start()] + cut + text[statement.end():])
    print('chain %d cut at %s, flop %d of %d' % (arguments.chain, victim, len(members) // 2 + 1, len(members)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
