#!/usr/bin/env python3
# ==============================================================================
# check_abstract.py : abstract LEF against the partition's database
# ==============================================================================

import argparse
import os
import subprocess
import sys
import tempfile
from collections import defaultdict

import numpy as np
import odb

OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY = ("POWER", "GROUND")
BIN = 10000
SHOWN = 10


def box_of(shape, dx=0, dy=0):
    return (shape.xMin() + dx, shape.yMin() + dy, shape.xMax() + dx, shape.yMax() + dy)


def via_boxes(via, placed):
    """The boxes of a via (tech or block) placed where its bounding box is."""
    frame = via.getBBox()
    dx, dy = placed.xMin() - frame.xMin(), placed.yMin() - frame.yMin()
    return [(box.getTechLayer(), box_of(box, dx, dy)) for box in via.getBoxes()]


# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------


def routed_shapes(block, layers):
    """(layer, net, box) of every wire, special wire and via metal on the layers."""
    found = []

    def keep(layer, net, box):
        if layer is not None and layer.getName() in layers:
            found.append((layer.getName(), net, box))

    path, shape = odb.dbWirePath(), odb.dbWirePathShape()
    for net in block.getNets():
        name = net.getName()
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    for layer, box in via_boxes(sbox.getTechVia() or sbox.getBlockVia(), sbox):
                        keep(layer, name, box)
                else:
                    keep(sbox.getTechLayer(), name, box_of(sbox))
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    for layer, box in via_boxes(item.getTechVia() or item.getVia(), item):
                        keep(layer, name, box)
                else:
                    keep(item.getTechLayer(), name, box_of(item))
    return found


