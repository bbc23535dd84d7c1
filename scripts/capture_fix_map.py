#!/usr/bin/env python3
"""Find the nets of a routed netlist that, gated by a qualifying signal, give the patched RTL's function, and
write the metal-only rewiring onto the nearest spare mux as edits for the patch stage."""

import argparse
import json
import re
import sys

from fix_cones import FLOP, Netlist, parse_liberty_directions, stem
from metal_map import Simulator, leaf_source, parse_liberty_functions

VECTORS = 16384


def loads_of(netlist):
    """net -> [(instance, pin)] of the input pins that it drives"""
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if nets and netlist.directions.get(cell, {}).get(pin) == "input":
                loads.setdefault(netlist.resolve(nets[0]), []).append((name, pin))
    return loads


def is_endpoint(netlist, functions, instance):
    """registers, macros and cells without a function (clock gates) end a cone"""
    cell = netlist.instances[instance][0]
    return FLOP.match(cell) is not None or cell.startswith("RM_IHPSG13") or not functions.get(cell)


def fanout(netlist, functions, loads, net):
    """the nets and endpoint pins that a net reaches through logic"""
    nets, endpoints = set(), set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in nets:
            continue
        nets.add(current)
        for instance, pin in loads.get(current, []):
            if is_endpoint(netlist, functions, instance):
                endpoints.add((instance, pin))
                continue
            cell, pins = netlist.instances[instance]
            for out_pin, out_nets in pins.items():
                if out_nets and netlist.directions.get(cell, {}).get(out_pin) == "output":
                    stack.append(netlist.resolve(out_nets[0]))
    return nets, endpoints


def fanin_nets(netlist, functions, net):
    """the logic nets of a net's cone, back to registers, macros and ports"""
    cone = set()
    stack = [net]
    while stack:
        current = netlist.resolve(stack.pop())
        if current in cone or current not in netlist.driver:
            continue
        instance, _ = netlist.driver[current]
        if is_endpoint(netlist, functions, instance) or instance.startswith("spare_"):
            continue
        cone.add(current)
        stack += [nets[0] for _, nets in netlist.inputs(instance) if nets]
    return cone


def endpoint_key(netlist, instance, pin):
    """an endpoint by the name that synthesis and the layout share"""
    return (stem(instance) if netlist.is_register(instance) else instance, pin)


