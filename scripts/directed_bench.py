#!/usr/bin/env python3
"""Run a configuration's extra testbenches with the simulator on the RTL."""

import argparse
import json
import os
import re
import sys
import tomllib

import simulation

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run_result(code, log, timeout_s):
    if code is None:
        return f"timed out after {timeout_s:.0f} s"
    failed = re.findall(r"^.*(?:BENCH FAIL|[Aa]ssertion failed|assert.*fail).*$", log, re.M)
    if failed:
        return "; ".join(line.strip() for line in failed[:3])
    if code != 0:
        return f"exited with code {code}"
    if not re.search(r"^BENCH PASS$", log, re.M):
        return "no BENCH PASS in the log"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with [[extra_bench]] and [[macro]]")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default=simulation.DEFAULT_SIMULATOR)
    parser.add_argument("--timeout", type=float, default=900)
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        with open(os.path.join(ROOT, config["design"])) as handle:
            design = json.load(handle)
        rtl = [os.path.join(ROOT, path) for path in design["files"]]
        benches = config["extra_bench"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError) as error:
        return simulation.report([f"cannot read {args.config}: {error}"], [])
    if not benches:
        return simulation.report([f"{args.config} names no extra testbench"], [])

    # the configuration's own macro views replace the kit's models of the same macros
    views = [os.path.join(ROOT, macro["model"]) for macro in config.get("macro", []) if "model" in macro]
    viewed = {macro["name"] for macro in config.get("macro", []) if "model" in macro}
    models = [path for path in simulation.kit_models() if os.path.basename(path)[:-2] not in viewed]

    failures = []
    summary = []
    for bench in benches:
        files = models + views + rtl + [os.path.join(ROOT, path) for path in bench["files"]]
        absent = simulation.missing(files)
        if absent:
            failures += [f"missing input {path}" for path in absent]
            continue
        for plusargs in bench["plusargs"]:
            name = re.sub(r"[^\w=]+", "_", plusargs.replace("+", "")).strip("_")
            code, log, seconds = simulation.run(args.simulator, files, bench["top"],
                                                plusargs.split() + [f"+period_ns={period}"], args.work, name,
                                                args.timeout)
            problem = run_result(code, log, args.timeout)
            summary.append(f"{bench['top']} {plusargs}: {'failed' if problem else 'passed'}, {seconds:.0f} s")
            if problem:
                failures.append(f"directed run {bench['top']} {plusargs}: {problem}")
    return simulation.report(failures, summary)


if __name__ == "__main__":
    sys.exit(main())
