#!/usr/bin/env python3
"""Sign-off's per-instance power summed by unit and kind, with the register groups that gating can reach."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

UNITS = ['u_extrap', 'u_result', 'u_capture', 'u_seq', 'u_queue', 'u_regs', 'u_port']
RESETS = {'u_core_reset', 'u_core_reset_port', 'u_port_reset', 'u_port_reset_core'}
LANE = re.compile(r'^g_lane\[\d+\]$')
KINDS = ['registers', 'clock tree', 'clock gates', 'logic', 'macros', 'fill, tap, antenna, decap']
GROUPS = ['gated', 'enable', 'every cycle']
FIGURES = ['power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'macro_power_mw',
           'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'workload_ns']
HEADER = ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']
RECORD_HEADER = '# source\tfate\tinstance\tpin\tpolarity\tdetail'

REGISTER_CELL = re.compile(r'^sg13g2_(s?df|dl[hl])')
GATE_CELL = re.compile(r'^sg13g2_s?lgcp')
BUFFER_CELL = re.compile(r'^sg13g2_(buf|inv)_')
PHYSICAL_CELL = re.compile(r'^sg13g2_(fill|decap|antenna|tap)')
CLOCK_PIN = 'CLK'


class BreakdownError(Exception):
    pass


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise BreakdownError('can not read %s: %s' % (path, error.strerror))


def read_instances(path):
    rows = {}
    with open_text(path) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header != HEADER:
            raise BreakdownError('%s: header is not %s' % (path, ' '.join(HEADER)))
        for number, line in enumerate(stream, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(HEADER):
                raise BreakdownError('%s:%d: %d fields, expected %d' % (path, number, len(fields), len(HEADER)))
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise BreakdownError('%s:%d: unparsed figure in %r' % (path, number, line.rstrip()))
            if fields[0] in rows:
                raise BreakdownError('%s:%d: instance %s listed twice' % (path, number, fields[0]))
            # a total that is not the sum of its parts means a misread column
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise BreakdownError('%s:%d: total is not internal + switching + leakage' % (path, number))
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        raise BreakdownError('%s holds no instance' % path)
    return rows


def read_figures(path):
    with open_text(path) as stream:
        try:
            report = json.load(stream)
        except ValueError:
            raise BreakdownError('%s is not JSON' % path)
    figures = report.get('figures', {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise BreakdownError('%s lacks the figures %s' % (path, ', '.join(missing)))
    return {name: figures[name] for name in FIGURES}


def read_lefs(paths):
    pins = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == 'CLASS' and words[1] == 'BLOCK':
                    blocks.add(macro)
                elif macro and words[0] == 'PIN':
                    pin = words[1]
                elif macro and pin and words[0] == 'DIRECTION':
                    pins[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not pins:
        raise BreakdownError('no cell in %s' % ' '.join(paths))
    return pins, blocks


def read_def(path):
    components = {}
    nets = []
    port_direction = {}
    section = None
    header = None
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ('COMPONENTS', 'PINS', 'NETS'):
                section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == 'COMPONENTS' and words[0] == '-':
                components[words[1].replace('\\', '')] = words[2]
            elif section == 'PINS':
                if words[0] == '-':
                    port = words[1].replace('\\', '')
                if 'DIRECTION' in words:
                    port_direction[port] = words[words.index('DIRECTION') + 1]

            # a net's connections come before its first '+' or its ';', possibly over several lines
            elif section == 'NETS':
                if words[0] == '-':
                    header = []
                    text = line.split('-', 1)[1].split(None, 1)
                    text = text[1] if len(text) > 1 else ''
                elif header is None:
                    continue
                else:
                    text = line
                end = min((text.find(mark) for mark in '+;' if mark in text), default=-1)
                header.append(text if end < 0 else text[:end])
                if end >= 0:
                    pairs = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', ' '.join(header))
                    nets.append([(instance.replace('\\', ''), pin.replace('\\', '')) for instance, pin in pairs])
                    header = None
    if not components or not nets:
        raise BreakdownError('%s: no components or no nets read' % path)
    return components, nets, port_direction


def kind_of(cell, blocks):
    if cell in blocks or not cell.startswith('sg13g2_'):
        return 'macros'
    if PHYSICAL_CELL.match(cell):
        return 'fill, tap, antenna, decap'
    if REGISTER_CELL.match(cell):
        return 'registers'
    if GATE_CELL.match(cell):
        return 'clock gates'
    return 'logic'


def named_unit(name):
    if '.' not in name:
        return None
    top = name.split('.', 1)[0]
    if top in UNITS or LANE.match(top):
        return top
    if top in RESETS:
        return 'resets'

    # the macro wrappers and their tie cells belong to the top level
    return 'top-level'


class Layout:
    def __init__(self, def_path, lef_paths, clocks):
        self.pins, self.blocks = read_lefs(lef_paths)
        self.components, nets, ports = read_def(def_path)
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.net_sinks = []
        self.net_driver = []
        clock_nets = []
        for index, connections in enumerate(nets):
            driver = None
            sinks = []
            for instance, pin in connections:
                if instance == 'PIN':
                    if ports.get(pin) == 'INPUT':
                        driver = ('PIN', pin)
                        if pin in clocks:
                            clock_nets.append(index)
                    else:
                        sinks.append(('PIN', pin))
                    continue
                cell = self.components.get(instance)
                if cell is None:
                    raise BreakdownError('net %d names instance %s, which is not a component' % (index, instance))
                direction = self.pins.get(cell, {}).get(pin)
                if direction is None:
                    raise BreakdownError('pin %s of cell %s is in no LEF given' % (pin, cell))
                if direction == 'OUTPUT':
                    driver = (instance, pin)
                else:
                    sinks.append((instance, pin))
            self.net_driver.append(driver)
            self.net_sinks.append(sinks)
            if driver and driver[0] != 'PIN':
                self.sinks[driver[0]].extend(sink[0] for sink in sinks)
                for sink, _ in sinks:
                    self.drivers[sink].append(driver[0])
        missing = sorted(set(clocks) - {self.net_driver[index][1] for index in clock_nets})
        if missing:
            raise BreakdownError('clock port %s drives no net' % ', '.join(missing))
        self.output_nets = defaultdict(list)
        for index, driver in enumerate(self.net_driver):
            if driver and driver[0] != 'PIN':
                self.output_nets[driver[0]].append(index)
        self.trace_clocks(clock_nets)

    def trace_clocks(self, start):
        self.clock_cells = set()
        self.leaf = {}
        self.leaf_fanout = Counter()
        pending = list(start)
        seen = set(pending)
        while pending:
            index = pending.pop()
            driver = self.net_driver[index][0]
            for instance, pin in self.net_sinks[index]:
                cell = self.components.get(instance, '')
                follow = False
                if REGISTER_CELL.match(cell) and pin == CLOCK_PIN:
                    self.leaf[instance] = driver
                elif GATE_CELL.match(cell) or BUFFER_CELL.match(cell):
                    self.clock_cells.add(instance)
                    follow = True
                if driver != 'PIN':
                    self.leaf_fanout[driver] += 1
                if follow:
                    for net in self.output_nets[instance]:
                        if net not in seen:
                            seen.add(net)
                            pending.append(net)


def assign_units(layout, names):
    unit = {}
    kind = {}
    for name in names:
        cell = layout.components[name]
        kind[name] = kind_of(cell, layout.blocks)
        if kind[name] == 'logic' and name in layout.clock_cells:
            kind[name] = 'clock tree'
        unit[name] = named_unit(name)
        if unit[name]:
            continue
        if name.startswith('spare_'):
            unit[name] = 'spare cells'
        elif kind[name] in ('clock tree', 'clock gates'):
            unit[name] = 'clock tree'
        elif kind[name] in ('macros', 'fill, tap, antenna, decap'):
            unit[name] = 'top-level'

    # flat cells take the unit that most of their loads have, then that of most of their drivers
    for neighbours in (layout.sinks, layout.drivers):
        changed = True
        while changed:
            changed = False
            for name in names:
                if unit[name]:
                    continue
                votes = Counter(unit[other] for other in neighbours.get(name, ())
                                if unit.get(other) and kind.get(other) != 'fill, tap, antenna, decap')
                if votes:
                    best = max(votes.values())
                    unit[name] = min(label for label, count in votes.items() if count == best)
                    changed = True
    return unit, kind


def read_record(path):
    groups = {}
    with open_text(path) as stream:
        seen_header = False
        for number, line in enumerate(stream, 1):
            line = line.rstrip('\n')
            if line.startswith('#'):
                seen_header = seen_header or line == RECORD_HEADER
                continue
            if not seen_header:
                raise BreakdownError('%s:%d: data before the header %r' % (path, number, RECORD_HEADER))
            fields = line.split('\t')
            if len(fields) != 6:
                raise BreakdownError('%s:%d: %d fields, expected 6' % (path, number, len(fields)))
            _, fate, instance, _, _, detail = fields
            if fate != 'kept':
                raise BreakdownError('%s:%d: fate %r is not handled' % (path, number, fate))
            match = re.search(r'\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_[PN01]+_$', instance)
            if not match:
                raise BreakdownError('%s:%d: register type of %s not known' % (path, number, instance))
            if detail.startswith('behind the clock gate '):
                groups[instance] = 'gated'
            elif detail != '-':
                raise BreakdownError('%s:%d: detail %r not understood' % (path, number, detail))
            elif match.group(1).endswith('E'):
                groups[instance] = 'enable'
            else:
                groups[instance] = 'every cycle'
    if not groups:
        raise BreakdownError('%s holds no register' % path)
    return groups


def milliwatts(value):
    return value * 1e3


def summarise(args):
    layout = Layout(args.layout, args.lef, args.clock)
    windows = []
    for text in args.window:
        label, _, folder = text.partition('=')
        if not folder:
            raise BreakdownError('window %r is not LABEL=FOLDER' % text)
        rows = read_instances(folder + '/power/instances.tsv')
        figures = read_figures(folder + '/report.json')
        windows.append((label, folder, rows, figures))

    names = sorted(layout.components)
    for label, folder, rows, figures in windows:
        extra = sorted(set(rows) - set(layout.components))
        absent = sorted(set(layout.components) - set(rows))
        if extra or absent:
            raise BreakdownError('%s: %d instances not in the layout (%s), %d of the layout not in the table (%s)' % (
                folder, len(extra), ' '.join(extra[:3]), len(absent), ' '.join(absent[:3])))
        total = milliwatts(sum(row[1] + row[2] + row[3] for row in rows.values()))
        if abs(total - figures['power_mw']) > 1e-3 * figures['power_mw']:
            raise BreakdownError('%s: instances sum to %.3f mW, power_mw is %.3f mW' % (
                folder, total, figures['power_mw']))

    unit, kind = assign_units(layout, names)
    unknown = [name for name in names if not unit[name]]
    first = windows[0][2]
    unknown_power = sum(sum(first[name][1:]) for name in unknown)
    total_power = sum(sum(row[1:]) for row in first.values())
    if len(unknown) > args.tolerance * len(names) or unknown_power > args.tolerance * total_power:
        raise BreakdownError('%d instances (%.4f mW) have no unit, more than %.2f%% (%s)' % (
            len(unknown), milliwatts(unknown_power), 100 * args.tolerance, ' '.join(unknown[:5])))
    for name in unknown:
        unit[name] = 'unassigned'

    groups = read_record(args.registers)
    for instance in groups:
        if instance not in layout.components or kind[instance] != 'registers':
            raise BreakdownError('register %s of the record is no register of the layout' % instance)
    for name in names:
        if kind[name] == 'registers' and name not in groups:
            if unit[name] != 'spare cells':
                raise BreakdownError('register %s is neither in the record nor a spare' % name)
            groups[name] = 'spare'
        # spare flops have their clock pin tied
        if kind[name] == 'registers' and groups[name] != 'spare' and name not in layout.leaf:
            raise BreakdownError('register %s has no clock from %s' % (name, ' '.join(args.clock)))

    return layout, windows, names, unit, kind, groups, unknown


def unit_order(units):
    lanes = sorted((label for label in units if LANE.match(label)), key=lambda label: int(label[7:-1]))
    fixed = UNITS + lanes + ['resets', 'clock tree', 'spare cells', 'top-level', 'unassigned']
    return [label for label in fixed if label in units]


def tables(layout, windows, names, unit, kind, groups):
    rows = []
    for label, _, power, figures in windows:
        sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])

        def add(key, name, leaf=0.0):
            entry = sums[key]
            entry[0] += 1
            entry[1] += milliwatts(power[name][1])
            entry[2] += milliwatts(power[name][2])
            entry[3] += milliwatts(power[name][3])
            entry[4] += leaf

        for name in names:
            add(('kind', kind[name], ''), name)
            add(('unit', unit[name], ''), name)
            if kind[name] == 'registers':
                add(('registers', unit[name], ''), name)

                # the leaf buffer's power is shared out equally over the pins that it drives
                driver = layout.leaf.get(name, 'PIN')
                share = 0.0
                if driver != 'PIN':
                    share = milliwatts(sum(power[driver][1:])) / layout.leaf_fanout[driver]
                add(('groups', unit[name], groups[name]), name, share)
        for key, entry in sums.items():
            rows.append(key + (label, entry[0], entry[1], entry[2], entry[3], entry[1] + entry[2] + entry[3], entry[4]))
    return rows


def write_tsv(path, rows, windows):
    with open(path, 'w') as stream:
        stream.write('table\tname\tgroup\twindow\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tleaf_mw\n')
        for row in rows:
            stream.write('%s\t%s\t%s\t%s\t%d\t%.5f\t%.5f\t%.5f\t%.5f\t%.5f\n' % row)
        for label, folder, _, figures in windows:
            for name in FIGURES:
                stream.write('figure\t%s\t\t%s\t\t\t\t\t%.5f\t\n' % (name, label, figures[name]))


def rst_table(header, lines):
    columns = list(zip(header, *lines)) if lines else [(title,) for title in header]
    widths = [max(len(text) for text in column) for column in columns]
    rule = '  '.join('=' * width for width in widths)

    def format_line(values):
        cells = [value.rjust(width) if re.match(r'^-?[\d,.]+$', value) else value.ljust(width)
                 for value, width in zip(values, widths)]
        return '  '.join(cells).rstrip()

    return '\n'.join([rule, format_line(header), rule] + [format_line(line) for line in lines] + [rule, ''])


def write_rst(path, rows, windows, units):
    labels = [window[0] for window in windows]
    index = {(row[0], row[1], row[2], row[3]): row for row in rows}
    parts = []

    lines = [[name] + ['%.3f' % figures[name] for _, _, _, figures in windows] for name in FIGURES[:-1]]
    lines.append(['workload_ns'] + ['%.0f' % figures['workload_ns'] for _, _, _, figures in windows])
    parts.append(rst_table(['figure'] + ['%s, mW' % label for label in labels], lines))

    for table, order in (('kind', KINDS), ('unit', units)):
        lines = []
        for name in order:
            values = []
            for label in labels:
                row = index.get((table, name, '', label))
                total = sum(window[3]['power_mw'] for window in windows if window[0] == label)
                values += ['%.3f' % row[8], '%.1f' % (100 * row[8] / total)] if row else ['0', '0']
            count = next((index[(table, name, '', label)][4] for label in labels if (table, name, '', label) in index), 0)
            if count:
                lines.append([name, '{:,}'.format(count)] + values)
        header = [table, 'instances']
        for label in labels:
            header += ['%s, mW' % label, '%']
        parts.append(rst_table(header, lines))

    lines = []
    for name in units:
        values = []
        for label in labels:
            row = index.get(('registers', name, '', label))
            if row:
                values += ['%.3f' % row[5], '%.3f' % row[6], '%.2f' % (1e3 * row[5] / row[4])]
        if values:
            lines.append([name, '{:,}'.format(index[('registers', name, '', labels[0])][4])] + values)
    values = []
    for label in labels:
        selected = [row for row in rows if row[0] == 'registers' and row[3] == label]
        values += ['%.3f' % sum(row[5] for row in selected), '%.3f' % sum(row[6] for row in selected), '']
    count = sum(row[4] for row in rows if row[0] == 'registers' and row[3] == labels[0])
    lines.append(['all', '{:,}'.format(count)] + values)
    header = ['registers of', 'count']
    for label in labels:
        header += ['%s internal, mW' % label, 'switching, mW', 'internal, uW each']
    parts.append(rst_table(header, lines))

    lines = []
    for name in units:
        counts = [index.get(('groups', name, group, labels[0]), (0,) * 5)[4] for group in GROUPS + ['spare']]
        if sum(counts):
            lines.append([name] + ['{:,}'.format(count) for count in counts] + ['{:,}'.format(sum(counts))])
    counts = [sum(row[4] for row in rows if row[0] == 'groups' and row[2] == group and row[3] == labels[0])
              for group in GROUPS + ['spare']]
    lines.append(['all'] + ['{:,}'.format(count) for count in counts] + ['{:,}'.format(sum(counts))])
    parts.append(rst_table(['unit', 'gated', 'enable', 'every cycle', 'spare', 'total'], lines))

    lines = []
    for group in ('enable', 'every cycle'):
        for name in units:
            values = []
            for label in labels:
                row = index.get(('groups', name, group, label))
                if row:
                    values += ['%.3f' % row[5], '%.3f' % row[9], '%.3f' % (row[5] + row[9])]
            if values:
                lines.append([name, group, '{:,}'.format(index[('groups', name, group, labels[0])][4])] + values)
        values = []
        for label in labels:
            selected = [row for row in rows if row[0] == 'groups' and row[2] == group and row[3] == label]
            pins = sum(row[5] for row in selected)
            leaf = sum(row[9] for row in selected)
            values += ['%.3f' % pins, '%.3f' % leaf, '%.3f' % (pins + leaf)]
        count = sum(row[4] for row in rows if row[0] == 'groups' and row[2] == group and row[3] == labels[0])
        lines.append(['all', group, '{:,}'.format(count)] + values)
    header = ['unit', 'group', 'registers']
    for label in labels:
        header += ['%s pins, mW' % label, 'leaf, mW', 'at most, mW']
    parts.append(rst_table(header, lines))

    with open(path, 'w') as stream:
        stream.write('\n'.join(parts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--layout', required=True, help='final DEF that the power check read')
    parser.add_argument('--lef', nargs='+', required=True, help='cell and macro LEFs, for pin directions')
    parser.add_argument('--registers', required=True, help='register record of synthesis')
    parser.add_argument('--window', action='append', required=True,
                        help='LABEL=FOLDER, the --out folder of one sign-off power run')
    parser.add_argument('--clock', nargs='+', default=['clk', 'reg_clk'], help='clock ports')
    parser.add_argument('--tolerance', type=float, default=0.001,
                        help='share of instances, and of power, that may be left without a unit')
    parser.add_argument('--tsv', required=True)
    parser.add_argument('--rst', required=True)
    args = parser.parse_args()

    try:
        layout, windows, names, unit, kind, groups, unknown = summarise(args)
    except BreakdownError as error:
        print('power_breakdown: error: %s' % error, file=sys.stderr)
        return 1
    rows = tables(layout, windows, names, unit, kind, groups)
    write_tsv(args.tsv, rows, windows)
    write_rst(args.rst, rows, windows, unit_order({row[1] for row in rows if row[0] == 'unit'}))
    print('power_breakdown: %d instances, %d registers, %d without a unit; %s' % (
        len(names), len(groups), len(unknown),
        ', '.join('%s %.3f mW' % (window[0], window[3]['power_mw']) for window in windows)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
