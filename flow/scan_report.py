"""Traces the scan chains of the final netlists from scan_out back to scan_in and reports them with their placement."""

import argparse
import glob
import hashlib
import itertools
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
MACRO_LIBERTY = os.path.join(KIT, "sg13g2_sram/lib/*_typ_1p20V_25C.lib")


# Inputs held through shift, for multiplexers met on a chain.
SHIFT_VALUES = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "reg_rst_n": 1, "mbist_en": 0, "reg_clk": 0}


class ScanError(Exception):
    pass


# LIBERTY

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_groups(text):
    """Parses Liberty text into nested (name, arguments, attributes, groups) tuples."""
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def group_body():
        nonlocal position
        attributes, groups = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            while tokens[position] not in (":", "(", ";", "{", "}"):
                name += " " + tokens[position]
                position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            if tokens[position] != "(":
                raise ScanError(f"Liberty: unexpected {tokens[position]!r} after {name}")
            end = tokens.index(")", position)
            arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                inner_attributes, inner_groups = group_body()
                position += 1
                groups.append((name, arguments, inner_attributes, inner_groups))
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        return attributes, groups

    return group_body()[1]


def boolean(expression):
    """Compiles a Liberty function into a callable of a pin-value dict, with the pins it reads."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0
    names = set()

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        if peek() == "!":
            take()
            inner = unary()
            value = lambda pins: 1 - inner(pins)
        elif peek() == "(":
            take()
            value = alternative()
            if take() != ")":
                raise ScanError(f"Liberty function {expression!r}: unbalanced")
        elif peek() in ("0", "1"):
            constant = int(take())
            value = lambda pins: constant
        elif peek() is not None and re.match(r"[A-Za-z_]", peek()):
            name = take()
            names.add(name)
            value = lambda pins: pins[name]
        else:
            raise ScanError(f"Liberty function {expression!r}: unexpected {peek()!r}")
        while peek() == "'":
            take()
            value = (lambda inner: lambda pins: 1 - inner(pins))(value)
        return value

    def product():
        terms = [unary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return lambda pins: int(all(term(pins) for term in terms))

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return lambda pins: sum(term(pins) for term in terms) % 2

    def alternative():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return lambda pins: int(any(term(pins) for term in terms))

    value = alternative()
    if peek() is not None:
        raise ScanError(f"Liberty function {expression!r}: trailing {peek()!r}")
    return value, names


def same_function(first, second, names):
    names = sorted(names)
    for values in itertools.product((0, 1), repeat=len(names)):
        pins = dict(zip(names, values))
        if first(pins) != second(pins):
            return False
    return True


class CellRoles:
    """Scan path roles of the kit's cells, from the Liberty file."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            with open(path) as channel:
                library = liberty_groups(channel.read())
            if len(library) != 1 or library[0][0] != "library":
                raise ScanError(f"{path}: no library group")
            self.cells.update((arguments[0], (attributes, groups))
                              for name, arguments, attributes, groups in library[0][3] if name == "cell")
        self.roles = {}

    def directions(self, cell):
        if cell not in self.cells:
            raise ScanError(f"cell {cell} is not in the Liberty file")
        return {arguments[0]: attributes.get("direction") for name, arguments, attributes, _ in self.cells[cell][1]
                if name in ("pin", "bus")}

    def role(self, cell):
        if cell not in self.roles:
            self.roles[cell] = self.classify(cell)
        return self.roles[cell]

    def classify(self, cell):
        groups = self.cells[cell][1]
        pins = {arguments[0]: attributes for name, arguments, attributes, _ in groups if name == "pin"}
        inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
        outputs = {pin: attributes.get("function", "") for pin, attributes in pins.items()
                   if attributes.get("direction") == "output"}
        storage = [group for group in groups if group[0] in ("ff", "latch")]
        test_cells = [group for group in groups if group[0] == "test_cell"]

        # storage cells
        if storage:
            kind, state_names, attributes, _ = storage[0]
            state, inverse = state_names[0], state_names[1] if len(state_names) > 1 else None
            inverted = {}
            for pin, function in outputs.items():
                if function == state:
                    inverted[pin] = 0
                elif function == inverse:
                    inverted[pin] = 1
            if kind == "latch":
                _, names = boolean(attributes.get("data_in", ""))
                if len(names) != 1:
                    raise ScanError(f"{cell}: latch data {attributes.get('data_in')!r} is not one pin")
                return ("latch", names.pop(), inverted)
            roles = {}
            for test_cell in test_cells:
                for name, arguments, pin_attributes, _ in test_cell[3]:
                    if name == "pin" and "signal_type" in pin_attributes:
                        roles[pin_attributes["signal_type"]] = arguments[0]
            next_state, names = boolean(attributes["next_state"])
            if "test_scan_in" not in roles or "test_scan_enable" not in roles:
                if len(names) != 1:
                    raise ScanError(f"{cell}: next state {attributes['next_state']!r} is not one pin")
                return ("flop", names.pop(), inverted)
            scan_in, scan_enable = roles["test_scan_in"], roles["test_scan_enable"]
            selected = lambda pins: next_state({**pins, scan_enable: 1})
            if not same_function(selected, lambda pins: pins[scan_in], names | {scan_in}):
                raise ScanError(f"{cell}: next state {attributes['next_state']!r} does not take {scan_in} "
                                f"when {scan_enable} is 1")
            return ("scan_flop", scan_in, inverted, scan_enable)

        # single path cells and multiplexers
        if len(outputs) != 1:
            return ("logic", None, None)
        function, names = boolean(next(iter(outputs.values())) or "0")
        follows = lambda function, names: [(pin, inverted) for pin in inputs for inverted in (0, 1)
                                           if same_function(function, lambda pins: pins[pin] ^ inverted, names | {pin})]
        single = follows(function, names)
        if single:
            return ("buffer", single[0][0], single[0][1])
        selections = {}
        for select in sorted(names):
            for value in (0, 1):
                fixed = lambda pins, value=value, select=select: function({**pins, select: value})
                chosen = follows(fixed, names - {select})
                if chosen:
                    selections[(select, value)] = chosen[0]
        selects = {select for select, _ in selections if (select, 0) in selections and (select, 1) in selections
                   and selections[(select, 0)][0] != selections[(select, 1)][0]}
        if len(selects) == 1:
            select = selects.pop()
            return ("mux", select, {value: selections[(select, value)] for value in (0, 1)})
        return ("logic", None, None)


