import math
import os
import sys

# The model uses integer arithmetic only, so BLAS threads would just load the
# shared machine.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

# SIZES
DIM = 128
HEADS = 8
Q_BEATS = 72
OUT_BEATS = 64
KWB_BEATS = 9
HALF_TOKENS = 128
MAX_TOKENS = 65536

# ARITHMETIC CONSTANTS
SCORE_FACTOR = 0x3A8293EE
Q_QUERY = 127
Q_KEY = 7
ACC_BITS = 46
ACC_FRAC = 24
N_MAX = 16383
N_MIN = -16384
FP16_MAX = 0x7BFF

# STATUS BITS
KV_EMPTY = 1 << 0
KV_MISPLACED_LAST = 1 << 1
KV_FRAMING = 1 << 2
KV_SHORT_HALF = 1 << 3
KV_NONFINITE = 1 << 4
Q_MISPLACED_LAST = 1 << 5
Q_NONFINITE = 1 << 6
SCALE_SAT = 1 << 7

STATUS_NAMES = ["kv_empty", "kv_misplaced_last", "kv_framing", "kv_short_half",
                "kv_nonfinite", "q_misplaced_last", "q_nonfinite", "scale_sat"]


# ROUNDING

def rne_div(num, den):
    """num / den rounded to nearest, ties to even (den > 0, num of any sign)."""
    quotient, remainder = divmod(num, den)
    twice = 2 * remainder
    if twice > den or (twice == den and quotient & 1):
        quotient += 1
    return quotient


def _scaled(num, den, shift):
    if shift >= 0:
        return num << shift, den
    return num, den << -shift


def _round_significand(num, den, exp, bits):
    # num / den x 2^exp (num > 0) as mant x 2^e with mant of exactly `bits` bits
    shift = bits - num.bit_length() + den.bit_length()
    n, d = _scaled(num, den, shift)
    if n >= d << bits:
        shift -= 1
        n, d = _scaled(num, den, shift)
    mant = rne_div(n, d)
    if mant >> bits:
        mant >>= 1
        shift -= 1
    return mant, exp - shift


def _encode_float(sign, num, den, exp, frac_bits):
    # Round first with an unbounded exponent, then saturate or flush. Every
    # zero, including one of negative sign, is returned as +0.
    if num == 0:
        return 0
    mant, e = _round_significand(num, den, exp, frac_bits + 1)
    unbiased = e + frac_bits
    if unbiased > 127:
        field = 254
        mant = (2 << frac_bits) - 1
    elif unbiased < -126:
        return 0
    else:
        field = unbiased + 127
    return (sign << (8 + frac_bits)) | (field << frac_bits) | (mant - (1 << frac_bits))


def fp32_from_ratio(sign, num, den, exp):
    return _encode_float(sign, num, den, exp, 23)


def bf16_from_ratio(sign, num, den, exp):
    return _encode_float(sign, num, den, exp, 7)


def fp16_from_ratio(num, den, exp):
    """Non-negative num / den x 2^exp as an FP16 scale; returns (bits, saturated)."""
    if num == 0:
        return 0, False
    n, d = _scaled(num, den, exp + 14)
    if n < d:
        # below 2^-14: a multiple of 2^-24, which may round up to 0x0400
        return rne_div(*_scaled(num, den, exp + 24)), False
    mant, e = _round_significand(num, den, exp, 11)
    unbiased = e + 10
    if unbiased > 15:
        return FP16_MAX, True
    return ((unbiased + 15) << 10) | (mant - 1024), False


# FP32, FP16 AND BF16 HELPERS

def fp32_parts(bits):
    """(sign, significand, exponent) with value (-1)^sign x significand x 2^exponent."""
    sign = bits >> 31 & 1
    field = bits >> 23 & 0xFF
    if field == 0:
        return sign, 0, 0
    if field == 255:
        raise ValueError("FP32 infinity or NaN: 0x%08X" % bits)
    return sign, (bits & 0x7FFFFF) | 0x800000, field - 150


def fp32_value(bits):
    sign, mant, exp = fp32_parts(bits)
    return (-1.0) ** sign * math.ldexp(mant, exp)


