"""Writes the scan pattern set in STIL (IEEE 1450-1999) and checks a STIL file against the pattern set."""

import argparse
import gzip
import hashlib
import io
import os
import re
import sys
import time

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TESTER TIMING (ns)
PERIOD = 40
CLOCK_RISE = 0
CLOCK_FALL = 20
INPUT_TIME = 4.5
STROBE_TIME = 37


class PatternError(Exception):
    pass


# PATTERN FILE

def read_header(channel):
    header = {"netlists": [], "defs": [], "inputs": [], "outputs": [], "constraints": {}, "chains": []}
    for number, line in enumerate(channel, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        key = fields[0]
        if key == "design":
            header["design"] = fields[1]
        elif key in ("netlist", "def"):
            header[key + "s"].append((fields[1], fields[2]))
        elif key in ("inputs", "outputs", "chains"):
            header["count_" + key] = int(fields[1])
        elif key == "input":
            header["inputs"].append(fields[2])
            if int(fields[1]) != len(header["inputs"]) - 1:
                raise PatternError(f"line {number}: input {fields[1]} out of order")
        elif key == "output":
            header["outputs"].append(fields[2])
            if int(fields[1]) != len(header["outputs"]) - 1:
                raise PatternError(f"line {number}: output {fields[1]} out of order")
        elif key == "constrain":
            header["constraints"][fields[1]] = fields[2]
        elif key == "chain":
            if int(fields[1]) != len(header["chains"]):
                raise PatternError(f"line {number}: chain {fields[1]} out of order")
            header["chains"].append({"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[-1]),
                                     "cells": []})
        elif key == "cell":
            chain = header["chains"][int(fields[1])]
            if int(fields[2]) != len(chain["cells"]):
                raise PatternError(f"line {number}: cell {fields[1]} {fields[2]} out of order")
            chain["cells"].append((int(fields[3]), int(fields[4]), fields[5]))
        elif key == "patterns":
            header["count_patterns"] = int(fields[1])
            break
        else:
            raise PatternError(f"line {number}: cannot read {key!r} in the header")
    else:
        raise PatternError("no patterns line")

    for key in ("inputs", "outputs", "chains"):
        if header.get("count_" + key) != len(header[key]):
            raise PatternError(f"{key}: {header.get('count_' + key)} declared, {len(header[key])} listed")
    for chain in header["chains"]:
        if len(chain["cells"]) != chain["length"] or not chain["cells"]:
            raise PatternError(f"chain to {chain['scan_out']}: {len(chain['cells'])} cells for {chain['length']}")
        if len({in_parity ^ out_parity for in_parity, out_parity, _ in chain["cells"]}) != 1:
            raise PatternError(f"chain to {chain['scan_out']}: the cells' parities disagree on the chain's inversion")
    for name in [chain["scan_in"] for chain in header["chains"]] + ["scan_en"] + list(header["constraints"]):
        if name not in header["inputs"]:
            raise PatternError(f"{name} is not an input")
    for chain in header["chains"]:
        if chain["scan_out"] not in header["outputs"]:
            raise PatternError(f"{chain['scan_out']} is not an output")
    return header


def read_patterns(channel, header):
    """Yields each pattern of the file in order, checking its lines against the format."""
    chains = header["chains"]
    inputs, outputs = len(header["inputs"]), len(header["outputs"])
    lines = (line for line in channel if line.strip() and not line.startswith("#"))

    def take(key, fields_count=None):
        line = next(lines, None)
        if line is None:
            raise PatternError(f"file ends where {key} is expected")
        fields = line.split()
        if fields[0] != key or (fields_count and len(fields) != fields_count):
            raise PatternError(f"expected {key}, found {line[:60].strip()}")
        return fields

    def data(text, size, allowed, what):
        if len(text) != size or text.strip(allowed):
            raise PatternError(f"{what}: {len(text)} characters for {size}, or not only {allowed}")
        return text

    for index in range(header["count_patterns"]):
        fields = take("pattern", 3)
        if int(fields[1]) != index or fields[2] not in ("chain", "capture"):
            raise PatternError(f"pattern {fields[1]} {fields[2]} where pattern {index} is expected")
        pattern = {"index": index, "kind": fields[2], "capture": 0}
        pattern["loads"] = []
        for number, chain in enumerate(chains):
            fields = take("load", 3)
            if int(fields[1]) != number:
                raise PatternError(f"pattern {index}: load {fields[1]} out of order")
            pattern["loads"].append(data(fields[2], chain["length"], "01", f"pattern {index} load {number}"))
        if pattern["kind"] == "capture":
            pattern["force"] = data(take("force", 2)[1], inputs, "01", f"pattern {index} force")
            pattern["measure"] = data(take("measure", 2)[1], outputs, "01X", f"pattern {index} measure")
            pattern["capture"] = int(take("capture", 2)[1])
            if pattern["capture"] != 1:
                raise PatternError(f"pattern {index}: {pattern['capture']} capture pulses, only 1 is written")
        pattern["unloads"] = []
        for number, chain in enumerate(chains):
            fields = take("unload", 3)
            if int(fields[1]) != number:
                raise PatternError(f"pattern {index}: unload {fields[1]} out of order")
            pattern["unloads"].append(data(fields[2], chain["length"], "01X", f"pattern {index} unload {number}"))
        if pattern["kind"] == "chain" and pattern["unloads"] != pattern["loads"]:
            raise PatternError(f"chain pattern {index} unloads other values than it loads")
        take("end", 1)
        yield pattern
    if next(lines, None) is not None:
        raise PatternError("lines after the last pattern")


def held_inputs(header, scan_enable):
    values = ["0"] * len(header["inputs"])
    for name, value in header["constraints"].items():
        values[header["inputs"].index(name)] = value
    values[header["inputs"].index("scan_en")] = scan_enable
    return "".join(values)


# STIL WRITER

def quoted(names, per_line=6, indent="      "):
    lines = []
    for start in range(0, len(names), per_line):
        lines.append(" + ".join(f'"{name}"' for name in names[start:start + per_line]))
    return ("\n" + indent + "+ ").join(lines)


class ChainData:
    """Turns a chain's load and unload into the tester's scan_in and scan_out strings."""

    def __init__(self, chain, longest):
        self.padding = longest - chain["length"]
        self.in_parity = numpy.array([cell[0] for cell in chain["cells"]], dtype=numpy.uint8)
        self.out_parity = numpy.array([cell[1] for cell in chain["cells"]], dtype=numpy.uint8)
        self.expect = numpy.zeros((2, 256), dtype=numpy.uint8)
        self.expect[0, [ord("0"), ord("1"), ord("X")]] = [ord("L"), ord("H"), ord("X")]
        self.expect[1, [ord("0"), ord("1"), ord("X")]] = [ord("H"), ord("L"), ord("X")]

    def scan_in(self, load):
        values = numpy.frombuffer(load.encode(), dtype=numpy.uint8) ^ self.in_parity
        # A flush load that repeats every four cells is padded with its own continuation, so the chain
        # test's flush runs on without a break from one load into the next.
        padding = "0" * self.padding
        if len(values) >= 8 and numpy.array_equal(values[4:], values[:-4]):
            longest = len(values) + self.padding
            padding = "".join(chr(values[(longest - 1 - step) % 4]) for step in range(self.padding))
        return padding + values[::-1].tobytes().decode()

    def scan_out(self, unload):
        values = self.expect[self.out_parity, numpy.frombuffer(unload.encode(), dtype=numpy.uint8)]
        return values[::-1].tobytes().decode() + "X" * self.padding


def scan_cells(chain):
    # A '!' marks an inversion between the previous cell (or the scan input) and the next cell (or the scan output).
    words = []
    previous = 0
    for in_parity, out_parity, name in chain["cells"]:
        if in_parity != previous:
            words.append("!")
        words.append(f'"{name}"')
        previous = in_parity
    if chain["cells"][-1][1]:
        words.append("!")
    lines = []
    for start in range(0, len(words), 4):
        lines.append(" ".join(words[start:start + 4]))
    return "\n         ".join(lines)


def write_stil(header, patterns, channel, source):
    inputs, outputs, chains = header["inputs"], header["outputs"], header["chains"]
    scan_inputs = [chain["scan_in"] for chain in chains]
    scan_outputs = [chain["scan_out"] for chain in chains]
    longest = max(chain["length"] for chain in chains)
    write = channel.write

    write("STIL 1.0;\n\n")
    write("Header {\n")
    write(f'   Title "{header["design"]} scan patterns";\n')
    write(f'   Source "{source[0]} sha256 {source[1]}";\n')
    write("   History {\n")
    for kind in ("netlists", "defs"):
        for path, sha in header[kind]:
            write(f"      Ann {{* {kind[:-1]} {path} sha256 {sha} *}}\n")
    write("   }\n")
    write("}\n\n")

    # SIGNALS
    write("Signals {\n")
    write('   "clk" In;\n')
    for name in inputs:
        write(f'   "{name}" In {{ ScanIn; }}\n' if name in scan_inputs else f'   "{name}" In;\n')
    for name in outputs:
        write(f'   "{name}" Out {{ ScanOut; }}\n' if name in scan_outputs else f'   "{name}" Out;\n')
    write("}\n\n")
    write("SignalGroups {\n")
    write(f"   \"all_inputs\" = '{quoted(['clk'] + inputs)}';\n")
    write(f"   \"data_inputs\" = '{quoted(inputs)}';\n")
    write(f"   \"all_outputs\" = '{quoted(outputs)}';\n")
    write(f"   \"scan_inputs\" = '{quoted(scan_inputs)}';\n")
    write(f"   \"scan_outputs\" = '{quoted(scan_outputs)}';\n")
    write("}\n\n")

    # SCAN CHAINS
    write("ScanStructures {\n")
    for index, chain in enumerate(chains):
        inversion = chain["cells"][0][0] ^ chain["cells"][0][1]
        write(f'   ScanChain "chain{index}" {{\n')
        write(f"      ScanLength {chain['length']};\n")
        write(f'      ScanIn "{chain["scan_in"]}";\n')
        write(f'      ScanOut "{chain["scan_out"]}";\n')
        write(f"      ScanInversion {inversion};\n")
        write(f"      ScanCells {scan_cells(chain)};\n")
        write('      ScanMasterClock "clk";\n')
        write("   }\n")
    write("}\n\n")

    # TIMING
    write("Timing {\n")
    write("   // The constraints time the ports from the mean clock arrival at the block's port registers, 3.73 ns\n"
          "   // after the clk pin at the slow corner and 1.67 ns at the fast one, with 0 to 3.5 ns for the inputs\n"
          f"   // at the least (the pixel stream). Inputs change at {INPUT_TIME} ns, after the slow arrival and before the\n"
          "   // fast one plus 3.5 ns, and outputs, which settle within 7.04 ns of the pin edge at the slow corner,\n"
          f"   // are strobed at {STROBE_TIME} ns. Each edge comes before the inputs of its vector and so acts on the\n"
          "   // vector before: the capture vector's pulse ends the load, and the capture edge is the first pulse of\n"
          "   // the next Shift loop.\n")
    for table in ("shift", "capture"):
        write(f'   WaveformTable "{table}" {{\n')
        write(f"      Period '{PERIOD}ns';\n")
        write("      Waveforms {\n")
        write(f"         \"data_inputs\" {{ 0 {{ '{INPUT_TIME}ns' D; }} }}\n")
        write(f"         \"data_inputs\" {{ 1 {{ '{INPUT_TIME}ns' U; }} }}\n")
        write("         \"clk\" { 0 { '0ns' D; } }\n")
        write(f"         \"clk\" {{ P {{ '{CLOCK_RISE}ns' U; '{CLOCK_FALL}ns' D; }} }}\n")
        write("         \"all_outputs\" { X { '0ns' X; } }\n")
        write(f"         \"all_outputs\" {{ L {{ '0ns' X; '{STROBE_TIME}ns' L; }} }}\n")
        write(f"         \"all_outputs\" {{ H {{ '0ns' X; '{STROBE_TIME}ns' H; }} }}\n")
        write("      }\n")
        write("   }\n")
    write("}\n\n")

    write('PatternBurst "scan_burst" {\n   PatList { "scan_patterns"; }\n}\n\n')
    write('PatternExec {\n   PatternBurst "scan_burst";\n}\n\n')

    # PROCEDURES
    unknown_outputs = "X" * len(outputs)
    write("Procedures {\n")
    write('   "load_unload" {\n')
    write('      W "shift";\n')
    write(f'      C {{ "data_inputs" = {held_inputs(header, "1")}; "all_outputs" = {unknown_outputs}; }}\n')
    write(f'      Shift {{ V {{ "scan_inputs" = {"#" * len(chains)}; "scan_outputs" = {"#" * len(chains)}; '
          f'"clk" = P; }} }}\n')
    write("   }\n")
    write('   "capture" {\n')
    write('      W "capture";\n')
    write(f'      V {{ "data_inputs" = {"#" * len(inputs)}; "all_outputs" = {"#" * len(outputs)}; "clk" = P; }}\n')
    write("   }\n")
    write("}\n\n")
    write("MacroDefs {\n")
    write('   "test_setup" {\n')
    write('      W "capture";\n')
    write(f'      C {{ "all_outputs" = {unknown_outputs}; }}\n')
    write(f'      V {{ "data_inputs" = {held_inputs(header, "0")}; "clk" = 0; }}\n')
    write("   }\n")
    write("}\n\n")

    # PATTERNS
    converters = [ChainData(chain, longest) for chain in chains]
    scan_enable = inputs.index("scan_en")
    constrained = [(inputs.index(name), value) for name, value in header["constraints"].items()]
    measure_table = str.maketrans("01X", "LHX")
    cycles = 1
    unloads = ["X" * longest for _ in chains]
    counts = {"chain": 0, "capture": 0}
    write('Pattern "scan_patterns" {\n')
    write('   W "shift";\n')
    write('   Macro "test_setup";\n')
    for pattern in patterns:
        write(f'   "pattern {pattern["index"]}": Call "load_unload" {{\n')
        for converter, chain, load, unload in zip(converters, chains, pattern["loads"], unloads):
            write(f'      "{chain["scan_in"]}" = {converter.scan_in(load)};\n')
            write(f'      "{chain["scan_out"]}" = {unload};\n')
        write("   }\n")
        cycles += longest
        counts[pattern["kind"]] += 1
        if pattern["kind"] == "capture":
            force = pattern["force"]
            if force[scan_enable] != "0" or any(force[index] != value for index, value in constrained):
                raise PatternError(f"pattern {pattern['index']}: force breaks scan_en or a constrained input")
            write('   Call "capture" {\n')
            write(f'      "data_inputs" = {force};\n')
            write(f'      "all_outputs" = {pattern["measure"].translate(measure_table)};\n')
            write("   }\n")
            cycles += 1
        unloads = [converter.scan_out(unload) for converter, unload in zip(converters, pattern["unloads"])]
    write('   "unload": Call "load_unload" {\n')
    for chain, unload in zip(chains, unloads):
        write(f'      "{chain["scan_in"]}" = {"0" * longest};\n')
        write(f'      "{chain["scan_out"]}" = {unload};\n')
    write("   }\n")
    write("}\n")
    cycles += longest
    return {"cycles": cycles, "longest": longest, **counts}


# STIL READER

STIL_TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/|Ann\s*\{\*.*?\*\}|"[^"]*"|'[^']*'|[{};=:]|[^\s{};=:"']+""", re.S)


