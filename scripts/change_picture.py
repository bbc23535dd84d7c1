#!/usr/bin/env python3
"""Picture of a metal-only change: for each window, the cells, the clock wires and the changed nets' wires of
the final layout, and where the changed nets ran before."""

import argparse
import sys

import numpy

import def_geometry as geometry
from png_palette import write_png

PALETTE = [(0, 0, 0), (55, 55, 65), (90, 90, 150), (200, 60, 60), (60, 200, 90), (240, 200, 40),
           (120, 120, 120)]
BACKGROUND, CELL, CLOCK, OLD, METAL2, METAL3, OTHER = range(7)
COLOURS = {"Metal2": METAL2, "Metal3": METAL3}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--old-wires", required=True, help="old_wires.tsv of the patch stage")
    parser.add_argument("--window", nargs=4, type=float, action="append", required=True,
                        metavar=("X0", "Y0", "X1", "Y1"), help="window in microns; windows stand side by side")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a micron")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    tech_lef, cell_lefs = geometry.default_lefs()
    try:
        layout = geometry.Def(args.def_file)
        tech = geometry.Tech(tech_lef)
        shapes = geometry.Shapes(tech, layout)
        cells = geometry.Cells(cell_lefs)
    except geometry.GeometryError as error:
        sys.exit(f"FAIL {error}")
    components = geometry.Components(layout, cells)
    nets = [line.strip() for line in open(args.nets) if line.strip()]
    missing = [name for name in nets if name not in layout.nets]
    if missing:
        sys.exit(f"FAIL nets not in {args.def_file}: {' '.join(missing)}")
    old = []
    with open(args.old_wires) as handle:
        handle.readline()
        for line in handle:
            name, layer, *box = line.rstrip("\n").split("\t")
            old.append((layer, tuple(int(value) for value in box)))

    panels = []
    for x0, y0, x1, y1 in args.window:
        window = tuple(int(value * 1000) for value in (x0, y0, x1, y1))
        width, height = int((x1 - x0) * args.scale), int((y1 - y0) * args.scale)
        image = numpy.full((height, width), BACKGROUND, dtype=numpy.uint8)

        def paint(rect, colour):
            if not geometry.touch(rect, window):
                return
            left = max(0, int((rect[0] - window[0]) / 1000 * args.scale))
            right = min(width, max(left + 1, int((rect[2] - window[0]) / 1000 * args.scale)))
            top = max(0, int((window[3] - rect[3]) / 1000 * args.scale))
            bottom = min(height, max(top + 1, int((window[3] - rect[1]) / 1000 * args.scale)))
            image[top:bottom, left:right] = colour

        for instance, (cell, origin, orientation) in components.place.items():
            size = cells.size.get(cell)
            if size is None:
                continue
            box = geometry.place((0, 0, size[0], size[1]), origin, orientation, size)
            if geometry.touch(box, window):
                paint((box[0] + 60, box[1] + 60, box[2] - 60, box[3] - 60), CELL)
        for name in layout.nets:
            lines = layout.net_text(name)
            _, rule, use = geometry.net_header(lines)
            if use != "CLOCK":
                continue
            for _, element in shapes.regular(name, geometry.wiring_lines(lines), rule):
                for layer, rect in element:
                    paint(rect, CLOCK)
        for layer, rect in old:
            paint(rect, OLD)
        for name in nets:
            lines = layout.net_text(name)
            _, rule, _ = geometry.net_header(lines)
            for _, element in shapes.regular(name, geometry.wiring_lines(lines), rule):
                for layer, rect in element:
                    paint(rect, COLOURS.get(layer, OTHER))
        panels.append(image)

    gap = numpy.full((max(panel.shape[0] for panel in panels), 6), OTHER, dtype=numpy.uint8)
    rows = max(panel.shape[0] for panel in panels)
    padded = [numpy.pad(panel, ((0, rows - panel.shape[0]), (0, 0)), constant_values=BACKGROUND) for panel in panels]
    joined = padded[0]
    for panel in padded[1:]:
        joined = numpy.concatenate([joined, gap, panel], axis=1)
    write_png(args.output, joined, numpy.array(PALETTE, dtype=numpy.uint8))
    print(f"wrote {args.output}: {joined.shape[1]} x {joined.shape[0]} pixels, {len(panels)} windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
