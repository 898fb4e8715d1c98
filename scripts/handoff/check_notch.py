#!/usr/bin/env python3
# ==============================================================================
# check_notch.py : hand-off LEF and GDS of the top kept out of the notch
# ==============================================================================

import argparse
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

from outline import Fault, boundary_layer, l_outline, read_box, to_units

SHOWN = 10
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY")
HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------


class Tokens:
    def __init__(self, path):
        self.path = path
        text = "\n".join(line.split("#", 1)[0] for line in Path(path).read_text().splitlines())
        self.words = text.replace(";", " ; ").split()
        self.at = 0

    def next(self):
        if self.at >= len(self.words):
            raise Fault(f"{self.path} ends inside a statement or block")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def expect(self, word):
        found = self.next()
        if found != word:
            raise Fault(f"{self.path}: {word} expected, {found} found")

    def unread(self, word, where):
        raise Fault(f"{self.path}: {word} in {where} is not read by this check")


def numbers(words, path, what):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise Fault(f"{path}: {what} has a word that is no number: {' '.join(words)}") from None


def read_geometry(tokens, where):
    """(layer, polygon in um) of each RECT and POLYGON up to the block's END."""
    shapes, layer = [], None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        if word == "LAYER":
            layer = tokens.statement()[0]
        elif word in ("RECT", "POLYGON"):
            words = tokens.statement()
            if words[:1] == ["MASK"]:
                words = words[2:]
            values = numbers(words, tokens.path, f"a {word} in {where}")
            if layer is None:
                raise Fault(f"{tokens.path}: a {word} in {where} comes before any LAYER")
            if word == "RECT" and len(values) == 4:
                x0, y0, x1, y1 = values
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            elif word == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
                points = list(zip(values[0::2], values[1::2]))
            else:
                raise Fault(f"{tokens.path}: a {word} in {where} has {len(values)} numbers")
            shapes.append((layer, points))
        elif word in ("WIDTH", "CLASS"):
            tokens.statement()
        else:
            tokens.unread(word, where)


def read_lef(path):
    tokens = Tokens(path)
    units, macros = None, {}
    while True:
        word = tokens.next()
        if word in HEADER_STATEMENTS:
            tokens.statement()
        elif word == "UNITS":
            while (word := tokens.next()) != "END":
                if word != "DATABASE":
                    tokens.unread(word, "UNITS")
                units = int(numbers(tokens.statement()[1:2], path, "DATABASE MICRONS")[0])
            tokens.expect("UNITS")
        elif word == "MACRO":
            name = tokens.next()
            macros[name] = read_macro(tokens, name)
        elif word == "END":
            tokens.expect("LIBRARY")
            break
        else:
            tokens.unread(word, "the library")
    if tokens.at != len(tokens.words):
        raise Fault(f"{path} goes on after END LIBRARY")
    if units is None:
        raise Fault(f"{path} gives no DATABASE MICRONS")
    return units, macros


def read_macro(tokens, name):
    macro = {"origin": (0.0, 0.0), "size": None, "pins": [], "obstructions": []}
    while True:
        word = tokens.next()
        if word == "END":
            tokens.expect(name)
            return macro
        if word == "PIN":
            pin = tokens.next()
            while True:
                word = tokens.next()
                if word == "END":
                    tokens.expect(pin)
                    break
                if word == "PORT":
                    macro["pins"] += [(pin, layer, points) for layer, points in read_geometry(tokens, f"pin {pin}")]
                elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
                    tokens.statement()
                else:
                    tokens.unread(word, f"pin {pin}")
        elif word == "OBS":
            macro["obstructions"] += read_geometry(tokens, "OBS")
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise Fault(f"{tokens.path}: SIZE of {name} is not WIDTH BY HEIGHT")
            macro["size"] = tuple(numbers([words[0], words[2]], tokens.path, "SIZE"))
        elif word == "ORIGIN":
            macro["origin"] = tuple(numbers(tokens.statement(), tokens.path, "ORIGIN"))
        elif word in MACRO_STATEMENTS:
            tokens.statement()
        else:
            tokens.unread(word, f"MACRO {name}")


def polygon(points, units):
    return db.Polygon([db.Point(round(x * units), round(y * units)) for x, y in points])


def check_lef(path, name, die, notch, faults):
    units, macros = read_lef(path)
    if list(macros) != [name]:
        faults["lef"].append(f"outline {path} holds the macros {list(macros)}, not {name} alone")
        return
    macro = macros[name]
    die = to_units(die, units)
    notch = to_units(notch, units)
    if macro["size"] is None or to_units(macro["size"], units) != (die[2] - die[0], die[3] - die[1]):
        faults["lef"].append(f"outline SIZE {macro['size']} differs from the die")
    if macro["origin"] != (0.0, 0.0) or die[:2] != (0, 0):
        faults["lef"].append(f"outline ORIGIN {macro['origin']} with the die at {die[:2]}, not both at 0 0")

    # The OVERLAP obstruction must be the L exactly
    l_shape = db.Region(db.Polygon([db.Point(x, y) for x, y in l_outline(die, notch)]))
    overlap = db.Region([polygon(points, units) for layer, points in macro["obstructions"] if layer == "OVERLAP"])
    if overlap.is_empty():
        faults["lef"].append("outline: no OVERLAP obstruction gives the L")
    elif not (overlap ^ l_shape).is_empty():
        box = (overlap ^ l_shape).bbox()
        faults["lef"].append(f"outline: the OVERLAP obstruction differs from the L within "
                             f"({box.left / units:g} {box.bottom / units:g} {box.right / units:g} {box.top / units:g})")

    # Nothing in the notch, nothing beyond the die
    frame = db.Box(*die)
    for kind, items in (("pin", macro["pins"]), ("obstruction", [(None, *item) for item in macro["obstructions"]])):
        for pin, layer, points in items:
            shape = polygon(points, units)
            box = shape.bbox()
            where = f"{box.left / units:g} {box.bottom / units:g} {box.right / units:g} {box.top / units:g}"
            label = f"{kind} {pin} on {layer}" if pin else f"{kind} on {layer}"
            if not (db.Region(shape) & db.Region(db.Box(*notch))).is_empty():
                faults["lef"].append(f"{label} in the notch at ({where})")
            if not frame.contains(box.p1) or not frame.contains(box.p2):
                faults["lef"].append(f"{label} beyond the die at ({where})")
    print(f"check_notch: {path}: {len({pin for pin, _, _ in macro['pins']})} pins of {len(macro['pins'])} shapes, "
          f"{len(macro['obstructions'])} obstructions on "
          f"{len({layer for layer, _ in macro['obstructions']})} layers, {len(overlap)} OVERLAP shapes")


# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------


def check_gds(path, name, die, notch, layer_map, faults):
    layout = db.Layout()
    layout.read(path)
    units = round(1 / layout.dbu)
    die = to_units(die, units)
    notch = to_units(notch, units)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        faults["gds"].append(f"outline {path} has the top cells {tops}, not {name} alone")
        return
    top = layout.top_cell()
    frame, hole = db.Box(*die), db.Box(*notch)
    if not frame.contains(top.bbox().p1) or not frame.contains(top.bbox().p2):
        faults["gds"].append(f"outline: {name} reaches beyond the die, to {top.dbbox()}")

    # The top's own boundary must be the L exactly
    layer, datatype = boundary_layer(layer_map)
    index = layout.find_layer(layer, datatype)
    boundary = db.Region(top.shapes(index)) if index is not None else db.Region()
    l_shape = db.Region(db.Polygon([db.Point(x, y) for x, y in l_outline(die, notch)]))
    if boundary.is_empty():
        faults["gds"].append(f"outline: {name} has no boundary on {layer}/{datatype}")
    elif not (boundary ^ l_shape).is_empty():
        faults["gds"].append(f"outline: the boundary on {layer}/{datatype} differs from the L within "
                             f"{(boundary ^ l_shape).bbox().to_dtype(layout.dbu)}")

    # Every shape of every layer, flattened, outside the notch
    found = defaultdict(lambda: [0, None])
    near = 0
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec_overlapping(index, hole)
        while not shapes.at_end():
            shape, trans = shapes.shape(), shapes.trans()
            near += 1
            if shape.is_text():
                point = trans * shape.text.position()
                inside = hole.left < point.x < hole.right and hole.bottom < point.y < hole.top
                part = db.Box(point, point) if inside else None
            elif shape.polygon is not None:
                overlap = db.Region(trans * shape.polygon) & db.Region(hole)
                part = None if overlap.is_empty() else overlap.bbox()
            else:
                raise Fault(f"{path}: a shape of {shapes.cell().name} on {layout.get_info(index)} is not read")
            if part is not None:
                entry = found[str(layout.get_info(index)), shapes.cell().name]
                entry[0] += 1
                entry[1] = part if entry[1] is None else entry[1] + part
            shapes.next()
    for (layer_name, cell), (count, box) in sorted(found.items()):
        plural = "s" if count != 1 else ""
        faults["gds"].append(f"{count} shape{plural} of {cell} on {layer_name} in the notch, "
                             f"within {box.to_dtype(layout.dbu)}")
    print(f"check_notch: {path}: {layout.cells()} cells, {len(list(layout.layer_indexes()))} layers, "
          f"{near} shapes near the notch checked, boundary on {layer}/{datatype}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Fail when the top's hand-off LEF or GDS puts anything in the notch.")
    parser.add_argument("--config", required=True, help="the top's config.mk (DIE_AREA, NOTCH)")
    parser.add_argument("--lef", help="the hand-off LEF")
    parser.add_argument("--gds", help="the hand-off GDS")
    parser.add_argument("--map", help="the platform's GDS layer map, for the boundary layer (with --gds)")
    parser.add_argument("--name", default="ldpc_pool", help="the top's macro and cell name")
    args = parser.parse_args()
    if not args.lef and not args.gds:
        raise Fault("give --lef, --gds or both")
    if args.gds and not args.map:
        raise Fault("--gds needs --map")
    for path in filter(None, (args.config, args.lef, args.gds, args.map)):
        if not Path(path).is_file():
            raise Fault(f"{path} is missing")

    die = read_box(args.config, "DIE_AREA")
    notch = read_box(args.config, "NOTCH")
    print(f"check_notch: die {' '.join(f'{value:g}' for value in die)}, "
          f"notch {' '.join(f'{value:g}' for value in notch)} um ({args.config})")
    faults = defaultdict(list)
    if args.lef:
        check_lef(args.lef, args.name, die, notch, faults)
    if args.gds:
        check_gds(args.gds, args.name, die, notch, args.map, faults)
    for kind in ("lef", "gds"):
        for line in faults[kind][:SHOWN]:
            print(f"check_notch: FAIL {kind} {line}")
        if len(faults[kind]) > SHOWN:
            print(f"check_notch: FAIL {kind} and {len(faults[kind]) - SHOWN} more")
    failed = any(faults.values())
    print(f"check_notch: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"check_notch: FAIL, {fault}")
        sys.exit(1)
