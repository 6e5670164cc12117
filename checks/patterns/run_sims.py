#!/usr/bin/env python3
"""Runs the bench's simulations from a job list, a fixed number side by side.

Each job line is: name, serial or direct, data file, comma-separated netlists, and optionally
comma-separated plusargs. A job's log goes to LOGS/name.log, and its exit status is written as
the log's last line."""
import argparse
import os
import shlex
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="the simulator's command up to the netlists")
    parser.add_argument("--bench", required=True, help="folder of the generated includes")
    parser.add_argument("--jobs", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a job may take")
    args = parser.parse_args()

    jobs = []
    with open(args.jobs) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if len(words) not in (4, 5) or words[1] not in ("direct", "serial"):
                sys.exit(f"run sims: unparsed job line: {line.strip()}")
            jobs.append(words)
    os.makedirs(args.logs, exist_ok=True)

    running = []
    pending = list(jobs)
    failed = 0
    started = time.time()
    while pending or running:
        while pending and len(running) < args.parallel:
            name, mode, data, netlists = pending[0][:4]
            plusargs = pending.pop(0)[4:]
            command = shlex.split(args.simulate) + [f"+incdir+{args.bench}"]
            if mode == "serial":
                command.append("+define+SERIAL")
            command += netlists.split(",") + [f"+data={data}"]
            if plusargs:
                command += plusargs[0].split(",")
            log = open(os.path.join(args.logs, f"{name}.log"), "w")
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)
            running.append((name, process, log, time.time()))
        time.sleep(0.5)
        for entry in list(running):
            name, process, log, begun = entry
            if process.poll() is None and time.time() - begun > args.timeout:
                process.kill()
                process.wait()
                log.write(f"\ntimed out after {args.timeout} s\n")
            if process.poll() is not None:
                log.write(f"\nexit {process.returncode}\n")
                log.close()
                running.remove(entry)
                failed += process.returncode != 0
                print(f"  {name}: exit {process.returncode} after {time.time() - begun:.0f} s", flush=True)
    print(f"run sims: {len(jobs)} simulations, {failed} failed, {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
