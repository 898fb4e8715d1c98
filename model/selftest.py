#!/usr/bin/env python3
# ==============================================================================
# selftest.py : model packing and vector file self-test
# ==============================================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import channel
import encoder
import ldpc_model as m

CASES = os.path.join(HERE, "..", "tests", "cases")
LIST_BITS = m.PAIR_BITS * m.MESSAGE_PAIRS
LIST_MASK = (1 << LIST_BITS) - 1
INTRINSIC_MASK = (1 << m.SYMBOL_BITS) - 1
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message)


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    values = [int(line, 16) for line in lines]
    check(values[0] == len(values) - 1, "%s: count line %d, entries %d"
          % (os.path.basename(path), values[0], len(values) - 1))
    return values[1:]


def unpack_list(value, pairs=m.MESSAGE_PAIRS):
    return [((value >> (11 * p + 5)) & 0x3F, (value >> (11 * p)) & 0x1F)
            for p in range(pairs)]


def unpack_beats(beats):
    """88 x 64 channel LLRs from 352 beat entries."""
    symbols = []
    for symbol in range(m.N_SYMBOLS):
        llrs = []
        for beat in beats[4 * symbol:4 * symbol + 4]:
            llrs += [(beat >> (8 * lane)) & 0xFF for lane in range(16)]
        symbols.append(llrs)
    return symbols


def unpack_intrinsics(words):
    stream = 0
    for position, word in enumerate(words):
        stream |= word << (64 * position)
    return [unpack_list((stream >> (m.SYMBOL_BITS * v)) & INTRINSIC_MASK, m.INTRINSIC_PAIRS)
            for v in range(m.N_SYMBOLS)]


def result_fields(entry):
    return (entry >> 73) & 1, (entry >> 68) & 0x1F, (entry >> 64) & 1, entry & ((1 << 64) - 1)


def expected_results(decisions, iterations, passed):
    words = m.result_words(decisions)
    return [(int(passed), iterations, int(w == 4), words[w]) for w in range(5)]


# ------------------------------------------------------------------------------
# Packing round trips
# ------------------------------------------------------------------------------

rng = random.Random("selftest")
for _ in range(50):
    pairs = m.canonical([(rng.randrange(64), rng.randrange(32)) for _ in range(16)], 16)
    check(unpack_list(m.pack_list(pairs), 16) == pairs, "pack_list round trip")

codeword = encoder.encode([rng.randrange(64) for _ in range(m.K_SYMBOLS)])
llrs = channel.transmit(codeword, 3.0, rng)
check(unpack_beats(m.llr_beats(llrs)) == llrs, "llr_beats round trip")

intrinsics = [m.intake(symbol) for symbol in llrs]
words = m.intrinsic_words(intrinsics)
check(len(words) == 242, "242 intrinsic words")
check(unpack_intrinsics(words) == intrinsics, "intrinsic_words round trip")

decisions = [rng.randrange(64) for _ in range(m.N_SYMBOLS)]
unpacked = []
for word in m.result_words(decisions):
    unpacked += [(word >> (6 * slot)) & 0x3F for slot in range(10)]
check(unpacked[:m.K_SYMBOLS] == decisions[:m.K_SYMBOLS], "result_words symbols")
check(not any(unpacked[m.K_SYMBOLS:]), "result_words padding is zero")
check(not any(word >> 60 for word in m.result_words(decisions)), "result_words bits 63:60")

# ------------------------------------------------------------------------------
# Clean set in one iteration
# ------------------------------------------------------------------------------

beats = read_hex(os.path.join(CASES, "clean_llr.hex"))
results = read_hex(os.path.join(CASES, "clean_dec.hex"))
check(len(beats) == 4 * 352 and len(results) == 20, "clean set sizes")
for index in range(len(beats) // 352):
    block = beats[352 * index:352 * (index + 1)]
    lasts = [beat >> 128 for beat in block]
    check(lasts == [0] * 351 + [1], "clean codeword %d last flags" % index)
    intrinsics = [m.intake(symbol) for symbol in unpack_beats(block)]
    decisions, iterations, passed = m.decode(intrinsics)
    check(passed and iterations == 1, "clean codeword %d: iterations %d pass %d"
          % (index, iterations, passed))
    check([result_fields(e) for e in results[5 * index:5 * index + 5]]
          == expected_results(decisions, iterations, passed),
          "clean codeword %d results" % index)

# ------------------------------------------------------------------------------
# Unit vectors against the model
# ------------------------------------------------------------------------------

for entry in read_hex(os.path.join(CASES, "units", "ecn.hex")):
    first, second, expected = [unpack_list((entry >> (LIST_BITS * k)) & LIST_MASK) for k in range(3)]
    check(m.ecn(first, second) == expected, "ecn entry %x" % entry)

for entry in read_hex(os.path.join(CASES, "units", "vnu.hex")):
    intrinsic = unpack_list(entry & INTRINSIC_MASK, m.INTRINSIC_PAIRS)
    message, expected = [unpack_list((entry >> (m.SYMBOL_BITS + LIST_BITS * k)) & LIST_MASK)
                         for k in range(2)]
    first_pass = entry >> (m.SYMBOL_BITS + 2 * LIST_BITS)
    check(first_pass in (0, 1), "vnu first_pass digit")
    result = m.vnu(intrinsic, None if first_pass else message)
    check(result == expected, "vnu entry %x" % entry)

for entry in read_hex(os.path.join(CASES, "units", "decide.hex")):
    v2c, c2v = [unpack_list((entry >> (LIST_BITS * k)) & LIST_MASK) for k in range(2)]
    check(m.decide(v2c, c2v) == entry >> (2 * LIST_BITS), "decide entry %x" % entry)

for entry in read_hex(os.path.join(CASES, "units", "check.hex")):
    lists = [unpack_list((entry >> (LIST_BITS * k)) & LIST_MASK) for k in range(8)]
    outputs, _, _ = m.cnu(lists[:4])
    check(outputs == lists[4:], "check entry %x" % entry)

# ------------------------------------------------------------------------------
# Engine set against the model
# ------------------------------------------------------------------------------

words = read_hex(os.path.join(CASES, "engine", "engine_short_in.hex"))
for name, cap in (("engine_short_out.hex", 20), ("engine_cap3_out.hex", 3)):
    results = read_hex(os.path.join(CASES, "engine", name))
    for index in range(len(words) // 242):
        intrinsics = unpack_intrinsics(words[242 * index:242 * (index + 1)])
        check([result_fields(e) for e in results[5 * index:5 * index + 5]]
              == expected_results(*m.decode(intrinsics, cap=cap)),
              "%s codeword %d" % (name, index))

if failures:
    print("selftest: %d failures" % len(failures))
    sys.exit(1)
print("selftest: pass")
