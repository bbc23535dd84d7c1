#!/usr/bin/env python3
"""Map a small functional change onto spare cells: find the registers whose next state differs between the
layout's netlist and the resynthesized patched RTL, find the nets of the layout that give the difference, and
write the rewiring as a Tcl list of edits for the metal-only stage."""

import argparse
import random
import re
import sys

from fix_cones import FLOP, Netlist, parse_liberty_directions, stem

VECTORS = 16384


def parse_liberty_functions(paths):
    """cell -> {output pin: function}"""
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    """a Liberty function as a Python lambda over a dict of pin values; the caller masks the result"""
    expression = text.replace("+", "|").replace("*", "&").replace("!", "~")
    expression = re.sub(r"\)\s*\(", ")&(", expression)
    expression = re.sub(r"([A-Za-z_]\w*)\s+(?=[A-Za-z_~(])", r"\1&", expression)
    expression = re.sub(r"([A-Za-z_]\w*)", r"v['\1']", expression)
    expression = re.sub(r"^\s*1\s*$", "-1", expression)
    return eval(f"lambda v: {expression}")


class Simulator:
    """bit-parallel evaluation of a flat netlist's combinational logic over fixed leaf values"""

    def __init__(self, netlist, functions, leaves, mask):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.mask = mask
        self.values = {"0": 0, "1": mask}
        self.compiled = {}

    def leaf_key(self, net):
        net = self.netlist.resolve(net)
        if net in ("0", "1"):
            return None
        if net not in self.netlist.driver:
            base = net.split("[")[0]
            if self.netlist.ports.get(base) == "input":
                return ("port", net)
            return ("undriven", net)
        inst, pin = self.netlist.driver[net]
        cell = self.netlist.instances[inst][0]
        if FLOP.match(cell):
            return ("register", stem(inst), pin)
        if cell.startswith("RM_IHPSG13"):
            return ("macro", inst, pin)
        # clock gates have no function; their outputs feed clock pins, and a probe here only reads them
        if pin not in self.functions.get(cell, {}):
            return ("cell", inst, pin)
        return None

    def value(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key[0] == "undriven":
                    self.values[current] = 0
                else:
                    self.values[current] = self.leaves(key)
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            cell, pins = self.netlist.instances[inst]
            pending = [self.netlist.resolve(nets[0]) for name, nets in pins.items() if nets
                       and self.netlist.directions.get(cell, {}).get(name) == "input"
                       and self.netlist.resolve(nets[0]) not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.compiled.get((cell, pin))
            if function is None:
                text = self.functions.get(cell, {}).get(pin)
                if text is None:
                    sys.exit(f"FAIL no function for {cell} pin {pin}")
                function = compile_function(text)
                self.compiled[(cell, pin)] = function
            inputs = {name: self.values[self.netlist.resolve(nets[0])] for name, nets in pins.items() if nets
                      and self.netlist.directions.get(cell, {}).get(name) == "input"}
            self.values[current] = function(inputs) & self.mask
            stack.pop()
        return self.values[net]


def leaf_source(seed, vectors):
    """random leaf values in which every bus, in every vector, has a density of its own (all 0, sparse, even,
    dense or all 1), so that wide decodes of an address or a count are hit as often as the rest"""
    cache = {}
    classes = {}
    mask = (1 << vectors) - 1

    def group_classes(group):
        if group not in classes:
            generator = random.Random(f"{seed}:class:{group}")
            parts = [0] * 5
            for index in range(vectors):
                parts[generator.randrange(5)] |= 1 << index
            classes[group] = parts
        return classes[group]

    def draw(key):
        if key[0] == "register" and key[2] == "Q_N":
            return draw(key[:2] + ("Q",)) ^ mask
        if key not in cache:
            name = key[1]
            group = (key[0], name.split("[")[0], key[2] if len(key) > 2 else "")
            zero, sparse, even, dense, one = group_classes(group)
            generator = random.Random(f"{seed}:{key}")
            words = [generator.getrandbits(vectors) for _ in range(4)]
            low = words[0] & words[1] & words[2] & words[3]
            high = words[0] | words[1] | words[2] | words[3]
            cache[key] = (sparse & low) | (even & words[0]) | (dense & high) | one
        return cache[key]
    return draw


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the layout that the change starts from")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spares.tsv of the layout")
    parser.add_argument("--output", required=True, help="Tcl list of edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", default="metal")
    parser.add_argument("--difference", nargs="+", metavar="NET:POLARITY",
                        help="the difference as an AND of nets chosen by hand (polarity 0 takes the complement); "
                             "without it the cheapest candidate that the vectors hold is taken")
    args = parser.parse_args()

    directions = parse_liberty_directions(args.liberty)
    functions = parse_liberty_functions(args.liberty)
    layout = Netlist(args.layout, directions)
    patched = Netlist(args.patched, directions)
    mask = (1 << VECTORS) - 1
    leaves = leaf_source(args.seed, VECTORS)
    old = Simulator(layout, functions, leaves, mask)
    new = Simulator(patched, functions, leaves, mask)
    report = []

    # registers whose next state changes
    missing = sorted(set(patched.registers) - set(layout.registers))
    extra = sorted(name for name in set(layout.registers) - set(patched.registers) if not name.startswith("spare_"))
    if missing or extra:
        sys.exit(f"FAIL the register sets differ: {missing[:5]} {extra[:5]}")
    changed = {}
    for register in sorted(patched.registers):
        old_pins = layout.instances[layout.registers[register]][1]
        new_pins = patched.instances[patched.registers[register]][1]
        if "D" not in old_pins or "D" not in new_pins:
            sys.exit(f"FAIL register {register} has no D pin")
        difference = old.value(old_pins["D"][0]) ^ new.value(new_pins["D"][0])
        if difference:
            changed[register] = difference
    if not changed:
        sys.exit("FAIL no register changes its next state")
    report.append(f"changed registers: {len(changed)} of {len(patched.registers)} ({VECTORS} vectors)")

    # the difference of each register, and one that all changed registers share
    differences = set(changed.values())
    if len(differences) != 1:
        sys.exit(f"FAIL the changed registers differ by {len(differences)} functions; map them by hand")
    difference = differences.pop()
    report.append(f"difference: 1 in {bin(difference).count('1')} of {VECTORS} vectors, the same for every changed "
                  "register")

    # nets of the changed registers' old cones, and a net or a pair that gives the difference through one gate
    cone_nets = set()
    stack = [layout.resolve(layout.instances[layout.registers[register]][1]["D"][0]) for register in changed]
    while stack:
        net = stack.pop()
        if net in cone_nets or net not in layout.driver:
            continue
        cone_nets.add(net)
        inst, _ = layout.driver[net]
        cell, pins = layout.instances[inst]
        if FLOP.match(cell) or inst.startswith("spare_"):
            continue
        for pin, nets in pins.items():
            if directions.get(cell, {}).get(pin) == "input" and nets:
                stack.append(layout.resolve(nets[0]))
    cone_nets = sorted(net for net in cone_nets if not layout.driver[net][0].startswith("spare_"))
    values = {net: old.value(net) for net in cone_nets}
    report.append(f"old cones: {len(cone_nets)} nets")

    # layers that each net's wires use now, since a net that takes a new load is routed again whole
    net_layers = {}
    current = None
    with open(args.layout.replace(".v", ".def")) as handle:
        in_nets = False
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                net_layers[current] = set()
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", line):
                net_layers[current].add(layer)
    upper = {"Metal4", "Metal5", "TopMetal1", "TopMetal2"}

    def cost(nets):
        """layers above Metal3 that routing the nets again would change, then the count of their wire layers"""
        layers = set().union(*(net_layers.get(net, set()) for net in nets))
        return (len(layers & upper), len(layers))

    candidates = [(cost([net]), ("net", net)) for net in cone_nets if values[net] == difference]
    covering = [(net, polarity) for net in cone_nets for polarity in (1, 0)
                if (values[net] if polarity else values[net] ^ mask) & difference == difference]
    for index, (first, first_polarity) in enumerate(covering):
        first_value = values[first] if first_polarity else values[first] ^ mask
        for second, second_polarity in covering[index + 1:]:
            second_value = values[second] if second_polarity else values[second] ^ mask
            if second != first and first_value & second_value == difference:
                candidates.append((cost([first, second]), ("and", first, first_polarity, second, second_polarity)))
    # three nets, where two do not hold the difference alone
    for first_index, (first, first_polarity) in enumerate(covering):
        first_value = values[first] if first_polarity else values[first] ^ mask
        for second_index in range(first_index + 1, len(covering)):
            second, second_polarity = covering[second_index]
            if second == first:
                continue
            pair = first_value & (values[second] if second_polarity else values[second] ^ mask)
            for third, third_polarity in covering[second_index + 1:]:
                if third in (first, second):
                    continue
                if pair & (values[third] if third_polarity else values[third] ^ mask) == difference:
                    candidates.append((cost([first, second, third]), ("and3", first, first_polarity, second,
                                                                      second_polarity, third, third_polarity)))
    if not candidates:
        sys.exit("FAIL no net or AND of two or three nets of the old cones gives the difference; map it by hand")
    gates = {"net": 0, "and": 1, "and3": 2}
    candidates.sort(key=lambda item: (item[0][0], gates[item[1][0]], item[0][1], item[1]))

    # each candidate in turn is held against fresh vectors, since a rare difference can hide in the first set
    checks = []
    for index in range(4):
        leaves_check = leaf_source(f"{args.seed}:check{index}", VECTORS)
        checks.append((Simulator(layout, functions, leaves_check, mask), Simulator(patched, functions, leaves_check, mask)))

    def holds(candidate):
        for old_check, new_check in checks:
            for register in changed:
                old_d = layout.instances[layout.registers[register]][1]["D"][0]
                new_d = patched.instances[patched.registers[register]][1]["D"][0]
                expected = old_check.value(old_d) ^ new_check.value(new_d)
                if candidate[0] == "net":
                    value = old_check.value(candidate[1])
                else:
                    value = mask
                    for net, polarity in zip(candidate[1::2], candidate[2::2]):
                        value &= old_check.value(net) if polarity else old_check.value(net) ^ mask
                if value != expected:
                    return False
        return True

    found = None
    rejected = 0
    if args.difference:
        terms = []
        for word in args.difference:
            net, _, polarity = word.partition(":")
            if net not in values or polarity not in ("0", "1"):
                sys.exit(f"FAIL {word} is no net of the old cones with a polarity of 0 or 1")
            terms += [net, int(polarity)]
        kinds = {2: "net", 4: "and", 6: "and3"}
        if len(terms) not in kinds or (len(terms) == 2 and terms[1] == 0):
            sys.exit("FAIL the difference by hand is one net, or an AND of two or three nets")
        chosen = (kinds[len(terms)], *terms) if len(terms) > 2 else ("net", terms[0])
        candidates = [(cost(terms[0::2]), chosen)]
    for candidate_cost, candidate in candidates:
        if holds(candidate):
            found = candidate
            break
        rejected += 1
    if found is None:
        sys.exit(f"FAIL all {len(candidates)} candidates differ on the check vectors; map it by hand")
    if args.difference:
        value = mask
        for net, polarity in zip(found[1::2], found[2::2]):
            value &= values[net] if polarity else values[net] ^ mask
        if found[0] != "net" and value != difference:
            sys.exit("FAIL the difference by hand does not hold on the first vectors")
    report.append(f"candidates: {len(candidates)}, {rejected} rejected on {4 * VECTORS} check vectors, the one taken "
                  f"with {candidate_cost[0]} layers above Metal3")

    # spares near the changed registers
    spares = []
    with open(args.spares) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            spares.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    used = set()
    locations = {}
    for line in open(args.layout.replace(".v", ".def")):
        match = re.match(r"\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", line)
        if match:
            locations[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)

    def nearest(master, places):
        """the unused spare of the master with the shortest way to all the places"""
        best = None
        for row in spares:
            if row["master"] != master or row["instance"] in used:
                continue
            x, y = float(row["x"]), float(row["y"])
            distance = sum(abs(x - point[0]) + abs(y - point[1]) for point in places)
            if best is None or distance < best[0]:
                best = (distance, row["instance"])
        if best is None:
            sys.exit(f"FAIL no spare {master} left")
        used.add(best[1])
        return best

    def place(net):
        return locations[layout.driver[net][0]]

    registers = [layout.registers[register] for register in sorted(changed)]
    register_places = [locations[name] for name in registers]
    edits = []
    def positive(net, polarity, places):
        """the net, or a spare inverter's output where the gate needs its complement"""
        if polarity:
            return net
        distance, inverter = nearest("sg13g2_inv_2", [place(net)] + places)
        output = f"metal_inv_{len(edits)}"
        edits.append(["gate", inverter, "Y", output, "A", net])
        report.append(f"  {inverter} ({distance:.1f} um): {output} = not {net}")
        return output

    if found[0] == "net":
        difference_net = found[1]
        report.append(f"difference net {difference_net}")
    elif found[0] == "and3":
        _, first, first_polarity, second, second_polarity, third, third_polarity = found
        report.append("difference = " + " and ".join(f"{'' if polarity else 'not '}{net}" for net, polarity in
                                                      ((first, first_polarity), (second, second_polarity),
                                                       (third, third_polarity))))
        inputs = [positive(first, first_polarity, register_places), positive(second, second_polarity, register_places)]
        distance, gate = nearest("sg13g2_nand2_2", register_places)
        both = f"metal_nand_{len(edits)}"
        edits.append(["gate", gate, "Y", both, "A", inputs[0], "B", inputs[1]])
        report.append(f"  {gate} ({distance:.1f} um): {both} = nand({inputs[0]}, {inputs[1]})")
        last = positive(third, 1 - third_polarity, register_places)
        distance, gate = nearest("sg13g2_nor2_2", register_places)
        difference_net = f"metal_and_{len(edits)}"
        edits.append(["gate", gate, "Y", difference_net, "A", both, "B", last])
        report.append(f"  {gate} ({distance:.1f} um): {difference_net} = nor({both}, {last})")
    else:
        _, first, first_polarity, second, second_polarity = found
        report.append(f"difference = {'' if first_polarity else 'not '}{first} and "
                      f"{'' if second_polarity else 'not '}{second}")
        inputs = []
        for net, polarity in ((first, first_polarity), (second, second_polarity)):
            if polarity == 0:
                inputs.append(net)
                continue
            # a positive input of the NOR is inverted first
            distance, inverter = nearest("sg13g2_inv_2", [place(net)] + register_places)
            output = f"metal_inv_{len(edits)}"
            edits.append(["gate", inverter, "Y", output, "A", net])
            report.append(f"  {inverter} ({distance:.1f} um): {output} = not {net}")
            inputs.append(output)
        distance, gate = nearest("sg13g2_nor2_2", register_places)
        difference_net = f"metal_and_{len(edits)}"
        edits.append(["gate", gate, "Y", difference_net, "A", inputs[0], "B", inputs[1]])
        report.append(f"  {gate} ({distance:.1f} um): {difference_net} = nor({inputs[0]}, {inputs[1]})")

    # each changed register takes its old input XOR the difference
    for register, instance in zip(sorted(changed), registers):
        d_net = layout.resolve(layout.instances[instance][1]["D"][0])
        distance, gate = nearest("sg13g2_xor2_1", [locations[instance], place(d_net)])
        output = f"metal_d_{len(edits)}"
        edits.append(["gate", gate, "X", output, "A", d_net, "B", difference_net])
        edits.append(["drive", instance, "D", output])
        report.append(f"{register}: {gate} ({distance:.1f} um to the register and its old driver) drives D with "
                      f"{d_net} xor {difference_net}")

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
