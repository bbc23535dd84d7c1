#!/usr/bin/env python3
"""One fill rules file for each layer of the flow's fill rules, so that fill can be redrawn on one layer."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--output-dir", required=True)
    args = parser.parse_args()

    with open(args.rules) as handle:
        rules = json.load(handle)
    layers = rules.get("layers")
    if not layers:
        sys.exit(f"FAIL {args.rules} has no layers")
    os.makedirs(args.output_dir, exist_ok=True)
    for name, layer in layers.items():
        with open(os.path.join(args.output_dir, f"fill_rules_{name}.json"), "w") as handle:
            json.dump({"layers": {name: layer}}, handle, indent=2)
    print(f"fill rules: {len(layers)} layers written to {args.output_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
