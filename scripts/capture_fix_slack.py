#!/usr/bin/env python3
"""Compare the slack of the window-sample term's endpoints before and after the rewiring, corner by corner."""

import argparse
import re
import sys


def read(path):
    """whole-design figures and each endpoint's setup and hold slack"""
    figures, endpoints = {}, {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("corner "):
        sys.exit(f"FAIL {path}: no corner line")
    for line in lines[1:]:
        words = line.split()
        if words[0] in ("wns", "whs") and len(words) == 4:
            figures[words[0]] = float(words[1])
            figures[words[2]] = float(words[3])
        elif words[0] == "term" and len(words) == 4:
            figures["term"] = (words[1], float(words[2]), float(words[3]))
        elif len(words) == 3 and re.match(r"-?\d+\.\d+$", words[1]) and re.match(r"-?\d+\.\d+$", words[2]):
            endpoints[words[0]] = (float(words[1]), float(words[2]))
        else:
            sys.exit(f"FAIL {path}: unparsed line {line!r}")
    if set(figures) != {"wns", "tns", "whs", "ths", "term"} or not endpoints:
        sys.exit(f"FAIL {path}: missing figures or endpoints")
    return figures, endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "BEFORE", "AFTER"))
    args = parser.parse_args()

    failed = False
    for name, before_path, after_path in args.corner:
        before, before_pins = read(before_path)
        after, after_pins = read(after_path)
        if set(before_pins) != set(after_pins):
            sys.exit(f"FAIL {name}: the endpoint lists differ")
        print(f"{name}: whole design setup WNS {before['wns']:+.3f} -> {after['wns']:+.3f} ns, TNS {before['tns']:.3f} -> "
              f"{after['tns']:.3f} ns; hold WNS {before['whs']:+.3f} -> {after['whs']:+.3f} ns, TNS {before['ths']:.3f} "
              f"-> {after['ths']:.3f} ns")
        print(f"  worst path through the term ({before['term'][0]} -> {after['term'][0]}): setup "
              f"{before['term'][1]:+.3f} -> {after['term'][1]:+.3f} ns, hold {before['term'][2]:+.3f} -> "
              f"{after['term'][2]:+.3f} ns")
        if min(after["term"][1:]) < 0:
            failed = True
            print("  FAIL negative slack through the term after the rewiring")
        setup = sorted(after_pins, key=lambda pin: after_pins[pin][0])
        hold = sorted(after_pins, key=lambda pin: after_pins[pin][1])
        changes = [after_pins[pin][0] - before_pins[pin][0] for pin in after_pins]
        print(f"  {len(after_pins)} endpoints of the term: worst setup {before_pins[setup[0]][0]:+.3f} -> "
              f"{after_pins[setup[0]][0]:+.3f} ns ({setup[0]}), worst hold {before_pins[hold[0]][1]:+.3f} -> "
              f"{after_pins[hold[0]][1]:+.3f} ns ({hold[0]}); setup slack change {min(changes):+.3f} to "
              f"{max(changes):+.3f} ns")
        for pin in setup[:5]:
            print(f"    {pin}: setup {before_pins[pin][0]:+.3f} -> {after_pins[pin][0]:+.3f} ns, hold "
                  f"{before_pins[pin][1]:+.3f} -> {after_pins[pin][1]:+.3f} ns")
        negative = [pin for pin in after_pins if min(after_pins[pin]) < 0]
        if negative:
            failed = True
            print(f"  FAIL {len(negative)} endpoints with negative slack after the rewiring")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