class Statement:
    def __init__(self, words, block):
        self.words = words
        self.block = block

    def name(self, index=1):
        return self.words[index].strip('"') if len(self.words) > index else None

    def data(self):
        if len(self.words) < 3 or self.words[1] != "=":
            raise PatternError(f"not an assignment: {' '.join(self.words)[:60]}")
        return self.words[0].strip('"'), "".join(self.words[2:])


def stil_tokens(text):
    for match in STIL_TOKEN.finditer(text):
        token = match.group()
        if not (token[0].isspace() or token.startswith(("//", "/*")) or re.match(r"Ann\s*\{\*", token)):
            yield token


class Reader:
    def __init__(self, text):
        self.tokens = stil_tokens(text)
        self.ahead = []

    def peek(self, depth=0):
        while len(self.ahead) <= depth:
            self.ahead.append(next(self.tokens, None))
        return self.ahead[depth]

    def take(self):
        token = self.peek()
        self.ahead.pop(0)
        return token

    def statement(self):
        """Reads one statement, with its block unless it is a Pattern block, which is read lazily."""
        if self.peek() == "}":
            return None
        if self.peek() is not None and self.peek().startswith('"') and self.peek(1) == ":":
            self.take()
            self.take()
        words = []
        while True:
            token = self.take()
            if token is None:
                raise PatternError(f"file ends inside {' '.join(words)[:60]}")
            if token == ";":
                return Statement(words, None)
            if token == "}":
                raise PatternError(f"unexpected }} after {' '.join(words)[:60]}")
            if token == "{":
                if words and words[0] == "Pattern":
                    return Statement(words, self.lazy())
                return Statement(words, self.block())
            words.append(token)

    def block(self):
        statements = []
        while True:
            statement = self.statement()
            if statement is None:
                self.take()
                return statements
            statements.append(statement)

    def lazy(self):
        while True:
            statement = self.statement()
            if statement is None:
                self.take()
                return
            yield statement