def fp16_value(bits):
    sign = bits >> 15 & 1
    field = bits >> 10 & 0x1F
    frac = bits & 0x3FF
    if field == 31:
        raise ValueError("FP16 infinity or NaN: 0x%04X" % bits)
    if field == 0:
        mag = math.ldexp(frac, -24)
    else:
        mag = math.ldexp(1024 + frac, field - 25)
    return -mag if sign else mag


def bf16_value(bits):
    sign = bits >> 15 & 1
    field = bits >> 7 & 0xFF
    if field == 0 or field == 255:
        return 0.0
    mag = math.ldexp(128 + (bits & 0x7F), field - 134)
    return -mag if sign else mag


def fmul32(a, b):
    sa, ma, ea = fp32_parts(a)
    sb, mb, eb = fp32_parts(b)
    return fp32_from_ratio(sa ^ sb, ma * mb, 1, ea + eb)


def fadd32(a, b):
    sa, ma, ea = fp32_parts(a)
    sb, mb, eb = fp32_parts(b)
    if ma == 0:
        return fp32_from_ratio(sb, mb, 1, eb)
    if mb == 0:
        return fp32_from_ratio(sa, ma, 1, ea)
    base = min(ea, eb)
    total = (-1) ** sa * (ma << (ea - base)) + (-1) ** sb * (mb << (eb - base))
    return fp32_from_ratio(int(total < 0), abs(total), 1, base)


def i2f(value):
    return fp32_from_ratio(int(value < 0), abs(value), 1, 0)


def fill_scale(bits):
    """FP16 scale as the fill port passes it on; returns (bits, nonfinite)."""
    if bits >> 10 & 0x1F == 31:
        return (bits & 0x8000) | FP16_MAX, True
    return bits, False


_H2F = {}


def h2f(bits):
    if bits not in _H2F:
        sign = bits >> 15 & 1
        field = bits >> 10 & 0x1F
        frac = bits & 0x3FF
        if field == 31:
            raise ValueError("FP16 of exponent 31 must be replaced at the fill port")
        if field == 0:
            _H2F[bits] = fp32_from_ratio(sign, frac, 1, -24)
        else:
            _H2F[bits] = fp32_from_ratio(sign, 1024 + frac, 1, field - 25)
    return _H2F[bits]


def vscale_parts(bits):
    """(sv, mv, ev) with |vscale| = mv / 1024 x 2^ev."""
    sign = bits >> 15 & 1
    field = bits >> 10 & 0x1F
    frac = bits & 0x3FF
    if field == 0:
        if frac == 0:
            return sign, 0, -24
        shift = 11 - frac.bit_length()
        return sign, frac << shift, -14 - shift
    return sign, 1024 + frac, field - 15


# WALSH-HADAMARD TRANSFORM

def wht(values):
    y = list(values)
    for stage in range(7):
        span = 1 << stage
        for i in range(DIM):
            if not i & span:
                a = y[i]
                b = y[i | span]
                y[i] = a + b
                y[i | span] = a - b
    return y


# QUANTIZER

def fixed_point(bf16):
    """BF16 vector to the fixed-point integers F; returns (F, emax, nonfinite)."""
    nonfinite = False
    elements = []
    for bits in bf16:
        field = bits >> 7 & 0xFF
        if field == 255:
            nonfinite = True
            field = 0
        elements.append((bits >> 15 & 1, field, 128 + (bits & 0x7F)))
    exponents = [e for _, e, _ in elements if e != 0]
    emax = max(exponents) if exponents else 0
    fixed = []
    for sign, e, m in elements:
        if e == 0:
            fixed.append(0)
            continue
        sh = emax - e
        if sh <= 8:
            mag = m << (8 - sh)
        else:
            mag = rne_div(m, 1 << (sh - 8))
        fixed.append(-mag if sign else mag)
    return fixed, emax, nonfinite


def quantize_status(bf16, q):
    """quantize() plus the STATUS bits that the vector sets."""
    status = 0
    fixed, emax, nonfinite = fixed_point(bf16)
    if nonfinite:
        status |= Q_NONFINITE
    y = wht(fixed)

    peak = max(abs(v) for v in y)
    if peak == 0:
        return [0] * DIM, 0, (0 if q == Q_QUERY else None), status
    shift = 23 - peak.bit_length()
    peak_high = (peak << shift) >> 7
    recip = (1 << 32) // peak_high

    codes = []
    for v in y:
        high = (v << shift) >> 7
        code = rne_div(high * q * recip, 1 << 32)
        codes.append(max(-q, min(q, code)))

    scale, saturated = fp16_from_ratio(peak, q, emax - 142)
    if saturated:
        status |= SCALE_SAT
    qf = fmul32(h2f(scale), SCORE_FACTOR) if q == Q_QUERY else None
    return codes, scale, qf, status


