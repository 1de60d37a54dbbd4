#!/usr/bin/env python3
"""Query streams and expected query loads, factors and writeback beats for the rotation bench."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import attn_model as model  # noqa: E402

DIM = model.DIM


# BF16 VECTORS

def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


def random_vector(rng, kind):
    if kind == "zero":
        return [rng.choice([0x0000, 0x8000, bf16(rng.randint(0, 1), 0, rng.randint(0, 127))])
                for _ in range(DIM)]
    if kind == "wide":
        # exponents far below the largest, so that many elements round or vanish
        top = rng.randint(40, 200)
        return [bf16(rng.randint(0, 1), max(1, top - rng.randint(0, 24)), rng.randint(0, 127))
                for _ in range(DIM)]
    if kind == "sparse":
        vec = [0] * DIM
        for _ in range(rng.randint(1, 4)):
            vec[rng.randrange(DIM)] = bf16(rng.randint(0, 1), rng.randint(100, 150), rng.randint(0, 127))
        return vec
    if kind == "big":
        # scales beyond 65504 saturate
        return [bf16(rng.randint(0, 1), rng.randint(235, 254), rng.randint(0, 127)) for _ in range(DIM)]
    if kind == "tiny":
        # scales below 2^-14 become FP16 subnormals or zero
        top = rng.randint(1, 30)
        return [bf16(rng.randint(0, 1), rng.randint(1, top), rng.randint(0, 127)) for _ in range(DIM)]
    if kind == "nonfinite":
        vec = random_vector(rng, "normal")
        for _ in range(rng.randint(1, 3)):
            vec[rng.randrange(DIM)] = bf16(rng.randint(0, 1), 255, rng.randint(0, 127))
        return vec
    if kind == "constant":
        value = bf16(rng.randint(0, 1), rng.randint(100, 150), rng.randint(0, 127))
        return [value] * DIM
    if kind == "peak":
        # every |F| at 65280 with the signs of one Walsh row, so that output j
        # reaches the largest |y| of 128 x 65280
        row = rng.randrange(DIM)
        sign = rng.randint(0, 1)
        exponent = rng.randint(100, 150)
        return [bf16(sign ^ (bin(i & row).count("1") & 1), exponent, 127) for i in range(DIM)]
    centre = rng.randint(110, 140)
    return [bf16(rng.randint(0, 1), centre + rng.randint(-6, 3), rng.randint(0, 127)) for _ in range(DIM)]


KINDS = ["normal"] * 6 + ["wide", "wide", "sparse", "zero", "big", "tiny", "nonfinite", "constant", "peak"]


def small_vector(rng, q):
    # Offsets from the largest exponent stay within 8, so that F and the peak
    # are exact and do not depend on emax. emax then places the scale's
    # leading one at a chosen bit of the FP16 subnormal, or below bit 0 for a
    # scale that rounds to zero.
    offsets = [rng.randint(0, 8) for _ in range(DIM)]
    offsets[rng.randrange(DIM)] = 0
    signs = [rng.randint(0, 1) for _ in range(DIM)]
    fractions = [rng.randint(0, 127) for _ in range(DIM)]

    shape = [bf16(signs[i], 127 - offsets[i], fractions[i]) for i in range(DIM)]
    fixed, _, _ = model.fixed_point(shape)
    peak = max(abs(v) for v in model.wht(fixed))
    position = rng.randint(-2, 9)
    emax = 118 + position - ((peak // q).bit_length() - 1)
    return [bf16(signs[i], emax - offsets[i], fractions[i]) for i in range(DIM)]


def random_step(rng, plain, small=False):
    vectors = []
    for head in range(model.HEADS + 1):
        if small:
            vectors.append(small_vector(rng, model.Q_KEY if head == model.HEADS else model.Q_QUERY))
        else:
            vectors.append(random_vector(rng, "normal" if plain else rng.choice(KINDS)))
    return vectors


def step_beats(vectors):
    beats = []
    for v in range(model.HEADS + 1):
        for b in range(8):
            word = 0
            for i in range(16):
                word |= vectors[v][16 * b + i] << (16 * i)
            beats.append([0, word])
    beats[-1][0] = 1
    return beats


def random_word(rng):
    return rng.getrandbits(256)


# STREAM

def build_stream(rng, steps, errors, plain, small=False):
    beats = []
    for _ in range(steps):
        if errors and rng.random() < 0.25:
            if rng.random() < 0.5:
                # q_tlast on an early beat drops the beats up to it
                count = rng.randint(1, 71)
                bad = step_beats(random_step(rng, plain))[:count]
                bad[-1][0] = 1
                beats.extend(bad)
            else:
                # beat 72 without q_tlast drops up to the next q_tlast
                bad = step_beats(random_step(rng, plain))
                bad[-1][0] = 0
                beats.extend(bad)
                extra = rng.randint(1, 9)
                beats.extend([[int(i == extra - 1), random_word(rng)] for i in range(extra)])
        beats.extend(step_beats(random_step(rng, plain, small)))
    return [tuple(b) for b in beats]


# FILES

def write_hex(path, words, digits):
    with open(path, "w") as f:
        for word in words:
            f.write("%0*x\n" % (digits, word))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=6)
    parser.add_argument("--errors", action="store_true")
    parser.add_argument("--plain", action="store_true", help="normal vectors only")
    parser.add_argument("--small", action="store_true", help="vectors with subnormal or zero FP16 scales")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    stream = build_stream(rng, args.steps, args.errors, args.plain, args.small)
    steps, status = model.parse_queries(stream)

    loads = []
    factors = []
    writeback = []
    subnormal = 0
    zero = 0
    for vectors in steps:
        heads, key, bits = model.quantize_step(vectors)
        status |= bits
        for scale in [head["scale"] for head in heads] + [key["scale"]]:
            subnormal += 0 < scale < 0x400
            zero += scale == 0
        for head in heads:
            codes = head["codes"]
            for j in range(4):
                word = 0
                for i in range(32):
                    word |= (codes[32 * j + i] & 0xFF) << (8 * i)
                loads.append(word)
            factors.append(head["qf"])
        for last, data in model.writeback_beats(key):
            writeback.append((last << 64) | data)

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "q.hex"), [(last << 256) | data for last, data in stream], 65)
    write_hex(os.path.join(args.out, "load.hex"), loads, 64)
    write_hex(os.path.join(args.out, "qf.hex"), factors, 8)
    write_hex(os.path.join(args.out, "kwb.hex"), writeback, 17)
    write_hex(os.path.join(args.out, "meta.hex"), [len(stream), len(steps), status], 8)
    print("%s: %d beats, %d steps, status 0x%02x, %d subnormal and %d zero scales"
          % (args.out, len(stream), len(steps), status, subnormal, zero))


if __name__ == "__main__":
    main()
