"""Writes a copy of a layout with one standard-cell instance moved by one site (0.48 um)."""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_inv_"):
        instance.transform(db.Trans(db.Vector(int(0.48 / layout.dbu), 0)))
        print(f"moved {instance.cell.name} at {instance.trans}")
        break
else:
    sys.exit("gds_move_cell: no inverter found")
layout.write(sys.argv[2])
