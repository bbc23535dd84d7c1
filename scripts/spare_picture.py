#!/usr/bin/env python3
"""Picture of where the spare cells lie: die, macros, the density of the other cells, and each spare."""

import argparse
import re
import sys

import numpy

from png_palette import write_png

BACKGROUND = (0, 0, 0)
MACRO = (70, 70, 110)
CELLS = (150, 150, 150)
SPARE = (230, 40, 40)
DENSE = (250, 200, 40)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spares", required=True, help="spares.tsv")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = {}
    for path in args.macro_lef:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))

    die = None
    macros = []
    cells = []
    with open(args.def_file) as handle:
        for line in handle:
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                die = [int(value) / 1000 for value in match.groups()]
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", line)
            if match:
                name, master = match.group(1), match.group(2)
                x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
                if master in sizes:
                    macros.append((x, y, *sizes[master]))
                elif not master.startswith("sg13g2_fill") and not name.startswith("spare_"):
                    cells.append((x, y))
    if die is None or not cells:
        sys.exit("FAIL no die area or no cells in the DEF")

    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
    image[:, :] = BACKGROUND

    def box(x0, y0, x1, y1, colour, fill=True):
        left, right = int(x0 * scale), max(int(x1 * scale), int(x0 * scale) + 1)
        top, bottom = height - 1 - int(y1 * scale), height - 1 - int(y0 * scale)
        if fill:
            image[max(top, 0):bottom + 1, max(left, 0):right + 1] = colour
        else:
            image[max(top, 0):bottom + 1, [max(left, 0), min(right, args.width - 1)]] = colour
            image[[max(top, 0), min(bottom, height - 1)], max(left, 0):right + 1] = colour

    for x, y, width, size in macros:
        box(x, y, x + width, y + size, MACRO)

    # cell density on a grid of 8 pixels, shaded by count
    step = 8
    counts = numpy.zeros((height // step + 1, args.width // step + 1))
    for x, y in cells:
        counts[int((die[3] - y) * scale) // step, int(x * scale) // step] += 1
    peak = counts.max()
    for row in range(counts.shape[0]):
        for column in range(counts.shape[1]):
            if counts[row, column] > 0:
                shade = 0.25 + 0.75 * counts[row, column] / peak
                image[row * step:(row + 1) * step, column * step:(column + 1) * step] = \
                    [int(channel * shade) for channel in CELLS]

    clusters = {}
    with open(args.spares) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            clusters.setdefault(row["cluster"], []).append(row)
    for rows in clusters.values():
        colour = DENSE if rows[0]["grid"] == "dense" else SPARE
        for row in rows:
            x, y = float(row["x"]), float(row["y"])
            box(x - 3, y - 3, x + 6, y + 6, colour)
    print(f"picture: {len(clusters)} clusters, {len(cells)} other cells, {len(macros)} macros")

    palette = [BACKGROUND, MACRO, SPARE, DENSE] + [tuple(int(channel * (0.25 + 0.75 * level / 11)) for channel in CELLS)
                                                   for level in range(12)]
    flat = image.reshape(-1, 3)
    colours = numpy.array(palette)
    indices = numpy.argmin(((flat[:, None, :].astype(int) - colours[None, :, :]) ** 2).sum(axis=2), axis=1)
    write_png(args.output, indices.reshape(height, args.width).astype(numpy.uint8), colours.astype(numpy.uint8))
    return 0


if __name__ == "__main__":
    sys.exit(main())
