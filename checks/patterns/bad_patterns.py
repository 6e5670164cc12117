#!/usr/bin/env python3
"""Writes two broken copies of a pattern set: one expected bit flipped, and two cells of a chain
exchanged. The case file tells which patterns each must run and what the check must find."""
import argparse
import os
import sys

from pattern_set import FormatError, read_patterns

SWAP_PATTERNS = 4


def fail(message):
    print(f"bad patterns: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        patterns = read_patterns(args.patterns)
    except (FormatError, OSError) as error:
        fail(str(error))
    capture = [pattern for pattern in patterns.patterns if pattern.kind == "capture"]
    if not capture:
        fail("no capture pattern")

    # FLIPPED UNLOAD BIT
    # The middle cell of chain 0 that the first capture pattern compares.
    target = capture[0]
    chain = 0
    length = len(target.unloads[chain])
    position = next((position for position in list(range(length // 2, length)) + list(range(length // 2))
                     if target.unloads[chain][position] != "X"), None)
    if position is None:
        fail(f"pattern {target.number} compares no cell of chain 0")
    old = target.unloads[chain][position]
    new = "1" if old == "0" else "0"
    index = position
    flipped_line = f"unload {chain} " + target.unloads[chain][:position] + new + target.unloads[chain][position + 1:]

    # EXCHANGED CELLS
    # Two cells of chain 0, one near each end, that a first capture pattern shows capturing new
    # data: each unloads the opposite of its load bit, and the two unload different bits. An
    # exchange of two cells that hold their loads, such as registers whose enable is off, reads
    # back exactly what was loaded and cannot be seen.
    runs = capture[:SWAP_PATTERNS]
    cells = patterns.cells[0]

    def shows_exchange(first, second):
        for pattern in runs:
            load = pattern.loads[0]
            unload = pattern.unloads[0]
            bits = (load[first], load[second], unload[first], unload[second])
            if "X" in bits:
                continue
            if unload[first] != load[first] and unload[second] != load[second] and unload[first] != unload[second]:
                return True
        return False

    pair = None
    for first in range(len(cells) // 2):
        second = next((other for other in range(len(cells) - 1, len(cells) // 2, -1) if shows_exchange(first, other)), None)
        if second is not None:
            pair = (first, second)
            break
    if pair is None:
        fail("no two cells of chain 0 capture different new bits in the first capture patterns")
    first, second = pair
    paths = (cells[first][2], cells[second][2])

    os.makedirs(args.out, exist_ok=True)
    flip_path = os.path.join(args.out, "flipped.txt")
    swap_path = os.path.join(args.out, "swapped.txt")
    with open(args.patterns) as source, open(flip_path, "w") as flip, open(swap_path, "w") as swap:
        pattern_number = None
        for line in source:
            words = line.split(" ", 2)
            if words[0] == "pattern":
                pattern_number = int(words[1])
            if pattern_number == target.number and words[0] == "unload" and words[1] == str(chain):
                flip.write(flipped_line + "\n")
            else:
                flip.write(line)
            if words[0] == "cell" and words[1] == "0" and line.split()[2] in (str(first), str(second)):
                fields = line.rstrip("\n").split(" ")
                fields[5] = paths[1] if fields[2] == str(first) else paths[0]
                swap.write(" ".join(fields) + "\n")
            else:
                swap.write(line)
    with open(os.path.join(args.out, "cases.txt"), "w") as cases:
        cases.write(f"flip {target.number} {index} {old} {new}\n")
        cases.write(f"swap {','.join(str(pattern.number) for pattern in runs)} {paths[0]} {paths[1]}\n")
    print(f"bad patterns: pattern {target.number} chain 0 position {position} unload bit {old} -> {new}; "
          f"chain 0 positions {first} and {second} exchanged ({paths[0]}, {paths[1]})")


if __name__ == "__main__":
    main()
