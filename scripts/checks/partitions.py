#!/usr/bin/env python3
# ==============================================================================
# partitions.py : engine fill, channels, PLL keep-out and notch
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
ENGINE_FILL_PCT = 52.0
CHANNEL_UM = 30.0

# ------------------------------------------------------------------------------
# Database facts, written from inside openroad -python
# ------------------------------------------------------------------------------

DUMP = r'''
import json, os, odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_DB"])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
areas = [[value * unit for value in area] for area in json.loads(os.environ["CHECK_AREAS"])]
keepout = os.environ.get("CHECK_KEEPOUT", "").split()
if keepout and block.findInst(keepout[0]):
    found, margin = block.findInst(keepout[0]).getBBox(), float(keepout[1]) * unit
    areas.append([found.xMin() - margin, found.yMin() - margin, found.xMax() + margin, found.yMax() + margin])

def box(shape):
    return [shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit]

def touches(x1, y1, x2, y2):
    return any(x1 < area[2] and area[0] < x2 and y1 < area[3] and area[1] < y2 for area in areas)

facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
         "rows": [box(row.getBBox()) for row in block.getRows()],
         "instances": [], "wires": [], "routed_nets": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    facts["instances"].append({
        "name": inst.getName(), "master": master.getName(), "block": master.isBlock(),
        "physical": master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"),
        "placed": inst.getPlacementStatus() not in ("NONE", "UNPLACED"),
        "box": box(inst.getBBox()),
        "area": master.getWidth() * master.getHeight() / unit / unit})

for net in block.getNets():
    owners = sorted({term.getInst().getName() for term in net.getITerms()})
    for swire in net.getSWires():
        for shape in swire.getWires():
            if touches(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                layer = shape.getTechLayer().getName() if shape.getTechLayer() else "via"
                facts["wires"].append({"net": net.getName(), "supply": True, "layer": layer,
                                       "box": box(shape), "owners": owners})
    if net.isSpecial() or net.getWire() is None:
        continue
    facts["routed_nets"] += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    last = None
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            last = None
            continue
        shapes = []
        if kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if last is not None:
                half = layer.getWidth() // 2
                shapes.append([min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                               max(last[0], point[0]) + half, max(last[1], point[1]) + half])
            last = point
        elif kind == odb.dbWireDecoder.RECT and last is not None:
            # The decoder of OpenROAD 26Q2 gives Python no access to a patch's
            # offsets, so a patch counts as a square of the layer's width at
            # the point that it follows
            half = layer.getWidth() // 2
            shapes.append([last[0] - half, last[1] - half, last[0] + half, last[1] + half])
        for shape in shapes:
            if touches(*shape):
                facts["wires"].append({"net": net.getName(), "supply": False,
                                       "layer": layer.getName() if layer else "via",
                                       "box": [value / unit for value in shape], "owners": owners})
json.dump(facts, open(os.environ["CHECK_FACTS"], "w"))
'''


def read_facts(database, areas, keepout=""):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "dump.py"
        output = Path(folder) / "facts.json"
        script.write_text(DUMP)
        environment = dict(os.environ, CHECK_DB=str(database), CHECK_FACTS=str(output),
                           CHECK_AREAS=json.dumps(areas), CHECK_KEEPOUT=keepout)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 "-python", str(script)],
                                env=environment, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not output.is_file():
            sys.exit(f"partitions.py: FAIL, {database} could not be read\n{result.stdout}{result.stderr}")
        return json.loads(output.read_text())


# ------------------------------------------------------------------------------
# Settings and geometry
# ------------------------------------------------------------------------------


def read_setting(path, name):
    text = Path(path).read_text().replace("\\\n", " ")
    match = re.search(rf"^(?:export\s+)?{name}\s*[:?]?=\s*(.*)$", text, re.M)
    if not match:
        sys.exit(f"partitions.py: FAIL, {path} sets no {name}")
    return match.group(1).split("#", 1)[0].split()


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def channels(blocks, die):
    """Gaps between facing blocks, or a block and the die edge, with nothing placed between."""
    found = []
    edges = {"west": [die[0] - 1, die[1], die[0], die[3]], "east": [die[2], die[1], die[2] + 1, die[3]],
             "south": [die[0], die[1] - 1, die[2], die[1]], "north": [die[0], die[3], die[2], die[3] + 1]}
    others = [(item["name"], item["box"]) for item in blocks] + list(edges.items())
    for item_name, box in others:
        for name, other in others:
            if name == item_name or (item_name in edges and name in edges):
                continue
            for axis in (0, 1):
                across = 1 - axis
                if not (box[across] < other[across + 2] and other[across] < box[across + 2]):
                    continue
                if other[axis] < box[axis + 2]:
                    continue
                gap = [0, 0, 0, 0]
                gap[axis], gap[axis + 2] = box[axis + 2], other[axis]
                gap[across] = max(box[across], other[across])
                gap[across + 2] = min(box[across + 2], other[across + 2])
                between = [third for third_name, third in others
                           if third_name not in (item_name, name) and overlap(third, gap)]
                if not between:
                    found.append((item_name, name, gap[axis + 2] - gap[axis], gap))
    return found


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------


