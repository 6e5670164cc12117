import argparse
import re
import sys

# The simulator counts toggles on the nets of each module instance, while the timer reads
# activity only from cell pins. The netlists tell which cell pins each net reaches.

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.instances = []


def parse_range(tokens, position):
    # [ msb : lsb ]
    msb = int(tokens[position + 1])
    lsb = int(tokens[position + 3])
    return (msb, lsb), position + 5


def bits_of(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(tokens, position, ranges):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, ranges)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        return [None] * width, position + 1
    if token == ")":
        return [], position
    name = identifier(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    return bits_of(name, ranges), position


def parse_netlist(path, modules):
    with open(path) as handle:
        tokens = verilog_tokens(handle.read())
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(identifier(tokens[position + 1]))
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire", "reg", "tri"):
            direction = token
            position += 1
            width = None
            if tokens[position] == "[":
                width, position = parse_range(tokens, position)
            while True:
                name = identifier(tokens[position])
                if width:
                    module.ranges[name] = width
                if direction in ("input", "output", "inout"):
                    module.ports.append(name)
                position += 1
                if tokens[position] == ";":
                    break
                position += 1
            position += 1
        elif token == "assign":
            while tokens[position] != ";":
                position += 1
            position += 1
        elif module is not None:
            cell = identifier(token)
            position += 1
            if tokens[position] == "#":
                depth = 0
                while True:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    position += 1
                position += 1
            instance = identifier(tokens[position])
            position += 2
            connections = []
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise SystemExit(f"{path}: positional connection on {instance} is not read")
                pin = identifier(tokens[position + 1])
                position += 3
                bits, position = parse_expression(tokens, position, module.ranges)
                connections.append((pin, bits))
                position += 1
            module.instances.append((cell, instance, connections))
            position += 2
        else:
            position += 1


def pin_map(module, modules):
    # net bit -> [(instance, pin)] for leaf cells, and child instance -> module
    loads = {}
    children = {}
    for cell, instance, connections in module.instances:
        if cell in modules:
            children[instance] = modules[cell]
            continue
        for pin, bits in connections:
            for offset, bit in enumerate(bits):
                if bit is None:
                    continue
                name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                loads.setdefault(bit, []).append((instance, name))
    return loads, children


def saif_tree(path):
    with open(path) as handle:
        text = handle.read()
    stack = [[]]
    for token in re.findall(r'\(|\)|"[^"]*"|[^\s()]+', text):
        if token == "(":
            stack.append([])
        elif token == ")":
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or not stack[0] or stack[0][0][0] != "SAIFILE":
        raise SystemExit(f"{path}: not a SAIF file")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def durations(entry):
    values = {}
    for item in entry[1:]:
        if isinstance(item, list) and len(item) == 2:
            values[item[0]] = int(item[1])
    return values


class Counts:
    def __init__(self):
        self.netlist_nets = 0
        self.annotated_nets = 0
        self.unmatched_nets = 0
        self.nets_with_x = 0


def walk(node, module, modules, counts, out, depth, is_top):
    loads, children = pin_map(module, modules)
    counts.netlist_nets += len(loads)
    pins = {}
    ports = []
    child_nodes = []
    for item in node[2:]:
        if not isinstance(item, list) or not item:
            continue
        if item[0] == "NET":
            for entry in item[1:]:
                name = unescape(entry[0])
                values = durations(entry)
                if values.get("TX", 0) > 0:
                    counts.nets_with_x += 1
                known = False
                if name in loads:
                    known = True
                    counts.annotated_nets += 1
                    for instance, pin in loads[name]:
                        pins.setdefault(instance, []).append((pin, values))
                if is_top and (name in module.ports or name.split("[")[0] in module.ports):
                    known = True
                    ports.append((name, values))
                if not known:
                    counts.unmatched_nets += 1
        elif item[0] == "INSTANCE":
            name = unescape(item[1])
            if name in children:
                child_nodes.append((name, item))

    indent = " " * depth
    if ports:
        out.append(f"{indent}(NET")
        for name, values in ports:
            out.append(f"{indent} ({escape(name)} {activity(values)})")
        out.append(f"{indent})")
    for instance, entries in pins.items():
        out.append(f"{indent}(INSTANCE {instance} (NET")
        for pin, values in entries:
            out.append(f"{indent} ({escape(pin)} {activity(values)})")
        out.append(f"{indent}))")
    for name, item in child_nodes:
        out.append(f"{indent}(INSTANCE {name}")
        walk(item, children[name], modules, counts, out, depth + 1, False)
        out.append(f"{indent})")
    missing = set(children) - {name for name, _ in child_nodes}
    if missing:
        raise SystemExit(f"no activity for the instances {' '.join(sorted(missing))} of {module.name}")


def activity(values):
    return " ".join(f"({key} {values.get(key, 0)})" for key in ("T0", "T1", "TX", "TC"))


def find_scope(tree, scope):
    node = tree
    for name in scope.split("/"):
        found = None
        for item in node[1:] if node is tree else node[2:]:
            if isinstance(item, list) and item and item[0] == "INSTANCE" and unescape(item[1]) == name:
                found = item
                break
        if found is None:
            raise SystemExit(f"scope {scope} is not in the activity file")
        node = found
    return node


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("saif_in")
    parser.add_argument("saif_out")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        parse_netlist(path, modules)
    if arguments.top not in modules:
        raise SystemExit(f"no module {arguments.top} in the netlists")

    tree = saif_tree(arguments.saif_in)
    header = {item[0]: item[1:] for item in tree[1:] if isinstance(item, list) and item[0] != "INSTANCE"}
    if "DURATION" not in header or "TIMESCALE" not in header:
        raise SystemExit(f"{arguments.saif_in}: no DURATION or TIMESCALE")
    node = find_scope(tree, arguments.scope)

    counts = Counts()
    out = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        "(DIVIDER / )",
        f"(TIMESCALE {' '.join(header['TIMESCALE'])})",
        f"(DURATION {header['DURATION'][0]})",
        f"(INSTANCE {arguments.top}",
    ]
    walk(node, modules[arguments.top], modules, counts, out, 1, True)
    out += [")", ")"]
    with open(arguments.saif_out, "w") as handle:
        handle.write("\n".join(out) + "\n")

    scale = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    multiplier, unit = header["TIMESCALE"][0], header["TIMESCALE"][-1]
    if unit not in scale:
        multiplier, unit = re.match(r"(\d+)(\w+)", multiplier).groups()
    duration_ns = int(header["DURATION"][0]) * int(multiplier) * scale[unit]
    print(f"SAIF duration_ns {duration_ns:.0f}")
    print(f"SAIF netlist_nets {counts.netlist_nets}")
    print(f"SAIF annotated_nets {counts.annotated_nets}")
    print(f"SAIF unmatched_nets {counts.unmatched_nets}")
    print(f"SAIF nets_with_x {counts.nets_with_x}")


if __name__ == "__main__":
    sys.exit(main())
