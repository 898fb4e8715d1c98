#!/usr/bin/env python3
# ==============================================================================
# l_abstract.py : L-shaped abstract LEF of the top
# ==============================================================================

import argparse
import os
import subprocess
import sys
import tempfile
import time
from collections import defaultdict
from pathlib import Path

import klayout.db as kdb
import odb

from outline import Fault, l_outline, overlaps, read_box, to_units

SUPPLY = ("POWER", "GROUND")
LEF_USES = ("SIGNAL", "CLOCK", "ANALOG", "POWER", "GROUND")
BIN = 20000


def box_of(shape, dx=0, dy=0):
    return (shape.xMin() + dx, shape.yMin() + dy, shape.xMax() + dx, shape.yMax() + dy)


# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------


def read_outline(block, config, units):
    """Die and notch in database units, the settings checked against the database."""
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    xs, ys = sorted({x for x, _ in points}), sorted({y for _, y in points})
    if len(xs) != 2 or len(ys) != 2:
        raise Fault(f"the die of {block.getName()} is not a rectangle: {points}")
    die = (xs[0], ys[0], xs[1], ys[1])
    if die[:2] != (0, 0):
        raise Fault(f"the die {die} does not start at the origin")
    if to_units(read_box(config, "DIE_AREA"), units) != die:
        raise Fault(f"the database's die {die} differs from DIE_AREA in {config}; rebuild the top")
    notch = to_units(read_box(config, "NOTCH"), units)

    # The floorplan leaves the notch as a hard placement blockage and as an
    # obstruction on every routing layer
    placement = [box_of(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
    if notch not in placement:
        raise Fault(f"the database has no placement blockage over the notch {notch}; rebuild the top")
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if box_of(obstruction.getBBox()) == notch}
    return die, notch, blocked


def via_boxes(via, placed):
    frame = via.getBBox()
    dx, dy = placed.xMin() - frame.xMin(), placed.yMin() - frame.yMin()
    return [(box.getTechLayer(), box_of(box, dx, dy)) for box in via.getBoxes()]


class Windows:
    """Pin windows on each layer, binned, that answer whether a box reaches into one."""

    def __init__(self, windows):
        self.bins = defaultdict(list)
        for layer, boxes in windows.items():
            for box in boxes:
                for key in self.keys(box):
                    self.bins[layer, *key].append(box)
                    self.bins[None, *key].append(box)

    @staticmethod
    def keys(box):
        return [(i, j) for i in range(box[0] // BIN, box[2] // BIN + 1)
                for j in range(box[1] // BIN, box[3] // BIN + 1)]

    def hit(self, layer, box):
        return any(overlaps(box, window)
                   for key in self.keys(box) for window in self.bins.get((layer, *key), ()))


def nearby_metal(block, windows):
    """(net, box) of the routed metal on each layer that reaches into one of its windows."""
    found = defaultdict(list)

    def keep(layer, net, box):
        if layer is not None and windows.hit(layer.getName(), box):
            found[layer.getName()].append((net, box))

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


def master_shapes(inst):
    """(layer, box) of a placed cell's pins and obstructions. A cell pin counts
    as foreign metal too, since the top's pin would not connect to it there."""
    transform = inst.getTransform()
    master = inst.getMaster()
    boxes = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            boxes += list(mpin.getGeometry())
    found = []
    for box in boxes:
        if box.isVia() or box.getTechLayer() is None:
            raise Fault(f"{master.getName()} has a via in its geometry, which is not read")
        corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
        for point in corners:
            transform.apply(point)
        xs, ys = sorted(point.getX() for point in corners), sorted(point.getY() for point in corners)
        found.append((box.getTechLayer().getName(), (xs[0], ys[0], xs[1], ys[1])))
    return found


def read_pins(block, die, notch):
    pins = []
    for bterm in block.getBTerms():
        use, direction = bterm.getSigType(), bterm.getIoType()
        if use not in LEF_USES:
            raise Fault(f"pin {bterm.getName()} has use {use}, which LEF does not know")
        net = bterm.getNet()
        ports = []
        for bpin in bterm.getBPins():
            boxes = []
            for box in bpin.getBoxes():
                if box.getTechLayer() is None:
                    raise Fault(f"pin {bterm.getName()} has a via in its shape")
                shape = box_of(box)
                if overlaps(shape, notch) or not (die[0] <= shape[0] and die[1] <= shape[1]
                                                  and shape[2] <= die[2] and shape[3] <= die[3]):
                    raise Fault(f"pin {bterm.getName()} has a shape outside the L at {shape}")
                boxes.append((box.getTechLayer().getName(), shape))
            if boxes:
                ports.append(boxes)
        if not ports:
            raise Fault(f"pin {bterm.getName()} has no shape")
        pins.append({"name": bterm.getName(), "net": net.getName() if net else bterm.getName(),
                     "use": use, "direction": direction, "ports": ports})
    signal = sorted((pin for pin in pins if pin["use"] not in SUPPLY), key=lambda pin: pin["name"])
    supply = sorted((pin for pin in pins if pin["use"] in SUPPLY), key=lambda pin: pin["name"])
    if not supply:
        raise Fault(f"{block.getName()} has no supply pin")
    return signal + supply


# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------


def rectangles(region):
    """The region cut into rectangles, the fewer of two decompositions."""
    best = None
    for mode in (kdb.Polygon.TD_htrapezoids, kdb.Polygon.TD_vtrapezoids):
        pieces = region.decompose_trapezoids_to_region(mode)
        if best is None or pieces.count() < best.count():
            best = pieces
    if any(not polygon.is_box() for polygon in best.each()):
        raise Fault("a piece of an obstruction is not a rectangle")
    boxes = [polygon.bbox() for polygon in best.each()]
    boxes = [(box.left, box.bottom, box.right, box.top) for box in boxes]
    return sorted(boxes, key=lambda box: (box[1], box[0]))


def obstructions(layers, outline, pins, block):
    """Each routing layer obstructed over the L. Signal pins stay open by one
    pitch around their shape, less other nets' metal and cells at their
    spacing, and supply pins stay open over their own shape."""
    l_region = kdb.Region(kdb.Polygon([kdb.Point(x, y) for x, y in outline]))
    windows = defaultdict(list)
    owners = defaultdict(list)
    for pin in pins:
        for port in pin["ports"]:
            for layer, box in port:
                if pin["use"] not in SUPPLY:
                    pitch = layers[layer].getPitch()
                    window = (box[0] - pitch, box[1] - pitch, box[2] + pitch, box[3] + pitch)
                    windows[layer].append(window)
                    owners[layer].append((pin["net"], window, box))
    lookup = Windows(windows)
    metal = nearby_metal(block, lookup)
    for inst in block.getInsts():
        if lookup.hit(None, box_of(inst.getBBox())):
            for layer, box in master_shapes(inst):
                if lookup.hit(layer, box):
                    metal[layer].append((None, box))

    found = {}
    for name, layer in layers.items():
        spacing = layer.getSpacing()
        opened, kept = kdb.Region(), 0
        for net, window, box in owners[name]:
            foreign = kdb.Region([kdb.Box(*shape) for other, shape in metal[name]
                                  if other != net and overlaps(shape, window)])
            kept += foreign.count()
            opened += (kdb.Region(kdb.Box(*window)) - foreign.sized(spacing)) & l_region
        for pin in pins:
            for port in pin["ports"]:
                opened += kdb.Region([kdb.Box(*box) for layer, box in port if layer == name])
        opened.merge()
        found[name] = {"rects": rectangles(l_region - opened), "windows": len(owners[name]), "foreign": kept,
                       "open": (opened & l_region).area()}
    return found


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------


def write_lef(path, name, die, outline, units, pins, blocked, source):
    def um(value):
        text = f"{value / units:.4f}".rstrip("0").rstrip(".")
        return "0" if text == "-0" else text

    def rect(box):
        return f"        RECT {um(box[0])} {um(box[1])} {um(box[2])} {um(box[3])} ;"

    rule = "# " + "=" * 78
    corners = " ".join(f"{um(x)} {um(y)}" for x, y in outline)
    lines = [rule, f"# {Path(path).name} : L-shaped abstract of {name}", rule, "",
             f"# Generated by scripts/handoff/l_abstract.py from {source}. Do not edit.", "",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "UNITS", f"  DATABASE MICRONS {units} ;", "END UNITS", "",
             f"MACRO {name}", "  CLASS BLOCK ;", f"  FOREIGN {name} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {um(die[2])} BY {um(die[3])} ;"]
    for pin in pins:
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;"]
        for port in pin["ports"]:
            lines.append("    PORT")
            for layer in dict.fromkeys(layer for layer, _ in port):
                lines.append(f"      LAYER {layer} ;")
                lines += [rect(box) for each, box in port if each == layer]
            lines.append("    END")
        lines.append(f"  END {pin['name']}")
    lines += ["  OBS", "      LAYER OVERLAP ;", f"        POLYGON {corners} ;"]
    for layer, found in blocked.items():
        lines.append(f"      LAYER {layer} ;")
        lines += [rect(box) for box in found["rects"]]
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def read_back(tech_lef, lef, name):
    """Size, pins and obstructions as OpenROAD's read_lef takes them, and its warnings."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_lef {{{tech_lef}}}\nread_lef {{{lef}}}\n"
                     f"set master [[ord::get_db] findMaster {name}]\n"
                     'puts "readback size [$master getWidth] [$master getHeight]"\n'
                     'proc shape {box} {\n'
                     '    return "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"\n'
                     '}\n'
                     'foreach mterm [$master getMTerms] {\n'
                     '    foreach mpin [$mterm getMPins] {\n'
                     '        foreach box [$mpin getGeometry] { puts "readback pin [$mterm getName] [shape $box]" }\n'
                     '    }\n'
                     '}\n'
                     'foreach box [$master getObstructions] { puts "readback obs [shape $box]" }\n')
    try:
        run = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", script.name],
                             capture_output=True, text=True, timeout=600)
    finally:
        os.unlink(script.name)
    lines = (run.stdout + run.stderr).splitlines()
    messages = [line for line in lines if "[WARNING" in line or "[ERROR" in line or line.startswith("Error")]
    if run.returncode:
        messages.append(f"openroad ended with {run.returncode}")
    size, pins, obs = None, defaultdict(list), defaultdict(list)
    for line in lines:
        words = line.split()
        if words[:2] == ["readback", "size"]:
            size = (int(words[2]), int(words[3]))
        elif words[:2] == ["readback", "pin"]:
            pins[words[2]].append((words[3], tuple(int(word) for word in words[4:8])))
        elif words[:2] == ["readback", "obs"]:
            obs[words[2]].append(tuple(int(word) for word in words[3:7]))
    return size, pins, obs, messages


def compare(read, die, outline, pins, blocked):
    size, read_pins, read_obs, messages = read
    faults = list(messages)
    if size != (die[2], die[3]):
        faults.append(f"OpenROAD reads the size as {size}, the die is {die}")
    for pin in pins:
        written = sorted(shape for port in pin["ports"] for shape in port)
        if sorted(read_pins.get(pin["name"], [])) != written:
            faults.append(f"OpenROAD reads other shapes of pin {pin['name']} than the {len(written)} written")
    if len(read_pins) != len(pins):
        faults.append(f"OpenROAD reads {len(read_pins)} pins, not {len(pins)}")
    l_region = kdb.Region(kdb.Polygon([kdb.Point(x, y) for x, y in outline]))
    overlap = kdb.Region([kdb.Box(*box) for box in read_obs.get("OVERLAP", [])])
    if overlap.area() != l_region.area() or not (overlap ^ l_region).is_empty():
        faults.append("OpenROAD reads the OVERLAP obstruction as something other than the L")
    for layer, found in blocked.items():
        if sorted(read_obs.get(layer, [])) != sorted(found["rects"]):
            faults.append(f"OpenROAD reads {len(read_obs.get(layer, []))} obstructions on {layer}, "
                          f"not the {len(found['rects'])} written")
    return faults


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Write the top's L-shaped abstract LEF from its final database.",
                                     usage="openroad -python -no_init -exit %(prog)s DATABASE --config CONFIG "
                                           "--tech TECH_LEF --output LEF")
    parser.add_argument("database", help="the top's final odb")
    parser.add_argument("--config", required=True, help="the top's config.mk (DIE_AREA, NOTCH)")
    parser.add_argument("--tech", required=True, help="technology LEF, for the read-back")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start = time.time()
    for path in (args.database, args.config, args.tech):
        if not os.path.isfile(path):
            raise Fault(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die, notch, notch_layers = read_outline(block, args.config, units)
    outline = l_outline(die, notch)

    # Every routing layer, which the floorplan must also have closed over the notch
    layers = {layer.getName(): layer for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"}
    if set(layers) - notch_layers:
        raise Fault("the database has no obstruction over the notch on "
                    f"{', '.join(sorted(set(layers) - notch_layers))}")
    pins = read_pins(block, die, notch)
    blocked = obstructions(layers, outline, pins, block)

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    write_lef(args.output, block.getName(), die, outline, units, pins, blocked, Path(args.database).name)

    print(f"{'layer':<10} {'windows':>8} {'foreign':>8} {'open_um2':>10} {'rects':>8}")
    for layer, found in blocked.items():
        print(f"{layer:<10} {found['windows']:>8} {found['foreign']:>8} {found['open'] / units ** 2:>10.1f} "
              f"{len(found['rects']):>8}")
    faults = compare(read_back(args.tech, args.output, block.getName()), die, outline, pins, blocked)
    for fault in faults:
        print(f"l_abstract: read-back: {fault}")
    if faults:
        raise Fault(f"OpenROAD does not read {args.output} as written")
    shapes = sum(len(port) for pin in pins for port in pin["ports"])
    print(f"{args.output}: {len(pins)} pins of {shapes} shapes, L of {len(outline)} corners, "
          f"{sum(len(found['rects']) for found in blocked.values())} rectangles, read back by OpenROAD, "
          f"{time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"l_abstract: FAIL, {fault}")
        sys.exit(1)
