# Planted antennas for 'make antenna-strict-bad', written as a GDS.
#
#   klayout -b -r plant.py -rd cells=sg13g2_stdcell.gds -rd out=planted.gds
#
# Four sg13g2_inv_1, 50 um apart, each with a plate on its input, sized from
# the inverter's own gate area (GatPoly and Activ, 0.2418 um2):
#   over      y =   0  Metal2 plate of 300 times the gate area    must fail
#   marginal  y =  50  Metal2 plate of 205 times (210 in all)     must stand
#   diode     y = 100  as 'over', with a sg13g2_antennanp on the
#                      same Metal2                                no marker
#   late      y = 150  Metal1 plate of 300 times, its diode
#                      joined only through Metal2                 must fail
# The kit's antenna.drc passes 'late' (its diode counts from Metal1 up);
# the strict deck must not.

import klayout.db as db

layout = db.Layout()
layout.read(cells)  # noqa: F821 (from -rd)
dbu = layout.dbu
inverter = layout.cell("sg13g2_inv_1")
diode = layout.cell("sg13g2_antennanp")
top = layout.create_cell("antenna_bad")

ACTIV, GATPOLY, METAL1, VIA1, METAL2 = [layout.layer(number, 0) for number in (1, 5, 8, 19, 10)]
gate_area = (db.Region(inverter.begin_shapes_rec(ACTIV)) & db.Region(inverter.begin_shapes_rec(GATPOLY))).area() * dbu * dbu


def box(layer, x0, y0, x1, y1):
    top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))


def via1(x, y):
    # a Via1 of 0.19 um centred on (x, y), with Metal1 and Metal2 around it
    box(VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(METAL1, x - 0.15, y - 0.15, x + 0.15, y + 0.15)
    box(METAL2, x - 0.15, y - 0.15, x + 0.15, y + 0.15)


def place(cell, x, y):
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, y)))


# the inverter's input pin is Metal1 (0.31, 1.52)-(0.625, 1.85): a via on it,
# and a Metal2 plate 2 um high to the right of the cell
PIN_X, PIN_Y = 0.47, 1.685


def metal2_plate(y, ratio):
    length = ratio * gate_area / 2.0
    via1(PIN_X, y + PIN_Y)
    box(METAL2, PIN_X - 0.15, y + PIN_Y - 0.15, 3.0, y + PIN_Y + 0.15)
    box(METAL2, 3.0, y + PIN_Y - 1.0, 3.0 + length, y + PIN_Y + 1.0)


# over, marginal, diode
for y, ratio in ((0.0, 300), (50.0, 205), (100.0, 300)):
    place(inverter, 0.0, y)
    metal2_plate(y, ratio)

# diode: the antennanp's pin A is Metal1 (0.38, 1.13)-(0.63, 2.68); it goes
# under the far end of the plate and joins it by a via
diode_x = 3.0 + 300 * gate_area / 2.0 - 2.0
place(diode, diode_x, 100.0)
via1(diode_x + 0.505, 100.0 + PIN_Y)

# late: a Metal1 plate left of the cell, joined to the pin on Metal1; the
# diode 20 um further left, joined to the plate by Metal2 alone
y = 150.0
length = 300 * gate_area / 2.0
box(METAL1, -3.0 - length, y + PIN_Y - 1.0, -3.0, y + PIN_Y + 1.0)
box(METAL1, -3.0, y + PIN_Y - 0.15, 0.625, y + PIN_Y + 0.15)
place(inverter, 0.0, y)
late_diode_x = -3.0 - length - 20.0
place(diode, late_diode_x, y)
via1(late_diode_x + 0.505, y + PIN_Y)
via1(-4.0, y + PIN_Y)
box(METAL2, late_diode_x + 0.355, y + PIN_Y - 0.15, -3.85, y + PIN_Y + 0.15)

# the top cell and the two cells it places, not the whole library
options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(out, options)  # noqa: F821 (from -rd)
print(f"planted antennas: gate area {gate_area:.4f} um2, plates 300, 210, 300 with a diode, 300 on Metal1 with a late diode")
