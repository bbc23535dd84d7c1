#!/usr/bin/env python3
"""Time a revision with the load of its metal fill: sign-off's parasitics, each net's ground capacitance raised
by what the router's extraction gains with fill, both modes at the slow and fast corners."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_spef import net_caps  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
# the typical view is loaded too, for the hand-off, but not timed here
VIEWS = dict(CORNERS, typ="typ_1p20V_25C")
CHECKS = ("setup", "hold")
UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}


def filled_spef(source, target, added_ff):
    """Copy source to target with each net's ground capacitance scaled up by added_ff[net] in total."""
    names = {}
    unit = None
    section = None
    nets = 0
    with open(source) as handle, open(target, "w") as out:
        block = None
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * UNITS[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and len(line.split()) == 2:
                key, name = line.split()
                names[key] = name
            if line.startswith("*D_NET"):
                section = None
                block = [line]
                continue
            if block is None:
                out.write(line)
                continue
            block.append(line)
            if line.startswith("*END"):
                nets += write_net(block, out, added_ff, names, unit)
                block = None
    if unit is None:
        raise ValueError(f"{source}: no *C_UNIT")
    return nets


def write_net(block, out, added_ff, names, unit):
    fields = block[0].split()
    name = names.get(fields[1], fields[1])
    added = added_ff.get(name, 0.0) * 1e-15 / unit
    if added <= 0.0:
        out.writelines(block)
        return 0
    in_caps = False
    ground = []
    for index, line in enumerate(block):
        if line.startswith("*CAP"):
            in_caps = True
        elif line.startswith("*"):
            in_caps = False
        elif in_caps and len(line.split()) == 3:
            ground.append(index)
    total_ground = sum(float(block[index].split()[2]) for index in ground)
    if not ground or total_ground <= 0.0:
        raise ValueError(f"net {name} has no ground capacitance to scale")
    factor = 1.0 + added / total_ground
    for index in ground:
        number, node, value = block[index].split()
        block[index] = f"{number} {node} {float(value) * factor:.6g}\n"
    block[0] = f"*D_NET {fields[1]} {float(fields[2]) + added:.6g}\n"
    out.writelines(block)
    return 1


def run_session(args, mode, corner, label, spef):
    work = os.path.abspath(args.work)
    environment = dict(os.environ, CORNER=corner, RESULTS=work, TIMING_NETLIST=os.path.abspath(args.netlist),
                       SPEF=spef, ENDPOINTS=os.path.join(work, f"{mode}_{corner}_{label}.endpoints"),
                       SDC=os.path.join(ROOT, args.func_sdc if mode == "func" else f"constraints/gbb_{mode}.sdc"),
                       CORE_PERIOD=args.period,
                       CROSSING_BOUND=args.crossing_bound)
    log = os.path.join(work, f"{mode}_{corner}_{label}.log")
    with open(log, "w") as handle:
        try:
            code = subprocess.run([args.sta, "-no_splash", "-exit", os.path.join(ROOT, "scripts", "sdc_timing.tcl")],
                                  cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return None, f"{log}: timed out after {args.timeout} s"
    figures = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"figure (\w+) wns (\S+) tns (\S+) endpoints (\d+)$", line.strip())
            if match:
                figures[match.group(1)] = (float(match.group(2)), float(match.group(3)), int(match.group(4)))
    if code != 0 or not all(check in figures for check in CHECKS):
        return None, f"{log}: the timer exited with {code} and gave {sorted(figures)}"
    return figures, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--parasitics", required=True, help="folder of sign-off's SPEF files of the revision")
    parser.add_argument("--router-unfilled", required=True, help="the router's SPEF of the layout before fill")
    parser.add_argument("--router-filled", required=True, help="the router's SPEF of the same layout with fill")
    parser.add_argument("--period", required=True)
    parser.add_argument("--func-sdc", default="constraints/gbb_func.sdc", help="the revision's functional constraints")
    parser.add_argument("--crossing-bound", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # the fill's load on each net as the router extracts it
    try:
        before = net_caps(args.router_unfilled)
        after = net_caps(args.router_filled)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if set(before) != set(after):
        print("FAIL the router's two extractions name different nets")
        return 1
    added = {name: max(0.0, after[name] - before[name]) for name in before}
    print(f"fill load: {sum(1 for value in added.values() if value > 0)} of {len(added)} nets, "
          f"{sum(added.values()):.1f} fF in all ({100.0 * sum(added.values()) / sum(before.values()):+.2f}% of the "
          f"router's {sum(before.values()):.0f} fF)")

    # sign-off's corners carry their own RC scaling, which the added load follows
    spefs = {}
    for corner, view in VIEWS.items():
        source = os.path.join(args.parasitics, view + ".spef")
        try:
            signoff = net_caps(source)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        missing = [name for name in added if added[name] > 0 and name not in signoff]
        if missing:
            print(f"FAIL {len(missing)} nets of the router's extraction are not in {source}: {missing[:5]}")
            return 1
        scale = sum(signoff[name] for name in before if name in signoff) / sum(before.values())
        os.makedirs(os.path.join(args.work, "parasitics"), exist_ok=True)
        target = os.path.join(os.path.abspath(args.work), "parasitics", view + ".spef")
        try:
            nets = filled_spef(source, target, {name: value * scale for name, value in added.items()})
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        print(f"{corner}: sign-off's capacitance is {scale:.3f} times the router's; {nets} nets loaded in {target}")
        spefs[corner] = {"without": os.path.abspath(source), "with": target}

    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for mode in MODES:
            for corner in CORNERS:
                for label in ("without", "with"):
                    sessions[(mode, corner, label)] = pool.submit(run_session, args, mode, corner, label,
                                                                  spefs[corner][label])
    failures = []
    print(f"{'mode':6} {'corner':6} {'check':6} {'WNS without':>12} {'TNS without':>12} {'WNS with':>10} "
          f"{'TNS with':>10} {'change ps':>10}")
    for mode in MODES:
        for corner in CORNERS:
            results = {label: sessions[(mode, corner, label)].result() for label in ("without", "with")}
            for label, (figures, error) in results.items():
                if error:
                    failures.append(error)
            if any(figures is None for figures, _ in results.values()):
                continue
            for check in CHECKS:
                wns_a, tns_a, _ = results["without"][0][check]
                wns_b, tns_b, _ = results["with"][0][check]
                print(f"{mode:6} {corner:6} {check:6} {wns_a:12.3f} {tns_a:12.3f} {wns_b:10.3f} {tns_b:10.3f} "
                      f"{(wns_b - wns_a) * 1000:10.1f}")
                if wns_b < 0.0:
                    failures.append(f"{mode} {corner} {check}: WNS {wns_b:.3f} ns with fill")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("pass timing with fill met in both modes at both corners")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
