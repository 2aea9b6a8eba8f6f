#!/usr/bin/env python3
import argparse
import math
import os
import random
import re
import subprocess
import sys
from fractions import Fraction

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.dont_write_bytecode = True

import fp32  # noqa: E402

BUILD = os.path.join(ROOT, "build", "unit", "arith")
SOURCES = [
    "rtl/psu_icg.sv",
    "tests/models/icg_cell.sv",
    "rtl/psu_fma.sv",
    "rtl/psu_fadd.sv",
    "rtl/psu_mul24.sv",
    "rtl/psu_int_to_float.sv",
    "rtl/psu_recip_seed.sv",
    "tests/unit/arith/tb_arith.sv",
]
THREADS = 2
RUN_TIMEOUT = 300

MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
OVERFLOW_THRESHOLD = Fraction(2) ** 128 - Fraction(2) ** 103
SMALLEST_NORMAL = Fraction(2) ** -126
SEED_BOUND = 2.0 ** -13.4

CORNERS = [
    0x00000000, 0x80000000,  # zeros
    0x00000001, 0x80000001,  # smallest subnormals
    0x007FFFFF, 0x807FFFFF,  # largest subnormals
    0x00800000, 0x80800000,  # smallest normals
    0x00800001, 0x80FFFFFF,
    0x7F7FFFFF, 0xFF7FFFFF,  # largest normals
    0x3F800000, 0xBF800000,  # one
    0x3F800001, 0x3F7FFFFF,
    0x3FC00000, 0x40000000, 0x3F000000,
    0x5F800000, 0x1F800000,  # 2**64 and 2**-64
    0x7F800000, 0xFF800000,  # infinities
    0x7FC00000, 0x7F800001, 0xFFC00001, 0x7FFFFFFF,  # NaNs
]


# ENCODING

def make(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_fraction(rng):
    kind = rng.randrange(6)
    if kind == 0:
        return 0
    if kind == 1:
        return 0x7FFFFF
    if kind == 2:
        value = 0
        for _ in range(rng.randint(1, 4)):
            value |= 1 << rng.randrange(23)
        return value
    if kind == 3:
        return 0x7FFFFF ^ (1 << rng.randrange(23))
    return rng.getrandbits(23)


def random_normal(rng, low=1, high=254, sparse=False):
    fraction = random_fraction(rng) if sparse else rng.getrandbits(23)
    return make(rng.getrandbits(1), max(1, min(254, rng.randint(low, high))), fraction)


def clamp_exponent(value):
    return max(1, min(254, value))


# FMA VECTORS

def fma_random(rng, count):
    vectors = []
    for _ in range(count):
        kind = rng.randrange(100)
        if kind < 15:
            a, b, c = rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)
        elif kind < 50:
            a = random_normal(rng, 64, 190)
            b = random_normal(rng, 64, 190)
            target = fp32.exponent_of(a) + fp32.exponent_of(b) - 127 + rng.randint(-30, 30)
            c = make(rng.getrandbits(1), clamp_exponent(target), rng.getrandbits(23))
        elif kind < 65:
            a = random_normal(rng, 100, 154)
            b = random_normal(rng, 100, 154)
            product = fp32.mul(a, b)
            step = rng.randint(-3, 3)
            c = fp32.negate(product) + step
            if rng.randrange(4) == 0:
                c = fp32.negate(c)
        elif kind < 75:
            a = random_normal(rng, 64, 190, sparse=True)
            b = random_normal(rng, 64, 190, sparse=True)
            target = fp32.exponent_of(a) + fp32.exponent_of(b) - 127 + rng.randint(-26, 50)
            c = make(rng.getrandbits(1), clamp_exponent(target), random_fraction(rng))
        elif kind < 85:
            product_exponent = rng.choice([rng.randint(-12, 10), rng.randint(245, 268)])
            a = random_normal(rng, 1, 254, sparse=rng.randrange(2) == 0)
            b = make(rng.getrandbits(1), clamp_exponent(product_exponent + 127 - fp32.exponent_of(a)), rng.getrandbits(23))
            c_exponent = clamp_exponent(product_exponent + rng.randint(-3, 3))
            c = rng.choice([make(rng.getrandbits(1), c_exponent, rng.getrandbits(23)), 0, 0x80000000])
        elif kind < 95:
            a = random_normal(rng, 30, 224)
            b = random_normal(rng, 30, 224)
            distance = rng.randint(40, 200) * rng.choice([-1, 1])
            c = make(rng.getrandbits(1), clamp_exponent(fp32.exponent_of(a) + fp32.exponent_of(b) - 127 + distance), random_fraction(rng))
        else:
            a = make(rng.getrandbits(1), rng.randint(100, 154), 0x7FFFFF ^ rng.getrandbits(3))
            b = make(rng.getrandbits(1), rng.randint(100, 154), 0x7FFFFF ^ rng.getrandbits(3))
            distance = rng.randint(-60, -20)
            c = make(rng.getrandbits(1), clamp_exponent(fp32.exponent_of(a) + fp32.exponent_of(b) - 127 + distance), rng.getrandbits(23))
        vectors.append((a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF))
    return vectors


