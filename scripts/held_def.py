#!/usr/bin/env python3
import argparse
import os
import sys

WIRE_TYPES = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
ORIENTS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')


class DefError(Exception):
    pass


def default_tech_lef():
    flow_home = os.environ.get('FLOW_HOME', '')
    return os.path.join(flow_home, 'platforms', 'ihp-sg13g2', 'lef', 'sg13g2_tech.lef')


def read_tech_lef(path):
    widths = {}
    via_layers = {}
    routing = set()
    grid = None
    layer = None
    via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'LAYER' and via is None and layer is None and len(words) == 2:
            layer = words[1]
            continue
        if words[0] == 'VIA' and layer is None and via is None and len(words) >= 2:
            via = words[1]
            via_layers[via] = []
            continue
        if words[0] == 'MANUFACTURINGGRID':
            grid = float(words[1])
        if layer is not None:
            if words == ['END', layer]:
                layer = None
            elif words[0] == 'TYPE' and words[1].rstrip(';') == 'ROUTING':
                routing.add(layer)
            elif words[0] == 'WIDTH' and len(words) == 3 and words[2] == ';' and layer not in widths:
                widths[layer] = float(words[1])
        elif via is not None:
            if words == ['END', via]:
                via = None
            elif words[0] == 'LAYER':
                via_layers[via].append(words[1])
    return {name: widths[name] for name in routing if name in widths}, via_layers, grid


def find_sections(lines):
    starts = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ('VIAS', 'NONDEFAULTRULES', 'SPECIALNETS', 'NETS', 'COMPONENTS') and len(words) == 3:
            starts[words[0]] = index
        elif words[0] == 'END' and len(words) == 2 and words[1] in starts:
            starts['END ' + words[1]] = index
    return starts


def net_entries(lines, begin, end):
    entries = []
    index = begin
    while index < end:
        if not lines[index].lstrip().startswith('- '):
            raise DefError('line %d: net entry expected' % (index + 1))
        first = index
        while not lines[index].rstrip().endswith(';'):
            index += 1
        entries.append((lines[first].split()[1], first, index + 1))
        index += 1
    return entries


def ndr_widths(lines, sections):
    rules = {}
    if 'NONDEFAULTRULES' not in sections:
        return rules
    name = None
    for line in lines[sections['NONDEFAULTRULES'] + 1:sections['END NONDEFAULTRULES']]:
        words = line.split()
        if words[:1] == ['-']:
            name = words[1]
            rules[name] = {}
        elif words[:2] == ['+', 'LAYER'] and 'WIDTH' in words:
            rules[name][words[2]] = int(words[words.index('WIDTH') + 1])
    return rules


def def_via_layers(lines, sections):
    layers = {}
    if 'VIAS' not in sections:
        return layers
    text = ' '.join(lines[sections['VIAS'] + 1:sections['END VIAS']])
    for entry in text.split(';'):
        words = entry.split()
        if len(words) < 2:
            continue
        found = []
        if 'LAYERS' in words:
            position = words.index('LAYERS')
            found = [words[position + 1], words[position + 3]]
        else:
            for position, word in enumerate(words):
                if word == 'RECT' and words[position + 1] not in found:
                    found.append(words[position + 1])
        layers[words[1]] = found
    return layers


def split_entry(tokens):
    if tokens[-1] == ';':
        tokens = tokens[:-1]
    header = []
    wiring = []
    index = 0
    while index < len(tokens):
        if tokens[index] == '+' and index + 1 < len(tokens) and tokens[index + 1] in WIRE_TYPES:
            break
        header.append(tokens[index])
        index += 1
    while index < len(tokens):
        if tokens[index] != '+' or tokens[index + 1] not in WIRE_TYPES:
            break
        wire_type = tokens[index + 1]
        index += 2
        statements = [[]]
        while index < len(tokens) and tokens[index] != '+':
            if tokens[index] == 'NEW':
                statements.append([])
            else:
                statements[-1].append(tokens[index])
            index += 1
        wiring.append((wire_type, statements))
    trailer = tokens[index:]
    return header, wiring, trailer


