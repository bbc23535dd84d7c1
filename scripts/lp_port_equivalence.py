#!/usr/bin/env python3
"""Prove that each module of the power patch drives its outputs exactly as gbb_metal's module does."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODEL = "tests/lp_equivalence/sg13g2_slgcp_1.sv"
MODULES = ["gap_extrap", "result_buf", "desc_queue", "capture", "chan_seq"]

# outputs that are read only while another output is high, compared only then
QUALIFIED = {
    "gap_extrap": {"wr_data": "wr_en"},
}


def sources(folder, module, gated):
    files = [os.path.join(folder, f"{module}.sv")]
    return [os.path.join(ROOT, CELL_MODEL), os.path.join(folder, "clock_gate.sv")] + files if gated else files


def module_ports(files, module, netlist):
    """Ports of one module as (name, direction, width), in declaration order."""
    subprocess.run(["yosys", "-q", "-p", f"read_slang --ignore-assertions {' '.join(files)} --top {module}; "
                    f"write_json {netlist}"], check=True, capture_output=True, text=True)
    with open(netlist) as handle:
        ports = json.load(handle)["modules"][module]["ports"]
    return [(name, port["direction"], len(port["bits"])) for name, port in ports.items()]


def miter_source(module, ports, qualified):
    """A harness that drives both copies from the same inputs, reset at the start, and compares every output."""
    declared = []
    wires = []
    gold_pins = []
    revised_pins = [".scan_en(1'b0)"]
    checks = []
    for name, direction, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            declared.append(f"  input wire {vector}{name}")
            gold_pins.append(f".{name}({name})")
            revised_pins.append(f".{name}({name})")
            continue
        wires.append(f"  wire {vector}gold_{name};")
        wires.append(f"  wire {vector}revised_{name};")
        gold_pins.append(f".{name}(gold_{name})")
        revised_pins.append(f".{name}(revised_{name})")
        if name in qualified:
            checks.append(f"    if (gold_{qualified[name]}) assert (gold_{name} == revised_{name});")
        else:
            checks.append(f"    assert (gold_{name} == revised_{name});")
    lines = ["module miter ("] + [",\n".join(declared)] + [");", ""] + wires + [""]
    lines.append(f"  {module}_gold gold ({', '.join(gold_pins)});")
    lines.append(f"  {module}_revised revised ({', '.join(revised_pins)});")
    lines += [
        "",
        "  reg first_step = 1'b1;",
        "",
        "  always @($global_clock) first_step <= 1'b0;",
        "",
        "  always @* begin",
        "    if (first_step) assume (!rst_n);",
    ] + checks + ["  end", "", "endmodule", ""]
    return "\n".join(lines)


def sby_source(module, gold_files, revised_files, engine, timeout_s):
    return "\n".join([
        "[options]",
        "mode prove",
        "multiclock on",
        "aigsmt z3",
        f"timeout {timeout_s}",
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        f"read_slang --ignore-assertions {' '.join(gold_files)} --top {module}",
        f"rename {module} {module}_gold",
        f"read_slang --ignore-assertions {' '.join(revised_files)} --top {module}",
        f"rename {module} {module}_revised",
        "read_verilog -sv -formal miter.sv",
        "prep -top miter",
        # registers without a reset start at zero in both copies, because they cannot be paired by name; arrays
        # become registers first, so that they start at zero too, and an array whose entries have gated clocks
        # of their own is mapped only once every clock is sampled on the proof's own step
        "clk2fflogic",
        "memory_map -formal",
        "opt_clean",
        "setundef -zero -init",
        "",
        "[files]",
        "miter.sv",
        "",
    ])


def prove(module, args, gold, revised):
    work = os.path.join(args.work, module)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    began = time.monotonic()
    gold_files = sources(gold, module, False)
    revised_files = sources(revised, module, True)
    try:
        gold_ports = module_ports(gold_files, module, os.path.join(work, "gold.json"))
        revised_ports = [port for port in module_ports(revised_files, module, os.path.join(work, "revised.json"))
                         if port[0] != "scan_en"]
    except (subprocess.CalledProcessError, OSError, KeyError, ValueError) as error:
        detail = getattr(error, "stderr", "") or str(error)
        return module, f"cannot read the ports: {detail.strip().splitlines()[-1] if detail.strip() else error}", 0
    if sorted(gold_ports) != sorted(revised_ports):
        return module, "the two copies have different ports besides scan_en", 0
    qualified = QUALIFIED.get(module, {})
    with open(os.path.join(work, "miter.sv"), "w") as handle:
        handle.write(miter_source(module, gold_ports, qualified))
    with open(os.path.join(work, "proof.sby"), "w") as handle:
        handle.write(sby_source(module, gold_files, revised_files, args.engine, args.timeout))
    log = os.path.join(work, "sby.log")
    with open(log, "w") as handle:
        try:
            code = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, stdout=handle,
                                  stderr=subprocess.STDOUT).returncode
        except OSError as error:
            return module, f"cannot start sby: {error}", 0
    seconds = time.monotonic() - began
    with open(log, errors="replace") as handle:
        text = handle.read()
    # only a finished unbounded proof passes; a time-out, an unknown or a bounded result does not
    status = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if code == 0 and status and status[-1][0] == "PASS" and re.search(r"engine_0: Status returned by engine: PASS", text):
        return module, None, seconds
    problem = status[-1][0] if status else f"sby exited with code {code}"
    with open(os.path.join(work, "miter.sv")) as handle:
        harness = handle.read().splitlines()
    lines = sorted({int(number) for number in re.findall(r"failed assertion \S+ at miter\.sv:(\d+)\.", text)})
    outputs = [match.group(1) for number in lines if (match := re.search(r"gold_(\w+) ==", harness[number - 1]))]
    if outputs:
        problem += ", outputs differ: " + ", ".join(outputs)
    return module, problem, seconds


def patched_copy(revised, patch, work):
    """Apply a patch, written against the project root, to a copy of the revised sources."""
    copy_root = os.path.join(work, "patched")
    shutil.rmtree(copy_root, ignore_errors=True)
    relative = os.path.relpath(os.path.abspath(revised), ROOT)
    shutil.copytree(revised, os.path.join(copy_root, relative))
    with open(patch) as handle:
        subprocess.run(["patch", "-s", "-p1", "-d", copy_root], stdin=handle, check=True)
    return os.path.join(copy_root, relative)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gold", required=True, help="folder of gbb_metal's patched RTL")
    parser.add_argument("--revised", required=True, help="folder of the low-power RTL")
    parser.add_argument("--work", required=True)
    parser.add_argument("--modules", default=",".join(MODULES))
    parser.add_argument("--patch", help="patch against the project root, applied to a copy of the low-power RTL")
    parser.add_argument("--engine", default="abc scorr; pdr")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each proof")
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    gold = os.path.abspath(args.gold)
    revised = os.path.abspath(args.revised)
    if args.patch:
        revised = patched_copy(revised, args.patch, args.work)

    failures = []
    modules = args.modules.split(",")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda module: prove(module, args, gold, revised), modules))
    for module, problem, seconds in results:
        qualifier = ", ".join(f"{out} while {cond}" for out, cond in QUALIFIED.get(module, {}).items())
        note = f" ({qualifier})" if qualifier else ""
        print(f"{module}: {'failed' if problem else 'proved'}{note}, {seconds:.0f} s")
        if problem:
            failures.append(f"{module}: {problem}")
    for line in failures:
        print("FAIL  " + line)
    print(f"{len(failures)} failures" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