def fma_corners(rng):
    vectors = []

    # Every combination of special operands
    for a in CORNERS:
        for b in CORNERS:
            for c in CORNERS:
                vectors.append((a, b, c))

    # Exact cancellation with both signs
    for _ in range(2000):
        a = random_normal(rng, 90, 164, sparse=True)
        b = random_normal(rng, 90, 164, sparse=True)
        product = fp32.mul(a, b)
        vectors.append((a, b, fp32.negate(product)))
        vectors.append((fp32.negate(a), b, product))

    # Products on a grid of 2**-24 steps, which gives exact ties
    for i in range(32):
        for j in range(32):
            a = make(0, 127, i << 11)
            b = make(rng.getrandbits(1), rng.choice([127, 100, 1, 126, 200]), j << 11)
            for c in (0x00000000, 0x80000000, 0x33800000, 0xB3800000, 0x33000000):
                vectors.append((a, b, c))

    # Addend of half a unit in the last place, and just either side of it
    for _ in range(3000):
        a = random_normal(rng, 40, 214)
        half = fp32.exponent_of(a) - 24
        if half < 1:
            continue
        sign = rng.getrandbits(1)
        for c in (make(sign, half, 0), make(sign, half, 1), make(sign, half - 1, 0x7FFFFF), make(sign, half - 1, 0)):
            vectors.append((a, fp32.ONE, c))
            vectors.append((fp32.ONE, a, c))

    # Overflow boundary
    for sign in (0, 1):
        for c in (0x73000000, 0x72FFFFFF, 0x73000001, 0x72800000, 0xF3000000, 0xF2FFFFFF, 0x00000000, 0x80000000):
            vectors.append((make(sign, 254, 0x7FFFFF), fp32.ONE, c))

    # Underflow boundary, (1 - 2**-k)(1 + 2**-k) 2**-125 - 2**-126
    for k in range(9, 22):
        low = make(0, 126, ((1 << 24) - (1 << (24 - k))) & 0x7FFFFF)
        high = make(0, 2, 1 << (23 - k))
        for sign in (0, 1):
            vectors.append((low, high ^ (sign << 31), make(1 - sign, 1, 0)))
            vectors.append((high, low ^ (sign << 31), make(1 - sign, 1, 1)))
            vectors.append((low, high ^ (sign << 31), make(1 - sign, 2, 0)))

    # Overflow boundary, (1 - 2**-k)(1 + 2**-k) 2**128
    for k in range(9, 22):
        low = make(0, 127, ((1 << 24) - (1 << (24 - k))) & 0x7FFFFF)
        high = make(0, 254, 1 << (23 - k))
        for sign in (0, 1):
            vectors.append((low, high ^ (sign << 31), 0x00000000))
            vectors.append((low, high ^ (sign << 31), make(sign, 230, 0)))
            vectors.append((low, high ^ (sign << 31), make(1 - sign, 230, 0)))

    # Results near the smallest normal
    for _ in range(3000):
        a = random_normal(rng, 100, 154)
        b = make(rng.getrandbits(1), clamp_exponent(127 - fp32.exponent_of(a) + rng.randint(-2, 3)), rng.getrandbits(23))
        c = make(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))
        vectors.append((a, b, c))

    # Huge exponent differences, sticky addend on both sides
    for _ in range(3000):
        a = random_normal(rng, 60, 190)
        b = random_normal(rng, 60, 190)
        product_exponent = fp32.exponent_of(a) + fp32.exponent_of(b) - 127
        for distance in (rng.randint(-100, -48), rng.randint(48, 100), -24, -25, -26, -27, 24, 25, 26, 27):
            c = make(rng.getrandbits(1), clamp_exponent(product_exponent + distance), rng.getrandbits(23))
            vectors.append((a, b, c))

    # Reciprocal steps over all table segments
    divisors = [make(sign, 253, fraction) for sign in (0, 1) for fraction in (0, 0x80, 0x100)]
    for index in range(64):
        for position in (0, 1023, rng.getrandbits(10), rng.getrandbits(10)):
            for exponent in (1, 2, 60, 126, 127, 128, 200, 252):
                divisors.append(make(rng.getrandbits(1), exponent, (index << 17) | (position << 7) | rng.getrandbits(7)))
    for divisor in divisors:
        seed = fp32.recip_seed(divisor)
        error = fp32.fma(fp32.negate(divisor), seed, fp32.ONE)
        vectors.append((fp32.negate(divisor), seed, fp32.ONE))
        vectors.append((seed, error, seed))
    return vectors


