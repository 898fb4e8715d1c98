#!/usr/bin/env python3
# ==============================================================================
# ir_share.py : drop shares of both levels and PLL strap current
# ==============================================================================

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEVEL_DROP_PCT = 1.5
PLL_DROP_PCT = 2.0
PLL_NETS = ("VDDPLL", "VSSPLL")
LEVEL_NETS = {"ldpc_engine": ("VDD", "VSS"), "ldpc_pool": ("VDD", "VSS") + PLL_NETS}
TECH_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"

# ------------------------------------------------------------------------------
# Strap shapes, written from inside openroad -python
# ------------------------------------------------------------------------------

DUMP = r'''
import json, os, odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_DB"])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

def box(shape):
    return [shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit]

shapes = []
for name in os.environ["CHECK_NETS"].split():
    net = block.findNet(name)
    if net is None:
        continue
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                for cut in shape.getViaBoxes():
                    layer = cut.getTechLayer()
                    if layer is not None and layer.getType() == "CUT":
                        shapes.append({"net": name, "layer": layer.getName(), "cut": True, "box": box(cut)})
            else:
                shapes.append({"net": name, "layer": shape.getTechLayer().getName(), "cut": False, "box": box(shape)})
    for term in net.getITerms():
        for layer, rect in term.getGeometries():
            shapes.append({"net": name, "layer": layer.getName(), "cut": layer.getType() == "CUT",
                           "box": box(rect)})
json.dump(shapes, open(os.environ["CHECK_FACTS"], "w"))
'''


def read_shapes(database, nets):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "dump.py"
        output = Path(folder) / "shapes.json"
        script.write_text(DUMP)
        environment = dict(os.environ, CHECK_DB=str(database), CHECK_FACTS=str(output), CHECK_NETS=" ".join(nets))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 "-python", str(script)],
                                env=environment, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not output.is_file():
            sys.exit(f"ir_share.py: FAIL, {database} could not be read\n{result.stdout}{result.stderr}")
        return json.loads(output.read_text())


def current_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or mA per cut."""
    limits, layer = {}, None
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if match := re.match(r"LAYER\s+(\S+)", line):
            layer = match.group(1)
        elif match := re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line):
            limits[layer] = float(match.group(1))
        elif line.startswith("DCCURRENTDENSITY"):
            sys.exit(f"ir_share.py: FAIL, {path} has a current density table that this check can't read: {line}")
    return limits


# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------


def level_drops(run, level):
    """{net: (percent, text)} from the ir check of a level's sign-off run, and the failures."""
    report = Path(run) / "report.json"
    if not report.is_file():
        return {}, [f"{report} does not exist; the {level} sign-off run has not run ir"]
    checks = json.loads(report.read_text()).get("checks", {})
    if "ir" not in checks:
        return {}, [f"{report} holds no ir check"]
    drops, failures = {}, []
    for item in checks["ir"]["items"]:
        match = re.match(r"drop/(.+)$", item["name"])
        value = re.match(r"([0-9.eE+-]+) %", item["text"])
        if match and value:
            drops[match.group(1)] = (float(value.group(1)), item["text"])
        elif item["status"] == "error":
            failures.append(f"{level} ir could not run: {item['text']}")
    for net in LEVEL_NETS[level]:
        if net not in drops:
            failures.append(f"{level} ir gives no drop for {net}")
    return drops, failures


# ------------------------------------------------------------------------------
# Current density
# ------------------------------------------------------------------------------


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def strap_density(run, shapes, limits):
    failures, worst = [], {}
    for net in PLL_NETS:
        path = Path(run) / "ir" / f"{net}.current.csv"
        if not path.is_file():
            failures.append(f"{path} does not exist")
            continue
        with open(path) as stream:
            rows = list(csv.reader(stream))
        if not rows or rows[0][-1] != "Current" or len(rows) < 2:
            failures.append(f"{path} holds no segments")
            continue
        for row in rows[1:]:
            try:
                first, second = (row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))
                amperes = abs(float(row[6]))
            except (IndexError, ValueError):
                failures.append(f"{path}: a line that can't be read: {','.join(row)}")
                continue
            if first[0] == second[0]:
                layer = first[0]
                ends = (first[1:], second[1:])
                found = [shape["box"] for shape in shapes if shape["net"] == net and shape["layer"] == layer
                         and not shape["cut"] and all(inside(end, shape["box"]) for end in ends)]
                if not found:
                    failures.append(f"{net}: no {layer} shape holds the segment {ends}")
                    continue
                along = 0 if abs(ends[0][1] - ends[1][1]) < 1e-6 else 1 if abs(ends[0][0] - ends[1][0]) < 1e-6 else None
                widths = [box[3] - box[1] if along == 0 else box[2] - box[0] if along == 1
                          else min(box[2] - box[0], box[3] - box[1]) for box in found]
                load, unit = 1e3 * amperes / max(widths), "mA/um"
            else:
                cuts = [shape for shape in shapes if shape["net"] == net and shape["cut"]
                        and inside(first[1:], [value + grow for value, grow in zip(shape["box"], (-2, -2, 2, 2))])]
                if not cuts:
                    failures.append(f"{net}: no via cut at {first[1:]} between {first[0]} and {second[0]}")
                    continue
                layer = cuts[0]["layer"]
                load, unit = 1e3 * amperes / len([cut for cut in cuts if cut["layer"] == layer]), "mA/cut"
            if layer not in limits:
                failures.append(f"the technology LEF gives {layer} no current density")
                continue
            if load > worst.get(net, (0,))[0]:
                worst[net] = (load, unit, layer, limits[layer], row)
            if load > limits[layer]:
                failures.append(f"{net} carries {load:.3g} {unit} on {layer} at {first[1:]} "
                                f"(at most {limits[layer]:g})")
    for net, (load, unit, layer, limit, row) in worst.items():
        print(f"{net} strap: worst {load:.3g} {unit} on {layer} (at most {limit:g}), {float(row[6]) * 1e3:.3g} mA")
    return failures


