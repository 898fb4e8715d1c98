#!/usr/bin/env python3
# ==============================================================================
# gen_channel.py : channel codewords of the top-level testbench
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import ldpc_model as m

MASK = 0xFFFFFFFF

# seed, bit gain, spread; the testbench's channel test sends these
CHOSEN = (
    (53, 12, 14),
    (56, 12, 14),
    (35, 10, 12),
    (115, 12, 14),
    (113, 10, 12),
    (110, 8, 10),
)


# ------------------------------------------------------------------------------
# Channel
# ------------------------------------------------------------------------------

def xorshift(state):
    state ^= (state << 13) & MASK
    state ^= state >> 17
    state ^= (state << 5) & MASK
    return state & MASK


def channel(seed, gain, spread):
    """88 x 64 channel LLRs of the all-zero codeword, as the testbench makes them."""
    state = (0x2545F491 ^ (seed * 0x9E3779B1)) & MASK or 1
    symbols = []
    for _ in range(m.N_SYMBOLS):
        bits = []
        for _ in range(6):
            state = xorshift(state)
            bits.append(gain + state % (2 * spread + 1) - spread)
        metric = [sum(bits[i] for i in range(6) if (value >> i) & 1) for value in range(64)]
        lowest = min(metric)
        symbols.append([min(255, value - lowest) for value in metric])
    return symbols


# ------------------------------------------------------------------------------
# Decoder variants
# ------------------------------------------------------------------------------

# Each variant changes one bit of one expression of the engine, as a
# sign-off mutant does. "decision" inverts bit 0 of the decision sum of
# column block 2. "lookup" lets pair 8 of the message always pass the
# validity test in the variable-node update of column block 3.

def lookup_pair8(message, symbol):
    found = False
    llr = 0
    for position, (pair_symbol, pair_llr) in enumerate(message):
        if (pair_llr != m.LLR_MAX or position == 8) and pair_symbol == symbol:
            llr |= pair_llr
            found = True
    return llr if found else message[-1][1]


def vnu_pair8(intrinsic, message):
    sums = []
    for position, (symbol, llr) in enumerate(intrinsic):
        other = 0 if message is None else lookup_pair8(message, symbol)
        sums.append((llr + other, position, symbol))
    sums.sort()
    chosen = sums[:m.MESSAGE_PAIRS]
    floor = chosen[0][0]
    return m.canonical([(symbol, total - floor) for total, _, symbol in chosen], m.MESSAGE_PAIRS)


def decide_bit0(v2c, c2v):
    best = None
    for position, (symbol, llr) in enumerate(v2c):
        if llr == m.LLR_MAX:
            continue
        total = (llr + m.lookup(c2v, symbol)) ^ 1
        if best is None or total < best[0]:
            best = (total, position, symbol)
    return best[2]


def decode(intrinsics, variant=None, cap=m.MAX_ITERATIONS):
    """The model's decode loop, with one variant unit in place."""
    messages = {}
    decisions = [0] * m.N_SYMBOLS
    for iteration in range(1, cap + 1):
        for layer, index in m.check_order():
            variables = m.check_variables(layer, index)
            v2c = []
            for block, variable in enumerate(variables):
                other = messages.get((variable, 1 - layer))
                if variant == "lookup" and block == 3:
                    v2c.append(vnu_pair8(intrinsics[variable], other))
                else:
                    v2c.append(m.vnu(intrinsics[variable], other))
            inputs = [m.multiply(v2c[block], m.coefficient(layer, index, block)) for block in range(4)]
            outputs, _, _ = m.cnu(inputs)
            for block, variable in enumerate(variables):
                inverse = m.gf_inv(m.coefficient(layer, index, block))
                messages[(variable, layer)] = m.multiply(outputs[block], inverse)
                if variant == "decision" and block == 2:
                    decided = decide_bit0(inputs[block], outputs[block])
                else:
                    decided = m.decide(inputs[block], outputs[block])
                decisions[variable] = m.gf_mul(inverse, decided)
        if not any(m.syndrome(decisions)):
            return decisions, iteration, True
    return decisions, cap, False


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="iteration counts of the testbench's channel codewords")
    parser.add_argument("--search", type=int, default=0, metavar="SEEDS",
                        help="also list the seeds below SEEDS at which a variant changes the result")
    args = parser.parse_args()

    rows = []
    for seed, gain, spread in CHOSEN:
        intrinsics = [m.intake(symbol) for symbol in channel(seed, gain, spread)]
        decisions, iterations, passed = m.decode(intrinsics)
        if not passed or any(decisions):
            sys.exit("seed %d does not decode to the all-zero codeword" % seed)
        variants = [decode(intrinsics, name)[1] for name in ("decision", "lookup")]
        print("seed %3d gain %2d spread %2d: %d iterations, decision variant %d, lookup variant %d"
              % (seed, gain, spread, iterations, variants[0], variants[1]))
        rows.append("'{%d, %d, %d, %d}" % (seed, gain, spread, iterations))
    print("CHANNEL_SET = '{%s};" % ", ".join(rows))

    for seed in range(1, args.search):
        for gain, spread in ((12, 14), (10, 12), (8, 10)):
            intrinsics = [m.intake(symbol) for symbol in channel(seed, gain, spread)]
            decisions, iterations, passed = m.decode(intrinsics)
            if not passed or any(decisions):
                continue
            for name in ("decision", "lookup"):
                changed = decode(intrinsics, name)
                if (changed[1], changed[2], changed[0][:m.K_SYMBOLS]) != (iterations, passed, decisions[:m.K_SYMBOLS]):
                    print("seed %3d gain %2d spread %2d: %s variant %d iterations, model %d"
                          % (seed, gain, spread, name, changed[1], iterations))


if __name__ == "__main__":
    main()
