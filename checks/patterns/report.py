#!/usr/bin/env python3
"""Reads the pattern simulations' logs, writes the report and gives the verdict."""
import argparse
import os
import re
import sys

RESULT = re.compile(r"^result (\d+) (direct|serial|serial-measure) compared (\d+) skipped (\d+) "
                    r"mismatches (\d+) unknown (\d+)$")
LOAD = re.compile(r"^load (\d+) wrong (\d+)$")
DELAY = re.compile(r"^delay check (\d+) of (\d+) cells")
MISMATCH = re.compile(r"^mismatch (\d+) (.*)$")
LISTED = 5


class Log:
    def __init__(self, path):
        self.path = path
        self.results = []
        self.loads = []
        self.mismatches = []
        self.problems = []
        self.delay = None
        try:
            with open(path) as source:
                lines = source.read().splitlines()
        except OSError as error:
            self.problems.append(f"no log {path}: {error.strerror}")
            return
        done = False
        for line in lines:
            if (match := RESULT.match(line)):
                self.results.append((int(match[1]), match[2]) + tuple(int(match[group]) for group in range(3, 7)))
            elif (match := LOAD.match(line)):
                self.loads.append((int(match[1]), int(match[2])))
            elif (match := DELAY.match(line)):
                self.delay = (int(match[1]), int(match[2]))
            elif (match := MISMATCH.match(line)):
                self.mismatches.append((int(match[1]), match[2]))
            elif line.startswith("PATTERN SIM DONE"):
                done = True
            elif "PATTERN SIM FAIL" in line:
                self.problems.append(line)
        tail = [line for line in lines if line.strip()][-1:] or [""]
        if tail[0] != "exit 0":
            self.problems.append(f"{path} ends with '{tail[0]}', not 'exit 0'")
        if not done:
            self.problems.append(f"{path} has no PATTERN SIM DONE line")

    def totals(self, kinds=None):
        rows = [row for row in self.results if kinds is None or row[1] in kinds]
        return [sum(row[index] for row in rows) for index in range(2, 6)]


