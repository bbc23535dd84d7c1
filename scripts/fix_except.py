#!/usr/bin/env python3
"""Write the [frozen] section of gbb_fix, with its except list from the patch's and the timing rounds' records."""

import argparse
import re
import sys

HEAD = """# written by scripts/fix_except.py from the patch's and the rounds' records; make fix-except renews it

[frozen]
# the patch starts from the base's closed database; the start is its unfilled routed DEF, which the closing
# stage writes from that database and sign-off's OpenROAD reads
start = "$base/gbb_routed.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
"""
TAIL = """]
reason = "the patch adds the gap wait timeout to the register block of the closed base, so the logic changes; \
ports, pins, outline, clock tree and placement stay, except the new registers, which are new sinks of core_clk, \
the new leaf buffers where every leaf near the register block is full and a far leaf breaks the clock slew limit, \
the spare flops, which join no clock net but count as added flops, the cells of the old read and interrupt cones \
that the patch leaves dead, and the base cells that a timing round moved"
"""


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
    parser.add_argument("--output", required=True, help="the sign-off configuration's [frozen] part")
    args = parser.parse_args()

    flops = []
    spare_flops = []
    buffers = []
    removed = []
    new_cells = set()
    for name, kind, master in records(args.patch):
        if kind == "added":
            new_cells.add(name)
            if re.match(r"sg13g2_s?dfrbp", master):
                flops.append(name)
            elif name.startswith("fix_clkbuf_"):
                buffers.append(name)
        elif kind == "removed":
            removed.append(name)
        elif kind == "spare":
            if re.match(r"sg13g2_s?dfrbp", master):
                spare_flops.append(name)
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

    lines = [HEAD, "  # new registers, each a new sink on an existing leaf of core_clk\n"]
    lines += [f'  "{name}",\n' for name in sorted(flops)]
    if buffers:
        lines.append("  # new leaf buffers of core_clk, where no leaf within 300 um had room under the fanout limit of 8\n")
        lines += [f'  "{name}",\n' for name in sorted(buffers)]
    if spare_flops:
        lines.append("  # spare flops: the clock tree item counts every added flop, though their clock pins are tied low\n")
        lines += [f'  "{name}",\n' for name in sorted(spare_flops)]
    lines.append("  # cells of the old read and interrupt cones, dead once the patch has rewired them\n")
    lines += [f'  "{name}",\n' for name in sorted(removed)]
    if moved:
        lines.append("  # base cells that a timing round moved or removed to fit its resized and added cells\n")
        lines += [f'  "{name}",  # round {number}, {kind}\n' for name, (number, kind) in sorted(moved.items())]
    lines.append(TAIL)
    with open(args.output, "w") as handle:
        handle.write("".join(lines))
    print(f"except: {len(flops)} new registers, {len(spare_flops)} spare flops, {len(removed)} removed cells, "
          f"{len(moved)} moved base cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
