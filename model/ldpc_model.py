# ==============================================================================
# ldpc_model.py : bit-exact reference model of the decoder
# ==============================================================================
"""Reference model of the LDPC decoder pool, bit-exact with the RTL.

A pair is a tuple (symbol, llr) with a 6-bit symbol and a 5-bit LLR.
A list holds pairs sorted by LLR.  An LLR of 31 marks an invalid pair,
which is stored as (0, 31).
"""

# ------------------------------------------------------------------------------
# Code parameters
# ------------------------------------------------------------------------------

N_SYMBOLS = 88
K_SYMBOLS = 44
LIFT = 22
LAYERS = 2
ROW_WEIGHT = 4
N_CHECKS = LAYERS * LIFT
INTRINSIC_PAIRS = 16
MESSAGE_PAIRS = 12          # NM, the truncation length
LLR_MAX = 31
INVALID = (0, LLR_MAX)
MAX_ITERATIONS = 20
READ_AFTER_WRITE_SLOTS = 8  # least slot distance from a check to a later reader of its writes

SHIFT = (
    (0, 4, 10, 17),
    (14, 17, 20, 3),
)

# Exponent of alpha for each edge: [layer][check index][column block]. Chosen
# so that no cycle of length 12 or 16 carries a codeword.
COEFF_EXP = (
    (
        (20,  1, 40,  4),
        ( 3,  9, 38, 17),
        (16, 13, 23, 39),
        (56, 39, 61, 13),
        ( 2,  5, 59, 58),
        ( 8, 15, 40, 11),
        (27,  3, 49, 36),
        ( 7, 55, 14, 40),
        ( 0,  1, 52, 31),
        (36, 37, 23, 36),
        (62, 22, 14, 22),
        ( 0,  2, 19, 35),
        ( 9, 46,  0, 17),
        (13, 17, 30,  6),
        ( 5,  6, 39, 36),
        (40, 62, 57, 11),
        (39, 62, 14, 60),
        (58,  9, 16, 26),
        ( 1, 28,  0, 58),
        (26, 43, 49, 21),
        (56,  5, 40, 52),
        ( 1, 47, 39,  5),
    ),
    (
        (17, 27, 16, 41),
        (29, 27,  9, 13),
        ( 2,  3, 18, 47),
        (18, 59, 25, 32),
        (26, 11, 28, 23),
        (18, 24, 37, 47),
        (19, 24, 16, 35),
        (48,  2, 34, 45),
        (14, 32, 58, 12),
        (15, 31, 43, 12),
        (40, 50, 39, 35),
        (16, 15, 49, 17),
        (54, 36, 44,  0),
        ( 5, 44, 24,  7),
        (41,  8, 46, 26),
        (57, 53, 61, 24),
        (56, 42, 62,  1),
        ( 4, 51, 18, 10),
        (51, 44, 31, 39),
        (13, 28, 18,  8),
        (47,  2, 25, 15),
        (49, 37,  3,  5),
    ),
)

GF_POLY = 0x43              # x^6 + x + 1
GF_ORDER = 63


# ------------------------------------------------------------------------------
# GF(64) arithmetic
# ------------------------------------------------------------------------------

def _gf_tables():
    exp = [0] * (2 * GF_ORDER)
    log = [0] * 64
    value = 1
    for power in range(GF_ORDER):
        exp[power] = value
        exp[power + GF_ORDER] = value
        log[value] = power
        value <<= 1
        if value & 0x40:
            value ^= GF_POLY
    return exp, log


GF_EXP, GF_LOG = _gf_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_inv(a):
    assert a != 0
    return GF_EXP[(GF_ORDER - GF_LOG[a]) % GF_ORDER]


def coefficient(layer, index, block):
    return GF_EXP[COEFF_EXP[layer][index][block]]


# ------------------------------------------------------------------------------
# Graph
# ------------------------------------------------------------------------------

def check_variables(layer, index):
    """Variables of check (layer, index), one per column block."""
    return [LIFT * block + (index + SHIFT[layer][block]) % LIFT
            for block in range(ROW_WEIGHT)]


def check_order():
    """Checks in processing order within one iteration: layer 0, then layer 1."""
    return [(layer, index) for layer in range(LAYERS) for index in range(LIFT)]


