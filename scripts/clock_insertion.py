#!/usr/bin/env python3
"""Clock insertion delay and port-register skew of a routed layout of gbb, one timer process per corner."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CLOCKS = ("core_clk", "port_clk")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


class Failures(list):
    def expect(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            self.append(text)


def netlist_counts(path):
    """Instances of each cell in a flat netlist."""
    counts = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def run_corner(corner, spef, args):
    log = os.path.join(args.work, f"{corner}.log")
    environment = dict(os.environ, CORNER=corner, LAYOUT_DEF=os.path.abspath(args.layout), SPEF=spef,
                       SDC_FUNC=os.path.abspath(args.sdc), CORE_PERIOD=str(args.period),
                       RESULTS=os.path.abspath(args.work), THREADS=str(args.threads))
    command = [args.openroad, "-no_init", "-threads", str(args.threads), "-exit",
               os.path.join(ROOT, "scripts", "clock_insertion.tcl")]
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    with open(log, errors="replace") as handle:
        return code, handle.read(), time.monotonic() - start, log


def parse(text, check, corner):
    """Sinks, undriven loads and the port count from one corner's log."""
    sinks = []
    unannotated = []
    roots = {}
    ports = None
    unparsed = 0
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ("SINK", "UNANNOTATED", "PORTS", "ROOT"):
            continue
        if words[0] == "SINK" and len(words) in (10, 12):
            kind, cell, instance, pin, clock, edge, late, early, role = words[1:10]
            tied = len(words) == 12 and words[10] == "tied" and words[11] == "1"
            late = None if late == "none" else float(late)
            early = None if early == "none" else float(early)
            sinks.append(dict(kind=kind, cell=cell, instance=instance, pin=pin, clock=clock, edge=edge,
                              arrival=late, early=early, role=role, tied=tied))
        elif words[0] == "ROOT" and len(words) == 6 and words[4] != "none":
            roots.setdefault(words[1], []).append(float(words[4]))
        elif words[0] == "UNANNOTATED" and len(words) == 3:
            unannotated.append((words[1], words[2]))
        elif words[0] == "PORTS" and len(words) == 7 and words[5] == "cells":
            ports = int(words[6])
        else:
            unparsed += 1
            print(f"info  {corner}: unparsed line: {line}")
    check.expect(unparsed == 0, f"{corner}: every result line parsed ({unparsed} not)")
    return sinks, unannotated, ports, roots


def spread(values):
    return min(values), sum(values) / len(values), max(values)


def measure(corner, sinks, roots, check):
    rows = []
    for clock in CLOCKS:
        registers = [s["arrival"] for s in sinks if s["kind"] == "register" and s["clock"] == clock]
        macros = [s["arrival"] for s in sinks if s["kind"] == "macro" and s["clock"] == clock]
        on_ports = [s for s in sinks if s["kind"] == "register" and s["clock"] == clock and s["role"] != "-"]
        check.expect(bool(registers), f"{corner} {clock}: {len(registers)} register clock pins")
        check.expect(bool(macros), f"{corner} {clock}: {len(macros)} macro clock pins")
        check.expect(bool(on_ports), f"{corner} {clock}: {len(on_ports)} port registers")
        check.expect(clock in roots, f"{corner} {clock}: arrival at the tree's root")
        if not (registers and macros and on_ports and clock in roots):
            continue
        early = min(on_ports, key=lambda s: s["arrival"])
        late = max(on_ports, key=lambda s: s["arrival"])
        print(f"info  {corner} {clock}: port registers from {early['instance']} ({early['arrival']:.3f} ns) "
              f"to {late['instance']} ({late['arrival']:.3f} ns)")
        rows.append(dict(corner=corner, clock=clock, root=max(roots[clock]), registers=spread(registers),
                         register_count=len(registers), macros=spread(macros), macro_count=len(macros), port_count=len(on_ports),
                         port_skew=late["arrival"] - early["arrival"]))
    return rows