# ------------------------------------------------------------------------------
# Fault
# ------------------------------------------------------------------------------


def write_fault(folder, database):
    """Reports in the sign-off command's layout with drops and a strap current over the limits."""
    folder = Path(folder)
    shapes = read_shapes(database, PLL_NETS)
    for level, nets in LEVEL_NETS.items():
        drops = {net: 0.4 for net in nets} | ({"VDD": 1.8} if level == "ldpc_engine" else {"VDDPLL": 2.4})
        items = [{"name": f"drop/{net}", "status": "pass" if value <= LEVEL_DROP_PCT else "fail",
                  "text": f"{value:.5g} % (at most 1.5), {value * 12:.3g} mV at u_fault (0, 0)"}
                 for net, value in drops.items()]
        (folder / level / "ir").mkdir(parents=True, exist_ok=True)
        (folder / level / "report.json").write_text(json.dumps({"checks": {"ir": {"status": "fail", "items": items}}}))
    for net in PLL_NETS:
        strap = max((shape for shape in shapes if shape["net"] == net and shape["layer"] == "TopMetal1"),
                    key=lambda shape: shape["box"][2] - shape["box"][0])
        x1, y1, x2, y2 = strap["box"]
        middle = (y1 + y2) / 2
        rows = ["Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current",
                f"TopMetal1,{x1:.4f},{middle:.4f},TopMetal1,{x2:.4f},{middle:.4f},2.000e-01"]
        (folder / "ldpc_pool" / "ir" / f"{net}.current.csv").write_text("\n".join(rows) + "\n")
    print(f"ir_share.py: fault reports written to {folder}")


def main():
    parser = argparse.ArgumentParser(description="Judge both levels' IR drop and the PLL straps' current density.")
    parser.add_argument("--engine", help="the engine's sign-off run")
    parser.add_argument("--top", help="the top's sign-off run")
    parser.add_argument("--odb", help="the top's database (default: the top run's layout/final.odb)")
    parser.add_argument("--write-fault", metavar="FOLDER", help="write reports that break every limit, "
                        "with the strap shapes of --odb, and stop")
    arguments = parser.parse_args()
    if arguments.write_fault:
        if not arguments.odb:
            parser.error("--write-fault needs --odb")
        write_fault(arguments.write_fault, arguments.odb)
        return 0
    if not arguments.engine or not arguments.top:
        parser.error("--engine and --top are needed")
    database = Path(arguments.odb or Path(arguments.top) / "layout" / "final.odb")
    if not database.is_file():
        print(f"ir_share.py: FAIL, {database} does not exist")
        return 1

    failures = []
    print(f"{'level':13}{'net':8}{'drop %':>8}{'limit %':>9}")
    for level, run in (("ldpc_engine", arguments.engine), ("ldpc_pool", arguments.top)):
        drops, problems = level_drops(run, level)
        failures += problems
        for net, (value, text) in sorted(drops.items()):
            limit = PLL_DROP_PCT if net in PLL_NETS else LEVEL_DROP_PCT
            print(f"{level:13}{net:8}{value:>8.3f}{limit:>9.1f}  {text.split(', ', 1)[-1]}")
            if value > limit:
                failures.append(f"{level} {net} drops {value:.3f}% of the supply, over {limit}%")

    if not TECH_LEF.is_file():
        failures.append(f"{TECH_LEF} does not exist")
    else:
        failures += strap_density(arguments.top, read_shapes(database, PLL_NETS), current_limits(TECH_LEF))

    for failure in failures:
        print(f"ir_share.py: FAIL {failure}")
    if failures:
        return 1
    print("ir_share.py: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
