#!/usr/bin/env python3
"""Run the repair testbench's timed runs at several phases of the port clock against the core clock."""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tomllib

import simulation
from directed_bench import patched_files, run_result

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "gbb_repair_tb"
FAILED_LINE = re.compile(r"^.*(?:BENCH FAIL|[Aa]ssertion failed|assert.*fail|ERROR|error:).*$", re.M)
LANDING_LINE = re.compile(r"^core access (\d+) cycles after", re.M)


def first_failure(problem, log):
    found = FAILED_LINE.search(log or "")
    return found.group(0).strip() if found else problem


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/gbb.toml")
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", help="routed netlist of the top, simulated in place of the RTL")
    parser.add_argument("--phases", required=True, help="values of +port_phase in ps, separated by spaces")
    parser.add_argument("--runs", required=True, help="plusargs of each run, runs separated by commas")
    parser.add_argument("--patch", help="patch applied to copies of the RTL, such as a planted fault")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=900)
    parser.add_argument("--simulator", default=simulation.DEFAULT_SIMULATOR)
    args = parser.parse_args()

    try:
        phases = [int(value) for value in args.phases.split()]
        runs = [run.strip() for run in args.runs.split(",") if run.strip()]
        with open(os.path.join(ROOT, args.config), "rb") as handle:
            config = tomllib.load(handle)
        with open(os.path.join(ROOT, config["design"])) as handle:
            design = json.load(handle)
        period = design["clocks"][0]["period_ns"]
        bench = next(bench for bench in config["extra_bench"] if bench["top"] == TOP)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        return simulation.report([f"cannot read {args.config} or its design: {error!r}"], [])

    if args.netlist:
        design_files = [os.path.abspath(args.netlist)]
        probe = "tests/repair/landing_netlist.sv"
    else:
        design_files = [os.path.join(ROOT, path) for path in design["files"]]
        probe = "tests/repair/landing_rtl.sv"
    if args.patch:
        try:
            design_files = patched_files(design_files, args.patch, ROOT, args.work)
        except (OSError, subprocess.CalledProcessError) as error:
            return simulation.report([f"cannot apply {args.patch}: {error}"], [])

    # the configuration's own macro views replace the kit's models of the same macros
    views = [os.path.join(ROOT, macro["model"]) for macro in config.get("macro", []) if "model" in macro]
    viewed = {macro["name"] for macro in config.get("macro", []) if "model" in macro}
    models = [path for path in simulation.kit_models() if os.path.basename(path)[:-2] not in viewed]
    files = models + views + design_files + [os.path.join(ROOT, path) for path in bench["files"] + [probe]]
    absent = simulation.missing(files)
    if absent:
        return simulation.report([f"missing input {path}" for path in absent], [])

    def one_run(plusargs, phase):
        name = re.sub(r"[^\w=]+", "_", plusargs.replace("+", "")).strip("_") + f"_phase={phase}"
        try:
            code, log, seconds = simulation.run(args.simulator, files, TOP,
                                                plusargs.split() + [f"+port_phase={phase}", f"+period_ns={period}"],
                                                args.work, name, args.timeout)
        except OSError as error:
            return f"cannot read the log: {error}", None, 0.0
        problem = run_result(code, log, args.timeout)
        landing = LANDING_LINE.search(log)
        return (first_failure(problem, log) if problem else None), (landing.group(1) if landing else None), seconds

    cases = [(plusargs, phase) for plusargs in runs for phase in phases]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(cases, pool.map(lambda case: one_run(*case), cases)))

    failures = []
    summary = []
    for plusargs, phase in cases:
        problem, landing, seconds = results[(plusargs, phase)]
        delay = f"access {landing} cycles" if landing else "no calibration"
        summary.append(f"{plusargs} +port_phase={phase}: {'failed' if problem else 'passed'}, {delay}, "
                       f"{seconds:.0f} s")
        if problem:
            failures.append(f"{plusargs} +port_phase={phase}: {problem}")

    width = max(len(plusargs) for plusargs in runs)
    summary.append("")
    summary.append(f"{'run':<{width}}  " + "  ".join(f"{phase:>6}" for phase in phases))
    for plusargs in runs:
        cells = ["pass" if results[(plusargs, phase)][0] is None else "FAIL" for phase in phases]
        summary.append(f"{plusargs:<{width}}  " + "  ".join(f"{cell:>6}" for cell in cells))
    return simulation.report(failures, summary)


if __name__ == "__main__":
    sys.exit(main())
