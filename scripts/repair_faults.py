#!/usr/bin/env python3
"""Plant each fault of the repair bench, a reverted mend of the RTL repair or a sign-off mutant that a run
answers, in copies of every revision's RTL and judge the bench.

Each fault's run must fail with a BENCH FAIL line that reads the item's figure. A run that passes, that
fails only on something else (a time-out, a compile error, another check) or that leaves no log is a
problem, and so is a patch that does not apply.
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "scripts", "directed_bench.py")
FAULTS_DIR = "tests/faults/repair"

# name, run, and the figure that a failure line must read
FAULTS = [
    ("flush_number", "+test=flush_number", r"NEXT_SEQ \w+ expected \w+"),
    ("flush_release", "+test=flush_release", r"STATUS\.EXTRAP_BUSY 1 expected 0|replayed, not extrapolated"),
    ("hold_end", "+test=hold_end", r"STATUS\.GAP_WAIT 0 expected 1 under the hold"),
    ("window_channels", "+test=channels_hold", r"window A wrote \d+ dump records expected \d+"),
    ("dump_read", "+test=dump_read", r"ERRORS 00 expected 08 after DUMP_READ|DUMP_READ reads \d+ expected \d+"),
    ("dump_read_wrap", "+test=dump_read_wrap", r"ERRORS 00 expected 08 after DUMP_READ [47] with R 170 and W 3"),
    ("full_ring_overrun", "+test=full_ring", r"ERRORS 00 expected 01 after a window of \d+ samples on the full ring"),
    ("stop_sample", "+test=stop_sample +k=25", r"samples 26 expected 25"),
]

# the derivative's own capture unit carries these three mends
COMPACT_OWN = {"flush_number", "full_ring_overrun", "stop_sample"}

# configuration, file list and the folder that the patches' paths start from
REVISIONS = {
    "base": ("signoff/gbb.toml", None, "."),
    "eco": ("signoff/gbb_eco.toml", None, "."),
    "fast": ("signoff/gbb_fast.toml", None, "."),
    "compact": ("signoff/gbb_compact.toml", None, "."),
    "fix": ("signoff/gbb.toml", "design_fix.json", "build/fix/src"),
    "metal": ("signoff/gbb.toml", "design_metal.json", "build/metal/src"),
    "capfix": ("signoff/gbb.toml", "design_capture_fix.json", "build/capture_fix/src"),
    "lp": ("signoff/gbb_lp.toml", None, "build/lp/src"),
}


def fault_patch(name, revision, overrides):
    if name in overrides:
        return os.path.abspath(overrides[name])
    if revision == "compact" and name in COMPACT_OWN:
        return os.path.join(ROOT, FAULTS_DIR, "compact", name + ".patch")
    return os.path.join(ROOT, FAULTS_DIR, name + ".patch")


def run_name(plusargs):
    return re.sub(r"[^\w=]+", "_", plusargs.replace("+", "")).strip("_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--revisions", default=",".join(REVISIONS), help="any of " + ",".join(REVISIONS))
    parser.add_argument("--only", help="comma-separated fault names")
    parser.add_argument("--patch", action="append", default=[], metavar="NAME=FILE",
                        help="another patch in place of a fault's own")
    parser.add_argument("--timeout", type=float, default=300)
    args = parser.parse_args()

    overrides = dict(item.split("=", 1) for item in args.patch)
    names = set(args.only.split(",")) if args.only else None
    problems = []
    for revision in args.revisions.split(","):
        config, design, patch_root = REVISIONS[revision]
        for name, plusargs, figure in FAULTS:
            if names is not None and name not in names:
                continue
            case = f"{revision} {name}"
            patch = fault_patch(name, revision, overrides)
            work = os.path.join(args.work, revision, name)
            command = [sys.executable, BENCH, "--config", os.path.join(ROOT, config), "--top", "gbb_repair_tb",
                       "--plusargs", plusargs, "--patch", patch, "--patch-root", os.path.join(ROOT, patch_root),
                       "--work", work, "--timeout", str(args.timeout)]
            if design:
                command += ["--design", design]
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
            if "cannot apply" in result.stdout:
                problems.append(f"{case}: the patch does not apply")
                continue
            log = os.path.join(work, run_name(plusargs) + ".log")
            if not os.path.isfile(log):
                problems.append(f"{case}: no log of the run ({result.stdout.strip().splitlines()[-1:]})")
                continue
            with open(log, errors="replace") as handle:
                lines = [line.strip() for line in handle]
            failed = [line for line in lines if line.startswith("BENCH FAIL")]
            if result.returncode == 0 or not failed:
                problems.append(f"{case}: the bench did not fail on the planted fault")
                continue
            matching = [line for line in failed if re.search(figure, line)]
            if not matching:
                problems.append(f"{case}: fails, but on no line that reads /{figure}/, first: {failed[0]}")
                continue
            print(f"{case}: {matching[0]}")

    for line in problems:
        print("FAIL  " + line)
    print(f"{len(problems)} problems" if problems else "passed: every planted fault fails its run on its figure")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
