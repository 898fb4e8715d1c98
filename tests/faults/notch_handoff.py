#!/usr/bin/env python3
# ==============================================================================
# notch_handoff.py : hand-off LEF and GDS with one shape in the notch
# ==============================================================================

import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "handoff"))
from outline import Fault, read_box

SIDE = 10.0


def bad_lef(good, bad, centre):
    """The good LEF with one Metal3 obstruction at the notch's centre."""
    lines = Path(good).read_text().splitlines()
    if lines.count("  OBS") != 1:
        raise Fault(f"{good} has no single OBS block to plant into")
    at = lines.index("  OBS") + 1
    x, y = centre
    lines[at:at] = ["      LAYER Metal3 ;", f"        RECT {x:g} {y:g} {x + SIDE:g} {y + SIDE:g} ;"]
    Path(bad).write_text("\n".join(lines) + "\n")


def bad_gds(good, bad, centre):
    """The good GDS with a cell of one Metal1 square placed at the notch's centre."""
    layout = db.Layout()
    layout.read(good)
    top = layout.top_cell()
    fault = layout.create_cell("notch_fault")
    fault.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, SIDE, SIDE))
    top.insert(db.DCellInstArray(fault.cell_index(), db.DTrans(db.DVector(*centre))))
    layout.write(bad)


def main():
    parser = argparse.ArgumentParser(description="Plant one shape in the notch of the hand-off views.")
    parser.add_argument("--config", required=True, help="the top's config.mk (NOTCH)")
    parser.add_argument("--lef", nargs=2, metavar=("GOOD", "BAD"))
    parser.add_argument("--gds", nargs=2, metavar=("GOOD", "BAD"))
    args = parser.parse_args()

    x1, y1, x2, y2 = read_box(args.config, "NOTCH")
    centre = ((x1 + x2) / 2, (y1 + y2) / 2)
    if args.lef:
        bad_lef(*args.lef, centre)
        print(f"notch_handoff: {args.lef[1]} has a Metal3 obstruction at {centre}")
    if args.gds:
        bad_gds(*args.gds, centre)
        print(f"notch_handoff: {args.gds[1]} has the cell notch_fault at {centre}")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        sys.exit(f"notch_handoff: {fault}")
