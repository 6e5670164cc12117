#!/usr/bin/env python3
"""Samples faults from the fault list and plants each as a stuck-at in its own copy of the netlists."""
import argparse
import os
import random
import re
import sys

import netlist
from pattern_set import FormatError, read_faults
from write_bench import PARTITION, TOP, load_bench, serial_choice

FAULTY_PARTITION = PARTITION + "_fault"


def fail(message):
    print(f"plant faults: {message}", file=sys.stderr)
    sys.exit(1)


def connection(statement, pin):
    """Start and end of the text inside .pin( ... ) in an instance statement."""
    match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(", statement)
    if not match:
        return None
    depth, position = 1, match.end()
    while depth:
        if statement[position] == "(":
            depth += 1
        elif statement[position] == ")":
            depth -= 1
        position += 1
    return match.end(), position - 1


def plant(text, cell, name, pin, value, pins):
    """The module text with one pin of one instance stuck at value, or None and a reason."""
    head = f" {cell} {netlist.escaped(name)} ("
    start = text.find(head)
    if start < 0 or text.find(head, start + 1) >= 0:
        return None, f"instance {name} found {'twice' if start >= 0 else 'nowhere'}"
    end = text.index(";", start)
    statement = text[start:end]
    span = connection(statement, pin)
    if span is None:
        return None, f"{name} has no pin {pin} connected"
    constant = f"1'b{value}"
    if pins.get(pin) == "output":
        net = statement[span[0]:span[1]].strip()
        if not net or net.startswith("{") or "'" in net:
            return None, f"{name}.{pin} drives {net or 'nothing'}"
        statement = statement[:span[0]] + "fault_open" + statement[span[1]:]
        tail = f" wire fault_open;\n assign {net} = {constant};\n"
    else:
        statement = statement[:span[0]] + constant + statement[span[1]:]
        tail = ""
    text = text[:start] + statement + text[end:]
    last = text.rindex("endmodule")
    return text[:last] + tail + text[last:], None


def choose(faults, count, chain_count, redundant_count, seed, instances):
    """A fixed-seed sample spread over units: chain-test faults first, then one fault a unit in
    turn, the units in shuffled order; and a sample of the redundant faults."""
    draw = random.Random(seed)

    def plantable(fault):
        if fault.path == "port" or "/" not in fault.site:
            return False
        found = instances.get(fault.path)
        return found is not None and not found[0].startswith("RM_") and fault.pin in found[1]

    detected = [fault for fault in faults if fault.fault_class == "detected" and plantable(fault)]
    chain = [fault for fault in detected if fault.detail == "pattern=chain"]
    capture = [fault for fault in detected if fault.detail != "pattern=chain"]
    picked = []
    draw.shuffle(chain)
    by_unit = {}
    for fault in chain:
        by_unit.setdefault(fault.unit, []).append(fault)
    while len(picked) < chain_count and any(by_unit.values()):
        for unit in sorted(by_unit):
            if by_unit[unit] and len(picked) < chain_count:
                picked.append(by_unit[unit].pop())
    by_unit = {}
    for fault in capture:
        by_unit.setdefault(fault.unit, []).append(fault)
    for group in by_unit.values():
        draw.shuffle(group)
    units = sorted(by_unit)
    draw.shuffle(units)
    while len(picked) < count and any(by_unit.values()):
        for unit in units:
            if by_unit[unit] and len(picked) < count:
                picked.append(by_unit[unit].pop())
    redundant = [fault for fault in faults if fault.fault_class == "redundant" and plantable(fault)]
    draw.shuffle(redundant)
    return picked, redundant[:redundant_count]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--detected", type=int, default=24)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--redundant", type=int, default=8)
    parser.add_argument("--redundant-patterns", type=int, default=16,
                        help="capture patterns, spread over the set, that each redundant fault runs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-hash-check", action="store_true")
    args = parser.parse_args()

    try:
        faults = read_faults(args.faults)
    except (FormatError, OSError) as error:
        fail(str(error))
    bench = load_bench(args.patterns, args.partition_netlist, args.top_netlist, not args.no_hash_check)
    cells = netlist.read_cell_pins()
    instances = {}
    for cell, name, pins in bench.top.instances:
        instances[name] = (cell, pins, TOP)
    for stripe, (cell, _) in bench.top_instances.items():
        if cell == PARTITION:
            for leaf_cell, name, pins in bench.partition.instances:
                instances[f"{stripe}/{name}"] = (leaf_cell, pins, stripe)

    picked, redundant = choose(faults, args.detected, args.chain, args.redundant, args.seed, instances)
    chain_picked = sum(1 for fault in picked if fault.detail == "pattern=chain")
    shortfall = []
    if len(picked) < 20:
        shortfall.append(f"only {len(picked)} detected faults could be planted, not 20")
    if chain_picked < 2:
        shortfall.append(f"only {chain_picked} planted faults are detected by the chain test, not 2")
    if not picked:
        fail("no detected fault could be planted")

    with open(args.top_netlist) as source:
        top_text = source.read()
    with open(args.partition_netlist) as source:
        partition_text = source.read()
    os.makedirs(args.out, exist_ok=True)
    by_number = {pattern.number: pattern for pattern in bench.patterns.patterns}
    chain_patterns = [pattern for pattern in bench.patterns.patterns if pattern.kind == "chain"]
    redundant_patterns = serial_choice(bench.patterns.patterns, args.redundant_patterns)
    bench.write_direct(os.path.join(args.out, "redundant.dat"), redundant_patterns)
    bench.write_serial(os.path.join(args.out, "chain.dat"), chain_patterns)

    # REFERENCES
    # Every fault run has a run of the good netlists on the same data from the same unknown
    # start, so a mismatch in the fault run, an unknown one too, comes from the fault alone.
    references = {"good_redundant": ("direct", os.path.join(args.out, "redundant.dat")),
                  "good_chain": ("serial", os.path.join(args.out, "chain.dat"))}
    plan = []
    for fault in picked + redundant:
        cell, pins, scope = instances[fault.path]
        leaf = fault.path.split("/", 1)[1] if scope != TOP else fault.path
        folder = os.path.join(args.out, f"fault_{fault.id}")
        os.makedirs(folder, exist_ok=True)
        value = "0" if fault.value == "sa0" else "1"
        if scope == TOP:
            text, reason = plant(top_text, cell, leaf, fault.pin, value, cells[cell])
            files = [args.partition_netlist, os.path.join(folder, "neiva_wse.v")]
            writes = {files[1]: text}
        else:
            text, reason = plant(partition_text, cell, leaf, fault.pin, value, cells[cell])
            if text is not None:
                text = text.replace(f"module {PARTITION} (", f"module {FAULTY_PARTITION} (", 1)
            head = f" {PARTITION} {scope} ("
            if top_text.count(head) != 1:
                fail(f"{TOP} instance {scope} found {top_text.count(head)} times")
            files = [args.partition_netlist, os.path.join(folder, f"{FAULTY_PARTITION}.v"),
                     os.path.join(folder, "neiva_wse.v")]
            writes = {files[1]: text, files[2]: top_text.replace(head, f" {FAULTY_PARTITION} {scope} (")}
        if text is None:
            fail(f"fault {fault.id} {fault.site}: {reason}")
        for path, content in writes.items():
            with open(path, "w") as out:
                out.write(content)
        if fault.fault_class == "redundant":
            reference = "good_redundant"
        elif fault.detail == "pattern=chain":
            reference = "good_chain"
        else:
            number = fault.detecting_pattern()
            if number not in by_number:
                fail(f"fault {fault.id} names pattern {number}, which the pattern set lacks")
            reference = f"good_{number}"
            if reference not in references:
                references[reference] = ("direct", os.path.join(args.out, f"{reference}.dat"))
                bench.write_direct(references[reference][1], [by_number[number]])
        mode, data = references[reference]
        plan.append(" ".join([fault.id, fault.fault_class, fault.unit, fault.site, fault.value, fault.detail,
                              mode, data, ",".join(files), reference]))

    with open(os.path.join(args.out, "plan.txt"), "w") as out:
        out.write("\n".join(plan) + "\n")
    with open(os.path.join(args.out, "shortfall.txt"), "w") as out:
        out.write("".join(line + "\n" for line in shortfall))
    good = f"{args.partition_netlist},{args.top_netlist}"
    with open(os.path.join(args.out, "jobs.txt"), "w") as out:
        for reference, (mode, data) in references.items():
            out.write(f"{reference} {mode} {data} {good}\n")
        for line in plan:
            words = line.split()
            out.write(f"fault_{words[0]} {words[6]} {words[7]} {words[8]}\n")
    print(f"plant faults: {len(picked)} detected ({chain_picked} by the chain test) and {len(redundant)} "
          f"redundant faults planted in {args.out}")
    for line in shortfall:
        print(f"plant faults: {line}")


if __name__ == "__main__":
    main()
