#!/usr/bin/env python3
"""Cones of the new and changed registers of a patched netlist, as a Tcl list of edits."""

import argparse
import hashlib
import re
import sys

FLOP = re.compile(r"^sg13g2_(s?dfrbpq?|s?dfrbp|dllrq|dlhq|dllr|dlhrq|sdfbbp|dfbbp)")
CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}


def parse_liberty_directions(paths):
    """cell -> {pin: direction}, from the Liberty files."""
    directions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    pin = None
    return directions


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\S", text)


def parse_netlist(path):
    """Flat structural Verilog: ports, instances {name: (cell, {pin: net})}, and assigns {lhs: rhs}."""
    with open(path) as handle:
        words = tokens(handle.read())
    bus = {}
    ports = {}
    instances = {}
    assigns = {}
    position = 0

    def bits(name):
        name = name[1:] if name.startswith("\\") else name
        if name in bus:
            high, low = bus[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def signal(start):
        """one connection expression, as a list of bit nets, and the next position"""
        word = words[start]
        if word == "{":
            result = []
            start += 1
            while words[start] != "}":
                part, start = signal(start)
                result += part
                if words[start] == ",":
                    start += 1
            return result, start + 1
        if re.match(r"\d+'[bh]", word):
            width, value = word.split("'")
            base = 2 if value[0] == "b" else 16
            number = int(value[1:].replace("_", ""), base)
            return [CONSTANTS["1'b" + str((number >> index) & 1)] for index in range(int(width) - 1, -1, -1)], start + 1
        name = word[1:] if word.startswith("\\") else word
        if start + 1 < len(words) and words[start + 1] == "[" and not word.startswith("\\"):
            high = int(words[start + 2])
            if words[start + 3] == ":":
                low = int(words[start + 4])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)], start + 6
            return [f"{name}[{high}]"], start + 4
        return bits(word), start + 1

    while position < len(words):
        word = words[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if words[position] == "[":
                width = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    name = words[position][1:] if words[position].startswith("\\") else words[position]
                    if width:
                        bus[name] = width
                    if word != "wire":
                        ports[name] = word
                position += 1
            position += 1
        elif word == "assign":
            left, position = signal(position + 1)
            position += 1
            right, position = signal(position)
            for lhs, rhs in zip(left, right):
                assigns[lhs] = rhs
            position += 1
        elif word in ("module", "endmodule"):
            while word == "module" and words[position] != ";":
                position += 1
            position += 1
        elif re.match(r"^sg13g2_|^RM_IHPSG13", word):
            cell = word
            name = words[position + 1]
            name = name[1:] if name.startswith("\\") else name
            position += 3
            pins = {}
            while words[position] != ")":
                if words[position] == ".":
                    pin = words[position + 1]
                    position += 3
                    if words[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = signal(position)
                    position += 1
                else:
                    position += 1
            instances[name] = (cell, pins)
            position += 2
        else:
            position += 1
    return ports, bus, instances, assigns


def stem(name):
    return name.split("$")[0]


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.bus, self.instances, self.assigns = parse_netlist(path)
        self.directions = directions
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                if directions.get(cell, {}).get(pin) == "output":
                    for net in nets:
                        self.driver[net] = (name, pin)
        self.registers = {stem(name): name for name, (cell, _) in self.instances.items() if FLOP.match(cell)}

    def resolve(self, net):
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net

    def is_register(self, name):
        return FLOP.match(self.instances[name][0]) is not None

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [(pin, nets) for pin, nets in sorted(pins.items())
                if self.directions.get(cell, {}).get(pin) == "input"]


def leaf_of(netlist, net):
    """a cone's boundary: ('const', v), ('port', name), ('register', stem, pin) or ('macro', inst, pin)"""
    net = netlist.resolve(net)
    if net in ("0", "1"):
        return ("const", net)
    if net not in netlist.driver:
        base = net.split("[")[0]
        if netlist.ports.get(base) == "input":
            return ("port", net)
        return ("undriven", net)
    inst, pin = netlist.driver[net]
    cell = netlist.instances[inst][0]
    if FLOP.match(cell):
        return ("register", stem(inst), pin)
    if cell.startswith("RM_IHPSG13"):
        return ("macro", inst, pin)
    return None


def cone_hash(netlist, net, memo):
    net = netlist.resolve(net)
    if net in memo:
        return memo[net]
    leaf = leaf_of(netlist, net)
    if leaf is not None:
        digest = hashlib.sha1(repr(leaf).encode()).hexdigest()
    else:
        inst, pin = netlist.driver[net]
        cell = netlist.instances[inst][0]
        parts = [cell, pin] + [f"{input_pin}:" + ",".join(cone_hash(netlist, bit, memo) for bit in nets)
                               for input_pin, nets in netlist.inputs(inst)]
        digest = hashlib.sha1("|".join(parts).encode()).hexdigest()
    memo[net] = digest
    return digest


def register_signature(netlist, name, memo):
    """hash of every input cone of a register but its clock and scan pins"""
    parts = []
    for pin, nets in netlist.inputs(name):
        if pin in ("CLK", "SCD", "SCE"):
            continue
        parts.append(pin + ":" + ",".join(cone_hash(netlist, net, memo) for net in nets))
    return netlist.instances[name][0] + "|" + "|".join(parts)


def collect_cone(netlist, net, cells, leaves):
    net = netlist.resolve(net)
    leaf = leaf_of(netlist, net)
    if leaf is not None:
        leaves[net] = leaf
        return
    inst, _ = netlist.driver[net]
    if inst in cells:
        return
    cells.add(inst)
    for _, nets in netlist.inputs(inst):
        for bit in nets:
            collect_cone(netlist, bit, cells, leaves)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", default="u_regs.", help="prefix of the registers that the patch may change")
    parser.add_argument("--changed", nargs="+", required=True,
                        help="registers whose logic the patch changes, as regular expressions of their names; synthesis "
                             "restructures logic far from the change, so a structural comparison cannot find them")
    parser.add_argument("--output", required=True, help="Tcl list of the edits")
    parser.add_argument("--report", required=True, help="changed registers and cone sizes")
    args = parser.parse_args()

    directions = parse_liberty_directions(args.liberty)
    base = Netlist(args.base, directions)
    patched = Netlist(args.patched, directions)
    base_memo, patched_memo = {}, {}

    added = sorted(set(patched.registers) - set(base.registers))
    removed = sorted(set(base.registers) - set(patched.registers))
    kept = set(patched.registers) & set(base.registers)
    changed = sorted(name for name in kept if any(re.fullmatch(pattern, name) for pattern in args.changed))
    unmatched = [pattern for pattern in args.changed if not any(re.fullmatch(pattern, name) for name in kept)]
    differing = sum(1 for name in kept if register_signature(base, base.registers[name], base_memo)
                    != register_signature(patched, patched.registers[name], patched_memo))
    outside = [name for name in added + removed + changed if not name.startswith(args.scope)]

    lines = [f"registers added {len(added)}, removed {len(removed)}, changed {len(changed)} "
             f"(structurally different after synthesis: {differing} of {len(kept)})"]
    lines += [f"FAIL pattern {pattern} matches no register" for pattern in unmatched]
    lines += [f"added {name} {patched.instances[patched.registers[name]][0]}" for name in added]
    lines += [f"removed {name}" for name in removed]
    lines += [f"changed {name}" for name in changed]
    for name in outside:
        lines.append(f"FAIL {name} lies outside {args.scope}")
    if removed:
        lines.append("FAIL the patch removes registers, which this flow does not handle")

    # cones of the new and changed registers, one copy of each cell
    cells, leaves = set(), {}
    for name in added + changed:
        for pin, nets in patched.inputs(patched.registers[name]):
            # a changed register keeps all but its data input, and a new one takes its neighbour's reset
            if pin in ("CLK", "SCD", "SCE", "RESET_B") or (name in changed and pin != "D"):
                continue
            for net in nets:
                collect_cone(patched, net, cells, leaves)
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "const":
            lines.append(f"FAIL constant {net} in a cone: the patch has no tie cells")
    undriven = sorted(net for net, leaf in leaves.items() if leaf[0] == "undriven")
    for net in undriven:
        lines.append(f"FAIL undriven net {net} in a cone")
    bad_leaves = sorted(leaf[1] for leaf in leaves.values()
                        if leaf[0] == "register" and leaf[1] not in base.registers and leaf[1] not in added)
    for name in bad_leaves:
        lines.append(f"FAIL leaf register {name} is unknown")
    lines.append(f"cone cells {len(cells)}, leaves {len(leaves)} "
                 f"({sum(1 for leaf in leaves.values() if leaf[0] == 'register')} registers, "
                 f"{sum(1 for leaf in leaves.values() if leaf[0] == 'port')} ports, "
                 f"{sum(1 for leaf in leaves.values() if leaf[0] == 'const')} constants)")

    # nets inside the patch are renamed, so that no name meets one of the database
    net_names = {}

    def patch_net(net):
        net = patched.resolve(net)
        if net in leaves:
            return ["leaf"] + list(leaves[net])
        if net not in net_names:
            net_names[net] = f"fix_net_{len(net_names)}"
        return ["net", net_names[net]]

    reset_peer = {}
    for name in sorted(kept, reverse=True):
        pins = patched.instances[patched.registers[name]][1]
        if "RESET_B" in pins and pins["RESET_B"] and (name.startswith(args.scope) or
                                                       patched.resolve(pins["RESET_B"][0]) not in reset_peer):
            reset_peer[patched.resolve(pins["RESET_B"][0])] = name

    with open(args.output, "w") as handle:
        handle.write("# generated by scripts/fix_cones.py from the synthesized base and patched netlists\n")
        handle.write("set fix_cells {\n")
        for index, inst in enumerate(sorted(cells)):
            cell, pins = patched.instances[inst]
            connections = []
            for pin, nets in sorted(pins.items()):
                if not nets:
                    continue
                connections.append(tcl_word(pin + " " + " ".join(tcl_word(part) for part in patch_net(nets[0]))))
            handle.write(f"  {{fix_{index} {cell} {{{' '.join(connections)}}} {tcl_word(inst)}}}\n")
        handle.write("}\n")
        handle.write("set fix_registers {\n")
        for name in added + changed:
            inst = patched.registers[name]
            cell, pins = patched.instances[inst]
            kind = "added" if name in added else "changed"
            connections = []
            for pin, nets in sorted(pins.items()):
                if pin in ("CLK", "SCD", "SCE") or not nets:
                    continue
                if directions.get(cell, {}).get(pin) == "output":
                    continue
                if kind == "changed" and pin != "D":
                    continue
                if pin == "RESET_B":
                    # the reset of a neighbour on the same reset net, which the base has buffered
                    peer = reset_peer.get(patched.resolve(nets[0]))
                    if peer is None:
                        lines.append(f"FAIL no kept register shares the reset of {name}")
                        continue
                    connections.append(tcl_word(f"{pin} {{leaf}} {{pinnet}} {tcl_word(peer)} {{RESET_B}}"))
                    continue
                connections.append(tcl_word(pin + " " + " ".join(tcl_word(part) for part in patch_net(nets[0]))))
            output_pins = [pin for pin in pins if directions.get(cell, {}).get(pin) == "output"]
            handle.write(f"  {{{kind} {tcl_word(inst)} {cell} {{{' '.join(connections)}}} {{{' '.join(output_pins)}}} "
                         f"{tcl_word(name)}}}\n")
        handle.write("}\n")
        # loads of the new registers' outputs inside the patch
        handle.write("set fix_register_outputs {\n")
        for net, leaf in sorted(leaves.items()):
            if leaf[0] == "register" and leaf[1] in added:
                handle.write(f"  {{{tcl_word(leaf[1])} {leaf[2]}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))
    failed = any(line.startswith("FAIL") for line in lines)
    if not added and not changed:
        print("FAIL no register differs between the netlists")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