# SUBTRACTOR VECTORS

def fadd_random(rng, count):
    vectors = []
    for _ in range(count):
        kind = rng.randrange(100)
        if kind < 10:
            a, b = rng.getrandbits(32), rng.getrandbits(32)
        elif kind < 50:
            a = random_normal(rng, 1, 254, sparse=rng.randrange(3) == 0)
            b = make(rng.getrandbits(1), clamp_exponent(fp32.exponent_of(a) + rng.randint(-3, 3)), random_fraction(rng) if rng.randrange(3) == 0 else rng.getrandbits(23))
        elif kind < 70:
            a = random_normal(rng, 1, 254)
            b = make(rng.getrandbits(1), clamp_exponent(fp32.exponent_of(a) + rng.randint(-30, 30)), rng.getrandbits(23))
        elif kind < 80:
            a = random_normal(rng, 1, 254)
            b = (a + rng.randint(-4, 4)) & 0x7FFFFFFF | (a & 0x80000000)
            if rng.randrange(4) == 0:
                b ^= 0x80000000
        elif kind < 90:
            a = random_normal(rng, 1, 254)
            b = make(rng.getrandbits(1), clamp_exponent(fp32.exponent_of(a) + rng.choice([-1, 1]) * rng.randint(24, 254)), rng.getrandbits(23))
        else:
            exponent = rng.choice([rng.randint(1, 8), rng.randint(245, 254)])
            a = make(rng.getrandbits(1), exponent, rng.getrandbits(23))
            b = make(rng.getrandbits(1), clamp_exponent(exponent + rng.randint(-2, 2)), rng.getrandbits(23))
        if rng.randrange(2):
            a, b = b, a
        vectors.append((a & 0xFFFFFFFF, b & 0xFFFFFFFF, 0))
    return vectors


def fadd_corners(rng):
    vectors = []
    for a in CORNERS:
        for b in CORNERS:
            vectors.append((a, b, 0))

    # Half a unit in the last place and either side of it, at every shift near the field edge
    for _ in range(2000):
        a = random_normal(rng, 40, 214)
        sign = rng.getrandbits(1)
        for distance in (22, 23, 24, 25, 26, 27, 28):
            for fraction in (0, 1, 0x7FFFFF, 0x400000):
                vectors.append((a, make(sign, fp32.exponent_of(a) - distance, fraction), 0))

    # Exact cancellation and results below the smallest normal
    for _ in range(2000):
        a = random_normal(rng, 1, 254)
        vectors.append((a, a, 0))
        vectors.append((fp32.negate(a), fp32.negate(a), 0))
        small = make(rng.getrandbits(1), rng.randint(1, 2), rng.getrandbits(23))
        vectors.append((small, small ^ 1, 0))
        vectors.append((small, (small + 1) & 0xFFFFFFFF, 0))

    # Overflow boundary
    for sign in (0, 1):
        for b in (0xF3000000, 0xF2FFFFFF, 0xF3000001, 0x73000000, 0xF2800000, 0xFF7FFFFF, 0x7F7FFFFF):
            vectors.append((make(sign, 254, 0x7FFFFF), b ^ (sign << 31), 0))
    return vectors


# MULTIPLIER AND CONVERSION VECTORS

def signed_bits(value, width):
    return value & ((1 << width) - 1)


def mul24_vectors(rng, count):
    edges = [-(1 << 23), -(1 << 23) + 1, -1, 0, 1, 2, (1 << 23) - 1, (1 << 22), -(1 << 22)]
    pairs = [(x, y) for x in edges for y in edges]
    for _ in range(count):
        width_a = rng.randint(1, 24)
        width_b = rng.randint(1, 24)
        pairs.append((rng.randint(-(1 << (width_a - 1)), (1 << (width_a - 1)) - 1), rng.randint(-(1 << (width_b - 1)), (1 << (width_b - 1)) - 1)))
    return [(signed_bits(x, 24), signed_bits(y, 24), 0, signed_bits(x * y, 48)) for x, y in pairs]


