import argparse
import math
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import attn_model as am
import numpy as np

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
BOUND = 2.0 ** -6
SOFTMAX_FACTOR = math.log2(math.e) / (128 * math.sqrt(128))


# DOUBLE-PRECISION REFERENCE

def scale_values(bits_list):
    return np.array([am.fp16_value(am.fill_scale(b)[0]) for b in bits_list])


def reference(q_codes, factor, k_codes, k_scales, v_codes, v_scales):
    """Float64 softmax output, the step's largest |vscale x v| and its largest weighted term."""
    keys = np.asarray(k_codes, dtype=np.float64)
    values = np.asarray(v_codes, dtype=np.float64)
    kscale = scale_values(k_scales)
    vscale = scale_values(v_scales)
    scores = (keys @ np.asarray(q_codes, dtype=np.float64)) * factor * kscale
    weights = np.exp2(scores - scores.max())
    weights /= weights.sum()
    terms = vscale[:, None] * values
    output = weights @ terms
    largest = np.abs(terms).max()
    weighted = (weights * np.abs(terms).max(axis=1)).max()
    return output, largest, weighted


def error_of(model_bf16, output):
    model = np.array([am.bf16_value(b) for b in model_bf16])
    return np.abs(model - output).max()


class Report:
    def __init__(self):
        self.failures = 0
        self.lines = 0
        self.limits = 0

    def line(self, label, error, largest, limit_of=None, note="", outside=False):
        fraction = error / largest if largest > 0 else (0.0 if error == 0 else math.inf)
        reference_size = largest if limit_of is None else limit_of
        failed = error > 0 and error >= BOUND * reference_size

        # Inputs outside the bound's stated conditions are printed as limits, not judged.
        if outside:
            self.limits += 1
            verdict = "LIMIT"
        else:
            self.failures += failed
            self.lines += 1
            verdict = "FAIL" if failed else "ok"
        print("%-5s %-34s error %.3e = 2^%6.2f of max |vscale x v| %s"
              % (verdict, label, error, math.log2(fraction) if fraction > 0
                 else -math.inf, note))


# CASES

