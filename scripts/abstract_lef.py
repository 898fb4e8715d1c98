#!/usr/bin/env python3
# ==============================================================================
# abstract_lef.py : abstract LEF of a hardened partition
# ==============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


class Fault(Exception):
    pass


# ------------------------------------------------------------------------------
# Technology rules
# ------------------------------------------------------------------------------


def read_rules(path):
    """Type, pitch, width and minimum spacing of each layer, in microns."""
    rules, layer = {}, None
    lines = iter(Path(path).read_text().splitlines())
    for line in lines:
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = rules.setdefault(words[1], {"name": words[1]})
        elif words[0] == "END" and layer is not None and words[1:2] == [layer["name"]]:
            layer = None
        elif layer is None:
            continue
        elif words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] in ("PITCH", "WIDTH") and len(words) >= 2:
            layer[words[0].lower()] = float(words[1])
        elif words[0] == "SPACING" and len(words) == 2:
            layer.setdefault("spacing", float(words[1]))
        elif words[0] == "SPACINGTABLE":
            # The first entry of the table is the minimum spacing
            for row in lines:
                words = row.split()
                if words[:1] == ["WIDTH"] and "table" not in layer:
                    layer["table"] = float(words[2])
                if ";" in row:
                    break
            layer["spacing"] = min(layer.get("spacing", 1e9), layer["table"])
    return rules


# ------------------------------------------------------------------------------
# DEF pins
# ------------------------------------------------------------------------------


def def_statements(path, section):
    """The statements of one DEF section, each as a list of words."""
    inside, words = False, []
    with open(path) as text:
        for line in text:
            if not inside:
                inside = line.split()[:1] == [section]
                continue
            if line.split()[:2] == ["END", section]:
                return
            words += line.replace("(", " ( ").replace(")", " ) ").split()
            while ";" in words:
                at = words.index(";")
                yield words[:at]
                words = words[at + 1:]
    raise Fault(f"{path} has no complete {section} section")


def read_def_header(path):
    units = die = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise Fault(f"{path}: the die is not a rectangle")
                die = db.Box(*numbers)
            elif words[:1] in (["COMPONENTS"], ["PINS"]):
                break
    if units is None or die is None:
        raise Fault(f"{path} gives no UNITS or DIEAREA")
    return units, die