def convert_vectors(rng, width, count):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    values = [0, 1, -1, low, high, low + 1, high - 1]
    for length in range(1, width):
        values += [1 << length, -(1 << length), (1 << length) - 1, -((1 << length) - 1), (1 << length) + 1]
    for length in range(25, width):
        # ties, and one either side, at every length that rounds
        for top in (1 << 23, (1 << 24) - 1, rng.randrange(1 << 23, 1 << 24)):
            tie = (top << (length - 24)) | (1 << (length - 25))
            for value in (tie - 1, tie, tie + 1):
                values += [value, -value]
    for _ in range(count):
        length = rng.randint(1, width - 1)
        values.append(rng.randint(-(1 << length), (1 << length) - 1))
    values = [max(low, min(high, value)) for value in values]
    return [(signed_bits(value, width), 0, 0, fp32.int_to_float(value)) for value in values]


def seed_fraction(index, position, low):
    return (index << 17) | (position << 7) | low


def seed_vectors(rng):
    divisors = list(CORNERS)

    # Segment ends and random positions at exponents near both ends of the range
    exponents = (1, 2, 3, 64, 126, 127, 128, 200, 250, 251, 252, 253, 254)
    for index in range(64):
        positions = (0, 1, 2, 1022, 1023, rng.getrandbits(10), rng.getrandbits(10), rng.getrandbits(10))
        for position in positions:
            for low in (0, 0x7F, rng.getrandbits(7)):
                for exponent in exponents:
                    for sign in (0, 1):
                        divisors.append(make(sign, exponent, seed_fraction(index, position, low)))

    # Every segment and position once
    for index in range(64):
        for position in range(1024):
            exponent = rng.choice((rng.randint(1, 254), rng.randint(248, 254)))
            divisors.append(make(rng.getrandbits(1), exponent, seed_fraction(index, position, rng.getrandbits(7))))
    return [(divisor, 0, 0, fp32.recip_seed(divisor)) for divisor in divisors]


# INDEPENDENT CROSS-CHECK OF THE MODEL
# Floats below are numpy and Python floats, used only to check the integer model.

def flushed_float32(x):
    return np.uint32(fp32.flush(x)).view(np.float32)


def nearest_float32(exact):
    """Nearest float32 to a nonzero Fraction of normal size, ties to even, by search."""
    if abs(exact) >= OVERFLOW_THRESHOLD:
        return np.float32(np.inf) if exact > 0 else np.float32(-np.inf)
    with np.errstate(over="ignore"):
        guess = np.float32(float(exact))
    if np.isinf(guess):
        guess = np.copysign(np.float32(3.4028234663852886e38), guess)
    candidates = [guess, np.nextafter(guess, np.float32(np.inf)), np.nextafter(guess, np.float32(-np.inf))]
    candidates = [x for x in candidates if np.isfinite(x)]
    return min(candidates, key=lambda x: (abs(Fraction(float(x)) - exact), int(x.view(np.uint32)) & 1))


def float_bits(value):
    value = np.float32(value)
    if np.isnan(value):
        return fp32.QUIET_NAN
    return int(value.view(np.uint32))


def reference_fma(a, b, c):
    """IEEE fma of the flushed operands, or None where flushing of the result decides."""
    fa = float(flushed_float32(a))
    fb = float(flushed_float32(b))
    fc = float(flushed_float32(c))
    with np.errstate(all="ignore"):
        if not (np.isfinite(fa) and np.isfinite(fb) and np.isfinite(fc)):
            return float_bits(fa * fb + fc)
        exact = Fraction(fa) * Fraction(fb) + Fraction(fc)
        if exact == 0:
            return float_bits(fa * fb + fc)
        if abs(exact) < SMALLEST_NORMAL:
            return None
        return float_bits(nearest_float32(exact))


