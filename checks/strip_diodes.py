"""Copy a GDS without the antenna diodes placed in its top cell."""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
diode = layout.cell("sg13g2_antennanp")
removed = 0
for instance in list(top.each_inst()):
    if diode is not None and instance.cell_index == diode.cell_index():
        instance.delete()
        removed += 1
if removed == 0:
    sys.exit("no diode in the top cell")
print(f"{removed} diodes removed from {top.name}")
layout.write(sys.argv[2])
