#!/usr/bin/env python3
"""Writes a small pattern set in the engine's format for trials of the pattern check.

The chains are traced back from each scan_out through the netlists. Measure and unload bits are
X unless --observed gives the values that a run of the bench saw, which turns the set into a
reference of the simulator's own results, good only to try the bench's mechanics."""
import argparse
import os
import random
import re
import sys

import netlist
from pattern_set import sha256

CONSTRAINTS = {"test_mode": "1", "rst_n": "1", "reg_rst_n": "1", "mbist_en": "0", "reg_clk": "0"}
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")


def drivers(module, cells, submodules):
    result = {}
    for cell, name, pins in module.instances:
        if cell in submodules:
            directions = {pin: port[0] for pin, port in submodules[cell].ports.items()}
        else:
            directions = cells[cell]
        for pin, bits in pins.items():
            if directions.get(pin) == "output":
                for index, bit in enumerate(bits):
                    result[bit] = (cell, name, pin, index, pins)
    for left, right in module.assigns:
        result[left] = ("assign", right)
    return result


def trace_chain(top, partition, cells, scan_out):
    """Flops from scan_out back to scan_in as (path, parity from Q to scan_out), and scan_in."""
    submodules = {partition.name: partition}
    driver_maps = {top.name: drivers(top, cells, submodules), partition.name: drivers(partition, cells, {})}
    module, prefix, parent_pins = top, "", None
    net, parity, flops = scan_out, 0, []
    for _ in range(1000000):
        found = driver_maps[module.name].get(net)
        if found is None:
            if module is top:
                return flops, parity, net
            name = net.split("[")[0]
            position = module.bits(name).index(net)
            net = parent_pins[name][position]
            module, prefix, parent_pins = top, "", None
            continue
        if found[0] == "assign":
            net = found[1]
            continue
        cell, name, pin, index, pins = found
        if cell == partition.name:
            module, prefix, parent_pins = partition, name + "/", pins
            net = partition.bits(pin)[index]
        elif BUFFERS.match(cell):
            net = pins["A"][0]
        elif cell.startswith("sg13g2_inv"):
            parity ^= 1
            net = pins["A"][0]
        elif cell.startswith("sg13g2_dllrq"):
            net = pins["D"][0]
        elif cell.startswith("sg13g2_mux2"):
            net = pins["A1"][0]
        elif cell.startswith("sg13g2_sdfrbpq"):
            flops.append((prefix + name, parity))
            net = pins["SCD"][0]
        elif cell.startswith("sg13g2_dfrbpq"):
            flops.append((prefix + name, parity))
            net = pins["D"][0]
        else:
            sys.exit(f"own patterns: chain of {scan_out} meets {cell} {prefix}{name}.{pin}")
    sys.exit(f"own patterns: chain of {scan_out} does not end")


def read_observed(path):
    observed = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if words and words[0] == "observed":
                observed[(int(words[1]), words[2])] = words[3]
    return observed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--captures", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--observed", help="a bench log whose observed lines fill measure and unload")
    parser.add_argument("--x-rate", type=float, default=0.0, help="share of filled bits left X")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = netlist.read_cell_pins()
    partition = netlist.read_netlist(args.partition_netlist)["wse_stripe"]
    top = netlist.read_netlist(args.top_netlist)["neiva_wse"]
    inputs = [bit for bit in top.port_bits("input") if bit != "clk"]
    outputs = top.port_bits("output")
    scan_outs = sorted((bit for bit in outputs if bit.startswith("scan_out[")), key=lambda bit: int(bit[9:-1]))

    chains = []
    for scan_out in scan_outs:
        flops, total, scan_in = trace_chain(top, partition, cells, scan_out)
        flops.reverse()
        chains.append((scan_in, scan_out, [((total - out) % 2, out, path) for path, out in flops]))

    observed = read_observed(args.observed) if args.observed else {}
    draw = random.Random(args.seed)
    keep = random.Random(args.seed + 1)

    def expected(key, length):
        if key not in observed:
            return "X" * length
        text = observed[key].upper().replace("Z", "X")
        return "".join("X" if keep.random() < args.x_rate else bit for bit in text)

    lines = ["# trial patterns for the pattern check", "design neiva_wse"]
    for path in (args.top_netlist, args.partition_netlist):
        lines.append(f"netlist {path} {sha256(path)}")
    lines.append(f"inputs {len(inputs)}")
    lines += [f"input {index} {bit}" for index, bit in enumerate(inputs)]
    lines.append(f"outputs {len(outputs)}")
    lines += [f"output {index} {bit}" for index, bit in enumerate(outputs)]
    lines += [f"constrain {port} {value}" for port, value in CONSTRAINTS.items()]
    lines.append(f"chains {len(chains)}")
    for chain, (scan_in, scan_out, flops) in enumerate(chains):
        lines.append(f"chain {chain} {scan_in} {scan_out} {len(flops)}")
    for chain, (_, _, flops) in enumerate(chains):
        lines += [f"cell {chain} {position} {in_parity} {out_parity} {path}"
                  for position, (in_parity, out_parity, path) in enumerate(flops)]
    lines.append(f"patterns {args.captures + 1}")
    for number in range(args.captures + 1):
        kind = "chain" if number == 0 else "capture"
        lines.append(f"pattern {number} {kind}")
        loads = ["".join(draw.choice("01") for _ in flops) for _, _, flops in chains]
        lines += [f"load {chain} {bits}" for chain, bits in enumerate(loads)]
        if kind == "capture":
            force = "".join(CONSTRAINTS.get(bit, "0" if bit == "scan_en" else draw.choice("01")) for bit in inputs)
            lines += [f"force {force}", f"measure {expected((number, 'measure'), len(outputs))}", "capture 1"]
            for chain, (_, _, flops) in enumerate(chains):
                lines.append(f"unload {chain} {expected((number, f'unload{chain}'), len(flops))}")
        else:
            lines += [f"unload {chain} {bits}" for chain, bits in enumerate(loads)]
        lines.append("end")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"own patterns: {len(chains)} chains of {[len(flops) for _, _, flops in chains]} flops, "
          f"{args.captures + 1} patterns in {args.out}")


if __name__ == "__main__":
    main()
