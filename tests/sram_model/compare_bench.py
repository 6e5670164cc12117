import re
import sys
from pathlib import Path


def read(folder, model, run):
    path = Path(folder) / f"{model}.{run}.log"
    if not path.exists():
        raise SystemExit(f"SRAM MODEL BENCH FAIL no log {path}")
    return path.read_text(errors="replace")


def summary(text, name):
    lines = re.findall(r"^SUMMARY (.*)$", text, re.M)
    if len(lines) != 1:
        raise SystemExit(f"SRAM MODEL BENCH FAIL {len(lines)} SUMMARY lines in {name}")
    fields = dict(item.split("=", 1) for item in lines[0].split())
    for key in ("label_hash", "label_beats", "cycles", "errors"):
        if key not in fields:
            raise SystemExit(f"SRAM MODEL BENCH FAIL no {key} in the SUMMARY line of {name}")
    return fields


def first_bist(text, name):
    match = re.search(r"^BIST took (\d+) cycles$", text, re.M)
    if not match:
        raise SystemExit(f"SRAM MODEL BENCH FAIL no BIST cycle count in {name}")
    return int(match.group(1))


def main():
    folder = sys.argv[1]
    problems = []

    # WORKLOAD
    results = {}
    for model in ("own", "kit"):
        text = read(folder, model, "workload")
        if not re.search(r"^BENCH PASS$", text, re.M):
            problems.append(f"workload run fails on the {model} model")
        results[model] = summary(text, f"{model}.workload.log")
    for key in ("label_hash", "label_beats", "cycles"):
        if results["own"][key] != results["kit"][key]:
            problems.append(f"workload {key} {results['own'][key]} on the own model, {results['kit'][key]} on the kit's")

    # BIST
    own_text = read(folder, "own", "mbist")
    if not re.search(r"^BENCH PASS$", own_text, re.M):
        problems.append("mbist run fails on the own model")
    own_bist = first_bist(own_text, "own.mbist.log")
    kit_bist = first_bist(read(folder, "kit", "mbist"), "kit.mbist.log")
    if own_bist != kit_bist:
        problems.append(f"first BIST took {own_bist} cycles on the own model, {kit_bist} on the kit's")

    figures = (f"workload label_hash {results['own']['label_hash']}, {results['own']['label_beats']} beats, "
               f"{results['own']['cycles']} cycles; first BIST {own_bist} cycles")
    if problems:
        print("SRAM MODEL BENCH FAIL " + "; ".join(problems))
        return 1
    print(f"SRAM MODEL BENCH PASS both models give {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
