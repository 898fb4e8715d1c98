#!/usr/bin/env python3
# ==============================================================================
# scan.py : scan shift simulation through every chain
# ==============================================================================

import argparse
import os
import re
import sys

import chains
import netlist
import sim

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RESULT = re.compile(r"chain (\d+): length (\d+), (\d+) bits checked, (\d+) mismatches$")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--level", choices=["engine", "pool"], required=True)
    parser.add_argument("--netlist", help="netlist of the level")
    parser.add_argument("--engine-netlist", help="engine netlist (pool level)")
    parser.add_argument("--work", required=True, help="run folder")
    parser.add_argument("--timeout", type=int, default=7200, help="simulation limit in seconds")
    arguments = parser.parse_args()

    engine_path = arguments.engine_netlist or os.path.join(ROOT, "build/ldpc_engine/final.v")
    if arguments.level == "engine":
        engine_path = arguments.netlist or engine_path
        level_path = engine_path
    else:
        level_path = arguments.netlist or os.path.join(ROOT, "build/ldpc_pool/final.v")
    os.makedirs(arguments.work, exist_ok=True)
    failures = []

    # Netlists
    for path in {level_path, engine_path}:
        if not os.path.isfile(path):
            print(f"scan: FAIL, no netlist {path}")
            return 1
    engine = netlist.read_netlist(engine_path)["ldpc_engine"]
    outputs = netlist.cell_outputs(os.path.join(ROOT, "views/pll/pll_model.sv"))
    outputs["ldpc_engine"] = {port for port, (direction, width) in engine.ports.items()
                              if direction == "output"}
    if arguments.level == "pool":
        pool = netlist.read_netlist(level_path)["ldpc_pool"]

    # Chains
    # Top chain 2 e + c is chain c of u_engine<e>, and the top's own chains
    # pass through no engine.
    engine_chains, missing, repeated = chains.trace_level(engine, outputs)
    traced = [("ldpc_engine", engine_chains, missing, repeated)]
    if arguments.level == "pool":
        pool_chains, missing, repeated = chains.trace_level(pool, outputs, "ldpc_engine")
        traced.append(("ldpc_pool", pool_chains, missing, repeated))
        for chain in pool_chains:
            expected = [(f"u_engine{chain.bit // 2}", chain.bit % 2)] if chain.bit < 8 else []
            if chain.error is None and chain.segments != expected:
                failures.append(f"ldpc_pool chain {chain.bit} runs through {chain.segments}, "
                                f"expected {expected}")
    for name, level_chains, missing, repeated in traced:
        for chain in level_chains:
            text = (f"{name} chain {chain.bit}: {chain.length(engine_chains)} registers, "
                    f"{len(chain.flops)} of them at this level")
            if chain.segments:
                text += ", through " + " ".join(f"{inst}.scan_in[{bit}]" for inst, bit in chain.segments)
            if chain.inverted:
                text += ", inverted"
            print(text)
            if chain.error:
                failures.append(f"{name} chain {chain.bit} is broken: {chain.error}, "
                                f"{len(chain.flops)} registers traced from scan_out")
            elif chain.length(engine_chains) == 0:
                failures.append(f"{name} chain {chain.bit} holds no register")
        if missing:
            failures.append(f"{name}: {len(missing)} scan registers on no chain, first {missing[0]}")
        if repeated:
            failures.append(f"{name}: {len(repeated)} scan registers on two chains, first {repeated[0]}")

    # Chain order and bench table
    with open(os.path.join(arguments.work, "chain_order.txt"), "w") as handle:
        for name, level_chains, missing, repeated in traced:
            for chain in level_chains:
                handle.write(f"# {name} chain {chain.bit}, scan_in first\n")
                for inst, bit in chain.segments:
                    handle.write(f"{inst} chain {bit}\n")
                for flop in chain.flops:
                    handle.write(flop + "\n")
    level_chains = traced[-1][1]
    with open(os.path.join(arguments.work, "chains.txt"), "w") as handle:
        for chain in level_chains:
            handle.write(f"{chain.bit} {chain.length(engine_chains)} {int(chain.inverted)}\n")
    if arguments.level == "engine":
        top = "scan_engine_tb"
        sources, renamed = sim.prepare(arguments.work, [(engine_path, engine)])
    else:
        top = "scan_pool_tb"
        sources, renamed = sim.prepare(arguments.work, [(level_path, pool), (engine_path, engine)])
        sources.append(os.path.join(ROOT, "views/pll/pll_model.sv"))
    if renamed:
        print(f"scan: note, {renamed} instances share a net's name and are renamed in the copies")
    sources = [os.path.join(HERE, "scan_stream.sv"), os.path.join(HERE, top + ".sv")] + sources

    code, messages, seconds = sim.compile_bench(arguments.work, top, sources,
                                                os.path.join(arguments.work, "compile.log"))
    print(f"scan: compiled in {seconds:.0f} s")
    if code != 0 or messages:
        failures.append(f"compilation failed ({code}), {len(messages)} messages, see compile.log")
        for message in messages[:5]:
            print("  " + message.rstrip())
        return report(failures)

    code, lines, seconds = sim.run_bench(arguments.work, [], os.path.join(arguments.work, "sim.log"),
                                         arguments.timeout)
    print(f"scan: simulated in {seconds:.0f} s")
    if code is None:
        failures.append(f"simulation timed out after {arguments.timeout} s")
        return report(failures)
    if code != 0:
        failures.append(f"the simulator ended with status {code}, see sim.log")
    results = {}
    for line in lines:
        if line.startswith("scan_stream:") or RESULT.match(line):
            print("  " + line)
        match = RESULT.match(line)
        if match:
            results[int(match.group(1))] = match
    if not any(line.startswith("scan_stream:") and line.endswith("PASS") for line in lines):
        failures.append("the bench did not pass")
    for chain in level_chains:
        match = results.get(chain.bit)
        if match is None:
            failures.append(f"no result for chain {chain.bit}")
        elif int(match.group(4)) != 0:
            failures.append(f"chain {chain.bit}: {match.group(4)} of {match.group(3)} bits wrong at scan_out")
    return report(failures)


def report(failures):
    for failure in failures:
        print("scan: " + failure)
    print("scan: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
