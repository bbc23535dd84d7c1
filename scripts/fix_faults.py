#!/usr/bin/env python3
"""Plant each fault of gbb_fix's gap wait timeout in a fresh copy of its patched sources and judge the
testbench run gap_timeout on it.

The unfaulted copy must pass first. Each faulted run must then fail with a BENCH FAIL line from a bench that
ran to its end. A run that passes is a surviving fault. A missing patch, a patch that does not apply, a crash,
a time-out, a failure of the bench's watchdog alone or a log that cannot be read is a problem, never a pass.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

import simulation

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUN = "gap_timeout"

# name and patch, whose paths start at the patched copy
FAULTS = [
    ("count_kept", "tests/faults/fix/count_kept.patch"),
    ("late_level", "tests/faults/fix/late_level.patch"),
    ("irq_enable_ignored", "tests/faults/fix/irq_enable_ignored.patch"),
    ("irq_enable_read", "tests/faults/fix/irq_enable_read.patch"),
    ("limit_above", "tests/faults/fix/limit_above.patch"),
    ("count_wrap", "tests/faults/fix/count_wrap.patch"),
    ("late_without_wait", "tests/faults/fix/late_without_wait.patch"),
    ("limit_zero", "tests/faults/fix/limit_zero.patch"),
    ("clear_wins", "tests/faults/fix/clear_wins.patch"),
    ("reset", "eco/fix/reset_fault.patch"),
]


def bench_setup(design_path, sources):
    with open(design_path) as handle:
        design = json.load(handle)
    files = [os.path.join(ROOT, path) for path in design["files"] + design["bench"]["files"]]
    runs = [plusargs for plusargs in design["bench"]["plusargs"] if plusargs.split()[0] == f"+test={RUN}"]
    if len(runs) != 1:
        raise ValueError(f"{design_path} names {len(runs)} runs +test={RUN}")
    outside = [path for path in files if os.path.relpath(path, sources).startswith("..")]
    if outside:
        raise ValueError(f"{outside[0]} lies outside {sources}")
    period = design["clocks"][0]["period_ns"]
    return files, design["bench"]["top"], runs[0].split() + [f"+period_ns={period}"]


def fresh_copy(sources, folder):
    shutil.rmtree(folder, ignore_errors=True)
    copy = os.path.join(folder, "src")
    shutil.copytree(sources, copy, ignore=shutil.ignore_patterns("applied", "sources.inputs"))
    return copy


def plant(patch, copy):
    """Apply a patch to the copy; return None or the reason that it could not be planted."""
    if not os.path.isfile(patch):
        return f"no patch {patch}"
    # no fuzz, since a fault whose context has moved may land on other lines than it names
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", copy], stdin=handle, capture_output=True, text=True)
    if result.returncode != 0:
        output = " ".join((result.stdout + result.stderr).split())
        return f"the patch does not apply: {output[:300]}"
    return None


def simulate(files, sources, copy, top, plusargs, folder, timeout):
    copies = [os.path.join(copy, os.path.relpath(path, sources)) for path in files]
    inputs = simulation.kit_models() + copies
    absent = simulation.missing(inputs)
    if absent:
        return None, f"missing input {absent[0]}", 0.0
    try:
        code, log, seconds = simulation.run(simulation.DEFAULT_SIMULATOR, inputs, top, plusargs, folder, RUN,
                                            timeout)
    except OSError as error:
        return None, f"cannot read the log: {error}", 0.0
    if code is None:
        return None, f"timed out after {timeout:.0f} s", seconds
    return code, log, seconds


def bench_lines(log):
    lines = [line.strip() for line in log.splitlines()]
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    totals = [line for line in failed if re.fullmatch(r"BENCH FAIL \d+ checks failed", line)]
    checks = [line for line in failed if line not in totals]
    return "BENCH PASS" in lines, checks, totals


def unfaulted(code, log):
    """None when the run passed, else why not."""
    passed, checks, totals = bench_lines(log)
    if checks or totals:
        return (checks or totals)[0]
    if code != 0:
        return f"exited with code {code}"
    if not passed:
        return "no BENCH PASS in the log"
    return None


def faulted(code, log):
    """('failed', first line), ('survived', why) or ('problem', why)."""
    passed, checks, totals = bench_lines(log)
    if code not in (0, 1):
        return "problem", f"the simulator exited with code {code}"
    if not log.strip():
        return "problem", "the log is empty"
    if passed and not checks and not totals:
        if code != 0:
            return "problem", f"BENCH PASS with exit code {code}"
        return "survived", f"{RUN} passed with the fault planted"
    if not checks:
        return "problem", f"no BENCH FAIL line of a check (exit code {code})"
    if len(totals) != 1:
        return "problem", f"the bench did not finish: {checks[0]}"
    if all("watchdog:" in line for line in checks):
        return "problem", f"only the bench's watchdog failed: {checks[0]}"
    count = re.search(r"\d+", totals[0]).group()
    return "failed", f"{count} checks failed, first: {checks[0]}"


def fault_run(name, patch, sources, work, bench, timeout):
    files, top, plusargs = bench
    folder = os.path.join(work, name)
    copy = fresh_copy(sources, folder)
    problem = plant(patch, copy)
    if problem:
        return "problem", problem, 0.0
    code, log, seconds = simulate(files, sources, copy, top, plusargs, folder, timeout)
    if code is None:
        return "problem", log, seconds
    outcome, text = faulted(code, log)
    return outcome, text, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sources", default="build/fix/src", help="the patched copy that make fix-sources builds")
    parser.add_argument("--design", default="design_fix.json")
    parser.add_argument("--only", help="comma-separated fault names")
    parser.add_argument("--patch", action="append", default=[], metavar="NAME=FILE",
                        help="another patch in place of a fault's own")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once")
    parser.add_argument("--timeout", type=float, default=900)
    args = parser.parse_args()

    start = time.monotonic()
    sources = os.path.abspath(args.sources)
    work = os.path.abspath(args.work)
    try:
        bench = bench_setup(os.path.join(ROOT, args.design), sources)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  cannot read {args.design}: {error}")
        return 1
    overrides = dict(item.split("=", 1) for item in args.patch)
    unknown = set(overrides) - {name for name, _ in FAULTS}
    if args.only:
        unknown |= set(args.only.split(",")) - {name for name, _ in FAULTS}
    if unknown:
        print(f"FAIL  no fault named {', '.join(sorted(unknown))}")
        return 1
    faults = [(name, os.path.abspath(overrides[name]) if name in overrides else os.path.join(ROOT, patch))
              for name, patch in FAULTS if not args.only or name in args.only.split(",")]

    # unfaulted copy
    files, top, plusargs = bench
    folder = os.path.join(work, "unfaulted")
    copy = fresh_copy(sources, folder)
    code, log, seconds = simulate(files, sources, copy, top, plusargs, folder, args.timeout)
    problem = log if code is None else unfaulted(code, log)
    if problem:
        print(f"FAIL  unfaulted: {RUN} does not pass ({problem}), so no fault is judged")
        return 1
    print(f"unfaulted: {RUN} passed ({seconds:.0f} s)")

    # one fault a copy
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = [pool.submit(fault_run, name, patch, sources, work, bench, args.timeout) for name, patch in faults]
        results = [run.result() for run in runs]

    survivors = []
    problems = []
    for (name, patch), (outcome, text, seconds) in zip(faults, results):
        if outcome == "failed":
            print(f"{name}: {text} ({seconds:.0f} s)")
        elif outcome == "survived":
            survivors.append(name)
            print(f"SURVIVED  {name}: {text} ({os.path.relpath(patch, ROOT)})")
        else:
            problems.append(name)
            print(f"FAIL  {name}: {text}")

    minutes = (time.monotonic() - start) / 60
    if survivors or problems:
        print(f"{len(survivors)} surviving faults, {len(problems)} problems of {len(faults)} ({minutes:.1f} min)")
        return 1
    print(f"passed: each of the {len(faults)} planted faults fails {RUN} ({minutes:.1f} min)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