def database_pins(block):
    pins = {}
    for bterm in block.getBTerms():
        boxes = [(box.getTechLayer().getName(), box_of(box)) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        net = bterm.getNet()
        pins[bterm.getName()] = {"direction": bterm.getIoType(), "use": bterm.getSigType(), "boxes": boxes,
                                 "net": net.getName() if net else bterm.getName()}
    return pins


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------


def read_abstract(tech_lef, lef, name):
    database = odb.dbDatabase.create()
    odb.read_lef(database, tech_lef)
    odb.read_lef(database, lef)
    master = database.findMaster(name)
    if master is None:
        raise SystemExit(f"check_abstract: FAIL, {lef} has no MACRO {name}")
    pins = {}
    for mterm in master.getMTerms():
        boxes = [(box.getTechLayer().getName(), box_of(box)) for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        pins[mterm.getName()] = {"direction": mterm.getIoType(), "use": mterm.getSigType(), "boxes": boxes}
    obstructions = defaultdict(list)
    for box in master.getObstructions():
        if not box.isVia():
            obstructions[box.getTechLayer().getName()].append(box_of(box))
    return master, pins, obstructions


def read_warnings(tech_lef, lef):
    """Messages of a plain OpenROAD session that reads the LEF."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_lef {{{tech_lef}}}\nread_lef {{{lef}}}\n")
    try:
        run = subprocess.run(["openroad", "-no_init", "-exit", script.name], capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    lines = [line for line in (run.stdout + run.stderr).splitlines() if "[WARNING" in line or "[ERROR" in line]
    if run.returncode:
        lines.append(f"openroad ended with {run.returncode}")
    return lines


# ------------------------------------------------------------------------------
# Cover
# ------------------------------------------------------------------------------


class Cover:
    """Rectangles on one layer, binned, that answer whether they cover a box."""

    def __init__(self, boxes):
        self.boxes = np.array(boxes, dtype=np.int64).reshape(-1, 4)
        self.bins = defaultdict(list)
        for index, (x0, y0, x1, y1) in enumerate(self.boxes):
            for i in range(x0 // BIN, (x1 - 1) // BIN + 1):
                for j in range(y0 // BIN, (y1 - 1) // BIN + 1):
                    self.bins[i, j].append(index)

    def near(self, box):
        x0, y0, x1, y1 = box
        found = set()
        for i in range(x0 // BIN, (x1 - 1) // BIN + 1):
            for j in range(y0 // BIN, (y1 - 1) // BIN + 1):
                found.update(self.bins.get((i, j), ()))
        return self.boxes[sorted(found)]

    def covers(self, box, extra=()):
        x0, y0, x1, y1 = box
        parts = self.near(box)
        if len(extra):
            parts = np.vstack([parts, np.array(extra, dtype=np.int64).reshape(-1, 4)])
        parts = np.column_stack([np.maximum(parts[:, 0], x0), np.maximum(parts[:, 1], y0),
                                 np.minimum(parts[:, 2], x1), np.minimum(parts[:, 3], y1)])
        parts = parts[(parts[:, 0] < parts[:, 2]) & (parts[:, 1] < parts[:, 3])]
        if not len(parts):
            return False
        # Every cell between the pieces' edges must lie in one of them
        xs = np.unique(np.concatenate([[x0, x1], parts[:, 0], parts[:, 2]]))
        ys = np.unique(np.concatenate([[y0, y1], parts[:, 1], parts[:, 3]]))
        cx, cy = np.meshgrid((xs[:-1] + xs[1:]) / 2, (ys[:-1] + ys[1:]) / 2)
        cx, cy = cx.ravel()[:, None], cy.ravel()[:, None]
        inside = (parts[:, 0] < cx) & (cx < parts[:, 2]) & (parts[:, 1] < cy) & (cy < parts[:, 3])
        return bool(inside.any(axis=1).all())


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


def contained(box, boxes):
    return any(b[0] <= box[0] and b[1] <= box[1] and box[2] <= b[2] and box[3] <= b[3] for b in boxes)


def compare_pins(ours, theirs, faults):
    for name, pin in ours.items():
        given = theirs.get(name)
        if given is None:
            faults["pins"].append(f"the LEF lacks pin {name}")
            continue
        if given["direction"] != pin["direction"] or given["use"] != pin["use"]:
            faults["pins"].append(f"{name} is {given['direction']} {given['use']} in the LEF and "
                                  f"{pin['direction']} {pin['use']} in the database")
        for layer in {layer for layer, _ in pin["boxes"] + given["boxes"]}:
            mine = [box for each, box in pin["boxes"] if each == layer]
            lef = [box for each, box in given["boxes"] if each == layer]
            # Both sides may split a shape differently, so each must hold the other
            if not all(contained(box, mine) for box in lef) or not all(contained(box, lef) for box in mine):
                faults["pins"].append(f"{name} on {layer} is at {lef[:2]} in the LEF and {mine[:2]} in the database")
    for name in theirs.keys() - ours.keys():
        faults["pins"].append(f"only the LEF has pin {name}")


def main():
    parser = argparse.ArgumentParser(description="Check an abstract LEF against the database it abstracts.",
                                     usage="openroad -python -no_init -exit %(prog)s DATABASE LEF --tech TECH_LEF")
    parser.add_argument("database", help="the partition's odb")
    parser.add_argument("lef", help="its abstract LEF")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--obstruct", nargs="+", default=list(OBSTRUCTED))
    args = parser.parse_args()

    for path in (args.database, args.lef, args.tech):
        if not os.path.isfile(path):
            raise SystemExit(f"check_abstract: FAIL, {path} is missing")

    design = odb.dbDatabase.create()
    odb.read_db(design, args.database)
    block = design.getChip().getBlock()
    faults = defaultdict(list)

    faults["read"] = read_warnings(args.tech, args.lef)
    master, lef_pins, obstructions = read_abstract(args.tech, args.lef, block.getName())

    # Size
    die = block.getDieArea()
    if (die.xMin(), die.yMin()) != (0, 0) or (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
        faults["size"].append(f"the LEF is {master.getWidth()} by {master.getHeight()}, the die {box_of(die)}")

    # Pins
    pins = database_pins(block)
    compare_pins(pins, lef_pins, faults)

    # Layers above the obstructed ones hold no obstruction outside the supply pins
    supply_boxes = defaultdict(list)
    for pin in lef_pins.values():
        if pin["use"] in SUPPLY:
            for layer, box in pin["boxes"]:
                supply_boxes[layer].append(box)
    for layer, boxes in obstructions.items():
        if layer in args.obstruct:
            continue
        cover = Cover(supply_boxes[layer])
        loose = [box for box in boxes if not cover.covers(box)]
        if loose:
            faults["open"].append(f"{len(loose)} obstructions on {layer} outside the supply pins, first {loose[0]}")

    # Every routed shape lies under an obstruction or in a pin of its own net.
    # The pin's own wire counts too: an abstract that leaves the last pitch of
    # it open lets the top's router draw beside it at less than its spacing.
    own = defaultdict(list)
    for name, pin in pins.items():
        if name in lef_pins and pin["use"] not in SUPPLY:
            for layer, box in lef_pins[name]["boxes"]:
                own[pin["net"], layer].append(box)
    covers = {layer: Cover(obstructions.get(layer, [])) for layer in args.obstruct}
    shapes = routed_shapes(block, set(args.obstruct))
    counted = defaultdict(int)
    for layer, net, box in shapes:
        counted[layer] += 1
        if not covers[layer].covers(box, own.get((net, layer), ())):
            faults["cover"].append(f"{net} on {layer} at {box} has no obstruction over it")
    for layer in args.obstruct:
        if not obstructions.get(layer) and counted[layer]:
            faults["cover"].append(f"the LEF has no obstruction on {layer}")

    print(f"check_abstract: {args.lef} against {args.database}")
    print(f"  pins: {len(pins)} in the database, {len(lef_pins)} in the LEF")
    print("  routed shapes checked: " + ", ".join(f"{layer} {counted[layer]}" for layer in args.obstruct))
    print("  obstructions: " + ", ".join(f"{layer} {len(boxes)}" for layer, boxes in obstructions.items()))
    failed = False
    for kind in ("read", "size", "pins", "open", "cover"):
        for line in faults[kind][:SHOWN]:
            print(f"  {kind}: {line}")
        if len(faults[kind]) > SHOWN:
            print(f"  {kind}: and {len(faults[kind]) - SHOWN} more")
        failed |= bool(faults[kind])
    print(f"check_abstract: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
