#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py : test vector generator for tests/cases
# ==============================================================================

import argparse
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import encoder
import ldpc_model as m

COUNT_DIGITS = 8
NM = m.MESSAGE_PAIRS
LIST_BITS = m.PAIR_BITS * NM    # one list of a unit vector
JOBS = 4


# ------------------------------------------------------------------------------
# File output
# ------------------------------------------------------------------------------

def write_hex(path, digits, values):
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (COUNT_DIGITS, len(values)))
        for value in values:
            assert 0 <= value < (1 << (4 * digits))
            handle.write("%0*x\n" % (digits, value))
    print("wrote %-32s %5d entries" % (os.path.basename(path), len(values)))


def write_text(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %-32s" % os.path.basename(path))


def pack(pairs):
    return m.pack_list(m.canonical(pairs, m.MESSAGE_PAIRS))


def result_entries(decisions, iterations, passed):
    """Five 76-bit result words: {2'b00, pass, iter, 3'b000, last, data}."""
    entries = []
    for word, data in enumerate(m.result_words(decisions)):
        last = 1 if word == m.RESULT_WORDS - 1 else 0
        entries.append((int(passed) << 73) | (iterations << 68) | (last << 64) | data)
    return entries


# ------------------------------------------------------------------------------
# Codewords
# ------------------------------------------------------------------------------

def make_codeword(key):
    """key is (label, Eb/N0 in dB or None for noiseless, seed)."""
    label, ebn0, seed = key
    rng = channel.new_rng(label, ebn0, seed)
    information = [rng.randrange(64) for _ in range(m.K_SYMBOLS)]
    codeword = encoder.encode(information)
    if ebn0 is None:
        llrs = channel.clean(codeword)
    else:
        llrs = channel.transmit(codeword, ebn0, rng)
    intrinsics = [m.intake(symbol) for symbol in llrs]
    decisions, iterations, passed = m.decode(intrinsics)
    return {
        "key": key, "codeword": codeword, "channel": llrs, "intrinsics": intrinsics,
        "iterations": iterations, "passed": passed,
        "correct": decisions == codeword,
        "errors": channel.hard_errors(codeword, llrs),
    }


def make_directed(key):
    """key is (Eb/N0 in dB, LLR gain, LLR clip, seed)."""
    ebn0, gain, clip, seed = key
    rng = channel.new_rng("directed", ebn0, gain, seed)
    information = [rng.randrange(64) for _ in range(m.K_SYMBOLS)]
    codeword = encoder.encode(information)

    # A gain above 1 is a demodulator that takes the noise variance as too small
    sigma = channel.sigma_for(ebn0)
    llrs = []
    for symbol in codeword:
        received = [level + rng.gauss(0.0, sigma) for level in channel.modulate(symbol)]
        llrs.append([min(llr, clip) for llr in channel.symbol_llrs(received, sigma / gain ** 0.5)])

    intrinsics = [m.intake(symbol) for symbol in llrs]
    decisions, iterations, passed = m.decode(intrinsics)
    return {
        "key": ("directed", ebn0, seed), "gain": gain, "clip": clip,
        "codeword": codeword, "channel": llrs, "intrinsics": intrinsics,
        "iterations": iterations, "passed": passed,
        "correct": decisions == codeword,
        "errors": channel.hard_errors(codeword, llrs),
    }


def decode_at(candidate, cap):
    return m.decode(candidate["intrinsics"], cap=cap)


def pick(pool, wanted, used):
    """Unused candidate nearest to an iteration count, or a failing one for None."""
    best = None
    for position, candidate in enumerate(pool):
        if position in used:
            continue
        if wanted is None:
            if candidate["passed"]:
                continue
            distance = 0
        else:
            if not (candidate["passed"] and candidate["correct"]):
                continue
            distance = abs(candidate["iterations"] - wanted)
        if best is None or distance < best[0]:
            best = (distance, position)
        if distance == 0:
            break
    if best is None:
        sys.exit("gen_cases: candidate pool has no codeword for %r" % (wanted,))
    used.add(best[1])
    return pool[best[1]]


# ------------------------------------------------------------------------------
# Random normalised lists
# ------------------------------------------------------------------------------

def random_list(rng, valid, symbols=None, step=3):
    """A normalised message of NM pairs with the given number of valid pairs."""
    pool = list(range(64)) if symbols is None else list(symbols)
    rng.shuffle(pool)
    chosen = pool[:valid]
    llr = 0
    pairs = []
    for position, symbol in enumerate(chosen):
        if position > 0:
            llr += rng.randint(0, step)
        pairs.append((symbol, min(llr, m.LLR_MAX)))
    return m.canonical(pairs, NM)


def random_intrinsic(rng, step=4):
    """Sixteen distinct symbols, sorted, first LLR 0, real symbols at 31."""
    pool = list(range(64))
    rng.shuffle(pool)
    llr = 0
    pairs = []
    for position in range(m.INTRINSIC_PAIRS):
        if position > 0:
            llr = min(llr + rng.randint(0, step), m.LLR_MAX)
        pairs.append((pool[position], llr))
    return pairs


# ------------------------------------------------------------------------------
# Unit vectors from decode traces
# ------------------------------------------------------------------------------

def trace_records(candidates):
    """Per check: intrinsics, the other-edge messages and the trace record."""
    records = []
    for candidate in candidates:
        trace = []
        m.decode(candidate["intrinsics"], trace=trace)
        messages = {}
        for record in trace:
            layer = record["layer"]
            others = []
            for block, variable in enumerate(record["variables"]):
                other = messages.get((variable, 1 - layer))
                assert m.vnu(candidate["intrinsics"][variable], other) == record["v2c"][block]
                others.append(other)
            for block, variable in enumerate(record["variables"]):
                inverse = m.gf_inv(m.coefficient(layer, record["index"], block))
                messages[(variable, layer)] = m.multiply(record["outputs"][block], inverse)
            records.append((candidate["intrinsics"], others, record))
    return records


def ecn_entry(first, second):
    expected = m.ecn(first, second)
    return (pack(expected) << (2 * LIST_BITS)) | (pack(second) << LIST_BITS) | pack(first)


def vnu_entry(intrinsic, message):
    expected = m.vnu(intrinsic, message)
    first_pass = 1 if message is None else 0
    message_bits = 0 if message is None else pack(message)
    return ((first_pass << (2 * LIST_BITS + m.SYMBOL_BITS))
            | (pack(expected) << (LIST_BITS + m.SYMBOL_BITS))
            | (message_bits << m.SYMBOL_BITS) | m.pack_list(intrinsic))


def decide_entry(v2c, c2v):
    decision = m.decide(v2c, c2v)
    return (decision << (2 * LIST_BITS)) | (pack(c2v) << LIST_BITS) | pack(v2c)


def check_entry(inputs):
    outputs, _, _ = m.cnu(inputs)
    value = 0
    for position, pairs in enumerate(list(inputs) + list(outputs)):
        value |= pack(pairs) << (LIST_BITS * position)
    return value


def unique(values):
    seen = set()
    out = []
    for value in values:
        if value not in seen:
            seen.add(value)
            out.append(value)
    return out


def ecn_directed(rng):
    entries = []

    # Repeated symbols from a small subspace
    for bits in (1, 2, 3, 4):
        space = range(1 << bits)
        for _ in range(12):
            first = random_list(rng, min(NM, len(space)), space, step=rng.randint(0, 3))
            second = random_list(rng, min(NM, len(space)), space, step=rng.randint(0, 3))
            entries.append(ecn_entry(first, second))

    # Same symbols in both lists, equal LLR steps
    for step in (0, 1, 2):
        symbols = list(range(NM))
        first = m.canonical([(s, step * p) for p, s in enumerate(symbols)], NM)
        reverse = m.canonical([(s, step * p) for p, s in enumerate(reversed(symbols))], NM)
        entries.append(ecn_entry(first, first))
        entries.append(ecn_entry(first, reverse))

    # Invalid tails
    for valid_first in (1, 2, 3, 5, 8, 12, 16):
        for valid_second in (1, 2, 4, 9, 16):
            first = random_list(rng, valid_first, step=4)
            second = random_list(rng, valid_second, step=4)
            entries.append(ecn_entry(first, second))

    # Saturating sums
    for _ in range(16):
        first = random_list(rng, NM, step=rng.randint(2, 6))
        second = random_list(rng, NM, step=rng.randint(2, 6))
        entries.append(ecn_entry(first, second))

    # All ties
    for _ in range(8):
        first = m.canonical([(s, 0) for s in rng.sample(range(64), NM)], NM)
        second = m.canonical([(s, 0) for s in rng.sample(range(64), NM)], NM)
        entries.append(ecn_entry(first, second))

    # Random full lists
    for _ in range(40):
        entries.append(ecn_entry(random_list(rng, NM, step=rng.randint(0, 4)),
                                 random_list(rng, NM, step=rng.randint(0, 4))))
    return entries


def vnu_directed(rng):
    entries = []

    # Symbols absent from the message
    head = [(5, 0), (9, 3), (12, 4)]
    rest = [s for s in range(64) if s not in (5, 9, 12)]
    intrinsic = head + [(s, 5 + p) for p, s in enumerate(rest[:13])]
    for last in (None, 20, 6):
        if last is None:
            message = [(9, 0), (12, 2)] + [(s, 3 + p) for p, s in enumerate(rest[10:15])]
        else:
            message = [(9, 0), (12, 2)] + [(s, min(3 + p, last))
                                           for p, s in enumerate(rest[10:23])]
            message.append((rest[23], last))
        entries.append(vnu_entry(intrinsic, m.canonical(message, NM)))

    # Full messages, absent symbols take the last LLR
    for _ in range(30):
        intrinsic = random_intrinsic(rng, step=rng.randint(0, 4))
        message = random_list(rng, NM, step=rng.randint(0, 2))
        entries.append(vnu_entry(intrinsic, message))

    # Messages with invalid tails
    for valid in (1, 2, 3, 4, 6, 8, 11, 15):
        for _ in range(4):
            intrinsic = random_intrinsic(rng, step=rng.randint(1, 5))
            message = random_list(rng, valid, step=3)
            entries.append(vnu_entry(intrinsic, message))

    # Message drawn from the intrinsic symbols
    for _ in range(20):
        intrinsic = random_intrinsic(rng, step=rng.randint(0, 3))
        symbols = [pair[0] for pair in intrinsic]
        message = random_list(rng, rng.randint(1, NM), symbols, step=rng.randint(0, 4))
        entries.append(vnu_entry(intrinsic, message))

    # Saturated intrinsics and ties
    for _ in range(10):
        intrinsic = random_intrinsic(rng, step=rng.randint(6, 12))
        message = random_list(rng, NM, step=rng.randint(0, 5))
        entries.append(vnu_entry(intrinsic, message))
    for _ in range(10):
        intrinsic = random_intrinsic(rng, step=0)
        entries.append(vnu_entry(intrinsic, random_list(rng, NM, step=0)))
        entries.append(vnu_entry(intrinsic, None))

    # First pass
    for _ in range(10):
        entries.append(vnu_entry(random_intrinsic(rng, step=rng.randint(0, 6)), None))
    return entries


def decide_directed(rng):
    entries = []

    # Shared symbols, ties and invalid tails
    for _ in range(40):
        symbols = rng.sample(range(64), rng.randint(2, 24))
        v2c = random_list(rng, rng.randint(1, min(NM, len(symbols))), symbols,
                          step=rng.randint(0, 4))
        c2v = random_list(rng, rng.randint(1, min(NM, len(symbols))), symbols,
                          step=rng.randint(0, 4))
        entries.append(decide_entry(v2c, c2v))
    for _ in range(10):
        v2c = m.canonical([(s, 0) for s in rng.sample(range(64), NM)], NM)
        c2v = m.canonical([(s, 0) for s in rng.sample(range(64), NM)], NM)
        entries.append(decide_entry(v2c, c2v))
    return entries


def check_directed(rng):
    entries = []
    for _ in range(20):
        space = range(1 << rng.randint(2, 6))
        inputs = [random_list(rng, rng.randint(1, min(NM, len(space))), space,
                              step=rng.randint(0, 4)) for _ in range(m.ROW_WEIGHT)]
        entries.append(check_entry(inputs))
    return entries


def sample(rng, items, count):
    if len(items) <= count:
        return list(items)
    return rng.sample(items, count)


def write_units(out, records):
    folder = os.path.join(out, "units")
    os.makedirs(folder, exist_ok=True)
    rng = random.Random("units")

    # ecn
    calls = []
    for _, _, record in records:
        u0, u1, u2, u3 = record["inputs"]
        forward, backward = record["forward"], record["backward"]
        calls += [(u0, u1), (u2, u3), (u1, backward), (u0, backward),
                  (forward, u3), (forward, u2)]
    entries = [ecn_entry(a, b) for a, b in sample(rng, calls, 480)]
    write_hex(os.path.join(folder, "ecn.hex"), 3 * LIST_BITS // 4, unique(entries + ecn_directed(rng)))

    # vnu
    calls = []
    first = []
    for intrinsics, others, record in records:
        for variable, other in zip(record["variables"], others):
            (first if other is None else calls).append((intrinsics[variable], other))
    entries = [vnu_entry(i, c) for i, c in sample(rng, first, 60) + sample(rng, calls, 420)]
    write_hex(os.path.join(folder, "vnu.hex"), (2 * LIST_BITS + m.SYMBOL_BITS) // 4 + 1, unique(entries + vnu_directed(rng)))

    # decide
    calls = []
    for _, _, record in records:
        calls += list(zip(record["inputs"], record["outputs"]))
    entries = [decide_entry(v, c) for v, c in sample(rng, calls, 450)]
    write_hex(os.path.join(folder, "decide.hex"), 2 * LIST_BITS // 4 + 2, unique(entries + decide_directed(rng)))

    # check
    entries = [check_entry(record["inputs"]) for _, _, record in sample(rng, records, 400)]
    write_hex(os.path.join(folder, "check.hex"), 8 * LIST_BITS // 4, unique(entries + check_directed(rng)))


# ------------------------------------------------------------------------------
# Engine and top-level sets
# ------------------------------------------------------------------------------

def write_engine(out, chosen):
    folder = os.path.join(out, "engine")
    os.makedirs(folder, exist_ok=True)
    words = []
    expected = {20: [], 3: []}
    for candidate in chosen:
        words += m.intrinsic_words(candidate["intrinsics"])
        for cap in expected:
            expected[cap] += result_entries(*decode_at(candidate, cap))
    write_hex(os.path.join(folder, "engine_short_in.hex"), 16, words)
    write_hex(os.path.join(folder, "engine_short_out.hex"), 19, expected[20])
    write_hex(os.path.join(folder, "engine_cap3_out.hex"), 19, expected[3])
    summary = ["engine_short: cap 20, engine_cap3_out.hex: cap 3"]
    for index, candidate in enumerate(chosen):
        summary.append("%2d  iterations %2d  pass %d  at cap 3: iterations %d  pass %d"
                       % ((index, candidate["iterations"], candidate["passed"])
                          + tuple(decode_at(candidate, 3)[1:])))
    write_text(os.path.join(folder, "engine_short_info.txt"), summary)


def quality(candidate):
    ebn0 = candidate["key"][1]
    if ebn0 is None:
        return "noiseless"
    if "gain" in candidate:
        return "Eb/N0 %.1f dB  LLR gain %.0f  clip %3d" % (ebn0, candidate["gain"], candidate["clip"])
    return "Eb/N0 %.1f dB" % ebn0


def llr_entries(chosen):
    beats = []
    for candidate in chosen:
        for position, data in enumerate(m.llr_beats(candidate["channel"])):
            last = 1 if position == 4 * m.N_SYMBOLS - 1 else 0
            beats.append((last << 128) | data)
    return beats


def write_top_set(out, name, chosen, caps=(m.MAX_ITERATIONS,)):
    write_hex(os.path.join(out, name + "_llr.hex"), 33, llr_entries(chosen))
    lines = []
    for cap in caps:
        results = [decode_at(candidate, cap) for candidate in chosen]
        entries = []
        for result in results:
            entries += result_entries(*result)
        suffix = "_dec.hex" if len(caps) == 1 else "_cap%d_dec.hex" % cap
        write_hex(os.path.join(out, name + suffix), 19, entries)
        lines.append("cap %d (acts as %d)" % (cap, m.effective_cap(cap)))
        for index, (candidate, (_, iterations, passed)) in enumerate(zip(chosen, results)):
            lines.append("  codeword %2d  iterations %2d  pass %d  %s  channel symbol errors %d"
                         % (index, iterations, passed, quality(candidate), candidate["errors"]))
    mean = sum(c["iterations"] for c in chosen) / len(chosen)
    lines.append("mean iterations at cap 20: %.3f" % mean)
    write_text(os.path.join(out, name + "_info.txt"), lines)
    return mean


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

# Iteration counts wanted per set, None for a codeword failing at the cap
ENGINE_TARGETS = (1, 2, 4, 7, 12, None)
WORKLOAD_TARGETS = (2, 3, 3, 4, 4, 5, 5, 5, 5, 6, 6, 6, 7, 7, 8, 9, 10, 11,
                    12, 13, 14, 16, None, None)
SHORT_TARGETS = (1, 1, 1, 1, 1, 2, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3)
CAPSRC_TARGETS = (1, 2, 5, 8, 11, None, None, None)
CAPSRC_CAPS = (0, 1, 8, 20, 25)
POOL_EBN0 = (1.5, 2.0, 2.5, 3.0, 3.5, 4.5)
POOL_SEEDS = 120
# Directed set as (Eb/N0, LLR gain, clip, seed). model/find_directed.py picked
# the seeds so that an intake saturating at 29, or a decision that skips
# pairs of LLR 15, changes the result of every codeword.
DIRECTED_KEYS = (
    (1.5, 2.0, 30, 8),
    (1.5, 4.0, 30, 8),
    (2.0, 3.0, 30, 11),
    (1.5, 4.0, 255, 8),
)
TRACE_KEYS = [("trace", 2.5, seed) for seed in range(3)] + [("trace", 3.5, 0)]


def main():
    parser = argparse.ArgumentParser(description="write the test vectors")
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--jobs", type=int, default=JOBS)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    with multiprocessing.Pool(min(args.jobs, JOBS)) as workers:

        # Unit vectors
        traced = workers.map(make_codeword, TRACE_KEYS)
        for candidate in traced:
            print("trace codeword %s: iterations %d pass %d"
                  % (candidate["key"], candidate["iterations"], candidate["passed"]))
        write_units(out, trace_records(traced))

        # Candidate pool
        keys = [("pool", ebn0, seed) for seed in range(POOL_SEEDS) for ebn0 in POOL_EBN0]
        pool = workers.map(make_codeword, keys, chunksize=4)
        print("pool: %d codewords, %d failing"
              % (len(pool), sum(1 for c in pool if not c["passed"])))

    # Engine sets
    used = set()
    engine = [pick(pool, target, used) for target in ENGINE_TARGETS]
    write_engine(out, engine)

    # Top-level sets
    rng = random.Random("order")
    workload = [pick(pool, target, used) for target in WORKLOAD_TARGETS]
    rng.shuffle(workload)
    mean = write_top_set(out, "workload", workload)
    if abs(mean - 8.0) > 0.25:
        sys.exit("gen_cases: workload mean %.3f is outside 8.0 +- 0.25" % mean)

    clean = [make_codeword(("clean", None, seed)) for seed in range(4)]
    if any(c["iterations"] != 1 or not c["passed"] for c in clean):
        sys.exit("gen_cases: a clean codeword did not pass in one iteration")
    write_top_set(out, "clean", clean)

    short = [pick(pool, target, used) for target in SHORT_TARGETS]
    rng.shuffle(short)
    if any(not 1 <= c["iterations"] <= 3 for c in short):
        sys.exit("gen_cases: a short codeword is outside 1 to 3 iterations")
    write_top_set(out, "short", short)

    capsrc = [pick(pool, target, used) for target in CAPSRC_TARGETS]
    counts = [c["iterations"] if c["passed"] else None for c in capsrc]
    if not (all(1 <= n <= 2 for n in counts[:2]) and all(5 <= n <= 12 for n in counts[2:5])
            and counts[5:] == [None] * 3):
        sys.exit("gen_cases: capsrc iteration counts %r are off target" % counts)
    write_top_set(out, "capsrc", capsrc, CAPSRC_CAPS)

    directed = [make_directed(key) for key in DIRECTED_KEYS]
    write_top_set(out, "directed", directed)


if __name__ == "__main__":
    main()