def read_plan(path):
    plan = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if words:
                plan[words[0]] = words[1:]
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--faults", help="folder of the planted faults; none skips that part and fails")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--timed", help="the corner of a run with the layout's delays, which plants no faults")
    args = parser.parse_args()

    failures = []
    lines = []
    plan = read_plan(os.path.join(args.bench, "plan.txt"))
    numbers = [int(number) for number in plan["numbers"]]
    serial_numbers = [int(number) for number in plan["serial"]]
    parts = int(plan["parts"][0])
    cells = {}
    with open(os.path.join(args.bench, "cells.txt")) as source:
        for line in source:
            index, chain, position, path = line.split()
            cells[int(index)] = f"chain {chain} position {position} {path}"

    def named(text):
        match = re.match(r"(unload cell )(\d+)( .*)", text)
        return f"{match[1]}{match[2]} ({cells.get(int(match[2]), '?')}){match[3]}" if match else text

    # DIRECT LOAD
    direct = [Log(os.path.join(args.logs, f"direct_{part}.log")) for part in range(parts)]
    seen = {}
    loads_wrong = 0
    for log in direct:
        failures += log.problems
        for row in log.results:
            seen[row[0]] = seen.get(row[0], 0) + 1
        loads_wrong += sum(wrong for _, wrong in log.loads)
    missing = [number for number in numbers if seen.get(number) != 1]
    if missing:
        failures.append(f"{len(missing)} patterns not simulated exactly once, e.g. {missing[:5]}")
    compared, skipped, mismatches, unknown = [sum(values) for values in zip(*(log.totals() for log in direct))]
    failing = sorted({row[0] for log in direct for row in log.results if row[4] > 0})
    lines += [
        f"Pattern set: {args.patterns}" + (f", with the layout's delays at the {args.timed} corner" if args.timed else ""),
        "",
        "Direct load",
        "-----------",
        f"patterns simulated   {sum(seen.values())} of {len(numbers)}",
        f"chain cells          {plan['cells'][0]}",
        f"bits compared        {compared}",
        f"X bits skipped       {skipped}",
        f"mismatches           {mismatches} ({unknown} of them unknown in simulation)",
        f"patterns failing     {len(failing)}",
        f"cells off their load {loads_wrong}",
    ]
    if mismatches:
        failures.append(f"{mismatches} mismatches in {len(failing)} patterns of the direct-load runs")
    if args.timed:
        delay = direct[0].delay
        lines.append(f"delays in effect     {delay[0] if delay else '?'} of {plan['cells'][0]} cells still unknown "
                     "0.1 ns after the first load edge")
        if not delay or delay[0] != delay[1]:
            failures.append("no sign that the delays were annotated: cells loaded within 0.1 ns of the clock edge")
    if loads_wrong:
        failures.append(f"{loads_wrong} cells did not hold their load bit after the direct load")
    for log in direct:
        for number, text in log.mismatches[:LISTED]:
            lines.append(f"  pattern {number}: {named(text)}")

    # SERIAL
    serial = Log(os.path.join(args.logs, "serial.log"))
    failures += serial.problems
    lines += ["", "Serial run through the ports", "----------------------------",
              "pattern  kind      scan_out bits  X skipped  measure bits  mismatches"]
    kinds = {int(number): kind for number, kind in zip(plan["numbers"], plan["kinds"])}
    for number in serial_numbers:
        shifted = [row for row in serial.results if row[0] == number and row[1] == "serial"]
        measured = [row for row in serial.results if row[0] == number and row[1] == "serial-measure"]
        if len(shifted) != 1 or (kinds[number] == "capture") != (len(measured) == 1):
            failures.append(f"serial run lacks the results of pattern {number}")
            continue
        wrong = shifted[0][4] + (measured[0][4] if measured else 0)
        lines.append(f"{number:<8} {kinds[number]:<9} {shifted[0][2]:<14} {shifted[0][3]:<10} "
                     f"{measured[0][2] if measured else '-':<13} {wrong}")
        if wrong:
            failures.append(f"serial pattern {number}: {wrong} mismatches")
    for number, text in serial.mismatches[:LISTED]:
        lines.append(f"  pattern {number}: {text}")

    # PLANTED FAULTS
    if not args.timed:
        lines += ["", "Planted faults", "--------------"]
    if not args.timed and not args.faults:
        failures.append("no fault list, so no fault was planted")
        lines.append("none: no fault list")
    elif not args.timed:
        with open(os.path.join(args.faults, "shortfall.txt")) as source:
            for line in source:
                failures.append(f"fault sample: {line.strip()}")
        with open(os.path.join(args.faults, "plan.txt")) as source:
            plan_lines = [line.split() for line in source if line.strip()]
        references = {}
        for name in sorted({words[9] for words in plan_lines}):
            log = Log(os.path.join(args.logs, f"{name}.log"))
            failures += log.problems
            references[name] = log.totals()
            if references[name][2]:
                failures.append(f"good netlists give {references[name][2]} mismatches in {name}")
        compared_good = sum(totals[0] for totals in references.values())
        wrong_good = sum(totals[2] for totals in references.values())
        lines.append(f"good netlists on the same data: {len(references)} runs, {compared_good} bits compared, "
                     f"{wrong_good} mismatches")
        lines += ["", "fault    class      unit                       site / value                       "
                  "run     mismatches  result"]
        counts = {"detected": [0, 0], "redundant": [0, 0]}
        unknown_only = 0
        for fault, fault_class, unit, site, value, detail, mode, _, _, reference in plan_lines:
            log = Log(os.path.join(args.logs, f"fault_{fault}.log"))
            _, _, wrong, unsure = log.totals()
            if log.problems:
                result = "FAIL (run failed)"
                failures += log.problems
            elif fault_class == "detected":
                result = "caught" if wrong > 0 else "MISSED"
                unknown_only += wrong > 0 and wrong == unsure
            else:
                result = "silent" if wrong == 0 else "DETECTED"
            counts[fault_class][0] += 1
            counts[fault_class][1] += result in ("caught", "silent")
            if result not in ("caught", "silent"):
                failures.append(f"fault {fault} {site} {value} ({fault_class}, {detail}): {result}")
            run = "chain" if mode == "serial" else "sample" if fault_class == "redundant" \
                else detail.replace("pattern=", "p")
            note = f" ({unsure} unknown)" if unsure else ""
            lines.append(f"{fault:<8} {fault_class:<10} {unit:<26} {site + ' ' + value:<34} {run:<7} "
                         f"{wrong:<11} {result}{note}")
        lines.append("")
        lines.append(f"detected faults caught {counts['detected'][1]} of {counts['detected'][0]} "
                     f"({unknown_only} of them through unknown bits alone), "
                     f"redundant faults silent {counts['redundant'][1]} of {counts['redundant'][0]}")
        lines.append("A fault run counts every mismatch, an unknown bit too, since its good run on the same data "
                     "has none.")

    verdict = "CHECK PATTERNS" + (f" TIMED {args.timed.upper()}" if args.timed else "") \
        + (" PASS" if not failures else " FAIL")
    lines += ["", "Verdict", "-------"] + [f"- {failure}" for failure in failures] + [verdict]
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if not failures else 1)


if __name__ == "__main__":
    main()
