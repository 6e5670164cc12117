#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

FILL = re.compile(r"sg13g2_(fill|decap)_")
BLOCK = re.compile(r"^(wse_stripe|RM_IHPSG13_)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Pin groups of the integration notes, in the order of the west edge.
PIN_GROUPS = [
    ("clk, rst_n", re.compile(r"^(clk|rst_n)$")),
    ("pix_*", re.compile(r"^pix_")),
    ("lab_*", re.compile(r"^lab_")),
    ("reg_clk, reg_rst_n", re.compile(r"^(reg_clk|reg_rst_n)$")),
    ("csr_*", re.compile(r"^csr_")),
    ("mbist_*", re.compile(r"^mbist_")),
    ("test_mode", re.compile(r"^test_mode$")),
    ("scan_*", re.compile(r"^scan_")),
]


def fail(message):
    print(f"layout figures: {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name}\b.*?^END {name}\b", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(0)


def entries(block):
    return re.split(r"^\s*- ", block, flags=re.M)[1:]


class Def:
    def __init__(self, path):
        try:
            self.text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        self.path = path
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text)
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text)
        if not units or not die:
            fail(f"{path} has no units or die area")
        self.scale = int(units.group(1))
        self.die = [int(value) / self.scale for value in die.groups()]

    def um(self, value):
        return int(value) / self.scale


# OUTLINE
def rows(layout):
    found = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", layout.text, re.M)
    if not found:
        fail(f"{layout.path} has no rows")
    spans = []
    for x, y, across, up, step_x, _ in found:
        spans.append((layout.um(x), layout.um(y), layout.um(int(x) + int(across) * int(step_x))))
    ys = sorted({y for _, y, _ in spans})
    height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else None
    return spans, ys, height


def outline(top, partition):
    x0, y0, x1, y1 = top.die
    spans, ys, height = rows(top)
    px0, py0, px1, py1 = partition.die
    width, tall = px1 - px0, py1 - py0
    placed = re.findall(r"^\s*- (\S+) wse_stripe \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", top.text, re.M)
    if not placed:
        fail(f"{top.path} places no wse_stripe")
    placed = sorted((top.um(x), top.um(y), name, orient) for name, x, y, orient in placed)

    # The core holds the rows and the partitions above them.
    core = (min(min(s[0] for s in spans), placed[0][0]), ys[0],
            max(max(s[2] for s in spans), placed[-1][0] + width), max(ys[-1] + height, max(p[1] for p in placed) + tall))
    print("OUTLINE")
    print(f"  die {x1 - x0:.2f} x {y1 - y0:.2f} um, {(x1 - x0) * (y1 - y0) / 1e6:.2f} mm2, aspect {(x1 - x0) / (y1 - y0):.2f}")
    print(f"  core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um at ({core[0]:.2f}, {core[1]:.2f})")
    print(f"  margins west {core[0] - x0:.2f} east {x1 - core[2]:.2f} south {core[1] - y0:.2f} north {y1 - core[3]:.2f} um")
    print(f"  row height {height:.2f} um, {len(ys)} row heights")

    print(f"  partition {width:.2f} x {tall:.2f} um")
    for x, y, name, orient in placed:
        print(f"  {name} at ({x:.2f}, {y:.2f}) {orient}")
    gaps = [round(b[0] - (a[0] + width), 2) for a, b in zip(placed, placed[1:])]
    print(f"  channels {', '.join(f'{gap:.2f}' for gap in gaps)} um")
    bottom = min(y for _, y, _, _ in placed)
    below = [y for y in ys if y < bottom]
    print(f"  rows below the partitions {len(below)}, {len(below) * height:.2f} um")


# CELLS
def placed_cells(layout):
    components = section(layout.text, "COMPONENTS", layout.path)
    masters = [entry.split()[1] for entry in entries(components)]
    standard = [master for master in masters if not BLOCK.match(master)]
    fill = [master for master in standard if FILL.match(master)]
    print(f"  placed standard cells {len(standard) - len(fill)}, fill {len(fill)}, blocks {len(masters) - len(standard)}")


