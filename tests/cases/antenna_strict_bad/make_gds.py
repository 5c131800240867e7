# Generates antenna.gds, the bad input of the stricter antenna check
# (scripts/antenna_strict.sh): run with the klayout Python module,
#   $PYTHON_EXE tests/cases/antenna_strict_bad/make_gds.py OUT.gds
# Two transistor gates of 0.25 um2 each (GatPoly over Activ), each joined
# through a contact to a Metal1 wire of 100 um2, a cumulative ratio of 400
# against the limit of 200. The gate of cell "bare" has nothing else on its
# net; the gate of cell "guarded" also has a 1 um2 n+ diffusion contacted on
# the same Metal1, so that only "bare" may be reported.
import sys
import klayout.db as kdb

ACTIV, GATPOLY, CONT, METAL1 = (1, 0), (5, 0), (6, 0), (8, 0)

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
layers = {name: layout.layer(*spec) for name, spec in
          dict(activ=ACTIV, gatpoly=GATPOLY, cont=CONT, metal1=METAL1).items()}


def box(cell, name, x1, y1, x2, y2):
    cell.shapes(layers[name]).insert(kdb.DBox(x1, y1, x2, y2))


def transistor(cell, with_diode):
    # source, drain and channel: Activ 0.5 x 1.5 um, GatPoly 0.5 um across it
    box(cell, "activ", 0.0, 0.0, 0.5, 1.5)
    box(cell, "gatpoly", -0.5, 0.5, 1.5, 1.0)
    # the poly's contact, off the Activ, and the long Metal1 wire: 200 x 0.5 um
    box(cell, "cont", 1.08, 0.58, 1.42, 0.92)
    box(cell, "metal1", 1.0, 0.5, 201.0, 1.0)
    if with_diode:
        box(cell, "activ", 10.0, 0.25, 11.0, 1.25)
        box(cell, "cont", 10.33, 0.58, 10.67, 0.92)


for name, with_diode, y in (("bare", False, 0.0), ("guarded", True, 20.0)):
    cell = layout.create_cell(name)
    transistor(cell, with_diode)
    top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(0.0, y)))

layout.write(sys.argv[1])
