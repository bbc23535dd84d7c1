#!/usr/bin/env python3
"""Copy a SPEF without the parasitics of the listed nets, so that a timing session estimates those alone."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets", help="net names, one a line")
    parser.add_argument("output")
    args = parser.parse_args()

    wanted = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    names = {}
    dropped = set()
    skipping = False
    sections = 0
    with open(args.spef) as source, open(args.output, "w") as target:
        in_map = False
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not re.match(r"\*\d+ ", line):
                in_map = False
            if in_map:
                match = re.match(r"(\*\d+) (\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
            if line.startswith("*D_NET "):
                sections += 1
                key = line.split()[1]
                skipping = names.get(key, key) in wanted
                if skipping:
                    dropped.add(names.get(key, key))
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if sections == 0:
        sys.exit(f"FAIL {args.spef}: no net parasitics")
    print(f"{len(dropped)} of {len(wanted)} listed nets dropped from {sections} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
