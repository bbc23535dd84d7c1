#!/usr/bin/env python3
"""Reset-domain crossings of a flat gate-level netlist, judged with the scan and test inputs held."""

import argparse
import itertools
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


# liberty

class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def liberty_tokens(path, text):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\"):
            tokens.append((word, line))
        line += word.count("\n")
        position = match.end()
    return tokens


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read Liberty file {path}: {error.strerror}")
    tokens = liberty_tokens(path, text)
    position = 0

    def fail(message):
        line = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise InputError(f"{path}:{line}: {message}")

    def body(group):
        nonlocal position
        while position < len(tokens):
            word, line = tokens[position]
            if word == "}" and group.kind != "file":
                position += 1
                return
            if word in ("(", ")", "{", "}", ":", ";", ","):
                fail(f"unexpected '{word}'")
            position += 1
            if position >= len(tokens):
                fail("file ends inside a statement")
            following = tokens[position][0]
            if following == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position][0] not in (";", "}"):
                    if value and tokens[position][1] != tokens[position - 1][1]:
                        break
                    value.append(unquote(tokens[position][0]))
                    position += 1
                if position < len(tokens) and tokens[position][0] == ";":
                    position += 1
                group.attributes[word] = " ".join(value)
            elif following == "(":
                position += 1
                args, current = [], ""
                while position < len(tokens) and tokens[position][0] != ")":
                    if tokens[position][0] == ",":
                        args.append(current)
                        current = ""
                    else:
                        current += unquote(tokens[position][0])
                    position += 1
                if position >= len(tokens):
                    fail(f"file ends inside the arguments of {word}")
                args.append(current)
                position += 1
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    child = Group(word, [arg.strip() for arg in args if arg.strip()], line)
                    group.groups.append(child)
                    body(child)
                else:
                    if position < len(tokens) and tokens[position][0] == ";":
                        position += 1
                    group.attributes.setdefault(word, args)
            else:
                fail(f"statement {word} is followed by '{following}'")
        if group.kind != "file":
            fail(f"file ends inside {group.kind} ({', '.join(group.args)}) opened at line {group.line}")

    top = Group("file", [], 1)
    body(top)
    libraries = top.find("library")
    if not libraries:
        raise InputError(f"{path}: no library group")
    return libraries


# liberty boolean functions: ! and ' invert, ^ is xor, * & and a space are and, + | are or
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'^*&+|])")


def compile_function(text, where):
    words = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise InputError(f"{where}: unreadable function {text!r}")
        words.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0
    names = []

    def peek():
        return words[index] if index < len(words) else None

    def primary():
        nonlocal index
        word = peek()
        if word is None:
            raise InputError(f"{where}: function {text!r} ends early")
        index += 1
        if word == "!":
            result = f"(1 - {primary()})"
        elif word == "(":
            result = f"({either()})"
            if peek() != ")":
                raise InputError(f"{where}: unbalanced function {text!r}")
            index += 1
        elif word in ("0", "1"):
            result = word
        elif re.match(r"[A-Za-z_]", word):
            if word not in names:
                names.append(word)
            result = f"v[{word!r}]"
        else:
            raise InputError(f"{where}: unexpected '{word}' in function {text!r}")
        while peek() == "'":
            index += 1
            result = f"(1 - {result})"
        return result

    def xor_term():
        nonlocal index
        result = primary()
        while peek() == "^":
            index += 1
            result = f"({result} ^ {primary()})"
        return result

    def and_term():
        nonlocal index
        result = xor_term()
        while peek() is not None and peek() not in (")", "+", "|"):
            if peek() in ("*", "&"):
                index += 1
            result = f"({result} & {xor_term()})"
        return result

    def either():
        nonlocal index
        result = and_term()
        while peek() in ("+", "|"):
            index += 1
            result = f"({result} | {and_term()})"
        return result

    source = either()
    if index != len(words):
        raise InputError(f"{where}: unreadable function {text!r}")
    return eval(f"lambda v: {source}"), names


