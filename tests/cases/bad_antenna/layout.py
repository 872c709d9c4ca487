# A small layout on which the strict antenna check (flow/antenna_strict.py) must fail.
# Usage: python3 layout.py OUT.gds   (top cell antenna_bad)
#
# Four gates of 0.13 x 1.00 um, each joined through Cont, Metal1 and Via1 to a Metal2 plate:
#   gate at (0.90, 0.00):  plate of 60.6 um2, no diffusion on the net (ratio 491.5 from Metal2 up)
#   gate at (20.90, 0.00): the same, with a diffusion of 4 um2 joined only through Metal3, which
#                          the kit's deck counts as a protecting diode and the strict copy does not
#                          below Metal3 (491.5 on Metal2; Metal3 and above carry it on)
#   gate at (40.90, 0.00): plate of 26.9 um2 (ratio 209.1), over 200 and within the 220 that stand
#   gate at (60.90, 0.00): plate of 60.6 um2 with a diffusion joined on Metal1: no marker
# expected_failures lists what the check's summary must say of each.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
LAYERS = {"activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "via1": (19, 0),
          "metal2": (10, 0), "via2": (29, 0), "metal3": (30, 0)}
index = {name: layout.layer(*pair) for name, pair in LAYERS.items()}


def box(layer, x1, y1, x2, y2):
    top.shapes(index[layer]).insert(db.DBox(x1, y1, x2, y2))


def gate(x0, plate):
    box("activ", x0, 0, x0 + 2, 1)
    box("gatpoly", x0 + 0.9, -1.5, x0 + 1.03, 1.5)
    box("gatpoly", x0 + 0.8, -1.5, x0 + 1.4, -0.9)
    box("cont", x0 + 1.0, -1.3, x0 + 1.16, -1.14)
    box("metal1", x0 + 0.8, -1.45, x0 + 1.4, -0.95)
    box("via1", x0 + 1.0, -1.3, x0 + 1.19, -1.11)
    box("metal2", x0 + 0.5, -1.5 - plate, x0 + 6.5, -0.9)


def diffusion(x0):
    box("activ", x0 + 10, -5, x0 + 12, -3)
    box("cont", x0 + 11, -4, x0 + 11.16, -3.84)
    box("metal1", x0 + 10.8, -4.2, x0 + 11.4, -3.6)


gate(0, 10.0)
gate(20, 10.0)
diffusion(20)
box("via1", 31, -4, 31.19, -3.81)
box("metal2", 30.8, -4.2, 31.4, -3.6)
box("via2", 31, -4, 31.19, -3.81)
box("metal3", 23, -4.2, 31.4, -3.6)
box("via2", 23.2, -4, 23.39, -3.81)
gate(40, 3.88)
gate(60, 10.0)
diffusion(60)
box("metal1", 61.2, -4.2, 71.4, -3.6)
box("metal1", 61.2, -4.2, 61.8, -0.95)
layout.write(sys.argv[1])
