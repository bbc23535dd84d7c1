#!/usr/bin/env python3
"""Every cell that the functional ECO added, removed or changed, and the cone of the change that holds it; or,
with --scope, the cells that a timing round of the ECO may change."""

import argparse
import glob
import os
import re
import sys

from fix_cones import FLOP, Netlist, collect_cone, parse_liberty_directions, stem

SKIPPED_PINS = ("CLK",)
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def records(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "kind"]:
            sys.exit(f"FAIL {path}: no instance and kind columns")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                sys.exit(f"FAIL {path} line {number}: {line.strip()}")
            yield fields[0].replace("\\", ""), fields[1], fields[2:]


def cone(netlist, registers):
    """cells in the fan-in of the registers' pins, clock pins left out, the register that reaches each, and the
    nets of the cone with the register that reads each"""
    owner = {}
    nets_of = {}
    for register in sorted(registers):
        name = netlist.registers.get(register)
        if name is None:
            sys.exit(f"FAIL register {register} is not in the netlist")
        cells = set()
        leaves = {}
        for pin, nets in netlist.inputs(name):
            if pin in SKIPPED_PINS:
                continue
            for net in nets:
                nets_of.setdefault(netlist.resolve(net), register)
                collect_cone(netlist, net, cells, leaves)
        for cell in cells:
            owner.setdefault(cell, register)
            for nets in netlist.instances[cell][1].values():
                for net in nets:
                    nets_of.setdefault(netlist.resolve(net), register)
        for net in leaves:
            nets_of.setdefault(net, register)
    return owner, nets_of


def chain_nets(netlist, name):
    """the nets of a cell and, where it is a buffer, inverter or delay cell, of the whole chain of them"""
    nets = set()
    pending = [name]
    seen = set()
    while pending:
        inst = pending.pop()
        if inst in seen:
            continue
        seen.add(inst)
        cell, pins = netlist.instances[inst]
        for pin_nets in pins.values():
            for net in pin_nets:
                net = netlist.resolve(net)
                nets.add(net)
                if not BUFFER.match(cell):
                    continue
                driver = netlist.driver.get(net)
                if driver and BUFFER.match(netlist.instances[driver[0]][0]):
                    pending.append(driver[0])
                for reader in netlist.readers.get(net, []):
                    if BUFFER.match(netlist.instances[reader][0]):
                        pending.append(reader)
    return nets


def chain_cells(netlist, name):
    """the buffers, inverters and delay cells that drive a cell's inputs or take its outputs, chain by chain"""
    cells = set()
    pending = [name]
    while pending:
        inst = pending.pop()
        if inst in cells:
            continue
        cells.add(inst)
        _, pins = netlist.instances[inst]
        for pin_nets in pins.values():
            for net in pin_nets:
                net = netlist.resolve(net)
                driver = netlist.driver.get(net)
                if driver and BUFFER.match(netlist.instances[driver[0]][0]):
                    pending.append(driver[0])
                for reader in netlist.readers.get(net, []):
                    if BUFFER.match(netlist.instances[reader][0]):
                        pending.append(reader)
    return cells


def clocks_new(netlist, name, added_flops):
    """a buffer whose output reaches clock pins of new registers alone"""
    _, pins = netlist.instances[name]
    readers = [reader for net in pins.get("X", []) for reader in netlist.readers.get(netlist.resolve(net), [])]
    return bool(readers) and all(stem(reader) in added_flops for reader in readers)


