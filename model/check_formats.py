#!/usr/bin/env python3
# Ulva-TKA number format check

import math
import os
import random
import struct
import sys
from decimal import Decimal, getcontext
from fractions import Fraction

import numpy as np

# Keep compiled files out of the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tka_model as model

SEED = 20261223

# Largest error of the exponential over every argument, rounded up
EXP_BOUND = 7.6e-6

passed = 0
failed = 0


def report(section, cases, errors, failures=None):
    global passed, failed
    if failures is None:
        failures = len(errors)
    passed += cases - failures
    failed += failures
    for text in errors[:5]:
        print("  FAIL %s: %s" % (section, text))
    print("%-28s %7d cases, %d failed" % (section, cases, failures), flush=True)


# Reference formulas

def fp8_reference(code):
    sign = -1 if code & 0x80 else 1
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 15 and mantissa == 7:
        return None
    if exponent == 0:
        return Fraction(sign * mantissa, 8) * Fraction(1, 64)
    return sign * (1 + Fraction(mantissa, 8)) * Fraction(2) ** (exponent - 7)


def fp32_reference(value):
    # The value is exact in binary64 (fewer than 53 significant bits), so the
    # single conversion to binary32 done by struct is the one RNE rounding.
    return struct.unpack(">I", struct.pack(">f", float(value)))[0]


def float_reference(value, man_bits, exp_bits):
    # Pick the nearer of the two neighbouring floats in exact rational
    # arithmetic, the one with the even significand on a tie.
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    ulp = Fraction(2) ** (exponent - man_bits)
    low = math.floor(magnitude / ulp)
    below = magnitude - low * ulp
    above = (low + 1) * ulp - magnitude
    if below < above or (below == above and low % 2 == 0):
        significand = low
    else:
        significand = low + 1
    if significand == 1 << (man_bits + 1):
        significand >>= 1
        exponent += 1
    bias = (1 << (exp_bits - 1)) - 1
    return (sign << (man_bits + exp_bits)) | ((exponent + bias) << man_bits) | (significand - (1 << man_bits))


# Vector form of the exponential, for a bit-exact comparison
getcontext().prec = 40
EXP_TABLE = [int(Decimal(2) ** (Decimal(23) - Decimal(index) / 32) + Decimal("0.5")) for index in range(32)]
EXP_VECTOR_TABLE = np.array(EXP_TABLE, np.int64)


def exp_vector(dq):
    t = (dq * 1512775) >> 20
    n = t >> 18
    i = (t & 0x3FFFF) >> 13
    r = t & 0x1FFF
    p = (1 << 36) - 181704 * r + ((62974 * r * r) >> 18)
    value = (EXP_VECTOR_TABLE[i] * p) >> 36
    return np.where(n >= 24, 0, value >> np.minimum(n, 23))


def int4(word, channel):
    nibble = (word >> (4 * channel)) & 0xF
    return (nibble ^ 8) - 8


def random_fixed(rng, width):
    bits = rng.randint(1, width - 1)
    value = rng.getrandbits(bits) | (1 << (bits - 1))
    return -value if rng.random() < 0.5 else value


def tie_fixed(rng, width, man_bits):
    # Significand, then a set rounding bit and zeros below it
    extra = rng.randint(1, width - man_bits - 2)
    significand = rng.getrandbits(man_bits) | (1 << man_bits)
    value = ((significand << 1) | 1) << (extra - 1)
    return -value if rng.random() < 0.5 else value


def random_byte(rng):
    code = rng.getrandbits(8)
    return code if code & 0x7F != 0x7F else code ^ 0x01


rng = random.Random(SEED)

# FP8 E4M3 decode
errors = []
for code in range(256):
    is_nan, value = model.decode_fp8(code)
    expected = fp8_reference(code)
    if expected is None:
        if not is_nan:
            errors.append("code 0x%02X should be NaN" % code)
    elif is_nan or Fraction(value, 512) != expected:
        errors.append("code 0x%02X gives %r, expected %s" % (code, (is_nan, value), expected))
report("fp8 decode", 256, errors)

# FP32 rounding of QK sums
errors = []
cases = [random_fixed(rng, 44) for _ in range(4000)]
cases += [tie_fixed(rng, 44, 23) for _ in range(1000)]
cases += [1, -1, (1 << 43) - 1, -(1 << 43) + 1, (1 << 24) + 1, (1 << 25) + 2, (1 << 25) + 6]
for acc in cases:
    got = model.fp32_round(acc, 21)
    expected = fp32_reference(Fraction(acc, 1 << 21))
    if got != expected:
        errors.append("acc %d gives 0x%08X, expected 0x%08X" % (acc, got, expected))
report("fp32 rounding", len(cases), errors)

