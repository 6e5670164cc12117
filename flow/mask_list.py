import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
import zlib

import klayout
import klayout.db as db

CLASSES = ("base", "metal/via", "text/pin/marker", "boundary/other")
METAL = re.compile(r"(Top)?(Metal|Via)\d|MIM|Vmim")
MARKER_LAYERS = {"TEXT", "DigiBnd", "DigiSub", "SRAM", "Recog", "RES", "TRANS", "NoRCX"}
MARKER_PURPOSES = {"text", "label", "pin", "net", "lvs", "nofill", "noqrc", "res", "iprobe", "diffprb"}


# LAYER NAMES
def kit_names(technology_file):
    technology = db.Technology()
    technology.load(technology_file)
    properties = technology.eff_layer_properties_file()
    options = technology.load_layout_options
    layer_map = os.path.join(technology.base_path(), options.lefdef_config.map_file)
    names = {}

    # The map's names (Metal1 FILL) stand in only where the layer properties have none.
    with open(layer_map) as channel:
        for line in channel:
            fields = line.split()
            if len(fields) >= 4 and not fields[0].startswith("#"):
                names.setdefault((int(fields[-2]), int(fields[-1])), f"{fields[0]} {fields[1]}")
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if source and entry.findtext("name"):
            names[(int(source[1]), int(source[2]))] = entry.findtext("name")
    return names, [properties, layer_map]


# A drawn layer that is neither metal nor a known marker counts as a base layer, so a layer
# that nobody expected fails the check instead of passing as "other".
def layer_class(name):
    layer, _, purpose = name.replace(" ", ".").partition(".")
    if layer == "prBoundary" or purpose.lower() in ("boundary", "lefobs"):
        return "boundary/other"
    if layer in MARKER_LAYERS or layer == "NAME" or purpose.lower() in MARKER_PURPOSES:
        return "text/pin/marker"
    if METAL.fullmatch(layer):
        return "metal/via"
    return "base"


# SHAPES PER FILE
def flat_counts(layout, top):
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placements[index]:
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] += placements[index] * instance.cell_inst.size()
    counts = collections.Counter()
    for index, times in placements.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            counts[layer] += cell.shapes(layer).size() * times
    return counts


# Each label becomes a square whose size follows a hash of its string, so the XOR catches a
# label that moved, appeared, vanished or was renamed. Squares are left alone by rotation,
# so the deep store makes them once per cell.
class LabelMark(db.TextToPolygonOperator):
    def __init__(self):
        self.is_isotropic_and_scale_invariant()

    def process(self, text):
        half = 1 + zlib.crc32(text.string.encode()) % 499
        return [db.Polygon(db.Box(text.x - half, text.y - half, text.x + half, text.y + half))]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"MASK LIST FAIL cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"MASK LIST FAIL {path} has no cell {top_name}")
    return layout, top


