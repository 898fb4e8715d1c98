#!/usr/bin/env python3
# ==============================================================================
# fer.py : frame error rate at two truncation lengths and exact
# ==============================================================================

import argparse
import math
import multiprocessing
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy

import channel
import encoder
import ldpc_model as m

EBN0_POINTS = (3.0, 4.0, 5.0)
CODEWORDS = 2000
BUDGET_SECONDS = 840
JOBS = 4


# ------------------------------------------------------------------------------
# Exact-list decoder
# ------------------------------------------------------------------------------

SYMBOLS = numpy.arange(64)
XOR = SYMBOLS[:, None] ^ SYMBOLS[None, :]
MULTIPLY = numpy.array([[m.gf_mul(a, b) for b in range(64)] for a in range(64)])
VARIABLES = [numpy.array([m.check_variables(layer, index) for index in range(m.LIFT)])
             for layer in range(m.LAYERS)]


def min_convolve(first, second):
    """Exact min-sum over GF(64) addition: out[a] = min over x of first[x] + second[x ^ a]."""
    return (first[:, :, None] + second[:, XOR]).min(axis=1)


def exact_decode(channel_llrs, cap=m.MAX_ITERATIONS):
    """Same layered schedule as the model with 64-entry messages and no saturation.

    The 22 checks of a layer are processed together, which gives the sequential
    result because they share no variable and read only the other layer.
    """
    intrinsic = numpy.array(channel_llrs, dtype=numpy.int64)
    intrinsic -= intrinsic.min(axis=1, keepdims=True)
    messages = [numpy.zeros((m.N_SYMBOLS, 64), dtype=numpy.int64) for _ in range(m.LAYERS)]
    decisions = numpy.zeros(m.N_SYMBOLS, dtype=numpy.int64)
    limit = m.effective_cap(cap)
    for iteration in range(1, limit + 1):
        for layer in range(m.LAYERS):
            variables = VARIABLES[layer]

            # Variable-node update and multiply by H
            v2c = intrinsic[variables] + messages[1 - layer][variables]
            v2c -= v2c.min(axis=2, keepdims=True)
            inputs = numpy.empty_like(v2c)
            for index in range(m.LIFT):
                for block in range(m.ROW_WEIGHT):
                    factor = m.coefficient(layer, index, block)
                    inputs[index, block, MULTIPLY[factor]] = v2c[index, block]

            # Forward-backward check node
            u0, u1, u2, u3 = (inputs[:, block] for block in range(m.ROW_WEIGHT))
            forward = min_convolve(u0, u1)
            backward = min_convolve(u2, u3)
            outputs = [min_convolve(u1, backward), min_convolve(u0, backward),
                       min_convolve(forward, u3), min_convolve(forward, u2)]

            # Divide by H, store and decide
            for block, output in enumerate(outputs):
                output = output - output.min(axis=1, keepdims=True)
                message = numpy.empty_like(output)
                for index in range(m.LIFT):
                    message[index] = output[index, MULTIPLY[m.coefficient(layer, index, block)]]
                messages[layer][variables[:, block]] = message
                decisions[variables[:, block]] = (v2c[:, block] + message).argmin(axis=1)
        if not any(m.syndrome(list(decisions))):
            return list(decisions), iteration, True
    return list(decisions), limit, False


# ------------------------------------------------------------------------------
# One codeword through both decoders
# ------------------------------------------------------------------------------

# The design's truncation length, the planned one, and exact lists
DECODERS = ("NM %d" % m.MESSAGE_PAIRS, "NM 16", "exact lists")


def run_codeword(key):
    ebn0, seed, candidates = key
    rng = channel.new_rng("fer", ebn0, seed)
    codeword = encoder.encode([rng.randrange(64) for _ in range(m.K_SYMBOLS)])
    llrs = channel.transmit(codeword, ebn0, rng)
    intrinsics = [m.intake(symbol) for symbol in llrs]
    outcomes = []
    for nm in (m.MESSAGE_PAIRS, 16):
        decisions, iterations, passed = m.decode(intrinsics, nm=nm, candidates=candidates)
        outcomes.append((iterations, passed, decisions == codeword))
    decisions, iterations, passed = exact_decode(llrs)
    outcomes.append((iterations, passed, decisions == codeword))
    return ebn0, outcomes


def interval(errors, count):
    """95% Wilson interval of a frame error rate."""
    if count == 0:
        return 0.0, 1.0
    z = 1.96
    rate = errors / count
    centre = (rate + z * z / (2 * count)) / (1 + z * z / count)
    half = z * math.sqrt(rate * (1 - rate) / count + z * z / (4 * count * count)) / (1 + z * z / count)
    return max(0.0, centre - half), min(1.0, centre + half)


def main():
    parser = argparse.ArgumentParser(description="frame error rate study")
    parser.add_argument("--ebn0", default=",".join(str(p) for p in EBN0_POINTS))
    parser.add_argument("--codewords", type=int, default=CODEWORDS)
    parser.add_argument("--budget", type=float, default=BUDGET_SECONDS,
                        help="stop starting codewords after this many seconds")
    parser.add_argument("--jobs", type=int, default=JOBS)
    parser.add_argument("--candidates", type=int, default=m.INTRINSIC_PAIRS,
                        help="intrinsic pairs that the truncated decoders take, 16 in the design")
    args = parser.parse_args()
    points = [float(value) for value in args.ebn0.split(",")]

    # Interleave the points so that a budget stop leaves every point a seed prefix
    keys = [(ebn0, seed, args.candidates) for seed in range(args.codewords) for ebn0 in points]
    results = {ebn0: [] for ebn0 in points}
    start = time.time()
    stopped = False
    with multiprocessing.Pool(min(args.jobs, JOBS)) as workers:
        for ebn0, outcomes in workers.imap(run_codeword, keys, chunksize=2):
            results[ebn0].append(outcomes)
            if time.time() - start > args.budget:
                stopped = True
                workers.terminate()
                break
    elapsed = time.time() - start

    # Table
    print("intrinsic candidates %d" % args.candidates)
    print("%-6s %9s" % ("", "") + "".join("   %-36s" % name for name in DECODERS))
    print("%-6s %9s" % ("Eb/N0", "codewords")
          + "   %7s %15s %6s %6s" % ("FER", "95% interval", "iter", "undet") * len(DECODERS))
    status = 0
    for ebn0 in points:
        rows = results[ebn0]
        count = len(rows)
        if count == 0:
            print("%-6.1f %9d   no codewords" % (ebn0, count))
            status = 1
            continue
        cells = []
        for which in range(len(DECODERS)):
            errors = sum(1 for row in rows if not (row[which][1] and row[which][2]))
            undetected = sum(1 for row in rows if row[which][1] and not row[which][2])
            low, high = interval(errors, count)
            mean = sum(row[which][0] for row in rows) / count
            cells.append("%7.4f %7.4f-%.4f %6.2f %6d" % (errors / count, low, high, mean, undetected))
        print("%-6.1f %9d   %s" % (ebn0, count, "   ".join(cells)))
    print("elapsed %.0f s with %d processes%s"
          % (elapsed, min(args.jobs, JOBS), ", stopped by the time budget" if stopped else ""))
    if status:
        print("fer: FAIL: a point has no codewords")
    sys.exit(status)


if __name__ == "__main__":
    main()
