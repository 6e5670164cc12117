"""Writes a random pattern set in the project's pattern format for the chains of a scan report."""

import argparse
import random
import re

CONSTRAINTS = {"test_mode": "1", "rst_n": "1", "reg_rst_n": "1", "mbist_en": "0", "reg_clk": "0"}


def ports(netlist):
    with open(netlist) as channel:
        text = channel.read(200000)
    header = text[:text.index(";", text.index("module"))]
    order = re.findall(r"\w+", header)[2:]
    declared = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", text, re.M):
        bits = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)] if high else [name]
        declared[name] = (direction, bits)
    inputs = [bit for name in order if declared[name][0] == "input" and name != "clk" for bit in declared[name][1]]
    outputs = [bit for name in order if declared[name][0] == "output" for bit in declared[name][1]]
    return inputs, outputs


def read_report(path):
    sources, chains = [], {}
    with open(path) as channel:
        section = None
        for line in channel:
            fields = line.split()
            if fields[:1] in (["netlist"], ["def"]):
                sources.append(fields)
            elif fields[:2] == ["chain", "scan_in"]:
                section = "chains"
            elif fields[:2] == ["chain", "after"]:
                section = "latches"
            elif fields[:2] == ["chain", "position"]:
                section = "flops"
            elif section == "chains" and fields:
                chains[int(fields[0])] = {"scan_in": fields[1], "scan_out": fields[2], "cells": []}
            elif section == "flops" and fields:
                chains[int(fields[0])]["cells"].append((fields[2], fields[3], fields[6]))
    return sources, [chains[index] for index in sorted(chains)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True, help="the top netlist, for its ports")
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    sources, chains = read_report(arguments.report)
    inputs, outputs = ports(arguments.netlist)
    constraints = {name: value for name, value in CONSTRAINTS.items() if name in inputs}
    tables = {alphabet: bytes(ord(alphabet[value % len(alphabet)]) for value in range(256))
              for alphabet in ("01", "01X", "0011X")}
    bits = lambda size, alphabet: generator.randbytes(size).translate(tables[alphabet]).decode()

    with open(arguments.output, "w") as channel:
        write = channel.write
        write("# random patterns for the STIL tests, written by tests/cases/stil/synthetic.py and not by the ATPG\n")
        write("design neiva_wse\n")
        for kind, path, sha in sources:
            write(f"{kind} {path} {sha}\n")
        write(f"inputs {len(inputs)}\n")
        write("".join(f"input {index} {name}\n" for index, name in enumerate(inputs)))
        write(f"outputs {len(outputs)}\n")
        write("".join(f"output {index} {name}\n" for index, name in enumerate(outputs)))
        write("".join(f"constrain {name} {value}\n" for name, value in constraints.items()))
        write(f"chains {len(chains)}\n")
        for index, chain in enumerate(chains):
            write(f"chain {index} {chain['scan_in']} {chain['scan_out']} {len(chain['cells'])}\n")
            for position, (in_parity, out_parity, name) in enumerate(chain["cells"]):
                write(f"cell {index} {position} {in_parity} {out_parity} {name}\n")
        write(f"patterns {arguments.patterns}\n")
        for index in range(arguments.patterns):
            kind = "chain" if index == 0 else "capture"
            write(f"pattern {index} {kind}\n")
            loads = [("0011" * len(chain["cells"]))[:len(chain["cells"])] if kind == "chain" else
                     bits(len(chain["cells"]), "01") for chain in chains]
            write("".join(f"load {number} {load}\n" for number, load in enumerate(loads)))
            if kind == "capture":
                force = list(bits(len(inputs), "01"))
                for name, value in {**constraints, "scan_en": "0"}.items():
                    force[inputs.index(name)] = value
                write(f"force {''.join(force)}\n")
                # The scan outputs show the last flop of each chain, through its out_parity.
                measure = list(bits(len(outputs), "01X"))
                for chain, load in zip(chains, loads):
                    if measure[outputs.index(chain["scan_out"])] != "X":
                        measure[outputs.index(chain["scan_out"])] = str(int(load[-1]) ^ int(chain["cells"][-1][1]))
                write(f"measure {''.join(measure)}\n")
                write("capture 1\n")
                unloads = [bits(len(chain["cells"]), "0011X") for chain in chains]
            else:
                unloads = loads
            write("".join(f"unload {number} {unload}\n" for number, unload in enumerate(unloads)))
            write("end\n")


if __name__ == "__main__":
    main()