class Function:
    def __init__(self, text, where):
        self.text = text
        self.evaluate, self.pins = compile_function(text, where)
        self.memo = {}

    def under(self, fixed):
        """(constant value or None, pins that the value depends on) with the pins in fixed held"""
        key = tuple(sorted((pin, value) for pin, value in fixed.items() if pin in self.pins))
        if key in self.memo:
            return self.memo[key]
        held = dict(key)
        free = [pin for pin in self.pins if pin not in held]
        values = {}
        for combination in itertools.product((0, 1), repeat=len(free)):
            assignment = dict(held)
            assignment.update(zip(free, combination))
            values[combination] = self.evaluate(assignment) & 1
        live = []
        for position, pin in enumerate(free):
            for combination, value in values.items():
                if combination[position] == 0:
                    flipped = combination[:position] + (1,) + combination[position + 1:]
                    if values[flipped] != value:
                        live.append(pin)
                        break
        distinct = set(values.values())
        result = (distinct.pop() if len(distinct) == 1 else None, live)
        self.memo[key] = result
        return result


class Cell:
    """one Liberty cell, reduced to what the check needs"""

    def __init__(self, name, group, bus_widths, path):
        self.name = name
        self.where = f"{path}: cell {name}"
        self.kind = None
        self.problem = None
        self.directions = {}
        self.widths = {}
        self.functions = {}
        self.clock_pins = set()
        self.gate = {}
        self.sequential = None
        for pin_group in group.find("pin") + group.find("bus"):
            for name_arg in pin_group.args:
                pin = name_arg.strip()
                direction = pin_group.attributes.get("direction")
                if pin_group.kind == "bus":
                    bus_type = pin_group.attributes.get("bus_type")
                    self.widths[pin] = bus_widths.get(bus_type)
                if direction is None:
                    continue
                self.directions[pin] = direction
                if pin_group.attributes.get("clock") == "true" or "clock_gate_clock_pin" in pin_group.attributes:
                    self.clock_pins.add(pin)
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                             "clock_gate_out_pin"):
                    if pin_group.attributes.get(role) == "true":
                        self.gate[role] = pin
                if "three_state" in pin_group.attributes:
                    self.problem = f"three-state output {pin}"
                elif direction == "output" and "function" in pin_group.attributes:
                    self.functions[pin] = Function(pin_group.attributes["function"], f"{self.where} pin {pin}")
        if self.problem:
            return
        outputs = [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]
        flops = group.find("ff")
        latches = group.find("latch")
        if flops or latches:
            state = (flops or latches)[0]
            self.kind = "flop" if flops else "latch"
            internal = [name.strip() for name in state.args]
            if flops:
                clock = state.attributes.get("clocked_on")
                data = state.attributes.get("next_state")
            else:
                clock = state.attributes.get("enable")
                data = state.attributes.get("data_in")
            if not clock or not data:
                self.problem = "a state group without a clock or data function"
                return
            self.sequential = {
                "clock": Function(clock, self.where),
                "data": Function(data, self.where),
                "asynchronous": [Function(state.attributes[key], self.where)
                                 for key in ("clear", "preset") if key in state.attributes],
            }
            for pin in outputs:
                function = self.functions.get(pin)
                if function is None or not set(function.pins) <= set(internal):
                    self.problem = f"output {pin} is not a function of the state {internal}"
                    return
        elif "clock_gating_integrated_cell" in group.attributes:
            self.kind = "clock_gate"
            if "clock_gate_clock_pin" not in self.gate or "clock_gate_out_pin" not in self.gate:
                self.problem = "a clock gate without its clock or output pin"
        elif group.find("memory"):
            self.kind = "macro"
        elif not outputs:
            self.kind = "physical"
        elif all(pin in self.functions for pin in outputs):
            self.kind = "logic"
        else:
            self.problem = "an output without a function, in a cell that is neither a register nor a memory"


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in read_liberty(path):
            bus_widths = {}
            for bus_type in library.find("type"):
                width = bus_type.attributes.get("bit_width")
                if bus_type.args and width and width.isdigit():
                    bus_widths[bus_type.args[0]] = int(width)
            for group in library.find("cell"):
                if not group.args:
                    raise InputError(f"{path}:{group.line}: cell without a name")
                cells[group.args[0]] = Cell(group.args[0], group, bus_widths, path)
    return cells


