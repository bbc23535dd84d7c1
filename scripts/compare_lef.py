#!/usr/bin/env python3
"""Compare the outline and pins of two abstract LEF views of one block."""
import argparse
import re
import sys


def read_lef(path):
    """Return the macro's size, origin and, per pin, its direction, use and shapes by layer."""
    size = origin = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    macros = 0
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            if key == "MACRO":
                macros += 1
            elif key == "SIZE" and pin is None and not in_obs:
                size = (float(words[1]), float(words[3]))
            elif key == "ORIGIN" and pin is None:
                origin = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif key == "OBS":
                in_obs = True
            elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                pin = None
                layer = None
            elif key == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif pin is not None and key == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and key == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                if layer is None:
                    sys.exit(f"{path}:{number}: a pin shape with no layer")
                values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", " ".join(words[1:]))]
                if len(values) != 4:
                    sys.exit(f"{path}:{number}: unparsed pin shape: {line}")
                pins[pin]["shapes"].append((layer, *values))
    if macros != 1 or size is None or not pins:
        sys.exit(f"{path}: expected one macro with a size and pins, found {macros} macros, size {size}, {len(pins)} pins")
    for record in pins.values():
        record["shapes"].sort()
    return size, origin, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    ref_size, ref_origin, ref_pins = read_lef(args.reference)
    size, origin, pins = read_lef(args.candidate)
    failures = []
    if size != ref_size or origin != ref_origin:
        failures.append(f"outline {size} at {origin}, reference {ref_size} at {ref_origin}")
    for name in sorted(set(ref_pins) | set(pins)):
        if name not in pins:
            failures.append(f"pin {name} missing")
        elif name not in ref_pins:
            failures.append(f"pin {name} added")
        elif pins[name] != ref_pins[name]:
            failures.append(f"pin {name} differs: {pins[name]} against {ref_pins[name]}")
    shapes = sum(len(record["shapes"]) for record in ref_pins.values())
    print(f"reference: {args.reference}, {ref_size[0]} x {ref_size[1]} um, {len(ref_pins)} pins, {shapes} pin shapes")
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if failures:
        print(f"{len(failures)} differences")
        return 1
    print(f"pass  {args.candidate}: same outline and the same {len(pins)} pins, directions, uses and shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
