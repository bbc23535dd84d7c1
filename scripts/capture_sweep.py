#!/usr/bin/env python3
"""Run the derivative's capture-unit sweep: a burst of two windows at every cycle of two replays."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

import simulation

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UNIT = "rtl/compact/capture.sv"
SOURCES = ["rtl/compact/sim/RM_IHPSG13_1P_1024x64_c2_bm_bist.v", "rtl/compact/sram_sp_1024x64.sv"]
BENCH = "tests/compact/capture_sweep_tb.sv"
TOP = "capture_sweep_tb"
BURST_LENGTHS = 4

RUN_LINE = re.compile(r"^RUN (\d+) burst_at (\d+) length (\d+) replay (\d+) quarters (\d+) (pass|fail)$")
DONE_LINE = re.compile(r"^SWEEP DONE (\d+) runs from (\d+)$")
ERROR_LINE = re.compile(r"^(ERROR|.*\berror\b|.*[Aa]ssert)")


def patched_unit(patch, work):
    """Copy the capture unit into the work folder and apply a patch to the copy."""
    copy_root = os.path.join(work, "patched")
    shutil.rmtree(copy_root, ignore_errors=True)
    os.makedirs(os.path.join(copy_root, os.path.dirname(UNIT)))
    shutil.copy(os.path.join(ROOT, UNIT), os.path.join(copy_root, UNIT))
    with open(patch) as handle:
        subprocess.run(["patch", "-s", "-p1", "-d", copy_root], stdin=handle, check=True)
    return os.path.join(copy_root, UNIT)


def slices(total, jobs):
    size = -(-total // jobs)
    return [(first, min(size, total - first)) for first in range(0, total, size)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--span", type=int, required=True, help="cycles of burst start, one run a length each")
    parser.add_argument("--expected", type=int, required=True, help="number of runs that must pass")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--unit", default=os.path.join(ROOT, UNIT), help="capture unit to simulate")
    parser.add_argument("--patch", help="patch applied to a copy of the capture unit")
    parser.add_argument("--simulator", default=simulation.DEFAULT_SIMULATOR)
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for one job")
    args = parser.parse_args()

    if not 1 <= args.jobs <= 8:
        return simulation.report([f"--jobs {args.jobs} is outside 1 to 8"], [])
    os.makedirs(args.work, exist_ok=True)
    unit = patched_unit(args.patch, args.work) if args.patch else os.path.abspath(args.unit)
    files = [os.path.join(ROOT, path) for path in SOURCES] + [unit, os.path.join(ROOT, BENCH)]
    absent = simulation.missing(files)
    if absent:
        return simulation.report([f"missing input {path}" for path in absent], [])

    # one simulator thread a job, so that the jobs alone set the load
    os.environ["SIM_THREADS"] = "1"
    total = args.span * BURST_LENGTHS
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(simulation.run, args.simulator, files, TOP, [f"+first={first}", f"+count={count}"],
                               args.work, f"slice_{first}", args.timeout): (first, count)
                   for first, count in slices(total, args.jobs)}
        outcomes = {futures[future]: future.result() for future in concurrent.futures.as_completed(futures)}
    wall = time.monotonic() - start

    failures = []
    results = {}
    replays = set()
    for (first, count), (code, log, seconds) in sorted(outcomes.items()):
        name = f"slice_{first}.log"
        if code is None:
            failures.append(f"{name}: timed out after {args.timeout:g} s")
        elif code != 0:
            failures.append(f"{name}: exited with code {code}")
        done = [DONE_LINE.match(line) for line in log.splitlines()]
        if not any(match and int(match.group(1)) == count and int(match.group(2)) == first for match in done):
            failures.append(f"{name}: no SWEEP DONE line for {count} runs from {first}")
        messages = [line for line in log.splitlines() if ERROR_LINE.match(line) and "warning" not in line]
        if messages:
            failures.append(f"{name}: {len(messages)} error lines, first: {messages[0].strip()}")
        for line in log.splitlines():
            match = RUN_LINE.match(line)
            if not match:
                continue
            index = int(match.group(1))
            if index in results or not first <= index < first + count:
                failures.append(f"{name}: run {index} reported twice or outside its slice")
            results[index] = match.group(6)
            replays.add(int(match.group(4)))

    missing_runs = [index for index in range(total) if index not in results]
    failed_runs = [index for index, verdict in results.items() if verdict != "pass"]
    passed = len(results) - len(failed_runs)
    if missing_runs:
        failures.append(f"{len(missing_runs)} runs have no result, the first {missing_runs[0]}")
    if failed_runs:
        failures.append(f"{len(failed_runs)} runs failed, the first {sorted(failed_runs)[0]}")
    if replays != {args.span}:
        failures.append(f"the two replays last {sorted(replays)} cycles, the sweep spans {args.span}")
    if passed != args.expected:
        failures.append(f"{passed} runs passed, {args.expected} expected")

    summary = [f"{passed} of {total} runs passed, {len(failed_runs)} failed, {len(missing_runs)} without a result",
               f"{args.jobs} jobs, wall time {wall:.0f} s, logs in {args.work}"]
    with open(os.path.join(args.work, "summary.txt"), "w") as handle:
        handle.write("".join(line + "\n" for line in summary + ["FAIL  " + line for line in failures]))
    return simulation.report(failures, summary)


if __name__ == "__main__":
    sys.exit(main())
