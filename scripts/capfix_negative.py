#!/usr/bin/env python3
"""Judge the stop-on-sample bench on stepping 0x03's copy with the capture term reverted.

The run must fail in every keep-mode case whose stop meets a sample after the first, and there on a
capture figure: a sample count, the next window's start word or a dump record. It must not fail on the
ID read, which the revert leaves at stepping 0x03, nor at an offset at which the stop falls between
samples, where the revert changes nothing.
"""

import argparse
import glob
import os
import re
import sys

FAIL_LINE = re.compile(r"^BENCH FAIL (?P<case>\w+ k=(?P<k>\d+) offset (?P<offset>\d+)): (?P<what>.*?)(?: \(at \d+\))?$")
CAPTURE_FIGURE = re.compile(r"^samples \d+ expected \d+|^next window's start word|^dump record")
KEEP_RUNS = ("keep", "flush_free")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="folder of the directed run on the reverted copy")
    args = parser.parse_args()

    logs = sorted(glob.glob(os.path.join(args.work, "test=*.log")))
    problems = []
    if not logs:
        problems.append(f"no run logs in {args.work}")

    failed = {}
    for log in logs:
        with open(log, errors="replace") as handle:
            text = handle.read()
        run = os.path.basename(log)[len("test="):-len(".log")]
        test, _, k = run.partition("_k=")
        if "ID reads" in text or "ID gives" in text:
            problems.append(f"{run}: fails on the ID read")
        if "BENCH PASS" not in text and "BENCH FAIL" not in text:
            problems.append(f"{run}: the bench did not finish")
            continue
        for line in text.splitlines():
            match = FAIL_LINE.match(line.strip())
            if match:
                failed.setdefault(match["case"], []).append(match["what"])
                if match["offset"] != "0":
                    problems.append(f"{match['case']}: fails where the stop falls between samples: {match['what']}")
        if test in KEEP_RUNS and k.isdigit() and int(k) > 0:
            case = f"{test} k={k} offset 0"
            figures = {}
            for what in failed.get(case, []):
                match = CAPTURE_FIGURE.match(what)
                if match:
                    figures.setdefault(match[0], what)
            for what in figures.values():
                print(f"{case}: fails on {what}")
            if not figures:
                problems.append(f"{case}: fails on no capture figure")

    for case in sorted(failed):
        if not any(case.startswith(test + " ") for test in KEEP_RUNS):
            print(f"{case}: fails on {failed[case][0]}")
    for line in problems:
        print("FAIL  " + line)
    print(f"{len(problems)} problems" if problems else "passed: every keep-mode stop on a sample fails on a capture figure")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