# QK scores end to end
errors = []
cases = 2000
for case in range(cases):
    q_bytes = bytes(random_byte(rng) for _ in range(64))
    k_bytes = bytes(random_byte(rng) for _ in range(64))
    if case % 100 == 1:
        k_bytes = bytes(64)
    if case % 100 == 2:
        k_bytes = k_bytes[:9] + bytes([rng.choice((0x7F, 0xFF))]) + k_bytes[10:]
    values = [(fp8_reference(a), fp8_reference(b)) for a, b in zip(q_bytes, k_bytes)]
    if any(a is None or b is None for a, b in values):
        expected = 0x7FC00000
    else:
        expected = fp32_reference(sum(a * b for a, b in values) / 8)
    got = model.qk_score(q_bytes, k_bytes)
    if got != expected:
        errors.append("case %d gives 0x%08X, expected 0x%08X" % (case, got, expected))
report("qk score", cases, errors)

# BF16 rounding of PV sums
errors = []
cases = [random_fixed(rng, 38) for _ in range(4000)]
cases += [tie_fixed(rng, 38, 7) for _ in range(1000)]
cases += [1, -1, (1 << 37) - 1, -(1 << 37), 0x1FF, 0x181, 0x180, 0x17F]
for acc in cases:
    got = model.bf16_round(acc, 24)
    expected = float_reference(Fraction(acc, 1 << 24), 7, 8)
    if got != expected:
        errors.append("acc %d gives 0x%04X, expected 0x%04X" % (acc, got, expected))
report("bf16 rounding", len(cases), errors)

# PV outputs end to end
errors = []
cases = 200
for case in range(cases):
    weights = [rng.randint(0, 1 << 15) for _ in range(16)]
    rows = [bytes(random_byte(rng) for _ in range(64)) for _ in range(16)]
    nan_dim = rng.randrange(64)
    if case % 10 == 3:
        rows[5] = rows[5][:nan_dim] + b"\xff" + rows[5][nan_dim + 1:]
    got = model.pv(weights, rows, False)
    for dim in range(64):
        values = [fp8_reference(row[dim]) for row in rows]
        if any(value is None for value in values):
            expected = 0x7FC0
        else:
            expected = float_reference(sum(Fraction(w, 1 << 15) * value for w, value in zip(weights, values)), 7, 8)
        if got[dim] != expected:
            errors.append("case %d dim %d gives 0x%04X, expected 0x%04X" % (case, dim, got[dim], expected))
    if model.pv(weights, rows, True) != [0x7FC0] * 64:
        errors.append("case %d with a NaN head" % case)
report("pv outputs", cases, errors)

# UQ1.15 weight rounding
errors = []
cases = []
for _ in range(4000):
    total = rng.randint(1 << 23, 1 << 27)
    cases.append((rng.randint(0, 1 << 23), total))
