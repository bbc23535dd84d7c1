#!/usr/bin/env python3
"""Change report of the capture erratum fix: spares used and freed, nets changed, instances against the ECO
share, timing before and after, and the layer comparisons against gbb_fix and gbb_metal."""

import argparse
import json
import re
import sys


def lines_of(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL {error}")


def fill_table(path):
    """mode, corner and check -> WNS and TNS without fill, from the own check of timing with fill"""
    table = {}
    for line in lines_of(path):
        words = line.split()
        if len(words) == 8 and words[0] in ("func", "shift") and words[2] in ("setup", "hold"):
            table[tuple(words[:3])] = (float(words[3]), float(words[4]))
    if len(table) != 8:
        sys.exit(f"FAIL {path}: {len(table)} of 8 timing rows found")
    return table


def layers(path, label):
    found = [line for line in lines_of(path) if line.startswith(label)]
    if len(found) != 1:
        sys.exit(f"FAIL {path}: no line '{label}'")
    return found[0][len(label):].strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the fix's build folder")
    parser.add_argument("--before", required=True, help="gbb_metal's own check of timing with fill")
    args = parser.parse_args()

    report = []
    rewired = [line.split("\t") for line in lines_of(f"{args.dir}/patch/rewired.tsv") if line]
    used = sorted({row[0] for row in rewired if row[0].startswith("spare_") and row[2] != "-"})
    freed = sorted({row[0] for row in rewired if row[0].startswith("spare_") and row[2] == "-"})
    moved = [row for row in rewired if not row[0].startswith("spare_")]
    if not used or not freed:
        sys.exit("FAIL no spare used or freed in rewired.tsv")
    report.append(f"spares used: {' '.join(used)}")
    report.append(f"spares freed and tied again: {' '.join(freed)}")
    report.append("pins moved: " + ", ".join(f"{row[0]}/{row[1]} to {row[2]}" for row in moved))
    nets = [line for line in lines_of(f"{args.dir}/patch/changed_nets.txt") if line]
    report.append(f"nets changed: {len(nets)} ({' '.join(nets)}), 1 removed (the freed spare's output)")
    instances = sorted({row[0] for row in rewired})
    share = [line for line in lines_of(f"{args.dir}/instances.txt") if line.startswith(("start:", "round:"))]
    if len(share) != 2 or lines_of(f"{args.dir}/instances.txt")[-1] != "pass":
        sys.exit("FAIL instances.txt is incomplete or did not pass")
    total = int(re.search(r"start: (\d+) instances", share[0]).group(1))
    report.append(f"instances whose connections change: {len(instances)} of {total} "
                  f"({100 * len(instances) / total:.3f}%, limit 3%); {share[1]}")

    before = fill_table(args.before)
    after = fill_table(f"{args.dir}/route/own_checks/fill_timing.txt")
    report.append("timing at sign-off's extraction without fill, gbb_metal -> gbb_capture_fix (WNS / TNS, ns)")
    for key in sorted(after):
        report.append(f"  {' '.join(key):18s} {before[key][0]:+.3f} / {before[key][1]:.3f} -> "
                      f"{after[key][0]:+.3f} / {after[key][1]:.3f}")
    with open(f"{args.dir}/route/parasitics_run/report.json") as handle:
        figures = json.load(handle)["figures"]
    report.append(f"sign-off's slack items: setup {figures['setup_slack_ns']:+.3f} ns, hold "
                  f"{figures['hold_slack_ns']:+.3f} ns")
    for name, title in (("slack.txt", "before routing, placement estimate of the changed nets"),
                        ("routed.txt", "routed, sign-off's parasitics")):
        report.append(f"the term's endpoints, gbb_metal -> gbb_capture_fix {title}:")
        report += ["  " + line.strip() for line in lines_of(f"{args.dir}/timing/{name}") if not line.startswith("    ")]

    fix_layers = layers(f"{args.dir}/gds_xor.txt", "metal and via layers that differ:")
    below = layers(f"{args.dir}/gds_xor.txt", "front-end layers that differ:")
    metal_layers = layers(f"{args.dir}/masks.txt", "metal and via layers that differ:")
    if below != "none":
        sys.exit(f"FAIL layers below Metal1 differ from gbb_fix: {below}")
    report.append(f"against gbb_fix: {fix_layers}; below Metal1: {below}")
    report.append(f"against gbb_metal: {metal_layers}")
    report.append("  Via1, Metal2, Via2 and Metal3 (drawing and fill, one mask a metal): the moved pins' old wires cut "
                  "back and the freed spare's wires removed, the mux's output and the stop drawn anew, the tie nets' "
                  "branches, all on Metal2 and Metal3 with Via1 to the pins; fill cleared and redrawn beside them")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
