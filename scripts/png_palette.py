#!/usr/bin/env python3
"""Writes a layout picture as an indexed PNG of at most N colours.

The layout viewer renders each picture as a binary PPM (P6, 8 bits a channel); this script reduces its
colours by median cut, weighted by how many pixels carry each colour, maps every pixel to the nearest
palette entry and writes the result as an 8-bit palette PNG. The pictures in doc/images are generated
by it from the flow's renders (make pictures), with NumPy and the standard library only.
"""

import argparse
import struct
import sys
import zlib

import numpy as np


def read_ppm(path):
    with open(path, "rb") as handle:
        data = handle.read()
    tokens = []
    position = 0
    while len(tokens) < 4:
        while position < len(data) and data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            while position < len(data) and data[position:position + 1] not in (b"\n", b"\r"):
                position += 1
            continue
        start = position
        while position < len(data) and not data[position:position + 1].isspace():
            position += 1
        if start == position:
            raise ValueError(f"{path}: the PPM header ends early")
        tokens.append(data[start:position])
    if tokens[0] != b"P6":
        raise ValueError(f"{path}: not a binary PPM (P6) file")
    try:
        width, height, maximum = (int(token) for token in tokens[1:])
    except ValueError:
        raise ValueError(f"{path}: the PPM header holds no width, height and maximum") from None
    if maximum != 255 or width <= 0 or height <= 0:
        raise ValueError(f"{path}: {width} x {height} with maximum {maximum}; only 8-bit pictures are read")
    position += 1
    size = width * height * 3
    if len(data) - position != size:
        raise ValueError(f"{path}: {len(data) - position} bytes of pixels for {width} x {height} (want {size})")
    return np.frombuffer(data, dtype=np.uint8, count=size, offset=position).reshape(height, width, 3)


def median_cut(colours, weights, count):
    """Splits the weighted colour set into at most count boxes; returns the palette and each colour's box."""
    boxes = [np.arange(len(colours))]
    while len(boxes) < count:
        scores = []
        for box in boxes:
            if len(box) < 2:
                scores.append(-1.0)
                continue
            spread = colours[box].max(axis=0).astype(float) - colours[box].min(axis=0)
            scores.append(float(spread.max()) * float(weights[box].sum()))
        chosen = int(np.argmax(scores))
        if scores[chosen] <= 0:
            break
        box = boxes.pop(chosen)
        spread = colours[box].max(axis=0).astype(int) - colours[box].min(axis=0)
        channel = int(np.argmax(spread))
        order = box[np.argsort(colours[box, channel], kind="stable")]
        cumulative = np.cumsum(weights[order])
        cut = int(np.searchsorted(cumulative, cumulative[-1] / 2.0)) + 1
        cut = min(max(cut, 1), len(order) - 1)
        boxes.extend([order[:cut], order[cut:]])
    palette = np.array([np.average(colours[box].astype(float), axis=0, weights=weights[box]) for box in boxes])
    return np.clip(np.rint(palette), 0, 255).astype(np.uint8)


def nearest(colours, palette):
    index = np.empty(len(colours), dtype=np.uint8)
    entries = palette.astype(np.int32)
    for start in range(0, len(colours), 65536):
        chunk = colours[start:start + 65536].astype(np.int32)
        distance = ((chunk[:, None, :] - entries[None, :, :]) ** 2).sum(axis=2)
        index[start:start + 65536] = distance.argmin(axis=1)
    return index


def chunk(kind, payload):
    return struct.pack(">I", len(payload)) + kind + payload + struct.pack(">I", zlib.crc32(kind + payload))


def write_png(path, indices, palette):
    height, width = indices.shape
    rows = np.concatenate([np.zeros((height, 1), dtype=np.uint8), indices], axis=1)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette.tobytes()))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("input", help="binary PPM render")
    parser.add_argument("output", help="palette PNG to write")
    parser.add_argument("--colours", type=int, default=64, help="palette size, 2 to 256")
    args = parser.parse_args()
    if not 2 <= args.colours <= 256:
        parser.error("--colours must lie between 2 and 256")
    try:
        pixels = read_ppm(args.input)
    except (OSError, ValueError) as error:
        print(f"png_palette: {error}", file=sys.stderr)
        return 1
    height, width, _ = pixels.shape
    colours, inverse, weights = np.unique(pixels.reshape(-1, 3), axis=0, return_inverse=True, return_counts=True)
    if len(colours) <= args.colours:
        palette, mapping = colours, np.arange(len(colours), dtype=np.uint8)
    else:
        palette = median_cut(colours, weights, args.colours)
        mapping = nearest(colours, palette)
    indices = mapping[inverse.reshape(-1)].reshape(height, width)
    write_png(args.output, indices, palette)
    error = np.abs(palette[indices].astype(int) - pixels.astype(int)).mean()
    print(f"png_palette: {args.output}: {width} x {height}, {len(colours)} colours to {len(palette)}, "
          f"mean channel error {error:.2f} of 255")
    return 0


if __name__ == "__main__":
    sys.exit(main())
