#!/usr/bin/env python3
"""Stream the routed DEF of gbb to GDS with the kit's cell and SRAM layouts."""

import argparse
import os
import re
import sys

import klayout.db as db

from activ_fill import add_activ_fill

TOP = "gbb"
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}
TOPMETAL2 = 134


def def_layers(path):
    """Layers used by the NETS and SPECIALNETS sections."""
    layers = {"NETS": set(), "SPECIALNETS": set()}
    section = None
    word = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)")
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 1)[0] if line.strip() else ""
            if head in layers:
                section = head
            elif head == "END" and section and line.split()[1:2] == [section]:
                section = None
            elif section:
                layers[section].update(word.findall(line))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--activ-fill", action="store_true", help="draw Activ fill outside every cell")
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    macros = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
            os.path.join(platform, "lef", macros[0] + ".lef"), os.path.join(kit, "sg13g2_sram", "lef", macros[1] + ".lef")]
    # a derivative's other macros, as its DEF names them
    with open(args.def_file) as handle:
        used = sorted(set(re.findall(r"^\s*- \S+ (RM_IHPSG13_\w+)", handle.read(), re.M)))
    for name in used:
        if name not in macros:
            macros.append(name)
            lef = os.path.join(platform, "lef", name + ".lef")
            lefs.append(lef if os.path.exists(lef) else os.path.join(kit, "sg13g2_sram", "lef", name + ".lef"))
    gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
    gds_files += [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in macros]

    # routing layers
    layers = def_layers(args.def_file)
    faults = []
    if not layers["NETS"] <= SIGNAL_LAYERS:
        faults.append(f"signal wires on {sorted(layers['NETS'] - SIGNAL_LAYERS)}")
    if not layers["SPECIALNETS"] <= SUPPLY_LAYERS:
        faults.append(f"supply wires on {sorted(layers['SPECIALNETS'] - SUPPLY_LAYERS)}")

    # the DEF, with the LEF and layer map paths given in full because the technology file counts them from
    # the DEF's folder
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"no cell {TOP} in {args.def_file}")

    # fill from the DEF goes into the top cell itself, as the decks want it
    fill = layout.cell(f"{TOP}_DEF_FILL")
    fill_shapes = 0
    if fill is not None:
        for index in layout.layer_indexes():
            fill_shapes += fill.shapes(index).size()
            top.shapes(index).insert(fill.shapes(index))
        layout.delete_cell(fill.cell_index())

    # abstract views give way to the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in gds_files:
        layout.read(path)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # layers without a stream number, such as outlines and blockages
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0:
            layout.clear_layer(index)
            layout.delete_layer(index)

    empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()
             and not layout.cell(index).name.startswith("RM_IHPSG13_")]
    empty += [name for name in used if layout.cell(name) is None or layout.cell(name).is_empty()]
    if empty:
        faults.append(f"cells without a layout: {sorted(set(empty))[:10]}")

    for index in layout.layer_indexes():
        if layout.get_info(index).layer == TOPMETAL2 and not top.begin_shapes_rec(index).at_end():
            faults.append(f"shapes on TopMetal2 ({layout.get_info(index)})")

    activ_text = ""
    if args.activ_fill:
        squares, area = add_activ_fill(layout, top)
        activ_text = f", Activ fill {squares} squares ({area:.0f} um2)"

    # no time stamps in the library and structure headers, so that a rebuild gives the same bytes
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    print(f"wrote {args.output}: {layout.cells()} cells, {fill_shapes} fill shapes{activ_text}, signal layers {sorted(layers['NETS'])}, "
          f"supply layers {sorted(layers['SPECIALNETS'])}")
    for fault in faults:
        print(f"error: {fault}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