def main():
    parser = argparse.ArgumentParser(description="Shapes changed on each layer between two GDS files, read flat.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=500.0, help="tile size in um")
    parser.add_argument("--unnamed", action="append", default=[], metavar="LAYER/DATATYPE=REASON",
                        help="a layer the kit does not name, taken as other with the reason given")
    arguments = parser.parse_args()
    start = time.time()

    names, name_files = kit_names(arguments.technology)
    excused = {}
    for entry in arguments.unnamed:
        layer, _, reason = entry.partition("=")
        number, _, datatype = layer.partition("/")
        excused[(int(number), int(datatype))] = reason.strip()

    # READ BOTH FILES
    # Hashed as they are read, so that the table names the files whose shapes it compares.
    old_hash, new_hash = sha256(arguments.old), sha256(arguments.new)
    old_layout, old_top = read(arguments.old, arguments.top)
    new_layout, new_top = read(arguments.new, arguments.top)
    if (sha256(arguments.old), sha256(arguments.new)) != (old_hash, new_hash):
        sys.exit("MASK LIST FAIL a GDS file changed while it was read")
    if abs(old_layout.dbu - new_layout.dbu) > 1e-9:
        sys.exit(f"MASK LIST FAIL database units differ ({old_layout.dbu} and {new_layout.dbu} um)")
    dbu = old_layout.dbu
    layers = sorted({(info.layer, info.datatype) for layout in (old_layout, new_layout)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    old_counts = flat_counts(old_layout, old_top)
    new_counts = flat_counts(new_layout, new_top)
    read_time = time.time() - start

    # XOR BY LAYER
    # Deep mode spends about 20 s a layer bringing one file's hierarchy into the other's, so
    # the shapes are compared flat in tiles and only the labels go through the deep store.
    store = db.DeepShapeStore()
    rows = []
    for number, datatype in layers:
        old_index = old_layout.layer(number, datatype)
        new_index = new_layout.layer(number, datatype)
        old_labels = db.Texts(old_top.begin_shapes_rec(old_index), store)
        new_labels = db.Texts(new_top.begin_shapes_rec(new_index), store)
        old_marks = old_labels.processed(LabelMark())
        new_marks = new_labels.processed(LabelMark())

        processor = db.TilingProcessor()
        processor.threads = arguments.threads
        processor.dbu = dbu
        processor.tile_size(arguments.tile, arguments.tile)
        processor.input("old", old_top.begin_shapes_rec(old_index))
        processor.input("new", new_top.begin_shapes_rec(new_index))
        processor.input("old_marks", old_marks)
        processor.input("new_marks", new_marks)
        shapes = db.Region()
        labels = db.Region()
        processor.output("shapes", shapes)
        processor.output("labels", labels)
        processor.queue("_output(shapes, old ^ new); _output(labels, old_marks ^ new_marks)")
        processor.execute(f"XOR {number}/{datatype}")

        # Tiles cut the XOR at their edges, so it is merged before it is counted.
        shapes.merge()
        labels.merge()
        if (number, datatype) in names:
            name = names[(number, datatype)]
            kind = layer_class(name)
        else:
            name = "(unnamed)"
            kind = "boundary/other" if (number, datatype) in excused else None
        has_labels = old_labels.count() or new_labels.count()
        rows.append({
            "layer": f"{number}/{datatype}", "name": name, "class": kind,
            "old": old_counts[old_index], "new": new_counts[new_index],
            "polygons": shapes.count(), "area": shapes.area() * dbu * dbu,
            "labels": labels.count() if has_labels else None,
        })
    run_time = time.time() - start

    # VERDICT
    rows.sort(key=lambda row: CLASSES.index(row["class"]) if row["class"] else len(CLASSES))
    unnamed = [row["layer"] for row in rows if row["class"] is None]
    changed = [row for row in rows if row["polygons"] and row["class"] in ("base", "metal/via")]
    masks = list(dict.fromkeys(row["name"].split(".")[0].split()[0] for row in changed))
    base = list(dict.fromkeys(row["name"].split(".")[0].split()[0] for row in changed if row["class"] == "base"))

    # TABLE
    lines = [
        f"Layer by layer XOR of {arguments.top}, written by flow/mask_list.py.",
        "",
        f"Old GDS       {shown(arguments.old)}",
        f"  SHA-256     {old_hash}",
        f"New GDS       {shown(arguments.new)}",
        f"  SHA-256     {new_hash}",
        f"Layer names   the kit's {' and '.join(os.path.basename(path) for path in name_files)}",
        f"Outline       {old_top.dbbox().width():.2f} x {old_top.dbbox().height():.2f} um (old), "
        f"{new_top.dbbox().width():.2f} x {new_top.dbbox().height():.2f} um (new)",
        f"Method        KLayout {klayout.__version__}, both files flat, XOR in tiles of {arguments.tile:g} um "
        f"on {arguments.threads} threads",
        f"Run time      {run_time:.0f} s ({read_time:.0f} s to read and count)",
        "",
        "Shapes are counted flat in each file, labels included. XOR polygons and area are those of",
        "the merged XOR of boxes, polygons and paths. Labels are compared as small squares sized by",
        "a hash of their string, and the last column counts the polygons of that XOR (- where",
        "neither file has labels on the layer).",
        "",
        f"{'GDS':8} {'Name':20} {'Class':16} {'Old shapes':>11} {'New shapes':>11} {'XOR polygons':>13} "
        f"{'XOR area um2':>15} {'XOR labels':>11}",
    ]
    for row in rows:
        label_cell = "-" if row["labels"] is None else str(row["labels"])
        lines.append(f"{row['layer']:8} {row['name']:20} {row['class'] or 'unnamed':16} {row['old']:11d} "
                     f"{row['new']:11d} {row['polygons']:13d} {row['area']:15.6f} {label_cell:>11}")
    lines.append("")
    for layer, reason in excused.items():
        lines.append(f"Layer {layer[0]}/{layer[1]} is not named by the kit: {reason}")
    if unnamed:
        lines.append(f"Layers the kit does not name: {' '.join(unnamed)}")
    lines.append(f"Masks changed: {', '.join(masks) or 'none'}. "
                 f"Base layers changed: {', '.join(base) or 'none'}.")
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines) + "\n\n")
    print(lines[-1])

    failures = []
    if base:
        failures.append(f"base layers differ ({', '.join(base)}), so the change is not metal-only")
    if unnamed:
        failures.append(f"layers without a name ({' '.join(unnamed)})")
    if failures:
        sys.exit(f"MASK LIST FAIL {arguments.top}: {' and '.join(failures)}")
    print(f"MASK LIST PASS {arguments.top} in {run_time:.0f} s")


if __name__ == "__main__":
    main()
