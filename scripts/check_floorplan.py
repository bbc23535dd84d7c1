#!/usr/bin/env python3
"""Hold the layout of gbb to its floorplan and scan targets."""

import argparse
import csv
import os
import re
import sys

ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

PIN_EDGES = [
    (r"fe_", "west"),
    (r"gap_", "north"),
    (r"reg_|irq$|epoch$", "east"),
    (r"clk$|rst_n$|scan_|test_mode$", "south"),
]

TOLERANCE_UM = 0.01


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] in (["MACRO"], ["SITE"]):
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


class Layout:
    def __init__(self, path, sizes):
        with open(path) as handle:
            text = handle.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.dbu for v in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = tuple(die)
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                 text, re.M):
            site, x, y, _, count_x, count_y, step_x, _ = match.groups()
            width, height = sizes[site]
            x0, y0 = float(x) / self.dbu, float(y) / self.dbu
            self.rows.append((x0, y0, x0 + int(count_x) * float(step_x) / self.dbu, y0 + height * int(count_y)))
        self.macros = {}
        self.cell_area = 0.0
        self.macro_area = 0.0
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
            name, master, rest = match.groups()
            width, height = sizes[master]
            if master.startswith("RM_"):
                self.macro_area += width * height
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
                if place is None:
                    self.macros[self.wrapper(name)] = None
                    continue
                x, y = float(place.group(1)) / self.dbu, float(place.group(2)) / self.dbu
                self.macros[self.wrapper(name)] = {
                    "box": (x, y, x + width, y + height),
                    "orient": ORIENTATIONS.get(place.group(3), place.group(3)),
                    "raw": (int(place.group(1)), int(place.group(2))),
                }
            else:
                self.cell_area += width * height
        self.blockages = []
        section = re.search(r"\nBLOCKAGES \d+ ;(.*?)END BLOCKAGES", text, re.S)
        if section:
            for block in re.findall(r"- PLACEMENT(.*?);", section.group(1), re.S):
                if "PARTIAL" in block or "SOFT" in block:
                    continue
                for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
                    self.blockages.append(tuple(float(v) / self.dbu for v in rect))
        self.pins = {}
        pins = text[text.index("\nPINS"):text.index("END PINS")]
        for block in re.findall(r"^\s*- (.*?);", pins, re.M | re.S):
            name = block.split()[0]
            if "USE POWER" in block or "USE GROUND" in block or "+ SPECIAL" in block:
                continue
            layer = re.search(r"LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            self.pins[name] = (layer.group(1) if layer else None,
                               None if place is None else (float(place.group(1)) / self.dbu,
                                                           float(place.group(2)) / self.dbu))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", text[text.find("\nSPECIALNETS"):]))
        core_rows = self.rows or [(0, 0, 0, 0)]
        self.core = (min(r[0] for r in core_rows), min(r[1] for r in core_rows),
                     max(r[2] for r in core_rows), max(r[3] for r in core_rows))

    @staticmethod
    def wrapper(name):
        return re.split(r"[./]", name.replace("\\", ""))[0]


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            self.failures += 1


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_floorplan(check, layout, settings, core_box):
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    utilization = (layout.cell_area + layout.macro_area) / core_area
    target = float(settings["target_utilization"])
    check.expect(abs(utilization - target) <= 0.01,
                 f"utilization {100 * utilization:.2f}% at the floorplan, target {100 * target:.0f}% within 1 point")
    width, height = core_box[2] - core_box[0], core_box[3] - core_box[1]
    check.expect(abs(width / height - 1.5) < 0.01, f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")


def check_macros(check, layout, settings, core_box, variant):
    pairs = 4 if variant == "base" else 1
    names = [f"snap_ram{i}" for i in range(2 * pairs)] + ["state_ram0", "state_ram1"] + [f"dump_ram{i}" for i in range(3)]
    for name in names:
        check.expect(layout.macros.get(name) is not None, f"{name} is placed")
    if any(layout.macros.get(name) is None for name in names):
        return
    for name in names:
        macro = layout.macros[name]
        check.expect(macro["orient"] in ("R0", "MX"), f"{name} orientation {macro['orient']}")
        on_grid = macro["raw"][0] % 5 == 0 and macro["raw"][1] % 5 == 0
        box = macro["box"]
        inside = (box[0] >= core_box[0] - TOLERANCE_UM and box[1] >= core_box[1] - TOLERANCE_UM and
                  box[2] <= core_box[2] + TOLERANCE_UM and box[3] <= core_box[3] + TOLERANCE_UM)
        check.expect(on_grid and inside, f"{name} on the manufacturing grid and inside the core")
        for other in names:
            if other > name and overlap(box, layout.macros[other]["box"]):
                check.expect(False, f"{name} overlaps {other}")

    def facing(lower, upper, width):
        low, high = layout.macros[lower], layout.macros[upper]
        channel = high["box"][1] - low["box"][3]
        check.expect(low["orient"] == "MX" and high["orient"] == "R0",
                     f"{lower} MX below {upper} R0, pins facing")
        check.expect(abs(channel - width) <= TOLERANCE_UM and abs(low["box"][0] - high["box"][0]) <= TOLERANCE_UM,
                     f"channel {lower}/{upper} {channel:.2f} um, planned {width:.0f} um")
        return (low["box"][0], low["box"][3], low["box"][2], high["box"][1])

    channels = []
    for pair in range(pairs):
        channels.append(facing(f"snap_ram{2 * pair}", f"snap_ram{2 * pair + 1}", float(settings["snap_channel"])))
    channels.append(facing("state_ram1", "state_ram0", float(settings["state_channel"])))
    channels.append(facing("dump_ram2", "dump_ram1", float(settings["dump_channel"])))

    west = [layout.macros[f"snap_ram{i}"]["box"] for i in range(2 * pairs)]
    check.expect(all(abs(box[0] - core_box[0]) <= TOLERANCE_UM for box in west),
                 "snapshot column against the west edge of the core")
    if variant == "compact":
        middle = (west[0][1] + west[1][3]) / 2.0
        centre = (core_box[1] + core_box[3]) / 2.0
        check.expect(abs(middle - centre) <= float(settings["row_height"]),
                     f"snapshot pair centred at y {middle:.2f} um, core centre {centre:.2f} um")
    state = layout.macros["state_ram0"]["box"]
    check.expect(abs(state[3] - core_box[3]) <= TOLERANCE_UM, "state pair at the north edge of the core")
    dump0 = layout.macros["dump_ram0"]
    check.expect(dump0["orient"] == "MX" and dump0["box"][1] > layout.macros["dump_ram1"]["box"][3],
                 "dump_ram0 MX above the dump pair, pins up")
    dumps = [layout.macros[f"dump_ram{i}"]["box"] for i in range(3)]
    check.expect(all(abs(box[0] - state[0]) <= TOLERANCE_UM for box in dumps),
                 "dump macros against the west side of the east column")
    strip = core_box[2] - max(box[2] for box in dumps)
    check.expect(strip >= 81.0, f"east strip beside the dump macros {strip:.2f} um, at least 81 um")

    pin_side_halo = float(settings["pin_side_halo"])
    for box in channels:
        rows = [row for row in layout.rows if overlap(row, box)]
        if rows:
            halo_low = min(row[1] for row in rows) - box[1]
            halo_high = box[3] - max(row[3] for row in rows)
        else:
            halo_low = halo_high = box[3] - box[1]
        width = box[3] - box[1]
        worst = max(halo_low, halo_high)
        check.expect(worst <= pin_side_halo + 3.78 and worst < width / 2,
                     f"pin-side keep-out {worst:.2f} um in the {width:.0f} um channel at y {box[1]:.1f}")
        blocked = [b for b in layout.blockages if overlap(b, box)]
        check.expect(not blocked, f"no hard blockage in the channel at y {box[1]:.1f}")
    macro_boxes = [m["box"] for m in layout.macros.values()]
    stray = [row for row in layout.rows if any(overlap(row, box) for box in macro_boxes)]
    check.expect(not stray, f"no placement row under a macro ({len(stray)} found)")


def check_pins(check, layout):
    x0, y0, x1, y1 = layout.die
    for name, (layer, place) in sorted(layout.pins.items()):
        if place is None:
            check.expect(False, f"pin {name} is placed")
            continue
        x, y = place
        edge = {abs(x - x0) <= 1.0: "west", abs(x - x1) <= 1.0: "east",
                abs(y - y0) <= 1.0: "south", abs(y - y1) <= 1.0: "north"}.get(True)
        bare = re.sub(r"\[\d+\]$", "", name)
        wanted = next((side for pattern, side in PIN_EDGES if re.match(pattern, bare)), None)
        if wanted is None:
            check.expect(False, f"pin {name} has no planned edge")
        elif edge != wanted:
            check.expect(False, f"pin {name} on the {edge} edge, planned {wanted}")
    check.expect(True, f"{len(layout.pins)} signal pins checked against their edges")


def check_layers(check, layout, settings, pdn_script):
    check.expect(settings.get("signal_layers") == "Metal1-Metal5",
                 f"signal layers {settings.get('signal_layers')}, planned Metal1-Metal5")
    levels = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    high = [name for name, (layer, _) in layout.pins.items() if layer in levels[5:]]
    check.expect(not high, f"signal pins above Metal5: {len(high)}")
    check.expect("TopMetal2" not in layout.special_layers, "no supply wires on TopMetal2")
    with open(pdn_script) as handle:
        pdn_text = handle.read()
    check.expect("TopMetal2" not in pdn_text, "power grid script leaves TopMetal2 alone")


def check_chains(check, path):
    if not os.path.exists(path):
        check.expect(False, f"scan chain report {path} exists")
        return
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append((row["clock"], row["instance"]))
    check.expect(sorted(chains) == list(range(8)), f"{len(chains)} scan chains, planned 8")
    clocks = {}
    for chain, flops in chains.items():
        names = {clock for clock, _ in flops}
        check.expect(len(names) == 1, f"chain {chain} on one clock ({', '.join(sorted(names))}), {len(flops)} flops")
        clocks.setdefault(next(iter(names)), []).append(len(flops))
    core = clocks.get("core_clk", [])
    check.expect(len(core) == 7 and max(core) - min(core) <= 1,
                 f"seven balanced core_clk chains, lengths {sorted(core)}")
    check.expect(len(clocks.get("port_clk", [])) == 1, "one port_clk chain")
    flops = [name for chain in chains.values() for _, name in chain]
    check.expect(len(flops) == len(set(flops)), f"{len(flops)} flops, each in one chain")


def check_read_registers(check, path, channel, pair):
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(
        r"^\s*- u_capture\.read_reg\S* \S+ .*?PLACED \( (-?\d+) (-?\d+) \)", text, re.M | re.S)]
    check.expect(len(places) == 128, f"{len(places)} read register bits placed, 128 planned")
    x0, y0, x1, y1 = channel
    low, high = pair
    inside = sum(1 for x, y in places if x0 <= x <= x1 and y0 <= y <= y1)
    mouth = sum(1 for x, y in places if x1 < x <= x1 + 200.0 and low <= y <= high)
    check.expect(inside + mouth == len(places),
                 f"read registers in the snapshot channel ({inside}) or within 200 um of its mouth beside the "
                 f"pair ({mouth}) of {len(places)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF written by the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF written by the placement stage")
    parser.add_argument("--chains", required=True, help="scan chain report of the stitch step")
    parser.add_argument("--settings", action="append", help="flow settings, later files overriding earlier ones")
    parser.add_argument("--variant", choices=["base", "compact"], default="base")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sizes = read_lef_sizes([
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
    ])
    settings = {}
    for path in args.settings or ["flow/settings.tcl"]:
        settings.update(read_settings(path))
    check = Check()

    floorplan = Layout(args.floorplan, sizes)
    placed = Layout(args.placed, sizes)
    margin_x, margin_y = float(settings["core_margin_x"]), float(settings["core_margin_y"])
    core_box = (floorplan.die[0] + margin_x, floorplan.die[1] + margin_y,
                floorplan.die[2] - margin_x, floorplan.die[3] - margin_y)
    check.expect(placed.die == floorplan.die, "placed die equals the floorplan's")
    check_floorplan(check, floorplan, settings, core_box)
    check_macros(check, placed, settings, core_box, args.variant)
    if args.variant == "compact" and placed.macros.get("snap_ram0") and placed.macros.get("snap_ram1"):
        low, high = placed.macros["snap_ram0"]["box"], placed.macros["snap_ram1"]["box"]
        check_read_registers(check, args.placed, (low[0], low[3], low[2], high[1]), (low[1], high[3]))
    check_pins(check, placed)
    check_layers(check, placed, settings, args.pdn)
    check_chains(check, args.chains)

    print(f"{check.failures} failures" if check.failures else "floorplan check passed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