def quantize(bf16, q):
    """Codes, FP16 scale bits and FP32 score factor bits (None for the key, q = 7)."""
    codes, scale, qf, _ = quantize_status(bf16, q)
    return codes, scale, qf


# EXPONENT TABLE

def _table_entry(k):
    # round(2^(16 + k/64)) checked exactly: (2t - 1)^64 <= 2^(1088 + k) < (2t + 1)^64
    t = int(round(2.0 ** (16 + k / 64)))
    target = 1 << (1088 + k)
    while (2 * t - 1) ** 64 > target:
        t -= 1
    while (2 * t + 1) ** 64 <= target:
        t += 1
    return t


EXP_TABLE = [_table_entry(k) for k in range(65)]


def exp_approx(f16):
    k = f16 >> 10
    r = f16 & 0x3FF
    return EXP_TABLE[k] + (((EXP_TABLE[k + 1] - EXP_TABLE[k]) * r) >> 10)


def split_score(bits):
    """Score s as (n, f16) after the range limit."""
    sign, mant, exp = fp32_parts(bits)
    value = -mant if sign else mant
    if exp >= 0:
        n0 = value << exp
        frac16 = 0
    else:
        n0 = value >> -exp
        rest = value - (n0 << -exp)
        frac16 = (rest << 16) >> -exp
    if n0 > N_MAX:
        return N_MAX, 0
    if n0 < N_MIN:
        return N_MIN, 0
    return n0, frac16


def _pow2_fp32(mant, exp):
    if exp + mant.bit_length() - 1 < -126:
        return 0
    return fp32_from_ratio(0, mant, 1, exp)


# TILE

def _signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def tile_trace(q_codes, qf_bits, k_codes, k_scales, v_codes, v_scales, acc_bits=ACC_BITS):
    """Per-token intermediate values of one tile and its 130 result words."""
    q = np.asarray(q_codes, dtype=np.int64)
    keys = np.asarray(k_codes, dtype=np.int64).reshape(-1, DIM)
    values = np.asarray(v_codes, dtype=np.int64).reshape(-1, DIM)
    tokens = keys.shape[0]
    if tokens < 1 or tokens > MAX_TOKENS:
        raise ValueError("step length %d out of range" % tokens)
    dots = keys @ q

    # A narrower accumulator keeps the integer bits and loses fraction bits.
    dropped = ACC_BITS - acc_bits

    trace = []
    weights = np.zeros(tokens, dtype=np.int64)
    rises = np.zeros(tokens, dtype=np.int64)

    # SCORE, SOFTMAX AND WEIGHTS
    for t in range(tokens):
        kscale = fill_scale(k_scales[t])[0]
        vscale = fill_scale(v_scales[t])[0]
        score = fmul32(fmul32(i2f(int(dots[t])), qf_bits), h2f(kscale))
        n, frac16 = split_score(score)
        e = exp_approx(frac16)

        if t == 0:
            m = n
            d = 0
        else:
            d = max(0, n - m)
            m += d
        p = _pow2_fp32(e, n - m - 16)
        if t == 0:
            total = p
        else:
            sign, mant, exp = fp32_parts(total)
            total = fadd32(_pow2_fp32(mant, exp - d), p)

        sv, mv, ev = vscale_parts(vscale)
        x = n + ev
        if t == 0:
            acc_max = x
            rise = 0
        else:
            rise = max(0, x - acc_max)
            acc_max += rise
        delta = acc_max - x
        weight = rne_div(e * mv, 1 << (2 + delta + dropped))
        if sv:
            weight = -weight

        weights[t] = weight
        rises[t] = rise
        trace.append(dict(dot=int(dots[t]), score=score, n=n, f16=frac16, e=e, m=m, d=d,
                          p=p, s=total, x=x, acc_max=acc_max, rise=rise, weight=weight))

    # ACCUMULATORS
    # Tokens between two rises of M are summed in one integer product, which is
    # exact because every partial sum stays inside the 46-bit range.
    acc = np.zeros(DIM, dtype=np.int64)
    starts = [0] + [t for t in range(1, tokens) if rises[t] > 0] + [tokens]
    for first, end in zip(starts[:-1], starts[1:]):
        if first > 0:
            acc >>= min(int(rises[first]), 63)
        acc += weights[first:end] @ values[first:end]
    limit = 1 << (acc_bits - 1)
    acc = ((acc + limit) & (2 * limit - 1)) - limit

    header = ((acc_max & 0xFFFF) << 16) | (m & 0xFFFF)
    results = [total, header] + [i2f(int(a) << dropped) for a in acc]
    return results, trace


