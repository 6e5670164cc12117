#!/usr/bin/env python3
"""Stuck-at pattern generation for the scan design: the engine in C++, the SAT step in pysat."""

import argparse
import ctypes
import hashlib
import multiprocessing
import os
import shutil
import sys
import time

import numpy

CLASSES = ["detected", "redundant", "redundant_constraint", "tied", "unused", "memory_blocked", "undetected", "undecided"]
CLASS = {name: index for index, name in enumerate(CLASSES)}
CAPTURE, CONSTRAINTS_FREE, MEMORY_FREE = 0, 1, 2

core = None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load(library):
    global core
    core = ctypes.CDLL(library)
    core.atpg_configure.argtypes = [ctypes.c_char_p, ctypes.c_char_p]
    core.atpg_random.argtypes = [ctypes.c_int, ctypes.c_double]
    core.atpg_unresolved.argtypes = [ctypes.c_int, ctypes.c_void_p, ctypes.c_int]
    core.atpg_cnf.argtypes = [ctypes.c_int, ctypes.c_int, ctypes.c_void_p, ctypes.c_int]
    core.atpg_add_cubes.argtypes = [ctypes.c_void_p, ctypes.c_int]
    core.atpg_set_class.argtypes = [ctypes.c_int, ctypes.c_int, ctypes.c_int]
    core.atpg_get_class.argtypes = [ctypes.c_int]
    core.atpg_finish.argtypes = [ctypes.c_char_p, ctypes.c_char_p, ctypes.c_double, ctypes.c_int]


def check(result, step):
    if result < 0:
        sys.exit(f"atpg: {step} failed")
    return result


def configure(key, value):
    check(core.atpg_configure(key.encode(), str(value).encode()), f"setting {key}")


def unresolved(mode):
    count = check(core.atpg_unresolved(mode, None, 0), "fault list")
    buffer = numpy.zeros(max(count, 1), dtype=numpy.int32)
    check(core.atpg_unresolved(mode, buffer.ctypes.data, count), "fault list")
    return buffer[:count].tolist()


# SAT STEP
# The engine writes each fault's CNF as: variable count, the input map (count, then slot and
# variable pairs), then clauses grouped by length (length, count, literals), ending with length 0.
_buffer = None


def cnf(fault, mode):
    global _buffer
    if _buffer is None:
        _buffer = numpy.zeros(1 << 22, dtype=numpy.int32)
    while True:
        length = core.atpg_cnf(fault, mode, _buffer.ctypes.data, len(_buffer))
        if length == -1:
            raise RuntimeError(f"CNF of fault {fault} failed")
        if length < -1:
            _buffer = numpy.zeros(-length * 2, dtype=numpy.int32)
            continue
        return _buffer[:length].copy()


def solve(task):
    from pysat.solvers import Solver

    fault, mode, limit = task
    data = cnf(fault, mode)
    restricted = False
    if data[0] == -1:
        # too large a cone: look for a test on the nearest observation points only, which proves nothing if it fails
        restricted = True
        data = cnf(fault, mode | 4)
        if data[0] == -1:
            return fault, "limit", None
    if data[0] == -2:
        return fault, "unobservable", None
    if data[0] == 0:
        return fault, "limit" if restricted else "unsat", None
    at = 1
    mapped = int(data[at])
    at += 1
    slots = data[at:at + 2 * mapped].reshape(mapped, 2)
    at += 2 * mapped
    clauses = []
    while True:
        width = int(data[at])
        if width == 0:
            break
        count = int(data[at + 1])
        at += 2
        clauses.extend(data[at:at + width * count].reshape(count, width).tolist())
        at += width * count
    with Solver(name="minisat22", bootstrap_with=clauses) as solver:
        solver.conf_budget(limit)
        solver.prop_budget(limit * 2000)
        result = solver.solve_limited()
        if result is None:
            return fault, "limit", None
        if not result:
            return fault, "limit" if restricted else "unsat", None
        model = solver.get_model()
    cube = [(int(slot), 1 if model[int(var) - 1] > 0 else 0) for slot, var in slots]
    return fault, "sat", cube


