#!/usr/bin/env python3
import argparse
import json
import os
import sys

import def_geometry as geometry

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
        if words[0] in ('VIAS', 'NONDEFAULTRULES', 'PINS', 'SPECIALNETS', 'NETS', 'COMPONENTS') and len(words) == 3:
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


def prune(name, layout, tech, shapes, components, released=()):
    """The net's wiring lines that still serve its pins, and the pins that they reach; a released pin's old wire
    is eaten back as if the pin had left the net, so that it is joined again as a branch."""
    lines = layout.net_text(name)
    connections, rule, _ = geometry.net_header(lines)
    wiring = geometry.wiring_lines(lines)
    elements = shapes.regular(name, wiring, rule)
    pins = {connection: components.pin_shapes(*connection) for connection in connections
            if connection not in released}

    def touches_pin(element, pin):
        return any(layer == pin_layer and geometry.overlap(rect, pin_rect)
                   for layer, rect in element for pin_layer, pin_rect in pins[pin])

    neighbours = {number: set() for number, _ in elements}
    for number, element in elements:
        for other, other_element in elements:
            if other != number and any(geometry.conducts(tech, a, b) for a in element for b in other_element):
                neighbours[number].add(other)
    served = {number for number, element in elements if any(touches_pin(element, pin) for pin in pins)}

    # pins of other nets that the old wires land on, the ends of the wire that the change cut off
    bounds = [rect for _, element in elements for _, rect in element]
    if not bounds:
        return wiring, dict(elements), [], [], connections, set()
    box = (min(rect[0] for rect in bounds), min(rect[1] for rect in bounds),
           max(rect[2] for rect in bounds), max(rect[3] for rect in bounds))
    foreign = []
    for instance, (_, origin, _) in components.place.items():
        if not geometry.touch(geometry.grow(box, 20000), (origin[0], origin[1], origin[0], origin[1])):
            continue
        for pin, pin_shapes in components.all_pins(instance).items():
            if (instance, pin) not in pins:
                foreign += pin_shapes
    missing = [pin for pin in released if pin not in connections]
    if missing:
        raise DefError('net %s has no pin %s' % (name, ' '.join('/'.join(pin) for pin in missing)))
    frontier = [number for number, element in elements
                if any(layer == pin_layer and geometry.overlap(rect, pin_rect)
                       for layer, rect in element for pin_layer, pin_rect in foreign)]

    elements = dict(elements)

    def pieces_of(members):
        found = []
        left = set(members)
        while left:
            stack = [left.pop()]
            piece = set(stack)
            while stack:
                for other in neighbours[stack.pop()] & left:
                    left.discard(other)
                    piece.add(other)
                    stack.append(other)
            found.append(piece)
        return found

    def pin_groups(members):
        groups = {frozenset(pin for pin in pins if any(touches_pin(elements[number], pin) for number in piece))
                  for piece in pieces_of(members)}
        return groups - {frozenset()}

    # the cut-off wire is eaten back from those pins for as long as the net's own pins stay joined as before
    kept = set(neighbours)
    before = pin_groups(kept)
    while frontier:
        number = frontier.pop()
        if number not in kept or number in served:
            continue
        if pin_groups(kept - {number}) == before:
            kept.discard(number)
            frontier += sorted(neighbours[number] & kept)

    pieces = pieces_of(kept)
    reached = {pin for pin in pins if any(touches_pin(elements[number], pin) for number in kept)}
    return wiring, elements, sorted(kept), pieces, connections, reached


