#!/usr/bin/env python3
"""Time the routed block with the hand-off SDC of each mode and corner and with the project's own constraints
at that corner, and compare."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CHECKS = ("setup", "hold")

# Paths that neither start nor end at a port must come out the same, to the printed digit.
INNER_TOLERANCE_PS = 0.01


def run_session(args, mode, corner, source):
    label = f"{mode}_{corner}_{source}"
    work = os.path.abspath(args.work)
    environment = dict(os.environ, CORNER=corner, RESULTS=work, TIMING_NETLIST=os.path.abspath(args.netlist),
                       SPEF=os.path.join(os.path.abspath(args.parasitics), CORNERS[corner] + ".spef"),
                       ENDPOINTS=os.path.join(work, label + ".endpoints"))
    environment.pop("CORE_PERIOD", None)
    if source == "original":
        environment["SDC"] = os.path.join(ROOT, args.func_sdc if mode == "func" else f"constraints/gbb_{mode}.sdc")
        environment["CORE_PERIOD"] = args.period
    else:
        # each corner's own file, written with that corner's reference register
        environment["SDC"] = os.path.join(os.path.abspath(args.written), f"gbb_{mode}_{CORNERS[corner]}.sdc")
        if not os.path.isfile(environment["SDC"]):
            return label, None, [f"no file {environment['SDC']}"]
    log = os.path.join(work, label + ".log")
    with open(log, "w") as handle:
        try:
            code = subprocess.run([args.sta, "-no_splash", "-exit", os.path.join(ROOT, "scripts", "sdc_timing.tcl")],
                                  cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return label, None, [f"timed out after {args.timeout} s"]

    result = {"unconstrained": set(), "slacks": {}}
    messages = []
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("sdc_message "):
                messages.append(line[len("sdc_message "):])
            elif line.startswith("unconstrained "):
                result["unconstrained"].add(line[len("unconstrained "):])
            match = re.match(r"figure (\w+) wns (\S+) tns (\S+) endpoints (\d+)$", line)
            if match:
                result[match.group(1)] = (float(match.group(2)), float(match.group(3)), int(match.group(4)))
    if code != 0:
        messages.append(f"the timer exited with {code}, see {log}")
    if not all(check in result for check in CHECKS):
        messages.append(f"no figures in {log}")
        return label, None, messages
    with open(environment["ENDPOINTS"]) as handle:
        for line in handle:
            check, rest = line.split(" ", 1)
            pin, slack, port = rest.rsplit(" ", 2)
            result["slacks"][(check, pin)] = (float(slack), port.strip() == "1")
    return label, result, messages


def compare_endpoints(original, written, check):
    """Endpoints timed on one side only, and the largest slack difference in ps on port and inner paths."""
    keys_a = {key for key in original if key[0] == check}
    keys_b = {key for key in written if key[0] == check}
    largest = {True: 0.0, False: 0.0}
    for key in keys_a & keys_b:
        port = original[key][1] or written[key][1]
        largest[port] = max(largest[port], abs(original[key][0] - written[key][0]) * 1000)
    return sorted(pin for _, pin in keys_a ^ keys_b), largest[True], largest[False]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--parasitics", required=True, help="folder of sign-off's SPEF files")
    parser.add_argument("--func-sdc", default="constraints/gbb_func.sdc", help="the revision's functional constraints")
    parser.add_argument("--written", required=True, help="folder that holds gbb_<mode>_<corner>.sdc for each mode and corner")
    parser.add_argument("--period", required=True, help="core period of the revision, in ns")
    parser.add_argument("--work", required=True)
    parser.add_argument("--port-tolerance-ps", type=float, default=5.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    sessions = [(mode, corner, source) for mode in MODES for corner in CORNERS for source in ("original", "written")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = {label: (result, messages) for label, result, messages in
                   pool.map(lambda session: run_session(args, *session), sessions)}

    print(f"core period {args.period} ns; slack on paths through ports within {args.port_tolerance_ps} ps, "
          f"on all others within {INNER_TOLERANCE_PS} ps; the same endpoints and unconstrained objects")
    print(f"     {'mode':6} {'corner':5} {'check':6} {'WNS ns':>19} {'TNS ns':>19} {'endpoints':>13} "
          f"{'ports ps':>9} {'inner ps':>9}")
    failures = 0
    for mode in MODES:
        for corner in CORNERS:
            original, original_messages = results[f"{mode}_{corner}_original"]
            written, written_messages = results[f"{mode}_{corner}_written"]
            for message in original_messages:
                print(f"FAIL {mode} {corner}, project's constraints: {message}")
                failures += 1
            # the written file stands alone, so it must load without a single message
            for message in written_messages:
                print(f"FAIL {mode} {corner}, written SDC: {message}")
                failures += 1
            if original is None or written is None:
                continue
            for line in sorted(original["unconstrained"] ^ written["unconstrained"]):
                side = "written SDC" if line in written["unconstrained"] else "project's constraints"
                print(f"FAIL {mode} {corner}, unconstrained with the {side} only: {line}")
                failures += 1
            for check in CHECKS:
                (wns_a, tns_a, ends_a), (wns_b, tns_b, ends_b) = original[check], written[check]
                alone, port_ps, inner_ps = compare_endpoints(original["slacks"], written["slacks"], check)
                same = (abs(wns_a - wns_b) * 1000 <= args.port_tolerance_ps
                        and abs(tns_a - tns_b) * 1000 <= args.port_tolerance_ps
                        and ends_a == ends_b and not alone
                        and port_ps <= args.port_tolerance_ps and inner_ps <= INNER_TOLERANCE_PS)
                print(f"{'pass' if same else 'FAIL'} {mode:6} {corner:5} {check:6} {wns_a:9.4f} {wns_b:9.4f} "
                      f"{tns_a:9.4f} {tns_b:9.4f} {ends_a:6d} {ends_b:6d} {port_ps:9.2f} {inner_ps:9.2f}")
                for pin in alone[:10]:
                    print(f"     timed on one side only: {pin}")
                failures += not same
    if failures:
        print(f"{failures} failures: the written SDC does not time like the project's constraints")
        return 1
    print("passed: the written SDC loads without messages and times like the project's constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
