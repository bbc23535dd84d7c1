#!/usr/bin/env python3
"""Check that the hand-off timing views of one revision are ordered by corner.

Each view is written in a session of its own, with one corner's cell views loaded. A view written with
several corners loaded takes the slow delays at the fast corner, which hides hold misses at the chip's
level. This check reads the delay tables (cell_rise, cell_fall) of every timing arc but three-state
enables and disables in the slow, typical and fast views, and fails unless every arc is present in all
three and its largest delay is ordered fast < slow and fast <= typical <= slow. It also fails on a file
that it can't read or parse, and on views without a delay arc.

    check_liberty_corners.py SLOW.lib TYP.lib FAST.lib
"""

import re
import sys

DELAY_TABLES = ("cell_rise", "cell_fall")
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            if text[position:].strip() == "":
                return
            raise ValueError(f"unreadable text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.group(1) or match.group(4):
            continue
        token = match.group(2) or match.group(3) or match.group(5)
        if token is not None:
            yield token


def parse(text):
    """Groups as (kind, arguments, attributes, children); attributes map a name to a list of values."""
    stream = list(tokens(text))
    index = 0

    def group_body(top=False):
        nonlocal index
        attributes, children = {}, []
        while index < len(stream):
            token = stream[index]
            if token == "}":
                index += 1
                return attributes, children
            name = token
            index += 1
            if index >= len(stream):
                raise ValueError(f"text ends after {name!r}")
            if stream[index] == ":":
                index += 1
                value = []
                while stream[index] != ";":
                    value.append(stream[index])
                    index += 1
                index += 1
                attributes.setdefault(name, []).append(" ".join(value).strip('"'))
            elif stream[index] == "(":
                index += 1
                arguments = []
                while stream[index] != ")":
                    if stream[index] != ",":
                        arguments.append(stream[index].strip('"'))
                    index += 1
                index += 1
                if index < len(stream) and stream[index] == "{":
                    index += 1
                    sub_attributes, sub_children = group_body()
                    children.append((name, arguments, sub_attributes, sub_children))
                else:
                    if index < len(stream) and stream[index] == ";":
                        index += 1
                    attributes.setdefault(name, []).append(arguments)
            else:
                raise ValueError(f"unexpected {stream[index]!r} after {name!r}")
        if top:
            return attributes, children
        raise ValueError("a group is not closed")

    if len(stream) < 4 or stream[0] != "library":
        raise ValueError("not a Liberty library")
    index = 0
    attributes, children = group_body(top=True)
    if index != len(stream):
        raise ValueError("text after the library group")
    if len(children) != 1 or children[0][0] != "library":
        raise ValueError("no single library group")
    return children[0]


def delay_arcs(library):
    arcs = {}

    def walk(group, pin):
        kind, arguments, attributes, children = group
        if kind in ("pin", "bus", "bundle"):
            pin = arguments[0] if arguments else "?"
        if kind == "timing" and not attributes.get("timing_type", [""])[0].startswith("three_state"):
            related = attributes.get("related_pin", ["?"])[0]
            timing_type = attributes.get("timing_type", ["combinational"])[0]
            sense = attributes.get("timing_sense", [""])[0]
            for child in children:
                if child[0] in DELAY_TABLES:
                    numbers = []
                    for row in child[2].get("values", []):
                        for entry in row:
                            numbers.extend(float(item) for item in entry.replace("\\", " ").replace(",", " ").split())
                    if not numbers:
                        raise ValueError(f"table {child[0]} of {pin} from {related} has no values")
                    when = attributes.get("when", [""])[0]
                    key = (cell, pin, related, timing_type, sense, child[0], when, 0)
                    while key in arcs:  # arcs told apart by nothing else count in their order
                        key = key[:-1] + (key[-1] + 1,)
                    arcs[key] = max(numbers)
        for child in children:
            walk(child, pin)

    for cell_group in library[3]:
        if cell_group[0] != "cell":
            continue
        cell = cell_group[1][0]
        walk(cell_group, None)
    return arcs


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[-1].strip())
        return 2
    names = ("slow", "typical", "fast")
    views = {}
    for name, path in zip(names, sys.argv[1:]):
        try:
            with open(path) as handle:
                views[name] = delay_arcs(parse(handle.read()))
        except (OSError, ValueError, IndexError) as error:
            print(f"LIBERTY CORNERS FAIL: {path}: {error}")
            return 1
        if not views[name]:
            print(f"LIBERTY CORNERS FAIL: {path}: no delay arc")
            return 1

    faults = []
    keys = set(views["slow"])
    for name in names[1:]:
        if set(views[name]) != keys:
            faults.append(f"the {name} view's arcs differ from the slow view's "
                          f"({len(set(views[name]) ^ keys)} arcs in one only)")
    ratios = []
    for key in sorted(keys & set(views["typical"]) & set(views["fast"])):
        slow, typical, fast = (views[name][key] for name in names)
        if not (fast < slow and fast <= typical <= slow):
            faults.append(f"{'/'.join(key[1:3])} {key[3]} {key[5]}: slow {slow:g}, typical {typical:g}, fast {fast:g}")
        elif slow > 0:
            ratios.append(fast / slow)
    for fault in faults[:20]:
        print(f"error: {fault}")
    if len(faults) > 20:
        print(f"error: {len(faults) - 20} more")
    summary = f"{len(keys)} delay tables"
    if ratios:
        summary += f", fast over slow {min(ratios):.3f} to {max(ratios):.3f}"
    print(f"LIBERTY CORNERS {'FAIL' if faults else 'PASS'}: {summary}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
