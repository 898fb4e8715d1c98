#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed level against its floorplan and scan plan
# ==============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REQUIRED = ("DESIGN_NAME", "DIE_AREA", "PLAN_UTILIZATION", "PLAN_UTILIZATION_MIN",
            "PLAN_UTILIZATION_MAX", "PIN_SIDES", "PIN_LAYERS", "SUPPLY_PIN_LAYER",
            "MAX_ROUTING_LAYER", "LAYER_ORDER", "SCAN_CHAINS")

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------


def read_settings(path, values=None):
    """The assignments of a make settings file, with its includes."""
    values = {} if values is None else values
    values.setdefault("PROJECT_ROOT", str(ROOT))
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        include = re.match(r"-?include\s+(\S+)$", line)
        if include:
            name = expand(include.group(1), values)
            read_settings(Path(path).parent / name, values)
            continue
        match = re.match(r"(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = expand(value, values)
        if operator == "?=" and name in values:
            continue
        if operator == "+=" and name in values:
            value = values[name] + " " + value
        values[name] = value
    return values


def expand(text, values):
    def lookup(match):
        name = match.group(1)
        return values.get(name, os.environ.get(name, ""))
    return re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", lookup, text).replace("$$", "$")


def numbers(text):
    return [float(item) for item in text.split()]


# ------------------------------------------------------------------------------
# Database facts, written from inside openroad -python
# ------------------------------------------------------------------------------

DUMP = r'''
import json, os, odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FLOOR_DB"])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

def box(shape):
    return [shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit]

facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
         "instances": [], "pins": [], "blockages": [], "obstructions": [],
         "supply_layers": [], "signal_layers": [], "nets": {},
         "row_area": sum(row.getBBox().area() for row in block.getRows()) / unit / unit}
for inst in block.getInsts():
    master = inst.getMaster()
    facts["instances"].append({
        "name": inst.getName(), "master": master.getName(), "block": master.isBlock(),
        "filler": master.isFiller(), "orient": inst.getOrient(), "status": inst.getPlacementStatus(),
        "sequential": master.isSequential(), "box": box(inst.getBBox())})
for bterm in block.getBTerms():
    shapes = []
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            shapes.append({"layer": shape.getTechLayer().getName(), "box": box(shape)})
    facts["pins"].append({"name": bterm.getName(), "sig": bterm.getSigType(), "shapes": shapes,
                          "net": bterm.getNet().getName() if bterm.getNet() else None})
for blockage in block.getBlockages():
    facts["blockages"].append({"box": box(blockage.getBBox()), "soft": blockage.isSoft()})
for obstruction in block.getObstructions():
    facts["obstructions"].append({"layer": obstruction.getBBox().getTechLayer().getName(),
                                  "box": box(obstruction.getBBox())})
for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() is not None:
                    facts["supply_layers"].append(shape.getTechLayer().getName())
    elif net.getWire() is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            if decoder.getLayer() is not None:
                facts["signal_layers"].append(decoder.getLayer().getName())
    facts["nets"][net.getName()] = [[term.getInst().getName(), term.getMTerm().getName()]
                                    for term in net.getITerms()]
facts["supply_layers"] = sorted(set(facts["supply_layers"]))
facts["signal_layers"] = sorted(set(facts["signal_layers"]))
json.dump(facts, open(os.environ["FLOOR_FACTS"], "w"))
'''


def read_facts(database):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "dump.py"
        output = Path(folder) / "facts.json"
        script.write_text(DUMP)
        environment = dict(os.environ, FLOOR_DB=str(database), FLOOR_FACTS=str(output))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", str(script)],
                                env=environment, capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not output.is_file():
            sys.exit(f"check_floorplan.py: FAIL, {database} could not be read\n{result.stdout}{result.stderr}")
        return json.loads(output.read_text())


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def bloat(shape, margin):
    return [shape[0] - margin, shape[1] - margin, shape[2] + margin, shape[3] + margin]


def gap_between(first, second):
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return (dx * dx + dy * dy) ** 0.5


def area(shape):
    return max(0.0, shape[2] - shape[0]) * max(0.0, shape[3] - shape[1])


def pin_edge(shape, die, notch):
    """The edge a pin lies on: a die edge, or notch_south for the notch's south-facing edge."""
    tolerance = 0.01
    if abs(shape[0] - die[0]) < tolerance:
        return "west"
    if abs(shape[2] - die[2]) < tolerance:
        return "east"
    if abs(shape[1] - die[1]) < tolerance:
        return "south"
    if abs(shape[3] - die[3]) < tolerance:
        return "north"
    if notch and abs(shape[3] - notch[1]) < tolerance and notch[0] <= shape[0] and shape[2] <= notch[2]:
        return "notch_south"
    return "inside"


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


def check(facts, settings, limits):
    failures = []
    notes = []
    die = facts["die"]
    core = facts["core"]
    instances = facts["instances"]
    macros = [inst for inst in instances if inst["block"]]

    # Outline
    planned_die = numbers(settings["DIE_AREA"])
    if any(abs(a - b) > 0.01 for a, b in zip(planned_die, die)):
        failures.append(f"die {die} differs from the planned {planned_die}")

    # Utilization
    # The engine counts cells and SRAMs over its core, the top only its own
    # cells over its rows, because the engines fill most of its core.
    notch = numbers(settings["NOTCH"]) if settings.get("NOTCH") else None
    if settings.get("UTILIZATION_BASIS", "core") == "rows":
        used = sum(area(inst["box"]) for inst in instances if not inst["block"] and not inst["filler"])
        basis = facts["row_area"]
    else:
        used = sum(area(inst["box"]) for inst in instances if not inst["filler"])
        basis = area(core) - (area(notch) if notch else 0.0)
    utilization = 100.0 * used / basis
    low = float(settings["PLAN_UTILIZATION_MIN"])
    high = float(settings["PLAN_UTILIZATION_MAX"])
    notes.append(f"utilization {utilization:.1f}% (plan {settings['PLAN_UTILIZATION']}%, "
                 f"{low:.0f} to {high:.0f}%)")
    if utilization < low:
        failures.append(f"utilization {utilization:.1f}% is below {low:.0f}%")
    if utilization > high:
        failures.append(f"utilization {utilization:.1f}% is above {high:.0f}%")

    # Placement
    unplaced = [inst["name"] for inst in instances if inst["status"] in ("NONE", "UNPLACED")]
    if unplaced:
        failures.append(f"{len(unplaced)} instances unplaced, first {unplaced[0]}")

    # Macro orientations and places
    for entry in settings.get("MACRO_PLAN", "").split():
        pattern, orient, *place = entry.split(":")
        found = [inst for inst in macros if fnmatch.fnmatch(inst["name"], pattern)
                 or fnmatch.fnmatch(inst["master"], pattern)]
        if not found:
            failures.append(f"no macro matches {pattern}")
        for inst in found:
            if inst["orient"] != orient:
                failures.append(f"macro {inst['name']} is {inst['orient']}, planned {orient}")
            if place:
                x, y = (float(value) for value in place[0].split(","))
                if abs(inst["box"][0] - x) > 0.01 or abs(inst["box"][1] - y) > 0.01:
                    failures.append(f"macro {inst['name']} at {inst['box'][:2]}, planned {x}, {y}")
    for inst in macros:
        if not covers(die, inst["box"]):
            failures.append(f"macro {inst['name']} leaves the die")

    # Pins on their planned edges
    band = None
    if settings.get("PIN_BAND") == "logic":
        south = [inst["box"][3] for inst in macros if inst["box"][1] < (die[1] + die[3]) / 2]
        north = [inst["box"][1] for inst in macros if inst["box"][1] >= (die[1] + die[3]) / 2]
        band = (max(south, default=die[1]), min(north, default=die[3]))
    sides = [entry.rsplit(":", 1) for entry in settings["PIN_SIDES"].split()]
    # A supply pin with a planned edge may name its own layer (pattern:edge:layer);
    # every supply pin's layer is tested, on its planned layer or SUPPLY_PIN_LAYER.
    supply_sides = [(entry.split(":") + [None])[:3] for entry in settings.get("SUPPLY_PIN_SIDES", "").split()]
    allowed_layers = set(settings["PIN_LAYERS"].split())
    supply_layer = settings["SUPPLY_PIN_LAYER"]
    for pin in facts["pins"]:
        if not pin["shapes"]:
            failures.append(f"pin {pin['name']} has no shape")
            continue
        supply = pin["sig"] in ("POWER", "GROUND")
        if supply:
            entry = next((entry for entry in supply_sides if fnmatch.fnmatch(pin["name"], entry[0])), None)
            planned = entry[1] if entry else None
            planned_layer = (entry[2] if entry else None) or supply_layer
        else:
            planned = next((side for pattern, side in sides if fnmatch.fnmatch(pin["name"], pattern)), None)
        for shape in pin["shapes"]:
            edge = pin_edge(shape["box"], die, notch)
            if supply:
                if shape["layer"] != planned_layer:
                    failures.append(f"supply pin {pin['name']} on {shape['layer']}, planned {planned_layer}")
                if planned is not None and edge != planned:
                    failures.append(f"supply pin {pin['name']} on the {edge} edge, planned {planned}")
                continue
            if planned is None:
                failures.append(f"pin {pin['name']} has no planned edge")
            elif edge != planned:
                failures.append(f"pin {pin['name']} on the {edge} edge, planned {planned}")
            if shape["layer"] not in allowed_layers:
                failures.append(f"pin {pin['name']} on {shape['layer']}, planned {' '.join(sorted(allowed_layers))}")
            if band and not (band[0] <= shape["box"][1] and shape["box"][3] <= band[1]):
                failures.append(f"pin {pin['name']} at y {shape['box'][1]:.2f} outside the logic band {band}")

    # Pins near a macro
    for entry in settings.get("PIN_NEAR", "").split():
        pattern, name, distance = entry.split(":")
        macro = next((inst for inst in macros if inst["name"] == name), None)
        if macro is None:
            failures.append(f"no macro {name} for the pins {pattern}")
            continue
        for pin in facts["pins"]:
            if not fnmatch.fnmatch(pin["name"], pattern):
                continue
            for shape in pin["shapes"]:
                gap = gap_between(shape["box"], macro["box"])
                if gap > float(distance):
                    failures.append(f"pin {pin['name']} lies {gap:.0f} um from {name}, at most {distance}")

    # Fences: every register and clock gate whose name matches a fence's
    # pattern lies in its box. The buffers that repair adds under the same
    # name on the wires out of the fence are counted, not judged.
    cells = [inst for inst in instances if not inst["block"]]
    for entry in settings.get("FENCES", "").split():
        pattern, fence = entry.split(":")
        fence_box = [float(value) for value in fence.split(",")]
        members = [inst for inst in cells if fnmatch.fnmatch(inst["name"], pattern) and inst["sequential"]]
        outside = [inst["name"] for inst in members if not covers(fence_box, inst["box"])]
        others = [inst for inst in cells if fnmatch.fnmatch(inst["name"], pattern)
                  and not inst["sequential"] and not inst["filler"]]
        others_out = sum(1 for inst in others if not covers(fence_box, inst["box"]))
        if not members:
            failures.append(f"no register matches the fence pattern {pattern}")
        elif outside:
            failures.append(f"{len(outside)} of {len(members)} registers and clock gates of {pattern} "
                            f"outside the fence {fence_box}, first {outside[0]}")
        else:
            notes.append(f"fence {pattern}: {len(members)} registers and clock gates inside "
                         f"{fence_box}; {others_out} of {len(others)} other cells outside")

    # Keep-out and notch
    for entry in settings.get("KEEPOUT", "").split():
        pattern, margin = entry.split(":")
        for macro in [inst for inst in macros if fnmatch.fnmatch(inst["name"], pattern)]:
            zone = bloat(macro["box"], float(margin))
            inside = [inst["name"] for inst in cells if overlaps(inst["box"], zone)]
            if inside:
                failures.append(f"{len(inside)} cells in the keep-out of {macro['name']}, first {inside[0]}")
            if not any(covers(blockage["box"], zone) and not blockage["soft"] for blockage in facts["blockages"]):
                failures.append(f"no hard placement blockage covers the keep-out of {macro['name']}")
            layers = {item["layer"] for item in facts["obstructions"] if overlaps(item["box"], macro["box"])}
            if settings["MAX_ROUTING_LAYER"] not in layers:
                failures.append(f"no routing blockage on {settings['MAX_ROUTING_LAYER']} over {macro['name']}")
    if notch:
        inside = [inst["name"] for inst in instances if overlaps(inst["box"], notch)]
        if inside:
            failures.append(f"{len(inside)} instances in the notch, first {inside[0]}")
        if not any(covers(blockage["box"], notch) and not blockage["soft"] for blockage in facts["blockages"]):
            failures.append("no hard placement blockage covers the notch")
        layers = {item["layer"] for item in facts["obstructions"] if covers(item["box"], notch)}
        missing = [layer for layer in settings["BLOCKED_LAYERS"].split() if layer not in layers]
        if missing:
            failures.append(f"the notch has no routing blockage on {' '.join(missing)}")

    # Scan chains
    nets = facts["nets"]
    pins = {pin["name"]: pin for pin in facts["pins"]}
    masters = {inst["name"]: inst["master"] for inst in instances}
    terms = {}
    for name, members in nets.items():
        for inst, term in members:
            terms.setdefault(inst, {})[term] = name
    for bit in settings["SCAN_CHAINS"].split():
        length = chain_length(bit, pins, nets, terms, masters)
        if isinstance(length, str):
            failures.append(f"scan chain {bit}: {length}")
        else:
            notes.append(f"scan chain {bit}: {length} registers")
    for entry in settings.get("SCAN_BLOCK_CHAINS", "").split():
        bit, inst, inst_bit = entry.split(":")
        for port, term in ((f"scan_in[{bit}]", f"scan_in[{inst_bit}]"), (f"scan_out[{bit}]", f"scan_out[{inst_bit}]")):
            net = pins[port]["net"] if port in pins else None
            if net is None or term not in terms.get(inst, {}) or \
                    buffered(net, nets, terms, masters) != buffered(terms[inst][term], nets, terms, masters):
                failures.append(f"scan chain {bit}: {port} does not reach {inst}/{term}")

    # Routing layers
    layer_order = settings["LAYER_ORDER"].split()
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    if settings["MAX_ROUTING_LAYER"] != top_layer:
        failures.append(f"signals routed up to {settings['MAX_ROUTING_LAYER']}, specified {top_layer}")
    for layer in facts["signal_layers"]:
        if layer_order.index(layer) > layer_order.index(top_layer):
            failures.append(f"signal wires on {layer}, above {top_layer}")
    for layer in facts["supply_layers"]:
        if layer_order.index(layer) > layer_order.index(top_supply):
            failures.append(f"supply wires on {layer}, above {top_supply}")
    if top_supply not in facts["supply_layers"]:
        failures.append(f"no supply wire on {top_supply}")
    for pin in facts["pins"]:
        for shape in pin["shapes"]:
            if pin["sig"] not in ("POWER", "GROUND") and layer_order.index(shape["layer"]) > layer_order.index(top_layer):
                failures.append(f"pin {pin['name']} on {shape['layer']}, above {top_layer}")
    return failures, notes


def buffered(net, nets, terms, masters):
    """The nets joined to a net through buffers inserted by repair, as one set."""
    group = {net}
    pending = [net]
    while pending:
        current = pending.pop()
        for inst, term in nets.get(current, []):
            if not masters[inst].startswith("sg13g2_buf"):
                continue
            other = terms[inst].get("X" if term == "A" else "A")
            if other and other not in group:
                group.add(other)
                pending.append(other)
    return frozenset(group)


def chain_length(bit, pins, nets, terms, masters):
    """Registers from scan_in[bit] to scan_out[bit], or the reason the chain is broken."""
    start = pins.get(f"scan_in[{bit}]")
    end = pins.get(f"scan_out[{bit}]")
    if start is None or end is None or start["net"] is None or end["net"] is None:
        return "no connected scan_in or scan_out port"
    finish = buffered(end["net"], nets, terms, masters)
    group = buffered(start["net"], nets, terms, masters)
    length = 0
    seen = set()
    while group != finish:
        following = [inst for net in group for inst, term in nets.get(net, []) if term == "SCD"]
        if len(following) != 1:
            return f"net {sorted(group)[0]} feeds {len(following)} scan inputs after {length} registers"
        inst = following[0]
        if inst in seen:
            return f"loop at {inst}"
        seen.add(inst)
        length += 1
        if "Q" not in terms[inst]:
            return f"{inst} has no Q net after {length} registers"
        group = buffered(terms[inst]["Q"], nets, terms, masters)
    if length == 0:
        return "holds no register"
    return length


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan.")
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("database", help="placed database (.odb)")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    missing = [name for name in REQUIRED if name not in settings]
    if missing:
        print(f"check_floorplan.py: FAIL, {arguments.config} sets no {' '.join(missing)}")
        return 1
    limits_path = ROOT / "signoff" / f"{settings['DESIGN_NAME']}.limits.toml"
    limits = tomllib.loads(limits_path.read_text())
    if not Path(arguments.database).is_file():
        print(f"check_floorplan.py: FAIL, {arguments.database} does not exist")
        return 1

    failures, notes = check(read_facts(arguments.database), settings, limits)
    for note in notes:
        print(f"check_floorplan.py: {note}")
    for failure in failures:
        print(f"check_floorplan.py: FAIL {failure}")
    if failures:
        print(f"check_floorplan.py: FAIL, {len(failures)} faults in {settings['DESIGN_NAME']}")
        return 1
    print(f"check_floorplan.py: PASS, {settings['DESIGN_NAME']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
