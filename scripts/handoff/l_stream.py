#!/usr/bin/env python3
# ==============================================================================
# l_stream.py : hand-off GDS of the top with its L boundary
# ==============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

from outline import Fault, boundary_layer, l_outline, read_box, to_units


def read_def_header(path):
    """Design name, units and die of a DEF, from the lines before its components."""
    name = units = die = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                name = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise Fault(f"{path}: the die is not a rectangle")
                die = tuple(numbers)
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    if name is None or units is None or die is None:
        raise Fault(f"{path} gives no DESIGN, UNITS or DIEAREA")
    return name, units, die


def main():
    parser = argparse.ArgumentParser(description="Write the top's hand-off GDS with the L as its boundary.")
    parser.add_argument("gds", help="the flow's assembled GDS of the top")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF (die)")
    parser.add_argument("--config", required=True, help="the top's config.mk (DIE_AREA, NOTCH)")
    parser.add_argument("--map", required=True, help="the platform's GDS layer map")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start = time.time()
    for path in (args.gds, args.def_file, args.config, args.map):
        if not Path(path).is_file():
            raise Fault(f"{path} is missing")
    name, units, die = read_def_header(args.def_file)
    if to_units(read_box(args.config, "DIE_AREA"), units) != die:
        raise Fault(f"the die {die} of {args.def_file} differs from DIE_AREA in {args.config}; rebuild the top")
    outline = l_outline(die, to_units(read_box(args.config, "NOTCH"), units))

    layout = db.Layout()
    layout.read(args.gds)
    if abs(layout.dbu * units - 1) > 1e-9:
        raise Fault(f"the GDS unit {layout.dbu} um differs from the DEF's 1/{units}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        raise Fault(f"{args.gds} has the top cells {tops}, not {name} alone")
    top = layout.top_cell()

    # The flow streams the die as one rectangle on the boundary layer, which is
    # replaced by the L
    layer, datatype = boundary_layer(args.map)
    boundary = layout.layer(layer, datatype)
    shapes = list(top.shapes(boundary).each())
    flow_die = db.Box(die[0], die[1], die[2], die[3])
    if len(shapes) != 1 or shapes[0].polygon != db.Polygon(flow_die):
        raise Fault(f"{args.gds} has {len(shapes)} shapes on {layer}/{datatype} in {name}, "
                    f"not the die rectangle alone")
    top.shapes(boundary).clear()
    top.shapes(boundary).insert(db.Polygon([db.Point(x, y) for x, y in outline]))

    pll = layout.cell("pll")
    if pll is None:
        raise Fault(f"{args.gds} has no cell pll")
    pll_shapes = sum(pll.shapes(index).size() for index in layout.layer_indexes())
    pll_state = "empty, its own layout replaces it" if pll_shapes == 0 and pll.child_cells() == 0 \
        else f"{pll_shapes} shapes"

    layout.write(args.output)
    print(f"{args.output}: {name} with the L boundary on {layer}/{datatype} "
          f"({' '.join(f'({x * layout.dbu:g} {y * layout.dbu:g})' for x, y in outline)}), "
          f"{layout.cells()} cells, pll {pll_state}, {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        sys.exit(f"l_stream: FAIL, {fault}")