def tile_results(q_codes, qf_bits, k_codes, k_scales, v_codes, v_scales, acc_bits=ACC_BITS):
    """The 130 result words of one tile: S, {M, m}, then 128 accumulators as FP32."""
    return tile_trace(q_codes, qf_bits, k_codes, k_scales, v_codes, v_scales, acc_bits)[0]


# NORMALIZER

def normalize(results):
    """128 BF16 outputs of one head from its 130 result words."""
    _, sm, s_exp = fp32_parts(results[0])
    if sm == 0:
        raise ValueError("softmax sum is zero")
    se = s_exp + 23
    recip = (1 << 32) // (sm >> 8)
    acc_max = _signed16(results[1] >> 16)
    m = _signed16(results[1] & 0xFFFF)

    out = []
    for word in results[2:2 + DIM]:
        sign, am, a_exp = fp32_parts(word)
        if am == 0:
            out.append(0)
            continue
        ae = a_exp + 23
        aq = rne_div(am, 256)
        if aq == 1 << 16:
            aq = 1 << 15
            ae += 1
        out.append(bf16_from_ratio(sign, aq * recip, 1, ae - se + acc_max - m - 56))
    return out


# STREAM PARSING

def nibbles_to_codes(data):
    raw = np.frombuffer(int(data).to_bytes(64, "little"), dtype=np.uint8)
    codes = np.empty(DIM, dtype=np.int64)
    codes[0::2] = raw & 0xF
    codes[1::2] = raw >> 4
    return (codes ^ 8) - 8


def codes_to_nibbles(codes, width=DIM):
    word = 0
    for i, code in enumerate(codes[:width]):
        word |= (int(code) & 0xF) << (4 * i)
    return word


def parse_queries(q_beats):
    """Accepted query steps as lists of nine BF16 vectors, and the STATUS bits."""
    steps = []
    status = 0
    beats = []
    discarding = False
    for last, data in q_beats:
        if discarding:
            discarding = not last
            continue
        beats.append(data)
        if len(beats) == Q_BEATS and last:
            vectors = []
            for v in range(HEADS + 1):
                elements = []
                for j in range(8):
                    word = beats[8 * v + j]
                    elements.extend(word >> (16 * i) & 0xFFFF for i in range(16))
                vectors.append(elements)
            steps.append(vectors)
            beats = []
        elif last or len(beats) == Q_BEATS:
            status |= Q_MISPLACED_LAST
            discarding = not last
            beats = []
    return steps, status


def parse_kv(kv_beats):
    """Complete KV steps as dicts of code arrays and scale lists, and the STATUS bits."""
    steps = []
    status = 0
    step_halves = []
    half_k = []
    half_v = []
    discarding = False
    for last, user, data in kv_beats:
        if discarding:
            discarding = not last
            continue
        is_v = user >> 16 & 1
        error = 0
        if not is_v:
            if half_v or len(half_k) == HALF_TOKENS:
                error |= KV_FRAMING
            if last:
                error |= KV_MISPLACED_LAST
        elif not half_k:
            error |= KV_EMPTY
        else:
            count = len(half_v) + 1
            if last and count != len(half_k):
                error |= KV_MISPLACED_LAST
            elif count == len(half_k) and not last:
                error |= KV_FRAMING

        if error:
            status |= error
            half_k = []
            half_v = []
            discarding = not last
            continue

        scale, nonfinite = fill_scale(user & 0xFFFF)
        if nonfinite:
            status |= KV_NONFINITE
        (half_v if is_v else half_k).append((data, scale))
        if not last:
            continue

        end = user >> 17 & 1
        if len(half_k) < HALF_TOKENS and not end:
            status |= KV_SHORT_HALF
            end = 1
        step_halves.append((half_k, half_v))
        half_k = []
        half_v = []
        if end:
            keys = [entry for k, _ in step_halves for entry in k]
            values = [entry for _, v in step_halves for entry in v]
            steps.append(dict(
                k_codes=np.array([nibbles_to_codes(d) for d, _ in keys]),
                k_scales=[s for _, s in keys],
                v_codes=np.array([nibbles_to_codes(d) for d, _ in values]),
                v_scales=[s for _, s in values]))
            step_halves = []
    return steps, status


