#!/usr/bin/env python3
"""Compare two GDS files layer by layer and fail where a layer below Metal1 differs."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
LABEL = "label"


class CheckError(Exception):
    pass


def kit_layers():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"can't read the layer table {path}: {error}")

    names = {}
    source = re.compile(r"^(\d+)/(\d+)(@\d+)?$")
    for entry in tree.getroot().iter("properties"):
        name = entry.findtext("name")
        text = entry.findtext("source")
        if text is None and entry.find("group-members") is not None:
            continue
        match = source.match((text or "").strip())
        if not name or not match:
            raise CheckError(f"unexpected entry in {path}: name {name!r}, source {text!r}")
        key = (int(match.group(1)), int(match.group(2)))
        if key in names and names[key] != name:
            raise CheckError(f"{key[0]}/{key[1]} has two names in {path}: {names[key]} and {name}")
        names[key] = name

    # metal and via numbers, every datatype
    metal = {layer for (layer, _), name in names.items() if name.split(".")[0] in METAL_LAYERS}
    other = {layer for (layer, _), name in names.items() if name.split(".")[0] not in METAL_LAYERS}
    found = {name.split(".")[0] for name in names.values()}
    if not set(METAL_LAYERS) <= found:
        raise CheckError(f"{path} lacks {sorted(set(METAL_LAYERS) - found)}")
    if metal & other:
        raise CheckError(f"layer numbers {sorted(metal & other)} name both metal and other layers in {path}")
    return names, metal


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckError(f"can't read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")

    # a cell that is referenced but never defined reads as empty and would hide its contents
    ghosts = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()]
    if ghosts:
        raise CheckError(f"{path} references cells that it does not define: {' '.join(sorted(ghosts))}")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key in layers:
            raise CheckError(f"{path} holds {key[0]}/{key[1]} twice")
        layers[key] = index
    return layout, top, layers, others


def region(top, index, store, flags):
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = flags
    return db.Region(shapes, store)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--revised", required=True)
    parser.add_argument("--top", default="gbb")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        report = open(args.report, "w")
    except OSError as error:
        print(f"FAIL: can't write {args.report}: {error}", file=sys.stderr)
        return 2

    start = time.monotonic()
    lines = [f"reference {args.reference}", f"revised   {args.revised}", f"top cell  {args.top}", ""]
    try:
        status, body = compare(args)
    except CheckError as error:
        status, body = 2, [f"FAIL: the comparison could not run: {error}"]
    except Exception as error:
        status, body = 2, [f"FAIL: the comparison stopped on {type(error).__name__}: {error}"]
    lines += body
    lines.append(f"elapsed {time.monotonic() - start:.1f} s at {args.threads} threads")

    text = "\n".join(lines) + "\n"
    with report:
        report.write(text)
    print(text, end="")
    return status


def compare(args):
    if args.threads < 1:
        raise CheckError("--threads must be at least 1")
    names, metal = kit_layers()
    reference, reference_top, reference_layers, reference_others = read(args.reference, args.top)
    revised, revised_top, revised_layers, revised_others = read(args.revised, args.top)
    if abs(reference.dbu - revised.dbu) > 1e-12:
        raise CheckError(f"database units differ: {reference.dbu} and {revised.dbu} um")
    area_scale = reference.dbu ** 2

    # polygons and labels go to separate stores, because the label store turns every text into a small box
    # that carries its string, so that a renamed label differs even where it keeps its place
    shape_store = db.DeepShapeStore()
    shape_store.threads = args.threads
    label_store = db.DeepShapeStore()
    label_store.threads = args.threads
    label_store.text_enlargement = 1
    label_store.text_property_name = LABEL
    polygon_flags = db.Shapes.SAll & ~db.Shapes.STexts
    same_label = db.Region.SamePropertiesConstraint

    header = ("layer", "name", "class", "shapes ref", "shapes rev", "xor polygons", "xor area um2",
              "labels ref", "labels rev", "label diffs")
    rows = []
    differing = {"metal": [], "front-end": []}
    for key in sorted(set(reference_layers) | set(revised_layers)):
        name = names.get(key, "unnamed")
        layer_class = "metal" if key[0] in metal else "front-end"
        reference_index = reference_layers.get(key)
        revised_index = revised_layers.get(key)

        # polygons
        reference_shapes = region(reference_top, reference_index, shape_store, polygon_flags)
        revised_shapes = region(revised_top, revised_index, shape_store, polygon_flags)
        difference = reference_shapes ^ revised_shapes
        polygon_count = difference.count()
        area = difference.area() * area_scale

        # labels
        reference_labels = region(reference_top, reference_index, label_store, db.Shapes.STexts)
        revised_labels = region(revised_top, revised_index, label_store, db.Shapes.STexts)
        unmatched = (reference_labels.not_(revised_labels, same_label)
                     + revised_labels.not_(reference_labels, same_label))
        label_count = unmatched.count()

        # a duplicated label leaves no unmatched box, so a count mismatch also counts as a difference
        label_totals = (reference_labels.count(), revised_labels.count())
        if polygon_count or label_count or label_totals[0] != label_totals[1]:
            differing[layer_class].append(f"{name} ({key[0]}/{key[1]})")
        rows.append((f"{key[0]}/{key[1]}", name, layer_class, str(reference_shapes.count()),
                     str(revised_shapes.count()), str(polygon_count), f"{area:.4f}", str(label_totals[0]),
                     str(label_totals[1]), str(label_count)))

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    body = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    body.append("")
    for path, others in ((args.reference, reference_others), (args.revised, revised_others)):
        if others:
            body.append(f"note: {path} has top cells outside {args.top}, not compared: {' '.join(others)}")
    body.append("metal and via layers that differ: " + (", ".join(differing["metal"]) or "none"))
    body.append("front-end layers that differ: " + (", ".join(differing["front-end"]) or "none"))
    if differing["front-end"]:
        body.append("FAIL: layers below Metal1 differ")
        return 1, body
    body.append("PASS: every layer below Metal1 is identical")
    return 0, body


if __name__ == "__main__":
    sys.exit(main())
