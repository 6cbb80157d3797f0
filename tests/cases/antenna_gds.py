"""Two small layouts for scripts/antenna_strict.sh, written as GDS by KLayout's Python module.

usage: $PYTHON_EXE tests/cases/antenna_gds.py OUT_DIR

Each holds one transistor gate (0.13 um2 of GatPoly over Activ) wired on Metal1 to a contacted Activ diode of 1 um2,
with the diode joined to the gate's wire only through a Metal2 jumper, as a diode that a router or a later repair adds
above the wire. In bad.gds the gate's Metal1 wire is 60 um2, a ratio of about 460 against the limit of 200, which the
kit's deck passes because the net has a diode; the strict deck must flag it on Metal1. In good.gds the wire is 5 um2
(a ratio of about 40), which both decks pass.
"""
import os
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0)}


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def write(path, wire_length):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    # the gate: Activ 1 um by 1 um, GatPoly 0.13 um wide across it, out to a contacted poly pad
    box(cell, layout, "Activ", 0.0, 0.0, 1.0, 1.0)
    box(cell, layout, "GatPoly", 0.435, -0.5, 0.565, 1.5)
    box(cell, layout, "GatPoly", 0.2, 1.5, 0.8, 2.1)
    box(cell, layout, "Cont", 0.42, 1.72, 0.58, 1.88)
    # the gate's wire on Metal1: 0.5 um wide, wire_length long
    box(cell, layout, "Metal1", 0.25, 1.55, 0.75 + wire_length, 2.05)
    # the diode, well away: contacted Activ of 1 um2 with its own Metal1 pad
    dx = wire_length + 10.0
    box(cell, layout, "Activ", dx, 0.0, dx + 1.0, 1.0)
    box(cell, layout, "Cont", dx + 0.42, 0.42, dx + 0.58, 0.58)
    box(cell, layout, "Metal1", dx + 0.2, 0.2, dx + 0.8, 0.8)
    # the jumper on Metal2 from the wire's end to the diode's pad
    box(cell, layout, "Via1", wire_length + 0.4, 1.71, wire_length + 0.59, 1.9)
    box(cell, layout, "Via1", dx + 0.405, 0.405, dx + 0.595, 0.595)
    box(cell, layout, "Metal2", wire_length + 0.3, 0.3, dx + 0.7, 2.0)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "bad.gds"), 120.0)
    write(os.path.join(out, "good.gds"), 10.0)
    print(f"wrote {out}/bad.gds and {out}/good.gds")


if __name__ == "__main__":
    main()
