#!/usr/bin/env python3
# ==============================================================================
# xprop.py : four-state reset check of a level's control outputs
# ==============================================================================

import argparse
import os
import re
import sys

import netlist
import sim

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RESULT = re.compile(r"port (\w+): (known in (\d+) samples|unknown from ([\d.]+) ns)$")

# Outputs that must be known after reset, by level
CONTROL = {
    "engine": ["in_credit", "out_req", "out_valid", "out_last", "out_tag", "out_iter",
               "out_pass", "stat_busy", "out_data"],
    "pool": ["llr_ready", "dec_valid", "ring_sdo", "llr_clk", "dec_clk"],
}


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the control outputs")
    parser.add_argument("--level", choices=["engine", "pool"], required=True)
    parser.add_argument("--netlist", help="netlist of the level")
    parser.add_argument("--engine-netlist", help="engine netlist (pool level)")
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--timeout", type=int, default=3600, help="simulation limit in seconds")
    arguments = parser.parse_args()

    engine_path = arguments.engine_netlist or os.path.join(ROOT, "build/ldpc_engine/final.v")
    if arguments.level == "engine":
        engine_path = arguments.netlist or engine_path
        level_path = engine_path
    else:
        level_path = arguments.netlist or os.path.join(ROOT, "build/ldpc_pool/final.v")
    os.makedirs(arguments.work, exist_ok=True)
    failures = []

    # Netlists and bench
    for path in {level_path, engine_path}:
        if not os.path.isfile(path):
            print(f"xprop: FAIL, no netlist {path}")
            return 1
    engine = netlist.read_netlist(engine_path)["ldpc_engine"]
    top = f"xprop_{arguments.level}_tb"
    if arguments.level == "engine":
        sources, renamed = sim.prepare(arguments.work, [(engine_path, engine)])
    else:
        pool = netlist.read_netlist(level_path)["ldpc_pool"]
        sources, renamed = sim.prepare(arguments.work, [(level_path, pool), (engine_path, engine)])
        sources.append(os.path.join(ROOT, "views/pll/pll_model.sv"))
    if renamed:
        print(f"xprop: note, {renamed} instances share a net's name and are renamed in the copies")
    sources = [os.path.join(HERE, "xprop_monitor.sv"), os.path.join(HERE, top + ".sv")] + sources

    code, messages, seconds = sim.compile_bench(arguments.work, top, sources,
                                                os.path.join(arguments.work, "compile.log"))
    print(f"xprop: compiled in {seconds:.0f} s")
    if code != 0 or messages:
        failures.append(f"compilation failed ({code}), {len(messages)} messages, see compile.log")
        for message in messages[:5]:
            print("  " + message.rstrip())
        return report(failures)

    code, lines, seconds = sim.run_bench(arguments.work, [], os.path.join(arguments.work, "sim.log"),
                                         arguments.timeout)
    print(f"xprop: simulated in {seconds:.0f} s")
    if code is None:
        failures.append(f"simulation timed out after {arguments.timeout} s")
        return report(failures)
    if code != 0:
        failures.append(f"the simulator ended with status {code}, see sim.log")

    # Result per port
    results = {}
    for line in lines:
        if line.startswith("xprop:") or RESULT.match(line):
            print("  " + line)
        match = RESULT.match(line)
        if match:
            results[match.group(1)] = match
    for port in CONTROL[arguments.level]:
        match = results.get(port)
        if match is None:
            failures.append(f"no result for {port}")
        elif match.group(4) is not None:
            failures.append(f"{port} is unknown from {match.group(4)} ns")
        elif int(match.group(3)) == 0:
            failures.append(f"{port} was never sampled")
    if not any(line == "xprop: PASS" for line in lines):
        failures.append("the bench did not pass")
    return report(failures)


def report(failures):
    for failure in failures:
        print("xprop: " + failure)
    print("xprop: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
