#!/usr/bin/env python3
"""Run the ring tests of the capture units: a stop on a window sample, and the ring after a flush."""

import argparse
import os
import re
import shutil
import subprocess
import sys

import simulation

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKS = "tests/capture/capture_ring_checks.sv"

UNITS = {
    "base": {
        "unit": "rtl/capture.sv",
        "sources": ["rtl/sram_sp_256x64.sv"],
        "kit_models": ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
        "bench": "tests/capture/capture_ring_base_tb.sv",
        "top": "capture_ring_base_tb",
    },
    "compact": {
        "unit": "rtl/compact/capture.sv",
        "sources": ["rtl/compact/sim/RM_IHPSG13_1P_1024x64_c2_bm_bist.v", "rtl/compact/sram_sp_1024x64.sv"],
        "kit_models": [],
        "bench": "tests/capture/capture_ring_compact_tb.sv",
        "top": "capture_ring_compact_tb",
    },
    # the low-power stepping's patched copy, made by make lp-sources, with its clock gates on the kit's cell model
    "lp": {
        "unit": "build/lp/src/rtl/capture.sv",
        "sources": ["rtl/sram_sp_256x64.sv", "build/lp/src/rtl/clock_gate.sv"],
        "kit_models": ["sg13g2_udp", "sg13g2_stdcell", "RM_IHPSG13_1P_core_behavioral_bm_bist",
                       "RM_IHPSG13_1P_256x64_c2_bm_bist"],
        "bench": "tests/capture/capture_ring_lp_tb.sv",
        "top": "capture_ring_lp_tb",
    },
    # stepping 0x03's patched copy, made by make capfix-sources
    "capfix": {
        "unit": "build/capture_fix/src/rtl/capture.sv",
        "sources": ["rtl/sram_sp_256x64.sv"],
        "kit_models": ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
        "bench": "tests/capture/capture_ring_capfix_tb.sv",
        "top": "capture_ring_capfix_tb",
    },
}


def patched_unit(unit, patch, work):
    """Copy a capture unit into the work folder and apply a patch to the copy."""
    copy_root = os.path.join(work, "patched")
    shutil.rmtree(copy_root, ignore_errors=True)
    os.makedirs(os.path.join(copy_root, os.path.dirname(unit)))
    shutil.copy(os.path.join(ROOT, unit), os.path.join(copy_root, unit))
    with open(patch) as handle:
        subprocess.run(["patch", "-s", "-p1", "-d", copy_root], stdin=handle, check=True)
    return os.path.join(copy_root, unit)


def run_result(code, log, timeout_s):
    if code is None:
        return f"timed out after {timeout_s:g} s"
    failed = re.findall(r"^BENCH FAIL.*$", log, re.M)
    if failed:
        return f"{len(failed)} failures, first: {failed[0].strip()}"
    if code != 0:
        return f"exited with code {code}"
    if not re.search(r"^BENCH PASS$", log, re.M):
        return "no BENCH PASS in the log"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--units", default="base,compact,capfix", help="any of " + ",".join(UNITS))
    parser.add_argument("--patch", action="append", default=[], metavar="UNIT=FILE",
                        help="patch applied to a copy of that unit's capture RTL")
    parser.add_argument("--simulator", default=simulation.DEFAULT_SIMULATOR)
    parser.add_argument("--timeout", type=float, default=300)
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg given to every unit's bench")
    args = parser.parse_args()

    patches = dict(item.split("=", 1) for item in args.patch)
    kit = {os.path.basename(path)[:-2]: path for path in simulation.kit_models()}
    failures = []
    summary = []
    for name in args.units.split(","):
        unit = UNITS[name]
        work = os.path.join(args.work, name)
        os.makedirs(work, exist_ok=True)
        rtl = patched_unit(unit["unit"], patches[name], work) if name in patches else os.path.join(ROOT, unit["unit"])
        files = ([kit[model] for model in unit["kit_models"]] + [os.path.join(ROOT, path) for path in unit["sources"]] +
                 [rtl, os.path.join(ROOT, CHECKS), os.path.join(ROOT, unit["bench"])])
        absent = simulation.missing(files)
        if absent:
            failures += [f"missing input {path}" for path in absent]
            continue
        code, log, seconds = simulation.run(args.simulator, files, unit["top"], args.plusarg, work, "ring", args.timeout)
        problem = run_result(code, log, args.timeout)
        summary.append(f"{unit['top']}: {'failed' if problem else 'passed'}, {seconds:.1f} s")
        if problem:
            failures.append(f"{unit['top']}: {problem}")
    return simulation.report(failures, summary)


if __name__ == "__main__":
    sys.exit(main())
