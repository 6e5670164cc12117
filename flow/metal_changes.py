"""Writes the change report of a metal-only ECO from the start and final DEFs.

Cells are compared by name, master, placement and orientation, fill included; the spare cells
that took the change and the nets routed again come from the ECO's own lists. It reports and
judges nothing: the ECO stage stops on a moved cell itself. It also writes the list of spares
still free: the start's list without the spares that took the change.
"""

import argparse
import re


def components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    cells = {}
    for match in re.finditer(r"\n\s+- (\S+) (\S+)(.*?);", text[start:end], re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        cells[name] = (master, place.groups() if place else None)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--roles", required=True)
    parser.add_argument("--rerouted", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares", required=True, help="the start's list of free spare cells")
    parser.add_argument("--spares-out", required=True)
    arguments = parser.parse_args()

    before = components(arguments.start)
    after = components(arguments.final)
    fill = re.compile(r"^sg13g2_fill_\d+$")
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    common = [name for name in before if name in after]
    resized = [name for name in common if before[name][0] != after[name][0]]
    moved = [name for name in common if before[name][1] != after[name][1]]
    fill_changed = [name for name in added + removed + resized + moved
                    if fill.match((after.get(name) or before.get(name))[0])]
    roles = [line.split()[:3] for line in open(arguments.roles) if line.strip()]
    rerouted = open(arguments.rerouted).read()

    with open(arguments.out, "w") as channel:
        channel.write(f"{'cells added':34s} {len(added)}\n")
        channel.write(f"{'cells removed':34s} {len(removed)}\n")
        channel.write(f"{'cells resized':34s} {len(resized)}\n")
        channel.write(f"{'cells moved':34s} {len(moved)}\n")
        channel.write(f"{'fill cells changed':34s} {len(fill_changed)}\n")
        channel.write(f"{'spare cells taking the change':34s} {len(roles)}\n")
        channel.write(rerouted)
        channel.write("spare cells:\n")
        for role, name, master in roles:
            channel.write(f"  {name:16s} {master:18s} {role}\n")
        for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            if names:
                channel.write(f"{label}: {' '.join(sorted(names))}\n")
    used = {name for role, name, master in roles}
    free = [line for line in open(arguments.spares) if line.split() and line.split()[0] not in used]
    listed = {line.split()[0] for line in open(arguments.spares) if line.split()}
    if used - listed:
        raise SystemExit(f"spares used by the change but not free at the start: {' '.join(sorted(used - listed))}")
    with open(arguments.spares_out, "w") as channel:
        channel.writelines(free)
    print(f"changes: {len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved, "
          f"{len(roles)} spare cells used, {len(free)} left free")


if __name__ == "__main__":
    main()