class Converter:
    def __init__(self, widths, via_layers, rules, grid):
        self.grid = grid
        self.widths = widths
        self.via_layers = via_layers
        self.rules = rules

    def width(self, layer, rule):
        if rule is None:
            return self.widths[layer]
        if layer not in self.rules[rule]:
            raise DefError('rule %s has no width on %s' % (rule, layer))
        return self.rules[rule][layer]

    def statement(self, net, tokens, rule):
        paths = []
        rects = []
        layer = tokens[0]
        index = 1
        if tokens[index] == 'TAPER':
            rule = None
            index += 1
        elif tokens[index] == 'TAPERRULE':
            rule = tokens[index + 1]
            index += 2
        if layer not in self.widths:
            raise DefError('net %s: %s is no routing layer' % (net, layer))
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                close = tokens.index(')', index)
                values = tokens[index + 1:close]
                index = close + 1
                x = previous[0] if values[0] == '*' else int(values[0])
                y = previous[1] if values[1] == '*' else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                point = (x, y, extension)
                if previous is not None:
                    paths.append(self.segment(net, layer, self.width(layer, rule), previous, point))
                previous = point
            elif token == 'RECT':
                if previous is None:
                    raise DefError('net %s: RECT without a point' % net)
                close = tokens.index(')', index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                index = close + 1
                left, right = sorted((previous[0] + dx1, previous[0] + dx2))
                bottom, top = sorted((previous[1] + dy1, previous[1] + dy2))
                rects += self.patch(layer, left, bottom, right, top)
            elif token in ('MASK', 'VIRTUAL', 'STYLE'):
                raise DefError('net %s: %s is not handled' % (net, token))
            else:
                if previous is None:
                    raise DefError('net %s: via %s without a point' % (net, token))
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTS + tuple('R' + str(angle) for angle in (0, 90, 180, 270)):
                    raise DefError('net %s: rotated via %s is not handled' % (net, token))
                paths.append('%s 0 ( %d %d ) %s' % (layer, previous[0], previous[1], token))
                if index < len(tokens):
                    layers = [name for name in self.via_layers.get(token, []) if name in self.widths]
                    if layer not in layers or len(layers) != 2:
                        raise DefError('net %s: layers of via %s unknown' % (net, token))
                    layer = layers[1] if layers[0] == layer else layers[0]
                previous = (previous[0], previous[1], None)
        return paths, rects

    def patch(self, layer, left, bottom, right, top):
        # the database keeps no special rectangle whose sides are both odd in length, so such a patch
        # becomes two overlapping halves, each shorter by an odd step along its longer side
        width = right - left
        height = top - bottom
        if width % 2 == 0 or height % 2 == 0:
            return ['%s ( %d %d ) ( %d %d )' % (layer, left, bottom, right, top)]
        step = self.grid if self.grid % 2 and max(width, height) >= 2 * self.grid else 1
        if width >= height:
            pieces = [(left, bottom, right - step, top), (left + step, bottom, right, top)]
        else:
            pieces = [(left, bottom, right, top - step), (left, bottom + step, right, top)]
        return ['%s ( %d %d ) ( %d %d )' % ((layer,) + piece) for piece in pieces]

    def segment(self, net, layer, width, start, end):
        # a regular wire is extended by half its width unless the point gives its own value, and a
        # special wire only by the value given, so every point gets one
        if width % 2:
            raise DefError('net %s: odd width %d on %s' % (net, width, layer))
        if start[0] != end[0] and start[1] != end[1]:
            raise DefError('net %s: diagonal segment' % net)
        if start[:2] == end[:2]:
            raise DefError('net %s: zero length segment at ( %d %d )' % (net, start[0], start[1]))
        first = width // 2 if start[2] is None else start[2]
        last = width // 2 if end[2] is None else end[2]
        return '%s %d ( %d %d %d ) ( %d %d %d )' % (layer, width, start[0], start[1], first, end[0], end[1], last)

    def special_entry(self, name, tokens):
        header, wiring, trailer = split_entry(tokens)
        rule = None
        kept = []
        index = 0
        while index < len(header):
            if header[index] == '+' and header[index + 1] == 'NONDEFAULTRULE':
                rule = header[index + 2]
                index += 3
                continue
            kept.append(header[index])
            index += 1
        if trailer:
            raise DefError('net %s: options after the wiring are not handled' % name)
        out = ['    ' + ' '.join(kept)]
        for wire_type, statements in wiring:
            if wire_type == 'NOSHIELD':
                raise DefError('net %s: NOSHIELD wiring is not handled' % name)
            paths = []
            rects = []
            for statement in statements:
                statement_paths, statement_rects = self.statement(name, statement, rule)
                paths += statement_paths
                rects += statement_rects
            for position, path in enumerate(paths):
                lead = '+ %s' % wire_type if position == 0 else 'NEW'
                out.append('      %s %s' % (lead, path))
            for rect in rects:
                out.append('      + %s + RECT %s' % (wire_type, rect))
        out[-1] += ' ;'
        return out


def unrouted_entry(tokens):
    header, wiring, trailer = split_entry(tokens)
    if trailer:
        raise DefError('net %s: options after the wiring are not handled' % tokens[1])
    return ['    ' + ' '.join(header) + ' ;']


def main():
    parser = argparse.ArgumentParser(description='Moves every routed net that is not listed into '
                                     'SPECIALNETS with the same shapes, and strips the wiring of the '
                                     'listed nets.')
    parser.add_argument('def_in')
    parser.add_argument('net_list')
    parser.add_argument('def_out')
    parser.add_argument('--tech-lef', default=default_tech_lef())
    args = parser.parse_args()

    lines = open(args.def_in).read().split('\n')
    sections = find_sections(lines)
    for key in ('SPECIALNETS', 'NETS', 'END SPECIALNETS', 'END NETS'):
        if key not in sections:
            raise DefError('%s: no %s section' % (args.def_in, key))
    units = [line.split() for line in lines[:sections['NETS']] if line.startswith('UNITS DISTANCE MICRONS')]
    dbu = int(units[0][3])

    widths_um, via_layers, grid_um = read_tech_lef(args.tech_lef)
    widths = {layer: int(round(width * dbu)) for layer, width in widths_um.items()}
    grid = int(round(grid_um * dbu)) if grid_um else 1
    via_layers.update(def_via_layers(lines, sections))
    converter = Converter(widths, via_layers, ndr_widths(lines, sections), grid)

    listed = [line.strip() for line in open(args.net_list) if line.strip()]
    entries = net_entries(lines, sections['NETS'] + 1, sections['END NETS'])
    names = {name for name, _, _ in entries}
    missing = [name for name in listed if name not in names]
    if missing:
        raise DefError('listed nets not in %s: %s' % (args.def_in, ' '.join(missing)))
    listed = set(listed)

    special = []
    regular = []
    held = 0
    for name, first, last in entries:
        tokens = ' '.join(lines[first:last]).split()
        routed = any(tokens[index] == '+' and tokens[index + 1] in WIRE_TYPES for index in range(len(tokens) - 1))
        if name in listed:
            regular += unrouted_entry(tokens)
        elif routed:
            special += converter.special_entry(name, tokens)
            held += 1
        else:
            regular += lines[first:last]
    special_count = int(lines[sections['SPECIALNETS']].split()[1])

    out = lines[:sections['SPECIALNETS']]
    out.append('SPECIALNETS %d ;' % (special_count + held))
    out += lines[sections['SPECIALNETS'] + 1:sections['END SPECIALNETS']]
    out += special
    out += lines[sections['END SPECIALNETS']:sections['NETS']]
    out.append('NETS %d ;' % (len(entries) - held))
    out += regular
    out += lines[sections['END NETS']:]
    with open(args.def_out, 'w') as handle:
        handle.write('\n'.join(out))
    print('%d nets held as special nets, %d listed nets stripped, %d other nets left in NETS'
          % (held, len(listed), len(entries) - held - len(listed)))


if __name__ == '__main__':
    try:
        main()
    except (DefError, OSError) as error:
        print('error: %s' % error, file=sys.stderr)
        sys.exit(1)
