#!/usr/bin/env python3
"""Hold one ECO round's routed DEF to the rules of an ECO round: at most a share of the start's
instances resized, added or moved, no instance removed, and macros, die, core rows and pins as
they were."""

import argparse
import fnmatch
import re
import sys


def read_def(path):
    """Components, pins, die area and rows of a DEF."""
    design = {"components": {}, "pins": {}, "die": None, "rows": set()}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    design["die"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "ROW":
                    design["rows"].add(" ".join(words[1:]))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                design["components"][name] = (master, placement(statement))
            else:
                design["pins"][statement[1]] = " ".join(statement[2:])
            statement = []
    if design["die"] is None or not design["components"]:
        raise ValueError(f"{path}: no DIEAREA or no COMPONENTS section")
    return design


def placement(statement):
    """Status, origin and orientation of a component, as one string."""
    text = " ".join(statement)
    found = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not found:
        return "unplaced"
    return f"{found.group(2)} {found.group(3)} {found.group(4)}"


def counted(design, fillers):
    return {name: value for name, value in design["components"].items()
            if not any(fnmatch.fnmatchcase(value[0], pattern) for pattern in fillers)}


def changes(before, after):
    resized = {name for name in before.keys() & after.keys() if before[name][0] != after[name][0]}
    moved = {name for name in before.keys() & after.keys() if before[name][1] != after[name][1]}
    added = after.keys() - before.keys()
    removed = before.keys() - after.keys()
    return resized, moved, added, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--previous", required=True, help="routed DEF of the previous round")
    parser.add_argument("--round", dest="current", required=True, help="routed DEF of this round")
    parser.add_argument("--start", required=True, help="routed DEF of the frozen base")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--macros", default="RM_IHPSG13_*")
    parser.add_argument("--fillers", nargs="+", default=["sg13g2_fill_*"])
    args = parser.parse_args()

    start = read_def(args.start)
    previous = read_def(args.previous)
    current = read_def(args.current)
    faults = []

    # instance changes of this round
    start_cells = counted(start, args.fillers)
    previous_cells = counted(previous, args.fillers)
    current_cells = counted(current, args.fillers)
    limit = args.limit_pct / 100.0 * len(start_cells)
    print(f"counted: every component but filler cells ({', '.join(args.fillers)}), which each round "
          "removes and places again; a cell that is both resized and moved counts once")
    print(f"start: {len(start_cells)} instances, limit {args.limit_pct:g}% = {limit:.0f} changed instances a round")
    resized, moved, added, removed = changes(previous_cells, current_cells)
    changed = len(resized | moved | added)
    print(f"round: {len(resized)} resized, {len(added)} added, {len(moved)} moved, {len(removed)} removed, "
          f"{changed} changed ({100.0 * changed / len(start_cells):.2f}%)")
    if changed > limit:
        faults.append(f"{changed} changed instances exceed {args.limit_pct:g}% of the start's {len(start_cells)}")
    if removed:
        faults.append(f"{len(removed)} instances removed, first {sorted(removed)[:5]}")

    # the total since the frozen start, for the record
    resized, moved, added, removed = changes(start_cells, current_cells)
    total = len(resized | moved | added)
    print(f"since start: {len(resized)} resized, {len(added)} added, {len(moved)} moved, {len(removed)} removed, "
          f"{total} changed ({100.0 * total / len(start_cells):.2f}%)")

    # macros
    start_macros = {name: value for name, value in start["components"].items()
                    if fnmatch.fnmatchcase(value[0], args.macros)}
    for name, (master, place) in sorted(start_macros.items()):
        now = current["components"].get(name)
        if now is None:
            faults.append(f"macro {name} removed")
        elif now != (master, place):
            faults.append(f"macro {name} was {master} at {place}, is {now[0]} at {now[1]}")
    print(f"macros: {len(start_macros)} checked against the start")

    # die, core rows and pins
    if current["die"] != start["die"]:
        faults.append(f"die area {current['die']} differs from the start's {start['die']}")
    if current["rows"] != start["rows"]:
        faults.append(f"core rows differ from the start: {len(current['rows'] ^ start['rows'])} rows")
    pins = sorted(name for name in start["pins"].keys() | current["pins"].keys()
                  if start["pins"].get(name) != current["pins"].get(name))
    if pins:
        faults.append(f"{len(pins)} pins differ from the start, first {pins[:5]}")
    print(f"die, {len(start['rows'])} core rows and {len(start['pins'])} pins checked against the start")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
