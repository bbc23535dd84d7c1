"""Run the kit's antenna deck on a GDS in its stricter reading, after a planted violation is seen to fail."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree


def strict_deck(deck_dir, output):
    text = open(os.path.join(deck_dir, "antenna.drc")).read()
    edits = [
        # a diode counts for a net only where it is joined at the layer being judged
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
        (r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, lambda match: replacement, text, flags=re.M)
        if count == 0:
            sys.exit(f"FAIL  the antenna deck has no line matching {pattern}")
    with open(output, "w") as handle:
        handle.write(text)


def planted_gds(output):
    import klayout.db as db

    library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(library)
    inverter = layout.cell("sg13g2_inv_1")
    top = layout.create_cell("antenna_planted")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))

    # a 1 mm Metal1 strap on the inverter's input, about 1,000 times its gate area
    top.shapes(layout.layer(8, 0)).insert(db.Box(-1000000, 1550, 400, 1820))
    layout.write(output)
    return "antenna_planted"


def run_deck(deck, gds, top, report, log):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}", "-rd", f"report={report}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(report):
        sys.exit(f"FAIL  the antenna deck stopped on {gds} (exit {result.returncode}), log {log}")
    markers = {}
    for item in ElementTree.parse(report).getroot().iter("item"):
        category = item.findtext("category").strip("'")
        markers[category] = markers.get(category, 0) + 1
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="gbb")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    # the deck writes its report relative to the input's folder
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    deck = os.path.join(args.work, "antenna_strict.drc")
    strict_deck(deck_dir, deck)

    planted = os.path.join(args.work, "planted.gds")
    planted_top = planted_gds(planted)
    markers = run_deck(deck, planted, planted_top, os.path.join(args.work, "planted.lyrdb"),
                       os.path.join(args.work, "planted.log"))
    if not markers:
        sys.exit("FAIL  the planted strap on an inverter's input gave no marker")
    print(f"pass  planted strap: {sum(markers.values())} markers ({', '.join(sorted(markers))})")

    markers = run_deck(deck, os.path.abspath(args.gds), args.top, os.path.join(args.work, "antenna.lyrdb"),
                       os.path.join(args.work, "antenna.log"))
    for category, count in sorted(markers.items()):
        print(f"FAIL  {category}: {count} markers")
    if markers:
        sys.exit(1)
    print(f"pass  {args.gds}: no antenna marker in the stricter reading")


if __name__ == "__main__":
    main()
