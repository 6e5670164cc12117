import os
import re
import sys
import time

import pya

start = time.time()


# KLayout ends a script quietly with status 0 on sys.exit, so a failure is written out and
# the process ended by hand.
def fail(message):
    sys.stderr.write(message + "\n")
    sys.stderr.flush()
    os._exit(1)


# SETTINGS FROM MAKE
design = os.environ["FLOW_DESIGN"]
out = os.environ["FLOW_OUT"]
build = os.environ["FLOW_BUILD"]
technology = pya.Technology()
technology.load(os.environ["KIT_LAYOUT_TECH"])

# LAYERS AND VIEWS
# The technology's own LEF list is relative to the DEF and empty, so the kit's LEFs are
# named in full, and the cells' layouts replace their LEF views.
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(technology.base_path(), config.map_file)
# A hardened block comes in by its abstract and its own GDS.
blocks = [view for view in os.environ.get("FLOW_BLOCK_VIEWS", "").split() if view.endswith(".lef")]
config.lef_files = [os.environ["KIT_TECH_LEF"], os.environ["KIT_CELL_LEF"]] + os.environ["KIT_MACRO_LEFS"].split() + blocks
config.macro_layout_files = os.environ["KIT_GDS"].split() + os.environ.get("FLOW_BLOCK_GDS", "").split()
config.read_lef_with_def = False

# MERGE
layout = pya.Layout()
layout.read(os.path.join(build, design, "patch", design + ".def"), options)
top = layout.top_cell()
if top is None or top.name != design:
    fail(f"The DEF gave no single top cell {design}.")

# EMPTY CELLS
# Every cell has a layout, except the SRAMs' empty bit-cell placeholders. Where a block's
# GDS brings a placeholder that the kit's GDS has too, the merge names the copy NAME$1.
allowed = re.compile(os.environ["KIT_GDS_ALLOW_EMPTY"])
empty = []
for cell in layout.each_cell():
    if cell.is_empty() and not allowed.fullmatch(re.sub(r"\$\d+$", "", cell.name)):
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells have no layout, such as {' '.join(sorted(empty)[:10])}.")

# Without time stamps the GDS depends on its inputs alone, so a rebuild gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.path.join(out, design + ".gds"), save)

# RESULTS
with open(os.path.join(out, "summary.txt"), "w") as summary:
    summary.write(f"{'gds um':<28} {top.bbox().width() * layout.dbu:.2f} x {top.bbox().height() * layout.dbu:.2f}\n")
    summary.write(f"{'gds cells':<28} {layout.cells()}\n")
    summary.write(f"{'placed instances':<28} {top.child_instances()}\n")
    summary.write(f"{'run time s':<28} {time.time() - start:.0f}\n")
