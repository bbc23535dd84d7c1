#!/usr/bin/env python3
"""Fail unless each listed net of a routed DEF joins all its pins in one piece of wire and touches no other net."""

import argparse
import sys

import def_geometry as geometry


def find(parent, item):
    while parent[item] != item:
        parent[item] = parent[parent[item]]
        item = parent[item]
    return item


def join(parent, first, second):
    parent[find(parent, first)] = find(parent, second)


def check_net(name, layout, tech, shapes, components):
    problems = []
    lines = layout.net_text(name)
    connections, rule, _ = geometry.net_header(lines)
    pins = []
    for instance, pin in connections:
        if instance == 'PIN':
            raise geometry.GeometryError('net %s: block pins are not handled' % name)
        pins.append(('%s/%s' % (instance, pin), components.pin_shapes(instance, pin)))
    pieces = [shape for _, element in shapes.regular(name, geometry.wiring_lines(lines), rule) for shape in element]
    if not pieces:
        problems.append('net %s: no wire' % name)
        return problems, pieces, pins

    # wire pieces joined by touching metal and by cuts
    parent = list(range(len(pieces) + len(pins)))
    index = geometry.Index(2000)
    for number, shape in enumerate(pieces):
        for _, other in index.near(geometry.grow(shape[1], 1)):
            if geometry.conducts(tech, shape, pieces[other]):
                join(parent, number, other)
        index.add(shape[1], number)

    # pins reached by wire on their own layer
    for offset, (label, pin_shapes) in enumerate(pins):
        node = len(pieces) + offset
        for layer, rect in pin_shapes:
            for _, other in index.near(rect):
                if pieces[other][0] == layer and geometry.overlap(rect, pieces[other][1]):
                    join(parent, node, other)
    groups = {}
    for node in range(len(parent)):
        groups.setdefault(find(parent, node), []).append(node)
    if len(groups) > 1:
        for members in sorted(groups.values(), key=len):
            reached = [pins[node - len(pieces)][0] for node in members if node >= len(pieces)]
            wire = [pieces[node] for node in members if node < len(pieces)]
            if wire:
                layer, rect = wire[0]
                where = '%s at (%.3f %.3f)' % (layer, rect[0] / 1000, rect[1] / 1000)
            else:
                where = 'no wire'
            problems.append('net %s: open, a piece of %d shapes (%s) reaching %s' % (
                name, len(wire), where, ' '.join(reached) or 'no pin'))
    return problems, pieces, pins


def main():
    tech_lef, cell_lefs = geometry.default_lefs()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('net_list')
    parser.add_argument('--tech-lef', default=tech_lef)
    parser.add_argument('--lef', action='append', help='cell and macro LEF files (default: the kit\'s)')
    args = parser.parse_args()

    tech = geometry.Tech(args.tech_lef)
    cells = geometry.Cells(args.lef or cell_lefs)
    layout = geometry.Def(args.def_file)
    shapes = geometry.Shapes(tech, layout)
    try:
        names = [line.strip() for line in open(args.net_list) if line.strip()]
    except OSError as error:
        raise geometry.GeometryError('can not read %s: %s' % (args.net_list, error))
    if not names:
        raise geometry.GeometryError('%s lists no net' % args.net_list)
    missing = [name for name in names if name not in layout.nets]
    if missing:
        raise geometry.GeometryError('nets not in %s: %s' % (args.def_file, ' '.join(missing)))

    # opens, net by net
    components = geometry.Components(layout, cells)
    problems = []
    checked = {}
    for name in names:
        found, pieces, pins = check_net(name, layout, tech, shapes, components)
        problems += found
        checked[name] = (pieces, pins)
        print('%-16s %3d pins %4d shapes %s' % (name, len(pins), len(pieces), 'open' if found else 'connected'))

    # shorts against every other net, pin and cell obstruction nearby
    regions = [geometry.grow(rect, 1000) for pieces, _ in checked.values() for _, rect in pieces]
    others = geometry.shapes_near(layout, shapes, regions, skip=set(names))
    index = geometry.Index(2000)
    for net, _, _, layer, rect in others:
        index.add(rect, (net, layer))
    area = geometry.Index()
    for rect in regions:
        area.add(rect, rect)
    for instance, (cell, origin, _) in components.place.items():
        size = cells.size.get(cell)
        if size is None:
            raise geometry.GeometryError('no LEF view of cell %s' % cell)
        outline = (origin[0], origin[1], origin[0] + round(max(size) * 1000), origin[1] + round(max(size) * 1000))
        if not any(True for _ in area.near(outline)):
            continue
        for pin, pin_shapes in components.all_pins(instance).items():
            for layer, rect in pin_shapes:
                index.add(rect, ('%s/%s' % (instance, pin), layer))
        for layer, rect in components.obstruction_shapes(instance):
            index.add(rect, ('%s (obstruction)' % instance, layer))
    for name, (pieces, pins) in checked.items():
        own = {label for label, _ in pins}
        for layer, rect in pieces:
            for other_rect, (other, other_layer) in index.near(rect):
                if other_layer == layer and other not in own and geometry.overlap(rect, other_rect):
                    problems.append('net %s: short to %s on %s at (%.3f %.3f)' % (
                        name, other, layer, max(rect[0], other_rect[0]) / 1000, max(rect[1], other_rect[1]) / 1000))
    print('%d nets checked, %d shapes of other nets, pins and obstructions nearby' % (len(names), len(others)))
    for problem in sorted(set(problems)):
        print('FAIL: %s' % problem)
    if problems:
        return 1
    print('PASS: every listed net joins all its pins in one piece, with no short')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (geometry.GeometryError, OSError, ValueError, IndexError, KeyError) as error:
        print('FAIL: the check could not run: %s: %s' % (type(error).__name__, error))
        sys.exit(2)