# netlist

NETLIST_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]", re.S)


class Instance:
    __slots__ = ("name", "cell", "pins", "line")

    def __init__(self, name, cell, pins, line):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.line = line


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise InputError(f"cannot read netlist {path}: {error.strerror}")
        self.tokens = []
        line = 1
        position = 0
        while position < len(text):
            match = NETLIST_TOKEN.match(text, position)
            if not match:
                raise InputError(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
            word = match.group(0)
            if not (word.isspace() or word.startswith("//") or word.startswith("/*")):
                self.tokens.append((word, line))
            line += word.count("\n")
            position = match.end()
        self.position = 0
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.aliases = {}
        self.parse()

    def fail(self, message):
        if self.position < len(self.tokens):
            line = self.tokens[self.position][1]
            raise InputError(f"{self.path}:{line}: {message}")
        raise InputError(f"{self.path}: {message} (the file ends here: truncated?)")

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self, expected=None, what=None):
        word = self.peek()
        if word is None:
            self.fail(f"expected {what or repr(expected or 'more text')}")
        if expected is not None and word != expected:
            self.fail(f"expected '{expected}', found '{word}'")
        self.position += 1
        return word

    def name(self):
        word = self.take(what="a name")
        if word.startswith("\\"):
            return word[1:]
        if not re.match(r"[A-Za-z_]", word):
            self.fail(f"expected a name, found '{word}'")
        return word

    def number(self):
        word = self.take(what="a number")
        if not word.isdigit():
            self.fail(f"expected a number, found '{word}'")
        return int(word)

    def bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(self):
        """one connection, as a list of bit nets from the most significant down"""
        word = self.peek()
        if word == "{":
            self.take()
            nets = []
            while True:
                nets += self.expression()
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return nets
        if word is not None and re.match(r"\d+'", word):
            self.take()
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                self.fail(f"constant {word} is not a known value")
            number = int(digits, base)
            return [f"'{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take()
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            width = (high, low)
        while True:
            name = self.name()
            if width:
                self.buses[name] = width
            if kind != "wire":
                self.ports[name] = kind
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def instance(self, cell, line):
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
            elif self.peek() != ")":
                self.fail(f"expected ',' or ')' after pin {pin} of {name}")
        self.take(")")
        self.take(";")
        self.instances.append(Instance(name, cell, pins, line))

    def parse(self):
        self.take("module")
        self.module = self.name()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                self.name()
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                self.fail("no endmodule")
            line = self.tokens[self.position][1]
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(word)
            elif word == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.fail(f"assignment of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif re.match(r"\\?[A-Za-z_]", word) and self.position + 1 < len(self.tokens) and \
                    re.match(r"\\|[A-Za-z_]", self.tokens[self.position + 1][0]):
                self.take()
                self.instance(word.lstrip("\\"), line)
            else:
                self.fail(f"unparsed statement starting with '{word}'")
        if self.peek() is not None:
            self.fail("text after endmodule (only one flat module is read)")


# the design seen with the held inputs

class Design:
    def __init__(self, netlist, cells, held, clocks):
        self.netlist = netlist
        self.cells = cells
        self.clocks = clocks
        self.unconnected_inputs = set()
        self.undriven_nets = set()
        self.driver = {}
        self.readers = defaultdict(list)
        self.connections = []
        for port, direction in netlist.ports.items():
            if direction in ("input", "inout"):
                for bit in netlist.bits(port):
                    self.driver[bit] = ("port", port)
        unknown = sorted({instance.cell for instance in netlist.instances if instance.cell not in cells})
        if unknown:
            first = next(instance for instance in netlist.instances if instance.cell == unknown[0])
            raise InputError(f"{netlist.path}:{first.line}: cell {unknown[0]} is not in the Liberty files "
                             f"({len(unknown)} unknown: {' '.join(unknown[:8])})")
        for index, instance in enumerate(netlist.instances):
            cell = cells[instance.cell]
            if cell.problem:
                raise InputError(f"{netlist.path}:{instance.line}: instance {instance.name}: {cell.where}: "
                                 f"{cell.problem}")
            pins = {}
            for pin, nets in instance.pins.items():
                base = pin.split("[")[0]
                direction = cell.directions.get(pin) or cell.directions.get(base)
                if direction is None:
                    raise InputError(f"{netlist.path}:{instance.line}: cell {instance.cell} has no pin {pin}")
                width = cell.widths.get(pin)
                if width is not None and nets and len(nets) != width:
                    raise InputError(f"{netlist.path}:{instance.line}: pin {pin} of {instance.name} gets "
                                     f"{len(nets)} bits for {width}")
                nets = [self.resolve(net) for net in nets]
                pins[pin] = nets
                if direction in ("output", "inout"):
                    for net in nets:
                        if net.startswith("'"):
                            raise InputError(f"{netlist.path}:{instance.line}: output {pin} of {instance.name} "
                                             f"drives a constant")
                        if net in self.driver:
                            raise InputError(f"{netlist.path}:{instance.line}: net {net} has a second driver, "
                                             f"{instance.name} pin {pin}")
                        self.driver[net] = (index, pin)
                if direction in ("input", "inout"):
                    for net in nets:
                        self.readers[net].append(index)
            self.connections.append(pins)
        self.constant = {}
        for port, value in held.items():
            if netlist.ports.get(port) != "input":
                raise InputError(f"held input {port} is not an input of {netlist.module}")
            for bit in netlist.bits(port):
                self.constant[bit] = value
        for port in clocks:
            if netlist.ports.get(port) != "input":
                raise InputError(f"clock {port} is not an input of {netlist.module}")
        self.propagate_constants()
        self.domain_memo = {}
        self.reset_memo = {}
        self.cone_memo = {}
        self.reach_memo = {}

    def resolve(self, net):
        seen = set()
        while net in self.netlist.aliases:
            if net in seen:
                raise InputError(f"{self.netlist.path}: assignments loop at {net}")
            seen.add(net)
            net = self.netlist.aliases[net]
        return net

    def value(self, net):
        if net.startswith("'"):
            return int(net[1])
        return self.constant.get(net)

    def held_pins(self, index):
        fixed = {}
        for pin, nets in self.connections[index].items():
            if len(nets) == 1:
                value = self.value(nets[0])
                if value is not None:
                    fixed[pin] = value
        return fixed

    def propagate_constants(self):
        pending = [index for index, instance in enumerate(self.netlist.instances)
                   if self.cells[instance.cell].kind == "logic"]
        queued = set(pending)
        while pending:
            index = pending.pop()
            queued.discard(index)
            cell = self.cells[self.netlist.instances[index].cell]
            fixed = self.held_pins(index)
            for pin, function in cell.functions.items():
                nets = self.connections[index].get(pin, [])
                if len(nets) != 1 or nets[0] in self.constant:
                    continue
                value, _ = function.under(fixed)
                if value is not None:
                    self.constant[nets[0]] = value
                    for reader in self.readers[nets[0]]:
                        if reader not in queued and self.cells[self.netlist.instances[reader].cell].kind == "logic":
                            queued.add(reader)
                            pending.append(reader)

    def pin_net(self, index, pin):
        nets = self.connections[index].get(pin)
        instance = self.netlist.instances[index]
        if nets is None or not nets:
            return None
        if len(nets) != 1:
            raise InputError(f"{self.netlist.path}:{instance.line}: pin {pin} of {instance.name} is a bus")
        return nets[0]

    def live_inputs(self, index, function):
        """input nets that a function of the instance depends on, with the held values in place"""
        _, live = function.under(self.held_pins(index))
        nets = []
        for pin in live:
            net = self.pin_net(index, pin)
            if net is None:
                self.unconnected_inputs.add((index, pin))
                continue
            nets.append(net)
        return nets

    def describe(self, net):
        source = self.driver.get(net)
        if source is None:
            return f"undriven net {net}"
        if source[0] == "port":
            return f"port {source[1]}"
        return f"{self.netlist.instances[source[0]].name} pin {source[1]}"

    def sequential_function(self, index, role):
        return self.cells[self.netlist.instances[index].cell].sequential[role]

    # clock domains

    def clock_of(self, net, trail=()):
        if net in self.domain_memo:
            return self.domain_memo[net]
        if net in trail:
            raise InputError(f"clock path loops at {net}")
        if self.value(net) is not None:
            raise InputError(f"clock net {net} is held at {self.value(net)}")
        source = self.driver.get(net)
        if source is None:
            raise InputError(f"clock net {net} has no driver")
        if source[0] == "port":
            if source[1] not in self.clocks:
                raise InputError(f"clock net {net} comes from input {source[1]}, which is not a clock")
            domain = source[1]
        else:
            index, pin = source
            instance = self.netlist.instances[index]
            cell = self.cells[instance.cell]
            if cell.kind == "clock_gate" and pin == cell.gate["clock_gate_out_pin"]:
                inputs = [self.pin_net(index, cell.gate["clock_gate_clock_pin"])]
            elif cell.kind == "logic":
                inputs = self.live_inputs(index, cell.functions[pin])
            else:
                raise InputError(f"clock net {net} is driven by {instance.name} ({instance.cell}), "
                                 f"a {cell.kind} output")
            domains = {self.clock_of(input_net, trail + (net,)) for input_net in inputs if input_net}
            if len(domains) != 1:
                raise InputError(f"clock net {net} at {instance.name} reaches "
                                 f"{' and '.join(sorted(domains)) or 'no clock'}")
            domain = domains.pop()
        self.domain_memo[net] = domain
        return domain

    def domain(self, index):
        instance = self.netlist.instances[index]
        cell = self.cells[instance.cell]
        if cell.kind == "clock_gate":
            clock_pins = [cell.gate["clock_gate_clock_pin"]]
        else:
            clock_pins = self.sequential_function(index, "clock").pins
        domains = set()
        for pin in clock_pins:
            net = self.pin_net(index, pin)
            if net is None:
                raise InputError(f"{self.netlist.path}:{instance.line}: clock pin {pin} of {instance.name} "
                                 f"is unconnected")
            try:
                domains.add(self.clock_of(net))
            except InputError as error:
                raise InputError(f"{self.netlist.path}:{instance.line}: domain of {instance.name}: {error}")
        if len(domains) != 1:
            raise InputError(f"{self.netlist.path}:{instance.line}: {instance.name} has clocks "
                             f"{' and '.join(sorted(domains))}")
        return domains.pop()

    def never_clocked(self, index):
        """a flop whose clock pins and asynchronous pins are all held, such as a spare cell, never changes"""
        instance = self.netlist.instances[index]
        cell = self.cells[instance.cell]
        if cell.kind != "flop":
            return False
        held = self.held_pins(index)
        if any(pin not in held for pin in self.sequential_function(index, "clock").pins):
            return False
        for function in self.sequential_function(index, "asynchronous"):
            _, live = function.under(held)
            if live:
                raise InputError(f"{self.netlist.path}:{instance.line}: {instance.name} has a held clock but "
                                 f"a live asynchronous pin ({function.text})")
        return True

    # asynchronous set and reset

    def asynchronous_nets(self, index):
        """nets of the asynchronous pins that can act, after checking that none is held active"""
        instance = self.netlist.instances[index]
        nets = []
        for function in self.sequential_function(index, "asynchronous"):
            value, live = function.under(self.held_pins(index))
            if value == 1:
                raise InputError(f"{self.netlist.path}:{instance.line}: {instance.name} is held in reset "
                                 f"({function.text})")
            for pin in live:
                net = self.pin_net(index, pin)
                if net is None:
                    raise InputError(f"{self.netlist.path}:{instance.line}: asynchronous pin {pin} of "
                                     f"{instance.name} is unconnected")
                nets.append(net)
        return nets

    def reset_sources(self, net, trail=()):
        """(ports that can assert the net asynchronously, {port: domains of the flops that time the rest})"""
        if net in self.reset_memo:
            return self.reset_memo[net]
        if net in trail:
            raise InputError(f"reset path loops at {net}")
        if self.value(net) is not None:
            return frozenset(), {}
        source = self.driver.get(net)
        if source is None:
            raise InputError(f"reset net {net} has no driver")
        if source[0] == "port":
            result = (frozenset([source[1]]), {})
        else:
            index, pin = source
            instance = self.netlist.instances[index]
            cell = self.cells[instance.cell]
            asynchronous, synchronous = set(), defaultdict(set)
            if cell.kind == "logic":
                for input_net in self.live_inputs(index, cell.functions[pin]):
                    more_asynchronous, more_synchronous = self.reset_sources(input_net, trail + (net,))
                    asynchronous |= more_asynchronous
                    for port, domains in more_synchronous.items():
                        synchronous[port] |= domains
            elif cell.kind in ("flop", "latch"):
                # the flop's own set or reset reaches its output at once, its data only at its clock
                for input_net in self.asynchronous_nets(index):
                    more_asynchronous, more_synchronous = self.reset_sources(input_net, trail + (net,))
                    asynchronous |= more_asynchronous
                    for port, domains in more_synchronous.items():
                        synchronous[port] |= domains
                domain = self.domain(index)
                for port in self.ports_behind(index):
                    synchronous[port].add(domain)
            else:
                raise InputError(f"reset net {net} is driven by {instance.name} ({instance.cell}), "
                                 f"a {cell.kind} output")
            result = (frozenset(asynchronous), {port: frozenset(domains) for port, domains in synchronous.items()})
        self.reset_memo[net] = result
        return result

    def ports_behind(self, index):
        """every input port that reaches the data of a register, through any logic and registers"""
        if index in self.reach_memo:
            return self.reach_memo[index]
        ports = set()
        seen = set()
        stack = list(self.data_nets(index))
        while stack:
            net = stack.pop()
            if net in seen or self.value(net) is not None:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                continue
            if source[0] == "port":
                if source[1] not in self.clocks:
                    ports.add(source[1])
                continue
            driver, pin = source
            cell = self.cells[self.netlist.instances[driver].cell]
            if cell.kind == "logic":
                stack += self.live_inputs(driver, cell.functions[pin])
            elif cell.kind in ("flop", "latch"):
                stack += self.data_nets(driver) + self.asynchronous_nets(driver)
            else:
                for other_pin, nets in self.connections[driver].items():
                    if cell.directions.get(other_pin.split("[")[0]) in ("input", "inout") and \
                            other_pin not in cell.clock_pins:
                        stack += nets
        self.reach_memo[index] = frozenset(ports)
        return self.reach_memo[index]

    # data

    def data_nets(self, index):
        cell = self.cells[self.netlist.instances[index].cell]
        if cell.kind == "clock_gate":
            nets = [self.pin_net(index, cell.gate[role]) for role in ("clock_gate_enable_pin", "clock_gate_test_pin")
                    if role in cell.gate]
            return [net for net in nets if net is not None and self.value(net) is None]
        return self.live_inputs(index, self.sequential_function(index, "data"))

    def cone(self, net):
        """registers at the edge of the logic that drives a net"""
        if net in self.cone_memo:
            return self.cone_memo[net]
        # depth first without recursion, since adders and muxes run deeper than Python's stack
        open_nets = set()
        stack = [(net, None)]
        while stack:
            current, inputs = stack.pop()
            if current in self.cone_memo:
                continue
            if inputs is None:
                source = self.driver.get(current)
                if source is None and self.value(current) is None:
                    self.undriven_nets.add(current)
                if self.value(current) is not None or source is None or source[0] == "port":
                    self.cone_memo[current] = frozenset()
                    continue
                index, pin = source
                cell = self.cells[self.netlist.instances[index].cell]
                if cell.kind in ("flop", "latch"):
                    self.cone_memo[current] = frozenset([index])
                    continue
                if cell.kind != "logic":
                    self.cone_memo[current] = frozenset()
                    continue
                inputs = self.live_inputs(index, cell.functions[pin])
                open_nets.add(current)
                stack.append((current, inputs))
                for input_net in inputs:
                    if input_net in open_nets:
                        raise InputError(f"combinational loop at {input_net} ({self.describe(input_net)})")
                    if input_net not in self.cone_memo:
                        stack.append((input_net, None))
            else:
                open_nets.discard(current)
                self.cone_memo[current] = frozenset().union(*[self.cone_memo[input_net] for input_net in inputs])
        return self.cone_memo[net]

    def single_source(self, net):
        """the register whose output alone, through buffers and inverters, drives the net"""
        while self.value(net) is None:
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                return None
            index, pin = source
            cell = self.cells[self.netlist.instances[index].cell]
            if cell.kind in ("flop", "latch"):
                return index
            if cell.kind != "logic":
                return None
            inputs = self.live_inputs(index, cell.functions[pin])
            if len(inputs) != 1:
                return None
            net = inputs[0]
        return None


def group_of(name):
    name = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="standard cells and macros")
    parser.add_argument("--domain", action="append", required=True, metavar="CLOCK:PORT:RESET",
                        help="a clock's name, its input and the reset input that belongs to its domain")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held at a constant, such as a scan enable")
    parser.add_argument("--report", help="also write everything printed to this file")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    def finish(status):
        if args.report:
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return status

    try:
        domains = {}
        for entry in args.domain:
            parts = entry.split(":")
            if len(parts) != 3 or not all(parts):
                raise InputError(f"--domain {entry}: expected CLOCK:PORT:RESET")
            clock, port, reset = parts
            domains[port] = (clock, reset)
        held = {}
        for entry in args.hold:
            match = re.fullmatch(r"(\w+)=([01])", entry)
            if not match:
                raise InputError(f"--hold {entry}: expected PORT=0 or PORT=1")
            held[match.group(1)] = int(match.group(2))

        cells = read_cells(args.liberty)
        netlist = Netlist(args.netlist)
        design = Design(netlist, cells, held, set(domains))
        for port, (_, reset) in domains.items():
            if netlist.ports.get(reset) != "input":
                raise InputError(f"reset {reset} is not an input of {netlist.module}")

        registers = [index for index, instance in enumerate(netlist.instances)
                     if cells[instance.cell].kind in ("flop", "latch", "clock_gate")]
        # flops with every clock and asynchronous pin tied, such as spare cells, hold one value
        held_flops = {index for index in registers if design.never_clocked(index)}
        registers = [index for index in registers if index not in held_flops]
        domain_of = {index: design.domain(index) for index in registers}
        for port, (clock, _) in domains.items():
            if port not in domain_of.values():
                raise InputError(f"no register is clocked by {port} ({clock})")
        asynchronous_of = {}
        synchronous_of = {}
        for index in registers:
            asynchronous, synchronous = set(), defaultdict(set)
            if cells[netlist.instances[index].cell].kind != "clock_gate":
                for net in design.asynchronous_nets(index):
                    try:
                        more_asynchronous, more_synchronous = design.reset_sources(net)
                    except InputError as error:
                        instance = netlist.instances[index]
                        raise InputError(f"{netlist.path}:{instance.line}: reset of {instance.name}: {error}")
                    asynchronous |= more_asynchronous
                    for port, clock_ports in more_synchronous.items():
                        synchronous[port] |= clock_ports
            # an assertion timed by flip-flops of the other clock is asynchronous to this one
            timed_elsewhere = {port for port, clock_ports in synchronous.items() if clock_ports - {domain_of[index]}}
            asynchronous_of[index] = frozenset(asynchronous | timed_elsewhere)
            synchronous_of[index] = {port: clock_ports for port, clock_ports in synchronous.items()
                                     if port not in asynchronous_of[index]}

        say(f"netlist {args.netlist}: module {netlist.module}, {len(netlist.instances)} instances")
        say(f"held inputs: {' '.join(f'{port}={value}' for port, value in held.items()) or 'none'}")
        if held_flops:
            say(f"{len(held_flops)} flip-flops with every clock and asynchronous pin tied (spare cells) hold "
                f"one value and are not judged")
        say()
        say("registers by clock domain and reset")
        for port, (clock, reset) in domains.items():
            members = [index for index in registers if domain_of[index] == port]
            flops = sum(1 for index in members if cells[netlist.instances[index].cell].kind == "flop")
            latches = sum(1 for index in members if cells[netlist.instances[index].cell].kind == "latch")
            gates = len(members) - flops - latches
            say(f"  {clock} ({port}, own reset {reset}): {flops} flip-flops, {latches} latches, {gates} clock gates")
            kinds = defaultdict(int)
            for index in members:
                if cells[netlist.instances[index].cell].kind == "clock_gate":
                    continue
                asynchronous = asynchronous_of[index]
                synchronous = sorted(synchronous_of[index])
                text = "asserted asynchronously by " + " and ".join(sorted(asynchronous)) if asynchronous else "no reset"
                if synchronous:
                    text += f", through {clock} flip-flops by " + " and ".join(synchronous)
                kinds[text] += 1
            for text, count in sorted(kinds.items(), key=lambda item: -item[1]):
                say(f"    {count:6d}  {text}")

        violations = []
        for destination in registers:
            domain = domain_of[destination]
            own = domains[domain][1]
            nets = design.data_nets(destination)
            first_stage = None
            if len(nets) == 1:
                first_stage = design.single_source(nets[0])
                if first_stage is not None and domain_of[first_stage] == domain:
                    first_stage = None
            sources = frozenset().union(*[design.cone(net) for net in nets]) if nets else frozenset()
            for source in sources:
                if source == first_stage or source in held_flops:
                    continue
                for port in sorted(asynchronous_of[source]):
                    if port != own and port not in asynchronous_of[destination]:
                        violations.append((source, destination, port, domain))

        say()
        if design.unconnected_inputs:
            say(f"note: {len(design.unconnected_inputs)} unconnected inputs on traced logic, read as no source")
        if design.undriven_nets:
            say(f"note: {len(design.undriven_nets)} undriven nets on traced logic, read as no source "
                f"({' '.join(sorted(design.undriven_nets)[:4])})")
        say(f"violations: {len(violations)} (source register, destination register, reset input, "
            f"destination domain)")
        for source, destination, port, domain in sorted(
                violations, key=lambda item: (netlist.instances[item[1]].name, netlist.instances[item[0]].name)):
            say(f"  {netlist.instances[source].name}  {netlist.instances[destination].name}  {port}  "
                f"{domains[domain][0]}")
        if violations:
            say()
            say("violations by destination register group")
            counts = defaultdict(lambda: [set(), 0, set(), set()])
            for source, destination, port, domain in violations:
                entry = counts[(group_of(netlist.instances[destination].name), domains[domain][0])]
                entry[0].add(destination)
                entry[1] += 1
                entry[2].add(group_of(netlist.instances[source].name))
                entry[3].add(port)
            for (group, clock), (members, count, fed, ports) in sorted(counts.items()):
                say(f"  {group}  {clock}  {len(members)} registers, {count} violations, fed by "
                    f"{' '.join(sorted(fed))}, reset {' '.join(sorted(ports))}")
            say()
            say(f"RDC FAIL: {len(violations)} violations on {len({item[1] for item in violations})} registers")
            return finish(1)
        say()
        say("RDC PASS: no register is fed from logic that a reset of another domain asserts asynchronously")
        return finish(0)
    except InputError as error:
        say(f"RDC ERROR: {error}")
        return finish(2)


if __name__ == "__main__":
    sys.exit(main())