def syndrome(decisions):
    """One bit per check, 1 where the parity equation fails."""
    bits = []
    for layer, index in check_order():
        total = 0
        for block, variable in enumerate(check_variables(layer, index)):
            total ^= gf_mul(coefficient(layer, index, block), decisions[variable])
        bits.append(1 if total else 0)
    return bits


# ------------------------------------------------------------------------------
# List helpers
# ------------------------------------------------------------------------------

def canonical(pairs, length):
    """Saturate, mark invalid pairs and pad to length."""
    out = []
    for symbol, llr in pairs[:length]:
        llr = min(llr, LLR_MAX)
        out.append(INVALID if llr == LLR_MAX else (symbol, llr))
    while len(out) < length:
        out.append(INVALID)
    return out


def lookup(message, symbol):
    """LLR of symbol in a message; a symbol absent from it takes the last LLR."""
    for pair_symbol, llr in message:
        if llr < LLR_MAX and pair_symbol == symbol:
            return llr
    return message[-1][1]


def multiply(pairs, factor):
    return [INVALID if llr == LLR_MAX else (gf_mul(factor, symbol), llr)
            for symbol, llr in pairs]


# ------------------------------------------------------------------------------
# Intake sorter
# ------------------------------------------------------------------------------

def intake(channel):
    """64 channel LLRs (8 bit, element e is symbol e) to the intrinsic list."""
    assert len(channel) == 64
    ranked = sorted(range(64), key=lambda element: (channel[element], element))
    best = ranked[:INTRINSIC_PAIRS]
    floor = channel[best[0]]
    return [(element, min(channel[element] - floor, LLR_MAX)) for element in best]


# ------------------------------------------------------------------------------
# Variable-node update
# ------------------------------------------------------------------------------

def vnu(intrinsic, message, nm=MESSAGE_PAIRS, candidates=INTRINSIC_PAIRS):
    """Variable-to-check list from the intrinsic and the other edge's message.

    message is None on the first pass of layer 0, where every symbol counts 0.
    Candidates are the first pairs of the intrinsic list, all 16 in the
    design; ties keep intrinsic order.
    """
    sums = []
    for position, (symbol, llr) in enumerate(intrinsic[:candidates]):
        other = 0 if message is None else lookup(message, symbol)
        sums.append((llr + other, position, symbol))
    sums.sort()
    chosen = sums[:nm]
    floor = chosen[0][0]
    return canonical([(symbol, total - floor) for total, _, symbol in chosen], nm)


# ------------------------------------------------------------------------------
# Elementary check node
# ------------------------------------------------------------------------------

# Candidate streams of the sorted merge: (walks, fixed index, first position).
# A row stream walks second[] against first[fixed]; a column stream walks
# first[] against second[fixed].  The four streams cover the first two rows and
# columns of the sum matrix exactly once.
ECN_STREAMS = (
    ("row", 0, 0),
    ("column", 0, 1),
    ("row", 1, 1),
    ("column", 1, 2),
)


def ecn(first, second, nm=MESSAGE_PAIRS):
    """Sorted merge of two normalised lists, exactly nm + 2 candidates.

    Each cycle takes the smallest head of the four streams; the lower stream
    number wins ties.  A spent stream takes no part.  Candidates that are
    invalid or repeat an emitted symbol are dropped.
    """
    position = [start for _, _, start in ECN_STREAMS]
    out = []
    for _ in range(nm + 2):
        best = None
        for stream, (walks, fixed, _) in enumerate(ECN_STREAMS):
            if position[stream] >= nm:
                continue
            if walks == "row":
                row, column = fixed, position[stream]
            else:
                row, column = position[stream], fixed
            llr = min(first[row][1] + second[column][1], LLR_MAX)
            symbol = first[row][0] ^ second[column][0]
            if best is None or llr < best[0]:
                best = (llr, stream, symbol)
        llr, stream, symbol = best
        position[stream] += 1
        emitted = [pair[0] for pair in out]
        if llr < LLR_MAX and symbol not in emitted and len(out) < nm:
            out.append((symbol, llr))
    return canonical(out, nm)


# ------------------------------------------------------------------------------
# Check-node unit
# ------------------------------------------------------------------------------

def cnu(inputs, nm=MESSAGE_PAIRS):
    """Forward-backward network of six elementary check nodes, row weight 4."""
    u0, u1, u2, u3 = inputs
    forward = ecn(u0, u1, nm)
    backward = ecn(u2, u3, nm)
    return [
        ecn(u1, backward, nm),
        ecn(u0, backward, nm),
        ecn(forward, u3, nm),
        ecn(forward, u2, nm),
    ], forward, backward


