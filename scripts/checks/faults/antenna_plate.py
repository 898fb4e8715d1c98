#!/usr/bin/env python3
# ==============================================================================
# antenna_plate.py : bad input of the GDS antenna check
# ==============================================================================
"""Writes a small GDS on the kit's layer numbers: one transistor gate whose
poly is joined through Cont, Metal1 to Metal3 and their vias to a 10 x 10 um
Metal4 plate, with no diffusion on the net. The gate is 0.15 um2, so the
cumulative ratio at Metal4 is about 670 against the kit's 200, and the GDS
antenna check must fail it in Ant.b_Metal4.

    antenna_plate.py OUT.gds
"""

import sys

import klayout.db as kdb

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0)}


def main():
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_plate")

    def box(layer, x1, y1, x2, y2):
        cell.shapes(layout.layer(*LAYERS[layer])).insert(kdb.DBox(x1, y1, x2, y2))

    box("Activ", 0.0, 0.0, 2.0, 1.0)            # gate 0.15 x 1.0 um where GatPoly crosses
    box("GatPoly", 0.925, -1.2, 1.075, 1.3)
    box("GatPoly", 0.8, -1.6, 1.2, -1.2)        # contact landing on field oxide
    box("Cont", 0.92, -1.48, 1.08, -1.32)
    box("Metal1", 0.8, -1.6, 1.2, -1.2)
    for via, metal in (("Via1", "Metal2"), ("Via2", "Metal3"), ("Via3", "Metal4")):
        box(via, 0.91, -1.49, 1.09, -1.31)
        if metal != "Metal4":
            box(metal, 0.8, -1.6, 1.2, -1.2)
    box("Metal4", 0.5, -11.5, 10.5, -1.1)       # the plate, 10 x 10.4 um
    layout.write(sys.argv[1])
    print(f"antenna_plate: wrote {sys.argv[1]}")


if __name__ == "__main__":
    main()
