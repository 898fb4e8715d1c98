#!/usr/bin/env python3
# ==============================================================================
# find_directed.py : search for the directed codewords of gen_cases.py
# ==============================================================================

import argparse
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import ldpc_model as m

# Eb/N0, LLR gain and clip of the candidates
SETTINGS = ((1.5, 2.0, 30), (1.5, 4.0, 30), (2.0, 3.0, 30), (1.5, 4.0, 255), (2.0, 2.0, 30), (2.5, 3.0, 30))


# ------------------------------------------------------------------------------
# Model variants
# ------------------------------------------------------------------------------

# Each variant changes one constant of the design, as a sign-off mutant does:
# the intake saturates at 29 instead of 31, and the decision of column block 0
# takes an LLR of 15 instead of 31 as the invalid one.

def intake_29(channel):
    ranked = sorted(range(64), key=lambda element: (channel[element], element))
    best = ranked[:m.INTRINSIC_PAIRS]
    floor = channel[best[0]]
    return [(element, min(channel[element] - floor, 29)) for element in best]


def decide_15(v2c, c2v):
    best = None
    for position, (symbol, llr) in enumerate(v2c):
        if llr == 15:
            continue
        total = llr + m.lookup(c2v, symbol)
        if best is None or total < best[0]:
            best = (total, position, symbol)
    return best[2]


def decode_decide_15(intrinsics, cap=m.MAX_ITERATIONS):
    messages = {}
    decisions = [0] * m.N_SYMBOLS
    for iteration in range(1, cap + 1):
        for layer, index in m.check_order():
            variables = m.check_variables(layer, index)
            v2c = [m.vnu(intrinsics[v], messages.get((v, 1 - layer))) for v in variables]
            inputs = [m.multiply(v2c[block], m.coefficient(layer, index, block))
                      for block in range(m.ROW_WEIGHT)]
            outputs, _, _ = m.cnu(inputs)
            for block, variable in enumerate(variables):
                inverse = m.gf_inv(m.coefficient(layer, index, block))
                messages[(variable, layer)] = m.multiply(outputs[block], inverse)
                decide = decide_15 if block == 0 else m.decide
                decisions[variable] = m.gf_mul(inverse, decide(inputs[block], outputs[block]))
        if not any(m.syndrome(decisions)):
            return decisions, iteration, True
    return decisions, cap, False


# ------------------------------------------------------------------------------
# Search
# ------------------------------------------------------------------------------

def judge(key):
    candidate = gen_cases.make_directed(key)
    result = m.decode(candidate["intrinsics"])
    intake = m.decode([intake_29(symbol) for symbol in candidate["channel"]])
    decision = decode_decide_15(candidate["intrinsics"])
    return key, result[1:], intake != result, decision != result


def main():
    parser = argparse.ArgumentParser(description="directed codewords that both variants decode differently")
    parser.add_argument("--seeds", type=int, default=40)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    keys = [settings + (seed,) for seed in range(args.seeds) for settings in SETTINGS]
    with multiprocessing.Pool(args.jobs) as workers:
        for key, (iterations, passed), intake, decision in workers.imap(judge, keys, chunksize=2):
            if intake and decision:
                print("%r  model: %d iterations, pass %d" % (key, iterations, passed), flush=True)


if __name__ == "__main__":
    main()