def parse_time(text):
    match = re.fullmatch(r"'(-?[\d.]+)ns'", text)
    if not match:
        raise PatternError(f"time {text} is not in ns")
    return float(match.group(1))


class Stil:
    def __init__(self, text):
        self.signals, self.groups, self.chains, self.tables = {}, {}, {}, {}
        self.procedures, self.macros = {}, {}
        self.patterns = None
        self.reader = reader = Reader(text)
        first = reader.statement()
        if first is None or first.words[:2] != ["STIL", "1.0"]:
            raise PatternError("no STIL 1.0 statement")
        while reader.peek() is not None:
            statement = reader.statement()
            kind = statement.words[0]
            if kind == "Signals":
                for signal in statement.block:
                    attributes = [inner.words for inner in signal.block or []]
                    self.signals[signal.name(0)] = (signal.words[1], attributes)
            elif kind == "SignalGroups":
                for group in statement.block:
                    expression = "".join(group.words[2:]).strip("'")
                    self.groups[group.name(0)] = [name.strip().strip('"') for name in expression.split("+")]
            elif kind == "ScanStructures":
                for chain in statement.block:
                    self.read_chain(chain)
            elif kind == "Timing":
                for table in statement.block:
                    self.read_table(table)
            elif kind == "Procedures":
                self.procedures.update((procedure.name(0), procedure.block) for procedure in statement.block)
            elif kind == "MacroDefs":
                self.macros.update((macro.name(0), macro.block) for macro in statement.block)
            elif kind == "Pattern":
                self.patterns = statement.block
                break
            elif kind not in ("Header", "PatternBurst", "PatternExec"):
                raise PatternError(f"cannot read block {kind}")
        if self.patterns is None:
            raise PatternError("no Pattern block")

    def read_chain(self, statement):
        chain = {"cells": [], "inversions": []}
        for item in statement.block:
            key = item.words[0]
            if key == "ScanLength":
                chain["length"] = int(item.words[1])
            elif key in ("ScanIn", "ScanOut"):
                chain[key] = item.name()
            elif key == "ScanInversion":
                chain["inversion"] = int(item.words[1])
            elif key == "ScanCells":
                parity = 0
                for word in item.words[1:]:
                    if word == "!":
                        parity ^= 1
                    else:
                        chain["cells"].append((parity, word.strip('"')))
                chain["out_parity"] = parity ^ chain["cells"][-1][0] if chain["cells"] else None
            elif key != "ScanMasterClock":
                raise PatternError(f"cannot read {key} in chain {statement.name()}")
        self.chains[statement.name()] = chain

    def read_table(self, statement):
        table = {"waveforms": {}}
        for item in statement.block:
            if item.words[0] == "Period":
                table["period"] = parse_time(item.words[1])
            elif item.words[0] == "Waveforms":
                for waveform in item.block:
                    for characters in waveform.block:
                        events = [(parse_time(event.words[0]), event.words[1]) for event in characters.block]
                        for signal in self.expand(waveform.name(0)):
                            for character in characters.words[0]:
                                table["waveforms"].setdefault(signal, {})[character] = events
            else:
                raise PatternError(f"cannot read {item.words[0]} in table {statement.name()}")
        self.tables[statement.name()] = table

    def expand(self, name):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise PatternError(f"unknown signal or group {name}")