# BLOCK

def quantize_step(vectors):
    """Quantized heads and key of one query step, and the STATUS bits."""
    status = 0
    heads = []
    for h in range(HEADS):
        codes, scale, qf, bits = quantize_status(vectors[h], Q_QUERY)
        heads.append(dict(codes=codes, scale=scale, qf=qf))
        status |= bits
    codes, scale, _, bits = quantize_status(vectors[HEADS], Q_KEY)
    key = dict(codes=codes, scale=scale)
    return heads, key, status | bits


def step_outputs(heads, kv, acc_bits=ACC_BITS):
    """BF16 outputs of the eight heads for one step."""
    outputs = []
    for head in heads:
        results = tile_results(head["codes"], head["qf"], kv["k_codes"], kv["k_scales"],
                               kv["v_codes"], kv["v_scales"], acc_bits)
        outputs.append(normalize(results))
    return outputs


def output_beats(outputs):
    beats = []
    for k in range(OUT_BEATS):
        word = 0
        for h in range(HEADS):
            for j in range(2):
                word |= outputs[h][2 * k + j] << (16 * (2 * h + j))
        beats.append((int(k == OUT_BEATS - 1), word))
    return beats


def writeback_beats(key):
    beats = []
    for b in range(8):
        beats.append((0, codes_to_nibbles(key["codes"][16 * b:16 * b + 16], 16)))
    beats.append((1, key["scale"]))
    return beats


def block_steps(q_beats, kv_beats):
    """Steps that the block computes, each with its quantized queries and KV."""
    q_steps, status = parse_queries(q_beats)
    kv_steps, kv_status = parse_kv(kv_beats)
    status |= kv_status
    steps = []
    for index, vectors in enumerate(q_steps):
        heads, key, bits = quantize_step(vectors)
        status |= bits
        kv = kv_steps[index] if index < len(kv_steps) else None
        steps.append(dict(heads=heads, key=key, kv=kv))
    return steps, status


def run_streams(q_beats, kv_beats, acc_bits=ACC_BITS):
    """Expected (out_beats, kwb_beats, status) for the given input streams."""
    steps, status = block_steps(q_beats, kv_beats)
    out_beats = []
    kwb_beats = []
    for step in steps:
        kwb_beats.extend(writeback_beats(step["key"]))
        if step["kv"] is not None:
            out_beats.extend(output_beats(step_outputs(step["heads"], step["kv"], acc_bits)))
    return out_beats, kwb_beats, status


# SELF-TEST

def _bf16(value):
    sign = int(value < 0)
    num, den = abs(value).as_integer_ratio()
    return bf16_from_ratio(sign, num, den, 0)


def _fp32(value):
    num, den = abs(value).as_integer_ratio()
    return fp32_from_ratio(int(value < 0), num, den, 0)