# ------------------------------------------------------------------------------
# Decision
# ------------------------------------------------------------------------------

def decide(v2c, c2v):
    """Best symbol of the sum of a variable-to-check list and the returning message.

    Both lists are in the check's (multiplied) domain.  Candidates are the
    valid pairs of v2c; ties keep list order.
    """
    best = None
    for position, (symbol, llr) in enumerate(v2c):
        if llr == LLR_MAX:
            continue
        total = llr + lookup(c2v, symbol)
        if best is None or total < best[0]:
            best = (total, position, symbol)
    return best[2]


# ------------------------------------------------------------------------------
# Decoder
# ------------------------------------------------------------------------------

def effective_cap(cap):
    return min(max(cap, 1), MAX_ITERATIONS)


def decode(intrinsics, cap=MAX_ITERATIONS, nm=MESSAGE_PAIRS, trace=None,
           candidates=INTRINSIC_PAIRS):
    """Layered decoding of one codeword.

    intrinsics: 88 lists of 16 pairs.  Returns (decisions, iterations, passed).
    trace, if a list, receives one record for each check processed.
    """
    messages = {}
    decisions = [0] * N_SYMBOLS
    limit = effective_cap(cap)
    for iteration in range(1, limit + 1):
        for layer, index in check_order():
            variables = check_variables(layer, index)
            v2c = []
            for block, variable in enumerate(variables):
                other = messages.get((variable, 1 - layer))
                v2c.append(vnu(intrinsics[variable], other, nm, candidates))
            inputs = [multiply(v2c[block], coefficient(layer, index, block))
                      for block in range(ROW_WEIGHT)]
            outputs, forward, backward = cnu(inputs, nm)
            for block, variable in enumerate(variables):
                inverse = gf_inv(coefficient(layer, index, block))
                messages[(variable, layer)] = multiply(outputs[block], inverse)
                decisions[variable] = gf_mul(inverse, decide(inputs[block], outputs[block]))
            if trace is not None:
                trace.append({
                    "iteration": iteration, "layer": layer, "index": index,
                    "variables": variables, "v2c": v2c, "inputs": inputs,
                    "forward": forward, "backward": backward, "outputs": outputs,
                    "decisions": [decisions[v] for v in variables],
                })
        if not any(syndrome(decisions)):
            return decisions, iteration, True
    return decisions, limit, False


# ------------------------------------------------------------------------------
# Packing
# ------------------------------------------------------------------------------

PAIR_BITS = 11
SYMBOL_BITS = PAIR_BITS * INTRINSIC_PAIRS      # 176
WORDS_PER_CODEWORD = N_SYMBOLS * SYMBOL_BITS // 64
RESULT_WORDS = 5
SYMBOLS_PER_RESULT_WORD = 10


def pack_pair(pair):
    symbol, llr = pair
    return (symbol << 5) | llr


def pack_list(pairs):
    value = 0
    for position, pair in enumerate(pairs):
        value |= pack_pair(pair) << (PAIR_BITS * position)
    return value


def intrinsic_words(intrinsics):
    """The 242 words of 64 bits that the dispatcher sends for one codeword."""
    stream = 0
    for variable, pairs in enumerate(intrinsics):
        stream |= pack_list(pairs) << (SYMBOL_BITS * variable)
    mask = (1 << 64) - 1
    return [(stream >> (64 * word)) & mask for word in range(WORDS_PER_CODEWORD)]


def result_words(decisions):
    words = []
    for word in range(RESULT_WORDS):
        value = 0
        for slot in range(SYMBOLS_PER_RESULT_WORD):
            symbol = SYMBOLS_PER_RESULT_WORD * word + slot
            if symbol < K_SYMBOLS:
                value |= decisions[symbol] << (6 * slot)
        words.append(value)
    return words


def llr_beats(channel_llrs):
    """352 beats of 128 bits from 88 x 64 channel LLRs, element order."""
    beats = []
    for symbol in channel_llrs:
        for beat in range(4):
            value = 0
            for lane in range(16):
                value |= (symbol[16 * beat + lane] & 0xFF) << (8 * lane)
            beats.append(value)
    return beats