def electrical_misses(folder):
    """instances with a pin over a slew, load or fanout limit in sign-off's timing reports of the patch stage"""
    reports = sorted(glob.glob(os.path.join(folder, "*", "*", "max_*.rpt")))
    if not reports:
        sys.exit(f"FAIL {folder}: no electrical reports")
    misses = {}
    for path in reports:
        with open(path) as handle:
            for line in handle:
                if "VIOLATED" in line:
                    pin = line.split()[0]
                    misses.setdefault(pin.rsplit("/", 1)[0].replace("\\", ""), pin)
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--final", required=True, help="routed netlist of the revision's last round")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="patch.tsv of the patch stage")
    parser.add_argument("--rounds", nargs="*", default=[], help="changes.tsv of each timing round")
    parser.add_argument("--changed", nargs="+", required=True, help="regular expressions of the changed registers")
    parser.add_argument("--electrical", required=True, help="sign-off's timing reports of the patch stage")
    parser.add_argument("--output", required=True)
    parser.add_argument("--scope", action="store_true",
                        help="write the cells that a round may change: the cone, the cells on its nets, sign-off's "
                             "electrical misses of the patch stage, and the buffer chains through them")
    args = parser.parse_args()

    directions = parse_liberty_directions(args.liberty)
    base = Netlist(args.base, directions)
    final = Netlist(args.final, directions)

    added_flops = set()
    entries = []
    for name, kind, rest in records(args.patch):
        entries.append(("patch", name, kind, rest[0]))
        if kind == "added" and FLOP.match(rest[0]):
            added_flops.add(stem(name))
    for number, path in enumerate(args.rounds, 1):
        for name, kind, rest in records(path):
            entries.append((f"round {number}", name, kind, " ".join(rest)))

    changed = {register for register in base.registers
               if any(re.fullmatch(pattern, register) for pattern in args.changed)}
    if not changed or not added_flops:
        sys.exit("FAIL no changed or no new register")
    for netlist in (base, final):
        netlist.readers = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                if directions.get(cell, {}).get(pin) == "input":
                    for net in nets:
                        netlist.readers.setdefault(netlist.resolve(net), []).append(name)
    final_cone, final_nets = cone(final, changed | added_flops)
    base_cone, _ = cone(base, changed)

    # the new flops' outputs reach their readers, the chain successors among them
    for register in added_flops:
        _, pins = final.instances[final.registers[register]]
        for net in pins.get("Q", []):
            final_nets.setdefault(final.resolve(net), register)

    misses = electrical_misses(args.electrical)
    if args.scope:
        seeds = set(final_cone) | set(misses)
        for name, (cell, pins) in final.instances.items():
            if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
                continue
            nets = {final.resolve(net) for pin_nets in pins.values() for net in pin_nets}
            if nets & set(final_nets) or stem(name) in added_flops or stem(name) in changed:
                seeds.add(name)
        # whole buffer chains, so that a resized buffer's path can take a hold delay further along it
        scope = set()
        for name in seeds:
            if name in final.instances and name not in scope:
                scope |= chain_cells(final, name) if BUFFER.match(final.instances[name][0]) else {name}
        with open(args.output, "w") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(scope)))
        print(f"scope: {len(scope)} of {len(final.instances)} cells, {len(final_nets)} nets of the cone, "
              f"{len(misses)} cells with an electrical miss")
        return 0

    # buffer chains through the patch stage's electrical misses, in the final netlist
    miss_chains = {}
    for name, pin in misses.items():
        if name in final.instances:
            for cell in chain_cells(final, name):
                miss_chains.setdefault(cell, pin)

    # spare cells connect to spare cells alone
    members = {}
    for name, (cell, pins) in final.instances.items():
        for nets in pins.values():
            for net in nets:
                members.setdefault(final.resolve(net), set()).add(name)

    def isolated(name):
        if name not in final.instances:
            return False
        _, pins = final.instances[name]
        return all(other.startswith("spare_") for nets in pins.values() for net in nets
                   for other in members.get(final.resolve(net), ()))

    lines = ["stage\tinstance\tkind\tmaster\tcone"]
    outside = []
    for stage, name, kind, master in entries:
        flop = stem(name)
        if kind == "spare":
            where = "spare set" if name.startswith("spare_") and isolated(name) else None
        elif kind == "added" and flop in added_flops:
            where = f"new register {flop}"
        elif kind == "added" and stage == "patch" and name in final.instances and clocks_new(final, name, added_flops):
            where = "clock leaf of new registers"
        elif kind == "removed":
            where = f"base fan-in of {base_cone[name]}" if name in base_cone else None
        elif name in final_cone:
            where = f"fan-in of {final_cone[name]}"
        elif stem(name) in changed or stem(name) in added_flops:
            where = f"register {stem(name)}"
        elif name in final.instances:
            cell, pins = final.instances[name]
            own = {final.resolve(net) for pin, nets in pins.items() if directions.get(cell, {}).get(pin) == "output"
                   for net in nets}
            touched = sorted((net not in own, net) for net in chain_nets(final, name) if net in final_nets)
            touched = [net for _, net in touched]
            if touched:
                where = f"on net {touched[0]} of the cone of {final_nets[touched[0]]}"
            elif name in miss_chains:
                where = f"on the chain of the patch stage's electrical miss at {miss_chains[name]}"
            else:
                where = None
        else:
            where = None
        if where is None:
            outside.append(f"{stage} {name} {kind}")
            where = "OUTSIDE"
        lines.append(f"{stage}\t{name}\t{kind}\t{master}\t{where}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = {}
    for stage, _, kind, _ in entries:
        counts[(stage, kind)] = counts.get((stage, kind), 0) + 1
    print("cells: " + ", ".join(f"{stage} {kind} {count}" for (stage, kind), count in sorted(counts.items())))
    print(f"cone: {len(changed)} changed and {len(added_flops)} new registers, {len(final_cone)} cells in the final "
          f"cone, {len(base_cone)} in the base cone")
    if outside:
        print(f"FAIL {len(outside)} cells outside the change's cone or the spare set: " + ", ".join(outside[:10]))
        return 1
    print("pass: every cell added, removed or changed lies in the change's cone, and every spare is isolated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
