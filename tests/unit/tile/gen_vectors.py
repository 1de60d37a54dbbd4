#!/usr/bin/env python3
"""Write stimulus and expected result words for the tile unit testbench."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import attn_model as model  # noqa: E402

DIM = model.DIM
RESULT_WORDS = 2 + DIM

# FP16 SCALES

def fp16(sign, field, frac):
    return (sign << 15) | (field << 10) | frac


def random_scale(rng, low, high, signed=False):
    sign = rng.randint(0, 1) if signed else 0
    return fp16(sign, rng.randint(low, high), rng.randrange(1024))


def extreme_scale(rng, signed):
    sign = rng.randint(0, 1) if signed else 0
    kind = rng.choice(["zero", "subnormal", "smallest", "largest", "tiny", "one"])
    if kind == "zero":
        return fp16(sign, 0, 0)
    if kind == "subnormal":
        return fp16(sign, 0, rng.randrange(1, 1024))
    if kind == "smallest":
        return fp16(sign, 0, 1)
    if kind == "largest":
        return 0x7BFF | (sign << 15)
    if kind == "tiny":
        return fp16(sign, 1, rng.randrange(1024))
    return fp16(sign, 15, 0)


def score_factor(scale):
    return model.fmul32(model.h2f(scale), model.SCORE_FACTOR)

# STEP PROFILES

def make_step(rng, kind, tokens):
    query = [rng.randint(-127, 127) for _ in range(DIM)]
    qf = score_factor(random_scale(rng, 14, 17))
    keys = [[rng.randint(-8, 7) for _ in range(DIM)] for _ in range(tokens)]
    values = [[rng.randint(-8, 7) for _ in range(DIM)] for _ in range(tokens)]
    kscales = [random_scale(rng, 12, 18) for _ in range(tokens)]
    vscales = [random_scale(rng, 5, 20, signed=True) for _ in range(tokens)]

    if kind == "extreme":
        kscales = [extreme_scale(rng, signed=False) for _ in range(tokens)]
        vscales = [extreme_scale(rng, signed=True) for _ in range(tokens)]
    elif kind == "zero_query":
        query = [0] * DIM
        qf = 0
    elif kind == "clamp":
        # Full-scale codes and scales push the score past both clamp limits.
        query = [rng.choice([-127, 127]) for _ in range(DIM)]
        qf = score_factor(0x7BFF)
        keys = [[rng.choice([-8, 7]) for _ in range(DIM)] for _ in range(tokens)]
        kscales = [rng.choice([0x7BFF, 0x7000, 0x3C00, 0x0001]) for _ in range(tokens)]
    elif kind in ("rising", "falling"):
        # Keys proportional to the query sign give scores that move one way.
        order = range(tokens) if kind == "rising" else reversed(range(tokens))
        for rank, t in enumerate(order):
            keys[t] = [(7 if q >= 0 else -8) if rng.random() < rank / tokens else
                       rng.randint(-8, 7) for q in query]
            kscales[t] = fp16(0, 14 + rank % 4, rng.randrange(1024))
        vscales = [fp16(rng.randint(0, 1), 8 + 2 * (t % 6), rng.randrange(1024))
                   for t in range(tokens)]
    return dict(query=query, qf=qf, keys=keys, values=values,
                kscales=kscales, vscales=vscales)


PLANS = {}

PLANS["mixed"] = [
    ("typical", 1),
    ("typical", 4),
    ("typical", 37),
    ("typical", 1),
    ("typical", 1),
    ("typical", 1),
    ("typical", 2),
    ("extreme", 24),
    ("zero_query", 3),
    ("clamp", 12),
    ("rising", 9),
    ("falling", 6),
    ("typical", 130),
    ("typical", 5),
]

# Steps of one token back to back, where the result stream is the bottleneck.
PLANS["single_tokens"] = [("typical", 1)] * 12

# FILES

def nibbles(codes):
    word = 0
    for i, code in enumerate(codes):
        word |= (code & 0xF) << (4 * i)
    return word


def query_word(step):
    word = 0
    for i, code in enumerate(step["query"]):
        word |= (code & 0xFF) << (8 * i)
    return (step["qf"] << 1024) | word


def kv_word(step, t):
    return ((step["vscales"][t] << 1040) | (step["kscales"][t] << 1024)
            | (nibbles(step["values"][t]) << 512) | nibbles(step["keys"][t]))


def write_lines(path, words, hex_digits):
    with open(path, "w") as out:
        for word in words:
            out.write("%0*x\n" % (hex_digits, word))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(HERE, "vectors"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plan", choices=sorted(PLANS), default="mixed")
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip bit 0 of this expected word, to see the testbench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    steps = [make_step(rng, kind, tokens) for kind, tokens in PLANS[args.plan]]

    expected = []
    for step in steps:
        results = model.tile_results(step["query"], step["qf"], step["keys"], step["kscales"],
                                     step["values"], step["vscales"])
        expected.extend(results)
    if args.corrupt >= 0:
        expected[args.corrupt] ^= 1

    os.makedirs(args.out, exist_ok=True)
    write_lines(os.path.join(args.out, "meta.hex"),
                [len(steps)] + [len(step["keys"]) for step in steps], 8)
    write_lines(os.path.join(args.out, "query.hex"), [query_word(s) for s in steps], 264)
    write_lines(os.path.join(args.out, "kv.hex"),
                [kv_word(s, t) for s in steps for t in range(len(s["keys"]))], 264)
    write_lines(os.path.join(args.out, "expect.hex"), expected, 8)
    print("%d steps, %d tokens, %d result words in %s" %
          (len(steps), sum(len(s["keys"]) for s in steps), len(expected), args.out))


if __name__ == "__main__":
    main()
