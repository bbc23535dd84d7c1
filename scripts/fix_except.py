#!/usr/bin/env python3
"""Write the [frozen] except list of gbb_fix from the patch's and the timing rounds' records."""

import argparse
import re
import sys

BEGIN = "  # written by scripts/fix_except.py from the patch's and the rounds' records\n"
END = "  # end of the written list\n"


def records(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "kind"]:
            sys.exit(f"FAIL {path}: no instance and kind columns")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                sys.exit(f"FAIL {path} line {number}: {line.strip()}")
            yield fields[0].replace("\\", ""), fields[1], fields[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="patch.tsv of the patch stage")
    parser.add_argument("--rounds", nargs="*", default=[], help="changes.tsv of each timing round, in order")
    parser.add_argument("--config", required=True, help="the sign-off configuration to rewrite")
    args = parser.parse_args()

    flops = []
    removed = []
    new_cells = set()
    for name, kind, master in records(args.patch):
        if kind == "added":
            new_cells.add(name)
            if re.match(r"sg13g2_s?dfrbp", master):
                flops.append(name)
        elif kind == "removed":
            removed.append(name)
        else:
            sys.exit(f"FAIL {args.patch}: unknown kind {kind} of {name}")
    if not flops or not removed:
        sys.exit("FAIL the patch record names no new register or no removed cell")

    moved = {}
    for number, path in enumerate(args.rounds, 1):
        for name, kind, _ in records(path):
            if kind == "added":
                new_cells.add(name)
            elif kind in ("moved", "removed") and name not in new_cells:
                moved.setdefault(name, (number, kind))

    lines = [BEGIN, "  # new registers, each a new sink on an existing leaf of core_clk\n"]
    lines += [f'  "{name}",\n' for name in sorted(flops)]
    lines.append("  # cells of the old read and interrupt cones, dead once the patch has rewired them\n")
    lines += [f'  "{name}",\n' for name in sorted(removed)]
    if moved:
        lines.append("  # base cells that a timing round moved or removed to fit its resized and added cells\n")
        lines += [f'  "{name}",  # round {number}, {kind}\n' for name, (number, kind) in sorted(moved.items())]
    lines.append(END)

    with open(args.config) as handle:
        text = handle.read()
    match = re.search(r"(?ms)^except = \[\n(.*?)^\]\n", text)
    if match is None:
        sys.exit(f"FAIL {args.config}: no except list")
    text = text[: match.start(1)] + "".join(lines) + text[match.end(1):]
    with open(args.config, "w") as handle:
        handle.write(text)
    print(f"except: {len(flops)} new registers, {len(removed)} removed cells, {len(moved)} moved base cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