# NETLIST

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = {}
        self.drivers = {}

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions[port] == direction for bit in self.bits(port)]


def read_verilog(path, modules):
    with open(path) as channel:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", channel.read(), flags=re.S)
    tokens = []
    for escaped, word, number, symbol in VERILOG_TOKEN.findall(text):
        if escaped:
            tokens.append(("net", "\\" + escaped))
        elif word:
            tokens.append(("word", word))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))
    position = 0
    module = None

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            raise ScanError(f"{path}: expected {value!r}, found {tokens[position][1]!r}")
        position += 1

    def expression():
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            bits = []
            while True:
                bits += expression()
                kind, value = tokens[position]
                position += 1
                if value == "}":
                    return bits
                if value != ",":
                    raise ScanError(f"{path}: bad concatenation near {value!r}")
        if kind == "number":
            position += 1
            match = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])(.+)", value)
            if not match:
                raise ScanError(f"{path}: unsized constant {value}")
            width, digits = int(match.group(1)), int(match.group(3).replace("_", ""),
                                                    {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
            return [f"constant:{(digits >> index) & 1}" for index in range(width - 1, -1, -1)]
        position += 1
        if kind == "net":
            return [value]
        if tokens[position][1] == "[":
            high = int(tokens[position + 1][1])
            if tokens[position + 2][1] == ":":
                low = int(tokens[position + 3][1])
                position += 5
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{value}[{high}]"]
        return module.bits(value)

    while position < len(tokens):
        kind, value = tokens[position]
        if value == "module":
            module = Module(tokens[position + 1][1])
            position += 2
            if tokens[position][1] == "(":
                position += 1
                while tokens[position][1] != ")":
                    if tokens[position][1] != ",":
                        module.ports.append(tokens[position][1])
                    position += 1
                position += 1
            expect(";")
        elif value == "endmodule":
            modules[module.name] = module
            module = None
            position += 1
        elif value in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position][1] == "[":
                span = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                position += 5
            while True:
                name = tokens[position][1]
                if value != "wire":
                    module.directions[name] = value
                if span:
                    module.ranges[name] = span
                position += 1
                if tokens[position][1] == ";":
                    position += 1
                    break
                expect(",")
        elif value == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise ScanError(f"{path}: assign widths differ in {module.name}")
            module.assigns.update(zip(left, right))
        elif kind in ("word", "net") and module is not None:
            cell, name = value, tokens[position + 1][1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position][1] != ")":
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                pins[pin] = expression() if tokens[position][1] != ")" else []
                expect(")")
            position += 1
            expect(";")
            module.instances[name[1:] if name.startswith("\\") else name] = (cell, pins)
        else:
            raise ScanError(f"{path}: cannot read {value!r} at token {position}")
    return modules


def link(modules, roles):
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            if cell in modules:
                child = modules[cell]
                for port, bits in pins.items():
                    port_bits = child.bits(port)
                    if len(bits) != len(port_bits):
                        raise ScanError(f"{module.name}/{name}: {port} has {len(bits)} bits for {len(port_bits)}")
                    if child.directions[port] == "output":
                        for bit, port_bit in zip(bits, port_bits):
                            module.drivers[bit] = (name, port_bit)
                continue
            directions = roles.directions(cell)
            for pin, bits in pins.items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        module.drivers[bit] = (name, pin)


# TRACE

def connection(module, instance, pin):
    bits = module.instances[instance][1].get(pin)
    if not bits:
        raise ScanError(f"{module.name}/{instance}: pin {pin} is not connected")
    return bits[0]


def walk_back(modules, roles, top, module, prefix, net, stack, storage):
    """Follows a net back through buffers, inverters, selected multiplexers and partition ports.

    Storage cells met on the way are handed to storage(), which gives the net to go on with. The walk ends at
    a top input and returns it with the inversion parity of the path.
    """
    parity = 0
    while True:
        if net.startswith("constant:"):
            raise ScanError(f"path reaches a constant in {prefix or top}")
        if net in module.assigns:
            net = module.assigns[net]
            continue
        if net in module.drivers:
            instance, pin = module.drivers[net]
            cell = module.instances[instance][0]
            if cell in modules:
                stack.append((module, prefix, instance))
                module, prefix, net = modules[cell], prefix + instance + "/", pin
                continue
            role = roles.role(cell)
            path = prefix + instance
            if role[0] == "buffer":
                parity ^= role[2]
                net = connection(module, instance, role[1])
            elif role[0] == "mux":
                select = select_value(modules, roles, top, module, prefix, connection(module, instance, role[1]),
                                      list(stack), path)
                pin, inverted = role[2][select]
                parity ^= inverted
                net = connection(module, instance, pin)
            elif role[0] in ("scan_flop", "flop", "latch") and storage is not None:
                inverted = role[2].get(pin)
                if inverted is None:
                    raise ScanError(f"{path} ({cell}): output {pin} is not its state")
                parity ^= inverted
                parity, net = storage(module, prefix, instance, cell, role, parity, list(stack))
            else:
                raise ScanError(f"path reaches {path} ({cell}, {role[0]}) on {net}")
            continue
        if module.directions.get(net.split("[")[0]) == "input":
            if not stack:
                return net, parity
            parent, prefix, instance = stack.pop()
            port = net.split("[")[0]
            net = parent.instances[instance][1][port][module.bits(port).index(net)]
            module = parent
            continue
        raise ScanError(f"net {net} in {prefix or top} has no driver")


def select_value(modules, roles, top, module, prefix, net, stack, path):
    port, parity = walk_back(modules, roles, top, module, prefix, net, stack, None)
    if port not in SHIFT_VALUES:
        raise ScanError(f"multiplexer {path} on the chain is selected by {port}, which is not held while shifting")
    return SHIFT_VALUES[port] ^ parity


def scan_enable_name(modules, roles, top, module, prefix, instance, stack):
    select = connection(module, instance, roles.role(module.instances[instance][0])[1])
    port, parity = walk_back(modules, roles, top, module, prefix, select, list(stack), None)
    return ("!" if parity else "") + port


def trace(modules, roles, top, scan_out):
    """Walks back from a scan_out bit to the scan_in that feeds it, collecting the storage cells."""
    flops, latches = [], []

    def storage(module, prefix, instance, cell, role, parity, stack):
        record = {"name": prefix + instance, "cell": cell, "out_parity": parity, "leaf": instance,
                  "prefix": prefix, "kind": role[0]}
        if role[0] == "latch":
            latches.append((record, len(flops)))
        else:
            flops.append(record)
            data = connection(module, instance, role[1])
            if role[0] == "scan_flop":
                try:
                    enable, enable_parity = walk_back(modules, roles, top, module, prefix,
                                                      connection(module, instance, role[3]), list(stack), None)
                    record["enable"] = ("!" if enable_parity else "") + enable
                except ScanError as error:
                    record["enable"] = f"not traced, {error}"
            else:
                driver = module.drivers.get(data)
                mux = driver and module.instances[driver[0]][0] not in modules and \
                    roles.role(module.instances[driver[0]][0])[0] == "mux"
                if not mux:
                    raise ScanError(f"{record['name']} ({cell}) is on the chain to {scan_out} with no scan input "
                                    f"and no multiplexer on {role[1]}")
                record["enable"] = f"{scan_enable_name(modules, roles, top, module, prefix, driver[0], stack)} " \
                    f"through multiplexer {prefix}{driver[0]}"
        return parity, connection(module, instance, role[1])

    try:
        scan_in, total = walk_back(modules, roles, top, modules[top], "", scan_out, [], storage)
    except ScanError as error:
        raise ScanError(f"chain to {scan_out}: {error}")

    # order from scan_in
    flops.reverse()
    for record in flops:
        record["in_parity"] = total ^ record["out_parity"]
    chain_latches = []
    for record, later in reversed(latches):
        record["after"] = len(flops) - later - 1
        chain_latches.append(record)
    return {"scan_in": scan_in, "scan_out": scan_out, "inversion": total, "flops": flops, "latches": chain_latches}


# PLACEMENT

def read_components(path):
    places, units, area = {}, None, None
    with open(path) as channel:
        statement = ""
        inside = False
        for line in channel:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                    area = (numbers[2] - numbers[0], numbers[3] - numbers[1])
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             statement, re.S)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                places[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            statement = ""
    if units is None or not places:
        raise ScanError(f"{path}: no units or no placed components")
    return places, units, area


def locate(chains, top_places, partition_places):
    top_components, top_units, _ = top_places
    partition_components, partition_units, _ = partition_places
    for chain in chains:
        for record in chain["flops"] + chain["latches"]:
            if not record["prefix"]:
                place = top_components.get(record["leaf"])
                if place is None:
                    raise ScanError(f"{record['name']} is not placed in the top DEF")
                record["x"], record["y"] = place[1] / top_units, place[2] / top_units
                continue
            block = record["prefix"].rstrip("/")
            if "/" in block:
                raise ScanError(f"{record['name']}: more than one level of hierarchy")
            origin = top_components.get(block)
            place = partition_components.get(record["leaf"])
            if origin is None or place is None:
                raise ScanError(f"{record['name']} is not placed in the DEFs")
            # Only an unrotated partition is placed as is. Flipped ones would need the cell's own size from the LEF.
            if origin[3] != "N":
                raise ScanError(f"{block} is placed {origin[3]}, and only N is handled")
            record["x"] = origin[1] / top_units + place[1] / partition_units
            record["y"] = origin[2] / top_units + place[2] / partition_units


# REPORT

def count_scan_flops(modules, roles, module):
    count = 0
    for cell, _ in module.instances.values():
        if cell in modules:
            count += count_scan_flops(modules, roles, modules[cell])
        elif roles.role(cell)[0] == "scan_flop":
            count += 1
    return count


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def write_report(channel, top, sources, chains, scan_flops, enables):
    channel.write(f"design {top}\n")
    for kind, path, sha in sources:
        channel.write(f"{kind} {os.path.relpath(path, ROOT)} {sha}\n")
    on_chains = sum(len(chain["flops"]) for chain in chains)
    scan_on_chains = sum(record["kind"] == "scan_flop" for chain in chains for record in chain["flops"])
    channel.write(f"\nchains                              {len(chains):6d}\n")
    channel.write(f"flops on the chains                 {on_chains:6d}\n")
    channel.write(f"  with no scan input (multiplexer)  {on_chains - scan_on_chains:6d}\n")
    channel.write(f"scan flops on no chain              {scan_flops - scan_on_chains:6d} of {scan_flops}\n")
    channel.write("\nflops  scan enable\n")
    for source, count in sorted(enables.items()):
        channel.write(f"{count:5d}  {source}\n")

    channel.write("\nchain  scan_in      scan_out      length  latches  inversion  first flop, last flop\n")
    for index, chain in enumerate(chains):
        channel.write(f"{index:<6d} {chain['scan_in']:12s} {chain['scan_out']:12s} {len(chain['flops']):7d} "
                      f"{len(chain['latches']):8d} {chain['inversion']:10d}  "
                      f"{chain['flops'][0]['name']}, {chain['flops'][-1]['name']}\n")

    channel.write("\nchain  after  cell            x_um      y_um  lockup latch\n")
    for index, chain in enumerate(chains):
        for record in chain["latches"]:
            channel.write(f"{index:<6d} {record['after']:5d}  {record['cell']:14s} {record['x']:8.2f} "
                          f"{record['y']:9.2f}  {record['name']}\n")

    channel.write("\nchain  position  in  out      x_um      y_um  flop\n")
    for index, chain in enumerate(chains):
        for position, record in enumerate(chain["flops"]):
            channel.write(f"{index:<6d} {position:8d} {record['in_parity']:3d} {record['out_parity']:4d} "
                          f"{record['x']:9.2f} {record['y']:9.2f}  {record['name']}\n")


# COMPARISON

def read_pattern_chains(path):
    chains, sources = {}, {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] in ("netlist", "def"):
                sources[os.path.basename(fields[1])] = fields[2]
            elif fields[0] == "chain":
                chains[int(fields[1])] = {"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[-1]),
                                          "cells": {}}
            elif fields[0] == "cell":
                chain, position = int(fields[1]), int(fields[2])
                chains[chain]["cells"][position] = (int(fields[3]), int(fields[4]), fields[5])
            elif fields[0] == "patterns":
                break
    return chains, sources


def compare(chains, sources, path):
    theirs, their_sources = read_pattern_chains(path)
    differences = []
    for kind, source, sha in sources:
        name = os.path.basename(source)
        if their_sources.get(name) != sha:
            differences.append(f"{kind} {name}: pattern file has {their_sources.get(name)}, read {sha}")
    if len(theirs) != len(chains) or sorted(theirs) != list(range(len(theirs))):
        differences.append(f"chains: pattern file has {sorted(theirs)}, netlist has {len(chains)}")
    for index, chain in enumerate(chains):
        other = theirs.get(index)
        if other is None:
            continue
        for field, mine in (("scan_in", chain["scan_in"]), ("scan_out", chain["scan_out"]),
                            ("length", len(chain["flops"]))):
            if other[field] != mine:
                differences.append(f"chain {index} {field}: pattern file {other[field]}, netlist {mine}")
        if len(other["cells"]) != other["length"]:
            differences.append(f"chain {index}: pattern file has {len(other['cells'])} cell lines "
                               f"for length {other['length']}")
        for position in range(max(len(chain["flops"]), max(other["cells"], default=-1) + 1)):
            mine = None
            if position < len(chain["flops"]):
                record = chain["flops"][position]
                mine = (record["in_parity"], record["out_parity"], record["name"])
            their_cell = other["cells"].get(position)
            if their_cell != mine:
                show = lambda cell: " ".join(map(str, cell)) if cell else "nothing"
                differences.append(f"chain {index} position {position}: pattern file {show(their_cell)}, "
                                   f"netlist {show(mine)}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="neiva_wse")
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build/neiva_wse/patch/neiva_wse.v"))
    parser.add_argument("--top-def", default=os.path.join(ROOT, "build/neiva_wse/patch/neiva_wse.def"))
    parser.add_argument("--partition-netlist", default=os.path.join(ROOT, "build/wse_stripe/patch/wse_stripe.v"))
    parser.add_argument("--partition-def", default=os.path.join(ROOT, "build/wse_stripe/patch/wse_stripe.def"))
    parser.add_argument("--liberty", action="append", help="default: the kit's cells and memories at typ 1.2 V")
    parser.add_argument("--output", default=os.path.join(ROOT, "build/stil_dev/scan_report.txt"))
    parser.add_argument("--compare", metavar="PATTERNS")
    arguments = parser.parse_args()

    try:
        roles = CellRoles(arguments.liberty or [LIBERTY] + sorted(glob.glob(MACRO_LIBERTY)))
        modules = {}
        read_verilog(arguments.top_netlist, modules)
        read_verilog(arguments.partition_netlist, modules)
        if arguments.top not in modules:
            raise ScanError(f"no module {arguments.top}")
        link(modules, roles)
        top = modules[arguments.top]

        scan_outs = sorted((bit for bit in top.port_bits("output") if re.fullmatch(r"scan_out(\[\d+\])?", bit)),
                           key=lambda bit: int(bit[9:-1] or 0))
        if not scan_outs:
            raise ScanError("the top has no scan_out port")
        chains = [trace(modules, roles, arguments.top, bit) for bit in scan_outs]
        for chain in chains:
            if not re.fullmatch(r"scan_in(\[\d+\])?", chain["scan_in"]):
                raise ScanError(f"chain to {chain['scan_out']} starts at {chain['scan_in']}, not a scan_in")
            if not chain["flops"]:
                raise ScanError(f"chain to {chain['scan_out']} holds no flop")

        # scan flops on no chain
        scan_flops = count_scan_flops(modules, roles, top)

        # scan enables
        enables = {}
        for chain in chains:
            for record in chain["flops"]:
                enables[record["enable"]] = enables.get(record["enable"], 0) + 1

        locate(chains, read_components(arguments.top_def), read_components(arguments.partition_def))
        sources = [("netlist", arguments.top_netlist, digest(arguments.top_netlist)),
                   ("netlist", arguments.partition_netlist, digest(arguments.partition_netlist)),
                   ("def", arguments.top_def, digest(arguments.top_def)),
                   ("def", arguments.partition_def, digest(arguments.partition_def))]
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as channel:
            write_report(channel, arguments.top, sources, chains, scan_flops, enables)
    except (ScanError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"scan report: {error}")
        print("SCAN REPORT FAIL")
        return 1

    print(f"{len(chains)} chains, lengths {', '.join(str(len(chain['flops'])) for chain in chains)}, "
          f"{sum(len(chain['latches']) for chain in chains)} lockup latches, "
          f"inversions {''.join(str(chain['inversion']) for chain in chains)}; report in {arguments.output}")
    if not arguments.compare:
        print("SCAN REPORT PASS")
        return 0
    try:
        differences = compare(chains, sources, arguments.compare)
    except (OSError, ValueError, IndexError, KeyError) as error:
        differences = [f"cannot read {arguments.compare}: {type(error).__name__} {error}"]
    for line in differences[:20]:
        print(line)
    if len(differences) > 20:
        print(f"... {len(differences) - 20} more differences")
    if differences:
        print(f"{len(differences)} differences from {arguments.compare}")
        print("SCAN REPORT FAIL")
        return 1
    print(f"every chain matches {arguments.compare}")
    print("SCAN REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
