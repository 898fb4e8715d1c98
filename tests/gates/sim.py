# ==============================================================================
# sim.py : Icarus runs of gate-level netlists with kit models
# ==============================================================================

import os
import re
import subprocess
import time

import netlist

STDCELL = os.path.join(netlist.KIT, "sg13g2_stdcell", "verilog")
SRAM = os.path.join(netlist.KIT, "sg13g2_sram", "verilog")
SRAM_CORES = {
    "1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}
FLOP = re.compile(r"sg13g2_s?df")
CLOCK_TO_Q = 0.1


def model_files(modules):
    # The kit's cell models and the model of every SRAM the netlists use
    files = [os.path.join(STDCELL, "sg13g2_stdcell.v"), os.path.join(STDCELL, "sg13g2_udp.v")]
    srams = sorted({instance.cell for module in modules for instance in module.instances
                    if instance.cell.startswith("RM_IHPSG13_")})
    for sram in srams:
        files.append(os.path.join(SRAM, sram + ".v"))
    for kind in sorted({sram.split("_")[2] for sram in srams}):
        files.append(os.path.join(SRAM, SRAM_CORES[kind]))
    for path in files:
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
    return files


def delayed_flops(modules):
    # Flop cells of the netlists and the module that stands in for each
    cells = sorted({instance.cell for module in modules for instance in module.instances
                    if FLOP.match(instance.cell)})
    return {cell: "delayed_" + cell for cell in cells}


def write_delay_models(path, retype):
    # The kit's models switch Q in zero time, so a flop behind a deeper branch
    # of the clock tree would take its neighbour's new value in the same time
    # step. Each flop of the netlist copy is wrapped with a clock-to-Q delay
    # instead, which puts every Q change after the last edge of the tree.
    ports = netlist.model_ports(netlist.CELL_MODELS)
    with open(path, "w") as handle:
        handle.write("// Written by tests/gates/sim.py: kit flops with a clock-to-Q delay\n\n")
        handle.write("`timescale 1ns / 1ps\n")
        for cell, wrapper in sorted(retype.items()):
            outputs, inputs = ports[cell]
            handle.write(f"\nmodule {wrapper} ({', '.join(outputs + inputs)});\n")
            handle.write(f"    output {', '.join(outputs)};\n    input {', '.join(inputs)};\n")
            for pin in outputs:
                handle.write(f"    wire {pin}_cell;\n    assign #{CLOCK_TO_Q} {pin} = {pin}_cell;\n")
            pins = [f".{pin}({pin}_cell)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
            handle.write(f"    {cell} u_cell ({', '.join(pins)});\nendmodule\n")


def prepare(work, sources):
    # Netlist copies with legal instance names and delayed flops, and the
    # files to compile with them
    modules = [module for path, module in sources]
    retype = delayed_flops(modules)
    renamed = 0
    copies = []
    for path, module in sources:
        copy = os.path.join(work, module.name + ".v")
        renamed += netlist.legal_copy(path, [module], copy, retype)
        copies.append(copy)
    models = os.path.join(work, "delayed_flops.v")
    write_delay_models(models, retype)
    return copies + [models] + model_files(modules), renamed


def compile_bench(work, top, sources, log):
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top,
               "-o", os.path.join(work, "bench.vvp")] + sources
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    # Every message fails the build except the kit's edge paths with ifnone,
    # which Icarus drops. Their delays are zero in the kit's models.
    with open(log) as handle:
        messages = [line for line in handle if "sorry: ifnone with an edge-sensitive path" not in line]
    return result.returncode, messages, time.time() - started


def run_bench(work, arguments, log, timeout):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["vvp", "-n", "bench.vvp"] + arguments, cwd=work,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(log) as handle:
        lines = handle.read().splitlines()
    return code, lines, time.time() - started
