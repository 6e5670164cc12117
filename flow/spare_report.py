"""Summarizes the spare cells of each level by type and by cluster, from the ECO's spare list."""

import argparse
import collections


def read_spares(path):
    spares = []
    with open(path) as channel:
        for line in channel:
            name, master, x, y, unit = line.split()
            spares.append((name, master, float(x), float(y), unit))
    return spares


def report(design, spares, channel):
    channel.write(f"{design}: {len(spares)} spare gates\n\n")
    channel.write("By type\n")
    for master, count in sorted(collections.Counter(master for _, master, _, _, _ in spares).items()):
        channel.write(f"  {master:18s} {count:5d}\n")
    clusters = collections.defaultdict(list)
    units = {}
    for name, master, x, y, unit in spares:
        clusters[name.rsplit("_", 1)[0]].append((x, y))
        units[name.rsplit("_", 1)[0]] = unit
    channel.write("\nBy cluster: unit, gates and centre of its cells (um)\n")
    for cluster in sorted(clusters, key=lambda name: int(name.split("_")[1])):
        places = clusters[cluster]
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        channel.write(f"  {cluster:10s} {units[cluster]:12s} {len(places):3d} gates at {x:9.1f} {y:9.1f}\n")
    channel.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=2, action="append", metavar=("DESIGN", "SPARES"), required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.out, "w") as channel:
        channel.write("Spare cells, written by make report-spares from each level's ECO. Every input is tied low.\n\n")
        for design, path in arguments.level:
            report(design, read_spares(path), channel)


if __name__ == "__main__":
    main()