def table(rows):
    header = ("corner", "clock", "root (ns)", "register sinks", "registers min / mean / max (ns)", "macro pins",
              "macros min / mean / max (ns)", "port registers", "port skew (ps)")
    lines = [header]
    for row in rows:
        lines.append((row["corner"], row["clock"], f"{row['root']:.3f}", str(row["register_count"]),
                      " / ".join(f"{v:.3f}" for v in row["registers"]), str(row["macro_count"]),
                      " / ".join(f"{v:.3f}" for v in row["macros"]), str(row["port_count"]),
                      f"{row['port_skew'] * 1000:.0f}"))
    widths = [max(len(line[i]) for line in lines) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    text = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(c.ljust(w) for c, w in zip(line, widths)).rstrip() for line in lines[1:]]
    text.append(rule)
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="routed DEF without fill")
    parser.add_argument("--netlist", required=True, help="the layout's netlist")
    parser.add_argument("--parasitics", required=True, help="folder with one SPEF per corner")
    parser.add_argument("--period", required=True, type=float, help="core clock period (ns)")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "gbb_func.sdc"))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=900)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    check = Failures()
    spefs = {corner: os.path.abspath(os.path.join(args.parasitics, CORNERS[corner] + ".spef"))
             for corner in args.corners}
    absent = [path for path in [args.layout, args.netlist, args.sdc] + list(spefs.values())
              if not os.path.isfile(path)]
    check.expect(not absent, "every input present" + (f" (missing: {', '.join(absent)})" if absent else ""))
    if absent:
        return 1
    os.makedirs(args.work, exist_ok=True)
    counts = netlist_counts(args.netlist)

    rows = []
    for corner in args.corners:
        code, text, seconds, log = run_corner(corner, spefs[corner], args)
        print(f"info  {corner}: timed in {seconds:.0f} s, log {log}")
        errors = re.findall(r"^(?:\[ERROR.*|Error:.*)$", text, re.M)
        check.expect(code == 0 and f"DONE {corner}" in text and not errors,
                     f"{corner}: corner loaded and measured (exit {code}{', ' + errors[0] if errors else ''})")
        if code != 0 or f"DONE {corner}" not in text:
            continue
        sinks, unannotated, ports, roots = parse(text, check, corner)

        loaded = [name for name, loads in unannotated if loads != "0"]
        check.expect(not loaded, f"{corner}: {len(loaded)} loaded drivers without parasitics, "
                                 f"{len(unannotated) - len(loaded)} unloaded" + (f" (first {loaded[0]})" if loaded else ""))
        missing = [s for s in sinks if s["clock"] != "none" and s["arrival"] is None]
        check.expect(not missing, f"{corner}: every clocked sink has an arrival ({len(missing)} without)"
                     + (f", first {missing[0]['instance']}/{missing[0]['pin']}" if missing else ""))
        loose = [s for s in sinks if s["clock"] == "none" and not s["tied"]]
        tied = [s for s in sinks if s["clock"] == "none" and s["tied"]]
        check.expect(not loose, f"{corner}: every clock pin without a clock is tied off "
                                f"({len(tied)} tied, {len(loose)} not)"
                     + (f", first {loose[0]['instance']}/{loose[0]['pin']}" if loose else ""))
        check.expect(bool(ports), f"{corner}: {ports} cells on the data ports")
        on_ports = {s["instance"] for s in sinks if s["role"] != "-"}
        print(f"info  {corner}: {len(on_ports)} of them registers or macros, "
              f"{sum(1 for s in sinks if s['role'] != '-' and s['kind'] == 'macro')} macro clock pins")

        # every register and macro of the netlist is in the measured layout
        for kind in ("register", "macro"):
            layout = {}
            for sink in sinks:
                if sink["kind"] == kind:
                    layout.setdefault(sink["cell"], set()).add(sink["instance"])
            layout_count = sum(len(names) for names in layout.values())
            netlist_count = sum(counts.get(cell, 0) for cell in layout)
            check.expect(layout_count > 0 and layout_count == netlist_count,
                         f"{corner}: {layout_count} {kind}s in the layout, {netlist_count} of their cells in the netlist")

        if not missing:
            rows += measure(corner, sinks, roots, check)

    check.expect(len(rows) == len(args.corners) * len(CLOCKS), f"{len(rows)} table rows")
    result = table(rows)
    with open(os.path.join(args.work, "clock_insertion.rst"), "w") as handle:
        handle.write(result)
    print(result, end="")
    if check:
        print(f"{len(check)} failures")
        return 1
    print("insertion measured")
    return 0


if __name__ == "__main__":
    sys.exit(main())