def read_hex(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    return words


def check_case(folder, acc_bits, report):
    q_beats = [(w >> 256 & 1, w & ((1 << 256) - 1)) for w in read_hex(folder / "q.hex")]
    kv_beats = [(w >> 530 & 1, w >> 512 & 0x3FFFF, w & ((1 << 512) - 1))
                for w in read_hex(folder / "kv.hex")]
    expected = read_hex(folder / "out.hex")
    steps, _ = am.block_steps(q_beats, kv_beats)
    scored = [step for step in steps if step["kv"] is not None]

    for index, step in enumerate(scored):
        kv = step["kv"]
        outputs = am.step_outputs(step["heads"], kv, acc_bits)
        if acc_bits == am.ACC_BITS:
            beats = am.output_beats(outputs)
            words = [(last << 256) | data for last, data in beats]
            if words != expected[am.OUT_BEATS * index:am.OUT_BEATS * (index + 1)]:
                report.failures += 1
                report.lines += 1
                print("FAIL %s step %d: out.hex differs from the model" % (folder.name, index))

        worst = None
        for h, head in enumerate(step["heads"]):
            factor = am.fp16_value(head["scale"]) * SOFTMAX_FACTOR
            output, largest, _ = reference(head["codes"], factor, kv["k_codes"], kv["k_scales"],
                                           kv["v_codes"], kv["v_scales"])
            error = error_of(outputs[h], output)
            fraction = error / largest if largest > 0 else (math.inf if error else 0.0)
            if worst is None or fraction > worst[0]:
                worst = (fraction, error, largest, h)
        _, error, largest, head = worst
        note = "head %d, L = %d" % (head, len(kv["k_scales"]))
        clamped = clamped_tokens(step["heads"][head], kv)
        if clamped:
            note += ", %d scores clamped" % clamped
        report.line("%s step %d" % (folder.name, index), error, largest, note=note)


def clamped_tokens(head, kv):
    count = 0
    dots = np.asarray(kv["k_codes"], dtype=np.int64) @ np.asarray(head["codes"], dtype=np.int64)
    for dot, scale in zip(dots, kv["k_scales"]):
        score = am.fmul32(am.fmul32(am.i2f(int(dot)), head["qf"]), am.h2f(am.fill_scale(scale)[0]))
        _, mant, exp = am.fp32_parts(score)
        if mant and exp + mant.bit_length() > 14:
            count += 1
    return count


# PROBES

def probe(report, label, q_codes, qf, k_codes, k_scales, v_codes, v_scales, acc_bits,
          weighted_bound=False, outside=False):
    results = am.tile_results(q_codes, qf, k_codes, k_scales, v_codes, v_scales, acc_bits)
    model = am.normalize(results)
    output, largest, weighted = reference(q_codes, am.fp32_value(qf), k_codes, k_scales,
                                          v_codes, v_scales)
    error = error_of(model, output)
    note = "L = %d" % len(k_scales)
    if weighted_bound:
        note += ", 2^%.2f of the largest weighted term" % math.log2(max(error, 1e-300) / weighted)
    report.line(label, error, largest, weighted if weighted_bound else None, note, outside)


def long_steps(report, acc_bits):
    # With q = 64 on dimension 0 only and a score factor of 2^-6, the score is
    # k_0 x kscale, so the weights are set exactly by the key codes and scales.
    rng = np.random.default_rng(2001)
    tokens = am.MAX_TOKENS
    q_codes = [64] + [0] * (am.DIM - 1)
    qf = am.fp32_from_ratio(0, 1, 1, -6)

    keys = np.zeros((tokens, am.DIM), dtype=np.int64)
    keys[:, 0] = 1
    dominant = tokens // 2
    keys[dominant, 0] = 7
    k_scales = [0x3C00] * tokens
    k_scales[dominant] = 0x4000
    values = np.full((tokens, am.DIM), 7, dtype=np.int64)
    v_scales = [0x3C00] * tokens
    start = time.time()
    probe(report, "65,536 tokens, v = 7", q_codes, qf, keys, k_scales, values, v_scales,
          acc_bits)

    # K scales in [1, 1.1) put the other tokens at 2^-13 to 2^-12.9 of the dominant one
    dominant = int(rng.integers(tokens))
    keys[:, 0] = 1
    keys[dominant, 0] = 7
    k_scales = [int(b) for b in rng.integers(0x3C00, 0x3C66, tokens)]
    k_scales[dominant] = 0x4000
    values = rng.integers(-8, 8, (tokens, am.DIM))
    v_scales = [0x3C00] * tokens
    probe(report, "65,536 tokens, random v", q_codes, qf, keys, k_scales, values, v_scales,
          acc_bits)
    print("     (long steps took %.1f s)" % (time.time() - start))


def scale_hazard(report, acc_bits):
    # Token 0 has V scale 65504 and a weight 2^-gap below token 1, whose V scale is 2^-10.
    rng = np.random.default_rng(2002)
    q_codes = [64] + [0] * (am.DIM - 1)
    qf = am.fp32_from_ratio(0, 1, 1, -6)
    for gap in (10, 20, 26, 30, 40, 60):
        keys = np.zeros((2, am.DIM), dtype=np.int64)
        keys[0, 0] = 1
        keys[1, 0] = 1
        k_scales = [fp16_bits(1.0), fp16_bits(1.0 + gap)]
        values = rng.integers(-7, 8, (2, am.DIM))
        values[:, 0] = 7
        probe(report, "V scale hazard, gap %d" % gap, q_codes, qf, keys, k_scales, values,
              [am.FP16_MAX, 0x1400], acc_bits, weighted_bound=True)

    # a large V scale with all-zero codes still sets M
    keys = np.zeros((2, am.DIM), dtype=np.int64)
    keys[:, 0] = 1
    values = np.zeros((2, am.DIM), dtype=np.int64)
    values[1] = rng.integers(-7, 8, am.DIM)
    values[1, 0] = 7
    probe(report, "zero codes under V scale 65504", q_codes, qf, keys,
          [fp16_bits(13.0), fp16_bits(16.0)], values, [am.FP16_MAX, 0x0400], acc_bits,
          outside=True)


def score_clamp(report, acc_bits):
    # Two scores above 16383 both get n = 16383 and f16 = 0, so they share the
    # weight that the larger one should carry alone.
    q_codes = [64] + [0] * (am.DIM - 1)
    qf = am.fp32_from_ratio(0, 1, 1, -6)
    keys = np.zeros((2, am.DIM), dtype=np.int64)
    keys[:, 0] = 1
    values = np.stack([np.full(am.DIM, -7), np.full(am.DIM, 7)])
    probe(report, "two scores above 16383", q_codes, qf, keys,
          [fp16_bits(20000.0), fp16_bits(30000.0)], values, [0x3C00, 0x3C00], acc_bits,
          outside=True)


def fp16_bits(value):
    num, den = value.as_integer_ratio()
    return am.fp16_from_ratio(num, den, 0)[0]


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*",
                        help="case folders, or 'long', 'hazard' and 'clamp' for the built-in steps")
    parser.add_argument("--cases", type=Path, default=CASES_DIR)
    parser.add_argument("--acc-bits", type=int, default=am.ACC_BITS,
                        help="accumulator width; below 46 the lowest fraction bits are dropped")
    args = parser.parse_args()

    names = args.names or sorted(str(p.parent.relative_to(args.cases))
                                 for p in args.cases.rglob("q.hex")) + ["long", "hazard", "clamp"]
    report = Report()
    for name in names:
        if name == "long":
            long_steps(report, args.acc_bits)
        elif name == "hazard":
            scale_hazard(report, args.acc_bits)
        elif name == "clamp":
            score_clamp(report, args.acc_bits)
        else:
            check_case(args.cases / name, args.acc_bits, report)

    print("%d of %d checks passed (accumulators of %d bits); %d limit examples outside the bound's conditions"
          % (report.lines - report.failures, report.lines, args.acc_bits, report.limits))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
