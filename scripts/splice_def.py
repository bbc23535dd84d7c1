#!/usr/bin/env python3
import argparse
import json
import re
import sys

import def_geometry as geometry

WIRING = re.compile(r'\+ (ROUTED|FIXED|COVER|NOSHIELD) ')
CONNECTION = re.compile(r'\( (\S+) (\S+) \)')


class SpliceError(Exception):
    pass


def section(lines, name):
    begin = None
    for index, line in enumerate(lines):
        words = line.split()
        if begin is None and len(words) == 3 and words[0] == name and words[2] == ';':
            begin = index
        elif begin is not None and words == ['END', name]:
            return begin, index
    raise SpliceError('no %s section' % name)


def net_entries(lines):
    begin, end = section(lines, 'NETS')
    entries = {}
    order = []
    index = begin + 1
    while index < end:
        if not lines[index].lstrip().startswith('- '):
            raise SpliceError('line %d: net entry expected' % (index + 1))
        first = index
        while not lines[index].rstrip().endswith(';'):
            index += 1
        name = lines[first].split()[1]
        entries[name] = lines[first:index + 1]
        order.append(name)
        index += 1
    return begin, end, order, entries


def header(entry, name):
    # the name, the connections and the options, on one line or wrapped over several, and the wiring after them
    if WIRING.search(entry[0]):
        raise SpliceError('net %s: wiring on the line of its connections' % name)
    count = 1
    while count < len(entry) and not WIRING.search(entry[count]):
        count += 1
    lines = [line.rstrip() for line in entry[:count]]
    if count == len(entry):
        lines[-1] = lines[-1][:-1].rstrip()
    return '\n'.join(lines)


def via_names(wiring):
    # a via name follows the closing parenthesis of its point
    names = set()
    for line in wiring:
        words = line.replace(';', ' ').split()
        for previous, word in zip(words, words[1:]):
            if previous == ')' and word not in ('(', 'RECT', 'MASK', 'NEW', '+'):
                names.add(word)
    return names


def via_entries(lines):
    begin, end = section(lines, 'VIAS')
    entries = {}
    index = begin + 1
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(';'):
            index += 1
        entries[lines[first].split()[1]] = lines[first:index + 1]
        index += 1
    return begin, end, entries


def main():
    parser = argparse.ArgumentParser(description='Writes the patched DEF with the listed nets wired as in '
                                     'the routed scratch DEF, each branch joined to the wiring that its net kept.')
    parser.add_argument('patched_def')
    parser.add_argument('routed_def')
    parser.add_argument('net_list')
    parser.add_argument('def_out')
    parser.add_argument('--plan', required=True, help='the kept wiring and branch of each listed net')
    args = parser.parse_args()

    patched = open(args.patched_def).read().split('\n')
    routed = open(args.routed_def).read().split('\n')
    listed = [line.strip() for line in open(args.net_list) if line.strip()]
    plan = json.load(open(args.plan))

    nets_begin, nets_end, order, entries = net_entries(patched)
    _, _, _, routed_entries = net_entries(routed)

    # listed nets from the scratch route, whole or as a branch added to the wiring that they keep
    spliced = {}
    for name in listed:
        if name not in entries:
            raise SpliceError('net %s is not in %s' % (name, args.patched_def))
        if name not in plan:
            raise SpliceError('net %s has no entry in %s' % (name, args.plan))
        kept = header(entries[name], name)
        mode = plan[name]['mode']
        if mode == 'whole':
            if name not in routed_entries:
                raise SpliceError('net %s is not in %s' % (name, args.routed_def))
            scratch = routed_entries[name]
            if sorted(CONNECTION.findall(kept)) != sorted(CONNECTION.findall(header(scratch, name))):
                raise SpliceError('net %s connects other pins in %s' % (name, args.routed_def))
            wiring = scratch[len(header(scratch, name).split('\n')):]
            if not wiring or not WIRING.search(wiring[0]):
                raise SpliceError('net %s is not routed in %s' % (name, args.routed_def))
            spliced[name] = [kept] + wiring
            continue
        wiring = list(plan[name]['kept'])
        if mode == 'branch':
            branch = plan[name]['branch']
            if branch not in routed_entries:
                raise SpliceError('branch %s of net %s is not in %s' % (branch, name, args.routed_def))
            scratch = routed_entries[branch]
            pins = sorted(pin for pin in CONNECTION.findall(header(scratch, branch)) if pin[0] != 'PIN')
            if pins != sorted(tuple(pin) for pin in plan[name]['pins']):
                raise SpliceError('branch %s connects other pins than net %s gained' % (branch, name))
            branch_wiring = geometry.wiring_lines(scratch)
            if not branch_wiring:
                raise SpliceError('branch %s is not routed in %s' % (branch, args.routed_def))
            wiring += branch_wiring
        elif mode != 'kept':
            raise SpliceError('net %s: unknown mode %s' % (name, mode))
        if not wiring:
            raise SpliceError('net %s keeps no wire' % name)
        spliced[name] = [kept] + geometry.relead(wiring)
        spliced[name][-1] += ' ;'

    # vias that the router defined for them
    vias_begin, vias_end, vias = via_entries(patched)
    _, _, routed_vias = via_entries(routed)
    added = []
    for name in sorted(set().union(*(via_names(entry[1:]) for entry in spliced.values()))):
        if name in vias:
            continue
        if name in routed_vias:
            added += routed_vias[name]
    out = list(patched[:vias_begin])
    if added:
        out.append('VIAS %d ;' % (len(vias) + len(added)))
        out += patched[vias_begin + 1:vias_end] + added
        print('%d via definitions added from %s' % (len(added), args.routed_def))
    else:
        out += patched[vias_begin:vias_end]
    out += patched[vias_end:nets_begin + 1]
    for name in order:
        out += spliced.get(name, entries[name])
    out += patched[nets_end:]
    with open(args.def_out, 'w') as handle:
        handle.write('\n'.join(out))

    # checks on the written file
    written = open(args.def_out).read().split('\n')
    if written[slice(*section(written, 'COMPONENTS'))] != patched[slice(*section(patched, 'COMPONENTS'))]:
        raise SpliceError('COMPONENTS section changed')
    written_vias = section(written, 'VIAS')
    if written[written_vias[0] + 1:written_vias[0] + vias_end - vias_begin] != patched[vias_begin + 1:vias_end]:
        raise SpliceError('VIAS section changed')
    begin, end, written_order, written_entries = net_entries(written)
    if written_order != order:
        raise SpliceError('net order or count changed')
    changed = [name for name in order if name not in spliced and written_entries[name] != entries[name]]
    if changed:
        raise SpliceError('%d held nets changed, first %s' % (len(changed), changed[0]))
    unrouted = [name for name in listed if not any(WIRING.search(line) for line in written_entries[name][1:])]
    if unrouted:
        raise SpliceError('listed nets not routed: %s' % ' '.join(unrouted))
    outside = written[:written_vias[0]] + written[written_vias[1]:begin] + written[end:]
    reference = patched[:vias_begin] + patched[vias_end:nets_begin] + patched[nets_end:]
    if outside != reference:
        raise SpliceError('lines outside NETS and VIAS changed')
    print('%d listed nets spliced and routed, %d held nets byte-identical, COMPONENTS unchanged'
          % (len(listed), len(order) - len(listed)))


if __name__ == '__main__':
    try:
        main()
    except (SpliceError, OSError, ValueError, KeyError) as error:
        print('error: %s' % error, file=sys.stderr)
        sys.exit(1)
