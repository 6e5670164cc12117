#!/usr/bin/env python3
"""Generates the pattern bench's includes and data files from a pattern set and the netlists."""
import argparse
import os
import sys

import netlist
from pattern_set import FormatError, read_patterns, sha256

PARTITION = "wse_stripe"
TOP = "neiva_wse"


def fail(message):
    print(f"write bench: {message}", file=sys.stderr)
    sys.exit(1)


def vector(bits):
    """A %b field whose first character is the highest index, so that bit i is bits[i]."""
    return "".join(reversed(bits)).replace("X", "x")


def value_and_care(bits):
    value = "".join("0" if bit == "X" else bit for bit in bits)
    care = "".join("0" if bit == "X" else "1" for bit in bits)
    return vector(value), vector(care)


class Bench:
    def __init__(self, patterns, top, partition, cell_models):
        self.patterns = patterns
        self.top = top
        self.partition = partition
        self.cell_models = cell_models
        self.index_instances()
        self.flat = [cell for chain in patterns.cells for cell in chain]
        self.longest = max(length for _, _, length in patterns.chains)
        self.references = [self.reference(path) for _, _, path in self.flat]
        self.input_index = {port: index for index, port in enumerate(patterns.inputs)}
        self.output_index = {port: index for index, port in enumerate(patterns.outputs)}

    def reference(self, path):
        """The hierarchical name of a chain cell and the model's wire that loads it."""
        parts = path.split("/", 1)
        module, scope = self.top, "dut"
        if len(parts) == 2:
            instance = self.top_instances.get(parts[0])
            if instance is None or instance[0] != PARTITION:
                fail(f"{path}: {parts[0]} is no {PARTITION} instance of {TOP}")
            module, scope, leaf = self.partition, f"dut.{netlist.escaped(parts[0])}", parts[1]
        else:
            leaf = path
        found = self.instances[module.name].get(leaf)
        if found is None:
            fail(f"{path}: no such instance in {module.name}")
        pins, wires = self.cell_models.get(found[0], ({}, set()))
        if pins.get("Q") != "output" or "CLK" not in pins:
            fail(f"{path}: {found[0]} is not a flop with Q")
        load_wire = "delayed_SCD" if "SCD" in pins else "delayed_D"
        if load_wire not in wires:
            fail(f"{path}: the model of {found[0]} has no wire {load_wire}")
        return f"{scope}.{netlist.escaped(leaf)}", load_wire

    def check_ports(self):
        inputs = [bit for bit in self.top.port_bits("input") if bit != "clk"]
        if "clk" not in self.top.ports:
            fail(f"{TOP} has no clk port")
        if sorted(inputs) != sorted(self.patterns.inputs):
            fail(f"the input list differs from {TOP}'s input bits: "
                 f"{sorted(set(inputs) ^ set(self.patterns.inputs))[:8]}")
        outputs = self.top.port_bits("output")
        if sorted(outputs) != sorted(self.patterns.outputs):
            fail(f"the output list differs from {TOP}'s output bits: "
                 f"{sorted(set(outputs) ^ set(self.patterns.outputs))[:8]}")
        if "scan_en" not in self.input_index:
            fail("no scan_en input")

    def shift_inputs(self):
        """Inputs while shifting: constraints at their value, scan_en 1, all else 0."""
        bits = []
        for port in self.patterns.inputs:
            bits.append(self.patterns.constraints.get(port, "1" if port == "scan_en" else "0"))
        return "".join(bits)

    def write_ports(self, path):
        patterns = self.patterns
        lines = [
            f"localparam int INPUTS = {len(patterns.inputs)};",
            f"localparam int OUTPUTS = {len(patterns.outputs)};",
            f"localparam int CELLS = {len(self.flat)};",
            f"localparam int CHAINS = {len(patterns.chains)};",
            f"localparam int LONGEST = {self.longest};",
            "localparam int LENGTHS [CHAINS] = '{"
            + ", ".join(str(length) for _, _, length in patterns.chains) + "};",
            f"localparam int SCAN_EN = {self.input_index['scan_en']};",
            "localparam int SCAN_IN [CHAINS] = '{"
            + ", ".join(str(self.input_index[scan_in]) for scan_in, _, _ in patterns.chains) + "};",
            "localparam int SCAN_OUT [CHAINS] = '{"
            + ", ".join(str(self.output_index[scan_out]) for _, scan_out, _ in patterns.chains) + "};",
            f"localparam logic [INPUTS-1:0] SHIFT_INPUTS = {len(patterns.inputs)}'b{vector(self.shift_inputs())};",
            "",
            "logic clk = 1'b0;",
            "logic [INPUTS-1:0] stimulus;",
            "wire [OUTPUTS-1:0] response;",
            "",
            f"{TOP} dut (",
        ]
        connections = []
        for name in self.top.port_order:
            direction = self.top.ports[name][0]
            if name == "clk":
                connections.append("  .clk(clk)")
                continue
            index = self.input_index if direction == "input" else self.output_index
            vector_name = "stimulus" if direction == "input" else "response"
            bits = [f"{vector_name}[{index[bit]}]" for bit in self.top.bits(name)]
            connections.append(f"  .{netlist.escaped(name)}({{{', '.join(bits)}}})")
        lines.append(",\n".join(connections))
        lines.append(");")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")

    def write_cells(self, path):
        """Loads through the wires behind the models' timing checks, inside each cell, so that no
        net outside it is held. Every force is released right after the load edge, since a scan
        data wire still held would hide a scan enable stuck high in the capture."""
        lines = ["`ifndef SERIAL", "task automatic force_loads();"]
        lines += [f"  force {scope}.{wire} = load[{index}];" for index, (scope, wire) in enumerate(self.references)]
        lines += ["endtask", "", "task automatic release_loads();"]
        lines += [f"  release {scope}.{wire};" for scope, wire in self.references]
        lines += ["endtask", "`endif", "", "task automatic sample_cells();"]
        lines += [f"  cell_q[{index}] = {scope}.Q;" for index, (scope, _) in enumerate(self.references)]
        lines.append("endtask")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")

    def write_cell_list(self, path):
        with open(path, "w") as out:
            index = 0
            for chain, cells in enumerate(self.patterns.cells):
                for position, (_, _, cell_path) in enumerate(cells):
                    out.write(f"{index} {chain} {position} {cell_path}\n")
                    index += 1

    def write_direct(self, path, patterns):
        shift = vector(self.shift_inputs())
        with open(path, "w") as out:
            for pattern in patterns:
                out.write(f"pattern {pattern.number} {pattern.capture}\n")
                out.write(vector("".join(pattern.loads)) + "\n")
                if pattern.kind == "capture":
                    out.write(vector(pattern.force) + "\n")
                    out.write(" ".join(value_and_care(pattern.measure)) + "\n")
                else:
                    out.write(shift + "\n")
                    out.write(" ".join(value_and_care("X" * len(self.patterns.outputs))) + "\n")
                out.write(" ".join(value_and_care("".join(pattern.unloads))) + "\n")

    def write_serial(self, path, patterns):
        """Shift phases for patterns run back to back through the ports, each unload overlapped
        with the next load; the bits of shorter chains are padded at the front."""
        chains = self.patterns.chains
        cells = self.patterns.cells
        with open(path, "w") as out:
            out.write(f"serial {len(patterns)}\n")
            for phase in range(len(patterns) + 1):
                loading = patterns[phase] if phase < len(patterns) else None
                unloading = patterns[phase - 1] if phase > 0 else None
                out.write(f"phase {loading.number if loading else -1} {unloading.number if unloading else -1}\n")
                for chain, (_, _, length) in enumerate(chains):
                    shift_in = []
                    expect = []
                    for cycle in range(self.longest):
                        position = self.longest - 1 - cycle
                        if loading and position < length:
                            bit = int(loading.loads[chain][position]) ^ cells[chain][position][0]
                            shift_in.append(str(bit))
                        else:
                            shift_in.append("0")
                        position = length - 1 - cycle
                        if unloading and position >= 0 and unloading.unloads[chain][position] != "X":
                            bit = int(unloading.unloads[chain][position]) ^ cells[chain][position][1]
                            expect.append(str(bit))
                        else:
                            expect.append("X")
                    out.write(vector("".join(shift_in)) + " " + " ".join(value_and_care("".join(expect))) + "\n")
                if loading:
                    out.write(f"capture {loading.number} {loading.capture}\n")
                    if loading.kind == "capture":
                        out.write(vector(loading.force) + " " + " ".join(value_and_care(loading.measure)) + "\n")
                    else:
                        out.write(vector(self.shift_inputs()) + " "
                                  + " ".join(value_and_care("X" * len(self.patterns.outputs))) + "\n")

    def index_instances(self):
        self.instances = {}
        for module in (self.top, self.partition):
            self.instances[module.name] = {name: (cell, pins) for cell, name, pins in module.instances}
        self.top_instances = self.instances[TOP]


