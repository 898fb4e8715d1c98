#!/usr/bin/env python3
# ==============================================================================
# gen_intake.py : intake unit vectors from the reference model
# ==============================================================================
"""Writes beats.hex and events.hex for intake_tb into the folder given.

beats.hex:  count, then {3'b000, last, data[127:0]} per beat (33 hex digits)
events.hex: count, then {kind[3:0], list[175:0]} per event (45 hex digits),
            kind 0 list, 1 last list of a good codeword, 2 dropped codeword
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import ldpc_model as model  # noqa: E402

BEATS_PER_CODEWORD = 352


def channel_symbol(rng, style):
    if style == "random":
        return [rng.randrange(256) for _ in range(64)]
    if style == "ties":
        return [rng.randrange(4) for _ in range(64)]
    if style == "flat":
        value = rng.randrange(256)
        return [value] * 64
    if style == "wide":
        return [rng.choice((0, 20, 31, 32, 33, 64, 200, 254)) + rng.randrange(2) for _ in range(64)]
    raise ValueError(style)


def codeword(rng, style):
    symbols = [channel_symbol(rng, style) for _ in range(model.N_SYMBOLS)]
    return symbols, model.llr_beats(symbols)


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)

    # (style, beats sent, llr_last on the final beat sent)
    plan = [
        ("random", 352, True),
        ("ties", 352, True),
        ("random", 1, True),
        ("wide", 352, True),
        ("random", 100, True),
        ("flat", 352, True),
        ("ties", 351, True),
        ("random", 352, False),
        ("random", 352, True),
    ]

    beats = []
    events = []
    for style, sent, last in plan:
        symbols, data = codeword(rng, style)
        good = sent == BEATS_PER_CODEWORD and last
        for beat in range(sent):
            flag = 1 if (beat == sent - 1 and last) else 0
            beats.append((flag << 128) | data[beat])
        complete = sent // 4 if good else (sent - 1) // 4
        for symbol in range(complete):
            kind = 1 if (good and symbol == model.N_SYMBOLS - 1) else 0
            events.append((kind << 176) | model.pack_list(model.intake(symbols[symbol])))
        if not good:
            events.append(2 << 176)

    (folder / "beats.hex").write_text(
        "\n".join([f"{len(beats):x}"] + [f"{value:033x}" for value in beats]) + "\n")
    (folder / "events.hex").write_text(
        "\n".join([f"{len(events):x}"] + [f"{value:045x}" for value in events]) + "\n")


if __name__ == "__main__":
    main()