def terminal(name, wiring, elements, kept, pins, layers, gap, tracks):
    """The point of the kept wiring on a routing layer that lies nearest the new pins, clear of its other shapes."""
    targets = [((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2) for shapes in pins for _, rect in shapes]
    best = None
    for number in kept:
        element = elements[number]
        for layer, rect in element:
            if layer not in layers or len(element) != 1 or 'RECT' in wiring[number].split():
                continue
            vertical = rect[3] - rect[1] > rect[2] - rect[0]
            width = min(rect[2] - rect[0], rect[3] - rect[1])
            if vertical:
                centre = (rect[0] + rect[2]) // 2
                low, high = rect[1] + width // 2 + gap, rect[3] - width // 2 - gap
                start, step = tracks[(layer, 'Y')]
            else:
                centre = (rect[1] + rect[3]) // 2
                low, high = rect[0] + width // 2 + gap, rect[2] - width // 2 - gap
                start, step = tracks[(layer, 'X')]
            position = start + max(0, -(-(low - start) // step)) * step
            while position <= high:
                point = (centre, position) if vertical else (position, centre)
                window = geometry.grow((point[0], point[1], point[0], point[1]), gap + width)
                clear = all(other_layer != layer or not geometry.touch(other_rect, window)
                            for other in kept if other != number for other_layer, other_rect in elements[other])
                if clear:
                    cost = sum(abs(point[0] - x) + abs(point[1] - y) for x, y in targets)
                    if best is None or cost < best[0]:
                        best = (cost, number, layer, point, vertical, width)
                position += step
    if best is None:
        raise DefError('net %s: no point of its kept wiring on %s can take a branch' % (name, ' or '.join(layers)))
    return best[1:]


def cut_segment(line, point, vertical, gap):
    """The wiring line of a straight segment as two lines that leave a gap around the point."""
    words = line.split()
    lead = words[:2] if words[0] == '+' else words[:1]
    layer = words[len(lead)]
    points = [word for word in words[len(lead) + 1:]]
    values = [value for value in points if value not in '()']
    if len(values) != 4:
        raise DefError('segment %r is not a plain two-point wire' % line.strip())
    first = [int(values[0]), int(values[1])]
    second = [first[0] if values[2] == '*' else int(values[2]), first[1] if values[3] == '*' else int(values[3])]
    axis = 1 if vertical else 0
    low, high = sorted((first, second), key=lambda point: point[axis])
    pieces = []
    for start, end in ((low[axis], point[axis] - gap), (point[axis] + gap, high[axis])):
        if end > start:
            a = list(low)
            b = list(low)
            a[axis], b[axis] = start, end
            pieces.append('%s %s ( %d %d ) ( %d %d )' % (' '.join(lead), layer, a[0], a[1], b[0], b[1]))
            lead = ['NEW']
    return pieces


def clock_margins(layout, tech, shapes, regions, names, layers):
    """Each clock wire near the change on the route's layers, grown by what its rule's spacing adds to the layer's."""
    if len(layout.rules) != 1:
        raise DefError('one non-default rule expected for the clock nets, found %d' % len(layout.rules))
    rule = next(iter(layout.rules.values()))
    grown = {}
    for net, use, _, layer, rect in geometry.shapes_near(layout, shapes, regions, skip=names):
        if use != 'CLOCK' or layer not in layers:
            continue
        if 'spacing' not in rule.get(layer, {}):
            raise DefError('the clock rule gives no spacing on %s' % layer)
        margin = rule[layer]['spacing'] - round(tech.spacing[layer] * 1000)
        grown.setdefault(net, []).append((layer, geometry.grow(rect, margin)))
    return grown


def main():
    parser = argparse.ArgumentParser(description='Moves every routed net that is not listed into '
                                     'SPECIALNETS with the same shapes, keeps the wiring of a listed net that still '
                                     'serves it, and leaves the rest of the listed nets to the router.')
    parser.add_argument('def_in')
    parser.add_argument('net_list')
    parser.add_argument('def_out')
    parser.add_argument('--plan', required=True, help='JSON file for the splice: each listed net\'s kept wiring '
                        'and its branch')
    parser.add_argument('--layers', default='Metal2-Metal3', help='layers of the route, BOTTOM-TOP')
    parser.add_argument('--tech-lef', default=default_tech_lef())
    parser.add_argument('--whole', nargs='*', default=[], help='listed nets whose old wiring all goes, so that the '
                        'router draws them anew')
    parser.add_argument('--release', nargs='*', default=[], metavar='NET:INSTANCE:PIN',
                        help='pins of listed nets whose old wire is eaten back and which are joined as a branch')
    args = parser.parse_args()

    lines = open(args.def_in).read().split('\n')
    sections = find_sections(lines)
    for key in ('SPECIALNETS', 'NETS', 'END SPECIALNETS', 'END NETS', 'PINS', 'END PINS'):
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
    missing = [name for name in listed if name not in names] + [name for name in args.whole if name not in listed] + \
        [word for word in args.release if word.split(':')[0] not in listed or len(word.split(':')) != 3]
    if missing:
        raise DefError('listed nets not in %s: %s' % (args.def_in, ' '.join(missing)))

    # what each listed net keeps of its wires
    tech = geometry.Tech(args.tech_lef)
    _, cell_lefs = geometry.default_lefs()
    layout = geometry.Def(args.def_in)
    shapes = geometry.Shapes(tech, layout)
    components = geometry.Components(layout, geometry.Cells(cell_lefs))
    bottom, top = args.layers.split('-')
    route_layers = tech.routing[tech.routing.index(bottom):tech.routing.index(top) + 1]
    tracks = layout.tracks

    # the held wire is cut back two tracks on each side of a terminal, so that the router can land on it without
    # taking the net's own wire for another net's
    gap = 2 * min(step for (layer, _), (_, step) in tracks.items() if layer in route_layers)
    plan = {}
    held_text = {}
    terminals = []
    regions = []
    for name in listed:
        released = {tuple(word.split(':')[1:]) for word in args.release if word.split(':')[0] == name}
        wiring, elements, kept, pieces, connections, reached = prune(name, layout, tech, shapes, components, released)
        for connection in connections:
            regions += [geometry.grow(rect, 100000) for _, rect in components.pin_shapes(*connection)]
        entry = {'kept': [wiring[number] for number in kept], 'dropped': len(wiring) - len(kept)}
        if name in args.whole or not kept or len(pieces) != 1 or len(reached) < 2:
            entry.update(mode='whole', kept=[])
        elif len(reached) == len(connections):
            entry['mode'] = 'kept'
        else:
            new_pins = [connection for connection in connections if connection not in reached]
            number, layer, point, vertical, width = terminal(
                name, wiring, elements, kept, [components.pin_shapes(*pin) for pin in new_pins], route_layers, gap,
                tracks)
            branch = 'branch_%d' % len(terminals)
            terminals.append((branch, layer, point, width))
            entry.update(mode='branch', branch=branch, pins=[list(pin) for pin in new_pins],
                         terminal=[layer, point[0], point[1]])
            held = [line for index, line in enumerate(wiring) if index in kept and index != number]
            held += cut_segment(wiring[number], point, vertical, gap)
            held_text[name] = (sorted(reached), geometry.relead(held))
        if entry['mode'] == 'kept':
            held_text[name] = (sorted(reached), geometry.relead(entry['kept']))
        plan[name] = entry
        print('%-16s %-6s %d of %d wiring lines kept, pins reached %d of %d%s' % (
            name, entry['mode'], len(entry['kept']), len(wiring), len(reached) if entry['mode'] != 'whole' else 0,
            len(connections), ', branch at %s (%d %d)' % tuple(entry['terminal']) if 'terminal' in entry else ''))

    # a special net carries no non-default rule, so each clock wire near the change is held widened by what its
    # rule's spacing adds, and the router keeps the layer's own spacing to that
    margins = clock_margins(layout, tech, shapes, regions, set(listed), route_layers)
    print('%d clock wire shapes of %d clock nets near the change widened to the clock rule\'s spacing'
          % (sum(len(rects) for rects in margins.values()), len(margins)))

    special = []
    regular = []
    held = 0
    listed = set(listed)
    for name, first, last in entries:
        tokens = ' '.join(lines[first:last]).split()
        routed = any(tokens[index] == '+' and tokens[index + 1] in WIRE_TYPES for index in range(len(tokens) - 1))
        if name in held_text:
            reached, wiring = held_text[name]
            text = '- %s %s + USE SIGNAL %s ;' % (name, ' '.join('( %s %s )' % pin for pin in reached),
                                                  ' '.join(wiring))
            special += converter.special_entry(name, text.split())
            held += 1
            if plan[name]['mode'] == 'branch':
                regular.append('    - %s ( PIN %s ) %s + USE SIGNAL ;' % (
                    plan[name]['branch'], plan[name]['branch'],
                    ' '.join('( %s %s )' % tuple(pin) for pin in plan[name]['pins'])))
        elif name in listed:
            regular += unrouted_entry(tokens)
        elif routed:
            entry = converter.special_entry(name, tokens)
            if name in margins:
                entry[-1] = entry[-1][:-2]
                for layer, rect in margins[name]:
                    entry += ['      + ROUTED + RECT %s' % patch for patch in converter.patch(layer, *rect)]
                entry[-1] += ' ;'
            special += entry
            held += 1
        else:
            regular += lines[first:last]
    special_count = int(lines[sections['SPECIALNETS']].split()[1])
    pin_count = int(lines[sections['PINS']].split()[1])

    # a terminal for each branch, on the kept wire that the branch is to join
    pins = ['    - %s + NET %s + DIRECTION INPUT + USE SIGNAL + LAYER %s ( %d %d ) ( %d %d ) + FIXED ( %d %d ) N ;'
            % (branch, branch, layer, -width // 2, -width // 2, width // 2, width // 2, point[0], point[1])
            for branch, layer, point, width in terminals]

    out = lines[:sections['PINS']]
    out.append('PINS %d ;' % (pin_count + len(pins)))
    out += lines[sections['PINS'] + 1:sections['END PINS']] + pins
    out += lines[sections['END PINS']:sections['SPECIALNETS']]
    out.append('SPECIALNETS %d ;' % (special_count + held))
    out += lines[sections['SPECIALNETS'] + 1:sections['END SPECIALNETS']]
    out += special
    out += lines[sections['END SPECIALNETS']:sections['NETS']]
    out.append('NETS %d ;' % (len(entries) - held + len(terminals)))
    out += regular
    out += lines[sections['END NETS']:]
    with open(args.def_out, 'w') as handle:
        handle.write('\n'.join(out))
    with open(args.plan, 'w') as handle:
        json.dump(plan, handle, indent=1)
    print('%d nets held as special nets, %d listed nets routed whole, %d branches, %d other nets left in NETS'
          % (held, sum(entry['mode'] == 'whole' for entry in plan.values()), len(terminals),
             len(entries) - held - len(listed)))


if __name__ == '__main__':
    try:
        main()
    except (DefError, geometry.GeometryError, OSError) as error:
        print('error: %s' % error, file=sys.stderr)
        sys.exit(1)
