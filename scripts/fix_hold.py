#!/usr/bin/env python3
"""Copy of a patched netlist with the patch's new flops removed and their outputs held at 0, and without the
spare cells, whose outputs float."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--patch", required=True, help="patch.tsv of the patch stage")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    flops = set()
    spares = set()
    with open(args.patch) as handle:
        next(handle)
        for line in handle:
            name, kind, master = line.rstrip("\n").split("\t")
            if kind == "added" and re.match(r"sg13g2_s?dfrbp", master):
                flops.add(name.replace("\\", ""))
            elif kind == "spare":
                spares.add(name)
    with open(args.netlist) as handle:
        text = handle.read()

    # spare cells and their tie nets
    removed = []

    def drop(match):
        if match.group(2) not in spares:
            return match.group(0)
        removed.append(match.group(2))
        return ""

    text = re.sub(r"(?m)^\s*(sg13g2_\w+)\s+(spare_\w+)\s*\((.*?)\);\n", drop, text, flags=re.S)
    if set(removed) != spares:
        sys.exit(f"FAIL spare cells not found in the netlist: {sorted(spares - set(removed))[:5]}")
    text = re.sub(r"(?m)^\s*wire\s+spare_\w+;\n", "", text)

    held = []

    def replace(match):
        name = match.group(2).replace("\\", "")
        if name not in flops:
            return match.group(0)
        output = re.search(r"\.Q\(([^()]*(?:\([^()]*\))?[^()]*)\)", match.group(3))
        if output is None:
            sys.exit(f"FAIL no Q connection on {name}")
        held.append((name, output.group(1).strip()))
        return ""

    text = re.sub(r"(?m)^\s*(sg13g2_s?dfrbpq?_\d)\s+(\S+)\s*\((.*?)\);\n", replace, text, flags=re.S)
    missing = flops - {name for name, _ in held}
    if missing:
        sys.exit(f"FAIL flops not found in the netlist: {sorted(missing)[:5]}")
    assigns = "".join(f" assign {net} = 1'b0;\n" for _, net in held)
    text, count = re.subn(r"\nendmodule", lambda match: "\n" + assigns + "endmodule", text, count=1)
    if count != 1:
        sys.exit("FAIL no endmodule")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"held {len(held)} flops at 0: " + ", ".join(name for name, _ in held))
    print(f"removed {len(removed)} spare cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