# PINS
def pins(layout):
    block = section(layout.text, "PINS", layout.path)
    found = []
    for entry in entries(block):
        name = entry.split()[0]
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not shape:
            fail(f"{layout.path}: pin {name} has no placed shape")
        layer = shape.group(1)
        x1, y1, x2, y2, x, y = (layout.um(value) for value in shape.groups()[1:])
        found.append((name, layer, x + (x1 + x2) / 2, y + (y1 + y2) / 2, x2 - x1, y2 - y1))
    print(f"PINS {len(found)} signal pins")
    edges = defaultdict(int)
    sizes = defaultdict(int)
    for _, _, x, _, w, h in found:
        edges["west" if x < layout.die[0] + 1 else "other"] += 1
        sizes[(round(w, 3), round(h, 3), round(x - layout.die[0], 3))] += 1
    print(f"  edges {dict(edges)}")
    for (w, h, inset), count in sorted(sizes.items()):
        print(f"  shape {w:.2f} x {h:.2f} um centred {inset:.2f} um in, {count} pins")
    by_y = sorted(found, key=lambda pin: pin[3])
    steps = defaultdict(int)
    alternate = 0
    for a, b in zip(by_y, by_y[1:]):
        steps[round(b[3] - a[3], 3)] += 1
        alternate += a[1] != b[1]
    print(f"  steps {dict(steps)}, layer changes {alternate} of {len(by_y) - 1}")
    print(f"  {'group':20} {'pins':>5} {'first y':>9} {'last y':>9}  first layer")
    seen = set()
    for label, pattern in PIN_GROUPS:
        group = [pin for pin in by_y if pattern.match(pin[0])]
        if not group:
            fail(f"{layout.path}: no pin of group {label}")
        seen.update(pin[0] for pin in group)
        print(f"  {label:20} {len(group):5d} {group[0][3]:9.2f} {group[-1][3]:9.2f}  {group[0][1]}")
    rest = [pin[0] for pin in found if pin[0] not in seen]
    if rest:
        fail(f"{layout.path}: pins in no group: {', '.join(rest[:5])}")


# SIGNAL WIRE
def wire(layout):
    block = section(layout.text, "NETS", layout.path)
    lengths = defaultdict(int)
    for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        if layer not in SIGNAL_LAYERS:
            fail(f"{layout.path}: unparsed wire on {layer}")
        points = POINT.findall(statement.split(";")[0].split(" RECT ")[0])
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last:
                lengths[layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    for layer in SIGNAL_LAYERS:
        print(f"  {layer:10} {lengths[layer] / layout.scale:12,.0f} um")


# GRID STRAPS
def straps(layout):
    block = section(layout.text, "SPECIALNETS", layout.path)
    found = defaultdict(set)
    for net in entries(block):
        name = net.split()[0]
        for width, x1, y1, x2, y2 in re.findall(
                r"TopMetal2 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", net):
            y2 = y1 if y2 == "*" else y2
            if y1 == y2:
                found[name].add((layout.um(y1), layout.um(width), layout.um(x1), layout.um(x2)))
    if not found:
        fail(f"{layout.path} has no horizontal TopMetal2 strap")
    centres = sorted((y, width, name, x1, x2) for name, shapes in found.items() for y, width, x1, x2 in shapes)
    print(f"TOPMETAL2 STRAPS {len(centres)}")
    widths = sorted({width for _, width, _, _, _ in centres})
    print(f"  widths {widths} um, x from {min(c[3] for c in centres):.2f} to {max(c[4] for c in centres):.2f} um")
    pairs = [(a, b) for a, b in zip(centres, centres[1:]) if a[2] != b[2] and b[0] - a[0] - (a[1] + b[1]) / 2 < a[1]]
    used = set()
    pair_centres = []
    for a, b in pairs:
        if a[0] in used or b[0] in used:
            continue
        used.update((a[0], b[0]))
        pair_centres.append(((a[0] + b[0]) / 2, b[0] - a[0] - (a[1] + b[1]) / 2))
    gaps = sorted({round(gap, 2) for _, gap in pair_centres})
    pitches = sorted({round(b[0] - a[0], 2) for a, b in zip(pair_centres, pair_centres[1:])})
    print(f"  pairs {len(pair_centres)}, spacing in a pair {gaps} um, pitch {pitches} um")
    print(f"  pair centres {', '.join(f'{centre:.2f}' for centre, _ in pair_centres)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's final DEF")
    parser.add_argument("--partition", required=True, help="the partition's final DEF")
    args = parser.parse_args()

    top = Def(args.top)
    partition = Def(args.partition)
    outline(top, partition)
    placed_cells(top)
    pins(top)
    straps(top)
    for label, layout in (("TOP", top), ("PARTITION", partition)):
        print(f"SIGNAL WIRE, {label}")
        wire(layout)


if __name__ == "__main__":
    main()