# STIL CHECK

class Tester:
    """Replays the STIL vectors on an ideal model of the chains and compares what it sees with the pattern set.

    A chain is held as the values seen from its scan input (each flop's value with its in_parity taken out), so a
    shift is a plain shift. The model has no logic. At a capture edge it checks the forced inputs and the measure,
    and it takes the pattern set's unload as the new state. Every bit the tester drives or compares is checked.
    """

    def __init__(self, stil, header, patterns):
        self.stil, self.patterns = stil, patterns
        self.inputs, self.outputs = header["inputs"], header["outputs"]
        self.values, self.conditions, self.outputs_seen = {}, {}, {}
        self.table = None
        self.cycles, self.checked, self.calls = 0, 0, 0
        self.errors = []
        self.loading = self.pending = self.completed = None
        self.measured = False
        self.chains = []
        for chain in header["chains"]:
            self.chains.append({"scan_in": chain["scan_in"], "scan_out": chain["scan_out"], "length": chain["length"],
                                "in_parity": numpy.array([cell[0] for cell in chain["cells"]], dtype=numpy.int8),
                                "inversion": chain["cells"][0][0] ^ chain["cells"][0][1],
                                "state": numpy.full(chain["length"], 2, dtype=numpy.int8),
                                "origin": numpy.zeros(chain["length"], dtype=numpy.int8), "last_origin": 0})

    def error(self, text):
        self.errors.append(text)
        if len(self.errors) >= 20:
            raise PatternError("stopped after 20 mismatches")

    def where(self):
        return f"pattern {self.completed['index']}" if self.completed else "before the first pattern"

    # WAVEFORMS
    def event_time(self, signal, kinds):
        times = {time for events in self.table["waveforms"].get(signal, {}).values() for time, event in events
                 if event in kinds}
        if len(times) != 1:
            raise PatternError(f"{signal} has {len(times)} times for events {kinds} in the table")
        return times.pop()

    def set_table(self, name):
        if name not in self.stil.tables:
            raise PatternError(f"no WaveformTable {name}")
        self.table = self.stil.tables[name]
        rise = self.event_time("clk", "U")
        # The model takes an edge before every input change and every strobe after the edge, as written.
        for signal in self.inputs:
            if self.event_time(signal, "DU") <= rise:
                raise PatternError(f"{signal} changes at or before the clock edge, which the check does not model")
        for signal in self.outputs:
            strobe = self.event_time(signal, "LH")
            if not rise < strobe < self.table["period"]:
                raise PatternError(f"{signal} is strobed outside the clock edge and the period end")

    # STATEMENTS
    def assign(self, values, statement, parameters):
        signal, data = statement.data()
        signals = self.stil.expand(signal)
        if len(data) != len(signals):
            raise PatternError(f"{signal}: {len(data)} characters for {len(signals)} signals")
        for name, character in zip(signals, data):
            if character == "#":
                if name not in parameters:
                    raise PatternError(f"no parameter for {name}")
                values[name] = parameters[name]
            else:
                values[name] = character

    def run(self, statements, parameters):
        for statement in statements:
            kind = statement.words[0]
            if kind == "W":
                self.set_table(statement.name())
            elif kind == "C":
                for item in statement.block:
                    self.assign(self.conditions, item, parameters)
            elif kind in ("V", "Shift"):
                vector = statement.block if kind == "V" else statement.block[0].block
                if kind == "Shift" and (len(statement.block) != 1 or statement.block[0].words[0] != "V"):
                    raise PatternError("a Shift block must hold one V")
                values = {}
                for item in vector:
                    self.assign(values, item, parameters)
                self.vectors(values, kind == "Shift")
            elif kind == "Macro":
                if statement.name() not in self.stil.macros:
                    raise PatternError(f"no macro {statement.name()}")
                self.run(self.stil.macros[statement.name()], {})
            elif kind == "Call":
                self.call(statement)
            else:
                raise PatternError(f"cannot run {kind}")

    def call(self, statement):
        name = statement.name()
        if name not in self.stil.procedures:
            raise PatternError(f"no procedure {name}")
        parameters = {}
        for item in statement.block or []:
            signal, data = item.data()
            signals = self.stil.expand(signal)
            if len(signals) == 1:
                parameters[signals[0]] = data
            elif len(data) != len(signals):
                raise PatternError(f"{signal}: {len(data)} characters for {len(signals)} signals")
            else:
                parameters.update(zip(signals, data))
        if name == "load_unload":
            self.calls += 1
            self.loading = next(self.patterns, None)
        self.run(self.stil.procedures[name], parameters)
        if name == "load_unload":
            self.pending = self.loading

    # VECTORS
    def vectors(self, vector, shift):
        values = dict(self.values)
        values.update(self.conditions)
        values.update(vector)
        self.conditions = {}
        count = max(len(value) for value in values.values())
        scan_signals = {chain[key] for chain in self.chains for key in ("scan_in", "scan_out")}
        for signal, value in values.items():
            if len(value) != 1 and (not shift or signal not in scan_signals or len(value) != count):
                raise PatternError(f"{signal} has {len(value)} values in a vector of {count}")
        if values.get("clk") not in ("0", "P") or "scan_en" not in values:
            raise PatternError("clk or scan_en has no value")
        clocked = values["clk"] == "P"

        # first edge, on the inputs of the vector before
        if clocked:
            self.edge()
        if self.measured:
            self.error(f"outputs are compared in a vector that no capture follows, after {self.where()}")
        if self.pending is not None:
            self.check_load(self.pending)
            self.pending = None
        compared = [signal for signal in self.outputs if signal not in scan_signals and values.get(signal, "X") != "X"]
        if compared and count > 1:
            raise PatternError(f"{compared[0]} is compared in a Shift loop")
        self.measured = bool(compared)

        # strobes, and the edges between them on this loop's own inputs
        if clocked and count > 1 and values["scan_en"] != "1":
            raise PatternError("a Shift loop runs with scan_en low")
        for chain in self.chains:
            driven = values[chain["scan_in"]]
            if clocked and count > 1:
                pushed = numpy.frombuffer(driven[:-1].encode(), dtype=numpy.uint8).astype(numpy.int8) - 48
                origins = numpy.zeros(count - 1, dtype=numpy.int8)
                # The first values of a long loop fall off the far end of a shorter chain.
                origins[max(0, count - chain["length"]):] = 1
            else:
                pushed = origins = numpy.zeros(0, dtype=numpy.int8)
            queue = numpy.concatenate([chain["state"][::-1], pushed])[:count]
            queue_origin = numpy.concatenate([chain["origin"][::-1], origins])[:count]
            expected = values[chain["scan_out"]]
            self.compare(chain, queue, queue_origin, expected * count if len(expected) == 1 else expected, shift)
            if len(pushed):
                self.push(chain, pushed, origins)
            chain["last_origin"] = int(count >= chain["length"])

        self.values = {signal: value[-1] for signal, value in values.items()}
        self.outputs_seen = {signal: values[signal][-1] if signal in values else "X" for signal in self.outputs}
        self.cycles += count

    def edge(self):
        if self.values.get("scan_en") == "0":
            self.capture()
            return
        if self.values.get("scan_en") != "1":
            raise PatternError("clock edge with scan_en not set")
        for chain in self.chains:
            bit = self.values.get(chain["scan_in"])
            if bit not in ("0", "1"):
                raise PatternError(f"clock edge with {chain['scan_in']} at {bit!r}")
            self.push(chain, numpy.array([int(bit)], dtype=numpy.int8),
                      numpy.array([chain["last_origin"]], dtype=numpy.int8))

    @staticmethod
    def push(chain, bits, origins):
        size, length = len(bits), chain["length"]
        chain["state"] = numpy.concatenate([bits[::-1], chain["state"]])[:length]
        chain["origin"] = numpy.concatenate([origins[::-1], chain["origin"]])[:length]

    def compare(self, chain, seen, origin, expected, unload):
        codes = numpy.frombuffer(expected.encode(), dtype=numpy.uint8)
        value = numpy.where(seen == 2, 2, seen ^ chain["inversion"])
        compared = codes != ord("X")
        wanted = (codes == ord("H")).astype(numpy.int8)
        wrong = compared & ((value == 2) | (value != wanted) | ((codes != ord("H")) & (codes != ord("L"))))
        hidden = ~compared & (value != 2) & (origin == 1) & unload
        if wrong.any() or hidden.any():
            first = int(numpy.argmax(wrong | hidden))
            if unload:
                self.error(f"{chain['scan_out']} strobe {first} after {self.where()}: the file expects "
                           f"{expected[first]}, the chain holds {'01X'[value[first]]}")
            else:
                self.error(f"{chain['scan_out']} in the capture vector of pattern {self.loading['index']}: the "
                           f"measure expects {expected[first]}, the loaded chain gives {'01X'[value[first]]}")
        self.checked += int(compared.sum())

    # PATTERN EVENTS
    def check_load(self, pattern):
        if self.completed is not None:
            self.finish(self.completed)
        self.completed = pattern
        for number, (chain, load) in enumerate(zip(self.chains, pattern["loads"])):
            wanted = (numpy.frombuffer(load.encode(), dtype=numpy.uint8).astype(numpy.int8) - 48) ^ chain["in_parity"]
            if not numpy.array_equal(chain["state"], wanted):
                first = int(numpy.argmax(chain["state"] != wanted))
                self.error(f"pattern {pattern['index']} chain {number}: the load differs first at position {first}")
            self.checked += len(load)
        pattern["captured"] = 0

    def finish(self, pattern):
        if pattern["captured"] != pattern["capture"]:
            self.error(f"pattern {pattern['index']}: {pattern['captured']} capture edges for {pattern['capture']}")

    def capture(self):
        pattern = self.completed
        if pattern is None:
            for chain in self.chains:
                chain["state"][:] = 2
                chain["origin"][:] = 0
            return
        if pattern["kind"] != "capture":
            self.error(f"capture edge after {self.where()}, which is no capture pattern")
            return
        pattern["captured"] += 1
        self.measured = False
        force = "".join(self.values.get(signal, "?") for signal in self.inputs)
        measure = "".join(self.outputs_seen.get(signal, "?") for signal in self.outputs)
        measure = measure.translate(str.maketrans("LH", "01"))
        for name, mine, theirs, signals in (("force", force, pattern["force"], self.inputs),
                                            ("measure", measure, pattern["measure"], self.outputs)):
            if mine != theirs:
                first = next(index for index, pair in enumerate(zip(mine, theirs)) if pair[0] != pair[1])
                self.error(f"pattern {pattern['index']}: {name} differs first at {signals[first]}")
            self.checked += len(theirs)
        for chain, unload in zip(self.chains, pattern["unloads"]):
            codes = numpy.frombuffer(unload.encode(), dtype=numpy.uint8).astype(numpy.int8)
            chain["state"] = numpy.where(codes == ord("X"), 2, (codes - 48) ^ chain["in_parity"]).astype(numpy.int8)
            chain["origin"] = numpy.ones(chain["length"], dtype=numpy.int8)

    def end(self):
        if self.measured:
            self.error("outputs are compared in the last vector")
        if self.pending is not None:
            self.error(f"pattern {self.pending['index']}: its load is never completed")
        if self.completed is not None:
            self.finish(self.completed)
        if next(self.patterns, None) is not None:
            self.error("the STIL file ends before the pattern set")