def self_test():
    checks = []

    def expect(name, got, want):
        checks.append((name, got == want))
        if got != want:
            print("FAIL %s: got %r, expected %r" % (name, got, want))

    # transform
    unit = [0] * DIM
    unit[0] = 1
    expect("wht e0", wht(unit), [1] * DIM)
    unit = [0] * DIM
    unit[5] = 3
    expect("wht e5", wht(unit), [3 * (-1) ** bin(5 & j).count("1") for j in range(DIM)])
    twice = wht(wht(list(range(-64, 64))))
    expect("wht twice", twice, [128 * v for v in range(-64, 64)])

    # quantizer on a constant vector of 1.0: y0 = 2^22, scales 128/127 and 128/7
    ones = [0x3F80] * DIM
    codes, scale, qf = quantize(ones, Q_QUERY)
    expect("query codes", codes, [127] + [0] * 127)
    expect("query scale", scale, 0x3C08)
    expect("query factor", qf, 0x3A839916)
    codes, scale, qf = quantize(ones, Q_KEY)
    expect("key codes", codes, [7] + [0] * 127)
    expect("key scale", scale, 0x4C92)
    expect("key factor", qf, None)
    expect("zero vector", quantize([0x8000] * DIM, Q_QUERY), ([0] * DIM, 0, 0))
    _, _, _, bits = quantize_status([0x7F7F] + [0x3F80] * 127, Q_QUERY)
    expect("saturated scale", bits, SCALE_SAT)
    _, _, _, bits = quantize_status([0x7FC0] + [0x3F80] * 127, Q_QUERY)
    expect("non-finite element", bits, Q_NONFINITE)

    # FP16 scale rounding
    expect("fp16 smallest subnormal", fp16_from_ratio(1, 1, -24), (0x0001, False))
    expect("fp16 half subnormal tie", fp16_from_ratio(1, 1, -25), (0x0000, False))
    expect("fp16 rounds to normal", fp16_from_ratio(2047, 1, -25), (0x0400, False))
    expect("fp16 max", fp16_from_ratio(65519, 1, 0), (0x7BFF, False))
    expect("fp16 saturates", fp16_from_ratio(65520, 1, 0), (0x7BFF, True))

    # FP32 rounding, saturation and flush
    expect("fmul32 tie up", fmul32(i2f((1 << 23) + 1), i2f(3)), i2f(25165828))
    expect("fmul32 tie down", fmul32(i2f((1 << 23) + 3), i2f(3)), i2f(25165832))
    expect("fmul32 tie even", fmul32(0x3F800800, 0x3F800800), 0x3F801000)
    expect("fadd32 saturates", fadd32(0x7F7FFFFF, 0x73000000), 0x7F7FFFFF)
    expect("fadd32 below tie", fadd32(0x7F7FFFFF, 0x72FFFFFF), 0x7F7FFFFF)
    expect("fmul32 flush", fmul32(_fp32(-2.0 ** -100), _fp32(2.0 ** -30)), 0)
    expect("fmul32 rounds into normal", fmul32(0x3F7FFFFF, 0x00800001), 0x00800000)
    expect("fadd32 cancels to +0", fadd32(0xBF800000, 0x3F800000), 0)
    expect("h2f subnormal", h2f(0x0001), _fp32(2.0 ** -24))
    expect("fill port non-finite", fill_scale(0xFC00), (0xFBFF, True))
    expect("vscale smallest", vscale_parts(0x0001), (0, 1024, -24))
    expect("vscale zero", vscale_parts(0x0000), (0, 0, -24))

    # exponent table
    expect("table ends", (EXP_TABLE[0], EXP_TABLE[64]), (65536, 131072))
    expect("table middle", EXP_TABLE[32], 92682)
    expect("E at 0", exp_approx(0), 65536)
    expect("E at top", exp_approx(0xFFFF),
           EXP_TABLE[63] + ((EXP_TABLE[64] - EXP_TABLE[63]) * 1023 >> 10))
    expect("score split", split_score(_fp32(-1.25)), (-2, 0xC000))
    expect("score clamp", split_score(_fp32(20000.5)), (N_MAX, 0))

    # one token with D = 0 and V scale 1.0 returns its own codes
    values = list(range(-8, 8)) * 8
    results = tile_results([0] * DIM, 0x3A839916, [[1] * DIM], [0x3C00], [values], [0x3C00])
    expect("single token header", results[:2], [0x3F800000, 0])
    expect("single token output", normalize(results), [_bf16(float(v)) for v in values])

    # two tokens with equal weights average their values
    results = tile_results([0] * DIM, 0, [[0] * DIM] * 2, [0, 0],
                           [[2] * DIM, [-1] * DIM], [0x3C00, 0x4000])
    expect("two token average", normalize(results), [0] * DIM)

    passed = sum(ok for _, ok in checks)
    print("%d of %d self-test checks passed" % (passed, len(checks)))
    return passed == len(checks)


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
