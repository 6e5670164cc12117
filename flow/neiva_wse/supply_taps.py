#!/usr/bin/env python3
"""Prints the [power] sources of the top's sign-off configuration from the taps in a DEF."""

import re
import sys


def taps(path):
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
    found = {"VDD": [], "VSS": []}
    for pin in re.split(r"^\s*- ", pins, flags=re.M)[1:]:
        name = pin.split()[0]
        if name not in found:
            continue
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ \w+ \( (-?\d+) (-?\d+) \)", pin):
            layer = port.group(1)
            x1, y1, x2, y2, x, y = (int(value) for value in port.groups()[1:])
            found[name].append((layer, (x + (x1 + x2) / 2) / scale, (y + (y1 + y2) / 2) / scale))
    return found


def main():
    found = taps(sys.argv[1])
    if any(len(points) != 5 for points in found.values()):
        sys.exit(f"expected five taps a rail, found {[len(points) for points in found.values()]}")
    print("# SUPPLY TAPS")
    print("# Written by flow/neiva_wse/supply_taps.py from the top's DEF: the ten TopMetal2 tap pins that the")
    print("# floorplan places on the edge straps. Run it again whenever the die changes.")
    print("[power]")
    for name, points in found.items():
        cells = [f'["{layer}", {round(x, 3)}, {round(y, 3)}]' for layer, x, y in points]
        print(f"sources.{name} = [")
        print("    " + ", ".join(cells[:3]) + ",")
        print("    " + ", ".join(cells[3:]))
        print("]")


if __name__ == "__main__":
    main()