def cross_check(rng, fma_vectors, fadd_vectors):
    agreed = 0
    disagreed = 0
    skipped = 0

    def record(kind, operands, model, reference):
        nonlocal agreed, disagreed, skipped
        if reference is None:
            skipped += 1
        elif model == reference:
            agreed += 1
        else:
            disagreed += 1
            if disagreed <= 10:
                print(f"MODEL MISMATCH {kind} {' '.join(f'{x:08x}' for x in operands)}: model {model:08x}, reference {reference:08x}")

    # fma against exact rationals and the float32 grid
    sample = fma_vectors[:20000] + rng.sample(fma_vectors, 20000)
    for a, b, c in sample:
        record("fma", (a, b, c), fp32.fma(a, b, c), reference_fma(a, b, c))

    # mul and sub against numpy float32 arithmetic
    with np.errstate(all="ignore"):
        for kind, vectors in (("mul", [(a, b) for a, b, _ in fma_vectors]), ("sub", [(a, b) for a, b, _ in fadd_vectors])):
            left = np.array([fp32.flush(a) for a, _ in vectors], dtype=np.uint32).view(np.float32)
            right = np.array([fp32.flush(b) for _, b in vectors], dtype=np.uint32).view(np.float32)
            results = left * right if kind == "mul" else left - right
            for (a, b), value in zip(vectors, results):
                model = fp32.mul(a, b) if kind == "mul" else fp32.sub(a, b)
                bits = float_bits(value)
                # numpy rounds tiny results onto the subnormal grid, so results at or
                # below the smallest normal are left to the model's flush rule.
                tiny = np.isfinite(value) and abs(value) <= np.float32(1.1754943508222875e-38)
                if tiny and not (value == 0 and (kind == "sub" or fp32.is_zero(a) or fp32.is_zero(b))):
                    record(kind, (a, b), model, None)
                else:
                    record(kind, (a, b), model, bits)

    # int_to_float against a single rounding of an exact double
    for width in (25, 50):
        for _ in range(20000):
            value = rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1) >> rng.randrange(width)
            record(f"int{width}", (value & 0xFFFFFFFF,), fp32.int_to_float(value), float_bits(np.float32(float(value))))

    # seed values against their definition, (-1)^s q 2^(-16-E)
    def knot(index):
        return math.floor(Fraction(2 ** 22, 64 + index) + Fraction(1, 2))

    for index in range(64):
        for position in (0, 1, 2, 1022, 1023, rng.getrandbits(10)):
            step = math.floor(Fraction((knot(index) - knot(index + 1)) * position, 2 ** 10))
            q = knot(index) - step
            for exponent in range(1, 255):
                sign = rng.getrandbits(1)
                divisor = make(sign, exponent, seed_fraction(index, position, rng.getrandbits(7)))
                value = Fraction(q) * Fraction(2) ** (-16 - (exponent - 127))
                reference = sign << 31
                if value >= SMALLEST_NORMAL:
                    reference |= float_bits(np.float32(float(value)))
                record("seed", (divisor,), fp32.recip_seed(divisor), reference)

    # seed and reciprocal accuracy after one Newton step
    worst_seed = Fraction(0)
    worst_recip = Fraction(0)
    for _ in range(20000):
        divisor = make(rng.getrandbits(1), rng.randint(2, 250), rng.getrandbits(23))
        exact = 1 / Fraction(fp32.to_float(divisor))
        seed = Fraction(fp32.to_float(fp32.recip_seed(divisor)))
        reciprocal = Fraction(fp32.to_float(fp32.recip(divisor)))
        unit = Fraction(2) ** (math.frexp(abs(float(exact)))[1] - 24)
        worst_seed = max(worst_seed, abs(seed / exact - 1))
        worst_recip = max(worst_recip, abs(reciprocal - exact) / unit)
    record("seed bound", (0,), 1 if worst_seed <= SEED_BOUND else 0, 1)
    record("recip bound", (0,), 1 if worst_recip <= 1 else 0, 1)
    print(f"model: worst relative error of seed 2^{math.log2(worst_seed):.3f} (bound 2^-13.4)")
    print(f"model: worst error of recip {float(worst_recip):.3f} ulp (bound 1 ulp)")
    return agreed, disagreed, skipped


# PROOF

def prove_product_tree():
    """SAT proof that the FMA tree's top nibbles add up to 8 for every significand pair."""
    log = os.path.join(BUILD, "product_tree_check.log")
    sources = " ".join(os.path.join(ROOT, source) for source in [
        "tests/unit/arith/product_tree_check.sv", "rtl/psu_fma.sv", "rtl/psu_icg.sv", "tests/models/icg_cell.sv"])
    script = f"read_slang {sources} --top product_tree_check; proc; flatten; opt; sat -prove nibbles_add_to_eight 1 -verify"
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        completed = subprocess.run(["yosys", "-q", "-l", log, "-p", script], cwd=BUILD, capture_output=True,
                                   text=True, timeout=RUN_TIMEOUT, env=environment)
    except subprocess.TimeoutExpired:
        print(f"product tree proof: timed out after {RUN_TIMEOUT} s")
        return False
    with open(log) as handle:
        proved = "SAT proof finished - no model found: SUCCESS!" in handle.read()
    print(f"product tree proof: {'proved' if completed.returncode == 0 and proved else 'FAILED'}")
    return completed.returncode == 0 and proved


