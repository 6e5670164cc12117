"""Reader for the flat structural netlists that the layout writes, and for cell pin directions."""
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.DOTALL)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
KIT_MODELS = [
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
]


class NetlistError(Exception):
    pass


def plain(token):
    """The name of an identifier token, with an escaped name's backslash taken off."""
    return token[1:] if token.startswith("\\") else token


def escaped(name):
    """A name as a Verilog identifier, escaped unless it is a simple one."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def constant_bits(token):
    size, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size)
    bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:]
    return ["'" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}       # name -> (direction, msb, lsb) with msb None for a scalar
        self.wires = {}       # name -> (msb, lsb)
        self.instances = []   # (cell, name, {pin: [bits, msb first]})
        self.assigns = []     # (lhs bit, rhs bit)

    def width_of(self, name):
        if name in self.ports:
            return self.ports[name][1:]
        return self.wires.get(name, (None, None))

    def bits(self, name):
        msb, lsb = self.width_of(name)
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        result = []
        for name in self.port_order:
            if direction is None or self.ports[name][0] == direction:
                result.extend(self.bits(name))
        return result


class Parser:
    def __init__(self, text, path):
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def names(self):
        result = [plain(self.take())]
        while self.peek() == ",":
            self.take(",")
            result.append(plain(self.take()))
        self.take(";")
        return result

    def expression(self, module):
        """One connection or assign operand as a list of bits, msb first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if token == ")":
            self.position -= 1
            return []
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(plain(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout"):
                self.take()
                if self.peek() == "wire":
                    self.take()
                msb, lsb = self.range()
                for name in self.names():
                    module.ports[name] = (token, msb, lsb)
            elif token in ("wire", "supply0", "supply1"):
                self.take()
                msb, lsb = self.range()
                for name in self.names():
                    module.wires[name] = (msb, lsb)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                cell = plain(self.take())
                name = plain(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = plain(self.take())
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))


def read_netlist(path):
    """Every module of a netlist file, by name."""
    with open(path) as source:
        parser = Parser(source.read(), path)
    modules = {}
    while parser.peek() is not None:
        module = parser.module()
        modules[module.name] = module
    return modules


def read_cell_models(pdk_root=None):
    """Pin directions and internal wires of the kit's cells and memories:
    {cell: ({pin: direction}, {wire})}."""
    pdk_root = pdk_root or os.environ.get("PDK_ROOT", "/opt/pdk")
    cells = {}
    header = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
    declaration = re.compile(r"^\s*(input|output|inout|wire)\b([^;]*);", re.MULTILINE)
    for relative in KIT_MODELS:
        with open(os.path.join(pdk_root, relative)) as source:
            text = source.read()
        starts = [(match.start(), match[1]) for match in header.finditer(text)]
        for number, (start, name) in enumerate(starts):
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            pins = {}
            wires = set()
            for match in declaration.finditer(text, start, end):
                names = re.sub(r"\[[^\]]*\]", "", match[2])
                for item in names.replace(",", " ").split():
                    if item in ("wire", "reg"):
                        continue
                    if match[1] == "wire":
                        wires.add(item)
                    else:
                        pins[item] = match[1]
            cells[name] = (pins, wires)
    return cells


def read_cell_pins(pdk_root=None):
    """Direction of every pin of the kit's cells and memories: {cell: {pin: direction}}."""
    return {name: pins for name, (pins, _) in read_cell_models(pdk_root).items()}
