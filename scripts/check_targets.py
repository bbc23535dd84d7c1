#!/usr/bin/env python3
"""Hold a routed layout of gbb to the floorplan, clock and channel targets that sign-off does not measure."""

import argparse
import os
import re
import subprocess
import sys
import time

from check_floorplan import PIN_EDGES, read_lef_sizes, read_settings

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ["slow", "fast"]
CHANNEL_SHARE = 0.75
SAMPLE_STEP_UM = 1.0
HORIZONTAL = ("Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
STATEMENT = re.compile(r"^\s*(?:\+ ROUTED|NEW) (\S+)(?: TAPER| TAPERRULE \S+)?(?: STYLE \d+)? (.*?)\s*;?\s*$")


class Failures(list):
    def expect(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            self.append(text)


def read_def(path, sizes):
    """Die, rows, components, pins and the signal wires on Metal2 to Metal5 of a routed DEF."""
    layout = {"rows": [], "cells": [], "macros": {}, "pins": {}, "wires": {}, "unparsed": []}
    section = None
    pending = ""
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = tuple(float(v) / layout["dbu"] for v in
                                          re.findall(r"-?\d+", line))
                elif words[0] == "ROW":
                    height = sizes[words[2]][1]
                    x, y = float(words[3]) / layout["dbu"], float(words[4]) / layout["dbu"]
                    step = float(words[11]) / layout["dbu"]
                    layout["rows"].append((x, y, x + int(words[7]) * step, y + height))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section in ("COMPONENTS", "PINS"):
                pending += line
                if not line.rstrip().endswith(";"):
                    continue
                record, pending = pending, ""
                if section == "COMPONENTS":
                    match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", record, re.S)
                    if match is None:
                        layout["unparsed"].append(f"{path}:{number}: component without a place")
                        continue
                    name, master, x, y, orient = match.groups()
                    if master not in sizes:
                        layout["unparsed"].append(f"{path}:{number}: no LEF size for {master}")
                        continue
                    width, height = sizes[master]
                    x, y = float(x) / layout["dbu"], float(y) / layout["dbu"]
                    if master.startswith("RM_"):
                        layout["macros"][re.split(r"[./]", name)[0]] = (x, y, x + width, y + height)
                    else:
                        layout["cells"].append((master, width * height))
                else:
                    name = record.split()[1]
                    if "+ SPECIAL" in record:
                        continue
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
                    layout["pins"][name] = None if place is None else (
                        float(place.group(1)) / layout["dbu"], float(place.group(2)) / layout["dbu"])
                continue
            if section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    continue
                if words[0] not in ("+", "NEW") or (words[0] == "+" and words[1] != "ROUTED"):
                    continue
                match = STATEMENT.match(line)
                if match is None:
                    layout["unparsed"].append(f"{path}:{number}: {line.strip()}")
                    continue
                layer, rest = match.groups()
                if layer not in HORIZONTAL + VERTICAL:
                    continue
                points = POINT.findall(rest)
                if not points:
                    layout["unparsed"].append(f"{path}:{number}: {line.strip()}")
                    continue
                tail = POINT.sub("", rest).split()
                if len(points) > 2 or (len(points) == 2 and tail) or (len(points) == 1 and not (len(tail) == 1 or (len(tail) == 7 and tail[0] == "RECT"))):
                    layout["unparsed"].append(f"{path}:{number}: {line.strip()}")
                    continue
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    layout["wires"].setdefault(layer, []).append(
                        tuple(float(v) / layout["dbu"] for v in (x0, y0, x1, y1)))
    if section is not None:
        layout["unparsed"].append(f"{path}: section {section} not closed")
    return layout


def channel_use(wires, box, layers, along_x):
    """Average and peak number of wires on each layer across the box, sampled every micron along it."""
    x0, y0, x1, y1 = box
    start, end = (x0, x1) if along_x else (y0, y1)
    samples = max(1, int((end - start) / SAMPLE_STEP_UM))
    result = {}
    for layer in layers:
        counts = [0] * samples
        length = 0.0
        for ax, ay, bx, by in wires.get(layer, []):
            if along_x:
                if ay != by or not (y0 <= ay <= y1):
                    continue
                low, high = max(min(ax, bx), x0), min(max(ax, bx), x1)
            else:
                if ax != bx or not (x0 <= ax <= x1):
                    continue
                low, high = max(min(ay, by), y0), min(max(ay, by), y1)
            if high <= low:
                continue
            length += high - low
            first = max(0, int((low - start) / SAMPLE_STEP_UM + 0.5))
            last = min(samples - 1, int((high - start) / SAMPLE_STEP_UM - 0.5))
            for index in range(first, last + 1):
                counts[index] += 1
        peak = max(counts)
        result[layer] = (length / (end - start), peak, start + counts.index(peak) * SAMPLE_STEP_UM)
    return result


def run_clock_corner(corner, args, work):
    log = os.path.join(work, f"clock_{corner}.log")
    environment = dict(os.environ, CORNER=corner, LAYOUT_DEF=os.path.abspath(args.layout),
                       SPEF=os.path.abspath(args.spef), RESULTS=work, THREADS=str(args.threads),
                       SDC_FUNC=os.path.abspath(args.sdc))
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            code = subprocess.run([args.openroad, "-no_init", "-exit", os.path.join(ROOT, "scripts", "clock_targets.tcl")],
                                  cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(log, errors="replace") as handle:
        text = handle.read()
    return code, text, time.monotonic() - start, log


def check_clocks(check, args, work):
    for corner in CORNERS:
        code, text, seconds, log = run_clock_corner(corner, args, work)
        print(f"info  clock tree at the {corner} corner read in {seconds:.0f} s, log {log}")
        check.expect(code == 0 and f"CLOCK DONE {corner}" in text,
                     f"clock session at the {corner} corner ended cleanly (exit {code})")
        for line in re.findall(r"^CLOCK \S+ \S+ period .*$", text, re.M):
            words = line.split()
            clock = words[2]
            values = dict(zip(words[3::2], words[4::2]))
            ns = {key: float(value) for key, value in values.items() if re.match(r"-?\d", value)}
            print(f"info  {corner} {clock}: {int(ns['registers'])} registers, insertion {ns['insertion_min']:.3f} to "
                  f"{ns['insertion_max']:.3f} ns, skew {1000 * ns['skew']:.0f} ps, mean {ns['mean']:.3f} ns")
            check.expect(ns["port_registers"] > 0 and ns["port_worst"] <= ns["port_limit"],
                         f"{corner} {clock}: {int(ns['port_registers'])} port registers within "
                         f"{1000 * ns['port_worst']:.0f} ps of the mean, limit {1000 * ns['port_limit']:.0f} ps "
                         f"({values['port_pin']})")
            check.expect(ns["macro_worst"] <= ns["macro_limit"],
                         f"{corner} {clock}: {int(ns['macro_pins'])} macro clock pins within "
                         f"{1000 * ns['macro_worst']:.0f} ps of the mean, limit {1000 * ns['macro_limit']:.0f} ps "
                         f"({values['macro_pin']})")
        clocks = set(re.findall(r"^CLOCK \S+ (\S+) period", text, re.M))
        check.expect(clocks == {"core_clk", "port_clk"}, f"{corner}: figures for core_clk and port_clk")


def clock_slew_limit(paths):
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if re.match(r"\s*set_max_transition\b.*-clock_path", line):
                    return line.strip()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "gbb_func.sdc"))
    parser.add_argument("--settings", action="append", help="flow settings, later files overriding earlier ones")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=1200)
    args = parser.parse_args()

    check = Failures()
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
            os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")]
    args.settings = args.settings or [os.path.join(ROOT, "flow", "settings.tcl")]
    absent = [path for path in [args.layout, args.spef, args.sdc] + args.settings + lefs if not os.path.isfile(path)]
    if absent:
        for path in absent:
            check.expect(False, f"input {path} exists")
        print(f"{len(check)} failures")
        return 1
    os.makedirs(args.work, exist_ok=True)
    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    sizes = read_lef_sizes(lefs)

    start = time.monotonic()
    layout = read_def(args.layout, sizes)
    print(f"info  {args.layout} read in {time.monotonic() - start:.0f} s")
    check.expect(not layout["unparsed"], f"every line of the DEF parsed ({len(layout['unparsed'])} not)")
    for line in layout["unparsed"][:5]:
        print("      " + line)
    check.expect("die" in layout and layout["rows"] and layout["cells"] and layout["macros"],
                 "die, rows, cells and macros found")
    if len(check):
        print(f"{len(check)} failures")
        return 1

    # utilization and density
    die = layout["die"]
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = [(master, area) for master, area in layout["cells"]
             if not master.startswith(("sg13g2_fill", "sg13g2_decap"))]
    cell_area = sum(area for _, area in cells)
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in layout["macros"].values())
    row_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in layout["rows"])
    utilization = (cell_area + macro_area) / core_area
    density = cell_area / row_area
    print(f"info  {len(cells)} cells {cell_area:.0f} um2, {len(layout['macros'])} macros {macro_area:.0f} um2, "
          f"core {core_area:.0f} um2, rows {row_area:.0f} um2")
    # the outline is fixed, so cells added by the flow raise utilization; a lower figure means a grown outline
    start_utilization = float(settings["target_utilization"])
    check.expect(utilization >= start_utilization - 0.01,
                 f"utilization {100 * utilization:.2f}% (cells and macros over the core), "
                 f"at least the outline's {100 * start_utilization:.0f}% less one point")
    place_density = float(settings["place_density"])
    check.expect(density <= place_density,
                 f"cell density outside the macros {100 * density:.2f}% of the rows, "
                 f"at most the placement density {100 * place_density:.0f}%")

    # pin sides
    x0, y0, x1, y1 = die
    wrong = []
    for name, place in sorted(layout["pins"].items()):
        bare = re.sub(r"\[\d+\]$", "", name.replace("\\", ""))
        wanted = next((side for pattern, side in PIN_EDGES if re.match(pattern, bare)), None)
        edge = None
        if place is not None:
            x, y = place
            edge = {abs(x - x0) <= 1.0: "west", abs(x - x1) <= 1.0: "east",
                    abs(y - y0) <= 1.0: "south", abs(y - y1) <= 1.0: "north"}.get(True)
        if wanted is None or edge != wanted:
            wrong.append(f"{name} on {edge}, planned {wanted}")
    check.expect(len(layout["pins"]) > 0 and not wrong,
                 f"{len(layout['pins'])} signal pins on their planned edges" + (f": {', '.join(wrong[:5])}" if wrong else ""))

    # routing use of the pin channels
    macros = layout["macros"]
    snapshot_pairs = len([name for name in macros if name.startswith("snap_ram")]) // 2
    pairs = [(f"snapshot channel {p}", f"snap_ram{2 * p}", f"snap_ram{2 * p + 1}") for p in range(snapshot_pairs)]
    pairs += [("state channel", "state_ram1", "state_ram0"), ("dump channel", "dump_ram2", "dump_ram1")]
    regions = []
    for label, lower, upper in pairs:
        if lower not in macros or upper not in macros:
            check.expect(False, f"{label}: macros {lower} and {upper} placed")
            continue
        low, high = macros[lower], macros[upper]
        regions.append((label, (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1]), HORIZONTAL, True))
    dumps = [macros.get(f"dump_ram{i}") for i in range(3)]
    if all(dumps):
        strip = (max(b[2] for b in dumps), min(b[1] for b in dumps), core[2], max(b[3] for b in dumps))
        regions.append(("east strip", strip, VERTICAL, False))
    pitches = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
    for label, box, layers, along_x in regions:
        width = (box[3] - box[1]) if along_x else (box[2] - box[0])
        use = channel_use(layout["wires"], box, layers, along_x)
        parts = []
        ok = width > 0
        for layer in layers:
            average, peak, where = use[layer]
            limit = CHANNEL_SHARE * int(width / pitches[layer] + 1e-6)
            parts.append(f"{layer} peak {peak} at {'x' if along_x else 'y'} {where:.0f} um, "
                         f"average {average:.0f}, of {limit:.0f}")
            ok = ok and peak <= limit
        check.expect(ok, f"{label} {width:.1f} um wide: " + ", ".join(parts))

    # clock slew, when the constraints set a limit on clock paths
    sdc_files = [os.path.join(ROOT, "constraints", name) for name in sorted(os.listdir(os.path.join(ROOT, "constraints")))
                 if name.endswith(".sdc")]
    limit = clock_slew_limit(sdc_files)
    if limit is None:
        print("skip  clock-pin slew: no set_max_transition -clock_path in constraints/, so there is no limit to hold")
    else:
        check.expect(False, f"clock-pin slew against '{limit}' is not measured by this script")

    check_clocks(check, args, args.work)
    print(f"{len(check)} failures" if check else "targets met")
    return 1 if check else 0


if __name__ == "__main__":
    sys.exit(main())
