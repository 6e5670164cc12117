#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 8
ROW = re.compile(r"^(\d+)\s+(\S+)\s+(scan_out\[(\d+)\])\s+(\d+)\s+\S.*$")
STRIPE = re.compile(r"^\s*wse_stripe\s+(\S+)\s*\(", re.MULTILINE)


def fail(message):
    print(f"chain lengths: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split()[:4] != ["chain", "from", "to", "flops"]:
        fail(f"{path} has no chain report header")
    lengths = {}
    for number, line in enumerate(lines[1:], 2):
        match = ROW.match(line)
        if not match or match[1] != match[4]:
            fail(f"{path}:{number}: unparsed line: {line}")
        chain = int(match[1])
        if chain in lengths or chain >= CHAINS:
            fail(f"{path}:{number}: chain {chain} again or out of range")
        lengths[chain] = int(match[5])
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--top-chains", help="the top's report; without it, the partition's lengths")
    parser.add_argument("--top-netlist", help="counts the partition instances on each chain")
    args = parser.parse_args()

    lengths = read_report(args.partition_chains)
    if args.top_chains:
        if not args.top_netlist:
            fail("--top-chains needs --top-netlist")
        try:
            with open(args.top_netlist) as netlist:
                stripes = len(STRIPE.findall(netlist.read()))
        except OSError as error:
            fail(f"cannot read {args.top_netlist}: {error.strerror}")
        if stripes == 0:
            fail(f"{args.top_netlist} has no wse_stripe instance")
        # A top chain runs through the same chain of every partition, then the top's own segment.
        segments = read_report(args.top_chains)
        lengths = {chain: stripes * lengths[chain] + segments[chain] for chain in lengths}
    print(" ".join(f"+length{chain}={lengths[chain]}" for chain in sorted(lengths)))


if __name__ == "__main__":
    main()
