#!/usr/bin/env python3
"""Runs the pattern generator on the small netlists of tests/cases/atpg and checks their known answers."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "atpg")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"),
]
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\(")


def write_def(netlist, path, left_out=None):
    # Every cell of the case is placed at the origin: the engine checks names and types only.
    cells = []
    with open(netlist) as file:
        for line in file:
            match = INSTANCE.match(line)
            if match and match.group(2) != left_out:
                cells.append((match.group(2), match.group(1)))
    with open(path, "w") as file:
        file.write("VERSION 5.8 ;\nDESIGN case ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        file.write(f"COMPONENTS {len(cells)} ;\n")
        for name, kind in cells:
            file.write(f"    - {name} {kind} + PLACED ( 0 0 ) N ;\n")
        file.write("END COMPONENTS\nEND DESIGN\n")


def run_engine(engine, netlist, def_path, out, constraints):
    command = [sys.executable, os.path.join(ROOT, "atpg", "atpg.py"), "--engine", engine, "--out", out,
               "--top-netlist", netlist, "--top-def", def_path, "--threads", "2", "--random-words", "2"]
    for path in LIBERTY:
        command += ["--liberty", path]
    for port, value in constraints:
        command += ["--constrain", f"{port}={value}"]
    return subprocess.run(command, capture_output=True, text=True)


def read_faults(path):
    faults = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if words and words[0] == "fault":
                faults[f"{words[2]} {words[3]}"] = (words[4], words[7])
    return faults


def read_patterns(path):
    chains, patterns, inputs = {}, {}, []
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "input":
                inputs.append(words[2])
            elif words[0] == "cell":
                chains.setdefault(int(words[1]), []).append(words[5])
            elif words[0] == "pattern":
                current = int(words[1])
                patterns[current] = {"load": {}, "force": ""}
            elif words[0] == "load":
                patterns[current]["load"][int(words[1])] = words[2]
            elif words[0] == "force":
                patterns[current]["force"] = words[1]
    return chains, patterns, inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant-wrong-answer", action="store_true", help="turn the first expected class into a wrong one")
    arguments = parser.parse_args()

    passed = failed = 0
    planted = False

    def verdict(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    for case in sorted(os.listdir(CASES)):
        folder = os.path.join(CASES, case)
        netlist = os.path.join(folder, "netlist.v")
        if not os.path.isfile(netlist):
            continue
        expectations = []
        constraints = []
        with open(os.path.join(folder, "expect.txt")) as file:
            for line in file:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "constrain":
                    constraints.append((words[1], words[2]))
                else:
                    expectations.append(words)
        if arguments.plant_wrong_answer and not planted:
            for words in expectations:
                if words[0] == "class":
                    words[1] = "detected" if words[1] != "detected" else "redundant"
                    planted = True
                    break
        out = os.path.join(arguments.out, case)
        os.makedirs(out, exist_ok=True)
        def_path = os.path.join(out, "case.def")
        write_def(netlist, def_path)
        result = run_engine(arguments.engine, netlist, def_path, os.path.join(out, "patterns"), constraints)
        with open(os.path.join(out, "engine.log"), "w") as file:
            file.write(result.stdout + result.stderr)
        if result.returncode != 0:
            verdict(False, f"{case}: the engine failed, log in {out}/engine.log")
            continue
        faults = read_faults(os.path.join(out, "patterns", "faults.txt"))
        chains, patterns, inputs = read_patterns(os.path.join(out, "patterns", "patterns.txt"))
        summary = {}
        with open(os.path.join(out, "patterns", "summary.txt")) as file:
            for line in file:
                words = line.split()
                if len(words) == 2:
                    summary[words[0]] = words[1]
        cell_lines = {}
        with open(os.path.join(out, "patterns", "patterns.txt")) as file:
            for line in file:
                words = line.split()
                if words and words[0] == "cell":
                    cell_lines[words[5]] = (int(words[1]), int(words[2]), int(words[3]), int(words[4]))
        for words in expectations:
            kind = words[0]
            text = " ".join(words)
            if kind == "class":
                detail = None
                rest = words[2:]
                if rest and rest[-1].startswith("detail="):
                    detail = rest[-1][len("detail="):]
                    rest = rest[:-1]
                names = [name.strip() for name in " ".join(rest).split("|")]
                found = [name for name in names if name in faults]
                ok = len(found) == 1 and faults[found[0]][0] == words[1] and (detail is None or faults[found[0]][1] == detail)
                got = [f"{name}: {faults[name][0]} {faults[name][1]}" for name in found] or ["no such fault"]
                verdict(ok, f"{case}: {text} (found {'; '.join(got)})")
            elif kind == "chain":
                got = [path for path in chains.get(int(words[1]), [])]
                verdict(got == words[2:], f"{case}: {text} (found {' '.join(got)})")
            elif kind == "parity":
                got = cell_lines.get(words[1])
                ok = got is not None and got[2] == int(words[2]) and got[3] == int(words[3])
                verdict(ok, f"{case}: {text} (found {got})")
            elif kind == "vector":
                assignments = [word for word in words[1:] if "=" in word and "/" not in word]
                names = [name.strip() for name in " ".join(word for word in words[1:] if word not in assignments).split("|")]
                found = [name for name in names if name in faults]
                ok = len(found) == 1 and faults[found[0]][0] == "detected" and faults[found[0]][1].startswith("pattern=")
                if ok:
                    number = faults[found[0]][1].split("=")[1]
                    pattern = patterns.get(int(number)) if number.isdigit() else None
                    ok = pattern is not None
                    for assignment in assignments:
                        name, value = assignment.split("=")
                        if not ok:
                            break
                        if name in cell_lines:
                            chain, position = cell_lines[name][0], cell_lines[name][1]
                            ok = pattern["load"][chain][position] == value
                        elif name in inputs:
                            ok = pattern["force"][inputs.index(name)] == value
                        else:
                            ok = False
                got = [f"{name}: {faults[name][0]} {faults[name][1]}" for name in found] or ["no such fault"]
                verdict(ok, f"{case}: {text} (found {'; '.join(got)})")
            elif kind == "physical_only":
                verdict(summary.get("physical_only_cells") == words[1], f"{case}: {text} (found {summary.get('physical_only_cells')})")
            elif kind == "error_without_component":
                broken = os.path.join(out, "missing.def")
                write_def(netlist, broken, left_out=words[1])
                failure = run_engine(arguments.engine, netlist, broken, os.path.join(out, "missing"), constraints)
                message = " ".join(words[2:])
                ok = failure.returncode != 0 and message in failure.stderr
                verdict(ok, f"{case}: the engine stops when {words[1]} has no DEF component (exit {failure.returncode})")
            else:
                verdict(False, f"{case}: unknown expectation {text}")
    print(f"{passed} passed, {failed} failed")
    print("ATPG TESTS " + ("PASS" if failed == 0 and passed > 0 else "FAIL"))
    sys.exit(0 if failed == 0 and passed > 0 else 1)


if __name__ == "__main__":
    main()
