#!/usr/bin/env python3
"""Run a configuration's extra testbenches with the simulator on the RTL."""

import argparse
import json
import os
import re
import shutil
import subprocess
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


def patched_files(files, patch, patch_root, work):
    """Apply a patch to copies of the files under patch_root and return the file list with the copies."""
    copy_root = os.path.join(work, "patched")
    shutil.rmtree(copy_root, ignore_errors=True)
    root = os.path.abspath(patch_root)
    copies = []
    for path in files:
        relative = os.path.relpath(path, root)
        if relative.startswith(".."):
            copies.append(path)
            continue
        copy = os.path.join(copy_root, relative)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(path, copy)
        copies.append(copy)
    with open(patch) as handle:
        subprocess.run(["patch", "-s", "-p1", "-d", copy_root], stdin=handle, check=True)
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration with [[extra_bench]] and [[macro]]")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", default=simulation.DEFAULT_SIMULATOR)
    parser.add_argument("--timeout", type=float, default=900)
    parser.add_argument("--plusargs", help="one run with these plusargs in place of the configuration's runs")
    parser.add_argument("--patch", help="patch applied to copies of the design's files")
    parser.add_argument("--patch-root", default=ROOT, help="folder that the patch's paths start from")
    parser.add_argument("--top", help="only the extra testbench of this top")
    parser.add_argument("--netlist", help="gate netlist of the top, simulated in place of the design's RTL")
    parser.add_argument("--design", help="file list of another revision with the same macros, in place of the "
                        "configuration's own")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        with open(os.path.join(ROOT, args.design or config["design"])) as handle:
            design = json.load(handle)
        rtl = [os.path.join(ROOT, path) for path in design["files"]]
        benches = config["extra_bench"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError) as error:
        return simulation.report([f"cannot read {args.config}: {error}"], [])
    if args.top:
        benches = [bench for bench in benches if bench["top"] == args.top]
    if not benches:
        return simulation.report([f"{args.config} names no extra testbench{' ' + args.top if args.top else ''}"], [])
    if args.netlist:
        rtl = [os.path.abspath(args.netlist)]
    if args.patch:
        try:
            rtl = patched_files(rtl, args.patch, args.patch_root, args.work)
        except (OSError, subprocess.CalledProcessError) as error:
            return simulation.report([f"cannot apply {args.patch}: {error}"], [])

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
        for plusargs in [args.plusargs] if args.plusargs else bench["plusargs"]:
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
