"""Strict readers of the pattern set (patterns.txt) and of the fault list (faults.txt)."""
import hashlib
import re

KINDS = ("chain", "capture")
FAULT_CLASSES = ("detected", "redundant", "redundant_constraint", "tied", "unused", "memory_blocked",
                 "undetected", "undecided")


class FormatError(Exception):
    pass


class Pattern:
    def __init__(self, number, kind):
        self.number = number
        self.kind = kind
        self.loads = []
        self.force = None
        self.measure = None
        self.capture = 0
        self.unloads = []


class PatternSet:
    def __init__(self):
        self.design = None
        self.netlists = []     # (path, sha256)
        self.defs = []
        self.inputs = []
        self.outputs = []
        self.constraints = {}
        self.chains = []       # (scan_in, scan_out, length)
        self.cells = []        # per chain, per position: (in_parity, out_parity, path)
        self.patterns = []

    def cell_count(self):
        return sum(length for _, _, length in self.chains)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def records(path):
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            yield number, line.split(" ")


def read_patterns(path):
    result = PatternSet()
    stream = records(path)
    where = [path, 0]

    def fail(message):
        raise FormatError(f"{where[0]}:{where[1]}: {message}")

    def next_record(keyword, fields=None):
        try:
            where[1], words = next(stream)
        except StopIteration:
            fail(f"ends where a '{keyword}' line is due")
        if words[0] != keyword or (fields is not None and len(words) != fields):
            fail(f"expected a '{keyword}' line of {fields} fields, found: {' '.join(words)[:120]}")
        return words

    def number(text, low=0, high=None):
        if not re.fullmatch(r"\d+", text):
            fail(f"not a number: {text}")
        value = int(text)
        if value < low or (high is not None and value > high):
            fail(f"{value} out of range")
        return value

    def bits(text, length, allowed):
        if len(text) != length:
            fail(f"{len(text)} characters where {length} are due")
        if text.strip(allowed):
            fail(f"a character other than {allowed}")
        return text

    result.design = next_record("design", 2)[1]
    peeked = None
    while True:
        where[1], words = next(stream)
        if words[0] == "netlist" and len(words) == 3:
            result.netlists.append((words[1], words[2]))
        elif words[0] == "def" and len(words) == 3:
            result.defs.append((words[1], words[2]))
        else:
            peeked = words
            break
    if peeked[0] != "inputs" or len(peeked) != 2:
        fail("expected an 'inputs' line")
    for index in range(number(peeked[1], 1)):
        words = next_record("input", 3)
        if number(words[1]) != index:
            fail(f"input {index} is due")
        result.inputs.append(words[2])
    words = next_record("outputs", 2)
    for index in range(number(words[1], 1)):
        words = next_record("output", 3)
        if number(words[1]) != index:
            fail(f"output {index} is due")
        result.outputs.append(words[2])
    if len(set(result.inputs)) != len(result.inputs) or len(set(result.outputs)) != len(result.outputs):
        fail("a port bit is listed twice")

    while True:
        where[1], words = next(stream)
        if words[0] != "constrain":
            break
        if len(words) != 3 or words[2] not in ("0", "1") or words[1] not in result.inputs:
            fail("a constraint is not an input bit set to 0 or 1")
        result.constraints[words[1]] = words[2]
    if words[0] != "chains" or len(words) != 2:
        fail("expected a 'chains' line")
    chain_count = number(words[1], 1)
    chain_lines = {}
    cell_lines = {}
    paths = set()
    while True:
        where[1], words = next(stream)
        if words[0] == "chain" and len(words) == 5:
            chain = number(words[1], 0, chain_count - 1)
            if chain in chain_lines:
                fail(f"chain {chain} again")
            if words[2] not in result.inputs or words[3] not in result.outputs:
                fail("a chain's scan_in or scan_out is not a listed port bit")
            chain_lines[chain] = (words[2], words[3], number(words[4], 1))
            cell_lines[chain] = []
        elif words[0] == "cell" and len(words) == 6:
            chain = number(words[1], 0, chain_count - 1)
            if chain not in chain_lines:
                fail(f"a cell of chain {chain} before its chain line")
            if number(words[2]) != len(cell_lines[chain]):
                fail(f"cell {chain} {len(cell_lines[chain])} is due")
            if words[3] not in ("0", "1") or words[4] not in ("0", "1"):
                fail("a parity other than 0 or 1")
            if words[5] in paths:
                fail(f"{words[5]} is on a chain twice")
            paths.add(words[5])
            cell_lines[chain].append((int(words[3]), int(words[4]), words[5]))
        else:
            break
    if sorted(chain_lines) != list(range(chain_count)):
        fail(f"chains {sorted(chain_lines)} listed, not 0 to {chain_count - 1}")
    for chain in range(chain_count):
        if len(cell_lines[chain]) != chain_lines[chain][2]:
            fail(f"chain {chain} has {len(cell_lines[chain])} cells, not its length {chain_lines[chain][2]}")
        result.chains.append(chain_lines[chain])
        result.cells.append(cell_lines[chain])
    if words[0] != "patterns" or len(words) != 2:
        fail(f"expected a 'patterns' line, found: {' '.join(words)[:120]}")
    count = number(words[1], 1)
    numbers = set()
    for _ in range(count):
        words = next_record("pattern", 3)
        if words[2] not in KINDS:
            fail(f"unknown pattern kind {words[2]}")
        pattern = Pattern(number(words[1]), words[2])
        if pattern.number in numbers:
            fail(f"pattern {pattern.number} again")
        numbers.add(pattern.number)
        for chain, (_, _, length) in enumerate(result.chains):
            words = next_record("load", 3)
            if number(words[1]) != chain:
                fail(f"load of chain {chain} is due")
            pattern.loads.append(bits(words[2], length, "01"))
        if pattern.kind == "capture":
            pattern.force = bits(next_record("force", 2)[1], len(result.inputs), "01")
            pattern.measure = bits(next_record("measure", 2)[1], len(result.outputs), "01X")
            pattern.capture = number(next_record("capture", 2)[1], 1, 64)
            for index, port in enumerate(result.inputs):
                if port in result.constraints and pattern.force[index] != result.constraints[port]:
                    fail(f"force sets constrained {port} to {pattern.force[index]}")
                if port == "scan_en" and pattern.force[index] != "0":
                    fail("force sets scan_en to 1")
        for chain, (_, _, length) in enumerate(result.chains):
            words = next_record("unload", 3)
            if number(words[1]) != chain:
                fail(f"unload of chain {chain} is due")
            pattern.unloads.append(bits(words[2], length, "01X"))
        next_record("end", 1)
        result.patterns.append(pattern)
    try:
        where[1], words = next(stream)
        fail(f"a line after the last pattern: {' '.join(words)[:120]}")
    except StopIteration:
        pass
    return result


class Fault:
    def __init__(self, words):
        self.id = words[1]
        self.site = words[2]
        self.value = words[3]
        self.fault_class = words[4]
        self.unit = words[5]
        self.equivalents = int(words[6])
        self.detail = words[7]
        self.path, _, self.pin = self.site.rpartition("/")

    def detecting_pattern(self):
        """The pattern number that the list names, 'chain', or None."""
        if self.detail.startswith("pattern="):
            value = self.detail[len("pattern="):]
            return value if value == "chain" else int(value)
        return None


def read_faults(path):
    faults = []
    for number, words in records(path):
        if (len(words) != 8 or words[0] != "fault" or words[3] not in ("sa0", "sa1")
                or words[4] not in FAULT_CLASSES or not words[6].isdigit() or "/" not in words[2]):
            raise FormatError(f"{path}:{number}: unparsed fault line: {' '.join(words)[:160]}")
        fault = Fault(words)
        if fault.fault_class == "detected":
            value = fault.detail[len("pattern="):] if fault.detail.startswith("pattern=") else ""
            if value != "chain" and not value.isdigit():
                raise FormatError(f"{path}:{number}: a detected fault without pattern=N or pattern=chain")
        faults.append(fault)
    return faults
