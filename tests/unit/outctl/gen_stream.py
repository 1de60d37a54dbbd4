#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model.attn_model import (DIM, HEADS, SCORE_FACTOR, fmul32, fp32_parts, h2f, i2f,
                              normalize, output_beats, tile_results)

M_RANGE = (-16408, 16398)
m_RANGE = (-16384, 16383)


# REALISTIC STEPS

def random_fp16(rng, low_field, high_field, signed):
    field = rng.randint(low_field, high_field)
    sign = rng.randint(0, 1) if signed else 0
    return sign << 15 | field << 10 | rng.getrandbits(10)


def tile_step(rng, tokens):
    q_codes = [rng.randint(-127, 127) for _ in range(DIM)]
    qf = fmul32(h2f(random_fp16(rng, 8, 22, False)), SCORE_FACTOR)
    k_codes = [[rng.randint(-7, 7) for _ in range(DIM)] for _ in range(tokens)]
    v_codes = [[rng.randint(-8, 7) for _ in range(DIM)] for _ in range(tokens)]
    k_scales = [random_fp16(rng, 1, 30, True) for _ in range(tokens)]
    v_scales = [random_fp16(rng, 0, 30, True) for _ in range(tokens)]
    return tile_results(q_codes, qf, k_codes, k_scales, v_codes, v_scales)


# SYNTHETIC STEPS

def sum_word(rng):
    kind = rng.randint(0, 4)
    field = 127 + rng.randint(0, 20)
    if kind == 0:
        fraction = 0                              # sq = 2^15, r = 2^17
    elif kind == 1:
        fraction = rng.getrandbits(8)             # sq = 2^15 with low bits set
    elif kind == 2:
        fraction = 0x7FFFFF                       # sq = 2^16 - 1
    else:
        fraction = rng.getrandbits(23)
    return field << 23 | fraction


def accumulator(rng, bits):
    kind = rng.randint(0, 9)
    sign = -1 if rng.randint(0, 1) else 1
    if kind == 0:
        return 0
    if kind == 1:
        magnitude = (1 << bits) - rng.randint(1, 64)      # aq rounds up to 2^16
    elif kind == 2:
        magnitude = 1 << (bits - 1)
    elif kind == 3:
        magnitude = (1 << (bits - 1)) | (rng.randint(0, 3) << max(0, bits - 18)) | 1
    else:
        magnitude = rng.randint(1 << (bits - 1), (1 << bits) - 1)
    return sign * magnitude


def header_word(rng, diff):
    low = max(m_RANGE[0], M_RANGE[0] - diff)
    high = min(m_RANGE[1], M_RANGE[1] - diff)
    m = rng.randint(low, high)
    acc_max = m + diff
    return (acc_max & 0xFFFF) << 16 | (m & 0xFFFF)


def synthetic_step(rng, target):
    """Results whose outputs lie near the biased BF16 exponent `target`."""
    s_word = sum_word(rng)
    se = fp32_parts(s_word)[2] + 23
    bits = rng.randint(1, 46)
    accs = [accumulator(rng, bits) for _ in range(DIM)]
    # The biased output exponent is bits + 101 - se + M - m for these magnitudes, or one more
    # when aq * r reaches 2^32.
    diff = target - (bits + 101 - se) + rng.randint(-2, 1)
    words = [i2f(a) for a in accs]
    return [s_word, header_word(rng, diff)] + words


def wide_step(rng):
    s_word = sum_word(rng)
    words = []
    for _ in range(DIM):
        bits = rng.randint(1, 46)
        words.append(i2f(accumulator(rng, bits)))
    diff = rng.randint(-200, 200)
    return [s_word, header_word(rng, diff)] + words


def step_results(rng, kind):
    if kind == "tile":
        tokens = rng.choice([1, 1, 2, 3, 7, 16, 40])
        return [tile_step(rng, tokens) for _ in range(HEADS)]
    if kind == "high":
        return [synthetic_step(rng, 254) for _ in range(HEADS)]
    if kind == "low":
        return [synthetic_step(rng, 1) for _ in range(HEADS)]
    return [wide_step(rng) for _ in range(HEADS)]


# FILES

def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=24)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    kinds = ["tile", "high", "low", "wide"]
    res_beats = []
    out_beats = []
    for step in range(args.steps):
        heads = step_results(rng, kinds[step % len(kinds)])
        for beat in range(2 + DIM):
            word = 0
            for h in range(HEADS):
                word |= heads[h][beat] << (32 * h)
            last = int(beat == 1 + DIM)
            res_beats.append(last << 256 | word)
        outputs = [normalize(results) for results in heads]
        for tlast, tdata in output_beats(outputs):
            out_beats.append(tlast << 256 | tdata)

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "res.hex"), res_beats, 257)
    write_hex(os.path.join(args.out, "out.hex"), out_beats, 257)
    write_hex(os.path.join(args.out, "meta.hex"), [len(res_beats), len(out_beats), args.steps], 32)


if __name__ == "__main__":
    main()
