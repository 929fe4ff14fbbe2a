#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py   floorplan and scan targets on a placed DEF
# ======================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

# Utilization counts cells with taps, without fill, and macros over the
# core. The target holds for the final layout. A placed layout still
# lacks the clock tree and the hold buffers, so it may lie up to 4
# points below the target, never above it.
UTILIZATION      = 46.0
UTILIZATION_LOW  = 4.0
ASPECT           = 1.5
ASPECT_TOLERANCE = 0.05
NORTH_BAND       = 16.0
NORTH_TOLERANCE  = 2.0
CHANNEL          = (20.0, 24.0)
TOP_LAYER        = 7
SIGNAL_LAYERS    = (2, 7)

PIN_EDGES = {
    'north': ['fetch_*', 'btb0_*', 'btb1_*'],
    'south': ['upd_*'],
    'west':  ['apb_*', 'pclk', 'presetn', 'clk', 'rst_n', 'scan_en', 'scan_in*', 'scan_out*'],
}

# clk lies within a tenth of the die height of the west edge's middle.
CLOCK_PIN      = 'clk'
CLOCK_PIN_SPAN = 0.1

# Columns from west to east, each with its SRAMs (kind, number) and its
# orientation. A west column is mirrored (FN) so its pins face east.
COLUMNS = [
    ([('bank', 0), ('bank', 1)], 'FN'),
    ([('bank', 2), ('bank', 3)], 'N'),
    ([('itt', 0)], 'FN'),
    ([('itt', 1)], 'N'),
    ([('bank', 4), ('bank', 5)], 'FN'),
    ([('bank', 6), ('bank', 7)], 'N'),
]

CHAIN_CLOCKS = ['clk'] * 8 + ['pclk']

# Coordinates are compared in um after division by the DEF's units.
EPSILON = 1e-6

# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------


class Unreadable(Exception):
    pass


