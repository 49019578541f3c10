# Planted faults for 'make fill-bad', written as a GDS.
#
#   $PYTHON_EXE plant.py sg13g2_stdcell.gds planted.gds
#
# A 100 um square with one sg13g2_inv_1 and a few wires, far under every
# density minimum, and one fill fault on each of these layers:
#   Metal1   two fill tiles that touch only at a corner
#   Metal2   a fill tile over a drawn wire
#   Metal3   a fill tile over a Via2
#   Metal4   a fill tile 6 um wide (the limit is 5)
#   Metal5   a fill tile 0.3 um from a drawn wire (the limit is 0.42)
#   Activ    a fill tile over the inverter
#   TopMetal2  a fill tile, which the block must not carry

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
inverter = layout.cell("sg13g2_inv_1")
for cell in layout.top_cells():
    if cell.cell_index() != inverter.cell_index():
        cell.prune_cell()
top = layout.create_cell("fill_bad")
top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(20.0, 20.0)))


def box(number, datatype, x0, y0, x1, y1):
    top.shapes(layout.layer(number, datatype)).insert(db.DBox(x0, y0, x1, y1))


FILL = 22
METAL1, METAL2, METAL3, METAL4, METAL5 = 8, 10, 30, 50, 67

# wires and the die's corners
box(METAL1, 0, 0, 0, 1, 100)
box(METAL1, 0, 99, 99, 100, 100)
box(METAL2, 0, 50, 10, 50.2, 90)
box(METAL2, 0, 69.8, 69.8, 70.4, 70.4)
box(29, 0, 70.005, 70.005, 70.195, 70.195)
box(METAL5, 0, 10, 80, 90, 81.6)

# fill faults
box(METAL1, FILL, 30, 30, 32, 32)
box(METAL1, FILL, 32, 32, 34, 34)
box(METAL2, FILL, 49, 40, 51, 42)
box(METAL3, FILL, 69, 69, 71.5, 71.5)
box(METAL4, FILL, 30, 60, 36, 62)
box(METAL5, FILL, 40, 81.9, 43, 84.9)
box(1, FILL, 20.5, 20.5, 22, 22)
box(134, FILL, 60, 10, 70, 20)

layout.write(sys.argv[2])