for _ in range(1000):
    # Make exp * 2^15 / S end in exactly one half
    scale = rng.randint(128, 2048)
    total = scale << 16
    quotient = rng.randint(0, (min(1 << 23, total) // scale - 1) // 2)
    cases.append((scale * (2 * quotient + 1), total))
for exp_value, total in cases:
    got = model.weight_round(exp_value, total)
    expected = round(Fraction(exp_value << 15, total))
    if got != expected:
        errors.append("%d / %d gives %d, expected %d" % (exp_value, total, got, expected))
report("weight rounding", len(cases), errors)

# Exponential table
errors = []
for index in range(32):
    if model.EXP_TABLE[index] != EXP_TABLE[index]:
        errors.append("T[%d] is 0x%06X, expected 0x%06X" % (index, model.EXP_TABLE[index], EXP_TABLE[index]))
report("exponential table", 32, errors)

# Exponential against exp(-d), random arguments
errors = []
cases = 300000
worst = 0.0
for _ in range(cases):
    distance = rng.getrandbits(26)
    error = abs(model.exp_fixed(distance) / (1 << 23) - math.exp(-distance / (1 << 21)))
    worst = max(worst, error)
    if error > EXP_BOUND:
        errors.append("d = %d * 2^-21 is off by %.3g" % (distance, error))
for distance, expected in ((0, 1 << 23), (32 << 21, 0), ((32 << 21) + 12345, 0)):
    if model.exp_fixed(distance) != expected:
        errors.append("d = %d * 2^-21 gives 0x%X" % (distance, model.exp_fixed(distance)))
report("exponential, random", cases + 3, errors)
print("  largest error %.4g" % worst)

# Exponential against exp(-d), every argument
# The exponential depends on d only through dq = floor(d * 2^18), and exp(-d)
# falls with d, so the error over each run of eight arguments is largest at
# one of its ends. Check both ends against each other and against the vector
# form, and measure the error there.
errors = []
failures = 0
worst = 0.0
worst_distance = 0
step = 1 << 19
for start in range(0, 32 << 18, step):
    dq = np.arange(start, start + step, dtype=np.int64)
    first = np.fromiter(map(model.exp_fixed, range(start << 3, (start + step) << 3, 8)), np.int64, step)
    last = np.fromiter(map(model.exp_fixed, range((start << 3) + 7, (start + step) << 3, 8)), np.int64, step)
    bad = (first != last) | (first != exp_vector(dq))
    approximation = first / float(1 << 23)
    for low in (0, 7):
        error = np.abs(approximation - np.exp(-(dq * 8 + low) / float(1 << 21)))
        index = int(np.argmax(error))
        if error[index] > worst:
            worst = float(error[index])
            worst_distance = (start + index) * 8 + low
        bad |= error > EXP_BOUND
    failures += int(bad.sum())
    for index in np.nonzero(bad)[0][:5]:
        errors.append("dq %d gives 0x%X and 0x%X, vector form 0x%X"
                      % (start + index, first[index], last[index], exp_vector(dq[index:index + 1])[0]))
report("exponential, every dq", 32 << 18, errors, failures)
print("  largest error %.4g at d = %d * 2^-21" % (worst, worst_distance))

# FP32 conversion of the head sum
errors = []
cases = [rng.randint(1 << 23, 1 << 27) for _ in range(3000)]
cases += [((rng.getrandbits(23) | (1 << 23)) << 3) | 4 for _ in range(500)]
cases += [((rng.getrandbits(23) | (1 << 23)) << 1) | 1 for _ in range(500)]
for total in cases:
    got = model.fp32_round(total, 23)
    expected = fp32_reference(Fraction(total, 1 << 23))
    if got != expected:
        errors.append("S = %d gives 0x%08X, expected 0x%08X" % (total, got, expected))
report("head sum conversion", len(cases), errors)

# Softmax end to end
errors = []
cases = 1000
for case in range(cases):
    top = random_fixed(rng, 44)
    spread = rng.choice((1 << 10, 1 << 18, 1 << 21, 1 << 24, 1 << 27))
    fixed = [top - rng.randint(0, spread) for _ in range(16)]
    if case % 50 == 0:
        fixed = [0] * 16
    bits = [fp32_reference(Fraction(value, 1 << 21)) if value else 0 for value in fixed]
    values = [Fraction(struct.unpack(">f", struct.pack(">I", pattern))[0]) for pattern in bits]
    result = model.softmax(bits)
    total = sum(result["exps"])
    if result["max"] != bits[values.index(max(values))]:
        errors.append("case %d max 0x%08X" % (case, result["max"]))
    if result["sum"] != fp32_reference(Fraction(total, 1 << 23)) or total < 1 << 23:
        errors.append("case %d sum 0x%08X from %d" % (case, result["sum"], total))
    for exp_value, value, weight in zip(result["exps"], values, result["weights"]):
        error = abs(exp_value / (1 << 23) - math.exp(float(value - max(values))))
        if error > EXP_BOUND or weight != round(Fraction(exp_value << 15, total)):
            errors.append("case %d exp %d weight %d" % (case, exp_value, weight))
    if case % 50 == 0 and (result["weights"] != [2048] * 16 or result["sum"] != 0x41800000 or result["max"] != 0):
        errors.append("case %d all-zero head" % case)
nan_head = model.softmax([0] * 7 + [0x7FC00000] + [0] * 8)
if not nan_head["nan"] or nan_head["max"] != 0x7FC00000 or nan_head["sum"] != 0x7FC00000:
    errors.append("NaN score does not make the head NaN")
report("softmax", cases + 1, errors)

# Sketch scores and rank order
# Rank by the unsigned order of {valid, score ^ 0x400, ~index}.
errors = []
cases = 300
for case in range(cases):
    pool = [rng.getrandbits(32) for _ in range(rng.choice((3, 20, 256)))]
    keys = [rng.choice(pool) for _ in range(256)]
    query = rng.getrandbits(32)
    scores = [sum(int4(query, c) * int4(word, c) for c in range(8)) for word in keys]
    lanes = [(1 << 19) | (((score & 0x7FF) ^ 0x400) << 8) | (~index & 0xFF) for index, score in enumerate(scores)]
    expected = [(lane & 0xFF) ^ 0xFF for lane in sorted(lanes, reverse=True)[:16]]
    if model.rank_head(query, keys) != expected:
        errors.append("case %d ranks %s, expected %s" % (case, model.rank_head(query, keys), expected))
    for index in range(0, 256, 37):
        if model.sketch_score(query, keys[index]) != scores[index]:
            errors.append("case %d key %d score %d" % (case, index, scores[index]))
if model.sketch_score(0x88888888, 0x88888888) != 512 or model.sketch_score(0x88888888, 0x77777777) != -448:
    errors.append("score range ends")
report("sketch rank", cases + 1, errors)

# Window and group beat layout
errors = []
cases = 20
for case in range(cases):
    k = [bytes(rng.getrandbits(8) for _ in range(64)) for _ in range(256)]
    v = [bytes(rng.getrandbits(8) for _ in range(64)) for _ in range(256)]
    sketch = [rng.getrandbits(32) for _ in range(256)]
    window = model.Window.from_keys(k, v, sketch)
    beats = window.beats()
    if sorted(address for address, _ in beats) != list(range(1056)) or beats[0][0] != 1024:
        errors.append("case %d window addresses" % case)
    for address, data in beats:
        if address < 1024:
            source = k if address & 3 < 2 else v
            expected = source[address >> 2][32 * (address & 1):32 * (address & 1) + 32]
            if data.to_bytes(32, "little") != expected:
                errors.append("case %d address %d" % (case, address))
        elif [(data >> (32 * lane)) & 0xFFFFFFFF for lane in range(8)] != sketch[8 * (address - 1024):8 * (address - 1023)]:
            errors.append("case %d sketch row %d" % (case, address - 1024))
    rng.shuffle(beats)
    rebuilt = model.Window(beats + [(1056 + case, 0)])
    if rebuilt.k != k or rebuilt.v != v or rebuilt.sketch != sketch:
        errors.append("case %d window rebuilt from shuffled beats" % case)

    last = bool(case & 1)
    words = [rng.getrandbits(32) for _ in range(4)]
    queries = [bytes(rng.getrandbits(8) for _ in range(64)) for _ in range(4)]
    group = model.Group.from_heads(last, words, queries)
    beats = group.beats()
    if beats[0] != int(last) or [(beats[1] >> (32 * h)) & 0xFFFFFFFF for h in range(4)] != words:
        errors.append("case %d group header or sketches" % case)
    for head in range(4):
        for block in range(4):
            if beats[2 + 4 * head + block].to_bytes(16, "little") != queries[head][16 * block:16 * block + 16]:
                errors.append("case %d head %d block %d" % (case, head, block))
    if model.Group(beats).beats() != beats or model.Group(beats).queries != queries:
        errors.append("case %d group rebuilt" % case)

    results = model.group_results(window, group)
    heads = model.group_heads(window, group)
    for index, (data, side) in enumerate(results):
        head = heads[index // 4]
        lanes = [(data >> (16 * lane)) & 0xFFFF for lane in range(16)]
        if lanes != head["outputs"][16 * (index % 4):16 * (index % 4) + 16]:
            errors.append("case %d result beat %d data" % (case, index))
        if side != (head["sum"] << 32 | head["max"]):
            errors.append("case %d result beat %d side" % (case, index))
report("beat layout", cases, errors)

# Window binding
errors = []
windows = []
for _ in range(3):
    windows.append(model.Window.from_keys(
        [bytes(random_byte(rng) for _ in range(64)) for _ in range(256)],
        [bytes(random_byte(rng) for _ in range(64)) for _ in range(256)],
        [rng.getrandbits(32) for _ in range(256)]))
flags = [False, True, True, False, False, True, False]
bound = [0, 0, 1, 2, 2, 2, 3]
groups = [model.Group.from_heads(flag, [rng.getrandbits(32) for _ in range(4)],
                                 [bytes(random_byte(rng) for _ in range(64)) for _ in range(4)])
          for flag in flags]
expected = []
for group, index in zip(groups, bound):
    if index < len(windows):
        expected.extend(model.group_results(windows[index], group))
if model.run_stream(windows, groups) != expected or len(expected) != 96:
    errors.append("run_stream binding")

# Feed the same traffic beat by beat, with a bad address in the first load
engine = model.Engine()
results = []
for index, window in enumerate(windows):
    beats = window.beats()
    rng.shuffle(beats)
    if index == 0:
        beats.insert(100, (2047, 0))
    for address, data in beats:
        engine.window_beat(address, data)
    for group in groups[2 * index:2 * index + 2]:
        for beat in group.beats():
            engine.query_beat(beat)
    results.extend(engine.results())
for group in groups[6:]:
    for beat in group.beats():
        engine.query_beat(beat)
results.extend(engine.results())
if results != expected or not engine.bad_address or engine.loads != 3:
    errors.append("engine binding")

# Make a load undefined by writing one address twice
engine.reset()
beats = windows[0].beats()
beats[5] = beats[6]
for address, data in beats:
    engine.window_beat(address, data)
engine.add_group(groups[0])
if engine.loads != 1 or engine.results() != [(None, None)] * 16:
    errors.append("undefined load")
report("window binding", 3, errors)

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