def read_config(path):
    values = {}
    text = open(path).read().replace('\\\n', ' ')
    for line in text.splitlines():
        match = re.match(r'\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*(#.*)?$', line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'SITE' and len(words) == 2:
                name = None
                site = words[1]
            elif words[0] == 'SIZE' and name is None and site:
                masters['SITE ' + site] = {'class': 'SITE', 'size': (float(words[1]), float(words[3])), 'pins': {}}
                site = None
            elif words[0] == 'MACRO':
                name = words[1]
                masters[name] = {'class': '', 'size': (0.0, 0.0), 'pins': {}}
            elif name and words[0] == 'CLASS' and pin is None:
                masters[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif name and words[0] == 'SIZE':
                masters[name]['size'] = (float(words[1]), float(words[3]))
            elif name and words[0] == 'PIN':
                pin = words[1]
            elif name and pin and words[0] == 'DIRECTION':
                masters[name]['pins'][pin] = words[1]
            elif name and words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def unescape(name):
    return name.replace('\\', '')


def statements(text, section):
    match = re.search(r'^%s\s+\d+\s*;(.*?)^END %s' % (section, section), text, re.S | re.M)
    if not match:
        raise Unreadable('no %s section' % section)
    return [part.strip() for part in match.group(1).split(';') if part.strip().startswith('-')]


def read_def(path):
    text = open(path).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    if not units or not die:
        raise Unreadable('no UNITS or DIEAREA')
    scale = float(units.group(1))
    design = {'die': [int(value) / scale for value in die.groups()]}

    rows = [(site, int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
            for site, x, y, count, step in re.findall(
                r'^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0', text, re.M)]
    if not rows:
        raise Unreadable('no ROW statements')
    design['rows'] = rows

    components = {}
    for entry in statements(text, 'COMPONENTS'):
        words = entry.split()
        place = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', entry)
        if not place:
            raise Unreadable('component %s is not placed' % words[1])
        components[unescape(words[1])] = {
            'master': words[2],
            'x': int(place.group(2)) / scale,
            'y': int(place.group(3)) / scale,
            'orient': place.group(4),
        }
    design['components'] = components

    pins = {}
    for entry in statements(text, 'PINS'):
        words = entry.split()
        place = re.search(r'\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)', entry)
        pins[unescape(words[1])] = {
            'layers': re.findall(r'\+ LAYER (\S+)', entry),
            'use': ' '.join(re.findall(r'\+ USE (\S+)', entry)),
            'x': int(place.group(2)) / scale if place else None,
            'y': int(place.group(3)) / scale if place else None,
        }
    design['pins'] = pins

    nets = {}
    for entry in statements(text, 'NETS'):
        words = entry.split()
        body = entry.split('+')[0]
        nets[unescape(words[1])] = [(unescape(inst), unescape(pin))
                                    for inst, pin in re.findall(r'\( (\S+) (\S+) \)', body)]
    design['nets'] = nets

    wire_layers = set(re.findall(r'(?:ROUTED|NEW) (M\d+|Pad)', text))
    design['wire_layers'] = wire_layers | {layer for pin in pins.values() for layer in pin['layers']}
    return design


def layer_number(name):
    match = re.fullmatch(r'M(\d+)', name)
    return int(match.group(1)) if match else 99


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

results = []


def report(rule, passed, detail):
    results.append((rule, passed))
    print('%s %s: %s' % ('PASS' if passed else 'FAIL', rule, detail))


def core_box(design, masters):
    rows = design['rows']
    height = masters['SITE ' + rows[0][0]]['size'][1]
    return (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] for row in rows), max(row[2] for row in rows) + height)


def check_utilization(design, masters, config):
    left, bottom, right, top = core_box(design, masters)
    area = 0.0
    for component in design['components'].values():
        master = masters.get(component['master'])
        if master is None:
            raise Unreadable('master %s is in no LEF' % component['master'])
        if master['class'] != 'CORE SPACER':
            area += master['size'][0] * master['size'][1]
    utilization = 100.0 * area / ((right - left) * (top - bottom))
    report('utilization',
           UTILIZATION - UTILIZATION_LOW <= utilization <= UTILIZATION,
           '%.1f%% of a %.1f x %.1f um core (target %.0f%%, placed %.0f to %.0f%%)'
           % (utilization, right - left, top - bottom, UTILIZATION, UTILIZATION - UTILIZATION_LOW, UTILIZATION))


def check_aspect(design, masters, config):
    left, bottom, right, top = core_box(design, masters)
    aspect = (right - left) / (top - bottom)
    settings = float(config['CORE_WIDTH']) / float(config['CORE_HEIGHT'])
    report('aspect',
           abs(aspect - ASPECT) <= ASPECT_TOLERANCE and abs(settings - ASPECT) <= ASPECT_TOLERANCE,
           'core %.3f : 1, settings %.3f : 1 (target %.2f +- %.2f)'
           % (aspect, settings, ASPECT, ASPECT_TOLERANCE))


def macro_boxes(design, masters):
    boxes = {}
    for name, component in design['components'].items():
        master = masters[component['master']]
        if not master['class'].startswith('BLOCK'):
            continue
        width, height = master['size']
        if component['orient'] in ('W', 'E', 'FW', 'FE'):
            width, height = height, width
        boxes[name] = (component['x'], component['y'], component['x'] + width, component['y'] + height)
    return boxes


def check_orientation(design, masters, config):
    boxes = macro_boxes(design, masters)
    numbered = {}
    for name, box in boxes.items():
        master = design['components'][name]['master']
        for kind, key in (('itt', 'ITT'), ('bank', 'BANK')):
            if master == config[key + '_MASTER']:
                match = re.search(config[key + '_NAME'] + r'\D*(\d+)', name, re.I)
                if match:
                    numbered[(kind, int(match.group(1)))] = name
    expected = [sram for srams, _ in COLUMNS for sram in srams]
    missing = [sram for sram in expected if sram not in numbered]
    if missing or len(boxes) != len(expected):
        report('orientation', False, '%d macros, missing %s' % (len(boxes), missing))
        return

    faults = []
    previous_east = None
    for index, (srams, orient) in enumerate(COLUMNS):
        names = [numbered[sram] for sram in srams]
        lefts = {boxes[name][0] for name in names}
        if len(lefts) != 1:
            faults.append('column %d is not aligned' % index)
        for name in names:
            if design['components'][name]['orient'] != orient:
                faults.append('%s is %s, not %s' % (name, design['components'][name]['orient'], orient))
        west = min(boxes[name][0] for name in names)
        if previous_east is not None and west < previous_east:
            faults.append('column %d is not east of column %d' % (index, index - 1))
        if index % 2:
            channel = west - previous_east
            if not CHANNEL[0] <= channel <= CHANNEL[1]:
                faults.append('channel %d is %.2f um' % (index // 2, channel))
        previous_east = max(boxes[name][2] for name in names)
    report('orientation', not faults,
           '; '.join(faults) or 'six columns in order, west columns FN, east columns N, channels %g to %g um' % CHANNEL)


def check_band(design, masters, config):
    boxes = macro_boxes(design, masters)
    if not boxes:
        raise Unreadable('no macros')
    left, bottom, right, top = core_box(design, masters)
    north = top - max(box[3] for box in boxes.values())
    south = min(box[1] for box in boxes.values()) - bottom
    report('band',
           abs(north - NORTH_BAND) <= NORTH_TOLERANCE and south > north,
           'north band %.1f um (target %.0f +- %.0f), south band %.1f um'
           % (north, NORTH_BAND, NORTH_TOLERANCE, south))


def check_keepouts(design, masters, config):
    boxes = macro_boxes(design, masters)
    halo = float(config['MACRO_HALO'])
    intruders = []
    for name, component in design['components'].items():
        master = masters[component['master']]
        if not master['class'].startswith('CORE'):
            continue
        width, height = master['size']
        x, y = component['x'], component['y']
        for macro, (left, bottom, right, top) in boxes.items():
            if (x < right + halo - EPSILON and x + width > left - halo + EPSILON and
                    y < top + halo - EPSILON and y + height > bottom - halo + EPSILON):
                intruders.append('%s in the keep-out of %s' % (name, macro))
    report('keepouts', halo > 0 and not intruders,
           '%d cells within %.2f um of a macro%s' % (len(intruders), halo,
                                                     (', first ' + intruders[0]) if intruders else ''))


def check_pins(design, masters, config):
    left, bottom, right, top = design['die']
    faults = []
    for name, pin in design['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        if pin['x'] is None:
            faults.append('%s is not placed' % name)
            continue
        distances = {'west': pin['x'] - left, 'east': right - pin['x'],
                     'south': pin['y'] - bottom, 'north': top - pin['y']}
        edge = min(distances, key=distances.get)
        wanted = [side for side, patterns in PIN_EDGES.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if wanted != [edge]:
            faults.append('%s on the %s edge, wanted %s' % (name, edge, wanted or 'none'))
        if name == CLOCK_PIN and abs(pin['y'] - (top + bottom) / 2) > CLOCK_PIN_SPAN * (top - bottom):
            faults.append('%s at y %.1f is not at the middle of the west edge' % (name, pin['y']))
    settings = {'north': config['PINS_NORTH'].split(), 'south': config['PINS_SOUTH'].split(),
                'west': config['PINS_WEST'].split()}
    for side, patterns in PIN_EDGES.items():
        if sorted(settings[side]) != sorted(patterns):
            faults.append('PINS_%s is %s' % (side.upper(), ' '.join(settings[side])))
    report('pins', not faults and bool(design['pins']),
           '; '.join(faults[:5]) or '%d pins on their edges' % len(design['pins']))


def check_layers(design, masters, config):
    faults = []
    above = sorted(layer for layer in design['wire_layers'] if layer_number(layer) > TOP_LAYER)
    if above:
        faults.append('shapes on %s' % ' '.join(above))
    low, high = (layer_number(config[key]) for key in ('MIN_ROUTING_LAYER', 'MAX_ROUTING_LAYER'))
    if (low, high) != SIGNAL_LAYERS:
        faults.append('signal layers M%d to M%d' % (low, high))
    if layer_number(config['PDN_TOP_LAYER']) > TOP_LAYER:
        faults.append('grid up to %s' % config['PDN_TOP_LAYER'])
    report('layers', not faults,
           '; '.join(faults) or 'signals on M%d to M%d, nothing above M%d' % (SIGNAL_LAYERS + (TOP_LAYER,)))


# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------


def check_chains(design, masters, config):
    components = design['components']
    pin_net = {}
    for net, terminals in design['nets'].items():
        for terminal in terminals:
            pin_net[terminal] = net

    def master_of(inst):
        return masters[components[inst]['master']]

    def driver(net):
        for inst, pin in design['nets'].get(net, []):
            if inst == 'PIN':
                return ('PIN', pin)
            if master_of(inst)['pins'].get(pin) == 'OUTPUT':
                return (inst, pin)
        return None

    def is_buffer(inst):
        return re.match(r'(BUF|INV|HB)', components[inst]['master'])

    def clock_root(inst, pin='CLK', depth=0):
        source = driver(pin_net.get((inst, pin)))
        if source is None or depth > 50:
            return None
        if source[0] == 'PIN':
            return source[1]
        master = components[source[0]]['master']
        if master.startswith('ICG'):
            return clock_root(source[0], 'CLK', depth + 1)
        if is_buffer(source[0]):
            return clock_root(source[0], 'A', depth + 1)
        return None

    def next_loads(net, seen):
        loads = []
        for inst, pin in design['nets'].get(net, []):
            if inst == 'PIN' or (inst, pin) in seen:
                loads.append((inst, pin))
                continue
            seen.add((inst, pin))
            if pin == 'SI':
                loads.append((inst, pin))
            elif is_buffer(inst) and master_of(inst)['pins'].get(pin) == 'INPUT':
                loads += next_loads(pin_net.get((inst, 'Y')), seen)
        return loads

    scan_flops = {name for name, component in components.items() if component['master'].startswith('SDFH')}
    plain = [name for name, component in components.items() if component['master'].startswith('DFFHQN')]
    chained = defaultdict(int)
    faults = []
    lengths = []
    for number, clock in enumerate(CHAIN_CLOCKS):
        start, end = 'scan_in[%d]' % number, 'scan_out[%d]' % number
        net = pin_net.get(('PIN', start))
        chain = []
        while net is not None:
            loads = next_loads(net, set())
            flops = [inst for inst, pin in loads if pin == 'SI']
            if ('PIN', end) in loads and not flops:
                break
            if len(flops) != 1:
                faults.append('chain %d breaks after %d flops' % (number, len(chain)))
                chain = None
                break
            chain.append(flops[0])
            chained[flops[0]] += 1
            if len(chain) > len(scan_flops):
                faults.append('chain %d loops' % number)
                chain = None
                break
            net = pin_net.get((flops[0], 'QN'))
        if chain is None:
            continue
        if net is None or not chain:
            faults.append('chain %d does not run from %s to %s' % (number, start, end))
            continue
        lengths.append((clock, len(chain)))
        wrong = [flop for flop in chain if clock_root(flop) != clock]
        if wrong:
            faults.append('chain %d holds %d flops not clocked by %s, first %s'
                          % (number, len(wrong), clock, wrong[0]))
        last = driver(pin_net.get((chain[-1], 'D')))
        while last and last[0] != 'PIN' and is_buffer(last[0]):
            last = driver(pin_net.get((last[0], 'A')))
        if last and last[0] != 'PIN' and last[0] in scan_flops and clock_root(last[0]) not in (None, clock):
            faults.append('chain %d ends on synchronizer first stage %s' % (number, chain[-1]))

    for clock in set(CHAIN_CLOCKS):
        counts = [count for chain_clock, count in lengths if chain_clock == clock]
        if counts and max(counts) - min(counts) > 1:
            faults.append('%s chains are unbalanced: %s' % (clock, counts))
    unchained = len(scan_flops) - len(chained)
    twice = [flop for flop, count in chained.items() if count > 1]
    if unchained or twice:
        faults.append('%d scan flops on no chain, %d on several' % (unchained, len(twice)))
    if plain:
        faults.append('%d plain DFFHQN flops, first %s' % (len(plain), plain[0]))
    report('chains', not faults and len(lengths) == len(CHAIN_CLOCKS),
           '; '.join(faults[:5]) or '%d chains, lengths %s' % (len(lengths), [count for _, count in lengths]))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------


RULES = {
    'utilization': check_utilization,
    'aspect':      check_aspect,
    'orientation': check_orientation,
    'band':        check_band,
    'keepouts':    check_keepouts,
    'pins':        check_pins,
    'chains':      check_chains,
    'layers':      check_layers,
}


def main():
    parser = argparse.ArgumentParser(description='Hold a placed DEF and the flow settings to the floorplan targets.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--config', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--only', nargs='+', choices=sorted(RULES), default=list(RULES))
    arguments = parser.parse_args()

    try:
        config = read_config(arguments.config)
        masters = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        for rule in arguments.only:
            RULES[rule](design, masters, config)
    except (Unreadable, KeyError, ValueError, OSError) as error:
        print('FAIL unreadable: %s: %s' % (type(error).__name__, error))
        return 1

    failed = [rule for rule, passed in results if not passed]
    print('floorplan check %s' % ('FAILED: ' + ' '.join(failed) if failed else 'passed'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