# BENCH

def write_vectors(name, vectors):
    path = os.path.join(BUILD, f"{name}.hex")
    with open(path, "w") as handle:
        for index, (first, second, third, expected) in enumerate(vectors):
            handle.write(f"{index:08x}{first:016x}{second:08x}{third:08x}{expected:016x}\n")
    return path


def build_bench():
    objects = os.path.join(BUILD, "obj")
    command = [
        "verilator", "--binary", "--timing", "-j", str(THREADS),
        "--top-module", "tb_arith", "--timescale", "1ns/1ps", "--Mdir", objects, "-o", "tb_arith",
        "-Wno-DECLFILENAME", "-Wno-UNUSEDSIGNAL",
    ] + [os.path.join(ROOT, source) for source in SOURCES]
    completed = subprocess.run(command, cwd=BUILD, capture_output=True, text=True)
    with open(os.path.join(BUILD, "verilator.log"), "w") as handle:
        handle.write(completed.stdout + completed.stderr)
    if completed.returncode != 0:
        print(completed.stdout[-3000:] + completed.stderr[-3000:])
        return None
    return os.path.join(objects, "tb_arith")


def run_bench(binary, unit, path, count):
    """Returns (passed, failed) from the bench, counting a run that breaks as all failed."""
    command = [binary, f"+unit={unit}", f"+vectors={path}", f"+count={count}"]
    try:
        completed = subprocess.run(command, cwd=BUILD, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        print(f"{unit}: timed out after {RUN_TIMEOUT} s")
        return 0, count
    output = completed.stdout + completed.stderr
    with open(os.path.join(BUILD, f"{unit}.log"), "w") as handle:
        handle.write(output)
    for line in output.splitlines():
        if line.startswith("MISMATCH") or line.startswith("unit ") or "BENCH" in line:
            print(line)
    match = re.search(r"^RESULT (\S+) (\d+) passed, (\d+) failed$", output, re.MULTILINE)
    lines = [line for line in output.splitlines() if line.strip()]
    ended = any(line == "BENCH PASS" for line in lines) or any(line == "BENCH FAIL" for line in lines)
    if completed.returncode != 0 or match is None or not ended or match.group(1) != unit:
        print(f"{unit}: bench did not finish cleanly (exit {completed.returncode})")
        return 0, count
    passed = int(match.group(2))
    failed = int(match.group(3))
    if "BENCH PASS" not in lines or passed != count:
        failed = max(failed, count - passed)
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fma", type=int, default=200000, help="random FMA vectors")
    parser.add_argument("--fadd", type=int, default=100000, help="random subtractor vectors")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    os.makedirs(BUILD, exist_ok=True)
    rng = random.Random(arguments.seed)

    # Vectors
    fma_operands = fma_random(rng, arguments.fma) + fma_corners(rng)
    fadd_operands = fadd_random(rng, arguments.fadd) + fadd_corners(rng)
    units = {
        "fma": [(a, b, c, fp32.fma(a, b, c)) for a, b, c in fma_operands],
        "fadd": [(a, b, 0, fp32.sub(a, b)) for a, b, _ in fadd_operands],
        "mul24": mul24_vectors(rng, 50000),
        "convert25": convert_vectors(rng, 25, 20000),
        "convert50": convert_vectors(rng, 50, 50000),
        "seed": seed_vectors(rng),
    }

    # Model against independent arithmetic
    agreed, disagreed, skipped = cross_check(rng, fma_operands, fadd_operands)
    print(f"model cross-check: {agreed} agreed, {disagreed} disagreed, {skipped} left to the flush rule")

    # Bench
    binary = build_bench()
    total_passed = 0
    total_failed = 0
    if prove_product_tree():
        total_passed += 1
    else:
        total_failed += 1
    for unit, vectors in units.items():
        if binary is None:
            total_failed += len(vectors)
            continue
        path = write_vectors(unit, vectors)
        passed, failed = run_bench(binary, unit, path, len(vectors))
        total_passed += passed
        total_failed += failed
    if binary is None:
        print("bench build failed")

    total_failed += disagreed
    print(f"{total_passed} passed, {total_failed} failed")
    return 0 if total_failed == 0 and total_passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
