#!/usr/bin/env python3
"""Writes a copy of a routed DEF with one planted fault, as bad input for the metal revision's own checks."""

import argparse
import sys

import def_geometry as geometry


def cut_last_segment(layout, net, output):
    """The net's last wire segment removed, which lies in the branch that the splice appended."""
    first, last = layout.nets[net]
    entry = layout.lines[first:last]
    segments = [index for index, line in enumerate(entry)
                if index > 1 and line.count('(') == 2 and line.rstrip().rstrip(';').rstrip().endswith(')')]
    if not segments:
        raise geometry.GeometryError('net %s has no segment after its first wiring line' % net)
    removed = entry.pop(segments[-1]).rstrip().rstrip(';').strip()
    entry[-1] = entry[-1].rstrip().rstrip(';').rstrip() + ' ;'
    write(layout, {net: entry}, output)
    return 'removed from %s: %s' % (net, removed)


def close_wire(layout, tech, net, gap, output):
    """A short wire added to the net beside the nearest horizontal clock wire on Metal3, the given gap away."""
    shapes = geometry.Shapes(tech, layout)
    lines = layout.net_text(net)
    _, rule, _ = geometry.net_header(lines)
    own = [rect for _, element in shapes.regular(net, geometry.wiring_lines(lines), rule) for _, rect in element]
    regions = [geometry.grow(rect, 20000) for rect in own]
    best = None
    for other, use, _, layer, rect in geometry.shapes_near(layout, shapes, regions, skip={net}):
        if use != 'CLOCK' or layer != 'Metal3' or rect[2] - rect[0] < 2000 or rect[3] - rect[1] != 200:
            continue
        span = min(geometry.distance(rect, mine) for mine in own)
        if best is None or span < best[0]:
            best = (span, other, rect)
    if best is None:
        raise geometry.GeometryError('no horizontal Metal3 clock wire within 20 um of net %s' % net)
    _, clock, rect = best
    width = round(tech.width['Metal3'] * 1000)
    centre = rect[3] + gap + width // 2
    middle = (rect[0] + rect[2]) // 2 // 10 * 10
    planted = '      NEW Metal3 ( %d %d ) ( %d * )' % (middle - 500, centre, middle + 500)
    first, last = layout.nets[net]
    entry = layout.lines[first:last]
    entry[-1] = entry[-1].rstrip().rstrip(';').rstrip()
    entry += [planted + ' ;']
    write(layout, {net: entry}, output)
    return 'added to %s, %.3f um above clock net %s: %s' % (net, gap / 1000, clock, planted.strip())


def write(layout, replaced, output):
    starts = {layout.nets[name][0]: (layout.nets[name][1], lines) for name, lines in replaced.items()}
    out = []
    index = 0
    while index < len(layout.lines):
        if index in starts:
            end, lines = starts[index]
            out += lines
            index = end
            continue
        out.append(layout.lines[index])
        index += 1
    with open(output, 'w') as handle:
        handle.write('\n'.join(out))


def main():
    tech_lef, _ = geometry.default_lefs()
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('fault', choices=('open', 'clock'))
    parser.add_argument('def_in')
    parser.add_argument('net')
    parser.add_argument('def_out')
    parser.add_argument('--gap', type=float, default=0.3, help='planted wire\'s gap to the clock wire, um')
    parser.add_argument('--tech-lef', default=tech_lef)
    args = parser.parse_args()

    layout = geometry.Def(args.def_in)
    if args.net not in layout.nets:
        raise geometry.GeometryError('net %s is not in %s' % (args.net, args.def_in))
    if args.fault == 'open':
        print(cut_last_segment(layout, args.net, args.def_out))
    else:
        print(close_wire(layout, geometry.Tech(args.tech_lef), args.net, round(args.gap * 1000), args.def_out))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (geometry.GeometryError, OSError) as error:
        print('error: %s' % error, file=sys.stderr)
        sys.exit(1)