def read_pins(path):
    """Each pin as (name, net, direction, use, [(layer, box)])."""
    pins = []
    for words in def_statements(path, "PINS"):
        if words[:1] == ["PINS"] or not words:
            continue
        if words[0] != "-":
            raise Fault(f"{path}: unread pin statement {' '.join(words[:6])}")
        pin = {"name": words[1], "net": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
        ports, shapes, at = [], [], 2
        while at < len(words):
            if words[at] != "+":
                raise Fault(f"{path}: pin {pin['name']}: unread word {words[at]}")
            key = words[at + 1]
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = words[at + 2]
                at += 3
            elif key == "SPECIAL":
                at += 2
            elif key == "PORT":
                if shapes:
                    raise Fault(f"{path}: pin {pin['name']} has a port without a place")
                at += 2
            elif key == "LAYER":
                layer, at = words[at + 2], at + 3
                while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                x0, y0, x1, y1 = (int(words[at + k]) for k in (1, 2, 5, 6))
                shapes.append((layer, db.Box(x0, y0, x1, y1)))
                at += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                place = db.Trans(db.Vector(int(words[at + 3]), int(words[at + 4]))) * ORIENTATIONS[words[at + 6]]
                ports += [(layer, place * box) for layer, box in shapes]
                shapes = []
                at += 7
            else:
                raise Fault(f"{path}: pin {pin['name']}: unread keyword {key}")
        if shapes:
            raise Fault(f"{path}: pin {pin['name']} is not placed")
        pin["shapes"] = ports
        pins.append(pin)
    return pins


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------


def read_layout(def_path, lef_paths):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [str(Path(path).resolve()) for path in lef_paths]
    config.read_lef_with_def = False
    # The cells' own LEF geometry, since no GDS is loaded
    config.macro_resolution_mode = 1
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_obstructions = True
    config.produce_fills = True
    config.produce_blockages = False
    # Labels and the outline go to layers of their own, which keeps the reader quiet
    config.produce_labels = True
    config.produce_lef_labels = True
    config.produce_cell_outlines = True
    config.produce_placement_blockages = False
    config.produce_regions = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(str(def_path), options)
    return layout


def metal(layout, name):
    """All metal of one layer, flat and merged: wires, vias, pins, cells and macros."""
    region = db.Region()
    top = layout.top_cell()
    for index in layout.layer_indexes():
        if layout.get_info(index).name.split(".")[0] == name:
            region.insert(db.Region(top.begin_shapes_rec(index)))
    region.merge()
    return region


def rectangles(region):
    """The region cut into rectangles, the fewer of two decompositions."""
    best = None
    for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
        pieces = region.decompose_trapezoids_to_region(mode)
        if best is None or pieces.count() < best.count():
            best = pieces
    boxes = [polygon.bbox() for polygon in best.each()]
    if any(not polygon.is_box() for polygon in best.each()):
        raise Fault("a piece of an obstruction is not a rectangle")
    return sorted(boxes, key=lambda box: (box.bottom, box.left, box.top, box.right))


# ------------------------------------------------------------------------------
# Obstructions
# ------------------------------------------------------------------------------


def obstruction(real, rule, dbu, die, pin_boxes, limit):
    """Grown metal, coarsened on a grid of pitches until it fits in limit rectangles.

    Returns the rectangles and the grid (0 for none)."""
    spacing = round(rule["spacing"] / dbu)
    half_width = round(rule["width"] / dbu / 2)
    pitch = round(rule["pitch"] / dbu)

    grown = real.sized(spacing) & die
    # Gaps narrower than a wire are no use to the router, so they are filled
    grown = grown.sized(half_width).sized(-half_width) & die
    grown.merge()

    # Pins stay open by one pitch around their shape, or the top's router finds
    # no access to them. Other metal in that clearance is kept at its spacing,
    # and the pin's own wire in it as drawn, so that a top wire keeps its
    # spacing from that wire too. Without it the abstract showed the last
    # pitch of each pin's wire as open space.
    pins = db.Region()
    for box in pin_boxes:
        pins.insert(box)
    clearance = (pins.sized(pitch) & die) if pin_boxes else db.Region()
    others = (real & clearance).not_interacting(pins).sized(spacing) & clearance
    others -= pins.sized(spacing)
    own = (real & clearance).interacting(pins) - pins

    grid, coarse = 0, grown
    while True:
        shapes = ((coarse - clearance) + others + own) & die
        shapes.merge()
        # Every piece of metal lies under an obstruction or is a pin
        if not (real - shapes - pins).is_empty():
            box = (real - shapes - pins).bbox()
            raise Fault(f"the obstruction on grid {grid} leaves metal open, within "
                        f"({box.left * dbu} {box.bottom * dbu}) ({box.right * dbu} {box.top * dbu})")
        boxes = rectangles(shapes)
        if len(boxes) <= limit:
            return boxes, grid
        grid = pitch if not grid else 2 * grid
        if grid > min(die.width(), die.height()):
            raise Fault(f"no grid brings the obstruction under {limit} rectangles")
        # Outward onto the grid: half a step out, then to the nearest grid line
        coarse = grown.sized(grid // 2).snapped(grid, grid) & die
        coarse.merge()


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------


def write_lef(path, name, die, units, pins, obstructions, source):
    def um(value):
        text = f"{value / units:.4f}".rstrip("0").rstrip(".")
        return "0" if text == "-0" else text

    def rect(box):
        return f"        RECT {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;"

    rule = "# " + "=" * 78
    lines = [rule, f"# {Path(path).name} : abstract of the {name} partition", rule, "",
             f"# Generated by scripts/abstract_lef.py from {source}. Do not edit.", "",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "UNITS", f"  DATABASE MICRONS {units} ;", "END UNITS", "",
             f"MACRO {name}", "  CLASS BLOCK ;", f"  FOREIGN {name} 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {um(die.width())} BY {um(die.height())} ;", "  SYMMETRY X Y ;"]
    for pin in pins:
        lines += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;",
                  "    PORT"]
        for layer, boxes in pin["rects"].items():
            lines.append(f"      LAYER {layer} ;")
            lines += [rect(box) for box in boxes]
        lines += ["    END", f"  END {pin['name']}"]
    lines.append("  OBS")
    for layer, boxes in obstructions.items():
        lines.append(f"      LAYER {layer} ;")
        lines += [rect(box) for box in boxes]
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Write the abstract LEF of a hardened partition from its DEF.")
    parser.add_argument("def_file", help="the partition's final DEF")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF (repeat)")
    parser.add_argument("--output", required=True)
    parser.add_argument("--name", help="macro name (default: the DEF's design)")
    parser.add_argument("--obstruct", nargs="+", default=list(OBSTRUCTED), help="layers to obstruct")
    parser.add_argument("--limit", type=int, default=60000, help="most rectangles on one layer")
    args = parser.parse_args()

    start = time.time()
    rules = read_rules(args.tech)
    units, die = read_def_header(args.def_file)
    name = args.name
    if name is None:
        with open(args.def_file) as text:
            name = next((line.split()[1] for line in text if line.startswith("DESIGN ")), None)
    pins = read_pins(args.def_file)
    # The reader would put an empty cell in place of a missing macro
    defined = {line.split()[1] for path in args.lef for line in open(path) if line.startswith("MACRO ")}
    used = {words[2] for words in def_statements(args.def_file, "COMPONENTS") if words[:1] == ["-"]}
    if used - defined:
        raise Fault(f"no LEF defines {', '.join(sorted(used - defined))}")
    layout = read_layout(args.def_file, [args.tech, *args.lef])
    dbu = layout.dbu
    if abs(dbu * units - 1) > 1e-9:
        raise Fault(f"the layout's unit {dbu} um differs from the DEF's 1/{units}")
    for layer in args.obstruct:
        if rules.get(layer, {}).get("type") != "ROUTING" or not {"pitch", "width", "spacing"} <= rules[layer].keys():
            raise Fault(f"{args.tech} gives no routing rules for {layer}")

    # Pins, merged per layer
    supply = db.Region()
    for pin in pins:
        pin["rects"] = {}
        for layer in dict.fromkeys(layer for layer, _ in pin["shapes"]):
            region = db.Region([box for each, box in pin["shapes"] if each == layer])
            region.merge()
            pin["rects"][layer] = rectangles(region)
            if pin["use"] in ("POWER", "GROUND"):
                supply += region
    signal = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        raise Fault(f"{args.def_file} has no supply pin")

    # Metal above the obstructed layers may only be the supply pins' own
    for layer, rule in rules.items():
        if rule.get("type") != "ROUTING" or layer in args.obstruct:
            continue
        bare = metal(layout, layer) - supply
        if not bare.is_empty():
            box = bare.bbox()
            raise Fault(f"{layer} has metal outside the supply pins, within "
                        f"({box.left * dbu} {box.bottom * dbu}) ({box.right * dbu} {box.top * dbu})")

    obstructions = {}
    print(f"{'layer':<10} {'shapes':>9} {'grid_um':>8} {'rects':>8} {'cover_%':>8}")
    for layer in args.obstruct:
        real = metal(layout, layer)
        pin_boxes = [box for pin in signal for each, boxes in pin["rects"].items() if each == layer for box in boxes]
        boxes, grid = obstruction(real, rules[layer], dbu, die, pin_boxes, args.limit)
        obstructions[layer] = boxes
        cover = 100 * sum(box.area() for box in boxes) / die.area()
        print(f"{layer:<10} {real.count():>9} {grid * dbu:>8.2f} {len(boxes):>8} {cover:>8.1f}")

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    write_lef(args.output, name, die, units, signal + supplies, obstructions, Path(args.def_file).name)
    size = Path(args.output).stat().st_size
    print(f"{args.output}: {len(signal)} signal pins, {len(supplies)} supply pins, "
          f"{sum(map(len, obstructions.values()))} rectangles, {size / 1e6:.1f} MB, {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        sys.exit(f"abstract_lef: {fault}")
