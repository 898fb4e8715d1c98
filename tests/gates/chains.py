# ==============================================================================
# chains.py : scan chain tracing through a gate-level netlist
# ==============================================================================

import re

import netlist

BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$|assign$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf")


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.flops = []
        self.segments = []
        self.inverted = False
        self.error = None

    def length(self, engine_chains):
        total = len(self.flops)
        for instance, bit in self.segments:
            total += engine_chains[bit].length({})
        return total


def scan_flops(module):
    return [instance for instance in module.instances if SCAN_FLOP.match(instance.cell)]


def trace(module, table, bit, macro=None):
    # Walk back from scan_out[bit] to scan_in[bit]: buffers and inverters are
    # passed, a scan flop is entered at Q and left at SCD, and a hardened block
    # is entered at its scan_out pin and left at the same bit of its scan_in.
    chain = Chain(bit)
    start = netlist.port_net(module, "scan_in", bit)
    net = netlist.port_net(module, "scan_out", bit)
    seen = set()
    while net != start:
        if net in seen:
            chain.error = f"loop at net {net}"
            break
        seen.add(net)
        if net.startswith("1'b"):
            chain.error = f"tied to {net}"
            break
        if net not in table:
            chain.error = f"net {net} has no driver"
            break
        instance, pin, offset = table[net]
        if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            chain.inverted ^= bool(INVERTER.match(instance.cell))
            net = instance.pins["A"][0]
        elif SCAN_FLOP.match(instance.cell) and pin == "Q":
            chain.flops.append(instance.name)
            net = instance.pins["SCD"][0]
        elif instance.cell == macro and pin == "scan_out":
            chain.segments.append((instance.name, offset))
            bits = instance.pins["scan_in"]
            net = bits[len(bits) - 1 - offset]
        else:
            chain.error = f"net {net} is driven by {instance.cell} {instance.name} pin {pin}"
            break
    chain.flops.reverse()
    chain.segments.reverse()
    return chain


def trace_level(module, outputs, macro=None):
    table = netlist.drivers(module, outputs)
    chains = [trace(module, table, bit, macro) for bit in range(module.ports["scan_out"][1])]

    # Every scan flop on exactly one chain
    count = {instance.name: 0 for instance in scan_flops(module)}
    for chain in chains:
        for name in chain.flops:
            count[name] += 1
    missing = sorted(name for name, times in count.items() if times == 0)
    repeated = sorted(name for name, times in count.items() if times > 1)
    return chains, missing, repeated