def serial_choice(patterns, captures):
    """Every chain pattern and the given number of capture patterns spread over the set."""
    chain = [pattern for pattern in patterns if pattern.kind == "chain"]
    capture = [pattern for pattern in patterns if pattern.kind == "capture"]
    if len(capture) <= captures:
        picked = capture
    elif captures == 1:
        picked = capture[:1]
    else:
        picked = [capture[round(step * (len(capture) - 1) / (captures - 1))] for step in range(captures)]
    return chain + picked


def load_bench(patterns_path, partition_path, top_path, check_hashes=True):
    try:
        patterns = read_patterns(patterns_path)
    except (FormatError, OSError) as error:
        fail(str(error))
    if patterns.design != TOP:
        fail(f"design {patterns.design}, not {TOP}")
    if check_hashes:
        listed = {os.path.basename(path): digest for path, digest in patterns.netlists}
        for path in (top_path, partition_path):
            name = os.path.basename(path)
            if name not in listed:
                fail(f"the pattern set names no netlist {name}")
            if listed[name] != sha256(path):
                fail(f"{path} is not the netlist that the patterns were made from (sha256 differs)")
    modules = netlist.read_netlist(partition_path)
    modules.update(netlist.read_netlist(top_path))
    if TOP not in modules or PARTITION not in modules:
        fail(f"the netlists hold {sorted(modules)}, not {TOP} and {PARTITION}")
    bench = Bench(patterns, modules[TOP], modules[PARTITION], netlist.read_cell_models())
    bench.check_ports()
    return bench


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--parts", type=int, default=2, help="direct-load runs the patterns are split over")
    parser.add_argument("--serial-captures", type=int, default=4)
    parser.add_argument("--only", help="comma-separated pattern numbers, the rest left out")
    parser.add_argument("--sample", type=int, help="only the chain patterns and this many capture patterns")
    parser.add_argument("--no-serial", action="store_true")
    parser.add_argument("--no-hash-check", action="store_true")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    bench = load_bench(args.patterns, args.partition_netlist, args.top_netlist, not args.no_hash_check)
    patterns = bench.patterns.patterns
    if args.only:
        wanted = [int(number) for number in args.only.split(",")]
        patterns = [pattern for pattern in patterns if pattern.number in wanted]
        if len(patterns) != len(set(wanted)):
            fail(f"the pattern set lacks some of patterns {args.only}")
    if args.sample:
        patterns = serial_choice(patterns, args.sample)
    bench.write_ports(os.path.join(args.out, "ports.svh"))
    bench.write_cells(os.path.join(args.out, "cells.svh"))
    bench.write_cell_list(os.path.join(args.out, "cells.txt"))
    size = -(-len(patterns) // args.parts)
    for part in range(args.parts):
        bench.write_direct(os.path.join(args.out, f"direct_{part}.dat"), patterns[part * size:(part + 1) * size])
    serial = [] if args.no_serial else serial_choice(patterns, args.serial_captures)
    if serial:
        bench.write_serial(os.path.join(args.out, "serial.dat"), serial)
    with open(os.path.join(args.out, "plan.txt"), "w") as plan:
        plan.write(f"patterns {len(patterns)}\n")
        plan.write(f"cells {len(bench.flat)}\n")
        plan.write(f"parts {args.parts}\n")
        plan.write("serial " + " ".join(str(pattern.number) for pattern in serial) + "\n")
        plan.write("numbers " + " ".join(str(pattern.number) for pattern in patterns) + "\n")
        plan.write("kinds " + " ".join(pattern.kind for pattern in patterns) + "\n")
    netlists = f"{args.partition_netlist},{args.top_netlist}"
    with open(os.path.join(args.out, "jobs.txt"), "w") as jobs:
        for part in range(args.parts):
            jobs.write(f"direct_{part} direct {os.path.join(args.out, f'direct_{part}.dat')} {netlists}\n")
        if serial:
            jobs.write(f"serial serial {os.path.join(args.out, 'serial.dat')} {netlists}\n")
    print(f"write bench: {len(patterns)} patterns, {len(bench.flat)} chain cells, {args.parts} direct parts, "
          f"serial patterns {[pattern.number for pattern in serial]}")


if __name__ == "__main__":
    main()
