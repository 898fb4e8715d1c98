# ==============================================================================
# channel.py : BPSK over AWGN to 8-bit symbol LLRs
# ==============================================================================

import math
import random

SYMBOL_BITS = 6
CODE_RATE = 0.5
LLR_SCALE = 2.0
CHANNEL_MAX = 255
CLEAN_EBN0_DB = 6.0


def sigma_for(ebn0_db):
    ebn0 = 10.0 ** (ebn0_db / 10.0)
    return math.sqrt(1.0 / (2.0 * CODE_RATE * ebn0))


def modulate(symbol):
    """Bit b of the symbol maps 0 to +1 and 1 to -1."""
    return [1.0 - 2.0 * ((symbol >> bit) & 1) for bit in range(SYMBOL_BITS)]


def symbol_llrs(received, sigma):
    """64 channel LLRs of one symbol from its six received samples."""
    metric = []
    for value in range(64):
        distance = sum((sample - level) ** 2
                       for sample, level in zip(received, modulate(value)))
        metric.append(distance / (2.0 * sigma * sigma))
    floor = min(metric)
    return [min(CHANNEL_MAX, int(math.floor(LLR_SCALE * (value - floor) + 0.5)))
            for value in metric]


def transmit(codeword, ebn0_db, rng=None):
    """88 x 64 channel LLRs. rng None sends the codeword without noise."""
    sigma = sigma_for(ebn0_db)
    channel = []
    for symbol in codeword:
        received = modulate(symbol)
        if rng is not None:
            received = [sample + rng.gauss(0.0, sigma) for sample in received]
        channel.append(symbol_llrs(received, sigma))
    return channel


def clean(codeword):
    return transmit(codeword, CLEAN_EBN0_DB)


def hard_errors(codeword, channel):
    """Symbols whose most likely channel value is not the sent one."""
    return sum(1 for symbol, llrs in zip(codeword, channel)
               if llrs.index(min(llrs)) != symbol)


def new_rng(*key):
    return random.Random(":".join(str(part) for part in key))
