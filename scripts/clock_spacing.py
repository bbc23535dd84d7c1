#!/usr/bin/env python3
"""Distance from every changed wire to each clock wire on its layer and the layers next to it."""

import argparse
import sys

import def_geometry as geometry


def main():
    tech_lef, _ = geometry.default_lefs()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--layout', required=True, help='final DEF of the revision')
    parser.add_argument('--reference', required=True, help='routed DEF that the change starts from')
    parser.add_argument('--nets', required=True, help='changed nets, one a line')
    parser.add_argument('--tech-lef', default=tech_lef)
    parser.add_argument('--report', required=True)
    parser.add_argument('--margin', type=float, default=5.0, help='search distance around changed wires, um')
    args = parser.parse_args()

    tech = geometry.Tech(args.tech_lef)
    layout = geometry.Def(args.layout)
    reference = geometry.Def(args.reference)
    shapes = geometry.Shapes(tech, layout)
    reference_shapes = geometry.Shapes(tech, reference)
    try:
        names = [line.strip() for line in open(args.nets) if line.strip()]
    except OSError as error:
        raise geometry.GeometryError('can not read %s: %s' % (args.nets, error))
    if not names:
        raise geometry.GeometryError('%s lists no net' % args.nets)

    # wires of the changed nets that the reference does not hold
    changed = []
    for name in names:
        if name not in layout.nets:
            raise geometry.GeometryError('net %s is not in %s' % (name, args.layout))
        lines = layout.net_text(name)
        _, rule, _ = geometry.net_header(lines)
        old = set()
        if name in reference.nets:
            reference_lines = reference.net_text(name)
            _, reference_rule, _ = geometry.net_header(reference_lines)
            for _, element in reference_shapes.regular(name, geometry.wiring_lines(reference_lines), reference_rule):
                old.update(element)
        for _, element in shapes.regular(name, geometry.wiring_lines(lines), rule):
            if any(shape not in old for shape in element):
                changed += [(name, layer, rect) for layer, rect in element if layer in tech.routing]
    if not changed:
        raise geometry.GeometryError('no changed wire found in %s' % args.layout)

    # the clock rule's spacing, from the layout's own non-default rules; the tree builder gives it to the upper
    # levels of the tree alone, and the changed wires keep it to every clock wire
    rules = {name: {layer: values['spacing'] for layer, values in rule.items() if 'spacing' in values}
             for name, rule in layout.rules.items()}
    if len(rules) != 1:
        raise geometry.GeometryError('one non-default rule expected for the clock nets, found %d' % len(rules))
    clock_rule = next(iter(rules))
    margin = round(args.margin * 1000)
    regions = [geometry.grow(rect, margin) for _, _, rect in changed]
    clocks = [entry for entry in geometry.shapes_near(layout, shapes, regions, skip=set(names)) if entry[1] == 'CLOCK']
    index = geometry.Index(5000)
    for net, _, rule, layer, rect in clocks:
        index.add(rect, (net, rule, layer))
    clock_nets = {net for net, _, _, _, _ in clocks}
    ruled = {net for net, _, rule, _, _ in clocks if rule}

    # nearest clock wire of each kind, per changed layer
    nearest = {}
    failures = []
    for name, layer, rect in changed:
        for other_rect, (net, rule, other_layer) in index.near(geometry.grow(rect, margin)):
            if other_layer != layer and other_layer not in tech.neighbours(layer):
                continue
            gap = geometry.distance(rect, other_rect)
            relation = 'same' if other_layer == layer else 'next'
            key = (layer, relation, other_layer, 'rule' if rule else 'plain')
            if key not in nearest or gap < nearest[key][0]:
                nearest[key] = (gap, name, net, rect, other_rect)
            if relation == 'same':
                limit = rules.get(rule or clock_rule, {}).get(layer)
                if limit is None:
                    raise geometry.GeometryError('rule %s gives no spacing on %s' % (rule or clock_rule, layer))
                if gap < limit:
                    failures.append((layer, name, rect, net, gap, limit))

    lines = ['layout     %s' % args.layout, 'reference  %s' % args.reference,
             'kind: rule for clock nets that carry a non-default rule, plain for the rest; same-layer distances '
             'are held to the rule\'s spacing, distances to the next layers are information',
             'changed wire shapes %d on %s' % (len(changed), ' '.join(sorted({layer for _, layer, _ in changed}))),
             'clock nets within %.1f um: %d, %d of them with a non-default rule' % (args.margin, len(clock_nets),
                                                                                    len(ruled)),
             'rule spacing (um): ' + ', '.join('%s %s %.3f' % (rule, layer, value / 1000)
                                              for rule, values in sorted(rules.items())
                                              for layer, value in values.items() if layer in tech.routing[:5]),
             '', '%-8s %-5s %-8s %-6s %9s  %-14s %s' % ('layer', 'clock', 'on', 'kind', 'min um', 'changed net',
                                                         'clock net')]
    for key in sorted(nearest):
        gap, name, net, _, _ = nearest[key]
        layer, relation, other_layer, kind = key
        lines.append('%-8s %-5s %-8s %-6s %9.3f  %-14s %s' % (layer, relation, other_layer, kind, gap / 1000, name, net))
    if not nearest:
        lines.append('no clock wire within %.1f um of a changed wire' % args.margin)
    lines.append('')
    closest = {}
    for layer, name, rect, net, gap, limit in failures:
        key = (layer, name, rect, net)
        closest[key] = min(closest.get(key, (gap, limit)), (gap, limit))
    for (layer, name, rect, net), (gap, limit) in sorted(closest.items(), key=lambda item: (item[1], item[0])):
        lines.append('FAIL: %s wire of %s at (%.3f %.3f) is %.3f um from clock net %s, under the rule\'s %.3f um' % (
            layer, name, rect[0] / 1000, rect[1] / 1000, gap / 1000, net, limit / 1000))
    if failures:
        status = 1
    else:
        status = 0
        lines.append('PASS: every changed wire keeps the clock rule\'s spacing to each clock wire on its layer')
    text = '\n'.join(lines) + '\n'
    with open(args.report, 'w') as handle:
        handle.write(text)
    print(text, end='')
    return status


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (geometry.GeometryError, OSError, ValueError, IndexError, KeyError) as error:
        print('FAIL: the check could not run: %s: %s' % (type(error).__name__, error))
        sys.exit(2)