def sat_step(arguments, started):
    limit = arguments.conflicts
    budget = arguments.time_budget
    pool = multiprocessing.get_context("fork").Pool(arguments.threads)
    stats = {"sat": 0, "unsat": 0, "unobservable": 0, "limit": 0, "patterns": 0, "out_of_time": 0}
    proven, unobservable = [], []

    def over():
        return time.time() - started > budget

    # capture model, in rounds of a fixed size so the result does not depend on the thread count
    round_size = arguments.round
    while True:
        targets = unresolved(CAPTURE)
        if not targets:
            break
        if over():
            stats["out_of_time"] = len(targets)
            for fault in targets:
                core.atpg_set_class(fault, CLASS["undecided"], 2)
            break
        # faults far apart in the netlist rarely need the same inputs, so a round mixes them to merge well
        chunk = sorted(targets, key=lambda fault: (fault * 2654435761) & 0xFFFFFFFF)[:round_size]
        results = pool.map(solve, [(fault, CAPTURE, limit) for fault in chunk], chunksize=4)
        data = []
        for fault, status, cube in results:
            stats[status] += 1
            if status == "sat":
                data += [fault, len(cube)]
                for slot, value in cube:
                    data += [slot, value]
            elif status == "unsat":
                core.atpg_set_class(fault, CLASS["redundant"], 1)
                proven.append(fault)
            elif status == "unobservable":
                # no observation point in the capture frame (only through a non-scan flop or a memory)
                core.atpg_set_class(fault, CLASS["undetected"], 1)
                unobservable.append(fault)
            else:
                core.atpg_set_class(fault, CLASS["undecided"], 2)
        if data:
            array = numpy.array(data, dtype=numpy.int32)
            stats["patterns"] += check(core.atpg_add_cubes(array.ctypes.data, len(array)), "pattern merge")
        for fault, status, cube in results:
            if status == "sat" and core.atpg_get_class(fault) != CLASS["detected"]:
                sys.exit(f"atpg: the test for fault {fault} does not detect it in fault simulation")
        print(f"sat: {len(targets)} open, round of {len(chunk)}: {stats}", flush=True)

    # untestable faults: with the memories as free inputs and their inputs observed, then with the constraints free
    # a proof skipped at the budget leaves its faults undecided, never redundant
    def skip(faults):
        for fault in faults:
            if core.atpg_get_class(fault) == CLASS["redundant"]:
                core.atpg_set_class(fault, CLASS["undecided"], 2)
                stats["out_of_time"] += 1

    memory = 0
    if over():
        skip(proven)
    else:
        results = pool.map(solve, [(fault, MEMORY_FREE, limit) for fault in proven + unobservable], chunksize=8)
        for fault, status, cube in results:
            if status == "sat":
                core.atpg_set_class(fault, CLASS["memory_blocked"], -1)
                memory += 1
    constraint = 0
    targets = [fault for fault in proven if core.atpg_get_class(fault) == CLASS["redundant"]]
    if targets and over():
        skip(targets)
    elif targets:
        results = pool.map(solve, [(fault, CONSTRAINTS_FREE, limit) for fault in targets], chunksize=8)
        for fault, status, cube in results:
            if status == "sat":
                core.atpg_set_class(fault, CLASS["redundant_constraint"], -1)
                constraint += 1
    pool.close()
    pool.join()
    print(f"sat: done {stats}, memory blocked {memory}, constraint {constraint}", flush=True)
    return stats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-netlist", default="")
    parser.add_argument("--partition-def", default="")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--engine", required=True, help="the engine's shared library")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--constrain", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--random-words", type=int, default=16)
    parser.add_argument("--random-stop", type=float, default=0.002)
    parser.add_argument("--conflicts", type=int, default=20000)
    parser.add_argument("--time-budget", type=float, default=2400.0, help="seconds before the SAT step stops")
    parser.add_argument("--round", type=int, default=1024, help="faults a SAT round, fixed so results do not depend on threads")
    parser.add_argument("--no-sat", action="store_true")
    parser.add_argument("--no-compaction", action="store_true")
    arguments = parser.parse_args()
    started = time.time()

    load(arguments.engine)
    configure("top_netlist", arguments.top_netlist)
    configure("top_def", arguments.top_def)
    if arguments.partition_netlist:
        configure("partition_netlist", arguments.partition_netlist)
        configure("partition_def", arguments.partition_def)
    for path in arguments.liberty:
        configure("liberty", path)
    configure("threads", arguments.threads)
    configure("seed", arguments.seed)
    for constraint in arguments.constrain:
        port, value = constraint.split("=")
        configure("constrain", f"{port} {value}")

    header = [f"netlist {arguments.top_netlist} {sha256(arguments.top_netlist)}"]
    if arguments.partition_netlist:
        header.append(f"netlist {arguments.partition_netlist} {sha256(arguments.partition_netlist)}")
    header.append(f"def {arguments.top_def} {sha256(arguments.top_def)}")
    if arguments.partition_netlist:
        header.append(f"def {arguments.partition_def} {sha256(arguments.partition_def)}")

    check(core.atpg_build(), "reading the design")
    print(f"build: {time.time() - started:.1f} s, {core.atpg_fault_count()} collapsed faults", flush=True)
    check(core.atpg_random(arguments.random_words, arguments.random_stop), "random patterns")
    print(f"random: {time.time() - started:.1f} s", flush=True)
    stats = None
    if not arguments.no_sat:
        stats = sat_step(arguments, started)
        print(f"sat: {time.time() - started:.1f} s", flush=True)

    # the set is written beside the folder and moved in whole, so a failed run leaves no mixed set
    work = arguments.out.rstrip("/") + ".partial"
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    runtime = time.time() - started
    check(core.atpg_finish(work.encode(), "\n".join(header).encode(), runtime, 0 if arguments.no_compaction else 1), "writing")
    with open(os.path.join(work, "summary.txt"), "a") as file:
        if stats is None:
            file.write("sat_step skipped\n")
        else:
            file.write(f"sat_calls {stats['sat'] + stats['unsat'] + stats['unobservable'] + stats['limit']}\n")
            file.write(f"sat_conflict_limit {stats['limit']}\n")
            file.write(f"sat_time_budget_s {arguments.time_budget:.0f}\n")
            file.write(f"sat_stopped_at_budget {stats['out_of_time']}\n")
        file.write(f"seed {arguments.seed}\n")
        file.write(f"runtime_total_s {time.time() - started:.0f}\n")
    os.makedirs(arguments.out, exist_ok=True)
    for name in ["patterns.txt", "faults.txt", "summary.txt", "chains.txt"]:
        os.replace(os.path.join(work, name), os.path.join(arguments.out, name))
    shutil.rmtree(work, ignore_errors=True)
    print(f"written: {arguments.out} in {time.time() - started:.1f} s", flush=True)


if __name__ == "__main__":
    main()
