#!/usr/bin/env python3
"""Lowest and highest density of each filled layer over the 800 um windows of a block's GDS.

Windows are 800 x 800 um at a 400 um step from the lower left corner, with one more column and row
flush with the right and top edges where the step leaves a strip, as the kit's density deck places
them. A layer counts its drawing and filler data types merged.

    density_windows.py [--jobs N] GDS [GDS ...]
"""

import argparse
import multiprocessing
import sys

import klayout.db as db

LAYERS = {"Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
WINDOW_UM = 800.0
STEP_UM = 400.0


def origins(low, high):
    if high - low <= WINDOW_UM:
        return [low]
    starts = []
    position = low
    while position + WINDOW_UM <= high + 1e-6:
        starts.append(position)
        position += STEP_UM
    if starts[-1] + WINDOW_UM < high - 1e-6:
        starts.append(high - WINDOW_UM)
    return starts


def windows(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = top.dbbox()
    dbu = layout.dbu
    results = {}
    for name, number in LAYERS.items():
        region = db.Region()
        for datatype in (0, 22):
            index = layout.find_layer(number, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            raise SystemExit(f"{path}: no shapes on {name}")
        region.merge()
        values = []
        for x in origins(box.left, box.right):
            for y in origins(box.bottom, box.top):
                x1, y1 = min(x + WINDOW_UM, box.right), min(y + WINDOW_UM, box.top)
                area = region.area(db.Box(round(x / dbu), round(y / dbu), round(x1 / dbu), round(y1 / dbu))) * dbu * dbu
                values.append((100.0 * area / ((x1 - x) * (y1 - y)), x, y))
        results[name] = (min(values), max(values), len(values))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", nargs="+")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(windows, args.gds)
    print("gds  layer  windows  lowest %  at (um)  highest %  at (um)")
    for path, layers in zip(args.gds, results):
        for name, (low, high, count) in layers.items():
            print(f"{path}  {name}  {count}  {low[0]:.2f}  ({low[1]:.0f},{low[2]:.0f})  "
                  f"{high[0]:.2f}  ({high[1]:.0f},{high[2]:.0f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