def compare_structure(stil, header):
    problems = []
    wanted = {"clk": "In", **{name: "In" for name in header["inputs"]}, **{name: "Out" for name in header["outputs"]}}
    for name, direction in wanted.items():
        if name not in stil.signals or stil.signals[name][0] != direction:
            problems.append(f"signal {name} is not declared {direction}")
    for name in stil.signals:
        if name not in wanted:
            problems.append(f"signal {name} is not a port of the pattern set")
    scan_ins = {chain["scan_in"] for chain in header["chains"]}
    scan_outs = {chain["scan_out"] for chain in header["chains"]}
    for name, (direction, attributes) in stil.signals.items():
        marked = {words[0] for words in attributes}
        if ("ScanIn" in marked) != (name in scan_ins) or ("ScanOut" in marked) != (name in scan_outs):
            problems.append(f"signal {name} has scan attributes {sorted(marked)}")
    for group, members in (("data_inputs", header["inputs"]), ("all_outputs", header["outputs"]),
                           ("all_inputs", ["clk"] + header["inputs"])):
        if stil.groups.get(group) != members:
            problems.append(f"group {group} differs from the pattern set's ports")
    if len(stil.chains) != len(header["chains"]):
        problems.append(f"{len(stil.chains)} scan chains for {len(header['chains'])}")
    for index, chain in enumerate(header["chains"]):
        mine = stil.chains.get(f"chain{index}")
        if mine is None:
            problems.append(f"no ScanChain chain{index}")
            continue
        inversion = chain["cells"][0][0] ^ chain["cells"][0][1]
        cells = [(in_parity, name) for in_parity, _, name in chain["cells"]]
        for key, theirs in (("length", chain["length"]), ("ScanIn", chain["scan_in"]),
                            ("ScanOut", chain["scan_out"]), ("inversion", inversion), ("cells", cells),
                            ("out_parity", chain["cells"][-1][1])):
            if mine.get(key) != theirs:
                problems.append(f"chain{index}: {key} differs from the pattern set")
        if mine.get("inversion") != mine["cells"][-1][0] ^ mine["out_parity"]:
            problems.append(f"chain{index}: ScanInversion disagrees with the inversions in ScanCells")
    return problems