def check_engine(facts):
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(item["area"] for item in facts["instances"] if not item["block"] and not item["physical"])
    srams = sum(item["area"] for item in facts["instances"] if item["block"])
    fill = 100 * (cells + srams) / core_area
    print(f"engine fill: {cells:.0f} um2 of cells and {srams:.0f} um2 of SRAMs over {core_area:.0f} um2 "
          f"of core, {fill:.1f}% (at most {ENGINE_FILL_PCT:g}%)")
    return [] if fill <= ENGINE_FILL_PCT else [f"engine fill {fill:.1f}% over {ENGINE_FILL_PCT:g}%"]


def check_top(facts, notch, keepout_name, keepout_um, routed_needed):
    failures = []
    blocks = [item for item in facts["instances"] if item["block"]]

    # Plain channels
    for first, second, width, gap in channels(blocks, facts["die"]):
        if any(overlap(row, gap) for row in facts["rows"]):
            print(f"region {first} to {second}: {width:.2f} um with rows, not a channel")
            continue
        verdict = "ok" if width <= CHANNEL_UM else "FAIL"
        print(f"channel {first} to {second}: {width:.2f} um {verdict}")
        if width > CHANNEL_UM:
            failures.append(f"channel {first} to {second} is {width:.2f} um, over {CHANNEL_UM:g} um")

    # PLL keep-out
    pll = next((item for item in blocks if item["name"] == keepout_name), None)
    if pll is None:
        return failures + [f"no {keepout_name} in the top"]
    zone = grow(pll["box"], keepout_um)
    inside = [item["name"] for item in facts["instances"]
              if not item["block"] and item["placed"] and overlap(item["box"], zone)]
    foreign = sorted({wire["net"] for wire in facts["wires"] if not wire["supply"]
                      and keepout_name not in wire["owners"] and overlap(wire["box"], zone)})
    print(f"keep-out {zone}: {len(inside)} cells, {len(foreign)} foreign signal nets")
    if inside:
        failures.append(f"cells in the {keepout_name} keep-out: {' '.join(inside[:5])}")
    if foreign:
        failures.append(f"foreign signal wires in the {keepout_name} keep-out: {' '.join(foreign[:5])}")

    # Notch
    inside = [item["name"] for item in facts["instances"] if item["placed"] and overlap(item["box"], notch)]
    wired = sorted({f"{wire['net']} ({wire['layer']})" for wire in facts["wires"] if overlap(wire["box"], notch)})
    print(f"notch {notch}: {len(inside)} cells, {len(wired)} nets with wires")
    if inside:
        failures.append(f"cells in the notch: {' '.join(inside[:5])}")
    if wired:
        failures.append(f"wires in the notch: {' '.join(wired[:5])}")

    if facts["routed_nets"]:
        print(f"signal wires: {facts['routed_nets']} routed nets read")
    elif routed_needed:
        failures.append("the top holds no routed signal net, so signal wires were not checked")
    else:
        print("signal wires: the top holds no routed signal net; only cells and supply wires were checked")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the engine fill and the top's partitions.")
    parser.add_argument("--config", default=str(ROOT / "flow/ldpc_pool/config.mk"), help="the top's flow settings")
    parser.add_argument("--engine", required=True, help="the engine's database")
    parser.add_argument("--top", required=True, help="the top's database")
    parser.add_argument("--unrouted", action="store_true", help="accept a top with no signal wires")
    arguments = parser.parse_args()

    for path in (arguments.config, arguments.engine, arguments.top):
        if not Path(path).is_file():
            print(f"partitions.py: FAIL, {path} does not exist")
            return 1
    notch = [float(value) for value in read_setting(arguments.config, "NOTCH")]
    keepout_name, keepout_um = read_setting(arguments.config, "KEEPOUT")[0].split(":")
    if len(notch) != 4:
        sys.exit(f"partitions.py: FAIL, NOTCH in {arguments.config} is no box")

    failures = check_engine(read_facts(arguments.engine, []))
    facts = read_facts(arguments.top, [notch], f"{keepout_name} {keepout_um}")
    failures += check_top(facts, notch, keepout_name, float(keepout_um), not arguments.unrouted)

    for failure in failures:
        print(f"partitions.py: FAIL {failure}")
    if failures:
        return 1
    print("partitions.py: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