class Forced(Simulator):
    """a simulator whose chosen nets take given values"""

    def __init__(self, netlist, functions, leaves, mask, forced):
        super().__init__(netlist, functions, leaves, mask)
        self.values.update(forced)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the routed layout that the change starts from")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spares.tsv of the layout")
    parser.add_argument("--qualifier", required=True, help="register whose output gates the chosen net")
    parser.add_argument("--scope", required=True, help="register name prefix of the changed unit")
    parser.add_argument("--drive", nargs="*", default=[], metavar="REGISTER:PIN:NET",
                        help="register pins that go back to a net of the layout before the search")
    parser.add_argument("--free", nargs="*", default=[], metavar="SPARE:PIN:NET:TIE",
                        help="spares whose output net is removed and whose inputs go back to a tie net")
    parser.add_argument("--avoid", nargs="*", default=[], metavar="REGISTER",
                        help="registers that the chosen net must not reach")
    parser.add_argument("--net", help="the net taken, by name, among the candidates that hold")
    parser.add_argument("--output", required=True, help="Tcl list of edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--candidates", help="JSON list of every candidate that holds")
    parser.add_argument("--endpoints", required=True, help="the taken net's endpoint pins, one a line")
    parser.add_argument("--term", required=True, help="the taken net's name")
    parser.add_argument("--seed", default="capture_fix")
    args = parser.parse_args()

    directions = parse_liberty_directions(args.liberty)
    functions = parse_liberty_functions(args.liberty)
    layout = Netlist(args.layout, directions)
    patched = Netlist(args.patched, directions)
    loads = loads_of(layout)
    mask = (1 << VECTORS) - 1
    report = []

    # pins that go back to a net of the layout, as in the layout before the last metal change
    forced_pins = {}
    for word in args.drive:
        register, pin, net = word.split(":")
        if register not in layout.instances or net not in layout.driver:
            sys.exit(f"FAIL {word}: no such register or driven net in the layout")
        forced_pins[(register, pin)] = net

    def d_net(netlist, instance, pin="D"):
        if netlist is layout and (instance, pin) in forced_pins:
            return forced_pins[(instance, pin)]
        pins = netlist.instances[instance][1]
        if pin not in pins or not pins[pin]:
            sys.exit(f"FAIL {instance} has no pin {pin}")
        return netlist.resolve(pins[pin][0])

    # registers whose next state differs, with the pins sent back first
    sources = [leaf_source(f"{args.seed}:{index}", VECTORS) for index in range(4)]
    base = [Simulator(layout, functions, source, mask) for source in sources]
    new = [Simulator(patched, functions, source, mask) for source in sources]
    missing = sorted(set(patched.registers) - set(layout.registers))
    extra = sorted(name for name in set(layout.registers) - set(patched.registers) if not name.startswith("spare_"))
    if missing or extra:
        sys.exit(f"FAIL the register sets differ: {missing[:5]} {extra[:5]}")
    changed = []
    for register in sorted(patched.registers):
        old_d = d_net(layout, layout.registers[register])
        new_d = d_net(patched, patched.registers[register])
        if any(old.value(old_d) != fresh.value(new_d) for old, fresh in zip(base, new)):
            changed.append(register)
    outside = [register for register in changed if not register.startswith(args.scope)]
    if outside:
        sys.exit(f"FAIL registers outside {args.scope} change: {outside[:8]}")
    if not changed:
        sys.exit("FAIL no register changes its next state")
    report.append(f"registers whose next state changes: {len(changed)} of {len(patched.registers)}, all in "
                  f"{args.scope} ({4 * VECTORS} vectors)")

    # the qualifier's net
    if args.qualifier not in layout.registers:
        sys.exit(f"FAIL no register {args.qualifier}")
    qualifier_instance = layout.registers[args.qualifier]
    qualifier_pins = layout.instances[qualifier_instance][1]
    qualifier = layout.resolve(qualifier_pins["Q"][0])
    report.append(f"qualifier {args.qualifier}: net {qualifier}")

    # candidates: every logic net of the changed registers' cones
    cone = set()
    for register in changed:
        cone |= fanin_nets(layout, functions, d_net(layout, layout.registers[register]))
    report.append(f"nets in the changed registers' cones: {len(cone)}")
    avoid_instances = {layout.registers[name] for name in args.avoid if name in layout.registers}
    if len(avoid_instances) != len(args.avoid):
        sys.exit("FAIL a register to avoid is not in the layout")

    # a candidate holds when every endpoint that it reaches gets the patched function
    for simulator in base:
        simulator.value(qualifier)
    holding = []
    for net in sorted(cone):
        nets, endpoints = fanout(layout, functions, loads, net)
        if not any(stem(instance) in changed for instance, _ in endpoints if layout.is_register(instance)):
            continue
        for polarity in (1, 0):
            ok = True
            for simulator, fresh, source in zip(base, new, sources):
                value, stop = simulator.value(net), simulator.value(qualifier)
                gated = (value & ~stop & mask) if polarity else (value | stop)
                kept = {name: bits for name, bits in simulator.values.items() if name not in nets}
                kept[net] = gated
                forced = Forced(layout, functions, source, mask, kept)
                for instance, pin in endpoints:
                    # a scan or reset pin reached from the cone is a change that the vectors do not compare
                    if layout.is_register(instance) and pin != "D":
                        ok = False
                        break
                    key = endpoint_key(layout, instance, pin)
                    if key[0] in patched.registers:
                        other = patched.registers[key[0]]
                    elif key[0] in patched.instances:
                        other = key[0]
                    else:
                        sys.exit(f"FAIL endpoint {instance}/{pin} has no counterpart in the patched netlist")
                    if forced.value(d_net(layout, instance, pin)) != fresh.value(d_net(patched, other, pin)):
                        ok = False
                        break
                if not ok:
                    break
            if ok:
                registers = sorted({stem(instance) for instance, _ in endpoints if layout.is_register(instance)})
                reaches_avoided = sorted(stem(instance) for instance, _ in endpoints if instance in avoid_instances)
                driver = layout.driver[net]
                holding.append({
                    "pins": sorted(f"{instance}/{pin}" for instance, pin in endpoints),
                    "net": net, "polarity": polarity, "driver": f"{driver[0]}/{driver[1]}",
                    "driver_cell": layout.instances[driver[0]][0], "loads": len(loads.get(net, [])),
                    "endpoints": len(endpoints), "registers": len(registers), "avoided": reaches_avoided,
                    "depth": len(fanin_nets(layout, functions, net))})
    if not holding:
        sys.exit("FAIL no net of the cones, gated by the qualifier, gives the patched function")
    report.append(f"nets that hold, gated: {len(holding)}")
    for entry in holding:
        report.append(f"  {entry['net']} {'and not' if entry['polarity'] else 'or'} qualifier, driver "
                      f"{entry['driver']} ({entry['driver_cell']}), {entry['loads']} loads, {entry['registers']} "
                      f"registers reached, fan-in {entry['depth']} nets"
                      + (f", reaches {' '.join(entry['avoided'])}" if entry['avoided'] else ""))
    if args.candidates:
        with open(args.candidates, "w") as handle:
            json.dump(holding, handle, indent=1)

    # the net taken: by name, or the one with the smallest fan-in among those that reach no avoided register
    allowed = [entry for entry in holding if not entry["avoided"]]
    if args.net:
        allowed = [entry for entry in allowed if entry["net"] == args.net]
        if not allowed:
            sys.exit(f"FAIL {args.net} is no candidate that holds and reaches no avoided register")
    if not allowed:
        sys.exit("FAIL every candidate reaches an avoided register")
    chosen = min(allowed, key=lambda entry: (entry["depth"], entry["loads"], entry["net"]))
    net = chosen["net"]
    report.append(f"taken: {net}, {'and not' if chosen['polarity'] else 'or'} the qualifier, "
                  f"{chosen['registers']} registers reached")

    # places, and spares of the layout
    locations = {}
    for line in open(args.layout.replace(".v", ".def")):
        match = re.match(r"\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", line)
        if match:
            locations[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
    spares = []
    with open(args.spares) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            spares.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    taken = {instance for instance, (cell, pins) in layout.instances.items() if instance.startswith("spare_")
             and any(nets and not layout.resolve(nets[0]).startswith("spare_") for nets in pins.values())}

    edits = []
    # pins sent back first, then the spares that drove them freed: output net removed, inputs tied again
    for (register, pin), back in forced_pins.items():
        edits.append(["drive", register, pin, back])
        report.append(f"{stem(register)}/{pin} back on {back}")
    for word in args.free:
        spare, pin, out_net, tie = word.split(":")
        if spare not in taken:
            sys.exit(f"FAIL {spare} is not a spare in use")
        edits.append(["free", spare, pin, out_net, tie])
        report.append(f"freed: {spare} ({out_net} removed, inputs back on {tie})")

    # the gate: a spare mux selects tie-low (and not) or the qualifier itself (or) while the qualifier is high
    load_pins = sorted(loads.get(net, []))
    places = [locations[instance] for instance, _ in load_pins] + [locations[layout.driver[net][0]]]
    best = None
    for row in spares:
        if row["master"] != "sg13g2_mux2_2" or row["instance"] in taken:
            continue
        x, y = float(row["x"]), float(row["y"])
        distance = sum(abs(x - px) + abs(y - py) for px, py in places)
        if best is None or distance < best[0]:
            best = (distance, row["instance"], x, y)
    if best is None:
        sys.exit("FAIL no spare mux left")
    distance, mux, x, y = best
    output = "capture_fix_gated"
    inputs = ["A0", net, "S", qualifier] + ([] if chosen["polarity"] else ["A1", qualifier])
    edits.append(["gate", mux, "X", output, *inputs])
    driver_place = locations[layout.driver[net][0]]
    qualifier_place = locations[qualifier_instance]
    report.append(f"{mux} at ({x:.2f}, {y:.2f}): {output} = {'mux(A0=' + net + ', A1=low' if chosen['polarity'] else 'mux(A0=' + net + ', A1=' + qualifier}, "
                  f"S={qualifier}); {distance:.1f} um summed to the driver and {len(load_pins)} loads, "
                  f"{abs(x - driver_place[0]) + abs(y - driver_place[1]):.1f} um from the driver, "
                  f"{abs(x - qualifier_place[0]) + abs(y - qualifier_place[1]):.1f} um from {args.qualifier}")
    for instance, pin in load_pins:
        edits.append(["drive", instance, pin, output])
        load_place = locations[instance]
        report.append(f"  load {instance}/{pin} moves to {output}, "
                      f"{abs(x - load_place[0]) + abs(y - load_place[1]):.1f} um from the mux")

    with open(args.term, "w") as handle:
        handle.write(net + "\n")
    with open(args.endpoints, "w") as handle:
        handle.write("".join(pin + "\n" for pin in chosen["pins"]))
    with open(args.output, "w") as handle:
        handle.write("set metal_edits {\n")
        for edit in edits:
            handle.write("  {" + " ".join("{" + str(word) + "}" for word in edit) + "}\n")
        handle.write("}\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