# MAIN

def text_output(raw, compressed):
    if not compressed:
        return io.TextIOWrapper(raw, encoding="ascii")
    # No name or time in the gzip header, so the same patterns give the same file and sha256.
    return io.TextIOWrapper(gzip.GzipFile(filename="", fileobj=raw, mode="wb", compresslevel=6, mtime=0),
                            encoding="ascii")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def test_time(cycles):
    return f"{cycles} cycles, {cycles * PERIOD / 1e6:.3f} ms at {1000 // PERIOD} MHz"


def check(arguments):
    with (gzip.open if arguments.stil.endswith(".gz") else open)(arguments.stil, "rt") as channel:
        text = channel.read()
    stil = Stil(text)
    with open(arguments.patterns) as channel:
        header = read_header(channel)
        problems = compare_structure(stil, header)
        for line in problems[:20]:
            print(line)
        tester = Tester(stil, header, read_patterns(channel, header))
        try:
            tester.run(stil.patterns, {})
            tester.end()
            if stil.reader.peek() is not None:
                tester.errors.append(f"text after the Pattern block: {stil.reader.peek()[:40]}")
        except PatternError as error:
            tester.errors.append(str(error))
    for line in tester.errors:
        print(line)
    longest = max(chain["length"] for chain in header["chains"])
    print(f"{tester.calls - 1} patterns and a final unload replayed, {tester.checked} bits compared; "
          f"test time {test_time(tester.cycles)} (longest chain {longest})")
    return not problems and not tester.errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patterns", default=os.path.join(ROOT, "build/patterns/patterns.txt"))
    parser.add_argument("--stil", help="default: build/stil_dev/neiva_wse.stil, with .gz when compressed")
    parser.add_argument("--gzip", action="store_true")
    parser.add_argument("--check", action="store_true", help="read the STIL file back and compare it")
    arguments = parser.parse_args()
    if not arguments.stil:
        arguments.stil = os.path.join(ROOT, "build/stil_dev/neiva_wse.stil" + (".gz" if arguments.gzip else ""))
    started = time.time()

    if arguments.check:
        try:
            passed = check(arguments)
        except (PatternError, OSError, ValueError, KeyError, IndexError) as error:
            print(f"check stopped: {type(error).__name__} {error}")
            passed = False
        print(f"{arguments.stil}: {os.path.getsize(arguments.stil) if os.path.exists(arguments.stil) else 0} bytes, "
              f"checked in {time.time() - started:.1f} s")
        print("STIL CHECK PASS" if passed else "STIL CHECK FAIL")
        return 0 if passed else 1

    partial = arguments.stil + ".partial"
    try:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.stil)), exist_ok=True)
        with open(arguments.patterns) as channel, open(partial, "wb") as raw:
            output = text_output(raw, arguments.stil.endswith(".gz"))
            header = read_header(channel)
            figures = write_stil(header, read_patterns(channel, header), output,
                                 (os.path.relpath(arguments.patterns, ROOT), digest(arguments.patterns)))
            output.close()
        os.replace(partial, arguments.stil)
    except (PatternError, OSError, ValueError) as error:
        print(f"stil: {error}")
        if os.path.exists(partial):
            os.remove(partial)
        print("STIL WRITE FAIL")
        return 1
    print(f"{arguments.stil}: {os.path.getsize(arguments.stil)} bytes, sha256 {digest(arguments.stil)}")
    print(f"{figures['capture']} capture and {figures['chain']} chain patterns, longest chain {figures['longest']}, "
          f"written in {time.time() - started:.1f} s")
    print(f"test time: 1 setup cycle, {figures['longest']} shifts per load with the unload overlapped, "
          f"1 capture cycle per capture pattern, {figures['longest']} shifts for the last unload: "
          f"{test_time(figures['cycles'])}")
    print("STIL WRITE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
