"""Lists the nets whose wires differ between the start and the ECO's DEF.

Each net is put in one class: added or removed by the ECO, routed again because its pins
changed (the ECO names these), or routed again by the router alone, which moves neighbouring
wires to clear its own violations. Clock nets of the last class are named apart.
"""

import argparse


def read_nets(path):
    with open(path) as channel:
        text = channel.read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    nets = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split(None, 1)[0]
        nets[name] = entry
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--touched", required=True, help="nets whose pins the ECO changed, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    before = read_nets(arguments.start)
    after = read_nets(arguments.final)
    with open(arguments.touched) as channel:
        touched = {line.strip() for line in channel if line.strip()}

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in before if name in after and before[name] != after[name])
    by_pins = [name for name in changed if name in touched]
    by_router = [name for name in changed if name not in touched]
    clocks = [name for name in by_router if "USE CLOCK" in before[name]]

    with open(arguments.out, "w") as channel:
        channel.write(f"{'nets added':34s} {len(added)}\n")
        channel.write(f"{'nets removed':34s} {len(removed)}\n")
        channel.write(f"{'nets rerouted, pins changed':34s} {len(by_pins)}\n")
        channel.write(f"{'nets rerouted by the router alone':34s} {len(by_router)}\n")
        channel.write(f"{'  of which clock nets':34s} {len(clocks)}\n")
        channel.write(f"router alone, clock: {' '.join(clocks)}\n")
        channel.write(f"router alone: {' '.join(by_router)}\n")
    print(f"rerouted nets: {len(by_pins)} with changed pins, {len(by_router)} by the router alone "
          f"({len(clocks)} clock), {len(added)} added, {len(removed)} removed")


if __name__ == "__main__":
    main()
