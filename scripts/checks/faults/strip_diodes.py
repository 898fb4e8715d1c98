#!/usr/bin/env python3
# ==============================================================================
# strip_diodes.py : bad input of the GDS antenna check from a routed level
# ==============================================================================
"""Copies a level's GDS without the antenna diodes placed in its top cell
(every instance of the kit's sg13g2_antennanp), leaving the routed wires as
they are, so that the gates that the diodes protect show their ratios.

    strip_diodes.py IN.gds TOPCELL OUT.gds
"""

import sys

import klayout.db as kdb


def main():
    source, top_name, out = sys.argv[1:4]
    layout = kdb.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    diode = layout.cell("sg13g2_antennanp")
    if top is None or diode is None:
        sys.exit(f"strip_diodes: no cell {top_name} or sg13g2_antennanp in {source}")
    removed = 0
    for inst in list(top.each_inst()):
        if inst.cell_index == diode.cell_index():
            inst.delete()
            removed += 1
    if removed == 0:
        sys.exit(f"strip_diodes: no diode in {top_name}")
    layout.write(out)
    print(f"strip_diodes: {removed} diodes removed from {top_name}, written to {out}")


if __name__ == "__main__":
    main()
