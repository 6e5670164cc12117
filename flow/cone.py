"""Writes the layout commands that copy registers' input cones from a new netlist.

The cones of the named registers are taken from the synthesized netlist of the changed RTL,
back to register outputs, ports and constants. The Tcl that this writes creates each gate of a
cone with a new name, joins its inputs to the nets that the same registers and ports drive in
the routed layout, and moves the registers' data pins onto the cones' outputs.
"""

import argparse
import fnmatch
import re
import sys

# NETLIST
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\(\s*(.*?)\s*\)\s*,?\s*$")
CONSTANT = re.compile(r"^1'[bh]([01])$")
TIES = {"sg13g2_tielo": "0", "sg13g2_tiehi": "1"}


def clean(name):
    if name.startswith("\\"):
        return name[1:]
    return name


def read_directions(lef_files):
    directions = {}
    for lef in lef_files:
        cell = None
        pin = None
        with open(lef) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    directions[cell] = {}
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    directions[cell][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                    cell = None
    return directions


def read_netlist(path):
    instances = {}
    inputs = set()
    current = None
    with open(path) as channel:
        for line in channel:
            if line.lstrip().startswith("input "):
                body = line.strip().rstrip(";")[len("input "):].strip()
                match = re.match(r"\[(\d+):(\d+)\]\s+(.*)", body)
                if match:
                    high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add(f"{clean(name)}[{bit}]")
                else:
                    inputs.add(clean(body))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = clean(match.group(2))
                instances[current] = {"master": match.group(1), "pins": {}}
                continue
            if current:
                match = CONNECTION.match(line)
                if match:
                    instances[current]["pins"][match.group(1)] = clean(match.group(2))
                elif line.strip() == ");":
                    current = None
    return instances, inputs


# CONES
def is_register(master, sequential):
    return any(fnmatch.fnmatch(master, pattern) for pattern in sequential)


def copy_cones(instances, inputs, directions, registers, data_pins, sequential, prefix):
    drivers = {}
    for name, instance in instances.items():
        pins = directions.get(instance["master"])
        if pins is None:
            sys.exit(f"cone: no LEF pins for cell {instance['master']} of {name}")
        for pin, net in instance["pins"].items():
            if pins.get(pin) == "OUTPUT" and net:
                drivers[net] = (name, pin)

    gates = {}
    nets = {}
    leaves = {}
    targets = []

    def visit(net):
        if net in nets or net in leaves:
            return
        constant = CONSTANT.match(net)
        if constant:
            leaves[net] = ("constant", constant.group(1))
            return
        if net in inputs:
            leaves[net] = ("port", net)
            return
        if net not in drivers:
            sys.exit(f"cone: net {net} has no driver")
        name, pin = drivers[net]
        instance = instances[name]
        tie = TIES.get(instance["master"])
        if tie is not None:
            leaves[net] = ("constant", tie)
            return
        if is_register(instance["master"], sequential):
            leaves[net] = ("register", name, pin)
            return
        nets[net] = f"{prefix}net_{len(nets)}"
        if name not in gates:
            gates[name] = f"{prefix}cell_{len(gates)}"
            pins = directions[instance["master"]]
            for input_pin, input_net in instance["pins"].items():
                if pins.get(input_pin) == "INPUT":
                    visit(input_net)

    for pattern in registers:
        matched = [name for name in instances if fnmatch.fnmatch(name, pattern)
                   and is_register(instances[name]["master"], sequential)]
        if len(matched) != 1:
            sys.exit(f"cone: register pattern {pattern} matches {len(matched)} registers")
        name = matched[0]
        for pin in data_pins:
            net = instances[name]["pins"].get(pin)
            if net is None:
                sys.exit(f"cone: register {name} has no pin {pin}")
            visit(net)
            targets.append((name, pin, net))
    return gates, nets, leaves, targets


# LAYOUT COMMANDS
def tcl_quote(text):
    return "{" + text + "}"


def write_tcl(path, instances, directions, gates, nets, leaves, targets):
    with open(path, "w") as channel:
        channel.write("# Generated by flow/cone.py from the synthesized netlist: do not edit.\n")
        channel.write(f"# {len(gates)} gates, {len(nets)} nets, {len(leaves)} inputs, {len(targets)} data pins\n\n")
        for net, kind in sorted(leaves.items()):
            if kind[0] == "constant":
                channel.write(f"cone_leaf {tcl_quote(net)} constant {kind[1]}\n")
            elif kind[0] == "port":
                channel.write(f"cone_leaf {tcl_quote(net)} port {tcl_quote(kind[1])}\n")
            else:
                channel.write(f"cone_leaf {tcl_quote(net)} register {tcl_quote(kind[1])} {kind[2]}\n")
        channel.write("\n")
        for net, new_name in nets.items():
            channel.write(f"cone_net {tcl_quote(net)} {new_name}\n")
        channel.write("\n")
        for name, new_name in gates.items():
            instance = instances[name]
            pins = directions[instance["master"]]
            connections = []
            for pin, net in sorted(instance["pins"].items()):
                if pins.get(pin) in ("INPUT", "OUTPUT") and net:
                    connections.append(f"{pin} {tcl_quote(net)}")
            channel.write(f"cone_gate {new_name} {instance['master']} {tcl_quote(name)} {{{' '.join(connections)}}}\n")
        channel.write("\n")
        for register, pin, net in targets:
            channel.write(f"cone_target {tcl_quote(register)} {pin} {tcl_quote(net)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--register", action="append", required=True, help="register name, * allowed")
    parser.add_argument("--data-pin", action="append", default=None)
    parser.add_argument("--sequential", action="append", default=None, help="cell pattern that ends a cone")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    instances, inputs = read_netlist(arguments.netlist)
    sequential = arguments.sequential or ["sg13g2_*df*", "sg13g2_dl[hl]*", "sg13g2_*lgcp*", "RM_*", "wse_stripe"]
    data_pins = arguments.data_pin or ["D"]
    gates, nets, leaves, targets = copy_cones(instances, inputs, directions, arguments.register,
                                              data_pins, sequential, arguments.prefix)
    write_tcl(arguments.out, instances, directions, gates, nets, leaves, targets)
    print(f"cone: {len(gates)} gates, {len(nets)} nets, {len(leaves)} inputs, {len(targets)} data pins")
    for net, kind in sorted(leaves.items()):
        print(f"cone: input {net}: {' '.join(kind)}")


if __name__ == "__main__":
    main()
