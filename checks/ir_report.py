import argparse
import json
import os
import re
import sys

DROP = re.compile(r"([0-9.eE+-]+) % \(at most ([0-9.]+)\), ([0-9.eE+-]+) mV at (.+)$")
WINDOW = re.compile(r"activity is counted from ([0-9.eE+]+) to ([0-9.eE+]+) ns")
LOG_FIGURE = re.compile(r"^(Total power|Supply voltage)\s*:\s*(\S+)")


def fail(message):
    sys.exit(f"ir_report: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="a sign-off run's folder, build/signoff/NAME")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # SIGN-OFF REPORT
    path = os.path.join(arguments.run, "report.json")
    if not os.path.exists(path):
        fail(f"no {path}")
    with open(path) as handle:
        report = json.load(handle)
    checks = report.get("checks", {})
    for name in ("ir", "power"):
        if name not in checks:
            fail(f"{path} has no {name} check, so the run left it out")

    # DROP PER RAIL
    rails = []
    for item in checks["ir"].get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item["text"])
        if not match:
            fail(f"cannot read the {item['name']} item of {path}: {item['text']}")
        net = item["name"].split("/", 1)[1]
        figures = {}
        log = os.path.join(arguments.run, "ir", f"{net}.log")
        if os.path.exists(log):
            with open(log, errors="replace") as handle:
                for line in handle:
                    found = LOG_FIGURE.match(line)
                    if found:
                        figures[found.group(1)] = float(found.group(2))
        if "Total power" not in figures:
            fail(f"no total power in {log}")
        rails.append((net, item["status"], *match.groups(), figures))
    if not rails:
        fail(f"{path} has no drop item in its ir check")

    # WINDOW AND POWER
    window = None
    for note in checks["power"].get("notes", []):
        match = WINDOW.search(note)
        if match:
            window = (float(match.group(1)), float(match.group(2)))
    if window is None:
        fail(f"{path} gives no activity window in its power check")
    total = next((item["text"] for item in checks["power"].get("items", []) if item["name"] == "total"), None)
    if total is None:
        fail(f"{path} has no total item in its power check")

    # REPORT
    lines = [
        f"Static IR drop of {report.get('top', report.get('name'))}, from the sign-off run in {arguments.run}",
        f"Sign-off verdict {report.get('verdict')}, release bars {'on' if report.get('release') else 'off'}, "
        f"checks not run: {', '.join(report.get('not_run', [])) or 'none'}",
        "",
        f"{'rail':6} {'status':7} {'drop %':>9} {'limit %':>8} {'drop mV':>9} {'power W':>9}  worst place",
    ]
    for net, status, percent, limit, millivolts, place, figures in rails:
        lines.append(f"{net:6} {status:7} {float(percent):9.4f} {float(limit):8.2f} {float(millivolts):9.3f} "
                     f"{figures['Total power']:9.3e}  {place}")
    lines += [
        "",
        f"Window: {window[0]:.0f} to {window[1]:.0f} ns of the workload run",
        f"Power: {total}",
    ]
    lines += [f"Note: {note}" for note in checks["ir"].get("notes", [])]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"ir_report: {len(rails)} rails of {arguments.run} in {arguments.out}")


if __name__ == "__main__":
    main()
